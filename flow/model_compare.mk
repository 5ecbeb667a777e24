# Partition model against flat timing

MODEL_COMPARE_REPORTS ?= build/checks/model_compare
MODEL_COMPARE_MODE ?= func
MODEL_COMPARE_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
MODEL_COMPARE_SETUP_CORNER ?= slow_1p08V_125C
MODEL_COMPARE_HOLD_CORNER ?= fast_1p32V_m40C
MODEL_COMPARE_TOP_RUN ?= build/signoff/gadulka_sac
MODEL_COMPARE_ANODE_RUN ?= build/signoff/gsac_anode
MODEL_COMPARE_ANODE_VIEWS ?= $(ANODE_VIEWS)
MODEL_COMPARE_TOP_VIEWS ?= build/gadulka_sac/views
MODEL_COMPARE_INSTANCES ?= u_anode0 u_anode1 u_anode2 u_anode3

# Both levels' views are written with this load on every output (views.sdc)
MODEL_COMPARE_VIEW_LOAD := 0.020

# Liberty of each corner. The SRAM has no m40C view, so the fast corner takes its m55C one, as in sign-off.
MODEL_COMPARE_LIBERTY_slow_1p08V_125C = $(KIT_LIBERTY_slow_1p08V_125C)
MODEL_COMPARE_LIBERTY_typ_1p20V_25C := build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
MODEL_COMPARE_LIBERTY_fast_1p32V_m40C = $(KIT_LIBERTY_fast_1p32V_m40C)

# A corner can take a partition model of its own: MODEL_COMPARE_MODEL_slow_1p08V_125C=FILE
model_compare_model = $(or $(MODEL_COMPARE_MODEL_$(1)),$(MODEL_COMPARE_ANODE_VIEWS)/gsac_anode_$(1).lib)

model-compare test-model-compare: THREADS = $(CHECK_THREADS)

# One session for each kind and corner. A session that stops leaves a table that says so, and the
# comparison below fails on it.
define model_compare_session
$(MODEL_COMPARE_REPORTS)/$(1).$(2).tsv: build/kit/manifest.tsv FORCE
	@mkdir -p $(MODEL_COMPARE_REPORTS)
	@rm -f $$@
	@echo "model-compare: $(1) session at $(2)"
	@MODEL_COMPARE_SESSION=$(1) MODEL_COMPARE_CORNER=$(2) MODEL_COMPARE_MODE=$(MODEL_COMPARE_MODE) \
	    MODEL_COMPARE_TOP=gadulka_sac MODEL_COMPARE_INSTANCES="$(MODEL_COMPARE_INSTANCES)" \
	    MODEL_COMPARE_LIBERTY="$(MODEL_COMPARE_LIBERTY_$(2))" \
	    MODEL_COMPARE_PARTITION_MODEL=$(call model_compare_model,$(2)) \
	    MODEL_COMPARE_TOP_NETLIST=$(MODEL_COMPARE_TOP_RUN)/layout/final.v \
	    MODEL_COMPARE_TOP_PARASITICS=$(MODEL_COMPARE_TOP_RUN)/parasitics/$(2).spef \
	    MODEL_COMPARE_PARTITION_NETLIST=$(MODEL_COMPARE_ANODE_RUN)/layout/final.v \
	    MODEL_COMPARE_PARTITION_PARASITICS=$(MODEL_COMPARE_ANODE_RUN)/parasitics/$(2).spef \
	    MODEL_COMPARE_SDC=constraints/gadulka_sac/$(MODEL_COMPARE_MODE).sdc MODEL_COMPARE_OUT=$$@ \
	    $$(LAYOUT) -log $(MODEL_COMPARE_REPORTS)/$(1).$(2).log flow/checks/model_compare.tcl > /dev/null || \
	    printf 'stopped\t%s\n' $(MODEL_COMPARE_REPORTS)/$(1).$(2).log > $$@
	@grep "^model compare: \(FAIL\|u_anode[0-9] \|[0-9]* boundary\)" $(MODEL_COMPARE_REPORTS)/$(1).$(2).log || true
endef
$(foreach corner,$(MODEL_COMPARE_CORNERS),$(foreach session,model flat,\
    $(eval $(call model_compare_session,$(session),$(corner)))))

MODEL_COMPARE_SESSIONS = $(foreach corner,$(MODEL_COMPARE_CORNERS),\
    $(MODEL_COMPARE_REPORTS)/model.$(corner).tsv $(MODEL_COMPARE_REPORTS)/flat.$(corner).tsv)

# The table from the sessions in a folder: $(call model_compare_table,FOLDER)
model_compare_table = python3 flow/checks/model_compare.py --out $(1)/model_compare.rst \
    --figures $(1)/model_compare.tsv --mode $(MODEL_COMPARE_MODE) \
    --runs $(MODEL_COMPARE_TOP_RUN) $(MODEL_COMPARE_ANODE_RUN) \
    --views-sdc constraints/gsac_anode/views.sdc --mode-sdc constraints/gsac_anode/$(MODEL_COMPARE_MODE).sdc \
    --setup-corner $(MODEL_COMPARE_SETUP_CORNER) --hold-corner $(MODEL_COMPARE_HOLD_CORNER) \
    --load $(MODEL_COMPARE_VIEW_LOAD) $(foreach corner,$(MODEL_COMPARE_CORNERS),--corner $(corner) \
    $(1)/model.$(corner).tsv $(1)/flat.$(corner).tsv $(call model_compare_model,$(corner)) \
    $(MODEL_COMPARE_TOP_VIEWS)/gadulka_sac_$(corner).lib)

# The sessions run one after another, each with its own threads
.NOTPARALLEL: model-compare

model-compare: $(MODEL_COMPARE_SESSIONS)
	@$(call model_compare_table,$(MODEL_COMPARE_REPORTS))

# The table again from the sessions already in the folder
model-compare-table:
	@$(call model_compare_table,$(MODEL_COMPARE_REPORTS))

# The comparison on inputs that must fail: a model without one arc, a model that cannot be read, and
# a session table without one pin. The built views at the slow corner must pass first.
MODEL_COMPARE_TESTS := build/checks/model_compare/tests
MODEL_COMPARE_TEST_CORNER := slow_1p08V_125C
MODEL_COMPARE_TEST_MODEL = $(call model_compare_model,$(MODEL_COMPARE_TEST_CORNER))
MODEL_COMPARE_CASE = $(MAKE) --no-print-directory $(1) MODEL_COMPARE_CORNERS=$(MODEL_COMPARE_TEST_CORNER) \
    MODEL_COMPARE_SETUP_CORNER=$(MODEL_COMPARE_TEST_CORNER) MODEL_COMPARE_HOLD_CORNER=$(MODEL_COMPARE_TEST_CORNER) \
    MODEL_COMPARE_REPORTS=$(MODEL_COMPARE_TESTS)/$(2)

test-model-compare: build/kit/manifest.tsv
	@rm -rf $(MODEL_COMPARE_TESTS)
	@mkdir -p $(MODEL_COMPARE_TESTS)
	@echo "test-model-compare: the built views at $(MODEL_COMPARE_TEST_CORNER) must pass"
	@$(call MODEL_COMPARE_CASE,model-compare,good) > $(MODEL_COMPARE_TESTS)/good.out 2>&1 || { \
	    cat $(MODEL_COMPARE_TESTS)/good.out; echo "test-model-compare: FAIL, the good case failed"; exit 1; }
	@echo "test-model-compare: the good case passed"
	@python3 flow/checks/model_compare_faults.py drop-arc --pin 'coef_a[3]' --timing-type setup_rising \
	    $(MODEL_COMPARE_TEST_MODEL) $(MODEL_COMPARE_TESTS)/no_arc.lib
	@head -c 400000 $(MODEL_COMPARE_TEST_MODEL) > $(MODEL_COMPARE_TESTS)/truncated.lib
	@echo "test-model-compare: $(MODEL_COMPARE_TESTS)/truncated.lib holds the first 400,000 bytes of the model"
	@mkdir -p $(MODEL_COMPARE_TESTS)/missing
	@cp $(MODEL_COMPARE_TESTS)/good/model.$(MODEL_COMPARE_TEST_CORNER).tsv $(MODEL_COMPARE_TESTS)/missing/
	@python3 flow/checks/model_compare_faults.py drop-row --pin 'u_anode2/rdata_odd[7]' \
	    $(MODEL_COMPARE_TESTS)/good/flat.$(MODEL_COMPARE_TEST_CORNER).tsv \
	    $(MODEL_COMPARE_TESTS)/missing/flat.$(MODEL_COMPARE_TEST_CORNER).tsv
	@for case in no_arc truncated missing; do \
	    out=$(MODEL_COMPARE_TESTS)/$$case.out; \
	    case $$case in \
	    no_arc) run="$(call MODEL_COMPARE_CASE,model-compare,no_arc) \
	        MODEL_COMPARE_MODEL_$(MODEL_COMPARE_TEST_CORNER)=$(MODEL_COMPARE_TESTS)/no_arc.lib"; \
	        expected="coef_a\[3\]: setup path at $(MODEL_COMPARE_TEST_CORNER) in the flat session only, and no reason found";; \
	    truncated) run="$(call MODEL_COMPARE_CASE,model-compare,truncated) \
	        MODEL_COMPARE_MODEL_$(MODEL_COMPARE_TEST_CORNER)=$(MODEL_COMPARE_TESTS)/truncated.lib"; \
	        expected="the session stopped";; \
	    missing) run="$(call MODEL_COMPARE_CASE,model-compare-table,missing)"; \
	        expected="u_anode2/rdata_odd\[7\] at $(MODEL_COMPARE_TEST_CORNER): no row in the flat session";; \
	    esac; \
	    if $$run > $$out 2>&1; then cat $$out; echo "test-model-compare: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -q "FAIL, .*$$expected" $$out || { \
	        cat $$out; echo "test-model-compare: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    echo "test-model-compare: the $$case case was refused: $$(grep -m1 "FAIL, .*$$expected" $$out)"; \
	done
	@echo "test-model-compare: pass"

.PHONY: model-compare model-compare-table test-model-compare

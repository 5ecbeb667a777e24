# Stand-alone hand-off constraints of both levels, and their timing in a clean session

HANDOFF_SDC := build/handoff_sdc
HANDOFF_SDC_LEVELS := gsac_anode gadulka_sac
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SDC_THREADS ?= 4

# Each level's routed DEF and the sign-off run that judged it
HANDOFF_SDC_DEF_gsac_anode ?= $(ANODE)/final.def
HANDOFF_SDC_DEF_gadulka_sac ?= $(TOP)/final.def
HANDOFF_SDC_RUN_gsac_anode ?= build/signoff/gsac_anode
HANDOFF_SDC_RUN_gadulka_sac ?= build/signoff/gadulka_sac

# Liberty of a level at a corner, as the sign-off reads it: the cells, the memory release's macro and, at the
# top, the partition's view. The memory release gives its fast corner at -55 C.
HANDOFF_SDC_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_sdc_liberty = build/kit/lib/sg13g2_stdcell_$(2).lib \
    build/kit/lib/$(HANDOFF_SDC_MACRO)_$(subst m40C,m55C,$(2)).lib \
    $(if $(filter gadulka_sac,$(1)),$(ANODE_VIEWS)/gsac_anode_$(2).lib)
handoff_sdc_corner_liberty = $(foreach corner,$(HANDOFF_SDC_CORNERS),\
    $(addprefix $(corner)=,$(call handoff_sdc_liberty,$(1),$(corner))))

# Reference pins are resolved in OpenROAD's own timer, which the sign-off runs. Its choice of register turns
# on fractions of a picosecond, and the router's timer, whose clock arrivals differ by about 0.4 ps, chose
# another register at the partition's slow corner.
HANDOFF_SDC_SESSION ?= openroad -no_splash -no_init -threads $(HANDOFF_SDC_THREADS) -exit

# Resolution sessions of one level and mode: each corner alone as the sign-off times it, then all corners
# together, which writes the file
define handoff_sdc_mode
$(HANDOFF_SDC)/$(1)/$(2).%.picks.tsv: $$(HANDOFF_SDC_RUN_$(1))/report.json $(wildcard constraints/$(1)/*.sdc) \
    flow/handoff/resolve_sdc.tcl flow/handoff/signed_layout.py
	@mkdir -p $$(@D)
	@python3 flow/handoff/signed_layout.py --run $$(HANDOFF_SDC_RUN_$(1)) --def $$(HANDOFF_SDC_DEF_$(1)) \
	    --views $$(call handoff_sdc_liberty,$(1),$$*) > /dev/null
	@echo "handoff-sdc: $(1) $(2), $$* alone"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS=$$* HANDOFF_SDC=constraints/$(1)/$(2).sdc \
	    HANDOFF_LAYOUT=$$(HANDOFF_SDC_RUN_$(1))/layout/final.odb HANDOFF_PARASITICS=$$(HANDOFF_SDC_RUN_$(1))/parasitics \
	    HANDOFF_LIBERTY="$$(call handoff_sdc_corner_liberty,$(1))" HANDOFF_PICKS=$$@ \
	    $$(HANDOFF_SDC_SESSION) flow/handoff/resolve_sdc.tcl > $$(@:.tsv=.log) 2>&1 || { \
	    grep "^handoff sdc: FAIL" $$(@:.tsv=.log) || tail -5 $$(@:.tsv=.log); rm -f $$@; exit 1; }
	@grep "^handoff sdc: .* counts from" $$(@:.tsv=.log)

$(HANDOFF_SDC)/$(1)/$(1)_$(2).sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC)/$(1)/$(2).$(corner).picks.tsv) \
    $$(HANDOFF_SDC_DEF_$(1))
	@echo "handoff-sdc: $(1) $(2), all corners"
	@layout="$$$$(python3 flow/handoff/signed_layout.py --run $$(HANDOFF_SDC_RUN_$(1)) --def $$(HANDOFF_SDC_DEF_$(1)) \
	    --views $$(foreach corner,$(HANDOFF_SDC_CORNERS),$$(call handoff_sdc_liberty,$(1),$$(corner))))"; \
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_SDC=constraints/$(1)/$(2).sdc \
	    HANDOFF_LAYOUT=$$(HANDOFF_SDC_RUN_$(1))/layout/final.odb HANDOFF_PARASITICS=$$(HANDOFF_SDC_RUN_$(1))/parasitics \
	    HANDOFF_LIBERTY="$$(call handoff_sdc_corner_liberty,$(1))" HANDOFF_PICKS=$(HANDOFF_SDC)/$(1)/$(2).picks.tsv \
	    HANDOFF_CORNER_PICKS="$$(filter %.picks.tsv,$$^)" HANDOFF_WRITE=$$@ \
	    HANDOFF_LAYOUT_NAME="$$$$layout, read from its export $$(HANDOFF_SDC_RUN_$(1))/layout/final.odb" \
	    $$(HANDOFF_SDC_SESSION) flow/handoff/resolve_sdc.tcl > $$(@:.sdc=.log) 2>&1 || { \
	    grep "^handoff sdc: FAIL" $$(@:.sdc=.log) || tail -5 $$(@:.sdc=.log); rm -f $$@; exit 1; }
	@grep "^handoff sdc: \(.* from the mean\|wrote\)" $$(@:.sdc=.log)
endef
$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
    $(eval $(call handoff_sdc_mode,$(level),$(mode)))))

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),\
    $(HANDOFF_SDC)/$(level)/$(level)_$(mode).sdc))

handoff-sdc: $(HANDOFF_SDC_FILES)

# The hand-off takes these files in place of the project's constraints, which source the sign-off's SDC
# procedures. Its own test passes them too, so that only the missing views fail it.
handoff: $(HANDOFF_SDC_FILES)
handoff test-handoff: HANDOFF_LEVELS += --standalone-sdc $(HANDOFF_SDC)

# Clean timing sessions: the kit's Liberty, the partition's views at the top, the level's netlist and
# parasitics from its sign-off run, and the file under test, in OpenSTA started without its init file.
# A session that stops without its rows gets an error row, so that the comparison judges every one.
HANDOFF_SDC_CHECKED ?= $(HANDOFF_SDC)
HANDOFF_SDC_REPORTS ?= $(HANDOFF_SDC)/check
HANDOFF_SDC_TABLE ?= $(HANDOFF_SDC)/comparison.rst
HANDOFF_SDC_CHECK_LEVELS ?= $(HANDOFF_SDC_LEVELS)
HANDOFF_SDC_CHECK_MODES ?= $(HANDOFF_SDC_MODES)
HANDOFF_SDC_CHECK_CORNERS ?= $(HANDOFF_SDC_CORNERS)
HANDOFF_SDC_TIMER ?= sta -no_init -no_splash -threads $(HANDOFF_SDC_THREADS) -exit

define handoff_sdc_clean
$(HANDOFF_SDC_REPORTS)/$(1).$(2).$(3).tsv: $(HANDOFF_SDC_CHECKED)/$(1)/$(1)_$(2).sdc FORCE
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "check-handoff-sdc: $(1) $(2) at $(3)"
	@CLEAN_LEVEL=$(1) CLEAN_MODE=$(2) CLEAN_CORNER=$(3) CLEAN_OUT=$$@ \
	    CLEAN_LIBERTY="$$(call handoff_sdc_liberty,$(1),$(3))" CLEAN_NETLIST=$$(HANDOFF_SDC_RUN_$(1))/layout/final.v \
	    CLEAN_SPEF=$$(HANDOFF_SDC_RUN_$(1))/parasitics/$(3).spef CLEAN_SDC=$(HANDOFF_SDC_CHECKED)/$(1)/$(1)_$(2).sdc \
	    $$(HANDOFF_SDC_TIMER) flow/handoff/clean_timing.tcl > $$(@:.tsv=.log) 2>&1 || test -s $$@ || \
	    printf '%s\t%s\t%s\terror\t-\t-\tstopped, see %s\n' $(1) $(2) $(3) $$(@:.tsv=.log) > $$@
	@grep "^clean timing: \(FAIL\|setup\|hold\|output\)" $$(@:.tsv=.log) || true
endef
$(foreach level,$(HANDOFF_SDC_CHECK_LEVELS),$(foreach mode,$(HANDOFF_SDC_CHECK_MODES),\
    $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(eval $(call handoff_sdc_clean,$(level),$(mode),$(corner))))))

HANDOFF_SDC_ROWS := $(foreach level,$(HANDOFF_SDC_CHECK_LEVELS),$(foreach mode,$(HANDOFF_SDC_CHECK_MODES),\
    $(foreach corner,$(HANDOFF_SDC_CHECK_CORNERS),$(HANDOFF_SDC_REPORTS)/$(level).$(mode).$(corner).tsv)))

# Each figure within 10 ps of the sign-off's, the constraints as the sign-off held them, and the reference
# pins as its sessions chose them
check-handoff-sdc: $(HANDOFF_SDC_ROWS)
	python3 flow/handoff/compare_signoff.py \
	    $(foreach level,$(HANDOFF_SDC_CHECK_LEVELS),--signoff $(level) $(HANDOFF_SDC_RUN_$(level))) \
	    --rows $(HANDOFF_SDC_REPORTS) --picks $(HANDOFF_SDC) --modes $(HANDOFF_SDC_CHECK_MODES) \
	    --corners $(HANDOFF_SDC_CHECK_CORNERS) --tolerance-ps 10 --out $(HANDOFF_SDC_TABLE)

# The check on files that must fail: an output budget 0.1 ns longer, one budget counted from another
# register, and no output budgets. The generated file must pass first, on the same subset.
HANDOFF_SDC_TESTS := $(HANDOFF_SDC)/tests
HANDOFF_SDC_CASE = $(MAKE) --no-print-directory check-handoff-sdc HANDOFF_SDC_CHECK_LEVELS=gsac_anode \
    HANDOFF_SDC_CHECK_MODES=func HANDOFF_SDC_CHECK_CORNERS="slow_1p08V_125C fast_1p32V_m40C"
HANDOFF_SDC_CASE_FILE := gsac_anode/gsac_anode_func.sdc

test-check-handoff-sdc: $(HANDOFF_SDC)/$(HANDOFF_SDC_CASE_FILE)
	@rm -rf $(HANDOFF_SDC_TESTS)
	@mkdir -p $(HANDOFF_SDC_TESTS)
	@echo "test-check-handoff-sdc: the generated file must pass"
	@$(HANDOFF_SDC_CASE) HANDOFF_SDC_REPORTS=$(HANDOFF_SDC_TESTS)/good \
	    HANDOFF_SDC_TABLE=$(HANDOFF_SDC_TESTS)/good.rst > $(HANDOFF_SDC_TESTS)/good.out 2>&1 || { \
	    cat $(HANDOFF_SDC_TESTS)/good.out; echo "test-check-handoff-sdc: FAIL, the good file failed"; exit 1; }
	@echo "test-check-handoff-sdc: the good file passed"
	@for case in budget reference unconstrained; do \
	    case $$case in \
	    budget) expected="output_setup differs by -";; \
	    reference) expected="clk_core: the hand-off file counts from";; \
	    unconstrained) expected="output_setup missing in the clean session";; \
	    esac; \
	    python3 tests/cases/handoff_sdc_faults.py --case $$case --sdc $(HANDOFF_SDC)/$(HANDOFF_SDC_CASE_FILE) \
	        --netlist $(HANDOFF_SDC_RUN_gsac_anode)/layout/final.v \
	        --out $(HANDOFF_SDC_TESTS)/$$case/$(HANDOFF_SDC_CASE_FILE); \
	    out=$(HANDOFF_SDC_TESTS)/$$case.out; \
	    if $(HANDOFF_SDC_CASE) HANDOFF_SDC_CHECKED=$(HANDOFF_SDC_TESTS)/$$case \
	        HANDOFF_SDC_REPORTS=$(HANDOFF_SDC_TESTS)/$$case/check HANDOFF_SDC_TABLE=$(HANDOFF_SDC_TESTS)/$$case.rst \
	        > $$out 2>&1; then \
	        cat $$out; echo "test-check-handoff-sdc: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -q "FAIL, .*$$expected" $$out || { \
	        cat $$out; echo "test-check-handoff-sdc: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    echo "test-check-handoff-sdc: the $$case case was refused: $$(grep -m1 "FAIL, .*$$expected" $$out)"; \
	done
	@echo "test-check-handoff-sdc: pass"

.PHONY: handoff-sdc check-handoff-sdc test-check-handoff-sdc

# The hand-off must refuse a stand-alone file that was resolved on another layout
test-handoff-stale-sdc: $(HANDOFF_SDC_FILES)
	@echo "test-handoff-stale-sdc: a hand-off with a file resolved on another layout must fail"
	@rm -rf $(HANDOFF_SDC_TESTS)/stale
	@mkdir -p $(HANDOFF_SDC_TESTS)/stale
	@for file in $(HANDOFF_SDC_FILES); do \
	    mkdir -p $(HANDOFF_SDC_TESTS)/stale/sdc/$$(basename $$(dirname $$file)); \
	    cp -p $$file $(HANDOFF_SDC_TESTS)/stale/sdc/$$(basename $$(dirname $$file))/; done
	@python3 tests/cases/handoff_sdc_faults.py --case layout --sdc $(HANDOFF_SDC)/$(HANDOFF_SDC_CASE_FILE) \
	    --out $(HANDOFF_SDC_TESTS)/stale/sdc/$(HANDOFF_SDC_CASE_FILE)
	@touch -r $(HANDOFF_SDC)/$(HANDOFF_SDC_CASE_FILE) $(HANDOFF_SDC_TESTS)/stale/sdc/$(HANDOFF_SDC_CASE_FILE)
	@if python3 scripts/handoff.py --out $(HANDOFF_SDC_TESTS)/stale/handoff --kit kit/install_kit.py \
	    $(filter-out --standalone-sdc $(HANDOFF_SDC),$(HANDOFF_LEVELS)) --standalone-sdc $(HANDOFF_SDC_TESTS)/stale/sdc \
	    > $(HANDOFF_SDC_TESTS)/stale.out 2>&1; then \
	    echo "test-handoff-stale-sdc: FAIL, the hand-off passed"; exit 1; fi
	@grep -q "FAIL, gsac_anode SDC func stale" $(HANDOFF_SDC_TESTS)/stale.out || { \
	    cat $(HANDOFF_SDC_TESTS)/stale.out; echo "test-handoff-stale-sdc: FAIL, no report of the stale file"; exit 1; }
	@test ! -e $(HANDOFF_SDC_TESTS)/stale/handoff || { echo "test-handoff-stale-sdc: FAIL, a partial hand-off was left"; exit 1; }
	@echo "test-handoff-stale-sdc: pass, the hand-off was refused: $$(grep -m1 'SDC func stale' $(HANDOFF_SDC_TESTS)/stale.out)"

.PHONY: test-handoff-stale-sdc

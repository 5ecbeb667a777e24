# Own checks of the layouts: flat timing and level figures

# Liberty of each sign-off corner: the cells and the memory release's macro
KIT_LIBERTY_slow_1p08V_125C := build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
KIT_LIBERTY_fast_1p32V_m40C := build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_CORNERS := slow_1p08V_125C fast_1p32V_m40C

# A timing session needs few threads, and the layouts may be running beside it
flat-timing measure-anode measure-top test-flat-timing test-measure: THREADS = $(CHECK_THREADS)

# Flat timing: each level's netlist and parasitics from its sign-off run
FLAT_TOP_RUN ?= build/signoff/gadulka_sac
FLAT_ANODE_RUN ?= build/signoff/gsac_anode
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_ANODE_NETLIST ?= $(FLAT_ANODE_RUN)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_RUN)/parasitics
FLAT_ANODE_PARASITICS ?= $(FLAT_ANODE_RUN)/parasitics
FLAT_DESIGN ?= gadulka_sac
FLAT_PARTITIONS ?= u_anode0 u_anode1 u_anode2 u_anode3
FLAT_SDC_DIR ?= constraints/gadulka_sac
FLAT_MODES ?= func shift
FLAT_CORNERS ?= $(CHECK_CORNERS)
FLAT_REPORTS ?= build/checks/flat_timing

# An instance can take parasitics of its own: FLAT_PARASITICS_u_anode2=FOLDER
FLAT_PARTITION_PARASITICS = $(foreach instance,$(FLAT_PARTITIONS),\
    $(instance) $(or $(FLAT_PARASITICS_$(instance)),$(FLAT_ANODE_PARASITICS)))
FLAT_COLUMNS := mode corner setup_wns_ns setup_tns_ns setup_worst_ns hold_wns_ns hold_tns_ns hold_worst_ns verdict
FLAT_ROWS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/$(mode).$(corner).tsv))

# One session for each mode and corner. A session that stops without its row gets an error row,
# so that the summary below judges every run.
define flat_run
$(FLAT_REPORTS)/$(1).$(2).tsv: build/kit/manifest.tsv FORCE
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $$@
	@echo "flat-timing: $(1) at $(2)"
	@FLAT_TOP=$(FLAT_DESIGN) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(FLAT_REPORTS) \
	    FLAT_LIBERTY="$(KIT_LIBERTY_$(2))" FLAT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_ANODE_NETLIST)" \
	    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_PARTITION_PARASITICS="$(FLAT_PARTITION_PARASITICS)" \
	    FLAT_SDC_DIR=$(FLAT_SDC_DIR) $$(LAYOUT) -log $(FLAT_REPORTS)/$(1).$(2).log flow/checks/flat_timing.tcl \
	    > /dev/null || test -s $$@ || \
	    printf '%s\t%s\t-\t-\t-\t-\t-\t-\terror: stopped, see %s\n' $(1) $(2) $(FLAT_REPORTS)/$(1).$(2).log > $$@
	@grep "^flat timing: \(missing\|setup\|hold\|FAIL\|pass\)" $(FLAT_REPORTS)/$(1).$(2).log || true
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_run,$(mode),$(corner)))))

flat-timing: $(FLAT_ROWS)
	@echo $(FLAT_COLUMNS) | tr ' ' '\t' | cat - $^ > $(FLAT_REPORTS)/summary.tsv
	@column -t -s "$$(printf '\t')" $(FLAT_REPORTS)/summary.tsv
	@if cut -f 9 $^ | grep -qv '^pass$$'; then echo "flat-timing: FAIL"; exit 1; fi
	@echo "flat-timing: pass"

# Flat timing on inputs that must fail: a partition's parasitics missing, a partition's file
# without one of its nets, and a path too long for the clock. The good inputs must pass first.
FLAT_CASES := tests/cases/flat_timing
FLAT_CASE_PARASITICS := build/checks/flat_timing_tests/parasitics
FLAT_CASE = $(MAKE) --no-print-directory flat-timing FLAT_DESIGN=flat_top FLAT_PARTITIONS="u_block0 u_block1" \
    FLAT_SDC_DIR=$(FLAT_CASES) FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C \
    FLAT_ANODE_NETLIST=$(FLAT_CASES)/flat_block.v FLAT_ANODE_PARASITICS=$(FLAT_CASE_PARASITICS)/block
CASE_SPEF = python3 $(FLAT_CASES)/parasitics.py

test-flat-timing: build/kit/manifest.tsv
	@rm -rf build/checks/flat_timing_tests
	@$(CASE_SPEF) $(FLAT_CASES)/flat_block.v --design flat_block --out $(FLAT_CASE_PARASITICS)/block/slow_1p08V_125C.spef
	@$(CASE_SPEF) $(FLAT_CASES)/flat_block.v --design flat_block --drop inverted \
	    --out $(FLAT_CASE_PARASITICS)/block_partial/slow_1p08V_125C.spef
	@$(CASE_SPEF) $(FLAT_CASES)/flat_top.v $(FLAT_CASES)/flat_block.v --design flat_top \
	    --out $(FLAT_CASE_PARASITICS)/top/slow_1p08V_125C.spef
	@$(CASE_SPEF) $(FLAT_CASES)/flat_top_long.v $(FLAT_CASES)/flat_block.v --design flat_top \
	    --out $(FLAT_CASE_PARASITICS)/top_long/slow_1p08V_125C.spef
	@echo "test-flat-timing: the good case must pass"
	@$(FLAT_CASE) FLAT_REPORTS=build/checks/flat_timing_tests/good FLAT_TOP_NETLIST=$(FLAT_CASES)/flat_top.v \
	    FLAT_TOP_PARASITICS=$(FLAT_CASE_PARASITICS)/top > build/checks/flat_timing_tests/good.out 2>&1 || { \
	    cat build/checks/flat_timing_tests/good.out; echo "test-flat-timing: FAIL, the good case failed"; exit 1; }
	@echo "test-flat-timing: the good case passed"
	@for case in missing partial long; do \
	    top=flat_top.v; top_parasitics=top; extra=; \
	    case $$case in \
	    missing) extra="FLAT_PARASITICS_u_block1=$(FLAT_CASE_PARASITICS)/none"; expected="missing input";; \
	    partial) extra="FLAT_PARASITICS_u_block1=$(FLAT_CASE_PARASITICS)/block_partial"; expected="parasitics missing";; \
	    long) top=flat_top_long.v; top_parasitics=top_long; expected="negative slack";; \
	    esac; \
	    out=build/checks/flat_timing_tests/$$case.out; \
	    if $(FLAT_CASE) FLAT_REPORTS=build/checks/flat_timing_tests/$$case FLAT_TOP_NETLIST=$(FLAT_CASES)/$$top \
	        FLAT_TOP_PARASITICS=$(FLAT_CASE_PARASITICS)/$$top_parasitics $$extra > $$out 2>&1; then \
	        cat $$out; echo "test-flat-timing: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -q "FAIL.*$$expected" $$out || { \
	        cat $$out; echo "test-flat-timing: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    echo "test-flat-timing: the $$case case was refused: $$(grep -m1 'flat timing: FAIL' $$out)"; \
	done
	@echo "test-flat-timing: pass"

.PHONY: flat-timing test-flat-timing

# Level figures: the first placement, and a stage after the clock tree, each a database or DEF
MEASURE_REPORTS ?= build/checks/measure
MEASURE_ANODE_PLACED ?= $(RELEASE_1_0_BUILD)/gsac_anode/place.odb
MEASURE_ANODE_STAGE ?= build/gsac_anode/final.odb
MEASURE_TOP_PLACED ?= $(RELEASE_1_0_BUILD)/gadulka_sac/place.odb
MEASURE_TOP_STAGE ?= build/gadulka_sac/final.odb
MEASURE_RCX_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
MEASURE_RC_SCRIPT ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KIT_LEF := build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
    build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

MEASURE = python3 scripts/measure_level.py --layout "$(LAYOUT)" --rcx-rules $(MEASURE_RCX_RULES) \
    --rc-script $(MEASURE_RC_SCRIPT) --out $(MEASURE_REPORTS) \
    $(foreach corner,$(CHECK_CORNERS),--corner $(corner) $(KIT_LIBERTY_$(corner)))

measure-anode: build/kit/manifest.tsv
	$(MEASURE) --level gsac_anode --placed $(MEASURE_ANODE_PLACED) --clocked $(MEASURE_ANODE_STAGE) \
	    --sdc constraints/gsac_anode/func.sdc --lef $(KIT_LEF)

# The top adds each partition's own tree delay, from its timing view at each corner
measure-top: build/kit/manifest.tsv
	$(MEASURE) --level gadulka_sac --placed $(MEASURE_TOP_PLACED) --clocked $(MEASURE_TOP_STAGE) \
	    --sdc constraints/gadulka_sac/func.sdc --lef $(KIT_LEF) $(ANODE_LEF) \
	    --partition-view slow_1p08V_125C $(ANODE_VIEWS)/gsac_anode_slow_1p08V_125C.lib \
	    --partition-view fast_1p32V_m40C $(ANODE_VIEWS)/gsac_anode_fast_1p32V_m40C.lib

# Level figures on inputs that must fail: a stage that is missing, and a layout script that writes
# a line without its value. Both run on the partition's first placement, which must pass first.
MEASURE_CASE = $(MEASURE) --level gsac_anode --placed $(MEASURE_ANODE_PLACED) \
    --sdc constraints/gsac_anode/func.sdc --lef $(KIT_LEF)

test-measure: build/kit/manifest.tsv
	@test -f $(MEASURE_ANODE_PLACED) || { echo "test-measure: FAIL, no placement $(MEASURE_ANODE_PLACED)"; exit 1; }
	@mkdir -p build/checks/measure_tests
	@echo "test-measure: the first placement, measured as if clocked, must pass"
	@$(MEASURE_CASE) --clocked $(MEASURE_ANODE_PLACED) --out build/checks/measure_tests/good \
	    > build/checks/measure_tests/good.out 2>&1 || { \
	    cat build/checks/measure_tests/good.out; echo "test-measure: FAIL, the good case failed"; exit 1; }
	@echo "test-measure: the good case passed"
	@for case in missing unparsed; do \
	    out=build/checks/measure_tests/$$case.out; \
	    case $$case in \
	    missing) options="--clocked build/checks/measure_tests/none.odb"; expected="missing";; \
	    unparsed) options="--clocked $(MEASURE_ANODE_PLACED) --script tests/cases/measure_unparsed.tcl"; \
	        expected="unparsed line";; \
	    esac; \
	    if $(MEASURE_CASE) $$options --out build/checks/measure_tests/$$case > $$out 2>&1; then \
	        cat $$out; echo "test-measure: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -q "FAIL.*$$expected" $$out || { \
	        cat $$out; echo "test-measure: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    echo "test-measure: the $$case case was refused: $$(grep -m1 'FAIL' $$out)"; \
	done
	@echo "test-measure: pass"

.PHONY: measure-anode measure-top test-measure

# Clock power of the top by cell role, and its cells by class

CLOCK_SPLIT_LAYOUT ?= build/gadulka_sac/final.odb
CLOCK_SPLIT_DEF ?= $(basename $(CLOCK_SPLIT_LAYOUT)).def
CLOCK_SPLIT_SIGNOFF ?= build/signoff/gadulka_sac
CLOCK_SPLIT_SPEF ?= $(CLOCK_SPLIT_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_SPLIT_RUN ?= top-14
# --no-trunk-estimate for a layout whose trunk is built
CLOCK_SPLIT_ARGS ?=
CLOCK_SPLIT_WORK ?= build/checks/clock_power_split
CLOCK_SPLIT_TABLE ?= doc/generated/clock_power_split.rst
CLOCK_SPLIT_LIBERTY = build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(ANODE_VIEWS)/gsac_anode_typ_1p20V_25C.lib

# A session reads one level, so four threads are plenty
clock-power-split test-clock-power-split cell-classes-top test-cell-classes-top: THREADS = 4

CLOCK_SPLIT = python3 scripts/clock_power_split.py $(CLOCK_SPLIT_ARGS) --layout "$(LAYOUT)" --design $(CLOCK_SPLIT_LAYOUT) \
    --def $(CLOCK_SPLIT_DEF) --spef $(CLOCK_SPLIT_SPEF) --liberty $(CLOCK_SPLIT_LIBERTY) --run $(CLOCK_SPLIT_RUN)

clock-power-split: build/kit/manifest.tsv
	$(CLOCK_SPLIT) --signoff $(CLOCK_SPLIT_SIGNOFF) --work $(CLOCK_SPLIT_WORK) --out $(CLOCK_SPLIT_TABLE) \
	    --command "make clock-power-split"

# Copies of the sign-off's power folder that must be refused: one without the row of a clock buffer,
# one whose group holds an inverter that is on no clock tree, and one whose report gives another clock power
CLOCK_SPLIT_TESTS := $(CLOCK_SPLIT_WORK)/tests
CLOCK_SPLIT_CASE = python3 -c 'import json, shutil, sys; source, case = sys.argv[1:3]; \
    shutil.copytree(source + "/power", case + "/power", ignore=shutil.ignore_patterns("*.lib")); \
    shutil.copy(source + "/report.json", case)'
CLOCK_SPLIT_DROP_ROW = python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(True); \
    row = next(index for index, line in enumerate(lines) if line.startswith("clkbuf_") and "\tsg13g2_buf_" in line); \
    print(lines[row].split("\t")[0]); open(path, "w").writelines(lines[:row] + lines[row + 1:])'
CLOCK_SPLIT_ADD_MEMBER = python3 -c 'import sys; folder = sys.argv[1]; \
    name = next(line.split("\t")[0] for line in open(folder + "/instances.tsv") if "\tsg13g2_inv_1\t" in line); \
    print(name); log = open(folder + "/clocks.log").read(); open(folder + "/clocks.log", "w").write(f"GROUP clock {name}\n" + log)'
CLOCK_SPLIT_RAISE_FIGURE = python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
    report["figures"]["clock_power_mw"] += 0.01; json.dump(report, open(path, "w"))'

test-clock-power-split: build/kit/manifest.tsv
	@rm -rf $(CLOCK_SPLIT_TESTS)
	@mkdir -p $(CLOCK_SPLIT_TESTS)
	@echo "test-clock-power-split: the sign-off run itself must pass"
	@$(CLOCK_SPLIT) --signoff $(CLOCK_SPLIT_SIGNOFF) --work $(CLOCK_SPLIT_TESTS)/good \
	    > $(CLOCK_SPLIT_TESTS)/good.out 2>&1 || { \
	    cat $(CLOCK_SPLIT_TESTS)/good.out; echo "test-clock-power-split: FAIL, the good case failed"; exit 1; }
	@echo "test-clock-power-split: the good case passed"
	@for case in row member figure; do \
	    $(CLOCK_SPLIT_CASE) $(CLOCK_SPLIT_SIGNOFF) $(CLOCK_SPLIT_TESTS)/$$case.signoff; \
	    case $$case in \
	    row) echo "test-clock-power-split: dropped the power row of" \
	             "$$($(CLOCK_SPLIT_DROP_ROW) $(CLOCK_SPLIT_TESTS)/$$case.signoff/power/instances.tsv)"; \
	         expected="have no power row";; \
	    member) echo "test-clock-power-split: added to the clock group" \
	             "$$($(CLOCK_SPLIT_ADD_MEMBER) $(CLOCK_SPLIT_TESTS)/$$case.signoff/power)"; \
	         expected="on no clock tree of the layout";; \
	    figure) $(CLOCK_SPLIT_RAISE_FIGURE) $(CLOCK_SPLIT_TESTS)/$$case.signoff/report.json; \
	         expected="but the report says";; \
	    esac; \
	    out=$(CLOCK_SPLIT_TESTS)/$$case.out; \
	    echo "test-clock-power-split: the $$case case must be refused"; \
	    if $(CLOCK_SPLIT) --signoff $(CLOCK_SPLIT_TESTS)/$$case.signoff --work $(CLOCK_SPLIT_TESTS)/$$case \
	        --out $(CLOCK_SPLIT_TESTS)/$$case.rst > $$out 2>&1; then \
	        cat $$out; echo "test-clock-power-split: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -qF "$$expected" $$out || { \
	        cat $$out; echo "test-clock-power-split: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    test ! -e $(CLOCK_SPLIT_TESTS)/$$case.rst || { \
	        echo "test-clock-power-split: FAIL, the $$case case left a table"; exit 1; }; \
	    echo "test-clock-power-split: the $$case case was refused: $$(grep -m1 'FAIL' $$out)"; \
	done
	@echo "test-clock-power-split: pass"

.PHONY: clock-power-split test-clock-power-split

# Placed instances of the top by class
CELL_CLASSES_LAYOUT ?= build/gadulka_sac/final.odb
CELL_CLASSES_REPORT ?= build/signoff/gadulka_sac/report.json
CELL_CLASSES_RUN ?= top-14
CELL_CLASSES_WORK ?= build/checks/cell_classes
CELL_CLASSES_TABLE ?= doc/generated/cell_classes_1.2.rst

CELL_CLASSES = python3 scripts/cell_classes.py --layout "$(LAYOUT)" \
    --liberty build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib --run $(CELL_CLASSES_RUN)

cell-classes-top: build/kit/manifest.tsv
	$(CELL_CLASSES) --design $(CELL_CLASSES_LAYOUT) --report $(CELL_CLASSES_REPORT) --work $(CELL_CLASSES_WORK) \
	    --out $(CELL_CLASSES_TABLE) --command "make cell-classes-top"

# The same layout with one function cell taken off its place must be refused
test-cell-classes-top: build/kit/manifest.tsv
	@rm -rf $(CELL_CLASSES_WORK)/tests
	@mkdir -p $(CELL_CLASSES_WORK)/tests
	@echo "test-cell-classes-top: the unplaced case must be refused"
	@if $(CELL_CLASSES) --design $(CELL_CLASSES_LAYOUT) --script tests/cases/cell_classes_unplaced.tcl \
	    --work $(CELL_CLASSES_WORK)/tests/unplaced --out $(CELL_CLASSES_WORK)/tests/unplaced.rst \
	    > $(CELL_CLASSES_WORK)/tests/unplaced.out 2>&1; then \
	    cat $(CELL_CLASSES_WORK)/tests/unplaced.out; echo "test-cell-classes-top: FAIL, the unplaced case passed"; exit 1; fi
	@grep -qF "instances are not placed" $(CELL_CLASSES_WORK)/tests/unplaced.out || { \
	    cat $(CELL_CLASSES_WORK)/tests/unplaced.out; \
	    echo "test-cell-classes-top: FAIL, the unplaced case did not report the unplaced instance"; exit 1; }
	@test ! -e $(CELL_CLASSES_WORK)/tests/unplaced.rst || { \
	    echo "test-cell-classes-top: FAIL, the unplaced case left a table"; exit 1; }
	@echo "test-cell-classes-top: the unplaced case was refused: $$(grep -m1 'FAIL' $(CELL_CLASSES_WORK)/tests/unplaced.out)"
	@echo "test-cell-classes-top: pass"

.PHONY: cell-classes-top test-cell-classes-top

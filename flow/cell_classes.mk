# Placed cells of both levels by class

# A session reads one level, so four threads are plenty
cell-classes-top test-cell-classes-top cell-classes-anode test-cell-classes-anode cell-classes-compare: THREADS = 4

CELL_CLASSES_LEVEL = python3 scripts/cell_classes.py level --layout "$(LAYOUT)" \
    --liberty build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Buffers that hold repair inserted count as function cells at the top unless this names them: 'hold\d+'
CELL_CLASSES_HOLD_NAMES ?=
CELL_CLASSES_TOP_RULES = --level top $(if $(CELL_CLASSES_HOLD_NAMES),--hold-names '$(CELL_CLASSES_HOLD_NAMES)')

# The top
CELL_CLASSES_LAYOUT ?= build/gadulka_sac/final.odb
CELL_CLASSES_REPORT ?= build/signoff/gadulka_sac/report.json
CELL_CLASSES_VIEWS ?= $(ANODE_VIEWS)
CELL_CLASSES_RUN ?= top-14
CELL_CLASSES_WORK ?= build/checks/cell_classes
CELL_CLASSES_TABLE ?= doc/generated/cell_classes_1.2.rst

CELL_CLASSES = $(CELL_CLASSES_LEVEL) $(CELL_CLASSES_TOP_RULES) --run $(CELL_CLASSES_RUN)

cell-classes-top: build/kit/manifest.tsv
	$(CELL_CLASSES) --design $(CELL_CLASSES_LAYOUT) --report $(CELL_CLASSES_REPORT) --views $(CELL_CLASSES_VIEWS) \
	    --work $(CELL_CLASSES_WORK) --out $(CELL_CLASSES_TABLE) --command "make cell-classes-top"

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

# The partition, with its one clock, the clones of its clock gates and the cells that hold repair inserted
CELL_CLASSES_ANODE_LAYOUT ?= build/gsac_anode/final.odb
CELL_CLASSES_ANODE_REPORT ?= build/signoff/gsac_anode/report.json
CELL_CLASSES_ANODE_RUN ?=
CELL_CLASSES_ANODE_WORK ?= build/checks/cell_classes_anode
CELL_CLASSES_ANODE_TABLE ?= doc/generated/cell_classes_anode.rst
CELL_CLASSES_ANODE_TESTS = $(CELL_CLASSES_ANODE_WORK)/tests

CELL_CLASSES_ANODE = $(CELL_CLASSES_LEVEL) --level partition --design $(CELL_CLASSES_ANODE_LAYOUT)

CELL_CLASSES_ANODE_GIVEN = $(foreach variable,CELL_CLASSES_ANODE_LAYOUT CELL_CLASSES_ANODE_REPORT CELL_CLASSES_ANODE_RUN \
    CELL_CLASSES_ANODE_TABLE,$(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable))))

# Name the layout's run record: make cell-classes-anode CELL_CLASSES_ANODE_RUN=anode-17
cell-classes-anode: build/kit/manifest.tsv
	@test -n "$(CELL_CLASSES_ANODE_RUN)" || { \
	    echo "cell-classes-anode: FAIL, give CELL_CLASSES_ANODE_RUN, the run record name of the layout"; exit 1; }
	$(CELL_CLASSES_ANODE) --report $(CELL_CLASSES_ANODE_REPORT) --run $(CELL_CLASSES_ANODE_RUN) \
	    --work $(CELL_CLASSES_ANODE_WORK) --out $(CELL_CLASSES_ANODE_TABLE) \
	    --command "make cell-classes-anode $(strip $(CELL_CLASSES_ANODE_GIVEN))"

# The layout with its report must pass. Refused: one function cell taken off its place, one clock gate
# clone cut off its clock, and a copy of the report with one placed cell more.
CELL_CLASSES_ADD_CELL = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    report["figures"]["placed_cells"] += 1; json.dump(report, open(sys.argv[2], "w"))'

test-cell-classes-anode: build/kit/manifest.tsv
	@rm -rf $(CELL_CLASSES_ANODE_TESTS)
	@mkdir -p $(CELL_CLASSES_ANODE_TESTS)
	@echo "test-cell-classes-anode: the layout with its report must pass"
	@$(CELL_CLASSES_ANODE) --report $(CELL_CLASSES_ANODE_REPORT) --run test --work $(CELL_CLASSES_ANODE_TESTS)/good \
	    > $(CELL_CLASSES_ANODE_TESTS)/good.out 2>&1 || { \
	    cat $(CELL_CLASSES_ANODE_TESTS)/good.out; echo "test-cell-classes-anode: FAIL, the good case failed"; exit 1; }
	@echo "test-cell-classes-anode: the good case passed: $$(grep -m1 'as the report has' $(CELL_CLASSES_ANODE_TESTS)/good.out)"
	@for case in unplaced clone report; do \
	    script=flow/checks/cell_classes.tcl; report=$(CELL_CLASSES_ANODE_REPORT); \
	    case $$case in \
	    unplaced) script=tests/cases/cell_classes_unplaced.tcl; expected="instances are not placed";; \
	    clone) script=tests/cases/cell_classes_clone_off_tree.tcl; expected="on no clock tree";; \
	    report) report=$(CELL_CLASSES_ANODE_TESTS)/report.json; \
	        $(CELL_CLASSES_ADD_CELL) $(CELL_CLASSES_ANODE_REPORT) $$report; expected="and the report";; \
	    esac; \
	    out=$(CELL_CLASSES_ANODE_TESTS)/$$case.out; \
	    echo "test-cell-classes-anode: the $$case case must be refused"; \
	    if $(CELL_CLASSES_ANODE) --script $$script --report $$report --run test \
	        --work $(CELL_CLASSES_ANODE_TESTS)/$$case --out $(CELL_CLASSES_ANODE_TESTS)/$$case.rst > $$out 2>&1; then \
	        cat $$out; echo "test-cell-classes-anode: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -qF "$$expected" $$out || { \
	        cat $$out; echo "test-cell-classes-anode: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    test ! -e $(CELL_CLASSES_ANODE_TESTS)/$$case.rst || { \
	        echo "test-cell-classes-anode: FAIL, the $$case case left a table"; exit 1; }; \
	    echo "test-cell-classes-anode: the $$case case was refused: $$(grep -m1 'FAIL' $$out)"; \
	done
	@echo "test-cell-classes-anode: pass"

# Release 2.0 against release 1.4 at both levels. Release 1.4 is read from run clean-08's build, whose
# layouts equal its digests; never write there. Release 1.3's table came from the same target at
# release 1.4 (doc/generated/cell_classes_1.4.rst, release 1.4 against clean-07's build).
CELL_CLASSES_BASE ?= /var/cache/gadulka/clean-08
CELL_CLASSES_BASE_RELEASE ?= 1.4
CELL_CLASSES_BASE_ANODE_LAYOUT ?= $(CELL_CLASSES_BASE)/gsac_anode/final.odb
CELL_CLASSES_BASE_ANODE_REPORT ?= $(CELL_CLASSES_BASE)/signoff/gsac_anode/report.json
CELL_CLASSES_BASE_ANODE_RUN ?= anode-18
CELL_CLASSES_BASE_ANODE_VIEWS ?= $(CELL_CLASSES_BASE)/gsac_anode/views
CELL_CLASSES_BASE_TOP_LAYOUT ?= $(CELL_CLASSES_BASE)/gadulka_sac/final.odb
CELL_CLASSES_BASE_TOP_REPORT ?= $(CELL_CLASSES_BASE)/signoff/gadulka_sac/report.json
CELL_CLASSES_BASE_TOP_RUN ?= top-16

CELL_CLASSES_NEW_RELEASE ?= 2.0
CELL_CLASSES_NEW_ANODE_LAYOUT ?= build/gsac_anode/final.odb
CELL_CLASSES_NEW_ANODE_REPORT ?= build/signoff/gsac_anode/report.json
CELL_CLASSES_NEW_ANODE_RUN ?=
CELL_CLASSES_NEW_ANODE_VIEWS ?= $(ANODE_VIEWS)
CELL_CLASSES_NEW_TOP_LAYOUT ?= build/gadulka_sac/final.odb
CELL_CLASSES_NEW_TOP_REPORT ?= build/signoff/gadulka_sac/report.json
CELL_CLASSES_NEW_TOP_RUN ?=

CELL_CLASSES_COMPARE_WORK ?= build/checks/cell_classes_compare
CELL_CLASSES_COMPARE_TABLE ?= doc/generated/cell_classes_$(CELL_CLASSES_NEW_RELEASE).rst

# The command line as given, for the table's heading
CELL_CLASSES_COMPARE_GIVEN = $(foreach variable,$(sort $(filter CELL_CLASSES_% ANODE_VIEWS,$(.VARIABLES))),\
    $(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable))))

# Name release 2.0's run records in CELL_CLASSES_NEW_ANODE_RUN and CELL_CLASSES_NEW_TOP_RUN
cell-classes-compare: build/kit/manifest.tsv
	@test -n "$(CELL_CLASSES_NEW_ANODE_RUN)" || { echo "cell-classes-compare: FAIL, give CELL_CLASSES_NEW_ANODE_RUN," \
	    "the run record name of release $(CELL_CLASSES_NEW_RELEASE)'s partition layout"; exit 1; }
	@test -n "$(CELL_CLASSES_NEW_TOP_RUN)" || { echo "cell-classes-compare: FAIL, give CELL_CLASSES_NEW_TOP_RUN," \
	    "the run record name of release $(CELL_CLASSES_NEW_RELEASE)'s top layout"; exit 1; }
	$(CELL_CLASSES_LEVEL) --level partition --design $(CELL_CLASSES_BASE_ANODE_LAYOUT) \
	    --report $(CELL_CLASSES_BASE_ANODE_REPORT) --run $(CELL_CLASSES_BASE_ANODE_RUN) \
	    --work $(CELL_CLASSES_COMPARE_WORK)/partition-$(CELL_CLASSES_BASE_RELEASE)
	$(CELL_CLASSES_LEVEL) --level partition --design $(CELL_CLASSES_NEW_ANODE_LAYOUT) \
	    --report $(CELL_CLASSES_NEW_ANODE_REPORT) --run $(CELL_CLASSES_NEW_ANODE_RUN) \
	    --work $(CELL_CLASSES_COMPARE_WORK)/partition-$(CELL_CLASSES_NEW_RELEASE)
	$(CELL_CLASSES_LEVEL) $(CELL_CLASSES_TOP_RULES) --design $(CELL_CLASSES_BASE_TOP_LAYOUT) \
	    --report $(CELL_CLASSES_BASE_TOP_REPORT) --views $(CELL_CLASSES_BASE_ANODE_VIEWS) --run $(CELL_CLASSES_BASE_TOP_RUN) \
	    --work $(CELL_CLASSES_COMPARE_WORK)/top-$(CELL_CLASSES_BASE_RELEASE)
	$(CELL_CLASSES_LEVEL) $(CELL_CLASSES_TOP_RULES) --design $(CELL_CLASSES_NEW_TOP_LAYOUT) \
	    --report $(CELL_CLASSES_NEW_TOP_REPORT) --views $(CELL_CLASSES_NEW_ANODE_VIEWS) --run $(CELL_CLASSES_NEW_TOP_RUN) \
	    --work $(CELL_CLASSES_COMPARE_WORK)/top-$(CELL_CLASSES_NEW_RELEASE)
	python3 scripts/cell_classes.py compare --releases $(CELL_CLASSES_BASE_RELEASE) $(CELL_CLASSES_NEW_RELEASE) \
	    --level partition $(CELL_CLASSES_COMPARE_WORK)/partition-$(CELL_CLASSES_BASE_RELEASE) $(CELL_CLASSES_COMPARE_WORK)/partition-$(CELL_CLASSES_NEW_RELEASE) \
	    --level top $(CELL_CLASSES_COMPARE_WORK)/top-$(CELL_CLASSES_BASE_RELEASE) $(CELL_CLASSES_COMPARE_WORK)/top-$(CELL_CLASSES_NEW_RELEASE) \
	    --out $(CELL_CLASSES_COMPARE_TABLE) --command "make cell-classes-compare $(strip $(CELL_CLASSES_COMPARE_GIVEN))"

.PHONY: cell-classes-top test-cell-classes-top cell-classes-anode test-cell-classes-anode cell-classes-compare

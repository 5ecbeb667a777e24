# Clock and hold figures of both levels, and their clock slew checks

CLOCK_FIGURES_DB ?= build/gadulka_sac/final.odb
CLOCK_FIGURES_RC ?= build/gadulka_sac/rc/parasitics
CLOCK_FIGURES_RUN ?=
CLOCK_FIGURES_RST ?= doc/generated/clock_figures.rst
CLOCK_FIGURES_WORK := build/checks/clock_figures
CLOCK_FIGURES_TESTS := $(CLOCK_FIGURES_WORK)/tests

# Sessions run side by side, one thread each, as many as THREADS
clock-figures-top check-clock-slew-top test-check-clock-slew-top: THREADS = 4

CLOCK_FIGURES_SESSION = $(let THREADS,1,$(LAYOUT))
CLOCK_FIGURES = python3 scripts/clock_figures.py --layout "$(CLOCK_FIGURES_SESSION)" --jobs $(THREADS) \
    --database $(CLOCK_FIGURES_DB) --cells $(FLOW_HOME)/platforms/ihp-sg13g2/lib --kit build/kit \
    --anode-views $(ANODE_VIEWS) --constraints constraints/gadulka_sac

# The command line as given, for the table's heading
CLOCK_FIGURES_GIVEN = $(foreach variable,CLOCK_FIGURES_DB CLOCK_FIGURES_RC CLOCK_FIGURES_RUN CLOCK_FIGURES_RST,\
    $(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable))))

# Name the layout's run record: make clock-figures-top CLOCK_FIGURES_RUN=top-15
clock-figures-top: build/kit/manifest.tsv
	@test -n "$(CLOCK_FIGURES_RUN)" || { \
	    echo "clock-figures-top: FAIL, give CLOCK_FIGURES_RUN, the run record name of the layout"; exit 1; }
	$(CLOCK_FIGURES) --rc $(CLOCK_FIGURES_RC) --work $(CLOCK_FIGURES_WORK) --rst $(CLOCK_FIGURES_RST) \
	    --run $(CLOCK_FIGURES_RUN) --command "make clock-figures-top $(strip $(CLOCK_FIGURES_GIVEN))"

check-clock-slew-top: build/kit/manifest.tsv
	$(CLOCK_FIGURES) --check-slew --rc $(CLOCK_FIGURES_RC) --work $(CLOCK_FIGURES_WORK)/slew

# A copy of the slow extraction with 5 pF on one clock net must fail, naming each
# register clock pin on that net
test-check-clock-slew-top: build/kit/manifest.tsv
	@rm -rf $(CLOCK_FIGURES_TESTS)
	@mkdir -p $(CLOCK_FIGURES_TESTS)
	@cp $(dir $(patsubst %/,%,$(CLOCK_FIGURES_RC)))report.json $(CLOCK_FIGURES_TESTS)/report.json
	@python3 tests/cases/clock_slew_faults.py --spef $(CLOCK_FIGURES_RC)/slow_1p08V_125C.spef \
	    --out $(CLOCK_FIGURES_TESTS)/rc/slow_1p08V_125C.spef --pins $(CLOCK_FIGURES_TESTS)/loaded_pins.txt
	@echo "test-check-clock-slew-top: the heavy net must fail the check at func, slow_1p08V_125C"
	@if $(CLOCK_FIGURES) --check-slew --rc $(CLOCK_FIGURES_TESTS)/rc --modes func --corners slow_1p08V_125C \
	    --work $(CLOCK_FIGURES_TESTS)/work > $(CLOCK_FIGURES_TESTS)/check.out 2>&1; then \
	    cat $(CLOCK_FIGURES_TESTS)/check.out; echo "test-check-clock-slew-top: FAIL, the heavy net passed"; exit 1; fi
	@grep -q "clock pins over their slew limit" $(CLOCK_FIGURES_TESTS)/check.out || { \
	    cat $(CLOCK_FIGURES_TESTS)/check.out; echo "test-check-clock-slew-top: FAIL, the check stopped before judging"; exit 1; }
	@while read -r pin; do \
	    grep -qF "FAIL, $$pin (" $(CLOCK_FIGURES_TESTS)/check.out || { \
	        cat $(CLOCK_FIGURES_TESTS)/check.out; echo "test-check-clock-slew-top: FAIL, $$pin was not named"; exit 1; }; \
	done < $(CLOCK_FIGURES_TESTS)/loaded_pins.txt
	@echo "test-check-clock-slew-top: refused, all $$(wc -l < $(CLOCK_FIGURES_TESTS)/loaded_pins.txt) pins named"
	@grep -m1 "FAIL, " $(CLOCK_FIGURES_TESTS)/check.out
	@echo "test-check-clock-slew-top: pass"

.PHONY: clock-figures-top check-clock-slew-top test-check-clock-slew-top

# The anode partition

CLOCK_FIGURES_ANODE_DB ?= build/gsac_anode/final.odb
CLOCK_FIGURES_ANODE_RC ?= build/gsac_anode/rc/parasitics
CLOCK_FIGURES_ANODE_RUN ?=
CLOCK_FIGURES_ANODE_RST ?= doc/generated/clock_figures_anode.rst
CLOCK_FIGURES_ANODE_WORK := build/checks/clock_figures_anode
CLOCK_FIGURES_ANODE_TESTS := $(CLOCK_FIGURES_ANODE_WORK)/tests

clock-figures-anode check-clock-slew-anode test-check-clock-slew-anode: THREADS = 4

CLOCK_FIGURES_ANODE = python3 scripts/clock_figures_anode.py --layout "$(CLOCK_FIGURES_SESSION)" --jobs $(THREADS) \
    --database $(CLOCK_FIGURES_ANODE_DB) --kit build/kit --constraints constraints/gsac_anode

CLOCK_FIGURES_ANODE_GIVEN = $(foreach variable,CLOCK_FIGURES_ANODE_DB CLOCK_FIGURES_ANODE_RC CLOCK_FIGURES_ANODE_RUN \
    CLOCK_FIGURES_ANODE_RST,$(if $(filter command line,$(origin $(variable))),$(variable)=$($(variable))))

# Name the layout's run record: make clock-figures-anode CLOCK_FIGURES_ANODE_RUN=anode-17
clock-figures-anode: build/kit/manifest.tsv
	@test -n "$(CLOCK_FIGURES_ANODE_RUN)" || { \
	    echo "clock-figures-anode: FAIL, give CLOCK_FIGURES_ANODE_RUN, the run record name of the layout"; exit 1; }
	$(CLOCK_FIGURES_ANODE) --rc $(CLOCK_FIGURES_ANODE_RC) --work $(CLOCK_FIGURES_ANODE_WORK) \
	    --rst $(CLOCK_FIGURES_ANODE_RST) --run $(CLOCK_FIGURES_ANODE_RUN) \
	    --command "make clock-figures-anode $(strip $(CLOCK_FIGURES_ANODE_GIVEN))"

check-clock-slew-anode: build/kit/manifest.tsv
	$(CLOCK_FIGURES_ANODE) --check-slew --rc $(CLOCK_FIGURES_ANODE_RC) --work $(CLOCK_FIGURES_ANODE_WORK)/slew

# Copies of the slow and typical extractions with 10 pF on one clock net must fail, naming each
# register clock pin on that net at both corners. The slow corner holds the pins to their Liberty
# limit and the typical corner to the clock pin limit, and 5 pF stays within the Liberty one here.
CLOCK_FIGURES_ANODE_FAULTS := slow_1p08V_125C typ_1p20V_25C

test-check-clock-slew-anode: build/kit/manifest.tsv
	@rm -rf $(CLOCK_FIGURES_ANODE_TESTS)
	@mkdir -p $(CLOCK_FIGURES_ANODE_TESTS)
	@cp $(dir $(patsubst %/,%,$(CLOCK_FIGURES_ANODE_RC)))report.json $(CLOCK_FIGURES_ANODE_TESTS)/report.json
	@for corner in $(CLOCK_FIGURES_ANODE_FAULTS); do \
	    python3 tests/cases/clock_slew_faults.py --spef $(CLOCK_FIGURES_ANODE_RC)/$$corner.spef --load-pf 10 \
	        --out $(CLOCK_FIGURES_ANODE_TESTS)/rc/$$corner.spef --pins $(CLOCK_FIGURES_ANODE_TESTS)/loaded_pins.$$corner.txt; \
	done
	@cmp -s $(foreach corner,$(CLOCK_FIGURES_ANODE_FAULTS),$(CLOCK_FIGURES_ANODE_TESTS)/loaded_pins.$(corner).txt) || { \
	    echo "test-check-clock-slew-anode: FAIL, the corners' copies load different nets"; exit 1; }
	@echo "test-check-clock-slew-anode: the heavy net must fail the check at func, $(CLOCK_FIGURES_ANODE_FAULTS)"
	@if $(CLOCK_FIGURES_ANODE) --check-slew --rc $(CLOCK_FIGURES_ANODE_TESTS)/rc --modes func \
	    --corners $(CLOCK_FIGURES_ANODE_FAULTS) --work $(CLOCK_FIGURES_ANODE_TESTS)/work > $(CLOCK_FIGURES_ANODE_TESTS)/check.out 2>&1; then \
	    cat $(CLOCK_FIGURES_ANODE_TESTS)/check.out; echo "test-check-clock-slew-anode: FAIL, the heavy net passed"; exit 1; fi
	@grep -q "clock pins over their slew limit" $(CLOCK_FIGURES_ANODE_TESTS)/check.out || { \
	    cat $(CLOCK_FIGURES_ANODE_TESTS)/check.out; echo "test-check-clock-slew-anode: FAIL, the check stopped before judging"; exit 1; }
	@for corner in $(CLOCK_FIGURES_ANODE_FAULTS); do \
	    while read -r pin; do \
	        grep -F "FAIL, $$pin (" $(CLOCK_FIGURES_ANODE_TESTS)/check.out | grep -q "corner $$corner$$" || { \
	            cat $(CLOCK_FIGURES_ANODE_TESTS)/check.out; \
	            echo "test-check-clock-slew-anode: FAIL, $$pin was not named at $$corner"; exit 1; }; \
	    done < $(CLOCK_FIGURES_ANODE_TESTS)/loaded_pins.$$corner.txt; \
	done
	@echo "test-check-clock-slew-anode: refused, all $$(wc -l < $(CLOCK_FIGURES_ANODE_TESTS)/loaded_pins.slow_1p08V_125C.txt) pins named at both corners"
	@grep -m2 "FAIL, " $(CLOCK_FIGURES_ANODE_TESTS)/check.out
	@echo "test-check-clock-slew-anode: pass"

.PHONY: clock-figures-anode check-clock-slew-anode test-check-clock-slew-anode

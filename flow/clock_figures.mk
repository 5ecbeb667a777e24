# Clock and hold figures of the top, and its clock slew check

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

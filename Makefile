# Gadulka-SAC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include flow/release.mk
include $(sort $(filter-out flow/release.mk,$(wildcard flow/*.mk)))

help:
	@echo "kit, synth-anode, floorplan-anode, place-anode, ci-flow-anode, equivalence-anode,"
	@echo "early-anode, check-floorplan-anode, report-anode, picture-anode, test-checks,"
	@echo "cts-anode, route-anode, gds-anode, views-anode, signoff-anode, picture-routed-anode,"
	@echo "synth-top, floorplan-top, place-top, timing-top, early-top, check-tm2-top, picture-top,"
	@echo "flat-timing, measure-anode, measure-top, check-scan-anode, check-scan-top, check-xreset-top, ci,"
	@echo "views-top, check-withdrawn-netlists, handoff, test-handoff, own-checks, signoff,"
	@echo "drc-extra-top, model-compare, test-model-compare, handoff-sdc, check-handoff-sdc, test-check-handoff-sdc,"
	@echo "integration-figures (ANODE_RUN=... TOP_RUN=...), test-integration-figures,"
	@echo "release-1.1, test-eco-faults, decap-capacitance, test-decap-capacitance, eco-figures (ECO_RUN=...), test-eco-tables,"
	@echo "check-lef-anode, test-layout-digest, check-lef-top, test-check-lef-top, release-digests,"
	@echo "hand-mutants, test-hand-mutants, check-release-digests, release-1.2, test-release-1.2-digests"
	@echo "clock-figures-top (CLOCK_FIGURES_RUN=...), check-clock-slew-top, test-check-clock-slew-top"
	@echo "clock-power-split, test-clock-power-split, cell-classes-top, test-cell-classes-top, picture-clock-top"
	@echo "clock-power-split-anode, test-clock-power-split-anode, clock-power-roles-top, test-clock-power-roles-top,"
	@echo "clock-figures-anode (CLOCK_FIGURES_ANODE_RUN=...), check-clock-slew-anode, test-check-clock-slew-anode,"
	@echo "release-1.3, test-release-1.3-digests, picture-clock-anode, check-lef-anode,"
	@echo "cell-classes-anode, test-cell-classes-anode, cell-classes-compare (CELL_CLASSES_1_4_ANODE_RUN=... CELL_CLASSES_1_4_TOP_RUN=...)"
	@echo "release-1.4, test-release-1.4-digests, release-2.0, test-release-2.0-digests, timing-115-anode, timing-115-top,"
	@echo "path-groups-anode, path-groups-top (PATH_GROUPS_RUN=...), test-path-groups, trial-cost-anode, trial-cost-top"

# Kit: the memory release without the withdrawn macro
kit: build/kit/manifest.tsv

build/kit/manifest.tsv: kit/install_kit.py
	python3 kit/install_kit.py --out build/kit

# Checks of the project's own scripts on inputs that must fail
test-checks: test-check-withdrawn test-kit-withdrawn test-check-floorplan test-ci-checks test-check-tm2

test-check-withdrawn:
	@echo "test-check-withdrawn: a netlist with the withdrawn macro must fail"
	@if python3 scripts/check_withdrawn.py tests/cases/withdrawn_macro.v; then \
	    echo "test-check-withdrawn: FAIL, the bad netlist passed"; exit 1; \
	else echo "test-check-withdrawn: pass, the bad netlist was refused"; fi

test-kit-withdrawn: build/kit/manifest.tsv
	@echo "test-kit-withdrawn: synthesis and layout must refuse a netlist that names the withdrawn macro"
	@if $(KIT_ELABORATE) --top bank_withdrawn tests/cases/withdrawn_macro.v; then \
	    echo "test-kit-withdrawn: FAIL, synthesis read it"; exit 1; fi
	@echo "test-kit-withdrawn: synthesis refused it"
	@mkdir -p build/kit_tests
	@if $(LAYOUT) tests/cases/link_withdrawn.tcl > build/kit_tests/link_withdrawn.log 2>&1; then \
	    echo "test-kit-withdrawn: FAIL, layout linked it"; exit 1; fi
	@grep -m1 -i "error" build/kit_tests/link_withdrawn.log
	@echo "test-kit-withdrawn: layout refused it"

FORCE:

.PHONY: help kit test-checks test-check-withdrawn test-kit-withdrawn FORCE

# Reference model and its generated scenarios
test-model:
	python3 -m pytest model -q
	python3 tests/cases/gen_cases.py --check

# Sign-off groups that need only the sources
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-sources-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/$*.sources

# Everything a landing must pass. It builds the partition up to scan stitching from the sources, so its scan
# and measurement checks take that stage in place of the final layout, which make signoff builds.
ci: ANODE_SCAN_NETLIST = build/gsac_anode/scan_stitch.v
ci: MEASURE_ANODE_PLACED = build/gsac_anode/place.odb
ci: kit test-model test-checks signoff-sources-gsac_anode signoff-sources-gadulka_sac \
    ci-flow-anode equivalence-anode early-anode check-floorplan-anode \
    check-scan-anode test-check-scan-anode check-xreset-top check-xreset-anode test-check-xreset \
    test-flat-timing test-measure early-top hand-mutants test-hand-mutants
	@echo "ci: every step passed"

.PHONY: test-model ci

# Withdrawn macro in every netlist of both levels: release 1.0's synthesis and layout stages, release
# 1.1's synthesis and ECO netlists, the new synthesis, the final netlists and the sign-off export
LAYOUT_STAGES := setup floorplan scan_swap grid place scan_stitch clock repair route final
LEVEL_NETLISTS = $(foreach level,gsac_anode gadulka_sac,$(RELEASE_1_0_BUILD)/$(level)/synth/$(level).v \
    $(foreach stage,$(LAYOUT_STAGES),$(RELEASE_1_0_BUILD)/$(level)/$(stage).v) \
    $(RELEASE_BUILD)/$(level)/final.v \
    build/$(level)/synth/$(level).v build/$(level)/final.v \
    build/signoff/$(level)/layout/final.v build/signoff/$(level)/layout/final.pg.v) \
    $(RELEASE_BUILD)/gadulka_sac/synth/gadulka_sac.v

check-withdrawn-netlists:
	python3 scripts/check_withdrawn.py $(LEVEL_NETLISTS)

# Hand-off views of both levels, as the flows and sign-off runs last wrote them
HANDOFF := build/handoff
HANDOFF_LEVELS = --level gsac_anode $(ANODE) $(ANODE_VIEWS) $(ANODE_SIGNOFF) constraints/gsac_anode \
    --level gadulka_sac $(TOP) $(TOP_VIEWS) build/signoff/gadulka_sac constraints/gadulka_sac

handoff: check-lef-top
	python3 scripts/handoff.py --out $(HANDOFF) --kit kit/install_kit.py $(HANDOFF_LEVELS)

# The top's pins are frozen, so its abstract must equal release 1.1's (which release 1.2 kept), pin by pin
# and shape by shape. Release 1.3 wires every port anew, so the pins' antenna figures are counted, not compared.
check-lef-top: $(TOP_VIEWS)/gadulka_sac.lef
	python3 scripts/compare_lef.py --antenna-changes $(RELEASE_BUILD)/gadulka_sac/views/gadulka_sac.lef $(TOP_VIEWS)/gadulka_sac.lef

# An abstract with one supply shape moved by 1 um must be refused
test-check-lef-top: $(TOP_VIEWS)/gadulka_sac.lef
	@mkdir -p build/checks/lef_tests
	@awk '!done && /^ *RECT / {$$3 += 1; $$5 += 1; done = 1} {print}' $(TOP_VIEWS)/gadulka_sac.lef > build/checks/lef_tests/moved.lef
	@if python3 scripts/compare_lef.py --antenna-changes $(RELEASE_BUILD)/gadulka_sac/views/gadulka_sac.lef build/checks/lef_tests/moved.lef \
	    > build/checks/lef_tests/moved.out 2>&1; then \
	    echo "test-check-lef-top: FAIL, the moved shape passed"; exit 1; fi
	@grep -q "shapes removed, 1 added" build/checks/lef_tests/moved.out || { \
	    cat build/checks/lef_tests/moved.out; echo "test-check-lef-top: FAIL, not refused for the moved shape"; exit 1; }
	@echo "test-check-lef-top: pass, refused: $$(grep -m1 FAIL build/checks/lef_tests/moved.out)"

# The hand-off must refuse a top without its views
test-handoff:
	@echo "test-handoff: a hand-off without the top's LEF and Liberty must fail"
	@rm -rf build/checks/handoff_tests
	@mkdir -p build/checks/handoff_tests/no_views
	@if python3 scripts/handoff.py --out build/checks/handoff_tests/handoff --kit kit/install_kit.py \
	    $(subst $(TOP_VIEWS),build/checks/handoff_tests/no_views,$(HANDOFF_LEVELS)) \
	    > build/checks/handoff_tests/no_views.out 2>&1; then \
	    echo "test-handoff: FAIL, the hand-off passed"; exit 1; fi
	@grep -q "FAIL, gadulka_sac LEF missing" build/checks/handoff_tests/no_views.out || { \
	    cat build/checks/handoff_tests/no_views.out; echo "test-handoff: FAIL, no report of the missing LEF"; exit 1; }
	@test ! -e build/checks/handoff_tests/handoff || { echo "test-handoff: FAIL, a partial hand-off was left"; exit 1; }
	@echo "test-handoff: pass, the hand-off was refused: $$(grep -m1 'LEF missing' build/checks/handoff_tests/no_views.out)"

.PHONY: check-withdrawn-netlists handoff test-handoff check-lef-top test-check-lef-top

# Own checks of both levels after sign-off, in order, up to the first failure
OWN_CHECKS := check-scan-anode check-scan-top check-lef-anode \
    test-layout-digest test-eco-faults decap-capacitance test-decap-capacitance test-eco-tables check-xreset-top check-xreset-anode flat-timing measure-anode \
    measure-top check-clock-slew-top test-check-clock-slew-top check-clock-slew-anode test-check-clock-slew-anode test-clock-power-split-anode test-cell-classes-anode check-tm2-top check-withdrawn-netlists model-compare test-model-compare hand-mutants test-hand-mutants check-release-digests test-path-groups test-trial-cost check-frozen-pins-anode test-check-frozen-pins-anode check-handoff-sdc \
    test-check-handoff-sdc test-integration-figures test-check-lef-top handoff

own-checks:
	@for check in $(OWN_CHECKS); do \
	    echo "own-checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || { \
	        echo "own-checks: FAIL at $$check, the checks after it were not run"; exit 1; }; \
	done
	@echo "own-checks: every check passed"

# Both levels from a clean checkout: the kit, each level to GDS and views, the partition first, then
# sign-off of each level, the top's extra DRC rules, the 115 MHz timing check of both levels and the own checks. Each step runs in a make of its own, because the top's
# synthesis takes the partition's timing view only if it exists when the makefile is read.
SIGNOFF_STEPS := kit release-1.1 gds-anode views-anode gds-top views-top signoff-anode signoff-top drc-extra-top \
    timing-115-anode timing-115-top own-checks

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    $(MAKE) --no-print-directory $$step || { \
	        echo "signoff: FAIL at $$step, the steps after it were not run"; exit 1; }; \
	done
	@echo "signoff: both levels built, signed off and checked"

.PHONY: own-checks signoff

# Gadulka-SAC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include $(sort $(wildcard flow/*.mk))

help:
	@echo "kit, synth-anode, floorplan-anode, place-anode, ci-flow-anode, eqcheck-anode,"
	@echo "early-anode, check-floorplan-anode, report-anode, picture-anode, test-checks,"
	@echo "cts-anode, route-anode, gds-anode, views-anode, signoff-anode, picture-routed-anode,"
	@echo "synth-top, floorplan-top, place-top, timing-top, early-top, check-tm2-top, picture-top,"
	@echo "flat-timing, measure-anode, measure-top, check-scan-anode, check-scan-top, check-xreset-top, ci"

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

# Everything a landing must pass
ci: kit test-model test-checks signoff-sources-gsac_anode signoff-sources-gadulka_sac \
    ci-flow-anode eqcheck-anode early-anode check-floorplan-anode \
    check-scan-anode test-check-scan-anode check-xreset-top check-xreset-anode test-check-xreset \
    test-flat-timing test-measure early-top
	@echo "ci: every step passed"

.PHONY: test-model ci

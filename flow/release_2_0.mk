# Release 2.0, rebuilt from its own commit

# Release 2.0, the 125 MHz grade before the mends of release 2.1, stays buildable: it is rebuilt by its own
# make from commit 164f6a9, which rebuilds releases 1.1 and 1.0 from theirs. The nested makes run at 8
# threads, the count of the runs that wrote its digests, whatever the caller gives and with none of the
# caller's variables.
RELEASE_2_0_COMMIT := 164f6a925df0fff4b13e764f684ea7a50d8701f3
RELEASE_2_0_THREADS := 8
RELEASE_2_0 := build/release-2.0
RELEASE_2_0_BUILD := $(RELEASE_2_0)/build
RELEASE_2_0_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Steps to both final layouts
RELEASE_2_0_STEPS := kit release-1.1 gds-anode views-anode gds-top

# Signed-off layouts
RELEASE_2_0_DIGESTS := runs/release-2.0.digests.tsv
RELEASE_2_0_LEVELS := gsac_anode gadulka_sac
RELEASE_2_0_LAYOUTS = $(foreach level,$(RELEASE_2_0_LEVELS),$(RELEASE_2_0_BUILD)/$(level)/final.def \
    $(RELEASE_2_0_BUILD)/$(level)/final.gds)

# Variables given on the command line reach the recipes' environment too, so they are unset there
RELEASE_2_0_CALLER = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

# Extract the commit
$(RELEASE_2_0)/src/Makefile:
	rm -rf $(RELEASE_2_0)/src
	mkdir -p $(RELEASE_2_0)/src $(RELEASE_2_0_BUILD)
	git archive --format=tar $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0)/src
	ln -sfn ../build $(RELEASE_2_0)/src/build
	test -f $@

# The nested makes get no MAKEFLAGS, so make -n would run them in earnest. Under -n they are echoed instead.
RELEASE_2_0_DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

# Run its make step by step, then compare
release-2.0: $(RELEASE_2_0)/src/Makefile
	@for step in $(RELEASE_2_0_STEPS); do \
	    echo "release-2.0: $$step"; \
	    env $(addprefix -u ,$(RELEASE_2_0_CALLER)) MAKEFLAGS= MAKEOVERRIDES= GIT_DIR=$(RELEASE_2_0_GIT) \
	        $(RELEASE_2_0_DRY_RUN) $(MAKE) --no-print-directory -C $(RELEASE_2_0)/src $$step \
	        THREADS=$(RELEASE_2_0_THREADS) || { echo "release-2.0: FAIL at $$step"; exit 1; }; \
	done
	@python3 scripts/stage_inputs.py $(RELEASE_2_0)/digests.inputs $(RELEASE_2_0_DIGESTS) scripts/layout_digest.py \
	    $(RELEASE_2_0_LAYOUTS)
	@$(RELEASE_2_0_DRY_RUN) $(MAKE) --no-print-directory $(RELEASE_2_0)/digests.ok
	@echo "release-2.0: both levels equal the released layouts"

# Check every level before failing, so that the log names each one that differs
$(RELEASE_2_0)/digests.ok: $(RELEASE_2_0)/digests.inputs
	rm -f $@
	@differ=""; \
	for level in $(RELEASE_2_0_LEVELS); do \
	    echo "release-2.0: checking $$level against $(RELEASE_2_0_DIGESTS)"; \
	    $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_2_0_DIGESTS) --level $$level \
	        --def $(RELEASE_2_0_BUILD)/$$level/final.def --gds $(RELEASE_2_0_BUILD)/$$level/final.gds || \
	        differ="$$differ $$level"; \
	done; \
	test -z "$$differ" || { echo "release-2.0: FAIL, the rebuilt$$differ differs from the released layout"; exit 1; }
	touch $@

# Refuse the rebuilt top with one DEF byte changed
RELEASE_2_0_TESTS := $(RELEASE_2_0)/tests

test-release-2.0-digests:
	@for file in $(RELEASE_2_0_BUILD)/gadulka_sac/final.def $(RELEASE_2_0_BUILD)/gadulka_sac/final.gds; do \
	    test -f $$file || { echo "test-release-2.0-digests: FAIL, no $$file, run make release-2.0"; exit 1; }; \
	done
	@rm -rf $(RELEASE_2_0_TESTS)
	@mkdir -p $(RELEASE_2_0_TESTS)
	@$(PYTHON_EXE) tests/cases/digest_cases.py change-byte --file $(RELEASE_2_0_BUILD)/gadulka_sac/final.def \
	    --out $(RELEASE_2_0_TESTS)/byte.def
	@echo "test-release-2.0-digests: checking the changed DEF with the rebuilt GDS"
	@if $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_2_0_DIGESTS) --level gadulka_sac \
	    --def $(RELEASE_2_0_TESTS)/byte.def --gds $(RELEASE_2_0_BUILD)/gadulka_sac/final.gds \
	    > $(RELEASE_2_0_TESTS)/byte.out 2>&1; then \
	    cat $(RELEASE_2_0_TESTS)/byte.out; echo "test-release-2.0-digests: FAIL, the changed DEF passed"; exit 1; fi
	@grep -q "differs: def:" $(RELEASE_2_0_TESTS)/byte.out && \
	    grep -q "FAIL, 1 items of gadulka_sac differ" $(RELEASE_2_0_TESTS)/byte.out || { \
	    cat $(RELEASE_2_0_TESTS)/byte.out; echo "test-release-2.0-digests: FAIL, not refused for the DEF alone"; exit 1; }
	@echo "test-release-2.0-digests: refused: $$(grep -m1 'differs: def:' $(RELEASE_2_0_TESTS)/byte.out)"
	@echo "test-release-2.0-digests: pass"

.PHONY: release-2.0 test-release-2.0-digests

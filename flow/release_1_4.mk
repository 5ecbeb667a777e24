# Release 1.4, rebuilt from its own commit

# Release 1.4, the 115 MHz grade, stays the released design until release 2.0 signs off, and stays
# buildable after: it is rebuilt by its own make from commit f0a533d, which rebuilds releases 1.1 and 1.0
# from theirs. The nested makes run at 8 threads, the count
# of the run that wrote its digests, whatever the caller gives and with none of the caller's variables.
RELEASE_1_4_COMMIT := f0a533dcb1c08839611ca778504022b1b1e16005
RELEASE_1_4_THREADS := 8
RELEASE_1_4 := build/release-1.4
RELEASE_1_4_BUILD := $(RELEASE_1_4)/build
RELEASE_1_4_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Steps to both final layouts
RELEASE_1_4_STEPS := kit release-1.1 gds-anode views-anode gds-top

# Signed-off layouts
RELEASE_1_4_DIGESTS := runs/release-1.4.digests.tsv
RELEASE_1_4_LEVELS := gsac_anode gadulka_sac
RELEASE_1_4_LAYOUTS = $(foreach level,$(RELEASE_1_4_LEVELS),$(RELEASE_1_4_BUILD)/$(level)/final.def \
    $(RELEASE_1_4_BUILD)/$(level)/final.gds)

# Variables given on the command line reach the recipes' environment too, so they are unset there
RELEASE_1_4_CALLER = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

# Extract the commit
$(RELEASE_1_4)/src/Makefile:
	rm -rf $(RELEASE_1_4)/src
	mkdir -p $(RELEASE_1_4)/src $(RELEASE_1_4_BUILD)
	git archive --format=tar $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4)/src
	ln -sfn ../build $(RELEASE_1_4)/src/build
	test -f $@

# The nested makes get no MAKEFLAGS, so make -n would run them in earnest. Under -n they are echoed instead.
RELEASE_1_4_DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

# Run its make step by step, then compare
release-1.4: $(RELEASE_1_4)/src/Makefile
	@for step in $(RELEASE_1_4_STEPS); do \
	    echo "release-1.4: $$step"; \
	    env $(addprefix -u ,$(RELEASE_1_4_CALLER)) MAKEFLAGS= MAKEOVERRIDES= GIT_DIR=$(RELEASE_1_4_GIT) \
	        $(RELEASE_1_4_DRY_RUN) $(MAKE) --no-print-directory -C $(RELEASE_1_4)/src $$step \
	        THREADS=$(RELEASE_1_4_THREADS) || { echo "release-1.4: FAIL at $$step"; exit 1; }; \
	done
	@python3 scripts/stage_inputs.py $(RELEASE_1_4)/digests.inputs $(RELEASE_1_4_DIGESTS) scripts/layout_digest.py \
	    $(RELEASE_1_4_LAYOUTS)
	@$(RELEASE_1_4_DRY_RUN) $(MAKE) --no-print-directory $(RELEASE_1_4)/digests.ok
	@echo "release-1.4: both levels equal the released layouts"

# Check every level before failing, so that the log names each one that differs
$(RELEASE_1_4)/digests.ok: $(RELEASE_1_4)/digests.inputs
	rm -f $@
	@differ=""; \
	for level in $(RELEASE_1_4_LEVELS); do \
	    echo "release-1.4: checking $$level against $(RELEASE_1_4_DIGESTS)"; \
	    $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_4_DIGESTS) --level $$level \
	        --def $(RELEASE_1_4_BUILD)/$$level/final.def --gds $(RELEASE_1_4_BUILD)/$$level/final.gds || \
	        differ="$$differ $$level"; \
	done; \
	test -z "$$differ" || { echo "release-1.4: FAIL, the rebuilt$$differ differs from the released layout"; exit 1; }
	touch $@

# Refuse the rebuilt top with one DEF byte changed
RELEASE_1_4_TESTS := $(RELEASE_1_4)/tests

test-release-1.4-digests:
	@for file in $(RELEASE_1_4_BUILD)/gadulka_sac/final.def $(RELEASE_1_4_BUILD)/gadulka_sac/final.gds; do \
	    test -f $$file || { echo "test-release-1.4-digests: FAIL, no $$file, run make release-1.4"; exit 1; }; \
	done
	@rm -rf $(RELEASE_1_4_TESTS)
	@mkdir -p $(RELEASE_1_4_TESTS)
	@$(PYTHON_EXE) tests/cases/digest_cases.py change-byte --file $(RELEASE_1_4_BUILD)/gadulka_sac/final.def \
	    --out $(RELEASE_1_4_TESTS)/byte.def
	@echo "test-release-1.4-digests: checking the changed DEF with the rebuilt GDS"
	@if $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_4_DIGESTS) --level gadulka_sac \
	    --def $(RELEASE_1_4_TESTS)/byte.def --gds $(RELEASE_1_4_BUILD)/gadulka_sac/final.gds \
	    > $(RELEASE_1_4_TESTS)/byte.out 2>&1; then \
	    cat $(RELEASE_1_4_TESTS)/byte.out; echo "test-release-1.4-digests: FAIL, the changed DEF passed"; exit 1; fi
	@grep -q "differs: def:" $(RELEASE_1_4_TESTS)/byte.out && \
	    grep -q "FAIL, 1 items of gadulka_sac differ" $(RELEASE_1_4_TESTS)/byte.out || { \
	    cat $(RELEASE_1_4_TESTS)/byte.out; echo "test-release-1.4-digests: FAIL, not refused for the DEF alone"; exit 1; }
	@echo "test-release-1.4-digests: refused: $$(grep -m1 'differs: def:' $(RELEASE_1_4_TESTS)/byte.out)"
	@echo "test-release-1.4-digests: pass"

.PHONY: release-1.4 test-release-1.4-digests

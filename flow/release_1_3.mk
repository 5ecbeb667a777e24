# Release 1.3, rebuilt from its own commit

# Release 1.3 stays the released design until release 1.4 signs off, so it is rebuilt by its own make from
# commit 034aaa8, which rebuilds releases 1.1 and 1.0 from theirs. The nested makes run at 8 threads, the count
# of the run that wrote its digests, whatever the caller gives and with none of the caller's variables.
RELEASE_1_3_COMMIT := 034aaa8a88eb581f726d4ad1a77f68b1dbae4743
RELEASE_1_3_THREADS := 8
RELEASE_1_3 := build/release-1.3
RELEASE_1_3_BUILD := $(RELEASE_1_3)/build
RELEASE_1_3_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Steps to both final layouts
RELEASE_1_3_STEPS := kit release-1.1 gds-anode views-anode gds-top

# Signed-off layouts
RELEASE_1_3_DIGESTS := runs/release-1.3.digests.tsv
RELEASE_1_3_LEVELS := gsac_anode gadulka_sac
RELEASE_1_3_LAYOUTS = $(foreach level,$(RELEASE_1_3_LEVELS),$(RELEASE_1_3_BUILD)/$(level)/final.def \
    $(RELEASE_1_3_BUILD)/$(level)/final.gds)

# Variables given on the command line reach the recipes' environment too, so they are unset there
RELEASE_1_3_CALLER = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

# Extract the commit
$(RELEASE_1_3)/src/Makefile:
	rm -rf $(RELEASE_1_3)/src
	mkdir -p $(RELEASE_1_3)/src $(RELEASE_1_3_BUILD)
	git archive --format=tar $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)/src
	ln -sfn ../build $(RELEASE_1_3)/src/build
	test -f $@

# The nested makes get no MAKEFLAGS, so make -n would run them in earnest. Under -n they are echoed instead.
RELEASE_1_3_DRY_RUN := $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo)

# Run its make step by step, then compare
release-1.3: $(RELEASE_1_3)/src/Makefile
	@for step in $(RELEASE_1_3_STEPS); do \
	    echo "release-1.3: $$step"; \
	    env $(addprefix -u ,$(RELEASE_1_3_CALLER)) MAKEFLAGS= MAKEOVERRIDES= GIT_DIR=$(RELEASE_1_3_GIT) \
	        $(RELEASE_1_3_DRY_RUN) $(MAKE) --no-print-directory -C $(RELEASE_1_3)/src $$step \
	        THREADS=$(RELEASE_1_3_THREADS) || { echo "release-1.3: FAIL at $$step"; exit 1; }; \
	done
	@python3 scripts/stage_inputs.py $(RELEASE_1_3)/digests.inputs $(RELEASE_1_3_DIGESTS) scripts/layout_digest.py \
	    $(RELEASE_1_3_LAYOUTS)
	@$(RELEASE_1_3_DRY_RUN) $(MAKE) --no-print-directory $(RELEASE_1_3)/digests.ok
	@echo "release-1.3: both levels equal the released layouts"

# Check every level before failing, so that the log names each one that differs
$(RELEASE_1_3)/digests.ok: $(RELEASE_1_3)/digests.inputs
	rm -f $@
	@differ=""; \
	for level in $(RELEASE_1_3_LEVELS); do \
	    echo "release-1.3: checking $$level against $(RELEASE_1_3_DIGESTS)"; \
	    $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_3_DIGESTS) --level $$level \
	        --def $(RELEASE_1_3_BUILD)/$$level/final.def --gds $(RELEASE_1_3_BUILD)/$$level/final.gds || \
	        differ="$$differ $$level"; \
	done; \
	test -z "$$differ" || { echo "release-1.3: FAIL, the rebuilt$$differ differs from the released layout"; exit 1; }
	touch $@

# Refuse the rebuilt top with one DEF byte changed
RELEASE_1_3_TESTS := $(RELEASE_1_3)/tests

test-release-1.3-digests:
	@for file in $(RELEASE_1_3_BUILD)/gadulka_sac/final.def $(RELEASE_1_3_BUILD)/gadulka_sac/final.gds; do \
	    test -f $$file || { echo "test-release-1.3-digests: FAIL, no $$file, run make release-1.3"; exit 1; }; \
	done
	@rm -rf $(RELEASE_1_3_TESTS)
	@mkdir -p $(RELEASE_1_3_TESTS)
	@$(PYTHON_EXE) tests/cases/digest_cases.py change-byte --file $(RELEASE_1_3_BUILD)/gadulka_sac/final.def \
	    --out $(RELEASE_1_3_TESTS)/byte.def
	@echo "test-release-1.3-digests: checking the changed DEF with the rebuilt GDS"
	@if $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_3_DIGESTS) --level gadulka_sac \
	    --def $(RELEASE_1_3_TESTS)/byte.def --gds $(RELEASE_1_3_BUILD)/gadulka_sac/final.gds \
	    > $(RELEASE_1_3_TESTS)/byte.out 2>&1; then \
	    cat $(RELEASE_1_3_TESTS)/byte.out; echo "test-release-1.3-digests: FAIL, the changed DEF passed"; exit 1; fi
	@grep -q "differs: def:" $(RELEASE_1_3_TESTS)/byte.out && \
	    grep -q "FAIL, 1 items of gadulka_sac differ" $(RELEASE_1_3_TESTS)/byte.out || { \
	    cat $(RELEASE_1_3_TESTS)/byte.out; echo "test-release-1.3-digests: FAIL, not refused for the DEF alone"; exit 1; }
	@echo "test-release-1.3-digests: refused: $$(grep -m1 'differs: def:' $(RELEASE_1_3_TESTS)/byte.out)"
	@echo "test-release-1.3-digests: pass"

.PHONY: release-1.3 test-release-1.3-digests

# Release 1.2, rebuilt from its own commit

# Release 1.3 replaces the top's layout flow, so release 1.2 is rebuilt by its own make from commit 44dd32d,
# which rebuilds releases 1.1 and 1.0 from theirs. The nested makes run at release 1.2's thread count
# whatever the caller gives, with none of the caller's variables, as release 1.1's rebuild does.
RELEASE_1_2_COMMIT := 44dd32db78089ceefee6b0b7b75dde686bbe10fa
RELEASE_1_2_THREADS := 6
RELEASE_1_2 := build/release-1.2
RELEASE_1_2_BUILD := $(RELEASE_1_2)/build
RELEASE_1_2_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Steps that make both levels' final layouts; the top's ECO reads the partition's views
RELEASE_1_2_STEPS := kit release-1.1 gds-anode views-anode gds-top

# Release 1.2's layouts as signed off in run clean-05
RELEASE_1_2_DIGESTS := runs/release-1.2.digests.tsv
RELEASE_1_2_LEVELS := gsac_anode gadulka_sac
RELEASE_1_2_LAYOUTS = $(foreach level,$(RELEASE_1_2_LEVELS),$(RELEASE_1_2_BUILD)/$(level)/final.def \
    $(RELEASE_1_2_BUILD)/$(level)/final.gds)

# Make puts the caller's command-line variables into its recipes' environment as well, so they are unset
# there besides clearing MAKEFLAGS
RELEASE_1_2_CALLER = $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))

$(RELEASE_1_2)/src/Makefile:
	rm -rf $(RELEASE_1_2)/src
	mkdir -p $(RELEASE_1_2)/src $(RELEASE_1_2_BUILD)
	git archive --format=tar $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/src
	ln -sfn ../build $(RELEASE_1_2)/src/build
	test -f $@

release-1.2: $(RELEASE_1_2)/src/Makefile
	@for step in $(RELEASE_1_2_STEPS); do \
	    echo "release-1.2: $$step"; \
	    env $(addprefix -u ,$(RELEASE_1_2_CALLER)) MAKEFLAGS= MAKEOVERRIDES= GIT_DIR=$(RELEASE_1_2_GIT) \
	        $(MAKE) --no-print-directory -C $(RELEASE_1_2)/src $$step THREADS=$(RELEASE_1_2_THREADS) || { \
	        echo "release-1.2: FAIL at $$step"; exit 1; }; \
	done
	@python3 scripts/stage_inputs.py $(RELEASE_1_2)/digests.inputs $(RELEASE_1_2_DIGESTS) scripts/layout_digest.py \
	    $(RELEASE_1_2_LAYOUTS)
	@$(MAKE) --no-print-directory $(RELEASE_1_2)/digests.ok
	@echo "release-1.2: both levels equal the released layouts"

# Check every level before failing, so that the log names each one that differs
$(RELEASE_1_2)/digests.ok: $(RELEASE_1_2)/digests.inputs
	rm -f $@
	@differ=""; \
	for level in $(RELEASE_1_2_LEVELS); do \
	    echo "release-1.2: checking $$level against $(RELEASE_1_2_DIGESTS)"; \
	    $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_2_DIGESTS) --level $$level \
	        --def $(RELEASE_1_2_BUILD)/$$level/final.def --gds $(RELEASE_1_2_BUILD)/$$level/final.gds || \
	        differ="$$differ $$level"; \
	done; \
	test -z "$$differ" || { echo "release-1.2: FAIL, the rebuilt$$differ differs from the released layout"; exit 1; }
	touch $@

# The rebuilt top with one byte of its DEF changed must be refused for the DEF alone
RELEASE_1_2_TESTS := $(RELEASE_1_2)/tests

test-release-1.2-digests:
	@for file in $(RELEASE_1_2_BUILD)/gadulka_sac/final.def $(RELEASE_1_2_BUILD)/gadulka_sac/final.gds; do \
	    test -f $$file || { echo "test-release-1.2-digests: FAIL, no $$file, run make release-1.2"; exit 1; }; \
	done
	@rm -rf $(RELEASE_1_2_TESTS)
	@mkdir -p $(RELEASE_1_2_TESTS)
	@$(PYTHON_EXE) tests/cases/digest_cases.py change-byte --file $(RELEASE_1_2_BUILD)/gadulka_sac/final.def \
	    --out $(RELEASE_1_2_TESTS)/byte.def
	@echo "test-release-1.2-digests: checking the changed DEF with the rebuilt GDS"
	@if $(PYTHON_EXE) scripts/layout_digest.py check --digests $(RELEASE_1_2_DIGESTS) --level gadulka_sac \
	    --def $(RELEASE_1_2_TESTS)/byte.def --gds $(RELEASE_1_2_BUILD)/gadulka_sac/final.gds \
	    > $(RELEASE_1_2_TESTS)/byte.out 2>&1; then \
	    cat $(RELEASE_1_2_TESTS)/byte.out; echo "test-release-1.2-digests: FAIL, the changed DEF passed"; exit 1; fi
	@grep -q "differs: def:" $(RELEASE_1_2_TESTS)/byte.out && \
	    grep -q "FAIL, 1 items of gadulka_sac differ" $(RELEASE_1_2_TESTS)/byte.out || { \
	    cat $(RELEASE_1_2_TESTS)/byte.out; echo "test-release-1.2-digests: FAIL, not refused for the DEF alone"; exit 1; }
	@echo "test-release-1.2-digests: refused: $$(grep -m1 'differs: def:' $(RELEASE_1_2_TESTS)/byte.out)"
	@echo "test-release-1.2-digests: pass"

.PHONY: release-1.2 test-release-1.2-digests

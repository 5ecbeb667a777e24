# Release 1.1, rebuilt from its own commit

# Release 1.2 is a metal-only ECO of release 1.1's routed top. No database is committed, so release 1.1
# is rebuilt here by its own make, from its own sources, which rebuild release 1.0 from theirs.
# Its layouts repeat exactly only at the thread count of its release run, so the nested makes run at
# that count whatever the caller gives, and they get none of the caller's variables. Their sources lie
# outside this checkout when build/ is a link, so they are given this checkout's repository.
START_COMMIT := 8dcf508c09e1df70e019815598f15021cdc5738f
START_THREADS := 8
START := build/release-1.1
RELEASE_BUILD := $(START)/build
RELEASE_1_0_BUILD := $(RELEASE_BUILD)/release-1.0/build
START_STEPS := kit release-1.0 gds-anode views-anode gds-top views-top
START_GIT := $(shell git rev-parse --absolute-git-dir 2>/dev/null)

# Release 1.1's layouts as recorded from its rebuild; make stops before the ECO when the rebuild differs
START_DIGESTS := flow/release-1.1.digests.tsv
START_LEVELS := gsac_anode gadulka_sac

$(START)/src/Makefile:
	rm -rf $(START)/src
	mkdir -p $(START)/src $(RELEASE_BUILD)
	git archive --format=tar $(START_COMMIT) | tar -x -C $(START)/src
	ln -sfn ../build $(START)/src/build
	test -f $@

release-1.1: $(START)/src/Makefile
	@for step in $(START_STEPS); do \
	    echo "release-1.1: $$step"; \
	    env MAKEFLAGS= MAKEOVERRIDES= GIT_DIR=$(START_GIT) $(MAKE) --no-print-directory -C $(START)/src $$step \
	        THREADS=$(START_THREADS) || { echo "release-1.1: FAIL at $$step"; exit 1; }; \
	done
	@python3 scripts/stage_inputs.py $(START)/digests.inputs $(START_DIGESTS) scripts/layout_digest.py \
	    $(foreach level,$(START_LEVELS),$(RELEASE_BUILD)/$(level)/final.def $(RELEASE_BUILD)/$(level)/final.gds)
	@$(MAKE) --no-print-directory $(START)/digests.ok
	@echo "release-1.1: both levels equal the released layouts"

# The digests take about two minutes, so they are taken again only when the rebuilt layouts change
$(START)/digests.ok: $(START)/digests.inputs
	rm -f $@
	@for level in $(START_LEVELS); do \
	    $(PYTHON_EXE) scripts/layout_digest.py check --digests $(START_DIGESTS) --level $$level \
	        --def $(RELEASE_BUILD)/$$level/final.def --gds $(RELEASE_BUILD)/$$level/final.gds || { \
	        echo "release-1.1: FAIL, the rebuilt $$level differs from the released layout"; exit 1; }; \
	done
	touch $@

.PHONY: release-1.1

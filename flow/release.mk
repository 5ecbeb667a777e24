# Release 1.0, rebuilt from its own commit

# Release 1.1 is an ECO of release 1.0's routed databases. No database is committed, so both levels of
# release 1.0 are rebuilt here by that commit's own make, from its own sources, in a folder of their own.
RELEASE_COMMIT := 5574fc6ab44c7db16d16fa46366e2bdfb6edb109
RELEASE := build/release-1.0
RELEASE_BUILD := $(RELEASE)/build
RELEASE_STEPS := kit gds-anode views-anode gds-top views-top

$(RELEASE)/src/Makefile:
	rm -rf $(RELEASE)/src
	mkdir -p $(RELEASE)/src $(RELEASE_BUILD)
	git archive --format=tar $(RELEASE_COMMIT) | tar -x -C $(RELEASE)/src
	ln -sfn ../build $(RELEASE)/src/build
	test -f $@

# Each step in a make of its own, as the release's own make signoff runs them
release-1.0: $(RELEASE)/src/Makefile
	@for step in $(RELEASE_STEPS); do \
	    echo "release-1.0: $$step"; \
	    $(MAKE) --no-print-directory -C $(RELEASE)/src $$step THREADS=$(THREADS) || { \
	        echo "release-1.0: FAIL at $$step"; exit 1; }; \
	done

.PHONY: release-1.0

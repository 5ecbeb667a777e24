# Layout digests and the masks of a metal-only revision

PYTHON_EXE ?= python3
DIGEST_JOBS ?= 4
LAYOUT_DIGEST = $(PYTHON_EXE) scripts/layout_digest.py --jobs $(DIGEST_JOBS)
DIGEST_FILE ?= $(START_DIGESTS)
START_BUILD ?= $(RELEASE_BUILD)
MASKS_BUILD ?= build
DIGEST_WORK ?= build/digests

# Digests of one level of the start: make layout-digest-LEVEL, then commit $(DIGEST_WORK)/start.tsv as DIGEST_FILE
layout-digest-%:
	$(LAYOUT_DIGEST) digest --level $* --def $(START_BUILD)/$*/final.def --gds $(START_BUILD)/$*/final.gds \
	    --out $(DIGEST_WORK)/start.tsv

# One level of the start against the committed digests
check-start-%:
	$(LAYOUT_DIGEST) check --digests $(DIGEST_FILE) --level $* \
	    --def $(START_BUILD)/$*/final.def --gds $(START_BUILD)/$*/final.gds

# Masks that the new GDS of one level changes; every other layer must be unchanged
masks-%:
	$(LAYOUT_DIGEST) masks --digests $(DIGEST_FILE) --level $* --gds $(MASKS_BUILD)/$*/final.gds \
	    --base-gds $(START_BUILD)/$*/final.gds --report $(DIGEST_WORK)/masks.$*.rpt

# The digest commands on inputs that must fail. The small sample is made here, or DIGEST_TEST_GDS and
# DIGEST_TEST_DEF give a real level (build/gsac_anode/final.gds takes about 25 s for each command).
DIGEST_TESTS := $(DIGEST_WORK)/tests
DIGEST_TEST_GDS ?=
DIGEST_TEST_DEF ?=
DIGEST_TEST_LEVEL ?= digest_sample
DIGEST_CASES = $(PYTHON_EXE) tests/cases/digest_cases.py

test-layout-digest:
	@rm -rf $(DIGEST_TESTS)
	@mkdir -p $(DIGEST_TESTS)
	@if [ -z "$(DIGEST_TEST_GDS)" ]; then \
	    $(DIGEST_CASES) sample --gds $(DIGEST_TESTS)/start.gds --def $(DIGEST_TESTS)/start.def; \
	else \
	    cp $(DIGEST_TEST_GDS) $(DIGEST_TESTS)/start.gds && cp $(DIGEST_TEST_DEF) $(DIGEST_TESTS)/start.def; \
	fi
	@echo "test-layout-digest: digests of $(or $(DIGEST_TEST_GDS),the sample) as level $(DIGEST_TEST_LEVEL)"
	@$(LAYOUT_DIGEST) digest --level $(DIGEST_TEST_LEVEL) --def $(DIGEST_TESTS)/start.def \
	    --gds $(DIGEST_TESTS)/start.gds --out $(DIGEST_TESTS)/start.tsv > $(DIGEST_TESTS)/digest.out 2>&1 || { \
	    cat $(DIGEST_TESTS)/digest.out; echo "test-layout-digest: FAIL, the digests could not be made"; exit 1; }

	@# Check the good cases: the start itself, and the start without hierarchy
	@$(DIGEST_CASES) flatten --gds $(DIGEST_TESTS)/start.gds --out $(DIGEST_TESTS)/flat.gds
	@for gds in start flat; do \
	    $(LAYOUT_DIGEST) check --digests $(DIGEST_TESTS)/start.tsv --level $(DIGEST_TEST_LEVEL) \
	        --def $(DIGEST_TESTS)/start.def --gds $(DIGEST_TESTS)/$$gds.gds > $(DIGEST_TESTS)/check_$$gds.out 2>&1 || { \
	        cat $(DIGEST_TESTS)/check_$$gds.out; echo "test-layout-digest: FAIL, check refused $$gds.gds"; exit 1; }; \
	    echo "test-layout-digest: check passed $$gds.gds"; \
	done

	@# Make the bad starts: one DEF byte changed, one Activ shape moved, and a missing GDS
	@$(DIGEST_CASES) change-byte --file $(DIGEST_TESTS)/start.def --out $(DIGEST_TESTS)/byte.def
	@$(DIGEST_CASES) move --gds $(DIGEST_TESTS)/start.gds --out $(DIGEST_TESTS)/activ.gds --layer 1/0 --dx 0.48
	@for bad in byte activ missing; do \
	    def=start.def; gds=start.gds; \
	    case $$bad in \
	    byte) def=byte.def; expected="differs: def:";; \
	    activ) gds=activ.gds; expected="differs: 1/0 (Activ.drawing): shapes";; \
	    missing) gds=missing.gds; expected="FAIL, cannot read $(DIGEST_TESTS)/missing.gds";; \
	    esac; \
	    out=$(DIGEST_TESTS)/check_$$bad.out; \
	    if $(LAYOUT_DIGEST) check --digests $(DIGEST_TESTS)/start.tsv --level $(DIGEST_TEST_LEVEL) \
	        --def $(DIGEST_TESTS)/$$def --gds $(DIGEST_TESTS)/$$gds > $$out 2>&1; then \
	        cat $$out; echo "test-layout-digest: FAIL, check passed the $$bad case"; exit 1; fi; \
	    grep -qF "$$expected" $$out || { \
	        cat $$out; echo "test-layout-digest: FAIL, the $$bad case was not refused with '$$expected'"; exit 1; }; \
	    echo "test-layout-digest: check refused the $$bad case: $$(grep -m1 -F "$$expected" $$out)"; \
	done

	@# Check that masks refuses the moved Activ shape and names the layer
	@if $(LAYOUT_DIGEST) masks --digests $(DIGEST_TESTS)/start.tsv --level $(DIGEST_TEST_LEVEL) \
	    --gds $(DIGEST_TESTS)/activ.gds --base-gds $(DIGEST_TESTS)/start.gds --report $(DIGEST_TESTS)/masks_activ.rpt \
	    > $(DIGEST_TESTS)/masks_activ.out 2>&1; then \
	    cat $(DIGEST_TESTS)/masks_activ.out; echo "test-layout-digest: FAIL, masks passed a moved Activ shape"; exit 1; fi
	@grep -q "FAIL, base layer 1/0 (Activ.drawing) changed, shapes" $(DIGEST_TESTS)/masks_activ.out || { \
	    cat $(DIGEST_TESTS)/masks_activ.out; echo "test-layout-digest: FAIL, masks did not name Activ"; exit 1; }
	@echo "test-layout-digest: masks refused the moved Activ shape: $$(grep -m1 'FAIL, base layer' $(DIGEST_TESTS)/masks_activ.out)"

	@# Check that masks passes a moved Metal1 shape and lists Metal1 alone
	@$(DIGEST_CASES) move --gds $(DIGEST_TESTS)/start.gds --out $(DIGEST_TESTS)/metal1.gds --layer 8/0 --dx 0.48
	@$(LAYOUT_DIGEST) masks --digests $(DIGEST_TESTS)/start.tsv --level $(DIGEST_TEST_LEVEL) \
	    --gds $(DIGEST_TESTS)/metal1.gds --report $(DIGEST_TESTS)/masks_metal1.rpt > $(DIGEST_TESTS)/masks_metal1.out 2>&1 || { \
	    cat $(DIGEST_TESTS)/masks_metal1.out; echo "test-layout-digest: FAIL, masks refused a moved Metal1 shape"; exit 1; }
	@grep -qx "Masks that change: Metal1" $(DIGEST_TESTS)/masks_metal1.rpt || { \
	    cat $(DIGEST_TESTS)/masks_metal1.rpt; echo "test-layout-digest: FAIL, Metal1 alone is not listed"; exit 1; }
	@echo "test-layout-digest: masks passed the moved Metal1 shape: $$(grep 'Masks that change' $(DIGEST_TESTS)/masks_metal1.rpt)"
	@echo "test-layout-digest: pass"

.PHONY: test-layout-digest

# Digests of this release's layouts, for its notes
RELEASE_DIGESTS := runs/release-2.1.digests.tsv

release-digests:
	$(LAYOUT_DIGEST) digest --level gsac_anode --def build/gsac_anode/final.def --gds build/gsac_anode/final.gds \
	    --out $(RELEASE_DIGESTS)
	$(LAYOUT_DIGEST) digest --level gadulka_sac --def build/gadulka_sac/final.def --gds build/gadulka_sac/final.gds \
	    --out $(RELEASE_DIGESTS)

# Both levels' layouts against this release's committed digests (DEF and every GDS layer)
check-release-digests: build/gsac_anode/final.odb build/gadulka_sac/final.odb
	@for level in gsac_anode gadulka_sac; do \
	    $(LAYOUT_DIGEST) check --digests $(RELEASE_DIGESTS) --level $$level \
	        --def build/$$level/final.def --gds build/$$level/final.gds || { \
	        echo "check-release-digests: FAIL, $$level differs from $(RELEASE_DIGESTS)"; exit 1; }; \
	done
	@echo "check-release-digests: both levels equal $(RELEASE_DIGESTS)"

.PHONY: release-digests check-release-digests

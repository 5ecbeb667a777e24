# Block abstracts

ABSTRACT = python3 scripts/abstract_lef.py
ABSTRACT_TECH := build/kit/lef/sg13g2_tech.lef
ABSTRACT_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
ABSTRACT_LAYERS = --tech $(ABSTRACT_TECH) --map $(ABSTRACT_MAP)
ABSTRACT_INPUTS = scripts/abstract_lef.py $(ABSTRACT_TECH) $(ABSTRACT_MAP)

# Each level's abstract against its GDS
check-abstract: check-abstract-anode check-abstract-top

check-abstract-anode:
	$(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(ANODE)/views/gsac_anode.lef --gds $(ANODE)/final.gds

check-abstract-top:
	$(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(TOP_VIEWS)/gadulka_sac.lef --gds $(TOP_FINAL).gds

# The check on a small block: its cut-back abstract must pass, and the layout session's abstract and
# three faulty copies must fail, each for its own reason
ABSTRACT_CASES := build/checks/abstract_tests
ABSTRACT_CASE = python3 tests/cases/abstract_cases.py
ABSTRACT_BLOCK := $(ABSTRACT_CASES)/abstract_block

# Run one check that must fail: $(call abstract_must_fail,NAME,LEF,MESSAGE,GDS)
define abstract_must_fail
	@if $(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(2) --gds $(4) > $(dir $(2))$(1).out 2>&1; then \
	    cat $(dir $(2))$(1).out; echo "$@: FAIL, $(1) passed"; exit 1; fi
	@grep -q "FAIL, .*$(3)" $(dir $(2))$(1).out || { \
	    cat $(dir $(2))$(1).out; echo "$@: FAIL, $(1) failed without '$(3)'"; exit 1; }
	@echo "$@: pass, $(1) refused: $$(grep -m1 "FAIL, .*$(3)" $(dir $(2))$(1).out | sed 's/^abstract check: //')"
endef

test-abstract: build/kit/manifest.tsv
	@echo "test-abstract: a cut-back abstract must pass, and one that covers a pin or leaves metal open must fail"
	@rm -rf $(ABSTRACT_CASES)
	@$(ABSTRACT_CASE) block --out $(ABSTRACT_CASES)
	@$(ABSTRACT) write $(ABSTRACT_LAYERS) --lef $(ABSTRACT_BLOCK).bloated.lef --gds $(ABSTRACT_BLOCK).gds \
	    --out $(ABSTRACT_BLOCK).lef
	@$(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(ABSTRACT_BLOCK).lef --gds $(ABSTRACT_BLOCK).gds \
	    > $(ABSTRACT_CASES)/good.out 2>&1 || { \
	    cat $(ABSTRACT_CASES)/good.out; echo "test-abstract: FAIL, the cut-back abstract failed"; exit 1; }
	@echo "test-abstract: pass, the cut-back abstract passed"
	@$(ABSTRACT_CASE) fault --lef $(ABSTRACT_BLOCK).lef --drop Metal1 --out $(ABSTRACT_CASES)/dropped.lef
	@$(ABSTRACT_CASE) fault --lef $(ABSTRACT_BLOCK).lef --cover data_in --out $(ABSTRACT_CASES)/covered.lef
	@$(ABSTRACT_CASE) fault --lef $(ABSTRACT_BLOCK).lef --obstruct TopMetal2 --out $(ABSTRACT_CASES)/empty_layer.lef
	$(call abstract_must_fail,bloated,$(ABSTRACT_BLOCK).bloated.lef,TopMetal1: 1 pins under an obstruction,$(ABSTRACT_BLOCK).gds)
	$(call abstract_must_fail,dropped,$(ABSTRACT_CASES)/dropped.lef,Metal1: 1 pieces of drawn shapes uncovered,$(ABSTRACT_BLOCK).gds)
	$(call abstract_must_fail,covered,$(ABSTRACT_CASES)/covered.lef,Metal2: 1 pins under an obstruction,$(ABSTRACT_BLOCK).gds)
	$(call abstract_must_fail,empty_layer,$(ABSTRACT_CASES)/empty_layer.lef,TopMetal2: obstruction on a layer with no shapes,$(ABSTRACT_BLOCK).gds)
	@echo "test-abstract: pass"

# The same on the partition's own abstract: one obstruction dropped, one pin covered
ABSTRACT_ANODE_CASES := build/checks/abstract_tests_anode

test-abstract-anode:
	@echo "test-abstract-anode: the partition's abstract with its largest Metal2 obstruction dropped, or with clk_core covered, must fail"
	@rm -rf $(ABSTRACT_ANODE_CASES)
	@$(ABSTRACT_CASE) fault --lef $(ANODE)/views/gsac_anode.lef --drop Metal2 --out $(ABSTRACT_ANODE_CASES)/dropped.lef
	@$(ABSTRACT_CASE) fault --lef $(ANODE)/views/gsac_anode.lef --cover clk_core --out $(ABSTRACT_ANODE_CASES)/covered.lef
	$(call abstract_must_fail,dropped,$(ABSTRACT_ANODE_CASES)/dropped.lef,Metal2: .* pieces of drawn shapes uncovered,$(ANODE)/final.gds)
	$(call abstract_must_fail,covered,$(ABSTRACT_ANODE_CASES)/covered.lef,Metal4: 1 pins under an obstruction: clk_core,$(ANODE)/final.gds)
	@echo "test-abstract-anode: pass"

# The small block's test needs only the kit, so it runs with the other checks' own tests
test-checks: test-abstract

.PHONY: check-abstract check-abstract-anode check-abstract-top test-abstract test-abstract-anode

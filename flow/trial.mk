# The trial of release 2.0 at 8.000 ns (specification, section Release 2.0, Trial at 8.000 ns): the cells
# that synthesis and repair aimed at 8.000 ns add against release 1.4's, and their power
#
#   make trial-cost-anode    partition: this build's repair stage against release 1.4's rebuilt one
#   make trial-cost-top      top: the same
#
# Release 1.4's repair stages come from make release-1.4. Each cell is priced at its master's mean
# power in release 1.4's sign-off power report, scaled by 125/115, from runs/release-1.4.prices-*.tsv,
# which make trial-prices wrote from runs anode-18 and top-16 (give TRIAL_PRICES_ANODE_RUN and
# TRIAL_PRICES_TOP_RUN, the sign-off folders of those runs, to write them again).
TRIAL := build/checks/trial
TRIAL_SCALE := $(shell python3 -c 'print(125 / 115)')
TRIAL_BASE := $(RELEASE_1_4_BUILD)
TRIAL_LEF := build/kit/lef/sg13g2_stdcell.lef
REPAIR_COST := python3 scripts/repair_cost.py

trial_cost = mkdir -p $(TRIAL); \
	for file in $(2)/clock.v $(2)/repair.v $(3)/clock.v $(3)/repair.v; do \
	    test -f $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done; \
	echo "$(1): the repair stage alone (repair less clock)"; \
	$(REPAIR_COST) cost --trial-before $(2)/clock.v --trial-after $(2)/repair.v --base-before $(3)/clock.v \
	    --base-after $(3)/repair.v --prices $(4) --lef $(TRIAL_LEF) --scale $(TRIAL_SCALE) --out $(TRIAL)/$(5).repair.tsv; \
	echo "$(1): synthesis and repair together (the repaired netlists)"; \
	$(REPAIR_COST) cost --trial-after $(2)/repair.v --base-after $(3)/repair.v --prices $(4) --lef $(TRIAL_LEF) \
	    --scale $(TRIAL_SCALE) --out $(TRIAL)/$(5).whole.tsv

trial-cost-anode:
	@$(call trial_cost,trial-cost-anode,$(ANODE),$(TRIAL_BASE)/gsac_anode,runs/release-1.4.prices-anode.tsv,gsac_anode)

trial-cost-top:
	@$(call trial_cost,trial-cost-top,$(TOP),$(TRIAL_BASE)/gadulka_sac,runs/release-1.4.prices-top.tsv,gadulka_sac)

trial-prices:
	@test -n "$(TRIAL_PRICES_ANODE_RUN)" -a -n "$(TRIAL_PRICES_TOP_RUN)" || { \
	    echo "trial-prices: FAIL, give TRIAL_PRICES_ANODE_RUN and TRIAL_PRICES_TOP_RUN, the sign-off folders of anode-18 and top-16"; exit 1; }
	$(REPAIR_COST) prices --power $(TRIAL_PRICES_ANODE_RUN)/power/instances.tsv --run anode-18 --out runs/release-1.4.prices-anode.tsv
	$(REPAIR_COST) prices --power $(TRIAL_PRICES_TOP_RUN)/power/instances.tsv --run top-16 --out runs/release-1.4.prices-top.tsv

# A price list without the masters of a netlist, and with no kin of the same function, must fail
test-trial-cost:
	@mkdir -p $(TRIAL)/tests
	@if $(REPAIR_COST) cost --trial-after tests/cases/repair_cost_netlist.v --base-after tests/cases/repair_cost_base.v \
	    --prices tests/cases/repair_cost_prices.tsv --lef $(TRIAL_LEF) --scale 1.0 > $(TRIAL)/tests/unpriced.out 2>&1; then \
	    cat $(TRIAL)/tests/unpriced.out; echo "test-trial-cost: FAIL, an unpriced master passed"; exit 1; fi
	@grep -q "no price in tests/cases/repair_cost_prices.tsv for sg13g2_xor2_1" $(TRIAL)/tests/unpriced.out || { \
	    cat $(TRIAL)/tests/unpriced.out; echo "test-trial-cost: FAIL, not refused for the unpriced master"; exit 1; }
	@echo "test-trial-cost: pass, refused: $$(grep -m1 'no price' $(TRIAL)/tests/unpriced.out)"

.PHONY: trial-cost-anode trial-cost-top trial-prices test-trial-cost

# Anode partition flow

ANODE := build/gsac_anode
ANODE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gsac_anode.json"))["files"]))')
ANODE_SDC := $(sort $(wildcard constraints/gsac_anode/*.sdc))
ANODE_FLOW := flow/lib.tcl flow/gsac_anode/settings.tcl $(wildcard tools/hooks/anode_*.tcl)
ANODE_PLACED := $(ANODE)/scan_stitch

synth-anode: $(ANODE)/synth/gsac_anode.v
floorplan-anode: $(ANODE)/floorplan.odb
place-anode: $(ANODE_PLACED).odb

# Synthesis
$(ANODE)/synth.inputs: build/kit/manifest.tsv FORCE
	@python3 scripts/stage_inputs.py $@ designs/gsac_anode.json $(ANODE_RTL) $(ANODE_SDC) tools/synth.tcl build/kit/manifest.tsv

$(ANODE)/synth/gsac_anode.v: $(ANODE)/synth.inputs
	mkdir -p $(ANODE)/synth
	$(SYNTHESIZE) gsac_anode $(ANODE)/synth constraints/gsac_anode/flow.sdc $(THREADS) $(ANODE_RTL) 2>&1 | tee $(ANODE)/synth.log
	python3 scripts/check_withdrawn.py $@

# Layout stages, each from the one before; a stage redoes only when an input's content changes
define anode_stage
$(ANODE)/$(1).inputs: $(2) FORCE
	@python3 scripts/stage_inputs.py $$@ $(2) $(ANODE_FLOW) flow/gsac_anode/$(1).tcl $(ANODE_SDC)

$(ANODE)/$(1).odb: $(ANODE)/$(1).inputs
	$(LAYOUT) -log $(ANODE)/$(1).log flow/gsac_anode/$(1).tcl
endef

$(eval $(call anode_stage,setup,$(ANODE)/synth/gsac_anode.v))
$(eval $(call anode_stage,floorplan,$(ANODE)/setup.odb))
$(eval $(call anode_stage,scan_swap,$(ANODE)/floorplan.odb))
$(eval $(call anode_stage,grid,$(ANODE)/scan_swap.odb))
$(eval $(call anode_stage,place,$(ANODE)/grid.odb))
$(eval $(call anode_stage,scan_stitch,$(ANODE)/place.odb))
$(eval $(call anode_stage,clock,$(ANODE)/scan_stitch.odb))
$(eval $(call anode_stage,repair,$(ANODE)/clock.odb))
$(eval $(call anode_stage,route,$(ANODE)/repair.odb))

# Final layout: release 1.1's partition as it was released. The metal-only ECO of release 1.2 leaves the
# partition alone, so its layout, GDS and views are copied from the rebuilt start.
ANODE_START := $(RELEASE_BUILD)/gsac_anode/final
ANODE_COPIED := final.odb final.def final.v final.gds views/gsac_anode.lef \
    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,views/gsac_anode_$(corner).lib)

$(ANODE)/final.inputs: release-1.1 FORCE
	@python3 scripts/stage_inputs.py $@ $(addprefix $(RELEASE_BUILD)/gsac_anode/,$(ANODE_COPIED))

# The database is copied first, so that the GDS, netlist and views are not older than it
$(ANODE)/final.odb: $(ANODE)/final.inputs
	mkdir -p $(ANODE)/views
	for file in $(ANODE_COPIED); do cp $(RELEASE_BUILD)/gsac_anode/$$file $(ANODE)/$$file.part; \
	    mv $(ANODE)/$$file.part $(ANODE)/$$file; done

# Clock tree and routing of the partition's own flow, and the released layout, GDS and views
cts-anode: $(ANODE)/repair.odb
route-anode: $(ANODE)/final.odb
gds-anode: $(ANODE)/final.gds
views-anode: $(ANODE)/views/gsac_anode.lef

# The GDS and views come with the layout
$(ANODE)/final.gds $(ANODE)/views/gsac_anode.lef: $(ANODE)/final.odb

# Whole sign-off, redone when the layout, the sign-off files or the design's sources change. Its frozen
# check compares with release 1.0's partition, which the nested rebuild of release 1.1 keeps.
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
ANODE_SIGNOFF := build/signoff/gsac_anode
signoff-anode: $(ANODE)/signoff.done

$(ANODE)/signoff.inputs: $(ANODE)/final.gds $(ANODE)/synth/gsac_anode.v FORCE
	@test -f $(RELEASE_1_0_BUILD)/gsac_anode/final.def || { \
	    echo "signoff-anode: FAIL, no release 1.0 partition $(RELEASE_1_0_BUILD)/gsac_anode/final.def for frozen"; exit 1; }
	@python3 scripts/stage_inputs.py $@ $(ANODE)/final.def $(ANODE)/final.gds $(ANODE)/synth/gsac_anode.v \
	    $(RELEASE_1_0_BUILD)/gsac_anode/final.def signoff/gsac_anode.toml signoff/gsac_anode.limits.toml designs/gsac_anode.json $(ANODE_RTL) $(ANODE_SDC) \
	    $(wildcard signoff/pending tb/*.sv)

$(ANODE)/signoff.done: $(ANODE)/signoff.inputs
	rm -f $@
	signoff run signoff/gsac_anode.toml -j $(THREADS) --out $(ANODE_SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee $(ANODE)/signoff.log
	touch $@

# Picture of the routed partition
picture-routed-anode: doc/gsac_anode_routed.png

doc/gsac_anode_routed.png: $(ANODE)/final.odb flow/gsac_anode/picture.tcl
	DEF=$(ANODE)/final.def IMAGE=$@ WIDTH=420 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/gsac_anode/picture.tcl
	@size=$$(stat -c %s $@); if [ $$size -gt 300000 ]; then echo "picture: $@ is $$size bytes, over 300 KB"; rm $@; exit 1; fi

.PHONY: cts-anode route-anode gds-anode views-anode signoff-anode picture-routed-anode

# CI: synthesis through placement, held to constraints, macros and supplies
ci-flow-anode: $(ANODE)/ci_checks.ok

$(ANODE)/ci_checks.ok: $(ANODE_PLACED).odb flow/gsac_anode/ci_checks.tcl $(ANODE_FLOW) $(ANODE_SDC)
	rm -f $@
	$(LAYOUT) -log $(ANODE)/ci_checks.log flow/gsac_anode/ci_checks.tcl
	python3 scripts/check_withdrawn.py $(ANODE)/synth/gsac_anode.v $(ANODE_PLACED).v $(ANODE_PLACED).def
	touch $@

# Equivalence of the placed netlist with the RTL
equivalence-anode: $(ANODE_PLACED).odb
	$(EQUIVALENCE) --top gsac_anode --netlist $(ANODE_PLACED).v --stages $(ANODE)/synth/stages \
	    --out $(ANODE)/equivalence --lib build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --lib build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	    --clock clk_core --hold scan_en=0 --hold test_mode=0 --remove-port scan_out $(ANODE_RTL)

# Early sign-off on the placed DEF
early-anode: $(ANODE_PLACED).odb
	signoff run signoff/gsac_anode.toml -j $(THREADS) --early $(ANODE_PLACED).def --out build/signoff/gsac_anode.early

# Floorplan and scan targets
check-floorplan-anode: $(ANODE_PLACED).odb
	python3 scripts/check_floorplan.py --placed $(ANODE_PLACED).def --unrepaired $(ANODE)/place.def \
	    --settings flow/gsac_anode/settings.tcl --limits signoff/gsac_anode.limits.toml

test-check-floorplan:
	@echo "test-check-floorplan: a floorplan with a turned macro, a pin on the west edge and a broken chain must fail"
	@if python3 scripts/check_floorplan.py --placed tests/cases/floorplan_bad.def --unrepaired tests/cases/floorplan_bad.def \
	    --settings flow/gsac_anode/settings.tcl --limits signoff/gsac_anode.limits.toml; then \
	    echo "test-check-floorplan: FAIL, the bad floorplan passed"; exit 1; \
	else echo "test-check-floorplan: pass, the bad floorplan was refused"; fi

# Picture of the placed partition
picture-anode: doc/gsac_anode_placed.png

doc/gsac_anode_placed.png: $(ANODE_PLACED).odb flow/picture.tcl
	DEF=$(ANODE_PLACED).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/picture.tcl

.PHONY: synth-anode floorplan-anode place-anode ci-flow-anode equivalence-anode early-anode \
    check-floorplan-anode test-check-floorplan picture-anode

test-ci-checks: $(ANODE_PLACED).odb
	@echo "test-ci-checks: a macro off the grid, an open supply pin, a constraint on nothing and an untimed output must fail"
	$(LAYOUT) -log $(ANODE)/ci_faults.log tests/cases/ci_faults.tcl
	@if CHECKED_DB=$(ANODE)/ci_faults.odb CHECKED_SDC=tests/cases/ci_faults.sdc \
	    $(LAYOUT) -log $(ANODE)/ci_checks_faults.log flow/gsac_anode/ci_checks.tcl > $(ANODE)/ci_checks_faults.out; then \
	    echo "test-ci-checks: FAIL, the faults passed"; exit 1; fi
	@for fault in "matches nothing" "check_setup" "off the manufacturing grid" "is unconnected"; do \
	    if ! grep -q "FAIL.*$$fault" $(ANODE)/ci_checks_faults.out; then \
	        echo "test-ci-checks: FAIL, no report of '$$fault'"; exit 1; fi; \
	    echo "test-ci-checks: '$$fault' reported"; done
	@echo "test-ci-checks: pass"

.PHONY: test-ci-checks

# Timing of the placed design in each mode, ideal clocks
report-anode: $(ANODE_PLACED).odb
	for mode in func shift; do \
	    MODE=$$mode $(LAYOUT) -log $(ANODE)/timing_$$mode.log flow/gsac_anode/timing.tcl; done

.PHONY: report-anode

# The ECO's report must refuse a new cell over a start Metal1 wire and a moved start cell, and the DEF
# comparison the moved cell
ECO_FAULTS := build/checks/eco_faults

test-eco-faults: $(ANODE)/final.odb
	@echo "test-eco-faults: a cell over a Metal1 wire and a moved start cell must fail the ECO report and the DEF comparison"
	@mkdir -p $(ECO_FAULTS)
	@if ECO_START=$(ANODE_START).odb ECO_BUILD=$(ECO_FAULTS) $(LAYOUT) -log $(ECO_FAULTS)/eco_faults.log \
	    tests/cases/eco_faults.tcl > $(ECO_FAULTS)/eco_faults.out 2>&1; then \
	    echo "test-eco-faults: FAIL, the faults passed the report"; exit 1; fi
	@for fault in "1 new cells overlap start Metal1" "1 start cells moved or removed"; do \
	    if ! grep -q "ECO FAIL:.*$$fault" $(ECO_FAULTS)/eco_faults.log; then \
	        echo "test-eco-faults: FAIL, no report of '$$fault'"; exit 1; fi; \
	    echo "test-eco-faults: '$$fault' reported"; done
	@if python3 tests/cases/eco_compare_def.py $(ANODE_START).def $(ECO_FAULTS)/eco_faults.def; then \
	    echo "test-eco-faults: FAIL, the moved cell passed the DEF comparison"; exit 1; fi
	@echo "test-eco-faults: pass"

.PHONY: test-eco-faults

# Anode partition flow

ANODE := build/gsac_anode
ANODE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gsac_anode.json"))["files"]))')
ANODE_SDC := $(sort $(wildcard constraints/gsac_anode/*.sdc))
ANODE_FLOW := flow/lib.tcl flow/gsac_anode/settings.tcl flow/clock_tap.tcl flow/eco_lib.tcl $(wildcard tools/hooks/anode_*.tcl)
ANODE_PLACED := $(ANODE)/scan_stitch

# The partition's layout repeats exactly only at the thread count that made it, so its synthesis and
# layout stages run at the count of release 1.4's record whatever THREADS the caller gives
override ANODE_LAYOUT_THREADS := 8

synth-anode: $(ANODE)/synth/gsac_anode.v
floorplan-anode: $(ANODE)/floorplan.odb
place-anode: $(ANODE_PLACED).odb

# Synthesis
$(ANODE)/synth.inputs: build/kit/manifest.tsv FORCE
	@python3 scripts/stage_inputs.py $@ designs/gsac_anode.json $(ANODE_RTL) $(ANODE_SDC) tools/synth.tcl build/kit/manifest.tsv

$(ANODE)/synth/gsac_anode.v: $(ANODE)/synth.inputs
	mkdir -p $(ANODE)/synth
	$(SYNTHESIZE) gsac_anode $(ANODE)/synth constraints/gsac_anode/flow.sdc $(ANODE_LAYOUT_THREADS) $(ANODE_RTL) 2>&1 | tee $(ANODE)/synth.log
	python3 scripts/check_withdrawn.py $@

# Release 1.0's signal pins, which the floorplan places as they were
FROZEN_PINS_DEF := $(RELEASE_1_0_BUILD)/gsac_anode/final.def

frozen-pins-anode:
	python3 scripts/frozen_pins.py write --def $(FROZEN_PINS_DEF) --out flow/gsac_anode/frozen_pins.tsv

check-frozen-pins-anode:
	python3 scripts/frozen_pins.py check --def $(FROZEN_PINS_DEF) --pins flow/gsac_anode/frozen_pins.tsv

# The table against a partition whose pins the placer ordered by its own netlist must fail
test-check-frozen-pins-anode:
	@mkdir -p build/checks/frozen_pins
	@python3 tests/cases/frozen_pins_cases.py swap --def $(FROZEN_PINS_DEF) --out build/checks/frozen_pins/swapped.def
	@if python3 scripts/frozen_pins.py check --def build/checks/frozen_pins/swapped.def --pins flow/gsac_anode/frozen_pins.tsv \
	    > build/checks/frozen_pins/swapped.out 2>&1; then \
	    echo "test-check-frozen-pins-anode: FAIL, two swapped pins passed"; exit 1; fi
	@grep -q "differs from the signal pins" build/checks/frozen_pins/swapped.out || { \
	    cat build/checks/frozen_pins/swapped.out; echo "test-check-frozen-pins-anode: FAIL, not refused for the pins"; exit 1; }
	@echo "test-check-frozen-pins-anode: pass, refused: $$(cat build/checks/frozen_pins/swapped.out)"

.PHONY: frozen-pins-anode check-frozen-pins-anode test-check-frozen-pins-anode

# Layout stages, each from the one before; a stage redoes only when an input's content changes
define anode_stage
$(ANODE)/$(1).inputs: $(2) FORCE
	@python3 scripts/stage_inputs.py $$@ $(2) $(ANODE_FLOW) flow/gsac_anode/$(1).tcl $(ANODE_SDC)

$(ANODE)/$(1).odb: $(ANODE)/$(1).inputs
	$(ANODE_LAYOUT) -log $(ANODE)/$(1).log flow/gsac_anode/$(1).tcl
endef

$(eval $(call anode_stage,setup,$(ANODE)/synth/gsac_anode.v))
$(eval $(call anode_stage,floorplan,$(ANODE)/setup.odb flow/gsac_anode/frozen_pins.tsv))
$(eval $(call anode_stage,scan_swap,$(ANODE)/floorplan.odb))
$(eval $(call anode_stage,grid,$(ANODE)/scan_swap.odb))
$(eval $(call anode_stage,place,$(ANODE)/grid.odb))
$(eval $(call anode_stage,scan_stitch,$(ANODE)/place.odb))
$(eval $(call anode_stage,clock,$(ANODE)/scan_stitch.odb))
$(eval $(call anode_stage,repair,$(ANODE)/clock.odb))
$(eval $(call anode_stage,route,$(ANODE)/repair.odb))

$(eval $(call anode_stage,final,$(ANODE)/route.odb))

# Clock tree and routing, the final layout, GDS and views for the top
cts-anode: $(ANODE)/repair.odb
route-anode: $(ANODE)/final.odb
gds-anode: $(ANODE)/final.gds
views-anode: $(ANODE)/views/gsac_anode.lef

# GDS: the routed DEF with the kit's cell and SRAM layouts, merged by KLayout
ANODE_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
ANODE_STREAM_LEF := build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
    build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
ANODE_STREAM_GDS := build/kit/gds/sg13g2_stdcell.gds build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(ANODE)/gds.inputs: $(ANODE)/final.odb FORCE
	@python3 scripts/stage_inputs.py $@ $(ANODE)/final.def flow/stream.py $(ANODE_PLATFORM)/sg13g2.map \
	    $(ANODE_STREAM_LEF) $(ANODE_STREAM_GDS)

$(ANODE)/final.gds: $(ANODE)/gds.inputs
	klayout -zz -r flow/stream.py -rd def=$(ANODE)/final.def -rd out=$(ANODE)/final.part.gds -rd map=$(ANODE_PLATFORM)/sg13g2.map \
	    -rd lef="$(ANODE_STREAM_LEF)" -rd gds="$(ANODE_STREAM_GDS)" > $(ANODE)/gds.log 2>&1 || { tail -5 $(ANODE)/gds.log; exit 1; }
	grep "^stream:" $(ANODE)/gds.log
	mv $(ANODE)/final.part.gds $@

# The sign-off's extraction of the final layout at each corner, which the views and clock figures read
ANODE_RC := $(ANODE)/rc
$(ANODE)/rc.inputs: $(ANODE)/final.odb FORCE
	@python3 scripts/stage_inputs.py $@ $(ANODE)/final.def signoff/gsac_anode.toml signoff/gsac_anode.base.toml signoff/gsac_anode.limits.toml

$(ANODE_RC)/parasitics/slow_1p08V_125C.spef: $(ANODE)/rc.inputs
	signoff run signoff/gsac_anode.toml -j $(THREADS) --only parasitics --out $(ANODE_RC) > $(ANODE)/rc.log 2>&1 || { \
	    tail -5 $(ANODE)/rc.log; exit 1; }
	grep "^PASS  parasitics" $(ANODE)/rc.log

# Views, each corner in a session of its own
$(ANODE)/views.inputs: $(ANODE)/final.odb $(ANODE_RC)/parasitics/slow_1p08V_125C.spef FORCE
	@python3 scripts/stage_inputs.py $@ $(ANODE)/final.odb $(ANODE_FLOW) flow/gsac_anode/views.tcl $(ANODE_SDC) \
	    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(ANODE_RC)/parasitics/$(corner).spef)

$(ANODE)/views.bloated.lef: $(ANODE)/views.inputs
	for corner in fast typical slow; do \
	    CORNER=$$corner VIEWS_PARASITICS=$(ANODE_RC)/parasitics $(LAYOUT) -log $(ANODE)/views.$$corner.log \
	    flow/gsac_anode/views.tcl; done

# Abstract: the layout's own, with its obstructions cut back to the pins against the GDS, and checked
# before it replaces the last one
$(ANODE)/abstract.inputs: $(ANODE)/views.bloated.lef $(ANODE)/final.gds FORCE
	@python3 scripts/stage_inputs.py $@ $(ANODE)/views.bloated.lef $(ANODE)/final.gds $(ABSTRACT_INPUTS)

$(ANODE)/views/gsac_anode.lef: $(ANODE)/abstract.inputs
	mkdir -p $(ANODE)/views
	$(ABSTRACT) write $(ABSTRACT_LAYERS) --lef $(ANODE)/views.bloated.lef --gds $(ANODE)/final.gds --out $(ANODE)/views.abstract.lef
	$(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(ANODE)/views.abstract.lef --gds $(ANODE)/final.gds
	cp $(ANODE)/views.abstract.lef $@.part
	mv $@.part $@

# The partition's abstract against release 1.3's, which is release 1.1's: every pin shape and obstruction
check-lef-anode: $(ANODE)/views/gsac_anode.lef
	python3 scripts/compare_lef.py --antenna-changes $(RELEASE_BUILD)/gsac_anode/views/gsac_anode.lef $(ANODE)/views/gsac_anode.lef

.PHONY: check-lef-anode

# Whole sign-off, redone when the layout, the sign-off files or the design's sources change. Its frozen
# check compares with release 1.0's partition, which the nested rebuild of release 1.1 keeps.
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv.
ANODE_SIGNOFF := build/signoff/gsac_anode
signoff-anode: $(ANODE)/signoff.done

$(ANODE)/signoff.inputs: $(ANODE)/final.gds $(ANODE)/synth/gsac_anode.v FORCE
	@test -f $(RELEASE_1_0_BUILD)/gsac_anode/final.def || { \
	    echo "signoff-anode: FAIL, no release 1.0 partition $(RELEASE_1_0_BUILD)/gsac_anode/final.def for frozen"; exit 1; }
	@python3 scripts/stage_inputs.py $@ $(ANODE)/final.def $(ANODE)/final.gds $(ANODE)/synth/gsac_anode.v \
	    $(RELEASE_1_0_BUILD)/gsac_anode/final.def signoff/gsac_anode.toml signoff/gsac_anode.base.toml signoff/gsac_anode.limits.toml designs/gsac_anode.json $(ANODE_RTL) $(ANODE_SDC) \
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

# Picture of the partition's clock tree: the tree from the port, the gated branches and the free groups
picture-clock-anode: doc/gsac_anode_clock.png

doc/gsac_anode_clock.png: $(ANODE)/final.odb flow/gsac_anode/clock_picture.tcl
	DEF=$(ANODE)/final.def IMAGE=$(ANODE)/clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/gsac_anode/clock_picture.tcl
	convert $(ANODE)/clock.png -resize 900x -colors 64 $@

.PHONY: cts-anode route-anode gds-anode views-anode signoff-anode picture-routed-anode picture-clock-anode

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
# comparison the moved cell. Both run on release 1.1's partition, which the release chain rebuilds.
ANODE_START := $(RELEASE_BUILD)/gsac_anode/final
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

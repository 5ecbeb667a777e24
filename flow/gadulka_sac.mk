# Top-level flow

TOP := build/gadulka_sac
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/gadulka_sac.json"))["files"]))')
# The views' constraints are read after layout alone, so a change to them reruns no layout stage
TOP_VIEWS_SDC := constraints/gadulka_sac/views.sdc
TOP_SDC := $(filter-out $(TOP_VIEWS_SDC),$(sort $(wildcard constraints/gadulka_sac/*.sdc)))
TOP_FLOW := flow/lib.tcl flow/gadulka_sac/settings.tcl flow/gadulka_sac/top_lib.tcl $(RELEASE_BUILD)/gadulka_sac/final.def
TOP_PLACED := $(TOP)/scan_stitch

# The top's layout repeats exactly only at the thread count that made it, so its synthesis and layout
# stages run at the count of release 1.3's record whatever THREADS the caller gives
override TOP_LAYOUT_THREADS := 8

# Views of the hardened partition, as its flow writes them
ANODE_VIEWS ?= build/gsac_anode/views
export ANODE_VIEWS
ANODE_LEF ?= $(ANODE_VIEWS)/gsac_anode.lef
ANODE_LIB ?= $(ANODE_VIEWS)/gsac_anode_slow_1p08V_125C.lib

# Synthesis takes the released partition's timing view, so that the new netlist differs from release 1.0's
# only where the RTL does, and the partition as a black box with its RTL ports where that view is missing
RELEASE_ANODE_LIB := $(RELEASE_BUILD)/gsac_anode/views/gsac_anode_slow_1p08V_125C.lib
TOP_BLOCKS = gsac_anode $(if $(wildcard $(RELEASE_ANODE_LIB)),$(RELEASE_ANODE_LIB),-)

synth-top: $(TOP)/synth/gadulka_sac.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP_PLACED).odb

# Synthesis
$(TOP)/synth.inputs: build/kit/manifest.tsv FORCE
	python3 scripts/stage_inputs.py $@ designs/gadulka_sac.json $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl \
	    build/kit/manifest.tsv $(wildcard $(RELEASE_ANODE_LIB))

$(TOP)/synth/gadulka_sac.v: $(TOP)/synth.inputs
	mkdir -p $(TOP)/synth
	$(SYNTHESIZE_TOP) gadulka_sac $(TOP)/synth constraints/gadulka_sac/flow.sdc $(TOP_LAYOUT_THREADS) "$(TOP_BLOCKS)" $(TOP_RTL) \
	    2>&1 | tee $(TOP)/synth.log
	python3 scripts/check_withdrawn.py $@

# Layout stages, each from the one before; a stage redoes only when an input's content changes
define top_stage
$(TOP)/$(1).inputs: $(2) FORCE
	python3 scripts/stage_inputs.py $$@ $(2) $(TOP_FLOW) flow/gadulka_sac/$(1).tcl $(TOP_SDC) $(ANODE_LEF) $(ANODE_LIB)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$(TOP_LAYOUT) -log $(TOP)/$(1).log flow/gadulka_sac/$(1).tcl
endef

$(eval $(call top_stage,setup,$(TOP)/synth/gadulka_sac.v))
$(eval $(call top_stage,floorplan,$(TOP)/setup.odb))
$(eval $(call top_stage,scan_swap,$(TOP)/floorplan.odb))
$(eval $(call top_stage,grid,$(TOP)/scan_swap.odb))
$(eval $(call top_stage,place,$(TOP)/grid.odb))
$(eval $(call top_stage,scan_stitch,$(TOP)/place.odb))

# Timing of the placed top in each sign-off mode, slow corner, ideal clocks
timing-top: $(TOP)/scan_stitch.func.timing.rpt $(TOP)/scan_stitch.shift.timing.rpt

$(TOP)/scan_stitch.%.timing.rpt: $(TOP_PLACED).odb flow/gadulka_sac/timing.tcl $(TOP_SDC)
	MODE=$* $(LAYOUT) -log $(TOP)/timing.$*.log flow/gadulka_sac/timing.tcl

# Early sign-off: on the placed DEF once there is one, else on the synthesized netlist
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_PLACED).def),$(TOP_PLACED).def,$(TOP)/synth/gadulka_sac.v)

early-top: $(TOP)/synth/gadulka_sac.v
	signoff run signoff/gadulka_sac.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) --early $(TOP_EARLY_INPUT) \
	    --out build/signoff/gadulka_sac.early

# TopMetal2 spacing of the grid, and its check on a layout that must fail
check-tm2-top: $(TOP)/final.def
	python3 scripts/check_tm2_spacing.py $(TOP)/final.def --lef build/kit/lef/sg13g2_tech.lef

test-check-tm2:
	@echo "test-check-tm2: two wide TopMetal2 straps 3 um apart over 250 um must fail"
	@if python3 scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def --lef build/kit/lef/sg13g2_tech.lef; then \
	    echo "test-check-tm2: FAIL, the bad layout passed"; exit 1; \
	else echo "test-check-tm2: pass, the bad layout was refused"; fi

# Picture of the placed top
picture-top: doc/gadulka_sac_placed.png

doc/gadulka_sac_placed.png: $(TOP_PLACED).odb flow/gadulka_sac/picture.tcl
	DEF=$(TOP_PLACED).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/gadulka_sac/picture.tcl

.PHONY: synth-top floorplan-top place-top timing-top early-top check-tm2-top test-check-tm2 picture-top

# Clock tree, repair, routing and fill, each timed at the corners of the partition's views
ANODE_FAST_LIB ?= $(ANODE_VIEWS)/gsac_anode_fast_1p32V_m40C.lib
ANODE_INSERTION ?= $(ANODE_VIEWS)/gsac_anode_slow_1p08V_125C.insertion $(ANODE_VIEWS)/gsac_anode_fast_1p32V_m40C.insertion
ANODE_GDS ?= build/gsac_anode/final.gds
TOP_LATE_FLOW := $(TOP_FLOW) flow/gadulka_sac/late_lib.tcl flow/gadulka_sac/clock_lib.tcl flow/clock_tap.tcl flow/eco_lib.tcl \
    $(sort $(wildcard tools/hooks/*.tcl))
TOP_FINAL := $(TOP)/final

cts-top: $(TOP)/repair.odb
route-top: $(TOP_FINAL).odb
gds-top: $(TOP_FINAL).gds

define top_late_stage
$(TOP)/$(1).inputs: $(2) FORCE
	python3 scripts/stage_inputs.py $$@ $(2) $(TOP_LATE_FLOW) flow/gadulka_sac/$(1).tcl $(TOP_SDC) \
	    $(ANODE_LEF) $(ANODE_LIB) $(ANODE_FAST_LIB) $(ANODE_INSERTION)

$(TOP)/$(1).odb: $(TOP)/$(1).inputs
	$(TOP_LAYOUT) -log $(TOP)/$(1).log flow/gadulka_sac/$(1).tcl
endef

$(eval $(call top_late_stage,clock,$(TOP_PLACED).odb))
$(eval $(call top_late_stage,repair,$(TOP)/clock.odb))
$(eval $(call top_late_stage,route,$(TOP)/repair.odb))
$(eval $(call top_late_stage,final,$(TOP)/route.odb))

# GDS: the routed DEF with the kit's cells, the stream macros and the four partitions
TOP_GDS_CELLS = build/kit/gds/sg13g2_stdcell.gds build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

$(TOP)/gds.inputs: $(TOP_FINAL).odb FORCE
	python3 scripts/stage_inputs.py $@ $(TOP_FINAL).def flow/gadulka_sac/gds.py $(TOP_GDS_CELLS) $(ANODE_GDS) $(ANODE_LEF) \
	    build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

$(TOP_FINAL).gds: $(TOP)/gds.inputs
	klayout -b -r flow/gadulka_sac/gds.py -rd def_arg=$(TOP_FINAL).def -rd out_arg=$@ -rd cells_arg="$(TOP_GDS_CELLS)" \
	    -rd lefs_arg="build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
	    build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(ANODE_LEF)" \
	    -rd partition_arg=gsac_anode -rd partition_gds_arg=$(ANODE_GDS) 2>&1 | tee $(TOP)/gds.log

# The merge must refuse a layout whose partitions have no GDS behind them
test-check-gds-top: $(TOP_FINAL).odb
	@echo "test-check-gds-top: a merge without the partition's GDS must fail"
	@if klayout -b -r flow/gadulka_sac/gds.py -rd def_arg=$(TOP_FINAL).def -rd out_arg=$(TOP)/gds_test.gds \
	    -rd cells_arg="$(TOP_GDS_CELLS)" -rd lefs_arg="build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
	    build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef $(ANODE_LEF)" -rd partition_arg=gsac_anode \
	    -rd partition_gds_arg=build/kit/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds > $(TOP)/gds_test.log 2>&1; then \
	    echo "test-check-gds-top: FAIL, the merge passed"; exit 1; fi
	@grep -m1 "gds: FAIL" $(TOP)/gds_test.log
	@echo "test-check-gds-top: pass, the merge was refused"

# Views for the chip, each corner in a session of its own
TOP_VIEWS := $(TOP)/views
views-top: $(TOP_VIEWS)/gadulka_sac.lef

# The sign-off's extraction of the final layout at each corner, which the views read
TOP_RC := $(TOP)/rc
$(TOP)/rc.inputs: $(TOP_FINAL).odb FORCE
	@python3 scripts/stage_inputs.py $@ $(TOP_FINAL).def signoff/gadulka_sac.toml signoff/gadulka_sac.base.toml \
	    signoff/gadulka_sac.limits.toml $(ANODE_LEF)

$(TOP_RC)/parasitics/slow_1p08V_125C.spef: $(TOP)/rc.inputs
	signoff run signoff/gadulka_sac.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) --only parasitics --out $(TOP_RC) \
	    > $(TOP)/rc.log 2>&1 || { tail -5 $(TOP)/rc.log; exit 1; }
	grep "^PASS  parasitics" $(TOP)/rc.log

$(TOP)/views.inputs: $(TOP_FINAL).odb $(TOP_RC)/parasitics/slow_1p08V_125C.spef FORCE
	@python3 scripts/stage_inputs.py $@ $(TOP_FINAL).odb $(TOP_LATE_FLOW) flow/gadulka_sac/views.tcl $(TOP_SDC) $(TOP_VIEWS_SDC) \
	    $(ANODE_VIEWS)/gsac_anode_slow_1p08V_125C.lib $(ANODE_VIEWS)/gsac_anode_typ_1p20V_25C.lib $(ANODE_FAST_LIB) \
	    $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(TOP_RC)/parasitics/$(corner).spef)

$(TOP)/views.bloated.lef: $(TOP)/views.inputs
	for corner in fast typical slow; do \
	    CORNER=$$corner VIEWS_PARASITICS=$(TOP_RC)/parasitics $(LAYOUT) -log $(TOP)/views.$$corner.log \
	    flow/gadulka_sac/views.tcl; done

# Abstract: the layout's own, with its obstructions cut back to the pins against the merged GDS, and
# checked before it replaces the last one
$(TOP)/abstract.inputs: $(TOP)/views.bloated.lef $(TOP_FINAL).gds FORCE
	@python3 scripts/stage_inputs.py $@ $(TOP)/views.bloated.lef $(TOP_FINAL).gds $(ABSTRACT_INPUTS)

$(TOP_VIEWS)/gadulka_sac.lef: $(TOP)/abstract.inputs
	$(ABSTRACT) write $(ABSTRACT_LAYERS) --lef $(TOP)/views.bloated.lef --gds $(TOP_FINAL).gds --out $(TOP)/views.abstract.lef
	$(ABSTRACT) check $(ABSTRACT_LAYERS) --lef $(TOP)/views.abstract.lef --gds $(TOP_FINAL).gds
	cp $(TOP)/views.abstract.lef $@.part
	mv $@.part $@

.PHONY: views-top

# Whole sign-off of the top. Only one whole run may go at a time on the machine. SIGNOFF_TOP_ARGS=--record
# writes the run's figures to runs/signoff.csv.
SIGNOFF_TOP_ARGS ?=

signoff-top: $(TOP_FINAL).gds $(TOP)/synth/gadulka_sac.v
	signoff run signoff/gadulka_sac.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) $(SIGNOFF_TOP_ARGS) \
	    --out build/signoff/gadulka_sac

# The kit's extra DRC rules and density rules on the final GDS, in a run of its own
drc-extra-top: $(TOP_FINAL).gds
	signoff run signoff/gadulka_sac_drc.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) --only drc \
	    --out build/signoff/gadulka_sac.drc_extra

# The same with the kit's density rules, which fail without fill
drc-density-top: $(TOP_FINAL).gds
	signoff run signoff/gadulka_sac_density.toml -j $(THREADS) -D anode_views=$(ANODE_VIEWS) --only drc \
	    --out build/signoff/gadulka_sac.density

.PHONY: drc-extra-top drc-density-top

# Picture of the routed top
picture-routed-top: doc/gadulka_sac_routed.png

doc/gadulka_sac_routed.png: $(TOP_FINAL).odb flow/gadulka_sac/picture.tcl
	DEF=$(TOP_FINAL).def IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/gadulka_sac/picture.tcl

# Picture of the clock trees over the spine, the clk_core trunk marked
picture-clock-top: doc/gadulka_sac_clock.png

doc/gadulka_sac_clock.png: $(TOP_FINAL).odb flow/gadulka_sac/clock_picture.tcl
	DEF=$(TOP_FINAL).def IMAGE=$(TOP)/clock.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -gui flow/gadulka_sac/clock_picture.tcl
	convert $(TOP)/clock.png -resize 1600x -colors 128 $@

.PHONY: cts-top route-top gds-top test-check-gds-top signoff-top picture-routed-top picture-clock-top

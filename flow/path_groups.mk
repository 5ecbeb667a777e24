# Worst setup path of each group that the 125 MHz grade tightens, at the slow corner
#
#   make path-groups-anode PATH_GROUPS_RUN=anode-19 [PATH_GROUPS_ANODE_DB=... PATH_GROUPS_ANODE_RC=...]
#   make path-groups-top PATH_GROUPS_RUN=top-17 [PATH_GROUPS_TOP_DB=... PATH_GROUPS_TOP_RC=... PATH_GROUPS_VIEWS=...]
#
# By default each level is read from its last sign-off run (its layout as DEF and its extraction). An RC of
# "placement" reads the flow's own estimate on a stage's database instead, as that stage's repair saw it
# (the trial at 8.000 ns). Each writes build/checks/path_groups/RUN/LEVEL.tsv. PATH_GROUPS_ROOT names
# a checkout whose constraints are read instead of this one's: release 1.4's own, for its figures.

PATH_GROUPS := build/checks/path_groups
PATH_GROUPS_CORNER := slow_1p08V_125C
PATH_GROUPS_KIT_LIBERTY = build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
PATH_GROUPS_ANODE_DB ?= build/signoff/gsac_anode/layout/final.def
PATH_GROUPS_ANODE_RC ?= build/signoff/gsac_anode/parasitics/$(PATH_GROUPS_CORNER).spef
PATH_GROUPS_TOP_DB ?= build/signoff/gadulka_sac/layout/final.def
PATH_GROUPS_TOP_RC ?= build/signoff/gadulka_sac/parasitics/$(PATH_GROUPS_CORNER).spef
PATH_GROUPS_VIEWS ?= build/gsac_anode/views
PATH_GROUPS_KIT_LEF = build/kit/lef/sg13g2_tech.lef build/kit/lef/sg13g2_stdcell.lef \
    build/kit/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
PATH_GROUPS_ROOT ?= .

path_groups_session = @test -n "$(PATH_GROUPS_RUN)" || { \
	    echo "$(1): FAIL, give PATH_GROUPS_RUN, the run record name of the layout"; exit 1; }; \
	mkdir -p $(PATH_GROUPS)/$(PATH_GROUPS_RUN); \
	cd $(PATH_GROUPS_ROOT) && PATH_GROUPS_DATABASE=$(abspath $(2)) \
	    PATH_GROUPS_PARASITICS=$(if $(filter placement,$(3)),placement,$(abspath $(3))) \
	    PATH_GROUPS_LIBERTY="$(abspath $(4))" PATH_GROUPS_SDC=$(5) PATH_GROUPS_TABLE=$(abspath $(6)) \
	    PATH_GROUPS_HOOK=$(7) PATH_GROUPS_LEF="$(abspath $(9))" PATH_GROUPS_CORNER=$(PATH_GROUPS_CORNER) \
	    PATH_GROUPS_OUT=$(abspath $(PATH_GROUPS)/$(PATH_GROUPS_RUN)/$(8).tsv) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	    $(LAYOUT) -log $(abspath $(PATH_GROUPS)/$(PATH_GROUPS_RUN)/$(8).log) $(abspath flow/checks/path_groups.tcl) > /dev/null; \
	cd $(CURDIR); \
	grep "^path_groups: " $(PATH_GROUPS)/$(PATH_GROUPS_RUN)/$(8).log; \
	grep -q "^path_groups: table" $(PATH_GROUPS)/$(PATH_GROUPS_RUN)/$(8).log || { \
	    echo "$(1): FAIL, no table written"; exit 1; }

path-groups-anode: build/kit/manifest.tsv
	$(call path_groups_session,path-groups-anode,$(PATH_GROUPS_ANODE_DB),$(PATH_GROUPS_ANODE_RC),$(PATH_GROUPS_KIT_LIBERTY),constraints/gsac_anode/func.sdc,flow/checks/path_groups_anode.txt,anode_parasitics,gsac_anode,$(PATH_GROUPS_KIT_LEF))

path-groups-top: build/kit/manifest.tsv
	$(call path_groups_session,path-groups-top,$(PATH_GROUPS_TOP_DB),$(PATH_GROUPS_TOP_RC),$(PATH_GROUPS_KIT_LIBERTY) $(PATH_GROUPS_VIEWS)/gsac_anode_$(PATH_GROUPS_CORNER).lib,constraints/gadulka_sac/func.sdc,flow/checks/path_groups_top.txt,parasitics,gadulka_sac,$(PATH_GROUPS_KIT_LEF) $(PATH_GROUPS_VIEWS)/gsac_anode.lef)

# A table with a group that matches nothing, and one with a line that cannot be read, must each fail
PATH_GROUPS_TESTS := $(PATH_GROUPS)/tests

test-path-groups: build/kit/manifest.tsv
	@rm -rf $(PATH_GROUPS_TESTS)
	@mkdir -p $(PATH_GROUPS_TESTS)
	@for case in nothing unread; do \
	    if PATH_GROUPS_DATABASE=$(PATH_GROUPS_ANODE_DB) PATH_GROUPS_PARASITICS=$(PATH_GROUPS_ANODE_RC) \
	        PATH_GROUPS_LIBERTY="$(PATH_GROUPS_KIT_LIBERTY)" PATH_GROUPS_SDC=constraints/gsac_anode/func.sdc \
	        PATH_GROUPS_TABLE=tests/cases/path_groups_$$case.txt PATH_GROUPS_HOOK=anode_parasitics \
	        PATH_GROUPS_LEF="$(PATH_GROUPS_KIT_LEF)" \
	        PATH_GROUPS_CORNER=$(PATH_GROUPS_CORNER) PATH_GROUPS_OUT=$(PATH_GROUPS_TESTS)/$$case.tsv \
	        $(LAYOUT) -log $(PATH_GROUPS_TESTS)/$$case.log flow/checks/path_groups.tcl > /dev/null; then \
	        echo "test-path-groups: FAIL, the table $$case passed"; exit 1; fi; \
	    grep -m1 "^path_groups: fail" $(PATH_GROUPS_TESTS)/$$case.log || { \
	        echo "test-path-groups: FAIL, the table $$case ended without its reason"; exit 1; }; \
	done
	@grep -q "match nothing" $(PATH_GROUPS_TESTS)/nothing.log && grep -q "could not be read\|is not" $(PATH_GROUPS_TESTS)/unread.log || { \
	    echo "test-path-groups: FAIL, a case failed for another reason"; exit 1; }
	@echo "test-path-groups: pass, both bad tables refused"

.PHONY: path-groups-anode path-groups-top test-path-groups

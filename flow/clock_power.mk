# Clock power by cell role

CLOCK_SPLIT_LAYOUT ?= build/gadulka_sac/final.odb
CLOCK_SPLIT_DEF ?= $(basename $(CLOCK_SPLIT_LAYOUT)).def
CLOCK_SPLIT_SIGNOFF ?= build/signoff/gadulka_sac
CLOCK_SPLIT_SPEF ?= $(CLOCK_SPLIT_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_SPLIT_RUN ?= top-14
# --no-trunk-estimate for a layout whose trunk is built
CLOCK_SPLIT_ARGS ?=
CLOCK_SPLIT_WORK ?= build/checks/clock_power_split
CLOCK_SPLIT_TABLE ?= doc/generated/clock_power_split.rst
CLOCK_SPLIT_TESTS = $(CLOCK_SPLIT_WORK)/tests
CLOCK_SPLIT_LIBERTY = build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(ANODE_VIEWS)/gsac_anode_typ_1p20V_25C.lib

# A session reads one level, so four threads are plenty
clock-power-split test-clock-power-split clock-power-split-anode test-clock-power-split-anode \
    clock-power-roles-top test-clock-power-roles-top: THREADS = 4

CLOCK_SPLIT = python3 scripts/clock_power_split.py $(CLOCK_SPLIT_ARGS) --layout "$(LAYOUT)" --design $(CLOCK_SPLIT_LAYOUT) \
    --def $(CLOCK_SPLIT_DEF) --spef $(CLOCK_SPLIT_SPEF) --liberty $(CLOCK_SPLIT_LIBERTY) --run $(CLOCK_SPLIT_RUN)

clock-power-split: build/kit/manifest.tsv
	$(CLOCK_SPLIT) --signoff $(CLOCK_SPLIT_SIGNOFF) --work $(CLOCK_SPLIT_WORK) --out $(CLOCK_SPLIT_TABLE) \
	    --command "make clock-power-split"

# Split of the partition by what each cell drives, with its one clock and neither partition pins nor delay chain
CLOCK_SPLIT_ANODE_LAYOUT ?= build/gsac_anode/final.odb
CLOCK_SPLIT_ANODE_DEF ?= $(basename $(CLOCK_SPLIT_ANODE_LAYOUT)).def
CLOCK_SPLIT_ANODE_SIGNOFF ?= build/signoff/gsac_anode
CLOCK_SPLIT_ANODE_SPEF ?= $(CLOCK_SPLIT_ANODE_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_SPLIT_ANODE_RUN ?= anode-17
CLOCK_SPLIT_ANODE_RELEASE ?= 1.3
CLOCK_SPLIT_ANODE_WORK ?= build/checks/clock_power_split_anode
CLOCK_SPLIT_ANODE_TABLE ?= doc/generated/clock_power_split_anode_$(CLOCK_SPLIT_ANODE_RELEASE).rst
CLOCK_SPLIT_ANODE_TESTS = $(CLOCK_SPLIT_ANODE_WORK)/tests

CLOCK_SPLIT_ANODE = python3 scripts/clock_power_split.py --roles drive --clock clk_core --partition-pin \
    --delayed-clock --layout "$(LAYOUT)" --design $(CLOCK_SPLIT_ANODE_LAYOUT) --def $(CLOCK_SPLIT_ANODE_DEF) \
    --spef $(CLOCK_SPLIT_ANODE_SPEF) --run $(CLOCK_SPLIT_ANODE_RUN) \
    --liberty build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    build/kit/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

clock-power-split-anode: build/kit/manifest.tsv
	$(CLOCK_SPLIT_ANODE) --signoff $(CLOCK_SPLIT_ANODE_SIGNOFF) --work $(CLOCK_SPLIT_ANODE_WORK) \
	    --out $(CLOCK_SPLIT_ANODE_TABLE) --command "make clock-power-split-anode"

# The top by the same roles, with the trunk, the clk_axi delay chain and the local trees' taps in rows of their own
CLOCK_ROLES_TOP_LAYOUT ?= build/gadulka_sac/final.odb
CLOCK_ROLES_TOP_DEF ?= $(basename $(CLOCK_ROLES_TOP_LAYOUT)).def
CLOCK_ROLES_TOP_SIGNOFF ?= build/signoff/gadulka_sac
CLOCK_ROLES_TOP_SPEF ?= $(CLOCK_ROLES_TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef
CLOCK_ROLES_TOP_RUN ?= top-15
CLOCK_ROLES_TOP_RELEASE ?= 1.3
CLOCK_ROLES_TOP_WORK ?= build/checks/clock_power_roles_top
CLOCK_ROLES_TOP_TABLE ?= doc/generated/clock_power_roles_top_$(CLOCK_ROLES_TOP_RELEASE).rst
CLOCK_ROLES_TOP_TESTS = $(CLOCK_ROLES_TOP_WORK)/tests

CLOCK_ROLES_TOP = python3 scripts/clock_power_split.py --roles drive --layout "$(LAYOUT)" \
    --design $(CLOCK_ROLES_TOP_LAYOUT) --def $(CLOCK_ROLES_TOP_DEF) --spef $(CLOCK_ROLES_TOP_SPEF) \
    --liberty $(CLOCK_SPLIT_LIBERTY) --run $(CLOCK_ROLES_TOP_RUN)

clock-power-roles-top: build/kit/manifest.tsv
	$(CLOCK_ROLES_TOP) --signoff $(CLOCK_ROLES_TOP_SIGNOFF) --work $(CLOCK_ROLES_TOP_WORK) \
	    --out $(CLOCK_ROLES_TOP_TABLE) --command "make clock-power-roles-top"

# Copies of a sign-off's power folder that must be refused: one without the row of a clock buffer,
# one whose group holds an inverter that is on no clock tree, and one whose report gives another clock power.
# Arguments: the target and the prefix of the split's variables (its command, _SIGNOFF and _TESTS).
CLOCK_SPLIT_CASE = python3 -c 'import json, shutil, sys; source, case = sys.argv[1:3]; \
    shutil.copytree(source + "/power", case + "/power", ignore=shutil.ignore_patterns("*.lib")); \
    shutil.copy(source + "/report.json", case)'
CLOCK_SPLIT_DROP_ROW = python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().splitlines(True); \
    row = next(index for index, line in enumerate(lines) if line.startswith("clkbuf_") and "\tsg13g2_buf_" in line); \
    print(lines[row].split("\t")[0]); open(path, "w").writelines(lines[:row] + lines[row + 1:])'
CLOCK_SPLIT_ADD_MEMBER = python3 -c 'import sys; folder = sys.argv[1]; \
    name = next(line.split("\t")[0] for line in open(folder + "/instances.tsv") if "\tsg13g2_inv_1\t" in line); \
    print(name); log = open(folder + "/clocks.log").read(); open(folder + "/clocks.log", "w").write(f"GROUP clock {name}\n" + log)'
CLOCK_SPLIT_RAISE_FIGURE = python3 -c 'import json, sys; path = sys.argv[1]; report = json.load(open(path)); \
    report["figures"]["clock_power_mw"] += 0.01; json.dump(report, open(path, "w"))'

define clock_split_tests
	@rm -rf $($(2)_TESTS)
	@mkdir -p $($(2)_TESTS)
	@echo "$(1): the sign-off run itself must pass"
	@$($(2)) --signoff $($(2)_SIGNOFF) --work $($(2)_TESTS)/good > $($(2)_TESTS)/good.out 2>&1 || { \
	    cat $($(2)_TESTS)/good.out; echo "$(1): FAIL, the good case failed"; exit 1; }
	@echo "$(1): the good case passed"
	@for case in row member figure; do \
	    $(CLOCK_SPLIT_CASE) $($(2)_SIGNOFF) $($(2)_TESTS)/$$case.signoff; \
	    case $$case in \
	    row) echo "$(1): dropped the power row of" \
	             "$$($(CLOCK_SPLIT_DROP_ROW) $($(2)_TESTS)/$$case.signoff/power/instances.tsv)"; \
	         expected="have no power row";; \
	    member) echo "$(1): added to the clock group" \
	             "$$($(CLOCK_SPLIT_ADD_MEMBER) $($(2)_TESTS)/$$case.signoff/power)"; \
	         expected="on no clock tree of the layout";; \
	    figure) $(CLOCK_SPLIT_RAISE_FIGURE) $($(2)_TESTS)/$$case.signoff/report.json; \
	         expected="but the report says";; \
	    esac; \
	    out=$($(2)_TESTS)/$$case.out; \
	    echo "$(1): the $$case case must be refused"; \
	    if $($(2)) --signoff $($(2)_TESTS)/$$case.signoff --work $($(2)_TESTS)/$$case \
	        --out $($(2)_TESTS)/$$case.rst > $$out 2>&1; then \
	        cat $$out; echo "$(1): FAIL, the $$case case passed"; exit 1; fi; \
	    grep -qF "$$expected" $$out || { \
	        cat $$out; echo "$(1): FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    test ! -e $($(2)_TESTS)/$$case.rst || { echo "$(1): FAIL, the $$case case left a table"; exit 1; }; \
	    echo "$(1): the $$case case was refused: $$(grep -m1 'FAIL' $$out)"; \
	done
	@echo "$(1): pass"
endef

test-clock-power-split: build/kit/manifest.tsv
	$(call clock_split_tests,test-clock-power-split,CLOCK_SPLIT)

test-clock-power-split-anode: build/kit/manifest.tsv
	$(call clock_split_tests,test-clock-power-split-anode,CLOCK_SPLIT_ANODE)

test-clock-power-roles-top: build/kit/manifest.tsv
	$(call clock_split_tests,test-clock-power-roles-top,CLOCK_ROLES_TOP)

.PHONY: clock-power-split test-clock-power-split clock-power-split-anode test-clock-power-split-anode \
    clock-power-roles-top test-clock-power-roles-top

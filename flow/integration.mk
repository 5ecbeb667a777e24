# Integration notes: tables of the final runs

INTEGRATION_WORK := build/checks/integration
INTEGRATION_TABLES ?= doc/generated
INTEGRATION_TOP_SIGNOFF ?= build/signoff/gadulka_sac
INTEGRATION_ANODE_SIGNOFF ?= build/signoff/gsac_anode

# A session of the router reads one level at a time, so four threads are plenty
integration-figures test-integration-figures: THREADS = 4

INTEGRATION_FIGURES = python3 scripts/integration_figures.py --layout "$(LAYOUT)" \
    --anode $(ANODE) --top $(TOP) --anode-signoff $(INTEGRATION_ANODE_SIGNOFF) \
    --top-signoff $(INTEGRATION_TOP_SIGNOFF)

# Both run record names are needed: make integration-figures ANODE_RUN=anode-11 TOP_RUN=top-09
integration-figures: build/kit/manifest.tsv
	@test -n "$(ANODE_RUN)" -a -n "$(TOP_RUN)" || { \
	    echo "integration-figures: FAIL, give ANODE_RUN and TOP_RUN, the run record names of the sign-off runs"; exit 1; }
	$(INTEGRATION_FIGURES) --anode-run $(ANODE_RUN) --top-run $(TOP_RUN) --work $(INTEGRATION_WORK) \
	    --out $(INTEGRATION_TABLES) \
	    --command "make integration-figures ANODE_RUN=$(ANODE_RUN) TOP_RUN=$(TOP_RUN)"

# Copies of the top's report that must be refused before any session: one without the figure
# of the clk_axi arrival at the fast corner, one whose sign-off judged another layout, one that is open
# on its power check, and a partial run (a development layout's) without its parasitics check
INTEGRATION_TESTS := $(INTEGRATION_WORK)/tests
INTEGRATION_DROPPED := clock_arrival_clk_axi_func_fast_1p32V_m40C_ns
INTEGRATION_DROP_FIGURE = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    del report["figures"][sys.argv[3]]; json.dump(report, open(sys.argv[2], "w"))'
INTEGRATION_CHANGE_DIGEST = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    report["inputs"][sys.argv[3]] = 64 * "0"; json.dump(report, open(sys.argv[2], "w"))'
INTEGRATION_PARTIAL_NO_RC = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    report["verdict"] = "PARTIAL"; del report["checks"]["parasitics"]; json.dump(report, open(sys.argv[2], "w"))'
INTEGRATION_OPEN_POWER = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    report["verdict"] = "OPEN"; report["checks"]["power"]["status"] = "open"; json.dump(report, open(sys.argv[2], "w"))'

test-integration-figures:
	@rm -rf $(INTEGRATION_TESTS)
	@mkdir -p $(INTEGRATION_TESTS)
	@test -f $(INTEGRATION_TOP_SIGNOFF)/report.json || { \
	    echo "test-integration-figures: FAIL, no report $(INTEGRATION_TOP_SIGNOFF)/report.json"; exit 1; }
	@$(INTEGRATION_DROP_FIGURE) $(INTEGRATION_TOP_SIGNOFF)/report.json $(INTEGRATION_TESTS)/field.report.json \
	    $(INTEGRATION_DROPPED)
	@$(INTEGRATION_CHANGE_DIGEST) $(INTEGRATION_TOP_SIGNOFF)/report.json $(INTEGRATION_TESTS)/layout.report.json \
	    $(TOP)/final.def
	@$(INTEGRATION_OPEN_POWER) $(INTEGRATION_TOP_SIGNOFF)/report.json $(INTEGRATION_TESTS)/open_power.report.json
	@$(INTEGRATION_PARTIAL_NO_RC) $(INTEGRATION_TOP_SIGNOFF)/report.json $(INTEGRATION_TESTS)/partial.report.json
	@for case in field layout open_power partial; do \
	    case $$case in \
	    field) expected="has no field figures.$(INTEGRATION_DROPPED)";; \
	    layout) expected="judged other files than these: $(TOP)/final.def";; \
	    open_power) expected="says OPEN and its power check did not pass";; \
	    partial) expected="says PARTIAL and its parasitics check did not run and pass";; \
	    esac; \
	    out=$(INTEGRATION_TESTS)/$$case.out; \
	    echo "test-integration-figures: the $$case case must be refused"; \
	    if $(INTEGRATION_FIGURES) --anode-run anode-11 --top-run top-09 \
	        --top-report $(INTEGRATION_TESTS)/$$case.report.json --work $(INTEGRATION_TESTS)/$$case \
	        --out $(INTEGRATION_TESTS)/$$case.tables > $$out 2>&1; then \
	        cat $$out; echo "test-integration-figures: FAIL, the $$case case passed"; exit 1; fi; \
	    grep -qF "$$expected" $$out || { \
	        cat $$out; echo "test-integration-figures: FAIL, the $$case case did not report '$$expected'"; exit 1; }; \
	    test ! -e $(INTEGRATION_TESTS)/$$case.tables || { \
	        echo "test-integration-figures: FAIL, the $$case case left tables"; exit 1; }; \
	    echo "test-integration-figures: the $$case case was refused: $$(grep -m1 'FAIL' $$out)"; \
	done
	@echo "test-integration-figures: pass"

.PHONY: integration-figures test-integration-figures

# Excerpts of the model comparison and the hand-off SDC check for the integration notes, from the
# reports of the last runs: make integration-excerpts ANODE_RUN=anode-12 TOP_RUN=top-10
integration-excerpts:
	@test -n "$(ANODE_RUN)" -a -n "$(TOP_RUN)" || { \
	    echo "integration-excerpts: FAIL, give ANODE_RUN and TOP_RUN, the run record names of the sign-off runs"; exit 1; }
	python3 scripts/doc_excerpt.py build/checks/model_compare/model_compare.rst $(INTEGRATION_TABLES)/model_compare.rst \
	    --first Verdict --stop "Hold at slow_1p08V_125C" \
	    --note "make model-compare on the sign-off runs $(ANODE_RUN) and $(TOP_RUN), commit $$(git rev-parse --short HEAD)."
	python3 scripts/doc_excerpt.py build/handoff_sdc/comparison.rst $(INTEGRATION_TABLES)/handoff_sdc.rst \
	    --first "Hand-off constraints in a clean session" --body \
	    --note "make check-handoff-sdc on the sign-off runs $(ANODE_RUN) and $(TOP_RUN), commit $$(git rev-parse --short HEAD)."

.PHONY: integration-excerpts

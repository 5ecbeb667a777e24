# Bench runs in the simulator

# One run of a level's bench, chosen by part of its name, with the errors of a failing run shown:
# make bench-run BENCH_RUN=hazards [BENCH_LEVEL=gsac_anode]
BENCH_LEVEL ?= gadulka_sac
BENCH_RUN ?=
BENCH_THREADS ?= 4
BENCH_OUT = build/bench/$(BENCH_LEVEL)

bench-run:
	@test -n "$(BENCH_RUN)" || { echo "bench-run: FAIL, no BENCH_RUN given"; exit 1; }
	@rm -rf $(BENCH_OUT)
	@python3 tools/bench_sim.py --design designs/$(BENCH_LEVEL).json --config signoff/$(BENCH_LEVEL).toml \
	    --only '$(BENCH_RUN)' --threads $(BENCH_THREADS) --out $(BENCH_OUT) || { \
	    grep -h "ERROR" $(BENCH_OUT)/run.*.log | head -20; echo "bench-run: FAIL"; exit 1; }
	@echo "bench-run: pass"

.PHONY: bench-run

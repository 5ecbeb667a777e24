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

# Hand mutation campaigns (tests/cases/hand_mutants.toml): every main run of the top's bench on each mutant,
# and the extra runs on a mutant that survives them. Fails when a mutant survives that has no written reason
# why no port or register read can see it, or when a run ends without a verdict.
HAND_MUTANT_JOBS ?= 4
HAND_MUTANTS := build/checks/hand_mutants

hand-mutants:
	@mkdir -p $(HAND_MUTANTS)
	python3 scripts/hand_mutants.py --jobs $(HAND_MUTANT_JOBS) --threads 2 --out $(HAND_MUTANTS)/runs \
	    --table $(HAND_MUTANTS)/verdicts.tsv 2>&1 | tee $(HAND_MUTANTS)/campaign.log

# The campaign seen to fail: the mutant that makes REVISION core-side, with the run that catches it
# (the one holding revision_reg) left out, and the lock count mutant that only the extra runs catch, without them
test-hand-mutants:
	@mkdir -p $(HAND_MUTANTS)
	@if python3 scripts/hand_mutants.py --jobs 1 --threads 2 --out $(HAND_MUTANTS)/bad --only revision_core_side --no-extra-runs \
	    --leave-out-run revision_reg > $(HAND_MUTANTS)/bad.log 2>&1; then \
	    cat $(HAND_MUTANTS)/bad.log; echo "test-hand-mutants: FAIL, the campaign passed without the catching run"; exit 1; fi
	@grep -q "FAIL, revision_core_side survived every run" $(HAND_MUTANTS)/bad.log || { \
	    cat $(HAND_MUTANTS)/bad.log; echo "test-hand-mutants: FAIL, the campaign failed for another reason"; exit 1; }
	@echo "test-hand-mutants: the campaign refused a survivor: $$(grep -m1 'FAIL, revision_core_side' $(HAND_MUTANTS)/bad.log)"
	@if python3 scripts/hand_mutants.py --jobs 1 --threads 2 --out $(HAND_MUTANTS)/bad_extra --only overflow_either_to_both \
	    --no-extra-runs > $(HAND_MUTANTS)/bad_extra.log 2>&1; then \
	    cat $(HAND_MUTANTS)/bad_extra.log; echo "test-hand-mutants: FAIL, the campaign passed without the extra runs"; exit 1; fi
	@grep -q "FAIL, overflow_either_to_both survived every run" $(HAND_MUTANTS)/bad_extra.log || { \
	    cat $(HAND_MUTANTS)/bad_extra.log; echo "test-hand-mutants: FAIL, the campaign failed for another reason"; exit 1; }
	@echo "test-hand-mutants: without the extra runs the campaign refused a survivor: $$(grep -m1 'FAIL, overflow_either_to_both' $(HAND_MUTANTS)/bad_extra.log)"

.PHONY: hand-mutants test-hand-mutants

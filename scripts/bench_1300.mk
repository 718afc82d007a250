# Release 1.3 bench

# Run the bench on the 1.3 copy, whose digests are checked by
# release-1.3-source, which these targets wait for.
.PHONY: bench-1.3 check-auto-adopt-mutants
bench-1.3: $(RELEASE_1_3_SOURCE)/checked
	$(SIGNOFF) run signoff/assens_tx_metal.toml --only lock,design,bench --out build/signoff-bench-1.3

# Require every automatic adoption mutant to fail a run of the 1.3 bench
check-auto-adopt-mutants: $(RELEASE_1_3_SOURCE)/checked
	@CHECK_WORK=build/checks/auto-adopt-mutants MUTANT_DESIGN=designs/assens_tx_metal.json \
		MUTANT_PATCHES=tests/mutants/auto_adopt MUTANT_SOURCE=$(RELEASE_1_3_SOURCE) DSP_PERIOD_NS=0.909 \
		MUTANT_NAMED= scripts/bench_mutants.sh

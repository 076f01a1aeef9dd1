SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 2
SIGNOFF_RUNS := build/signoff_runs
SIGNOFF_LEVELS := filter_partition jerboa_tfu

# Checks that every landing must keep.
CI_CHECKS ?= lock,design,bench,coverage,mutants

# Early runs judge the partition on its global placement and the top on its netlist.
EARLY_INPUT_filter_partition := build/filter_partition/3_place_gp.odb
EARLY_STEP_filter_partition := partition-gpl
EARLY_INPUT_jerboa_tfu := build/jerboa_tfu/synth.v
EARLY_STEP_jerboa_tfu := synth-top

.PHONY: lock-design-bench early mutants ci $(addprefix signoff-,$(SIGNOFF_LEVELS))

# SOURCES AND BENCH
lock-design-bench: $(addprefix lock-design-bench-,$(SIGNOFF_LEVELS))

lock-design-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$*.bench

mutants: $(addprefix mutants-,$(SIGNOFF_LEVELS))

mutants-%:
	$(SIGNOFF) run signoff/$*.toml --only mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$*.mutants

# EARLY CONSTRAINT CHECKS
early: $(addprefix early-,$(SIGNOFF_LEVELS))

early-%:
	$(MAKE) --no-print-directory $(EARLY_STEP_$*)
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_INPUT_$*) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$*.early

# WHOLE RUNS
# These write to build/signoff/NAME, where the top's levels check looks for the partition's verdict.
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# CI
ci-checks-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RUNS)/$*.ci

CI_STEPS := ci-checks-filter_partition ci-checks-jerboa_tfu partition-gpl early-filter_partition early-jerboa_tfu floorplan-check \
  floorplan-check-test measure-test boundary-timing-test

# Runs every step even after a failure and ends with the count of each.
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

ci:
	$(call run_steps,$(CI_STEPS))

# WHOLE FLOW AND SIGN-OFF
# Both levels are rebuilt to GDS from the committed files, the sign-off command judges each level, and
# the project's own checks run on the final netlists and layouts. Every step runs even after a failure,
# and the count of failed steps decides the exit status.
SIGNOFF_STEPS := partition-gds top-gds views signoff-filter_partition signoff-jerboa_tfu \
  floorplan-check-final flat-timing scan-sim reset-sim measure port-compare checks-test

# Each of the project's own checks, shown failing on its bad inputs.
CHECK_TESTS := floorplan-check-test measure-test flat-timing-test boundary-timing-test scan-sim-test reset-sim-test port-compare-test

.PHONY: signoff floorplan-check-final checks-test

checks-test:
	$(call run_steps,$(CHECK_TESTS))

floorplan-check-final:
	$(MAKE) --no-print-directory floorplan-check CHECK_STAGE=6_final CHECK_LEVELS="$(SIGNOFF_LEVELS)"

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

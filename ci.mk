# Continuous integration: the checks that run on every landing

CI_BUILD := build/ci
CI_THREADS ?= 6

.PHONY: ci ci-function-lane ci-function-top ci-function-eco ci-function-floor ci-unit ci-reset ci-refusals ci-lock-1100

ci-function-lane:
	signoff run signoff/qr_lane.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/qr_lane_function

ci-function-top:
	signoff run signoff/bd_eval.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_function

# the ECO revision's bench, on the patched copy of the sources
ci-function-eco: eco-sources
	$(MAKE) --no-print-directory eco-data-check
	signoff run signoff/bd_eval_eco.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_eco_function

# the rate floor revision's bench data and bench, on its patched copy, and the
# power-up hold of both copies against the ring reset's path delay
ci-function-floor: floor-sources
	$(MAKE) --no-print-directory floor-data-check
	$(MAKE) --no-print-directory ring-hold-delay
	signoff run signoff/bd_eval_1100_eco.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_1100_eco_function

ci-unit:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tb/unit/run.sh
	python3 tests/cases/check_accuracy_groups.py

# checks of the project's own that must refuse a broken input
ci-refusals: top-check-fails check-slvt-fails check-latency-fails check-reset-fails check-sources-fails eco-data-check-fails constraints-1100-check-fails check-hold-buffers-fails check-clock-against-fails \
  floor-data-check-fails spares-fails lane-view-timing-fails check-flat-cut ring-hold-delay-fails

# the 1.1 GHz constraints against their generator, and the configurations
# against the locked limits, with their design check, since a run that
# judges nothing fails where the locked limits are not at hand
ci-lock-1100: constraints-1100-check build/top_1100_src/sources.ok
	signoff run signoff/qr_lane_1100.toml --only lock,design -j $(CI_THREADS) --out $(CI_BUILD)/qr_lane_1100_lock
	signoff run signoff/bd_eval_1100.toml --only lock,design -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_1100_lock

# Steps run one after another, so that a failure names its step and the rest
# still run. The top's function step, most of it the mutant runs, goes beside
# the others to keep CI within its time, with its output kept until the end.
CI_BESIDE := ci-function-top
CI_STEPS := ci-lock-1100 ci-function-eco ci-function-floor ci-function-lane ci-unit check-reset ci-lane top-place top-check top-early ci-refusals

ci:
	@mkdir -p $(CI_BUILD)
	@$(MAKE) --no-print-directory $(CI_BESIDE) > $(CI_BUILD)/beside.log 2>&1 & beside=$$!; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "=== $(CI_BESIDE)"; \
	if wait $$beside; then cat $(CI_BUILD)/beside.log; passed=$$((passed + 1)); \
	else cat $(CI_BUILD)/beside.log; failed=$$((failed + 1)); failures="$$failures $(CI_BESIDE)"; fi; \
	echo "ci steps failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

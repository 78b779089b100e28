# Continuous integration: the checks that run on every landing

CI_BUILD := build/ci
CI_THREADS ?= 6

.PHONY: ci ci-function-lane ci-function-top ci-function-eco ci-unit ci-reset ci-refusals

ci-function-lane:
	signoff run signoff/qr_lane.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/qr_lane_function

ci-function-top:
	signoff run signoff/bd_eval.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_function

# the ECO revision's bench, on the patched copy of the sources
ci-function-eco: eco-sources
	$(MAKE) --no-print-directory eco-data-check
	signoff run signoff/bd_eval_eco.toml --only lock,design,bench -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_eco_function

ci-unit:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash tb/unit/run.sh

# checks of the project's own that must refuse a broken input
ci-refusals: top-check-fails check-slvt-fails check-latency-fails check-reset-fails check-sources-fails eco-data-check-fails

# Steps run one after another, so that a failure names its step and the rest still run.
CI_STEPS := ci-function-top ci-function-eco ci-function-lane ci-unit check-reset ci-lane top-place top-check top-early ci-refusals

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	echo "ci steps failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off of both levels from a clean checkout: layouts to GDS with their ECO
# stages, the whole sign-off run of the lane, of release 1.2's top and of the
# ECO'd top, each recording its figures, then the project's own checks on the
# ECO'd top. Every part runs even when an earlier one fails, and the target
# fails if any of them did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane-gds lane-views || status=1; \
	signoff run signoff/qr_lane.toml -j $(CI_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	signoff run signoff/bd_eval.toml -j 4 --record || status=1; \
	$(MAKE) --no-print-directory eco-synth eco-gds || status=1; \
	signoff run signoff/bd_eval_eco.toml -j 4 --record || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

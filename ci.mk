# Continuous integration: the checks that run on every landing

CI_BUILD := build/ci
CI_THREADS ?= 6

.PHONY: ci ci-function-lane ci-function-top ci-function-eco ci-unit ci-reset ci-refusals ci-lock-1100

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
ci-refusals: top-check-fails check-slvt-fails check-latency-fails check-reset-fails check-sources-fails eco-data-check-fails constraints-1100-check-fails check-hold-buffers-fails check-clock-against-fails spares-fails

# the 1.1 GHz constraints against their generator, and the configurations
# against the locked limits, with their design check, since a run that
# judges nothing fails where the locked limits are not at hand
ci-lock-1100: constraints-1100-check eco-sources
	signoff run signoff/qr_lane_1100.toml --only lock,design -j $(CI_THREADS) --out $(CI_BUILD)/qr_lane_1100_lock
	signoff run signoff/bd_eval_1100.toml --only lock,design -j $(CI_THREADS) --out $(CI_BUILD)/bd_eval_1100_lock

# Steps run one after another, so that a failure names its step and the rest
# still run. The top's function step, most of it the mutant runs, goes beside
# the others to keep CI within its time, with its output kept until the end.
CI_BESIDE := ci-function-top
CI_STEPS := ci-lock-1100 ci-function-eco ci-function-lane ci-unit check-reset ci-lane top-place top-check top-early ci-refusals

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

# Sign-off of both speed grades from a clean checkout. Release 1.3's layouts
# (the lane, release 1.2's top and the ECO'd top) are built first, since the
# 1.1 GHz top's frozen check starts from the ECO'd top. Then release 1.3 and
# the 1.1 GHz grade run as two streams side by side, each at its own thread
# count: the 1.1 GHz layouts to GDS, and the whole sign-off run of each level
# in order, each recording its figures, then the project's own checks on the
# ECO'd top and on the 1.1 GHz hierarchy. Every part runs even when an earlier
# one fails, and the target fails if any of them did. Each stream's output
# goes to its log under build/, which is shown at the end.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_STREAM_THREADS ?= 6

.PHONY: signoff signoff-1000 signoff-1100 signoff-layouts-1000
# The lane and the top are built by calls of their own, because the top's
# lane views are chosen when make reads its files.
signoff-layouts-1000:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory eco-synth eco-gds

signoff-1000:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts-1000 || status=1; \
	signoff run signoff/qr_lane.toml -j $(SIGNOFF_STREAM_THREADS) --record || status=1; \
	signoff run signoff/bd_eval.toml -j 4 --record || status=1; \
	signoff run signoff/bd_eval_eco.toml -j 4 --record || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

signoff-1100:
	@status=0; \
	$(MAKE) --no-print-directory lane-1100-gds lane-1100-views || status=1; \
	signoff run signoff/qr_lane_1100.toml -j $(SIGNOFF_STREAM_THREADS) --record || status=1; \
	$(MAKE) --no-print-directory top-1100-gds || status=1; \
	signoff run signoff/bd_eval_1100.toml -j 4 --record || status=1; \
	$(MAKE) --no-print-directory checks-1100 || status=1; \
	exit $$status

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory signoff-layouts-1000 NUM_CORES=$(SIGNOFF_STREAM_THREADS) BD_THREADS=$(SIGNOFF_STREAM_THREADS) \
	  > $(SIGNOFF_LOGS)/layouts_1000.log 2>&1 || tail -20 $(SIGNOFF_LOGS)/layouts_1000.log
	@$(MAKE) --no-print-directory signoff-1000 NUM_CORES=$(SIGNOFF_STREAM_THREADS) BD_THREADS=$(SIGNOFF_STREAM_THREADS) \
	  > $(SIGNOFF_LOGS)/release_1000.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-1100 NUM_CORES=$(SIGNOFF_STREAM_THREADS) BD_THREADS=$(SIGNOFF_STREAM_THREADS) \
	  > $(SIGNOFF_LOGS)/release_1100.log 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	cat $(SIGNOFF_LOGS)/release_1000.log $(SIGNOFF_LOGS)/release_1100.log; \
	echo "1.0 GHz stream: exit $$first; 1.1 GHz stream: exit $$second"; \
	test $$first -eq 0 -a $$second -eq 0

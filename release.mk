# Sign-off of every level from a clean checkout (make include)

# The layouts come first, release 1.3's and the 1.1 GHz part's side by side:
# release 1.3's lane, release 1.2's top and the ECO'd top (the 1.1 GHz top's
# frozen check starts from it), then the 1.1 GHz lane, the 1.1 GHz top and its
# rate floor ECO. The lane and the top are built by calls of their own,
# because the top's lane views are chosen when make reads its files. Then the
# sign-off runs and the project's checks go three at a time, each once the
# runs that it reads have ended: a top's run reads its lane's report, and the
# checks read both levels' runs. Every run goes on when another fails, and
# the target fails if any did. Each run's output and exit status are kept
# under build/signoff_logs and shown at the end.
SIGNOFF_LOGS := build/signoff_logs
# The layouts repeat exactly only at a fixed thread count: release 1.3's at the
# count its figures came from, the 1.1 GHz part's at the count it was judged at.
SIGNOFF_LAYOUT_THREADS_1000 ?= 6
SIGNOFF_LAYOUT_THREADS_1100 ?= 4
SIGNOFF_RUN_THREADS ?= 4
# Four tops' runs side by side came to more than the machine's 47 GB at once,
# and the out-of-memory killer stopped one (release 1.6's run), so three go
# at a time.
SIGNOFF_PARALLEL ?= 3

SIGNOFF_LEVELS := qr_lane bd_eval bd_eval_eco qr_lane_1100 bd_eval_1100 bd_eval_1100_eco
SIGNOFF_CHECKS := checks-eco checks-1100 checks-1100-eco
SIGNOFF_STATUS := $(SIGNOFF_LEVELS:%=$(SIGNOFF_LOGS)/%.status) $(SIGNOFF_CHECKS:%=$(SIGNOFF_LOGS)/%.status)

.PHONY: signoff signoff-layouts-1000 signoff-layouts-1100 signoff-runs

signoff-layouts-1000:
	$(MAKE) --no-print-directory lane-gds lane-views
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory eco-synth eco-gds

signoff-layouts-1100:
	$(MAKE) --no-print-directory lane-1100-gds lane-1100-views
	$(MAKE) --no-print-directory top-1100-gds
	$(MAKE) --no-print-directory floor-synth floor-gds

$(addprefix $(SIGNOFF_LOGS)/,$(SIGNOFF_LEVELS:%=%.status)): $(SIGNOFF_LOGS)/%.status:
	@echo "signoff $*: started $$(date -u +%H:%M)"
	@signoff run signoff/$*.toml -j $(SIGNOFF_RUN_THREADS) --record > $(SIGNOFF_LOGS)/$*.log 2>&1; echo $$? > $@
	@echo "signoff $*: ended $$(date -u +%H:%M), exit $$(cat $@)"

$(addprefix $(SIGNOFF_LOGS)/,$(SIGNOFF_CHECKS:%=%.status)): $(SIGNOFF_LOGS)/%.status:
	@echo "$*: started $$(date -u +%H:%M)"
	@$(MAKE) --no-print-directory $* CHECK_THREADS=$(SIGNOFF_RUN_THREADS) > $(SIGNOFF_LOGS)/$*.log 2>&1; echo $$? > $@
	@echo "$*: ended $$(date -u +%H:%M), exit $$(cat $@)"

$(SIGNOFF_LOGS)/bd_eval.status $(SIGNOFF_LOGS)/bd_eval_eco.status: $(SIGNOFF_LOGS)/qr_lane.status
$(SIGNOFF_LOGS)/bd_eval_1100.status $(SIGNOFF_LOGS)/bd_eval_1100_eco.status: $(SIGNOFF_LOGS)/qr_lane_1100.status
$(SIGNOFF_LOGS)/checks-eco.status: $(SIGNOFF_LOGS)/qr_lane.status $(SIGNOFF_LOGS)/bd_eval_eco.status
$(SIGNOFF_LOGS)/checks-1100.status: $(SIGNOFF_LOGS)/qr_lane_1100.status $(SIGNOFF_LOGS)/bd_eval_1100.status
$(SIGNOFF_LOGS)/checks-1100-eco.status: $(SIGNOFF_LOGS)/qr_lane_1100.status $(SIGNOFF_LOGS)/bd_eval_1100_eco.status

signoff-runs: $(SIGNOFF_STATUS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/*.status
	$(MAKE) --no-print-directory eco-sources floor-sources
	@$(MAKE) --no-print-directory signoff-layouts-1000 NUM_CORES=$(SIGNOFF_LAYOUT_THREADS_1000) BD_THREADS=$(SIGNOFF_LAYOUT_THREADS_1000) \
	  > $(SIGNOFF_LOGS)/layouts_1000.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-layouts-1100 NUM_CORES=$(SIGNOFF_LAYOUT_THREADS_1100) BD_THREADS=$(SIGNOFF_LAYOUT_THREADS_1100) \
	  > $(SIGNOFF_LOGS)/layouts_1100.log 2>&1 || tail -20 $(SIGNOFF_LOGS)/layouts_1100.log; \
	wait $$first || tail -20 $(SIGNOFF_LOGS)/layouts_1000.log
	-$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) -k signoff-runs \
	  NUM_CORES=$(SIGNOFF_RUN_THREADS) BD_THREADS=$(SIGNOFF_RUN_THREADS)
	@failed=0; \
	for name in $(SIGNOFF_LEVELS) $(SIGNOFF_CHECKS); do \
	  echo "=== $$name"; grep -h "^SIGNOFF\|^PASS\|^MISS\|^FAIL" $(SIGNOFF_LOGS)/$$name.log 2>/dev/null | head -40; \
	  status=$$(cat $(SIGNOFF_LOGS)/$$name.status 2>/dev/null || echo "not run"); \
	  echo "$$name: exit $$status"; test "$$status" = 0 || failed=1; \
	done; \
	test $$failed -eq 0

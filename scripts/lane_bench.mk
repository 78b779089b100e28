# Lane testbench outside sign-off (make include)

LANE_BENCH_BUILD ?= build/lane_bench
LANE_BENCH_THREADS ?= 4
LANE_BENCH_DESIGN := designs/qr_lane.json
LANE_BENCH_CASES := $(foreach set,workload full_scale rank random corner,tests/cases/lane_bench_$(set).hex)
LANE_BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("$(LANE_BENCH_DESIGN)")); print("\n".join($(1)))'
LANE_BENCH_SOURCES = models/ICGx1_ASAP7_75t_R.v models/fakeregfile_128x64.v \
  $(shell $(call LANE_BENCH_JSON,d["files"] + d["bench"]["files"]))
LANE_BENCH_BINARY := $(LANE_BENCH_BUILD)/verilator/lane_tb

.PHONY: lane-bench lane-bench-cases lane-bench-corner lane-bench-four-state

# the committed cases must be what the model gives now
lane-bench-cases:
	@mkdir -p $(LANE_BENCH_BUILD)/cases
	python3 tests/cases/make_lane_bench_cases.py --output-dir $(LANE_BENCH_BUILD)/cases
	@for file in $(LANE_BENCH_CASES); do \
	  cmp -s $$file $(LANE_BENCH_BUILD)/cases/$$(basename $$file) \
	    || { echo "$$file is out of date: run python3 tests/cases/make_lane_bench_cases.py"; exit 1; }; \
	done

$(LANE_BENCH_BINARY): $(LANE_BENCH_SOURCES) $(LANE_BENCH_DESIGN)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(LANE_BENCH_THREADS) --top-module lane_tb \
	  --Mdir $(@D) -o lane_tb $(LANE_BENCH_SOURCES) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# every run of the sign-off bench, each of which must end in BENCH PASS
lane-bench: lane-bench-cases $(LANE_BENCH_BINARY)
	@$(call LANE_BENCH_JSON,d["bench"]["plusargs"]) | { \
	  runs=0; failed=0; \
	  while read -r run; do \
	    runs=$$((runs + 1)); \
	    log=$(LANE_BENCH_BUILD)/$$(echo $$run | tr -d '+' | tr ' ' ',').log; \
	    $(LANE_BENCH_BINARY) $$run +period_ns=1.0 > $$log 2>&1; \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	      echo "PASS $$run: $$(grep '^run ' $$log)"; \
	    else \
	      echo "FAIL $$run: $$(grep -m1 'ERROR\|BENCH FAIL' $$log || tail -1 $$log)"; failed=1; \
	    fi; \
	  done; \
	  test $$runs -gt 0 || { echo "no runs in the bench section of $(LANE_BENCH_DESIGN)"; exit 1; }; \
	  exit $$failed; }

# loads that square an operand of (-2048, -2048), whose square 2^23 needs the squarer's 24th bit
lane-bench-corner: lane-bench-cases $(LANE_BENCH_BINARY)
	$(LANE_BENCH_BINARY) +test=corner +period_ns=1.0 > $(LANE_BENCH_BUILD)/corner.log 2>&1 \
	  || { grep -m4 ERROR $(LANE_BENCH_BUILD)/corner.log; exit 1; }

# the same runs in the four-state simulator, through its recipe in tools/
lane-bench-four-state: lane-bench-cases
	@test -x tools/sim_lane.sh || { echo "tools/sim_lane.sh, the simulator's recipe for the lane bench, is missing"; exit 1; }
	tools/sim_lane.sh $(LANE_BENCH_BUILD)/four_state

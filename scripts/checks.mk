# Checks of the targets that the sign-off command does not measure (make include)

CHECKS := build/checks
CHECK_THREADS ?= 3

# latest saved stage of each level
CHECK_LANE_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,build/qr_lane/$(stage).def)))
CHECK_TOP_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,build/bd_eval/$(stage).def)))
# constraints of each level's functional mode
CHECK_LANE_SDC ?= constraints/qr_lane_func.sdc
CHECK_TOP_SDC ?= constraints/bd_eval_func.sdc

# the lane abstract that the top was placed with
CHECK_LANE_LEF ?= $(wildcard $(BD_LANE_VIEWS)/qr_lane.lef)

.PHONY: check-inputs checks checks-fail check-scan check-scan-fails check-slvt check-slvt-fails check-ir check-ir-fails \
  check-reset check-reset-fails check-flat check-flat-estimate check-flat-fails check-flat-cut check-latency check-latency-fails \
  check-clock check-clock-fails check-sources check-sources-fails check-hold-buffers check-hold-buffers-fails \
  clock-reference check-clock-against check-clock-against-fails check-reset-bound check-reset-bound-fails

# Each check fails on a miss and on anything that it cannot read or run. Its
# twin ending in -fails passes only when the check refuses a broken input.
checks: check-scan check-reset check-slvt check-flat check-ir check-latency check-clock check-sources check-hold-buffers
checks-fail: check-scan-fails check-reset-fails check-slvt-fails check-flat-fails check-ir-fails check-latency-fails check-clock-fails \
  check-sources-fails check-hold-buffers-fails check-clock-against-fails

check-inputs:
	@test -n "$(CHECK_LANE_DEF)" || { echo "FAIL checks: no DEF of qr_lane under build/qr_lane"; exit 1; }
	@test -n "$(CHECK_TOP_DEF)" || { echo "FAIL checks: no DEF of bd_eval under build/bd_eval"; exit 1; }
	@echo "checks on $(CHECK_LANE_DEF) and $(CHECK_TOP_DEF)"

# netlists of both levels, with parasitics estimated from placement, and
# cell models from the kit's Liberty
# A level's DEF is not a prerequisite, so that these checks never start that
# level's own layout; the netlists are written afresh on every run instead.
# The Liberty reader leaves out the clock gate, whose model comes from models/.
CHECK_LANE_LIB ?= $(wildcard $(dir $(CHECK_LANE_LEF))qr_lane_slow.lib)

# $(call write_netlist,def,lefs,libs,netlist)
write_netlist = mkdir -p $(dir $(4)) && \
  NETLIST_LEFS="$(2)" NETLIST_LIBS="$(3)" NETLIST_DEF=$(1) NETLIST_FILE=$(4) NETLIST_SPEF=$(4:.v=.spef) \
  NETLIST_RC=$(ASAP7_DIR)/setRC.tcl openroad -exit -no_init -threads $(CHECK_THREADS) scripts/write_netlist.tcl \
  > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

$(CHECKS)/qr_lane.v $(CHECKS)/qr_lane.spef &: FORCE | check-inputs
	$(call write_netlist,$(CHECK_LANE_DEF),$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,fakeregfile_128x64),\
	  $(SS_CELL_LIBS) $(call macro_libs,fakeregfile_128x64),$(CHECKS)/qr_lane.v)

$(CHECKS)/bd_eval.v $(CHECKS)/bd_eval.spef &: FORCE | check-inputs
	@test -n "$(CHECK_LANE_LEF)" || { echo "FAIL checks: no abstract of qr_lane"; exit 1; }
	$(call write_netlist,$(CHECK_TOP_DEF),$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) \
	  $(call macro_lefs,fakeram7_256x256 fakeram7_256x32) $(CHECK_LANE_LEF),\
	  $(SS_CELL_LIBS) $(call macro_libs,fakeram7_256x256 fakeram7_256x32) $(CHECK_LANE_LIB),$(CHECKS)/bd_eval.v)

$(CHECKS)/cells.v: $(SS_CELL_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $@.log -p "$(foreach lib,$(SS_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# scan shift through every chain of each level
SCAN_MODELS = $(CHECKS)/cells.v $(wildcard models/*.v)

check-scan: $(CHECKS)/qr_lane.v $(CHECKS)/bd_eval.v $(CHECKS)/cells.v
	python3 scripts/scan_shift.py --netlist $(CHECKS)/qr_lane.v --models $(SCAN_MODELS) \
	  --top qr_lane --chains 8 --clock core_clk --reset core_rst_n \
	  --threads $(CHECK_THREADS) --work $(CHECKS)/scan_qr_lane
	python3 scripts/scan_shift.py --netlist $(CHECKS)/bd_eval.v --netlist $(CHECKS)/qr_lane.v --models $(SCAN_MODELS) \
	  --top bd_eval --chains 9 --clock core_clk --clock ring_clk --reset core_rst_n --reset ring_rst_n \
	  --threads $(CHECK_THREADS) --work $(CHECKS)/scan_bd_eval

# one chain of the lane cut in a copy of its netlist
check-scan-fails: $(CHECKS)/qr_lane.v $(CHECKS)/cells.v
	python3 tests/cases/cut_scan_chain.py $(CHECKS)/qr_lane.v $(CHECKS)/qr_lane_cut.v > $(CHECKS)/qr_lane_cut.txt
	python3 scripts/scan_shift.py --netlist $(CHECKS)/qr_lane_cut.v --models $(SCAN_MODELS) \
	  --top qr_lane --chains 8 --clock core_clk --reset core_rst_n \
	  --threads $(CHECK_THREADS) --work $(CHECKS)/scan_qr_lane_cut > $(CHECKS)/scan_cut.log; \
	  test $$? -eq 1 || { cat $(CHECKS)/scan_cut.log; echo "the scan check took a cut chain"; exit 1; }
	grep -q "^MISS qr_lane chain $$(cat $(CHECKS)/qr_lane_cut.txt): scan_out\[[0-9]\] never repeats" $(CHECKS)/scan_cut.log
	test $$(grep -c "^MISS.*never repeats" $(CHECKS)/scan_cut.log) -eq 1
	@echo "the scan check refuses the cut chain $$(cat $(CHECKS)/qr_lane_cut.txt)"

# SLVT share of each level and of the whole hierarchy
check-slvt: | check-inputs
	python3 scripts/vt_share.py $(CHECK_LANE_DEF) $(CHECK_TOP_DEF)

check-slvt-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/vt_share.py tests/cases/vt_share_bad.def > $(CHECKS)/slvt_fails.log; test $$? -eq 1
	grep -q "^MISS SLVT share: vt_share_bad: 4 SLVT, 3 LVT, 3 RVT of 10 cells, SLVT 40.0%" $(CHECKS)/slvt_fails.log
	@echo "the SLVT check refuses a level with 40% SLVT"

# static IR drop of both levels added per rail
CHECK_IR_REPORTS ?= build/signoff/qr_lane/report.json build/signoff/bd_eval/report.json

check-ir:
	python3 scripts/ir_levels.py $(CHECK_IR_REPORTS)

check-ir-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/ir_levels.py tests/cases/ir_lane_report.json tests/cases/ir_top_report.json \
	  > $(CHECKS)/ir_fails.log; test $$? -eq 1
	grep -q "^MISS IR drop across levels: VDD: qr_lane 1.200% + bd_eval 1.900% = 3.100%" $(CHECKS)/ir_fails.log
	python3 scripts/ir_levels.py tests/cases/ir_lane_report.json tests/cases/ir_top_no_drop_report.json \
	  > $(CHECKS)/ir_missing.log; test $$? -eq 2
	grep -q "no ir check" $(CHECKS)/ir_missing.log
	@echo "the IR check refuses a 3.1% rail and a report without drop figures"

# four-state simulation of bd_eval from an unknown start through both resets
CHECK_RTL ?= rtl

check-reset:
	tools/four_state_reset.sh $(CHECK_RTL) $(CHECKS)/reset

# the same on a copy of the RTL whose candidate queue level takes no reset
check-reset-fails:
	rm -rf $(CHECKS)/rtl_no_reset && mkdir -p $(CHECKS) && cp -r rtl $(CHECKS)/rtl_no_reset
	test "$$(grep -c "^      level <= '0;$$" $(CHECKS)/rtl_no_reset/dispatch_queue.sv)" -eq 1
	sed -i "/^      level <= '0;$$/d" $(CHECKS)/rtl_no_reset/dispatch_queue.sv
	tools/four_state_reset.sh $(CHECKS)/rtl_no_reset $(CHECKS)/reset_no_reset > $(CHECKS)/reset_fails.log; test $$? -eq 1
	grep -q "^UNKNOWN cand_ready" $(CHECKS)/reset_fails.log
	@echo "the reset check refuses an RTL copy without the queue level's reset"

# flat timing across both levels, SS then FF
# The final run takes each level's netlist and extracted parasitics from its
# sign-off run and fails without them. Until those exist, the estimate runs on
# the placed DEFs with parasitics estimated from placement and ideal clocks.
CHECK_TOP_OUT ?= build/signoff/bd_eval
CHECK_LANE_OUT ?= build/signoff/qr_lane
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_MACROS := fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
# The kit holds two releases of some views, so each group is named by the
# release that the flow's platform reads.
FLAT_LIB_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(FLAT_LIB_GROUPS),\
  $(ASAP7_NLDM)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) $(call macro_libs,$(FLAT_MACROS))

# $(call flat_timing,mode,corner,judged side,netlists,top spef,lane spef,lane sdc,lanes,log,edge spef)
# The layout flow's setting that leaves the test controls free must not reach
# a timing run, which holds them at their functional value.
flat_timing = env -u BD_SCAN_FREE -u LANE_SCAN_FREE FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_BOUNDARY=$(3) FLAT_NETLISTS="$(4)" \
  FLAT_TOP_SPEF="$(strip $(5))" FLAT_LANE_SPEF="$(strip $(6))" FLAT_LANE_SDC=$(strip $(7)) FLAT_LANES="$(strip $(8))" \
  FLAT_EDGE_SPEF="$(strip $(10))" FLAT_EDGE_PINS="$(patsubst %.spef,%.tsv,$(strip $(10)))" FLAT_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(FLAT_MACROS))" \
  FLAT_LIBS="$(call corner_libs,$(2))" FLAT_SDC=$(CHECK_TOP_SDC) \
  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/flat_timing.tcl > $(strip $(9)) 2>&1; status=$$?; \
  grep -E "^(ESTIMATE|MISS|PASS|FAIL|SS|FF|Error)" $(strip $(9)) | head -60; \
  test $$status -eq 0 && grep -q "^PASS flat timing" $(strip $(9))

# $(call flat_joined,top spef,lane spef,lanes,corner)
# Each net that crosses a lane's edge is joined from both levels' SPEF into one
# net, and the lanes' own nets are written under their flat names beside it,
# with a table of the lane pins and the top's net at each.
flat_joined = python3 scripts/lane_edge_spef.py --top $(strip $(1)) --lane $(strip $(2)) --lanes $(3) \
  --out $(CHECKS)/flat_edge_$(4).spef --lanes-out $(CHECKS)/flat_lanes_$(4).spef --pins-out $(CHECKS)/flat_edge_$(4).tsv

# The lanes' SPEF, four copies of the lane's, is removed once read.
check-flat:
	@mkdir -p $(CHECKS)
	$(call flat_joined,$(CHECK_TOP_OUT)/parasitics/SS.spef,$(CHECK_LANE_OUT)/parasitics/SS.spef,$(FLAT_LANES),SS)
	$(call flat_timing,final,SS,max,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_LANE_OUT)/layout/final.v,\
	  $(CHECK_TOP_OUT)/parasitics/SS.spef,$(CHECKS)/flat_lanes_SS.spef,$(CHECK_LANE_SDC),\
	  $(FLAT_LANES),$(CHECKS)/flat_ss.log,$(CHECKS)/flat_edge_SS.spef); status=$$?; \
	  rm -f $(CHECKS)/flat_lanes_SS.spef; exit $$status
	$(call flat_joined,$(CHECK_TOP_OUT)/parasitics/FF.spef,$(CHECK_LANE_OUT)/parasitics/FF.spef,$(FLAT_LANES),FF)
	$(call flat_timing,final,FF,min,$(CHECK_TOP_OUT)/layout/final.v $(CHECK_LANE_OUT)/layout/final.v,\
	  $(CHECK_TOP_OUT)/parasitics/FF.spef,$(CHECKS)/flat_lanes_FF.spef,$(CHECK_LANE_SDC),\
	  $(FLAT_LANES),$(CHECKS)/flat_ff.log,$(CHECKS)/flat_edge_FF.spef); status=$$?; \
	  rm -f $(CHECKS)/flat_lanes_FF.spef; exit $$status

check-flat-estimate: $(CHECKS)/qr_lane.v $(CHECKS)/bd_eval.v
	$(call flat_timing,estimate,SS,max,$(CHECKS)/bd_eval.v $(CHECKS)/qr_lane.v,\
	  $(CHECKS)/bd_eval.spef,$(CHECKS)/qr_lane.spef,$(CHECK_LANE_SDC),$(FLAT_LANES),$(CHECKS)/flat_estimate_ss.log)
	$(call flat_timing,estimate,FF,min,$(CHECKS)/bd_eval.v $(CHECKS)/qr_lane.v,\
	  $(CHECKS)/bd_eval.spef,$(CHECKS)/qr_lane.spef,$(CHECK_LANE_SDC),$(FLAT_LANES),$(CHECKS)/flat_estimate_ff.log)

# The final run must refuse to start without parasitics, and the estimate
# must find every input path of lane 0 over a copy of the lane budgets cut to
# 10 ps, less than a register's own clock-to-output time.
check-flat-fails: $(CHECKS)/qr_lane.v $(CHECKS)/bd_eval.v check-flat-cut
	$(call flat_timing,final,SS,max,$(CHECKS)/bd_eval.v $(CHECKS)/qr_lane.v,,$(CHECKS)/qr_lane.spef,\
	  $(CHECK_LANE_SDC),$(FLAT_LANES),$(CHECKS)/flat_no_spef.log); test $$? -ne 0
	grep -q "final flat timing needs the joined SPEF" $(CHECKS)/flat_no_spef.log
	$(call flat_timing,estimate,SS,max,$(CHECKS)/bd_eval.v $(CHECKS)/qr_lane.v,\
	  $(CHECKS)/bd_eval.spef,$(CHECKS)/qr_lane.spef,tests/cases/qr_lane_tight_budgets.sdc,u_lane0,\
	  $(CHECKS)/flat_tight.log); test $$? -ne 0
	test $$(grep -c "^MISS flat timing: SS setup u_lane0/\(ld_valid\|ld_last\|ld_data\[[0-9]*\]\|res_ready\): top side" \
	  $(CHECKS)/flat_tight.log) -eq 131
	@echo "the flat timing check refuses a final run without parasitics and budgets cut to 10 ps"

# A top and one lane of a few cells whose top SPEF lacks the result net that
# leaves the lane, so the lane's result buffer drives a net without wires. It
# needs no layout and runs in CI.
check-flat-cut:
	@mkdir -p $(CHECKS)
	$(call flat_joined,tests/cases/flat_edge_cut_top.spef,tests/cases/flat_edge_lane.spef,u_lane0,cut)
	$(call flat_timing,final,FF,min,tests/cases/flat_edge_top.v tests/cases/flat_edge_lane.v,\
	  tests/cases/flat_edge_cut_top.spef,$(CHECKS)/flat_lanes_cut.spef,$(CHECK_LANE_SDC),u_lane0,\
	  $(CHECKS)/flat_cut.log,$(CHECKS)/flat_edge_cut.spef); test $$? -ne 0
	grep -q "^FF parasitics: 1 drivers unannotated, 0 partially annotated" $(CHECKS)/flat_cut.log
	grep -q "^MISS flat timing: FF driver u_lane0/result_buffer/Y has no extracted wires" $(CHECKS)/flat_cut.log
	grep -q "^FAIL flat timing FF: 1 drivers without extracted wires" $(CHECKS)/flat_cut.log
	@echo "the flat timing check refuses a lane result net cut from the top's SPEF"

# load latency and reflector loop, measured by a probe around the testbench's
# workload run
CHECK_DESIGN ?= design.json

check-latency:
	python3 scripts/latency_figures.py --design $(CHECK_DESIGN) --probe scripts/latency_probe.sv \
	  --work $(CHECKS)/latency --threads $(CHECK_THREADS)

check-latency-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/latency_figures.py --log tests/cases/workload_latency_bad.txt > $(CHECKS)/latency_fails.log; test $$? -eq 1
	grep -q "^MISS latency figures: load_latency_cycles: 8 cycles" $(CHECKS)/latency_fails.log
	grep -q "^MISS latency figures: reflector_loop_cycles: 26 cycles" $(CHECKS)/latency_fails.log
	@echo "the latency check refuses a run with 8 load cycles and a 26-cycle loop"

# raw resets into the other clock's registers, on the sign-off run's netlist
# and SS parasitics
# Only the tops with the ring's power-up mend have such a register, and the
# check fails where the mend's synchronizer is not among the paths.
BOUND_REGISTERS ?= u_ring.u_regs.u_ring_reset_sync.meta*

# $(call reset_bound,sdc,output folder)
reset_bound = mkdir -p $(2) && test -n "$(CHECK_LANE_LIB)" || { echo "FAIL reset bound: no lane view"; exit 2; }; \
  env -u BD_SCAN_FREE -u LANE_SCAN_FREE BOUND_OUT=$(2) BOUND_REGISTERS='$(BOUND_REGISTERS)' \
  BOUND_LIBS="$(call corner_libs,SS) $(CHECK_LANE_LIB)" BOUND_NETLIST=$(CHECK_TOP_OUT)/layout/final.v \
  BOUND_SPEF=$(CHECK_TOP_OUT)/parasitics/SS.spef BOUND_SDC=$(1) \
  sta -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/reset_bound.tcl > $(2)/run.log 2>&1

check-reset-bound:
	@$(call reset_bound,$(CHECK_TOP_SDC),$(CHECKS)/reset_bound); status=$$?; \
	grep "reset bound" $(CHECKS)/reset_bound/run.log || tail -5 $(CHECKS)/reset_bound/run.log; exit $$status

# The check must refuse the constraints without the core period bound, which
# leave the synchronizer at the ring reset's own 4,000 ps.
RESET_BOUND_CASES := $(CHECKS)/reset_bound_cases

check-reset-bound-fails:
	@mkdir -p $(RESET_BOUND_CASES)
	sed '/-from \[get_ports ring_rst_n\] -to \[get_clocks core_clk\]/d' $(CHECK_TOP_SDC) > $(RESET_BOUND_CASES)/unbounded.sdc
	! cmp -s $(CHECK_TOP_SDC) $(RESET_BOUND_CASES)/unbounded.sdc
	@$(call reset_bound,$(RESET_BOUND_CASES)/unbounded.sdc,$(RESET_BOUND_CASES)); test $$? -eq 1
	grep "^MISS reset bound: ring_rst_n to u_ring.u_regs.u_ring_reset_sync.meta.*bound 4000.0 ps.*above one period" \
	  $(RESET_BOUND_CASES)/run.log
	@echo "the reset bound check refuses the ring reset's 4,000 ps on the hold's synchronizer"

# both delivered parts
.PHONY: reset-bound reset-bound-fails
RESET_BOUND_1100 := CHECKS=build/checks_1100_eco CHECK_TOP_OUT=build/signoff/bd_eval_1100_eco \
  CHECK_TOP_SDC=constraints/bd_eval_1100_func.sdc BD_LANE_VIEWS=build/bd_eval_1100/lane_views
RESET_BOUND_1000 := CHECKS=build/checks_eco CHECK_TOP_OUT=build/signoff/bd_eval_eco

reset-bound:
	$(MAKE) --no-print-directory check-reset-bound $(RESET_BOUND_1000)
	$(MAKE) --no-print-directory check-reset-bound $(RESET_BOUND_1100)

reset-bound-fails:
	$(MAKE) --no-print-directory check-reset-bound-fails $(RESET_BOUND_1000)
	$(MAKE) --no-print-directory check-reset-bound-fails $(RESET_BOUND_1100)

# clock tree of the routed top, SS then FF, one corner a session
# Both corners run even when the first misses, so one run shows both tables.
# Without CLOCK_SPEF each session extracts the routed DEF itself.
CLOCK_OUT ?= $(CHECKS)/clock
CLOCK_THREADS ?= 4
CLOCK_DEF ?= build/bd_eval/final.def
CLOCK_SPEF ?=
CLOCK_SS_TARGETS ?= CLOCK_SKEW_MAX_PS=60 CLOCK_INSERTION_MIN_PS=540 CLOCK_INSERTION_MAX_PS=660 \
  CLOCK_RING_SKEW_MAX_PS=60 CLOCK_RING_INSERTION_MIN_PS=0 CLOCK_RING_INSERTION_MAX_PS=660
CLOCK_FF_TARGETS ?= CLOCK_SKEW_MAX_PS=30 CLOCK_INSERTION_MIN_PS=300 CLOCK_INSERTION_MAX_PS=360 \
  CLOCK_RING_SKEW_MAX_PS=30 CLOCK_RING_INSERTION_MIN_PS=0 CLOCK_RING_INSERTION_MAX_PS=360

# $(call clock_report,corner,lane view,targets,lanes,spef,log)
clock_report = mkdir -p $(CLOCK_OUT) && rm -f $(patsubst %.log,%.txt,$(strip $(6))) && \
  env -u BD_SCAN_FREE -u LANE_SCAN_FREE CLOCK_CORNER=$(1) CLOCK_DEF=$(CLOCK_DEF) \
  CLOCK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,fakeram7_256x256 fakeram7_256x32) $(CHECK_LANE_LEF)" \
  CLOCK_LIBS="$(call corner_libs,$(1)) $(dir $(CHECK_LANE_LEF))qr_lane_$(2).lib" \
  CLOCK_LANE_LIB=$(dir $(CHECK_LANE_LEF))qr_lane_$(2).lib CLOCK_SDC=$(CHECK_TOP_SDC) \
  CLOCK_SPEF="$(strip $(5))" CLOCK_RC_RULES=$(ASAP7_DIR)/rcx_patterns.rules CLOCK_SPEF_OUT=$(CLOCK_OUT)/bd_eval_$(1).spef \
  CLOCK_LANES="$(strip $(4))" CLOCK_PORTS="chest_* cand_* rate_*" CLOCK_RING_PORTS="ring_in_* ring_out_*" $(3) \
  CLOCK_TABLE=$(patsubst %.log,%.txt,$(strip $(6))) openroad -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_report.tcl \
  > $(strip $(6)) 2>&1

# $(call clock_check,corner,lane view,targets,log)
clock_check = $(call clock_report,$(1),$(2),$(3),$(FLAT_LANES),$(CLOCK_SPEF),$(4)); status=$$?; \
  cat $(patsubst %.log,%.txt,$(4)) 2>/dev/null; grep -q "^\(PASS\|FAIL\) clock tree" $(patsubst %.log,%.txt,$(4)) || tail -20 $(4); \
  test $$status -eq 0 && grep -q "^PASS clock tree $(1)" $(patsubst %.log,%.txt,$(4))

check-clock:
	@test -n "$(CHECK_LANE_LEF)" || { echo "FAIL clock tree: no abstract of qr_lane"; exit 1; }
	@$(call clock_check,SS,slow,$(CLOCK_SS_TARGETS),$(CLOCK_OUT)/clock_ss.log); slow=$$?; \
	  $(call clock_check,FF,fast,$(CLOCK_FF_TARGETS),$(CLOCK_OUT)/clock_ff.log); fast=$$?; \
	  test $$slow -eq 0 -a $$fast -eq 0

# The report must refuse a 5 ps skew target with insertion held to 100 ps, a
# lane that the clock never reaches, and a SPEF that does not belong to the
# layout.
CLOCK_TIGHT_TARGETS = CLOCK_SKEW_MAX_PS=5 CLOCK_INSERTION_MIN_PS=0 CLOCK_INSERTION_MAX_PS=100 \
  CLOCK_RING_SKEW_MAX_PS=60 CLOCK_RING_INSERTION_MIN_PS=0 CLOCK_RING_INSERTION_MAX_PS=100

check-clock-fails:
	@test -n "$(CHECK_LANE_LEF)" || { echo "FAIL clock tree: no abstract of qr_lane"; exit 1; }
	$(call clock_report,SS,slow,$(CLOCK_TIGHT_TARGETS),$(FLAT_LANES),,$(CLOCK_OUT)/clock_tight.log); test $$? -eq 1
	grep -q "^MISS clock tree: SS core_clk all sinks: skew [0-9.]* ps over 5.0 ps" $(CLOCK_OUT)/clock_tight.txt
	grep -q "^MISS clock tree: SS core_clk ungated: latest arrival [0-9.]* ps after 100.0 ps" $(CLOCK_OUT)/clock_tight.txt
	grep -q "^MISS clock tree: SS core_clk u_lane0 registers: latest arrival [0-9.]* ps after 100.0 ps" $(CLOCK_OUT)/clock_tight.txt
	grep -q "^MISS clock tree: SS ring_clk ungated: latest arrival [0-9.]* ps after 100.0 ps" $(CLOCK_OUT)/clock_tight.txt
	$(call clock_report,SS,slow,$(CLOCK_SS_TARGETS),$(FLAT_LANES) u_lane4,,$(CLOCK_OUT)/clock_no_lane.log); test $$? -eq 2
	grep -q "^FAIL clock tree SS: group u_lane4 is empty" $(CLOCK_OUT)/clock_no_lane.txt
	$(call clock_report,SS,slow,$(CLOCK_SS_TARGETS),$(FLAT_LANES),tests/cases/bd_eval_foreign.spef,\
	  $(CLOCK_OUT)/clock_foreign.log); test $$? -eq 2
	grep -q "^FAIL clock tree SS: [0-9]* of [0-9]* core_clk nets have no wire capacitance" $(CLOCK_OUT)/clock_foreign.txt
	@echo "the clock report refuses a 5 ps skew target, a 100 ps insertion bound, a lane that core_clk never reaches and a foreign SPEF"

# clock tree of a new top against release 1.3's
# Every item that the new tables miss must be one that release 1.3 missed too,
# by no larger a figure. The tables come from check-clock, which this target
# does not run.
CLOCK_REFERENCE ?= runs/clock_release_1_3.txt

check-clock-against:
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE) --tables $(CLOCK_OUT)/clock_ss.txt $(CLOCK_OUT)/clock_ff.txt

# release 1.3's MISS and all-sinks lines, taken again from its tables
CLOCK_REFERENCE_OUT ?= build/checks_eco/clock
CLOCK_REFERENCE_RUN ?= make signoff at a2ebb21, make checks-eco

clock-reference:
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE_OUT)/clock_ss.txt $(CLOCK_REFERENCE_OUT)/clock_ff.txt \
	  --excerpt $(CLOCK_REFERENCE) --note "release 1.3 clock tree, $(CLOCK_REFERENCE_RUN)"

# Copies of release 1.3's tables are broken three ways: the SS all-sinks skew
# 0.1 ps larger, a skew miss on the cand_* port registers, which release 1.3
# met, and the core_clk targets line left out. The unbroken copies must pass
# first, so that each refusal comes from its break alone.
CLOCK_CASES := $(CHECKS)/clock_against

check-clock-against-fails:
	@mkdir -p $(CLOCK_CASES)
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE) \
	  --tables tests/cases/clock_release_ss.txt tests/cases/clock_release_ff.txt > $(CLOCK_CASES)/same.log \
	  || { cat $(CLOCK_CASES)/same.log; echo "release 1.3's tables do not pass against their own excerpt"; exit 1; }
	sed -e 's/^\(  all sinks  *6002 .*\)79\.5  $$/\179.6  /' -e 's/all sinks: skew 79\.5 ps/all sinks: skew 79.6 ps/' \
	  tests/cases/clock_release_ss.txt > $(CLOCK_CASES)/wider_ss.txt
	test $$(grep -c "79\.6" $(CLOCK_CASES)/wider_ss.txt) -eq 2
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE) \
	  --tables $(CLOCK_CASES)/wider_ss.txt tests/cases/clock_release_ff.txt > $(CLOCK_CASES)/wider.log; test $$? -eq 1
	grep -q "^WORSE clock against release: SS core_clk all sinks skew: 79.6 ps, reference 79.5 ps$$" $(CLOCK_CASES)/wider.log
	sed -e 's/^\(  port registers cand_\* *34 *\)600\.4\(.*\)32\.5  $$/\1571.8\261.0  /' \
	  -e '/^MISS clock tree: SS core_clk all sinks:/a MISS clock tree: SS core_clk port registers cand_*: skew 61.0 ps over 60.0 ps' \
	  -e 's/^\(  targets: skew 60.0 ps, insertion 540.0 to 660.0 ps,\) 2 misses$$/\1 3 misses/' \
	  -e 's/^FAIL clock tree SS: 2 misses$$/FAIL clock tree SS: 3 misses/' \
	  tests/cases/clock_release_ss.txt > $(CLOCK_CASES)/cand_ss.txt
	test $$(grep -c "61\.0\|3 misses" $(CLOCK_CASES)/cand_ss.txt) -eq 4
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE) \
	  --tables $(CLOCK_CASES)/cand_ss.txt tests/cases/clock_release_ff.txt > $(CLOCK_CASES)/cand.log; test $$? -eq 1
	grep -q "^WORSE clock against release: SS core_clk port registers cand_\* skew: 61.0 ps .*met in the reference$$" \
	  $(CLOCK_CASES)/cand.log
	sed '0,/^  targets:/{/^  targets:/d}' tests/cases/clock_release_ss.txt > $(CLOCK_CASES)/no_targets_ss.txt
	test $$(grep -c "^  targets:" $(CLOCK_CASES)/no_targets_ss.txt) -eq 1
	python3 scripts/clock_compare.py --reference $(CLOCK_REFERENCE) \
	  --tables $(CLOCK_CASES)/no_targets_ss.txt tests/cases/clock_release_ff.txt > $(CLOCK_CASES)/no_targets.log; test $$? -eq 2
	grep -q "^FAIL clock against release: cannot compare: .*core_clk has no 'targets:' line" $(CLOCK_CASES)/no_targets.log
	@echo "the clock comparison refuses an all-sinks skew of 79.6 ps, a cand_* skew miss that release 1.3 met and a table without its targets"

# feed points of the top's sign-off run against the bump plan of its layout
CHECK_SIGNOFF ?= signoff/bd_eval.toml

check-sources:
	python3 scripts/power_sources.py --def $(CHECK_TOP_DEF) --check $(CHECK_SIGNOFF)

# The check must refuse the first layout's bump plan, whose first VDD bump stood at 25 um.
check-sources-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/power_sources.py --settings tests/cases/bd_eval_bad_bumps.mk --def $(CHECK_TOP_DEF) \
	  --check $(CHECK_SIGNOFF) > $(CHECKS)/sources_fails.log; test $$? -eq 1
	grep -q "^FAIL power sources: the \[power\] table of $(CHECK_SIGNOFF) differs" $(CHECKS)/sources_fails.log
	@echo "the feed point check refuses a configuration that does not match the bump plan"

# hold buffers of the top, with the lane's count for the record
CHECK_HOLD_LIMIT ?= 1500

check-hold-buffers: | check-inputs
	python3 scripts/hold_buffers.py --top-def $(CHECK_TOP_DEF) --lane-def $(CHECK_LANE_DEF) --limit $(CHECK_HOLD_LIMIT)

# a top of three hold buffers against a limit of 2, and the same DEF cut off
# inside its COMPONENTS section
check-hold-buffers-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/hold_buffers.py --top-def tests/cases/hold_buffers_over.def --limit 2 > $(CHECKS)/hold_fails.log; test $$? -eq 1
	grep -q "^MISS hold buffers: bd_eval 3 over 2$$" $(CHECKS)/hold_fails.log
	head -n 12 tests/cases/hold_buffers_over.def > $(CHECKS)/hold_buffers_cut.def
	python3 scripts/hold_buffers.py --top-def $(CHECKS)/hold_buffers_cut.def > $(CHECKS)/hold_cut.log; test $$? -eq 2
	grep -q "^FAIL hold buffers: cannot count: .*cut short" $(CHECKS)/hold_cut.log
	@echo "the hold buffer check refuses three hold buffers against a limit of 2 and a DEF cut short"

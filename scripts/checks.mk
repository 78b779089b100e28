# The project's own checks of targets that the sign-off command does not measure (make include)
#
# Each check target fails on a miss and on anything it cannot read or run. Each
# has a twin ending in -fails that runs the check on a broken input and passes
# only when the check refuses it with the expected miss.

CHECKS := build/checks
CHECK_THREADS ?= 3

# latest saved stage of each level
CHECK_LANE_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,build/qr_lane/$(stage).def)))
CHECK_TOP_DEF ?= $(firstword $(wildcard $(foreach stage,final route cts place,build/bd_eval/$(stage).def)))
CHECK_LANE_LEF ?= $(firstword $(wildcard build/bd_eval/lane_views/qr_lane.lef build/qr_lane/final.lef))

.PHONY: check-inputs checks checks-fail check-scan check-scan-fails check-slvt check-slvt-fails check-ir check-ir-fails \
  check-reset check-reset-fails

checks: check-scan check-reset check-slvt check-ir
checks-fail: check-scan-fails check-reset-fails check-slvt-fails check-ir-fails

check-inputs:
	@test -n "$(CHECK_LANE_DEF)" || { echo "FAIL checks: no DEF of qr_lane under build/qr_lane"; exit 1; }
	@test -n "$(CHECK_TOP_DEF)" || { echo "FAIL checks: no DEF of bd_eval under build/bd_eval"; exit 1; }
	@echo "checks on $(CHECK_LANE_DEF) and $(CHECK_TOP_DEF)"

# netlists of both levels and cell models from the kit's Liberty
# A level's DEF is not a prerequisite, so that these checks never start that
# level's own layout; the netlists are written afresh on every run instead.
# The Liberty reader leaves out the clock gate, whose model comes from models/.
$(CHECKS)/qr_lane.v: FORCE | check-inputs
	@mkdir -p $(@D)
	NETLIST_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,fakeregfile_128x64)" \
	NETLIST_DEF=$(CHECK_LANE_DEF) NETLIST_FILE=$@ \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

$(CHECKS)/bd_eval.v: FORCE | check-inputs
	@mkdir -p $(@D)
	@test -n "$(CHECK_LANE_LEF)" || { echo "FAIL checks: no abstract of qr_lane"; exit 1; }
	NETLIST_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,fakeram7_256x256 fakeram7_256x32) $(CHECK_LANE_LEF)" \
	NETLIST_DEF=$(CHECK_TOP_DEF) NETLIST_FILE=$@ \
	  openroad -exit -no_init -threads $(CHECK_THREADS) scripts/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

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
check-reset:
	tools/four_state_reset.sh rtl $(CHECKS)/reset

# the same on a copy of the RTL whose candidate queue level takes no reset
check-reset-fails:
	rm -rf $(CHECKS)/rtl_no_reset && mkdir -p $(CHECKS) && cp -r rtl $(CHECKS)/rtl_no_reset
	test "$$(grep -c "^      level <= '0;$$" $(CHECKS)/rtl_no_reset/dispatch_queue.sv)" -eq 1
	sed -i "/^      level <= '0;$$/d" $(CHECKS)/rtl_no_reset/dispatch_queue.sv
	tools/four_state_reset.sh $(CHECKS)/rtl_no_reset $(CHECKS)/reset_no_reset > $(CHECKS)/reset_fails.log; test $$? -eq 1
	grep -q "^UNKNOWN cand_ready" $(CHECKS)/reset_fails.log
	@echo "the reset check refuses an RTL copy without the queue level's reset"

# Spare cells of the 1.1 GHz levels: the files of their step, their list and their check (make include)

SPARE_FILES := flow/spares/insert.tcl flow/spares/group.txt flow/spares/field.txt
SPARE_LEVELS := build/qr_lane_1100 build/bd_eval_1100

.PHONY: spares-1100 spares-check-1100 spares-fails spares-slack-1100

# spare list of each 1.1 GHz level, from its final DEF, with the nearest clock
# leaves of every spare flop beside it in spare_leaves.csv
spares-1100: $(addsuffix /spares.csv,$(SPARE_LEVELS))

$(addsuffix /spares.csv,$(SPARE_LEVELS)): %/spares.csv: %/final.def scripts/spare_list.py
	python3 scripts/spare_list.py $< --lef $(ASAP7_CELL_LEFS) --output $@ --leaves $*/spare_leaves.csv

# every group whole, inputs tied, outputs open and tie nets clean, and every
# cell and control register within its reach, by the level's own settings
# The bill is the repeated code ECO's, which every listed field must find
# among the unused spares within reach of its nearest register.
SPARE_BILL := and2=31,ao222=5,ao21=5,nand3=3,and3=1,or2=1,inv=5
SPARE_CHECK_FILES = python3 scripts/spare_check.py --lef $(ASAP7_CELL_LEFS) --group flow/spares/group.txt \
  --field-group flow/spares/field.txt
SPARE_CHECK = $(SPARE_CHECK_FILES) --bill $(SPARE_BILL)

spares-check-1100:
	@status=0; for level in $(SPARE_LEVELS); do \
	  $(SPARE_CHECK) $$level/final.def --settings flow/$$(basename $$level)/config.mk || status=1; \
	done; exit $$status

# Control registers whose output slack at SS is under a two-gate change's cost
# at their distance to the nearest AND3 and AO21, from a level's sign-off run:
# make spares-slack-1100 SPARE_RUN=build/signoff/bd_eval_1100 SPARE_LEVEL=bd_eval_1100
# The top reads the lane's slow view of the layout it was built on.
SPARE_RUN ?= build/signoff/qr_lane_1100
SPARE_LEVEL ?= qr_lane_1100
SPARE_SLACK_OUT ?= $(CHECKS)/spare_slack_$(SPARE_LEVEL)
SPARE_LANE_VIEWS ?= build/bd_eval_1100/lane_views

spare_slack_lefs = $(if $(filter bd_eval%,$(1)),$(call macro_lefs,$(BD_SRAMS)) $(SPARE_LANE_VIEWS)/qr_lane.lef,\
  $(call macro_lefs,$(LANE_MACROS)))
spare_slack_libs = $(if $(filter bd_eval%,$(1)),$(call macro_libs,$(BD_SRAMS)) $(SPARE_LANE_VIEWS)/qr_lane_slow.lib,\
  $(call macro_libs,$(LANE_MACROS)))

# $(call spare_slack,sign-off run folder,level,output folder)
spare_slack = mkdir -p $(3) && SLACK_LEFS="$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call spare_slack_lefs,$(2))" \
  SLACK_LIBS="$(SS_CELL_LIBS) $(call spare_slack_libs,$(2))" SLACK_DEF=$(1)/layout/final.def \
  SLACK_SPEF=$(1)/parasitics/SS.spef SLACK_SDC=constraints/$(2)_func.sdc SLACK_SETTINGS=flow/$(2)/config.mk \
  SLACK_TABLE=$(3)/short.tsv openroad -exit -no_init -threads $(CHECK_THREADS) scripts/spare_slack.tcl > $(3)/slack.log 2>&1

spares-slack-1100:
	@$(call spare_slack,$(SPARE_RUN),$(SPARE_LEVEL),$(SPARE_SLACK_OUT)); status=$$?; tail -1 $(SPARE_SLACK_OUT)/slack.log; \
	  exit $$status

# The check must pass the whole groups of the cases and refuse the same groups
# with a spare resized, one removed, a hold buffer on a tie net and an output
# wired into the logic, with a gate and a control register out of reach, with
# a field group short of two cells, and a field short of the level's bill; the
# list must give the spare flop's nearest gated and ungated leaves and refuse a
# level without spares and a DEF cut short; the slack report must refuse a
# missing SPEF.
SPARE_CASES = $(CHECKS)/spares
SPARE_CASE_BILL := and2=10,ao222=3,ao21=2,nand3=1,and3=1,or2=1,inv=3
SPARE_CASE_CHECK = $(SPARE_CHECK_FILES) --bill $(SPARE_CASE_BILL) --settings tests/cases/spares_settings.mk

spares-fails:
	@mkdir -p $(SPARE_CASES)
	$(SPARE_CASE_CHECK) tests/cases/spares_whole.def
	$(SPARE_CASE_CHECK) tests/cases/spares_broken.def > $(SPARE_CASES)/broken.log; test $$? -eq 1
	grep -q "^MISS spares: spare_case: spare_g0_and2_1 is AND2x4_ASAP7_75t_SL, not AND2x2_ASAP7_75t_SL$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: spare_g0_or2_0 is missing$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: tie net spare_g0_lo also reaches hold1/A$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: spare_g0_nand2_0/Y is an output on logic_b, not open$$" $(SPARE_CASES)/broken.log
	grep -q "^MISS spares: spare_case: field u_field.data\* is short of 1 or2 within 30 um of its nearest register$$" \
	  $(SPARE_CASES)/broken.log
	test $$(grep -c "^MISS" $(SPARE_CASES)/broken.log) -eq 5
	$(SPARE_CASE_CHECK) tests/cases/spares_far.def > $(SPARE_CASES)/far.log; test $$? -eq 1
	grep -q "^MISS spares: spare_case: u_far stands 59.7 um from the AND3 and AO21 of group 0, beyond the reach of 30 um$$" \
	  $(SPARE_CASES)/far.log
	grep -q "^MISS spares: spare_case: control register u_ctrl.far_reg stands 24.2 um from the AND3 and AO21 of group 0, beyond the control reach of 20 um$$" \
	  $(SPARE_CASES)/far.log
	test $$(grep -c "^MISS" $(SPARE_CASES)/far.log) -eq 2
	$(SPARE_CASE_CHECK) tests/cases/spares_field_broken.def > $(SPARE_CASES)/field_broken.log; test $$? -eq 1
	grep -q "^MISS spares: spare_case: spare_g1_and2_7 is missing$$" $(SPARE_CASES)/field_broken.log
	grep -q "^MISS spares: spare_case: spare_g1_ao21_0 is missing$$" $(SPARE_CASES)/field_broken.log
	grep -q "^MISS spares: spare_case: field u_field.data\* is short of 1 and2, 1 ao21 within 30 um of its nearest register$$" \
	  $(SPARE_CASES)/field_broken.log
	test $$(grep -c "^MISS" $(SPARE_CASES)/field_broken.log) -eq 3
	$(SPARE_CHECK) --settings tests/cases/spares_settings.mk tests/cases/spares_whole.def > $(SPARE_CASES)/short.log; \
	  test $$? -eq 1
	grep -q "^MISS spares: spare_case: field u_field.data\* is short of 21 and2, 2 ao222, 3 ao21, 2 nand3, 2 inv within 30 um of its nearest register$$" \
	  $(SPARE_CASES)/short.log
	test $$(grep -c "^MISS" $(SPARE_CASES)/short.log) -eq 1
	python3 scripts/spare_list.py tests/cases/spares_whole.def --lef $(ASAP7_CELL_LEFS) --leaves $(SPARE_CASES)/leaves.csv
	grep -qx "spare_g0_dff_0,clk,clk_ungated,17.7" $(SPARE_CASES)/leaves.csv
	grep -qx "spare_g0_dff_0,u_field.u_gate.u_icg,clk_field,9.7" $(SPARE_CASES)/leaves.csv
	python3 scripts/spare_list.py tests/cases/spares_none.def --lef $(ASAP7_CELL_LEFS) > $(SPARE_CASES)/none.log; test $$? -eq 1
	grep -q "^FAIL spare list: .* has no spare cells$$" $(SPARE_CASES)/none.log
	head -n 20 tests/cases/spares_whole.def > $(SPARE_CASES)/cut.def
	python3 scripts/spare_list.py $(SPARE_CASES)/cut.def --lef $(ASAP7_CELL_LEFS) > $(SPARE_CASES)/cut.log; test $$? -eq 2
	grep -q "^FAIL spare list: cannot read: .*cut short" $(SPARE_CASES)/cut.log
	$(call spare_slack,$(SPARE_CASES)/no_run,qr_lane_1100,$(SPARE_CASES)/slack); test $$? -eq 2
	grep -q "^FAIL spare slack: cannot read $(SPARE_CASES)/no_run/layout/final.def$$" $(SPARE_CASES)/slack/slack.log
	@echo "the spare check refuses a resized, a removed and a wired spare, a hold buffer on a tie net, a cell beyond the reach, a control register beyond the control reach, a broken field group and a field short of its bill; the spare list finds the nearest leaves and refuses a level without spares and a DEF cut short; the slack report refuses a missing input"

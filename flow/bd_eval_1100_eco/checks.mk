# the project's checks on the ECO'd 1.1 GHz hierarchy: the 1.1 GHz lane beside
# the top with the rate floor, its sign-off runs, constraints and function, then
# its clock tree against release 1.3's and the raw resets' bounds (make include)
.PHONY: checks-1100-eco
checks-1100-eco: $(FLOOR_SRC)/sources.ok
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS=build/checks_1100_eco BD_LANE_VIEWS=build/bd_eval_1100/lane_views \
	  CHECK_LANE_DEF=build/qr_lane_1100/final.def CHECK_TOP_DEF=$(FLOOR_BUILD)/final.def CLOCK_DEF=$(FLOOR_BUILD)/final.def \
	  CHECK_LANE_OUT=build/signoff/qr_lane_1100 CHECK_TOP_OUT=build/signoff/bd_eval_1100_eco \
	  CHECK_LANE_SDC=constraints/qr_lane_1100_func.sdc CHECK_TOP_SDC=constraints/bd_eval_1100_func.sdc \
	  CHECK_IR_REPORTS="build/signoff/qr_lane_1100/report.json build/signoff/bd_eval_1100_eco/report.json" \
	  CHECK_RTL=$(FLOOR_SRC)/rtl CHECK_DESIGN=designs/bd_eval_1100_eco.json CHECK_SIGNOFF=signoff/bd_eval_1100_eco.toml \
	  || status=1; \
	$(MAKE) --no-print-directory check-clock-against CHECKS=build/checks_1100_eco || status=1; \
	$(MAKE) --no-print-directory check-reset-bound $(RESET_BOUND_1100) || status=1; \
	exit $$status

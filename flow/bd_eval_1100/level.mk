# bd_eval, 1.1 GHz speed grade: release 1.3's function on the 1.0 GHz top's outline and pins, with the 1.1 GHz lane
# (make include)

BD_1100_BUILD := build/bd_eval_1100
# The sources are release 1.3's function: a copy with the repeated code's
# patches alone. The ring's power-up mend, which the 1.0 GHz ECO copy also
# holds, reaches this part in metal, after the rate floor.
# Synthesis times the lane by its slow view, so a new lane layout synthesizes
# the top again (the lane with spares came out with other arcs).
BD_1100_SRC := build/top_1100_src
BD_1100_PATCHES := eco/rtl.patch eco/tb.patch eco/bench_data.patch
BD_1100_SOURCES = $(patsubst rtl/%,$(BD_1100_SRC)/rtl/%,$(BD_SOURCES))

$(BD_1100_SRC)/sources.ok: $(sort $(wildcard rtl/*.sv) $(shell find tb tests/cases -type f 2>/dev/null)) $(BD_1100_PATCHES)
	rm -rf $(BD_1100_SRC) && mkdir -p $(BD_1100_SRC)/tests
	cp -r rtl tb $(BD_1100_SRC)/ && cp -r tests/cases $(BD_1100_SRC)/tests/
	$(foreach patch,$(BD_1100_PATCHES),patch -p1 -s -d $(BD_1100_SRC) < $(patch) &&) true
	touch $@
BD_1100_VARS = BD_BUILD=$(BD_1100_BUILD) BD_CONFIG=flow/bd_eval_1100/config.mk \
  BD_CONFIGS="flow/bd_eval/config.mk flow/bd_eval_1100/config.mk" \
  BD_SDC=$(abspath constraints/bd_eval_1100_func.sdc) BD_SHIFT_SDC=$(abspath constraints/bd_eval_1100_shift.sdc) \
  BD_SIGNOFF=signoff/bd_eval_1100.toml BD_SOURCES="$(BD_1100_SOURCES)" \
  BD_LANE_ODB=build/qr_lane_1100/final.odb BD_LANE_DEF=build/qr_lane_1100/final.def \
  BD_LANE_SDC=$(abspath constraints/qr_lane_1100_func.sdc) BD_LANE_GDS=build/qr_lane_1100/final.gds \
  BD_ROUTE_IMAGE=doc/images/top_1100_routed.png BD_SPARE_FILES="$(SPARE_FILES)" \
  BD_SYNTH_VIEWS=$(BD_1100_BUILD)/lane_views/qr_lane_slow.lib BD_ECO_TCL=flow/bd_eval_1100/eco.tcl \
  BD_GRT_FILES=flow/bd_eval_1100/grt_prep.tcl

# The stages are the top's targets, run with the speed grade's folders and
# settings: make top-1100-gds builds build/bd_eval_1100/final.gds. The lane's
# final database must exist first (make lane-1100-gds).
.PHONY: top-1100-%
top-1100-%: $(BD_1100_SRC)/sources.ok
	@test -f build/qr_lane_1100/final.odb || { echo "no routed 1.1 GHz lane: make lane-1100-gds first"; exit 1; }
	$(MAKE) --no-print-directory $(BD_1100_VARS) top-$*

# the project's checks on the 1.1 GHz hierarchy: both levels' layouts and
# sign-off runs, their constraints and release 1.3's function, then its clock
# tree against release 1.3's and the spare cells of both levels, with the
# control registers that a two-gate change cannot reach in time
# The comparison runs even when the checks fail, because the clock check fails
# on any miss of its targets, which release 1.3 has as well.
.PHONY: checks-1100
checks-1100: $(BD_1100_SRC)/sources.ok
	@status=0; \
	$(MAKE) --no-print-directory -k checks CHECKS=build/checks_1100 BD_LANE_VIEWS=$(BD_1100_BUILD)/lane_views \
	  CHECK_LANE_DEF=build/qr_lane_1100/final.def CHECK_TOP_DEF=$(BD_1100_BUILD)/final.def CLOCK_DEF=$(BD_1100_BUILD)/final.def \
	  CHECK_LANE_OUT=build/signoff/qr_lane_1100 CHECK_TOP_OUT=build/signoff/bd_eval_1100 \
	  CHECK_LANE_SDC=constraints/qr_lane_1100_func.sdc CHECK_TOP_SDC=constraints/bd_eval_1100_func.sdc \
	  CHECK_IR_REPORTS="build/signoff/qr_lane_1100/report.json build/signoff/bd_eval_1100/report.json" \
	  CHECK_RTL=$(BD_1100_SRC)/rtl CHECK_DESIGN=designs/bd_eval_1100.json CHECK_SIGNOFF=signoff/bd_eval_1100.toml \
	  || status=1; \
	$(MAKE) --no-print-directory check-clock-against CHECKS=build/checks_1100 || status=1; \
	$(MAKE) --no-print-directory spares-check-1100 || status=1; \
	$(foreach level,qr_lane_1100 bd_eval_1100,$(MAKE) --no-print-directory spares-slack-1100 CHECKS=build/checks_1100 \
	  SPARE_RUN=build/signoff/$(level) SPARE_LEVEL=$(level) || status=1;) \
	exit $$status

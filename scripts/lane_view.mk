# The lane's timing view against flat timing (make include)

.PHONY: lane-view-timing lane-view-timing-1100 lane-view-timing-fails

# Every lane pin's worst path at SS and FF, both ways, is timed in the top
# alone on the lane's views, then between the same ends flat: once with the
# parasitics read as the flat timing check reads them, and once linked flat
# with the nets that cross a lane's edge joined from both levels' SPEF.
LANE_VIEW_OUT ?= $(CHECKS)/lane_view
LANE_VIEW_THREADS ?= 4
LANE_VIEW_DIR ?= $(BD_LANE_VIEWS)
LANE_VIEW_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(call macro_lefs,$(FLAT_MACROS))
LANE_VIEW_NETLISTS = $(CHECK_TOP_OUT)/layout/final.v $(CHECK_LANE_OUT)/layout/final.v

# $(call lane_view_session,mode,corner,variables)
lane_view_session = env -u BD_SCAN_FREE -u LANE_SCAN_FREE LANE_VIEW_MODE=$(1) LANE_VIEW_CORNER=$(2) \
  LANE_VIEW_LANES="$(FLAT_LANES)" LANE_VIEW_SDC=$(CHECK_TOP_SDC) LANE_VIEW_TOP_SPEF=$(CHECK_TOP_OUT)/parasitics/$(2).spef \
  LANE_VIEW_OUT=$(LANE_VIEW_OUT)/$(1)_$(2).tsv LANE_VIEW_ENDS=$(LANE_VIEW_OUT)/view_$(2).tsv $(3) \
  openroad -exit -no_init -threads $(LANE_VIEW_THREADS) scripts/lane_view_timing.tcl > $(LANE_VIEW_OUT)/$(1)_$(2).log 2>&1 \
  || { grep -E "^(Error|\[ERROR)" $(LANE_VIEW_OUT)/$(1)_$(2).log; exit 1; }

lane-view-timing:
	@mkdir -p $(LANE_VIEW_OUT)
	$(foreach corner,SS FF,\
	  $(call lane_view_session,view,$(corner),LANE_VIEW_LEFS="$(LANE_VIEW_LEFS) $(LANE_VIEW_DIR)/qr_lane.lef" \
	    LANE_VIEW_LIBS="$(call corner_libs,$(corner)) $(LANE_VIEW_DIR)/qr_lane_$(if $(filter SS,$(corner)),slow,fast).lib" \
	    LANE_VIEW_NETLISTS=$(CHECK_TOP_OUT)/layout/final.v) && \
	  python3 scripts/lane_edge_spef.py --top $(CHECK_TOP_OUT)/parasitics/$(corner).spef \
	    --lane $(CHECK_LANE_OUT)/parasitics/$(corner).spef --lanes $(FLAT_LANES) \
	    --out $(LANE_VIEW_OUT)/edge_$(corner).spef --lanes-out $(LANE_VIEW_OUT)/lanes_$(corner).spef && \
	  $(call lane_view_session,joined,$(corner),LANE_VIEW_LEFS="$(LANE_VIEW_LEFS)" \
	    LANE_VIEW_LIBS="$(call corner_libs,$(corner))" LANE_VIEW_NETLISTS="$(LANE_VIEW_NETLISTS)" \
	    LANE_VIEW_LANE_SPEF=$(LANE_VIEW_OUT)/lanes_$(corner).spef LANE_VIEW_EDGE_SPEF=$(LANE_VIEW_OUT)/edge_$(corner).spef) && \
	  $(call lane_view_session,flat,$(corner),LANE_VIEW_LEFS="$(LANE_VIEW_LEFS)" \
	    LANE_VIEW_LIBS="$(call corner_libs,$(corner))" LANE_VIEW_NETLISTS="$(LANE_VIEW_NETLISTS)" \
	    LANE_VIEW_LANE_SPEF=$(CHECK_LANE_OUT)/parasitics/$(corner).spef) &&) true
	rm -f $(LANE_VIEW_OUT)/lanes_SS.spef $(LANE_VIEW_OUT)/lanes_FF.spef
	python3 scripts/lane_view_table.py $(foreach corner,SS FF,--view $(LANE_VIEW_OUT)/view_$(corner).tsv \
	  --flat $(LANE_VIEW_OUT)/flat_$(corner).tsv) --rows $(LANE_VIEW_OUT)/flat_pins.tsv | tee $(LANE_VIEW_OUT)/flat.txt
	python3 scripts/lane_view_table.py $(foreach corner,SS FF,--view $(LANE_VIEW_OUT)/view_$(corner).tsv \
	  --flat $(LANE_VIEW_OUT)/joined_$(corner).tsv) --rows $(LANE_VIEW_OUT)/joined_pins.tsv | tee $(LANE_VIEW_OUT)/joined.txt

# the 1.1 GHz hierarchy, from both levels' sign-off runs and the top's views
LANE_VIEW_1100_OUT ?= build/checks_1100/lane_view
LANE_VIEW_1100_TOP ?= build/signoff/bd_eval_1100
lane-view-timing-1100:
	$(MAKE) --no-print-directory lane-view-timing LANE_VIEW_OUT=$(LANE_VIEW_1100_OUT) \
	  LANE_VIEW_DIR=build/bd_eval_1100/lane_views CHECK_TOP_OUT=$(LANE_VIEW_1100_TOP) \
	  CHECK_LANE_OUT=build/signoff/qr_lane_1100 CHECK_TOP_SDC=constraints/bd_eval_1100_func.sdc

# The scripts must refuse a table with a cut line, a SPEF with a cut line and
# a session whose parasitics are missing.
lane-view-timing-fails:
	@mkdir -p $(CHECKS)
	python3 scripts/lane_view_table.py --view tests/cases/lane_view_cut.tsv --flat tests/cases/lane_view_flat.tsv \
	  > $(CHECKS)/lane_view_cut.log; test $$? -eq 1
	grep -q "^FAIL lane view table: tests/cases/lane_view_cut.tsv:4: unparsed line" $(CHECKS)/lane_view_cut.log
	python3 scripts/lane_edge_spef.py --top tests/cases/lane_edge_cut.spef --lane tests/cases/bd_eval_foreign.spef \
	  --lanes u_lane0 --out $(CHECKS)/lane_edge_cut.spef --lanes-out $(CHECKS)/lane_edge_cut_lanes.spef \
	  > $(CHECKS)/lane_edge_cut.log; test $$? -eq 1
	grep -q "^FAIL lane edge parasitics: tests/cases/lane_edge_cut.spef:.*: unparsed line" $(CHECKS)/lane_edge_cut.log
	LANE_VIEW_MODE=view LANE_VIEW_CORNER=SS LANE_VIEW_LANES=u_lane0 LANE_VIEW_OUT=$(CHECKS)/lane_view_missing.tsv \
	  LANE_VIEW_LEFS="$(ASAP7_TECH_LEF)" LANE_VIEW_LIBS="" LANE_VIEW_NETLISTS="" LANE_VIEW_SDC=$(CHECK_TOP_SDC) \
	  LANE_VIEW_TOP_SPEF=$(CHECKS)/no_such.spef openroad -exit -no_init -threads 1 scripts/lane_view_timing.tcl \
	  > $(CHECKS)/lane_view_missing.log 2>&1; test $$? -ne 0
	grep -q "cannot read $(CHECKS)/no_such.spef" $(CHECKS)/lane_view_missing.log
	@echo "the lane view scripts refuse a cut table, a cut SPEF and a missing SPEF"

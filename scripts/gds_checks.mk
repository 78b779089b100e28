# Checks of the hardened lane in the merged top GDS (make include)

LANE_GDS_OUT ?= build/checks/lane_gds
LANE_GDS_THREADS ?= 4
LANE_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
LANE_GDS_TOP ?= build/bd_eval/final.gds
LANE_GDS_TOP_DEF ?= build/bd_eval/final.def
LANE_GDS_LANE ?= build/qr_lane/final.gds
LANE_GDS_LANE_DEF ?= build/qr_lane/final.def
LANE_GDS_LANE_LEF ?= $(BD_LANE_VIEWS)/qr_lane.lef

.PHONY: check-lane-gds check-lane-gds-fails

# $(call lane_gds_check,top gds,lane gds,log,options)
lane_gds_check = $(LANE_GDS_PYTHON) scripts/lane_gds_check.py --top-gds $(1) --top-def $(LANE_GDS_TOP_DEF) \
  --lane-gds $(2) --lane-lef $(LANE_GDS_LANE_LEF) --lane-def $(LANE_GDS_LANE_DEF) \
  --layer-props $(ASAP7_DIR)/KLayout/asap7.lyp --threads $(LANE_GDS_THREADS) $(4) > $(3) 2>&1

# placements, content and surroundings of every lane, with what lies on each
# lane's centre line
check-lane-gds:
	@mkdir -p $(LANE_GDS_OUT)
	$(call lane_gds_check,$(LANE_GDS_TOP),$(LANE_GDS_LANE),$(LANE_GDS_OUT)/lane_gds.log,--centre-lines); \
	  status=$$?; cat $(LANE_GDS_OUT)/lane_gds.log; exit $$status

# Broken copies of the top GDS: a lane moved by one site, a top-level n-well
# box inside a lane and one across its edge, a lane wire removed, a cut-off
# file, and a missing lane GDS.
LANE_GDS_CASES := $(LANE_GDS_OUT)/cases

check-lane-gds-fails:
	@mkdir -p $(LANE_GDS_CASES)
	$(LANE_GDS_PYTHON) tests/cases/make_lane_gds_cases.py $(LANE_GDS_TOP) $(LANE_GDS_CASES)
	$(call lane_gds_check,$(LANE_GDS_CASES)/shifted.gds,$(LANE_GDS_LANE),$(LANE_GDS_CASES)/shifted.log); test $$? -eq 1
	test $$(grep -c "^MISS placement u_lane[0-9]: DEF N at .*, nearest lane instance r0" $(LANE_GDS_CASES)/shifted.log) -eq 1
	test $$(grep -c "^MISS placement: qr_lane at GDS r0 .* matches no DEF component" $(LANE_GDS_CASES)/shifted.log) -eq 1
	grep -q "^MISS lane GDS check: 2 misses" $(LANE_GDS_CASES)/shifted.log
	$(call lane_gds_check,$(LANE_GDS_CASES)/nwell.gds,$(LANE_GDS_LANE),$(LANE_GDS_CASES)/nwell.log); test $$? -eq 1
	grep -q "^MISS top front end u_lane[0-9]: 1 shapes of the top's own on well 1/0 inside the lane outline" \
	  $(LANE_GDS_CASES)/nwell.log
	grep -q "^MISS lane GDS check: 1 misses" $(LANE_GDS_CASES)/nwell.log
	$(call lane_gds_check,$(LANE_GDS_CASES)/straddle.gds,$(LANE_GDS_LANE),$(LANE_GDS_CASES)/straddle.log); test $$? -eq 1
	grep -q "^MISS top front end u_lane[0-9]: 1 shapes of the top's own on well 1/0 inside the lane outline" \
	  $(LANE_GDS_CASES)/straddle.log
	grep -q "^MISS lane n-well edge u_lane[0-9]: 1 n-well polygons cross the outline" $(LANE_GDS_CASES)/straddle.log
	grep -q "^MISS lane GDS check: 2 misses" $(LANE_GDS_CASES)/straddle.log
	$(call lane_gds_check,$(LANE_GDS_CASES)/cut.gds,$(LANE_GDS_LANE),$(LANE_GDS_CASES)/cut.log); test $$? -eq 1
	grep -q "^MISS lane content: layer 20/0 of qr_lane differs from the lane GDS" $(LANE_GDS_CASES)/cut.log
	grep -q "^MISS lane GDS check: 1 misses" $(LANE_GDS_CASES)/cut.log
	$(call lane_gds_check,$(LANE_GDS_CASES)/truncated.gds,$(LANE_GDS_LANE),$(LANE_GDS_CASES)/truncated.log); test $$? -eq 2
	grep -q "^FAIL lane GDS check: .*truncated.gds" $(LANE_GDS_CASES)/truncated.log
	$(call lane_gds_check,$(LANE_GDS_TOP),$(LANE_GDS_CASES)/missing.gds,$(LANE_GDS_CASES)/missing.log); test $$? -eq 2
	grep -q "^FAIL lane GDS check: .*missing.gds: no such file" $(LANE_GDS_CASES)/missing.log
	@echo "the lane GDS check refuses a lane moved by one site, a top n-well box inside a lane and one across" \
	  "its edge, a removed lane wire, a cut-off GDS and a missing lane GDS"

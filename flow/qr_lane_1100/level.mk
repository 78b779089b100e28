# QR lane, 1.1 GHz speed grade: the lane's own stages with its settings and constraints (make include)

LANE_1100_BUILD := build/qr_lane_1100
LANE_1100_VARS = LANE_BUILD=$(LANE_1100_BUILD) LANE_SYNTH=build/synth/qr_lane_1100 \
  LANE_CONFIG=flow/qr_lane_1100/config.mk LANE_CONFIGS="flow/qr_lane/config.mk flow/qr_lane_1100/config.mk" \
  LANE_SDC=$(abspath constraints/qr_lane_1100_func.sdc) LANE_SHIFT_SDC=$(abspath constraints/qr_lane_1100_shift.sdc) \
  LANE_SPARE_FILES="$(SPARE_FILES)" LANE_ROUTE_IMAGE=doc/images/lane_1100_routed.png

# The stages are the lane's targets, run with the speed grade's folders and
# settings: make lane-1100-gds builds build/qr_lane_1100/final.gds.
.PHONY: lane-1100-%
lane-1100-%:
	$(MAKE) --no-print-directory $(LANE_1100_VARS) lane-$*

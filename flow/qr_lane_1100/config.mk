# Layout settings of the QR lane's 1.1 GHz speed grade, read by the stock flow's Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))../qr_lane/config.mk

# The hooks, outline, pins and grid are the 1.0 GHz lane's; the constraints run
# the core clock at 909 ps.
export SDC_FILE = $(LANE_ROOT)/constraints/qr_lane_1100_func.sdc
export LANE_SDC = $(SDC_FILE)

# spare cells
# Groups of spares are placed after global placement and scan stitching, each
# place within 30 um of a group and the sequencer and norm unit within 20 um.
export SPARE_GROUP = $(LANE_ROOT)/flow/spares/group.txt
export SPARE_GRID = 10
export SPARE_REACH = 30
export SPARE_CONTROL_REACH = 20
export SPARE_CONTROL = u_seq.* u_norm.*
export SPARE_CONTROL_EXCEPT =
export SPARE_CONTROL_SHARE = 0.5
export SPARE_STITCH_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/spares/insert.tcl

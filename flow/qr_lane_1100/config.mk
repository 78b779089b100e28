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
# The places are chosen for 2 um less than either reach: the 1 um samples, the
# AND3 and AO21 beside the point, and the control registers' moves in
# detailed placement take up to that much.
export SPARE_MARGIN = 2
export SPARE_FIELD_GROUP = $(LANE_ROOT)/flow/spares/field.txt
export SPARE_FIELD_BITS = 16
export SPARE_FIELDS =
export SPARE_STITCH_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(LANE_ROOT)/flow/spares/insert.tcl

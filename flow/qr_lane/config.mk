# Layout settings of the QR lane, read by the stock flow's Makefile

LANE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LANE_ROOT := $(abspath $(LANE_FLOW)/../..)

# design
export DESIGN_NAME = qr_lane
export DESIGN_NICKNAME = qr_lane
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(LANE_ROOT)/constraints/qr_lane_func.sdc
export LANE_SDC = $(SDC_FILE)

# The flow times scan_en and test_mode as free inputs, so that shift paths get
# hold repair too; each sign-off mode holds them with its own case analysis.
export LANE_SCAN_FREE = 1

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/fakeregfile_128x64.lib

# cells kept out
# The platform assigns this list itself, so it is overridden here. Plain flops
# other than DFFHQN have no scan twin, and latches and clock gates come only
# from the RTL's wrappers.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The core height is chosen so that the strip of four lanes, two channels and
# the centre comes out 5:1; the width follows from the 52% utilization target
# (floorplan.tcl derives and prints both).
export LANE_UTILIZATION = 0.52
export LANE_CORE_HEIGHT = 117.99
# outline frozen with the RTL: die 102.546 x 119.070 um
export LANE_CORE_WIDTH = 101.466
export LANE_STRIP_ASPECT = 5.0
export LANE_STRIP_CHANNEL = 8.64
export LANE_STRIP_CENTRE = 185.92
export LANE_STRIP_MARGIN = 2.16
export LANE_CORE_MARGIN = 0.54
export LANE_LAYOUT_GROWTH = 1.12
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW)/scan_swap.tcl

# macro placement and taps
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export LANE_MAC_CHANNEL = 24
# The macro placer's own halo would soft-block the MAC channel; the rows cut
# by the tap halo keep cells off the register files instead.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(LANE_FLOW)/taps.tcl

# power grid
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/scan_stitch.tcl
export LANE_ASYNC_INPUTS = core_rst_n

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

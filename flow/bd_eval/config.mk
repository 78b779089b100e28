# Layout settings of bd_eval, read by the stock flow's Makefile

export BD_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BD_ROOT := $(abspath $(BD_FLOW)/../..)

# design
export DESIGN_NAME = bd_eval
export DESIGN_NICKNAME = bd_eval
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SDC_FILE = $(BD_ROOT)/constraints/bd_eval_func.sdc
export BD_SDC = $(SDC_FILE)

# The flow leaves scan_en and test_mode free, so that shift paths get hold
# repair too; each sign-off mode holds them with its own case analysis.
export BD_SCAN_FREE = 1

# The flow holds the top's side of the lane inputs to the lanes' budgets,
# which the flat timing check judges across both levels.
export BD_LANE_BUDGETS = 1

# lane abstract
# The lane's own views once its layout has written them; until then the box
# estimate that lane_estimate.py writes.
BD_LANE_VIEWS ?= $(BD_ROOT)/build/bd_eval/estimate
export BD_LANE_LEF = $(BD_LANE_VIEWS)/qr_lane.lef
export BD_LANE_SLOW_LIB = $(BD_LANE_VIEWS)/qr_lane_slow.lib
export BD_LANE_FAST_LIB = $(BD_LANE_VIEWS)/qr_lane_fast.lib

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(BD_LANE_LEF)
BD_SRAM_LIBS = $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# The lane's own layout goes into the GDS at each of its four placements.
BD_LANE_GDS ?= $(BD_ROOT)/build/qr_lane/final.gds
export ADDITIONAL_GDS = $(BD_LANE_GDS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BD_SRAM_LIBS) $(BD_LANE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BD_SRAM_LIBS) $(BD_LANE_FAST_LIB)
export ADDITIONAL_LIBS = $(BD_SRAM_LIBS) $(BD_LANE_SLOW_LIB)

# cells kept out
# The platform assigns this list itself, so it is overridden here. Plain flops
# other than DFFHQN have no scan twin, and latches and clock gates come only
# from the RTL's wrappers.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*

# floorplan
# The outline follows from the lane abstract and these widths (geometry.tcl
# derives and prints it): channels of at most 10 um, 2 um access gaps at the
# centre's lane edges, and two logic columns between the store pairs.
export BD_CORE_MARGIN = 2.16
export BD_CHANNEL_WIDTH = 8.64
export BD_ACCESS_GAP = 2.16
export BD_COLUMN_WIDTH = 24.3
export BD_QUEUE_LIFT = 5.28
export PRE_FLOORPLAN_TCL = $(BD_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(BD_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(BD_FLOW)/scan_swap.tcl

# macro placement, taps and the far lanes' bus stages
export MACRO_PLACEMENT_TCL = $(BD_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
# The lane's tap cell, not the LVT one that the platform names after the
# first flavour, so that the wells check counts the lane's own taps as taps.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAPCELL_TCL = $(BD_FLOW)/taps.tcl
export POST_TAPCELL_TCL = $(BD_FLOW)/channels.tcl

# power grid
export PDN_TCL = $(BD_FLOW)/pdn.tcl
export BD_M5_PITCH ?= 5.4
# assumed bump sites: the first VDD bump's x, the VSS bumps' offset from the
# VDD bumps and the rows, in um
export BD_BUMP_X ?= 9.0
export BD_BUMP_RAILS_APART ?= 27.5
export BD_BUMP_ROWS ?= 36.7 86.7
export PRE_FINAL_REPORT_TCL = $(BD_FLOW)/supply_rc.tcl

# routing layers
# Top signals on M2 to M7; M8 and M9 carry the supply alone.
export MIN_ROUTING_LAYER = M2
# Clock nets route on M5 to M7, the layers the tree is estimated on, so that
# the lane pins' balance holds on the routed clock.
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# The clock step routes globally to balance the lane pins; the stage leaves
# out the flow's layer variables, so these carry them.
export BD_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export BD_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(BD_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(BD_FLOW)/channel_join.tcl
export POST_DETAIL_PLACE_TCL = $(BD_FLOW)/place_repair.tcl

# clock tree and repair
export PRE_CTS_TCL = $(BD_FLOW)/clock_prep.tcl
# The builder spends skew on timing unless it is bounded, and the last trial
# left gated branches up to 320 ps apart from the free tree: with all skew held
# to 30 ps it balances them, and the lanes' clock pins by their insertion delay.
# Clock pin slew stays under 60 ps at the slow corner, so under sign-off's
# limit at the typical one.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 60
export POST_CTS_TCL = $(BD_FLOW)/clock_finish.tcl
# SRAM clock pins are fed this many buffers up from the leaf of the registers
# that drive their inputs
export BD_SRAM_CLOCK_LEVELS ?= 2
# repeaters added in front of the trunk's own, to delay the whole tree alike
export BD_TRUNK_DELAYS ?= 0
# most delay buffers on a lane's clock pin
# None: delayed lane clocks held the lanes' result buses at FF with fewer hold
# buffers, but clocked lanes 1 and 2 47 and 61 ps after the top's mean at FF,
# and 219 of their input paths went past the lanes' hold budget in flat
# timing. Without them the top holds the result buses itself (about 700 more
# hold buffers) and every boundary path meets its budget at SS and FF.
export BD_LANE_DELAYS ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0
# hold repair
# The repair on global routes pads every end that meets hold narrowly, beyond
# the margin it is given, and the global-route estimates read the top's hold
# about 8 to 10 ps worse than extraction: with a margin of 10 ps it put 4,358
# hold buffers into release 1.1, whose routed hold slack was then +9.5 ps.
# With -8 ps it stops where the extracted hold is still met, and the ECO stage
# mends, on extracted wires, any end that comes out under 2 ps (runs/top_clock.rst).
export HOLD_SLACK_MARGIN = -8
export BD_ECO_HOLD_MARGIN = 2
# The port budgets are taken again from a first global route.
export PRE_GLOBAL_ROUTE_TCL = $(BD_FLOW)/grt_budgets.tcl

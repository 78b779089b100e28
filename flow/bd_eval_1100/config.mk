# Layout settings of bd_eval's 1.1 GHz speed grade, read by the stock flow's Makefile

include $(dir $(lastword $(MAKEFILE_LIST)))../bd_eval/config.mk

# The hooks, outline, pins, grid and clock plan are the 1.0 GHz top's; the
# constraints run the core clock at 909 ps.
export SDC_FILE = $(BD_ROOT)/constraints/bd_eval_1100_func.sdc

# clock tree
# The SRAM clock pins are fed one buffer up from the leaf of their input
# registers, not two. The first 1.1 GHz tree came out 30 ps shallower than
# release 1.3's, and two buffers up put the SRAM pins at 524.6 ps at SS, under
# the 540 ps window, and the all-sinks skew at 85.9 ps.
export BD_SRAM_CLOCK_LEVELS = 1
# From that tap each SRAM clock is delayed until it stands no more than 10
# ps ahead of the earliest register behind its inputs at FF: their 50 ps hold
# needs no lead (the plan's "Clock distribution"). One buffer up alone left
# the store banks 7 to 41 ps ahead at FF, 38 to 76 ps at SS, and the
# earliest sinks of the tree.
export BD_SRAM_CLOCK_LEAD = 0
# Clock gates whose registers stand more than 12 ps after the ungated
# registers' mean at SS are fed one level higher, and those more than 30 ps
# before it are delayed: stage 0's and stage 3's load gates came 29 and 34
# ps late, stage 0's result gate 41 ps early.
export BD_GATE_LATE = 12
export BD_GATE_EARLY = 30
# With the SRAMs one buffer up, the all-sinks skew falls to 61.4 ps at SS and
# 34.3 ps at FF, but the tree stands 57 ps shallower than release 1.3's at SS,
# so the earliest SRAM pins (539.8 ps at SS, 296.9 ps at FF) and lane 1's
# registers (536.4 ps at SS) fall under the insertion windows. One repeater
# more in front of the trunk delays every sink alike.
export BD_TRUNK_DELAYS = 1
# Lane 1 alone takes a delay buffer on its clock pin, for the tree: without
# one, lanes 1 and 2 come out 34 and 24 ps ahead of the top's ungated
# registers at SS. Its first reason, a hold miss on lane 1's results in flat
# timing, came from the lane-crossing nets that the check left without wires.
export BD_LANE_DELAYS = 1
export BD_LANE_DELAY_LANES = u_lane1

# repair
# Setup repair aims 20 ps beyond zero: the first tops' worst setup slack came
# out between -6 and +21 ps from one layout to the next.
export SETUP_SLACK_MARGIN = 20

# spare cells
# Groups of spares are placed after global placement and scan stitching, each
# place within 30 um of a group and the control logic within 20 um. The
# channel store's data registers (input FIFO entries, bank halves, low half
# and word) do not count as control logic.
export SPARE_GROUP = $(BD_ROOT)/flow/spares/group.txt
export SPARE_GRID = 10
export SPARE_REACH = 30
export SPARE_CONTROL_REACH = 20
export SPARE_CONTROL = u_dispatch.* u_rate.* u_ring.* u_store.*
export SPARE_CONTROL_EXCEPT = u_store.g_entry* u_store.g_high* u_store.lo_data* u_store.word_data*
# The places are chosen for 2 um less than either reach: the 1 um samples, the
# AND3 and AO21 beside the point, and the control registers' moves in
# detailed placement take up to that much.
export SPARE_MARGIN = 2
export SPARE_FIELD_GROUP = $(BD_ROOT)/flow/spares/field.txt
export SPARE_FIELD_BITS = 16
export SPARE_FIELDS = u_rate.u_frame.skid_data*|u_rate.u_frame.rate_data* u_dispatch.u_queue.input_data*|u_dispatch.u_queue.head_data* u_ring.*_data*
export SPARE_STITCH_TCL := $(POST_GLOBAL_PLACE_TCL)
export POST_GLOBAL_PLACE_TCL = $(BD_ROOT)/flow/spares/insert.tcl

# hold repair on global routes
# Ends padded on global routes came out of extraction with a median of 36 ps
# of hold slack at FF (801 ends of the first top with spares), so those
# estimates read them about 34 ps worse: only ends short by more than 30 ps
# are padded there, and the ECO stage mends the rest on extracted wires.
export HOLD_SLACK_MARGIN = -30
# The channel-estimate inputs are padded ahead of their port buffers.
export PRE_GLOBAL_ROUTE_TCL = $(BD_ROOT)/flow/bd_eval_1100/grt_prep.tcl
# The ECO stage pads ends to 12 ps on its own extraction, which counts more M2
# capacitance than sign-off's and so reads hold at FF better. At the ends that
# it read under 40 ps, the gap (make extraction-gap) came to 8.9 ps at most on
# release 1.5's top and on two trial tops, and 7.8 ps at the 99.9th
# percentile. The fourth top with spares had store ends that it read at up to
# 10.4 ps and that still missed at sign-off, and the pad covers those too.
export BD_ECO_HOLD_MARGIN = 12

# slew
# Sign-off read 325 ps at two inputs on a 106 um net that repair had left
# within the 320 ps limit on its estimates, so repair keeps 10% in hand.
export SLEW_MARGIN = 10

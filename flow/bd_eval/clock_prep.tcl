# Clock trunk and tree settings, before the tree is built

source $::env(BD_FLOW)/geometry.tcl
source $::env(BD_FLOW)/dont_use.tcl
set g [strip_geometry]
set block [ord::get_db_block]

# Placement is done, so the channel fences need only hold their stages now:
# made inclusive, they let the tree's buffers for the channel registers stay
# beside them when the tree is legalized.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}

# The kit's figures price clock wires at 51 ohm/um; the tree runs on M5 and
# above, about 19 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net here and are fed beside
# the register tree's nearest leaf once it is built.
foreach inst [$block getInsts] {
  if {[string match fakeram7_* [[$inst getMaster] getName]]} {
    [$inst findITerm clk] disconnect
  }
}

# core_clk trunk
# The tree builder takes core_clk from its west pin, level with the lane clock
# pins. Its own root lands at the middle of the sinks, in the centre, and the
# trunk to it crosses lanes 0 and 1 on M6; gated branches are balanced only in
# a tree built from the clock's source, so no trunk of our own is drawn.
set trunk [[$block findBTerm core_clk] getNet]
source $::env(BD_TOOL_HOOKS)
bd_net_layers M6-M7 [list [$trunk getName]]

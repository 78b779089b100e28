# SRAM clocks on the register tree, port budgets on the built tree, and repair

set block [ord::get_db_block]

# Each SRAM's clock pin joins the leaf net of the nearest register on the
# ungated core_clk tree: the nets reached from the clock pin through the
# tree's buffers alone, without a clock gate.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set tree {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  dict set tree [$net getName] $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      lappend front [[$inst findITerm Y] getNet]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $tree [$net getName]]} {
      lappend leaves [list {*}[center [$inst getBBox]] $net]
    }
  }
}
foreach entry $::bd_sram_clocks {
  lassign $entry name clock_net
  set inst [$block findInst $name]
  lassign [center [[$inst findITerm clk] getBBox]] px py
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm clk] connect $best
  puts [format "%s clock on %s, %.1f um away" $name [$best getName] [expr {$best_distance / 1000.0}]]
}

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
read_sdc $::env(BD_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# setup, then hold, then legal places with the channel fences kept
source $::env(BD_FLOW)/dont_use.tcl
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(BD_FLOW)/channel_join.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew

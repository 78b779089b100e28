# Timing, cell count, threshold mix and utilization of a lane layout, from its DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# After the clock tree the budgets take their reference pin and clocks are propagated.
if {[info exists ::env(CHECK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# cells by threshold flavour, fill and taps aside
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set counts {R 0 L 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d (RVT %d, LVT %d, SLVT %d = %.1f%%)" $cells [dict get $counts R] \
  [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "core %.2f x %.2f um, utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2)" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout cap slew}

# Routing ECO on the routed lane, between detailed routing and the final stage

# The router can end with a few markers at a register file's pins, where a
# pin's access runs beside the macro's own supply bar. The nets named in its
# last report lose their wires and are routed again on fresh guides; the rest
# of the routing stays. A clean database passes through unchanged.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "no report of the router's markers at $report"
}

# Signal nets that a marker names, and the nets on the pins of a macro that it
# names within 3 um of the marker, so that a pin's neighbours give way too.
proc marked_nets {report block} {
  set names {}
  set in [open $report]
  set srcs {}
  while {[gets $in line] >= 0} {
    if {[regexp {srcs:} $line]} {
      set srcs $line
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      continue
    }
    foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend names $name
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [list [expr {round(($x0 - 3.0) * $dbu)}] [expr {round(($y0 - 3.0) * $dbu)}] \
      [expr {round(($x1 + 3.0) * $dbu)}] [expr {round(($y1 + 3.0) * $dbu)}]]
    foreach {- name} [regexp -all -inline {inst:(\S+)} $srcs] {
      set inst [$block findInst [string map {\\ {}} $name]]
      if {$inst eq "NULL"} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [$iterm getBBox]
        if {[$iterm getNet] ne "NULL" && [$pin xMax] >= [lindex $box 0] && [$pin xMin] <= [lindex $box 2] \
            && [$pin yMax] >= [lindex $box 1] && [$pin yMin] <= [lindex $box 3]} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
  close $in
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $name
    }
  }
  return $nets
}

set nets [marked_nets $report $block]
puts "eco: [llength $nets] nets named by the router's markers: $nets"
if {[llength $nets] == 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

global_route -start_incremental
foreach name $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 0

set left {}
if {[file exists $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  set left [marked_nets $::env(REPORTS_DIR)/5_eco_drc.rpt $block]
}
puts "eco: after, [llength $left] nets named by markers"
write_db $::env(RESULTS_DIR)/5_route.odb

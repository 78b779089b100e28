# Placed lane: constraints, macros and supplies, read from its DEF

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set faults {}

# constraints that match nothing
# Each object query runs through a wrapper while the constraints are read, so
# an empty answer is caught whatever command it feeds.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::faults "constraint: QUERY $args matches nothing"
    }
    return $found
  }]
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}

# unconstrained endpoints, and any other finding of the setup check
# The timer passes no edge through a clock gate whose test enable is held at
# 1, so in shift mode every register behind a gate looks unclocked. Endpoints
# are judged in the functional mode only (CHECK_ENDPOINTS=0 in the others).
set report ""
if {$::env(CHECK_ENDPOINTS)} {
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
}
set finding ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)$} $line -> finding]} {
    lappend faults "timing setup: $finding"
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend faults "timing setup: $pin"
  }
}

# macros: placed and fixed, inside the core, on the grid, facing the channel, apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name: not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name: outside the core"
  }
  if {[$box xMin] % ($dbu / 1000) || [$box yMin] % ($dbu / 1000)} {
    lappend faults "macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name: orientation [$inst getOrient]"
  }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend faults "macro $name: overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # signal pins on the horizontal tracks of their layer, or the router cannot reach them
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set tracks [$grid getGridY]
    if {[lsearch -exact -integer -sorted $tracks $y] < 0} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend faults "macro $name: $off_track signal pins off the tracks of their layer"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# supplies: every supply pin on a net of its kind, every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "supply: $net grid: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "placed lane check: [llength $faults] faults"
  exit 1
}
puts "placed lane check: clean"

# Control registers whose output slack at SS is under a two-gate change's cost at their distance to the spares

foreach name {SLACK_LEFS SLACK_LIBS SLACK_DEF SLACK_SPEF SLACK_SDC SLACK_SETTINGS SLACK_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL spare slack: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(SLACK_LEFS) $::env(SLACK_LIBS) $::env(SLACK_DEF) $::env(SLACK_SPEF) $::env(SLACK_SDC) \
  $::env(SLACK_SETTINGS)] {
  if {![file readable $file]} {
    puts "FAIL spare slack: cannot read $file"
    exit 2
  }
}

# control patterns
set settings [dict create]
set in [open $::env(SLACK_SETTINGS)]
while {[gets $in line] >= 0} {
  if {[regexp {^export\s+(SPARE_CONTROL|SPARE_CONTROL_EXCEPT)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in
foreach name {SPARE_CONTROL SPARE_CONTROL_EXCEPT} {
  if {![dict exists $settings $name]} {
    puts "FAIL spare slack: no $name in $::env(SLACK_SETTINGS)"
    exit 2
  }
}
set control [dict get $settings SPARE_CONTROL]
set control_except [dict get $settings SPARE_CONTROL_EXCEPT]
if {$control eq ""} {
  puts "FAIL spare slack: $::env(SLACK_SETTINGS) names no control registers"
  exit 2
}

foreach lef $::env(SLACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_def $::env(SLACK_DEF)

# The layout is routed, so the constraints are read on a built tree.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The AND3 and AO21 of every ordinary group, which a field group does not hold.
set pairs {}
foreach and3 [$block getInsts] {
  if {![regexp {^spare_g(\d+)_and3_0$} [$and3 getName] -> group]} {
    continue
  }
  set ao21 [$block findInst spare_g${group}_ao21_0]
  if {$ao21 ne "NULL"} {
    lappend pairs [list $group {*}[centre $and3] {*}[centre $ao21]]
  }
}
if {[llength $pairs] == 0} {
  puts "FAIL spare slack: $::env(SLACK_DEF) holds no group with an AND3 and an AO21"
  exit 1
}

# Delay that a two-gate change adds at SS by its distance, from the plan's
# table, taken linearly between its rows and beyond its ends.
set costs {10 75 20 97 30 119 40 145}
proc cost {distance} {
  set rows $::costs
  set index 0
  while {$index < [llength $rows] - 4 && $distance > [lindex $rows [expr {$index + 2}]]} {
    incr index 2
  }
  lassign [lrange $rows $index [expr {$index + 3}]] d0 c0 d1 c1
  expr {$c0 + ($distance - $d0) * ($c1 - $c0) / double($d1 - $d0)}
}

# Every control register's worst slack through its outputs, against the cost
# at its distance to the farther of the nearest group's AND3 and AO21.
set out [open $::env(SLACK_TABLE) w]
puts $out "register\tdistance_um\tslack_ps\tcost_ps\tgroup"
set count 0
set short 0
set short_at_10 0
set over_100 0
set unconstrained 0
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || ![matches $name $control]
      || [matches $name $control_except]} {
    continue
  }
  incr count
  lassign [centre $inst] x y
  set distance ""
  foreach pair $pairs {
    lassign $pair group ax ay bx by
    set far [expr {max(abs($x - $ax) + abs($y - $ay), abs($x - $bx) + abs($y - $by)) / $dbu}]
    if {$distance eq "" || $far < $distance} {
      set distance $far
      set nearest $group
    }
  }
  set slack ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && abs($pin_slack) < 1e29 && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack eq ""} {
    incr unconstrained
    continue
  }
  if {$slack > 100} {
    incr over_100
  }
  set price [cost $distance]
  if {$slack < $price} {
    incr short
    if {$slack < 75} {
      incr short_at_10
    }
    puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%d" $name $distance $slack $price $nearest]
  }
}
close $out
if {$count == 0} {
  puts "FAIL spare slack: no control register matches $control"
  exit 1
}
puts [format "spare slack: %d control registers, %d with over 100 ps through their outputs (%.1f%%), %d with no\
  timed output, %d short of a two-gate change at their distance (%d under the 75 ps of 10 um), listed in %s" \
  $count $over_100 [expr {100.0 * $over_100 / $count}] $unconstrained $short $short_at_10 $::env(SLACK_TABLE)]

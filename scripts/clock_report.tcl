# Clock tree of the routed bd_eval, insertion delay and skew by sink group, one corner a session

set corner $::env(CLOCK_CORNER)
set misses {}

# table, to the log and to its own file
set table [open $::env(CLOCK_TABLE) w]
proc say {line} {
  puts $line
  puts $::table $line
}

proc finish {status} {
  close $::table
  exit $status
}

# Anything that cannot be read or classified stops the run with status 2, so
# that a broken input is never taken for a pass.
proc refuse {message} {
  say "FAIL clock tree $::corner: $message"
  finish 2
}

# targets
proc target {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    refuse "target $name is not set to a number"
  }
  return $::env($name)
}
set core_targets [lmap name {CLOCK_SKEW_MAX_PS CLOCK_INSERTION_MIN_PS CLOCK_INSERTION_MAX_PS} {target $name}]
set ring_targets [lmap name {CLOCK_RING_SKEW_MAX_PS CLOCK_RING_INSERTION_MIN_PS CLOCK_RING_INSERTION_MAX_PS} {target $name}]

# design
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SDC)] {
  if {![file readable $file]} {
    refuse "cannot read $file"
  }
}
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(CLOCK_DEF)
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# The layout is routed, so the constraints are read on a built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Without a SPEF the routed DEF is extracted here. The extractor keeps its
# results in the database, where timing does not see them, so they go through
# a SPEF file.
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? [string trim $::env(CLOCK_SPEF)] : ""}]
if {$spef eq ""} {
  if {![file readable $::env(CLOCK_RC_RULES)]} {
    refuse "cannot read the extraction rules $::env(CLOCK_RC_RULES)"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
  set spef $::env(CLOCK_SPEF_OUT)
  file mkdir [file dirname $spef]
  write_spef $spef
  set source "extracted from the DEF"
} else {
  set source "read from $spef"
}
if {![file readable $spef]} {
  refuse "cannot read SPEF $spef"
}
read_spef $spef
say "$corner: [file tail $::env(CLOCK_DEF)], parasitics $source"

# clock tree path of the lane's view
# The lane's timing view gives the delay from its clock pin to its earliest and
# latest register as min and max clock tree path arcs, over the pin's slew.
proc tree_path_tables {file port} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    set start [string first "pin($port)" $text]
  }
  if {$start < 0} {
    refuse "no pin $port in $file"
  }
  set depth 0
  set end -1
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        set end $index
        break
      }
    }
  }
  set tables {}
  foreach arc [lrange [split [regsub -all {timing\s*\(\s*\)} [string range $text $start $end] \x01] \x01] 1 end] {
    if {![regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $arc -> side]} {
      continue
    }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} $arc -> template values]} {
      refuse "no cell_rise table in the $side clock tree path of $port in $file"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp {^[^\}]*index_1\s*\(\s*"([^"]+)"} [string range $text $at end] -> index]} {
      refuse "no template $template in $file"
    }
    set index [split [string map {" " ""} $index] ,]
    set values [split [string map {" " ""} $values] ,]
    if {[llength $index] != [llength $values] || [llength $index] < 2} {
      refuse "the $side clock tree path of $port in $file has [llength $values] values over [llength $index] slews"
    }
    dict set tables $side [list $index $values]
  }
  if {![dict exists $tables min] || ![dict exists $tables max]} {
    refuse "no min and max clock tree path arcs on $port in $file"
  }
  return $tables
}

proc interpolate {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set at 0} {$at < $last && $slew > [lindex $index $at+1]} {incr at} {}
  lassign [lrange $index $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# clock network
# The walk follows each clock from its port through buffers, inverters and
# gates. A gate starts a new group, and every other cell on the way is a sink.
# The sinks must be exactly the registers that timing clocks, so that no
# branch is left out unseen.
proc walk {clock} {
  set net [sta::find_net $clock]
  if {$net eq "NULL"} {
    refuse "no net $clock at the clock port"
  }
  set sinks {}
  set nets [list $net]
  set buffers 0
  set inverters 0
  set stack [list [list $net ungated]]
  while {[llength $stack] > 0} {
    lassign [lindex $stack end] net group
    set stack [lrange $stack 0 end-1]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load] || [$pin is_top_level_port]} {
        continue
      }
      set instance [$pin instance]
      set cell [$instance liberty_cell]
      if {$cell eq "NULL"} {
        refuse "no timing model for [get_full_name $instance] on $clock"
      }
      set outputs {}
      set clocked 0
      set members [$instance pin_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {[$member is_driver]} {
          lappend outputs $member
          set clocked [expr {$clocked || [sta::is_clock $member]}]
        }
      }
      $members finish
      set name [get_full_name $instance]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        incr [expr {[$cell is_buffer] ? "buffers" : "inverters"}]
        set next $group
      } elseif {$clocked} {
        dict set sinks $pin [list gate $group]
        set next [regsub {\.u_icg$} $name ""]
      } elseif {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        dict set sinks $pin [list [expr {[$cell name] eq "qr_lane" ? "lane" : "sram"}] $name]
        continue
      } else {
        dict set sinks $pin [list register $group]
        continue
      }
      foreach output $outputs {
        set onward [$output net]
        if {$onward ne "NULL"} {
          lappend stack [list $onward $next]
          lappend nets $onward
        }
      }
    }
    $pins finish
  }

  set timed {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set timed $pin 1
    if {![dict exists $sinks $pin] || [lindex [dict get $sinks $pin] 0] eq "gate"} {
      refuse "register clock pin [get_full_name $pin] is not reached by the walk from the $clock port"
    }
  }
  dict for {pin entry} $sinks {
    if {[lindex $entry 0] ne "gate" && ![dict exists $timed $pin]} {
      refuse "$clock reaches [get_full_name $pin], which is no register clock pin of $clock"
    }
  }
  return [list $sinks $nets $buffers $inverters]
}

# rising edge at a pin, midway between early and late
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    refuse "no rising $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc summary {times {count ""}} {
  if {[llength $times] == 0} {
    return {}
  }
  if {$count eq ""} {
    set count [llength $times]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $count $low [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] $high [expr {$high - $low}]]
}

proc row {label entry {note ""}} {
  lassign $entry count low mean high skew
  say [format "  %-44s %5d %7.1f %7.1f %7.1f %6.1f  %s" $label $count $low $mean $high $skew $note]
}

# registers whose data comes from or goes to the ports
proc port_registers {patterns registers} {
  set found {}
  foreach pattern $patterns {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if {[llength $inputs] + [llength $outputs] == 0} {
      refuse "no port matches $pattern"
    }
    set cells {}
    if {[llength $inputs] > 0} {
      lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat -trace_arcs enabled]
    }
    if {[llength $outputs] > 0} {
      lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat -trace_arcs enabled]
    }
    set names {}
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $registers $name]} {
        dict set names $name 1
      }
    }
    dict set found $pattern [dict keys $names]
  }
  return $found
}

# trunk: the chain of single-load buffers from the port to the first cell
# whose output fans out, the root of the tree
proc trunk_root {clock} {
  set net [sta::find_net $clock]
  set root ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ![$pin is_top_level_port]} {
        lappend loads $pin
      }
    }
    $pins finish
    if {[llength $loads] != 1} {
      break
    }
    set instance [[lindex $loads 0] instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
      break
    }
    set output [lindex [get_pins -of_objects $instance -filter "direction == output"] 0]
    set root $output
    set net [$output net]
  }
  if {$root eq ""} {
    refuse "$clock has no buffer between its port and the first fanout"
  }
  return $root
}

# one clock
# Each group is judged on its arrivals against the insertion window and on
# its spread against the skew target. A lane counts at its pin plus the mean
# insertion of its view, since the lane's budgets count from the mean arrival
# at its registers and the spread behind the pin is the lane's own. The gates'
# clock pins are shown but not judged, because a gate is meant to see the
# clock early.
proc report_clock {clock lanes lane_tables port_patterns skew_max insertion_min insertion_max} {
  lassign [walk $clock] sinks nets buffers inverters
  if {[lindex [[sta::find_clock $clock] waveform] 0] != 0} {
    refuse "$clock does not rise at time 0"
  }

  set unrouted {}
  foreach net $nets {
    if {[sta::Net_wire_capacitance $net [lindex [sta::scenes] 0] max] <= 0} {
      lappend unrouted [get_full_name $net]
    }
  }
  if {[llength $unrouted] > 0} {
    refuse "[llength $unrouted] of [llength $nets] $clock nets have no wire capacitance, so the parasitics do not fit the layout (first [lindex $unrouted 0])"
  }

  # arrivals by group
  set groups {}
  set gates {}
  set registers {}
  set lane_pins {}
  dict for {pin entry} $sinks {
    lassign $entry kind group
    set time [arrival $clock $pin]
    set name [get_full_name [$pin instance]]
    switch $kind {
      register {
        dict lappend groups $group $time
        dict set registers $name [list $group $time]
      }
      sram {
        dict lappend groups srams $time
        dict set registers $name [list srams $time]
      }
      gate {
        lappend gates $time
      }
      lane {
        if {$name ni $lanes} {
          refuse "$clock reaches lane $name, which is not among $lanes"
        }
        set slew [get_property $pin slew_max_rise]
        set early [expr {$time + [interpolate [dict get $lane_tables min] $slew]}]
        set late [expr {$time + [interpolate [dict get $lane_tables max] $slew]}]
        set mean [expr {($early + $late) / 2.0}]
        dict set lane_pins $name [list $time $slew $early $late]
        dict set groups $name [list $mean]
        dict set registers $name [list $name $mean]
      }
    }
  }
  foreach lane $lanes {
    if {![dict exists $lane_pins $lane]} {
      refuse "group $lane is empty: $clock reaches no clock pin of $lane"
    }
  }
  if {[llength $lanes] > 0 && ![dict exists $groups srams]} {
    refuse "group srams is empty: $clock reaches no SRAM clock pin"
  }
  if {![dict exists $groups ungated]} {
    refuse "group ungated is empty on $clock"
  }
  set ports [port_registers $port_patterns $registers]

  say ""
  say "$::corner $clock: $buffers buffers, $inverters inverters, [llength $gates] gates in the tree"
  set root [trunk_root $clock]
  set root_time [arrival $clock $root]
  say [format "  west pin to the root (%s): %.1f ps" [get_full_name [$root instance]] $root_time]
  say [format "  %-44s %5s %7s %7s %7s %6s" "group (arrival in ps)" sinks min mean max skew]
  set all {}
  set judged {}
  foreach group [lsort [dict keys $groups]] {
    if {$group in [concat ungated srams $lanes]} {
      continue
    }
    lappend judged "gate $group" [summary [dict get $groups $group]]
  }
  lappend judged ungated [summary [dict get $groups ungated]]
  if {[dict exists $groups srams]} {
    lappend judged "SRAM clock pins" [summary [dict get $groups srams]]
  }
  foreach lane $lanes {
    lassign [dict get $lane_pins $lane] time slew early late
    row "$lane pin" [summary [list $time]] [format "%.1f from the root; view adds %.1f to %.1f at %.1f ps slew" \
      [expr {$time - $root_time}] [expr {$early - $time}] [expr {$late - $time}] $slew]
    lappend judged "$lane registers" [summary [dict get $groups $lane]]
  }
  dict for {pattern names} $ports {
    if {[llength $names] == 0} {
      refuse "group of port registers $pattern is empty on $clock"
    }
    set times {}
    foreach name $names {
      lappend times {*}[lrange [dict get $registers $name] 1 end]
    }
    lappend judged "port registers $pattern" [summary $times]
  }
  foreach {label entry} $judged {
    if {[llength $entry] == 0} {
      refuse "group $label is empty on $clock"
    }
    set lane [lindex $label 0]
    if {[dict exists $lane_pins $lane]} {
      lassign [dict get $lane_pins $lane] time slew early late
      row $label [list 1 $early [lindex $entry 2] $late [expr {$late - $early}]] "judged at its mean"
    } else {
      row $label $entry
    }
  }
  row "gate clock pins (not judged)" [summary $gates]
  dict for {group times} $groups {
    lappend all {*}$times
  }
  set overall [summary $all [expr {[dict size $sinks] - [llength $gates]}]]
  row "all sinks" $overall

  # groups that exchange data
  # Every path from a group's outputs to another group's inputs counts, and
  # scan shift paths are counted apart, because their hold checks see the
  # same skew at any shift speed.
  set spans {}
  dict for {group times} $groups {
    dict set spans $group [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set members {}
  dict for {name entry} $registers {
    dict lappend members [lindex $entry 0] $name
  }
  set links {}
  dict for {group names} $members {
    set outputs {}
    foreach name $names {
      set cell_pins [[sta::find_instance $name] pin_iterator]
      while {[$cell_pins has_next]} {
        set pin [$cell_pins next]
        if {[$pin is_driver]} {
          lappend outputs $pin
        }
      }
      $cell_pins finish
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs enabled] {
      set name [get_full_name [$pin instance]]
      if {![dict exists $registers $name]} {
        continue
      }
      set other [lindex [dict get $registers $name] 0]
      if {$other eq $group} {
        continue
      }
      set kind [expr {[regexp {^(SI|scan_in\[\d+\])$} [$pin port_name]] ? "scan" : "data"}]
      set pair [lsort [list $group $other]]
      if {![dict exists $links $pair] || $kind eq "data"} {
        dict set links $pair $kind
      }
    }
  }
  if {[dict size $groups] > 1 && [dict size $links] == 0} {
    refuse "no path found between any two groups of $clock"
  }
  set worst {}
  dict for {pair kind} $links {
    lassign [dict get $spans [lindex $pair 0]] low high
    lassign [dict get $spans [lindex $pair 1]] other_low other_high
    set apart [expr {max($high, $other_high) - min($low, $other_low)}]
    if {![dict exists $worst $kind] || $apart > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $apart {*}$pair]
    }
  }
  foreach kind {data scan} {
    set count [llength [lsearch -all [dict values $links] $kind]]
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] apart first second
      say [format "  worst of %d group pairs linked by %s paths: %s and %s, %.1f ps apart" \
        $count [expr {$kind eq "data" ? "functional" : "scan shift only"}] $first $second $apart]
    }
  }

  # targets
  set found {}
  foreach {label entry} $judged {
    lassign $entry count low mean high spread
    if {$spread > $skew_max} {
      lappend found [format "%s %s: skew %.1f ps over %.1f ps" $clock $label $spread $skew_max]
    }
    if {$low < $insertion_min} {
      lappend found [format "%s %s: earliest arrival %.1f ps before %.1f ps" $clock $label $low $insertion_min]
    }
    if {$high > $insertion_max} {
      lappend found [format "%s %s: latest arrival %.1f ps after %.1f ps" $clock $label $high $insertion_max]
    }
  }
  if {[lindex $overall 4] > $skew_max} {
    lappend found [format "%s all sinks: skew %.1f ps over %.1f ps" $clock [lindex $overall 4] $skew_max]
  }
  dict for {kind entry} $worst {
    lassign $entry apart first second
    if {$apart > $skew_max} {
      lappend found [format "%s groups %s and %s, linked by %s paths: %.1f ps apart over %.1f ps" \
        $clock $first $second [expr {$kind eq "data" ? "functional" : "scan"}] $apart $skew_max]
    }
  }
  say [format "  targets: skew %.1f ps, insertion %.1f to %.1f ps, %d misses" \
    $skew_max $insertion_min $insertion_max [llength $found]]
  return $found
}

set lane_tables [tree_path_tables $::env(CLOCK_LANE_LIB) core_clk]
lappend misses {*}[report_clock core_clk $::env(CLOCK_LANES) $lane_tables $::env(CLOCK_PORTS) {*}$core_targets]
lappend misses {*}[report_clock ring_clk {} {} $::env(CLOCK_RING_PORTS) {*}$ring_targets]

say ""
foreach miss $misses {
  say "MISS clock tree: $corner $miss"
}
if {[llength $misses] > 0} {
  say "FAIL clock tree $corner: [llength $misses] misses"
  finish 1
}
say "PASS clock tree $corner: every group within its targets"
finish 0

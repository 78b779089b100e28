# Bounds of the raw resets' paths into registers of the other clock, from a sign-off run's netlist and SS parasitics

foreach file [concat $::env(BOUND_LIBS) $::env(BOUND_NETLIST) $::env(BOUND_SPEF) $::env(BOUND_SDC)] {
  if {![file readable $file]} {
    puts "FAIL reset bound: cannot read $file"
    exit 2
  }
}

foreach lib $::env(BOUND_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUND_NETLIST)
link_design bd_eval
set ::clock_tree_built 1
read_sdc $::env(BOUND_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUND_SPEF)

# each raw reset against the clock that it does not reset
set crossings {ring_rst_n core_clk core_rst_n ring_clk}
set required_registers $::env(BOUND_REGISTERS)
set misses 0
set found_registers {}

foreach {port clock} $crossings {
  set period [get_property [get_clocks $clock] period]
  set report [file join $::env(BOUND_OUT) "${port}_${clock}.txt"]
  report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -digits 1 > $report

  # one block a path: endpoint, bound, arrival and slack
  set handle [open $report]
  set text [read $handle]
  close $handle
  set blocks [lrange [split [regsub -all {\nStartpoint: } "\n$text" "\x01"] "\x01"] 1 end]
  if {[llength $blocks] == 0} {
    if {![regexp {No paths found} $text]} {
      puts "FAIL reset bound: $report holds neither paths nor 'No paths found'"
      exit 2
    }
    puts [format "reset bound: %s into %s registers: no path" $port $clock]
    continue
  }
  foreach block $blocks {
    if {![regexp {Endpoint: (\S+)} $block -> endpoint]} {
      puts "FAIL reset bound: a path of $report has no endpoint"
      exit 2
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+max_delay$} $block -> bound]} {
      puts [format "MISS reset bound: %s to %s (%s) has no set_max_delay bound" $port $endpoint $clock]
      incr misses
      continue
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $block -> arrival] \
          || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $block -> slack]} {
      puts "FAIL reset bound: the path to $endpoint in $report has no arrival or slack line"
      exit 2
    }
    set line [format "%s to %s (%s): bound %.1f ps, one period %.1f ps, arrival %.1f ps, slack %.1f ps" \
      $port $endpoint $clock $bound $period $arrival $slack]
    if {$bound > $period} {
      puts "MISS reset bound: $line, bound above one period"
      incr misses
    } elseif {$slack < 0} {
      puts "MISS reset bound: $line, bound missed"
      incr misses
    } else {
      puts "reset bound: $line"
    }
    foreach pattern $required_registers {
      if {[string match $pattern $endpoint]} {
        lappend found_registers $pattern
      }
    }
  }
}

# the synchronizer that the power-up hold needs must be among the endpoints
foreach pattern $required_registers {
  if {$pattern ni $found_registers} {
    puts "FAIL reset bound: no bounded path from a raw reset to $pattern"
    exit 2
  }
}
if {$misses} {
  puts "MISS reset bound: $misses paths"
  exit 1
}
puts "PASS reset bound: every raw reset path into the other clock's registers is bounded to one period and met"

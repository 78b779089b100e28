# One level read back from its hand-off files, against the slack that the
# design's own constraints gave on the routed database

source [file dirname [info script]]/figures.tcl
set corners {SS TT FF}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lefs $::env(FLOW_HOME)/platforms/asap7/lef

# physical views
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(HANDOFF_MACROS) {
  read_lef $lefs/$macro.lef
}
foreach stem $::env(HANDOFF_BLOCKS) {
  read_lef $stem.lef
}

# libraries of every corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(HANDOFF_MACROS) {
    read_liberty -corner $corner $nldm/$macro.lib
  }
  foreach stem $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $corner ${stem}_[string tolower $corner].lib
  }
}

# netlist, parasitics and constraints
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)_[string tolower $corner].spef
}
report_parasitic_annotation
read_sdc $::env(HANDOFF_SDC_OUT)

# comparison
set file [open $::env(HANDOFF_FIGURES)]
set expected {}
foreach line [split [string trim [read $file]] \n] {
  lassign $line name check value
  dict set expected [list $name $check] $value
}
close $file
set found {}
foreach line [handoff_figures $corners] {
  lassign $line name check value
  dict set found [list $name $check] $value
}
set misses {}
dict for {key value} $expected {
  if {![dict exists $found $key]} {
    lappend misses "[join $key] is missing"
    continue
  }
  set got [dict get $found $key]
  set same [expr {$value eq $got}]
  if {!$same && [string is double -strict $value] && [string is double -strict $got]} {
    set same [expr {abs($value - $got) <= 0.01}]
  }
  if {!$same} {
    lappend misses "[join $key] slack $got, the design's constraints give $value"
  }
}
dict for {key value} $found {
  if {![dict exists $expected $key]} {
    lappend misses "[join $key] is new"
  }
}
foreach miss [lrange $misses 0 19] {
  puts "MISS hand-off timing: $miss"
}
if {[llength $misses] > 0} {
  error "[llength $misses] of [dict size $expected] figures differ from the design's constraints"
}
puts "PASS hand-off timing: [dict size $expected] figures as the design's constraints give them"

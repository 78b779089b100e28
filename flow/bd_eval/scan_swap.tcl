# Scan flops in place of plain ones, after the floorplan

# Each DFFHQN becomes the SDFH of its size and threshold under the same name,
# with SE on scan_en. SI stays open until the chains are stitched after global
# placement. The masters differ in their pins, so swapMaster refuses them and
# each flop is made anew.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    lappend flops [list $inst SDFHx${size}_ASAP7_75t_$vt]
  }
}

foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
}
set swapped [llength $flops]

set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $swapped swapped, [llength $plain] plain flops or latches left"
if {[llength $plain] > 0} {
  error "registers without a scan twin: [lrange $plain 0 9]"
}

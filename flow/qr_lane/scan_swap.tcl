# Scan flops in place of plain ones

# The kit has no scan-replace flow of its own, so each DFFHQN becomes the SDFH
# of its size and threshold under the same name, with SE on scan_en. SI stays
# open until the chains are stitched after global placement.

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
  lassign $entry inst twin
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_en
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan flops: [llength $flops] swapped, $plain plain flops left"
if {$plain > 0} {
  error "flops without a scan twin remain"
}

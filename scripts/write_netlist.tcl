# Netlist of a placed or routed level, from its DEF

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps have no signal pins and no simulation model, so they
# are dropped from the written netlist.
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "netlist: $physical cells without signal pins left out"

# A net that shares its name with an instance is not legal Verilog, and the
# simulator refuses it. Such nets are renamed in the written copy only.
set renamed 0
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL"} {
    $net rename "[$inst getName]_net"
    incr renamed
  }
}
if {$renamed > 0} {
  puts "netlist: $renamed nets named like an instance, renamed with the suffix _net"
}

write_verilog $::env(NETLIST_FILE)

# parasitics estimated from placement, for timing before extraction
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
  }
  source $::env(NETLIST_RC)
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
  puts "netlist: parasitics estimated from placement in $::env(NETLIST_SPEF)"
}

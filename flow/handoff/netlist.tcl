# Routed netlist of one level

read_db $::env(HANDOFF_ODB)

# Taps, fill and decaps carry no logic, so they stay out of the netlist, as in
# the flow's own final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

# A net named like an instance is not legal Verilog. Renaming it here would
# part the netlist from the SPEF, so the level must be mended instead.
set block [ord::get_db_block]
set clashes {}
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    lappend clashes [$inst getName]
  }
}
if {[llength $clashes] > 0} {
  error "nets named like an instance: [llength $clashes], such as [lrange $clashes 0 4]"
}

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)

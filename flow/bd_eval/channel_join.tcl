# Repeaters and the buffers behind the channel stages join the channel fences

# Each channel is a fence for its lane's bus stage. Repair puts repeaters on
# the long wires from the west and east pins and on the buses over the lanes;
# those that repair placed over a lane or in its channel, and every buffer
# whose loads all lie in one fence, join that fence, so that legalization
# keeps them in the channel rather than far off in the centre.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  lappend fences $group
}

# each fence's side: its channel and the two lanes beside it
set lanes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "qr_lane" ? [$inst getBBox] : [continue]}
}]
set sides {}
foreach group $fences {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set west [$box xMin]
  set east [$box xMax]
  foreach lane $lanes {
    if {[$lane xMax] == [$box xMin]} {
      set west [$lane xMin]
    }
    if {[$lane xMin] == [$box xMax]} {
      set east [$lane xMax]
    }
  }
  lappend sides [list $west $east $group]
}

proc side_of {sides x} {
  foreach side $sides {
    lassign $side west east group
    if {$x >= $west && $x <= $east} {
      return $group
    }
  }
  return ""
}

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set group [side_of $sides [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$group eq ""} {
    set names {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            set load_group [[$load getInst] getGroup]
            lappend names [expr {$load_group eq "NULL" ? "" : [$load_group getName]}]
          }
        }
      }
    }
    set names [lsort -unique $names]
    if {[llength $names] == 1 && [lindex $names 0] ne ""} {
      set group [$block findGroup [lindex $names 0]]
    }
  }
  if {$group ne ""} {
    $group addInst $inst
    incr joined
  }
}
puts "channel fences: $joined repeaters joined"

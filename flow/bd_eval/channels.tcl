# Channel regions for the far lanes' bus stages, and the access gaps

source $::env(BD_FLOW)/geometry.tcl

set g [strip_geometry]
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Registers wired to a lane's signal pins, through buffers and inverters: the
# stage that drives its load pins and the stage that takes its results.
proc lane_stage_registers {block lane_name} {
  set lane [$block findInst $lane_name]
  set found {}
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^(ld|res)_} [[$iterm getMTerm] getName]]} {
      continue
    }
    set front [list $net]
    set seen {}
    while {[llength $front] > 0} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      if {[lsearch -exact $seen [$net getName]] >= 0} {
        continue
      }
      lappend seen [$net getName]
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $lane || [[$inst getMaster] isBlock]} {
          continue
        }
        set toward_lane [expr {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]}]
        if {!$toward_lane} {
          continue
        }
        if {[is_register $inst]} {
          lappend found [$inst getName]
        } elseif {[is_repeater $inst]} {
          foreach next [$inst getITerms] {
            set next_net [$next getNet]
            if {$next_net ne "NULL" && [$next_net getSigType] eq "SIGNAL" && $next ne $other} {
              lappend front $next_net
            }
          }
        }
      }
    }
  }
  lsort -unique $found
}

# Lane 0's and lane 3's stages must sit in their channels; the regions are
# inclusive, so clock, hold and repair buffers may join them there.
set lanes [instances_of qr_lane]
foreach lane_name [list [lindex $lanes 0] [lindex $lanes 3]] channel_key {channel01 channel23} {
  set registers [lane_stage_registers $block $lane_name]
  if {[llength $registers] == 0} {
    error "no stage registers found at $lane_name"
  }
  lassign [dict get $g $channel_key] x0 x1
  set y0 [dict get $g margin]
  set y1 [expr {$y0 + [dict get $g core_height]}]
  set region [odb::dbRegion_create $block "${channel_key}_stage"]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region "${channel_key}_stage"]
  foreach name $registers {
    $group addInst [$block findInst $name]
  }
  puts [format "  %-10s %4d stage registers of %s in %.2f to %.2f um" \
    $channel_key [llength $registers] $lane_name $x0 $x1]
}

# access gaps
# Nothing is placed between a lane's port edge and the outer stores, so the
# lane pins and the stores' backs keep their routing access.
set store_y [dict get $g store_y]
set top [expr {[dict get $g margin] + [dict get $g core_height]}]
set lane1_east [expr {[dict get $g lane1] + [dict get $g lane_width]}]
create_blockage -region [list $lane1_east $store_y [dict get $g store0] $top]
set store3_east [expr {[dict get $g store3] + [dict get $g store_width]}]
create_blockage -region [list $store3_east $store_y [dict get $g lane2] $top]

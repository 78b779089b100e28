# Static drop estimate of the top's grid, fed at the assumed bump sites

# A design aid for the grid, run on a placed or routed stage: the lanes and
# SRAMs get their planned power, the top's cells the timer's power at the
# typical corner, and each rail is fed where the chip's bumps would stand.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeram7_256x32.lib
read_liberty $::env(LANE_VIEWS)/qr_lane_typical.lib
read_db $::env(IR_ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(BD_FLOW)/supply_rc.tcl

# macro power
set block [ord::get_db_block]
set planned [dict create qr_lane $::env(IR_LANE_MW) fakeram7_256x256 3.5 fakeram7_256x32 0.8]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $planned $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $planned $master] * 1e-3}]
  }
}

# bump sites
# Each rail's bumps stand 50 um apart in both directions, the VSS bumps
# BD_BUMP_RAILS_APART from the VDD bumps in x, from the first VDD bump at
# BD_BUMP_X and in the rows of BD_BUMP_ROWS. Each 16 um pad feeds the three M9
# straps of its net under it, at three points each.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_x [expr {double([$die xMax]) / $dbu}]
proc write_bumps {file first_x die_x volts} {
  set out [open $file w]
  for {set x $first_x} {$x + 8.0 <= $die_x} {set x [expr {$x + 50.0}]} {
    foreach row $::env(BD_BUMP_ROWS) {
      foreach dx {-5.0 0.0 5.0} {
        foreach dy {-6.0 0.0 6.0} {
          puts $out [format "%.3f, %.3f, 1.5, %.3f" [expr {$x + $dx}] [expr {$row + $dy}] $volts]
        }
      }
    }
  }
  close $out
}
write_bumps $::env(IR_DIR)/VDD.vsrc $::env(BD_BUMP_X) $die_x 0.7
write_bumps $::env(IR_DIR)/VSS.vsrc [expr {$::env(BD_BUMP_X) + $::env(BD_BUMP_RAILS_APART)}] $die_x 0.0

# The grid's M9 straps are the block's supply pins, and the solver would take
# every pin as a source, so this session drops them and feeds the bumps alone.
foreach net {VDD VSS} {
  foreach port [[$block findNet $net] getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/$net.vsrc \
    -voltage_file $::env(IR_DIR)/$net.voltage.csv -enable_em -em_outfile $::env(IR_DIR)/$net.current.csv
}

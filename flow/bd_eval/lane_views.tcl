# Abstract and timing view of the lane from its own layout, one corner a session

# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each corner is written in a session of its own.
set corner $::env(LANE_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_db $::env(LANE_ODB)

# The view is written without the port drivers, which write_timing_model
# would count into every arc.
set ::env(LANE_NO_DRIVERS) 1
set ::clock_tree_built 0
read_sdc $::env(LANE_SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A lane placed but without its clock tree would show its whole clock net as
# the clock pin's load and no insertion delay. A tree built in this session
# alone, and not saved, stands in for the lane's own until it has one.
set built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set built 1
    break
  }
}
if {!$built} {
  set_wire_rc -clock -layer M5
  clock_tree_synthesis
}
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC_FILE)
set_propagated_clock [all_clocks]

# extracted wires once the lane is routed, placement estimates before
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef $::env(VIEWS_DIR)/qr_lane_$corner.spef
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name qr_lane_$corner -cell_name qr_lane $::env(VIEWS_DIR)/qr_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/qr_lane.lef
}

# Abstract and timing view of the routed lane, one corner a session

# With several corners loaded, every view would get the slow corner's
# clock-to-output and hide hold at the top, so the Makefile runs this script
# once for each corner.
set corner $::env(VIEW_CORNER)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# kit cells of this corner, the flow's release of each library
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set libs [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    read_liberty [lindex $libs 0]
  }
}
read_liberty $nldm/fakeregfile_128x64.lib
read_db $::env(VIEW_ODB)

# constraints
# The view is written without port drivers, which write_timing_model would
# count into every arc, and with the test controls free rather than held at
# their functional value, so that the scan arcs of the shift mode stand in the
# view beside the functional ones.
set ::env(LANE_NO_DRIVERS) 1
set ::env(LANE_SCAN_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
set spef $::env(VIEW_DIR)/qr_lane_[string tolower $corner].spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef $spef

report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name qr_lane_[string tolower $corner] -cell_name qr_lane \
  $::env(VIEW_DIR)/qr_lane_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/qr_lane.lef
}

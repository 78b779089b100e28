# Timing of the routed top in one mode and corner, on extracted parasitics

set corner $::env(REPORT_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $nldm/fakeram7_256x256.lib
read_liberty $nldm/fakeram7_256x32.lib
read_liberty $::env(LANE_VIEWS)/qr_lane_$corner.lib
read_db $::env(ROUTE_ODB)

# The clock tree is built, so port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(ROUTE_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

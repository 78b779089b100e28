# Timing of the placed top at the slow corner, by ideal clocks and placement parasitics

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACE_ODB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_wns
report_tns
report_worst_slack -min
report_clock_min_period

# endpoints by group, then the worst paths in full
report_checks -path_delay max -group_path_count 40 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

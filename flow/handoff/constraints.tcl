# Constraints of one mode, written with the values the timer gives them on the
# routed level, at the three corners

source [file dirname [info script]]/figures.tcl
set corners {SS TT FF}
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The written file holds what sign-off reads: port drivers set and the test
# controls at the mode's own values. The flow's settings that drop the drivers
# or free the test controls are taken away if the caller left them set.
foreach name {LANE_NO_DRIVERS LANE_SCAN_FREE BD_NO_DRIVERS BD_SCAN_FREE} {
  unset -nocomplain ::env($name)
}

# libraries and parasitics of every corner
define_corners {*}$corners
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $::env(HANDOFF_MACROS) {
    read_liberty -corner $corner $nldm/$macro.lib
  }
  foreach stem $::env(HANDOFF_BLOCKS) {
    read_liberty -corner $corner ${stem}_[string tolower $corner].lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF)_[string tolower $corner].spef
}

# Port budgets count from the mean clock arrival once the tree is built. With
# all three corners loaded, the reference register is the one nearest the mean
# at every corner, so one file serves each of them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)

# The writer names the slow library in each port driver, which a session at
# another corner would not find, so the library is taken out again.
set file [open $::env(HANDOFF_SDC_OUT)]
set text [read $file]
close $file
set file [open $::env(HANDOFF_SDC_OUT) w]
puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 }]
close $file

# figures for the read-back
set file [open $::env(HANDOFF_FIGURES) w]
puts $file [join [handoff_figures $corners] \n]
close $file

# Synthesis of one level with gatesyn; flow.mk sets the environment

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)

# cells kept out
# Plain flops are limited to DFFHQN, whose scan twin SDFH replaces them in the
# layout; latches, scan flops and clock gates come only from the RTL's wrappers.
set_dont_use $::env(SYNTH_DONT_USE)

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
read_rtl -top $top -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SLVT share
# A leakier twin counts as larger by this share; it holds SLVT under its cap.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt

write_netlist $out_dir/$top.v

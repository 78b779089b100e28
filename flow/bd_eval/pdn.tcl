# Supply grid of the strip: M8 and M9 mesh, via stacks to the lanes' M5 pins

source $::env(BD_FLOW)/geometry.tcl
set g [strip_geometry]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps stand on a 10 um pitch, VDD at 5 um and VSS at 0 um past
# every 10 um of the die, so that bumps 50 um apart per rail, offset 25 um
# between the rails, land on straps of their own net.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# pdngen counts the offset from the core's edge to the first strap's centre.
set m9_offset [expr {fmod(5.0 - [dict get $g margin] + 10.0, 10.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset -starts_with POWER

# M8 straps cross the lanes, where each one lands a via stack on every lane
# M5 pin it meets. The stacks block the M6 tracks under the strap, so the
# straps stand 21.6 um apart as pairs and keep clear of the lanes' mid-edge
# clock pin, where the clock trunk crosses on M6.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0 -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: via stacks from the M8 straps down to the lane supply pins
define_pdn_grid -macro -cells {qr_lane} -name lane -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMs: the core M5 straps pass over their M4 supply pins
define_pdn_grid -macro -cells {fakeram7_.*} -name sram -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# Supply grid of the strip: M8 and M9 mesh, via stacks to the lanes' M5 pins

source $::env(BD_FLOW)/geometry.tcl
set g [strip_geometry]

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps stand on a 5 um pitch per rail, VDD straps in line with the
# VDD bumps and VSS straps 2.5 um from them, so that each 16 um bump pad lands
# on three straps of its own net. They are 1.5 um wide, 1.0 um apart, the
# spacing that straps the length of the die need.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(BD_M5_PITCH) -offset 0.3
# pdngen counts the offset from the core's edge to the first strap's centre.
set m9_offset [expr {fmod($::env(BD_BUMP_X) - [dict get $g margin] + 5.0, 5.0)}]
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -offset $m9_offset -starts_with POWER

# M8 straps run east to west over the whole strip, 2.0 um wide every 6.0 um
# for each rail, and spread each bump's current along the lanes (the plan's
# "Top supply grid" derives width and pitch from the lanes' current).
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.0 -starts_with POWER

# Each stack from M5 to M8 has four cuts on M6 and M7. A stack as wide as the
# M8 strap would leave 1.6 um tall landing pads on M6 (past its 640 nm maximum
# width), and the narrow stacks keep most M6 tracks under the straps open for
# the buses over the lanes.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: via stacks from the M8 straps down to the lane supply pins
define_pdn_grid -macro -cells {qr_lane} -name lane -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# SRAMs: the core M5 straps pass over their M4 supply pins
define_pdn_grid -macro -cells {fakeram7_.*} -name sram -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

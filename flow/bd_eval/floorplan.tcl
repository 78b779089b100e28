# Strip outline from the lane abstract, before initialize_floorplan

source $::env(BD_FLOW)/geometry.tcl
source $::env(BD_FLOW)/dont_use.tcl

set g [strip_geometry]
strip_report $g

set margin [dict get $g margin]
set ::env(DIE_AREA) [list 0 0 [dict get $g die_width] [dict get $g die_height]]
set ::env(CORE_AREA) [list $margin $margin \
  [expr {$margin + [dict get $g core_width]}] [expr {$margin + [dict get $g core_height]}]]

# the layout tool's own settings, kept in the database
if {[info exists ::env(BD_TOOL_SETTINGS)]} {
  source $::env(BD_TOOL_SETTINGS)
}

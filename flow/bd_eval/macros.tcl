# Lanes and SRAMs of the strip, found by their masters

source $::env(BD_FLOW)/geometry.tcl

set g [strip_geometry]
set block [ord::get_db_block]

# lanes
# Lanes 0 and 1 are mirrored so that their port edge faces east; lanes 2 and
# 3 keep R0, port edge west. Lane order is the order of the instance names.
set lanes [instances_of qr_lane]
if {[llength $lanes] != 4} {
  error "expected four qr_lane instances, found [llength $lanes]"
}
set y [dict get $g margin]
foreach lane $lanes key {lane0 lane1 lane2 lane3} orientation {MY MY R0 R0} {
  place_macro -macro_name $lane -location [list [dict get $g $key] $y] -orientation $orientation -exact
  puts [format "  %-12s %-10s x %8.3f  %s" $key $lane [dict get $g $key] $orientation]
}

# channel store
# The stores stand in one row under the north edge, in pairs whose pin edges
# (west in R0) face the logic column between them: MY, R0, MY, R0.
set stores [instances_of fakeram7_256x256]
if {[llength $stores] != 4} {
  error "expected four fakeram7_256x256 instances, found [llength $stores]"
}
foreach store $stores key {store0 store1 store2 store3} orientation {MY R0 MY R0} {
  place_macro -macro_name $store -location [list [dict get $g $key] [dict get $g store_y]] \
    -orientation $orientation -exact
  puts [format "  %-12s %-40s x %8.3f  %s" $key $store [dict get $g $key] $orientation]
}

# candidate queue
# Upright at the south end of column A, pins west, clear of both stores' pin
# edges by about 8 um on each side and of the core's south edge by 5 um.
set queues [instances_of fakeram7_256x32]
if {[llength $queues] != 1} {
  error "expected one fakeram7_256x32 instance, found [llength $queues]"
}
place_macro -macro_name [lindex $queues 0] \
  -location [list [dict get $g queue_x] [dict get $g queue_y]] -orientation R0 -exact
puts [format "  %-12s %-40s x %8.3f  R0" queue [lindex $queues 0] [dict get $g queue_x]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

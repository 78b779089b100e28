# Global route of the placed top, for its congestion before the clock tree

read_db $::env(PLACE_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose

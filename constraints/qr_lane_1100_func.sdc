# QR lane, 1.1 GHz speed grade, functional mode (ps, fF)

# The 1.0 GHz constraints at a 909 ps core period. Each lane port keeps half the
# period, rounded down, as 500 ps was at 1,000 ps.
set ::core_period 909
set ::lane_budget 454
source [file join [file dirname [file normalize [info script]]] qr_lane_func.sdc]

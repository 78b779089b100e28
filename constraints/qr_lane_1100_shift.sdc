# QR lane, 1.1 GHz speed grade, scan shift at 100 MHz (ps, fF)

# Shift does not depend on the core period, so the 1.0 GHz constraints stand.
source [file join [file dirname [file normalize [info script]]] qr_lane_shift.sdc]

# bd_eval, 1.1 GHz speed grade, scan shift at 100 MHz (ps, fF)

# The 1.0 GHz constraints at a 909 ps core period. Shift itself is unchanged; the
# crossings keep their bound of one core period.
set ::core_period 909
source [file join [file dirname [file normalize [info script]]] bd_eval_shift.sdc]

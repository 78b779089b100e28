# bd_eval, 1.1 GHz speed grade, functional mode (ps, fF)

# The 1.0 GHz constraints at a 909 ps core period. The top's own bound into each lane
# input follows the lane's port budget.
set ::core_period 909
set ::lane_budget 454
source [file join [file dirname [file normalize [info script]]] bd_eval_func.sdc]

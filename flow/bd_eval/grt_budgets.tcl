# Port budgets on global routes, before the stage's repair

# The port budgets count from the mean clock arrival, and the constraints that
# the stage loads name the register nearest that mean at the clock tree stage,
# on placement estimates. Global routes move the tree's arrivals by tens of
# picoseconds, so the budgets are taken again from a first global route: the
# stage's own routing and repair then work against them.
global_route
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(BD_SDC)

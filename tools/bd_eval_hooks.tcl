# Layout tool commands that the top's flow scripts call by procedure

# routing layers of the given nets, which the routers and repairs keep to
proc bd_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# the tool's own evening out of the standing clock trees, by skew alone
proc bd_even_clock_trees {max_skew} {
  repair_clock_tree -no_timing -max_skew $max_skew
}

# hold repair of the ends that miss the margin, with no padding of the ends
# that meet it
proc bd_repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

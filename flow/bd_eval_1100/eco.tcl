# Timing ECO on the routed 1.1 GHz top, between detailed routing and the final stage

# As the 1.0 GHz top's ECO stage, but without a hold margin on the lanes'
# result takers. Flat timing with every lane-crossing net joined from both
# levels' SPEF gave lane 1's results 46.0 ps of FF hold on release 1.5's top,
# 35 ps of it from that margin, and 18.5 ps on a top without the margin and
# without a lane delay buffer, so the result paths need no more than any
# other end (run record "Flat timing across both levels").
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BD_TOOL_HOOKS)
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin $::env(BD_ECO_HOLD_MARGIN)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# The extraction keeps its default context depth. A depth of 1 brought its
# total capacitance within 0.2% of sign-off's, but read SS setup up to 32 ps
# better than sign-off and the store's SRAM clocks 5 to 9 ps early.
proc slacks {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  # The port budgets count from the mean clock arrival on these parasitics,
  # not on the estimates that chose the reference register at the tree stage.
  set ::clock_tree_built 1
  read_sdc $::env(BD_SDC)
  list [worst_slack -max] [worst_slack -min]
}

lassign [slacks $rules $::env(RESULTS_DIR)/5_4_eco_before.spef] setup hold
puts [format "eco: before, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
if {$setup >= 0 && $hold >= $hold_margin} {
  puts "eco: nothing to mend"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# pins of every net before the repair
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair with the standing cells locked
# Fillers leave first so that new cells find room, and only new and resized
# cells move in the legalization.
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Hold is mended only where it misses: the repair would otherwise pad every
# end that meets the margin narrowly, hundreds of buffers for one miss.
if {$hold < $hold_margin} {
  bd_repair_missed_hold $hold_margin
}
if {$setup < 0} {
  repair_timing -setup
}
foreach inst $locked {
  if {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# nets to route again: new nets, nets whose pins changed, nets of resized cells
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "eco: $touched nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

lassign [slacks $rules $::env(RESULTS_DIR)/5_4_eco_after.spef] setup hold
puts [format "eco: after, worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
write_db $::env(RESULTS_DIR)/5_route.odb

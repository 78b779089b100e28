# Port budgets on global routes, and the channel-estimate inputs' hold padding kept on the port side

source $::env(BD_FLOW)/grt_budgets.tcl

# Every chest_ input feeds both entries of the store's input FIFO from its port
# buffer, and needs some 50 ps more hold at FF there, since the entries' gated
# clock runs late against the port reference. Padded behind the port buffer,
# each entry got a chain of its own (881 hold buffers on these inputs in one
# layout, 771 where most chains stood ahead of the buffer), so the buffers'
# output nets are held and the repair pads the port's own net, a chain a bit.
set held [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [get_nets -of_objects [get_ports chest_*]]] \
  -filter "direction == output"]]
set_dont_touch $held
puts "chest inputs: [llength $held] port buffer nets held"

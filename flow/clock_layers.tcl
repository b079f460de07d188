# CLOCK ROUTING LAYERS
# Clock nets may also use TopMetal1, the only vertical layer above the SRAMs' obstructions (Metal1
# to Metal4). Held to Metal5, the tree's trunks went round the bank columns: in R26
# clknet_5_0_0_clk_regs, 515 um from its driver to its farthest load, routed 2,288 um, its loads
# saw 0.81 ns of slew at the slow corner on the global routes, and bank 0's write_address[5], the
# end of scan chain 2 and so a port register, came 0.82 ns after the port registers' mean (limit
# 0.5 ns). Every stage from the tree on sets its layers with routing_layers, so that the ranges stay
# the same, and sources this file after flow/rc.tcl. Placement keeps its own setting, since it has
# no clock nets.
set clock_max_routing_layer TopMetal1
proc routing_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::clock_max_routing_layer
}
# The detailed router takes the signal range of set_routing_layers (its own layer options are
# refused, DRT-0509), and stopped on a clock guide on TopMetal1 (DRT-0155, R27's first route). It
# runs between detailed_route_layers and routing_layers: the guides, made before, keep signal nets
# on Metal5 and below.
proc detailed_route_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::clock_max_routing_layer \
    -clock $::min_routing_layer-$::clock_max_routing_layer
}

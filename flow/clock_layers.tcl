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
# The detailed router takes the signal range unless told otherwise, and then stops on a clock
# guide on TopMetal1 (DRT-0155, R27's first route). It gets the whole range; the guides keep
# signal nets to Metal5.
set detailed_route_layers [list -bottom_routing_layer $min_routing_layer -top_routing_layer $clock_max_routing_layer]

# The estimates' layer figures (flow/rc.tcl) were fitted on routes without TopMetal1, so TopMetal1
# takes the technology LEF's figures: 0.021 ohm/sq at its width of 1.64 um, area and edge
# capacitance at that width, and 4 ohm for a TopVia1 cut; units are the libraries' kohm and pF.
set top_metal_r 0.0128e-3
set top_metal_c 0.111e-3
set top_via_r 0.004
dict for {corner scale} $corner_scale {
  set_layer_rc -corner $corner -layer TopMetal1 -resistance $top_metal_r -capacitance [expr {$top_metal_c * $scale}]
  set_layer_rc -corner $corner -via TopVia1 -resistance $top_via_r
}

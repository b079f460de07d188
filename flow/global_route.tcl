source flow/settings.tcl
source flow/views.tcl
read_db build/place/$design.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
file mkdir build/route

# CONGESTION
# The layer adjustments are set only here, because the placer reads them too and inflates cells.
# Rip-up rounds are capped, so that an overflowing placement ends with its map instead of running on.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $congestion_iterations \
  -congestion_report_file build/route/congestion.rpt
report_wire_length -net * -global_route -summary > build/route/wire_length.rpt

write_guides build/route/$design.guide
write_db build/route/$design.odb

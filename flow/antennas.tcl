source flow/settings.tcl
source flow/views.tcl
read_db build/post_route/$design.odb
# The detailed router reroutes the nets that get diodes along the global routes of the repair
# stage, which this stage follows: the diodes are the last edit of the routes, so the nets that the
# repair stage rerouted get their diodes here (R18 left 24 such nets), in a session of their own
# (R22's diode round in the repair stage's session was refused as congested, DRT-0352).
read_guides build/post_route/$design.guide
source flow/rc.tcl
source flow/procs.tcl
file mkdir build/antennas
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ANTENNAS
# Repaired in a session of their own, before any global route exists in it, so that each round of
# diodes is only routed in detail. The timing repair that follows runs in a fresh session: after
# these detailed routes, R15's hold repair in the same session crashed in the router (DRT-9419, an
# instance missing from the router's own copy of the design).
# Rounds follow until no net is left, at most six: R36 left one net after three (net16034, a
# cumulative ratio of 335 against 200), and the electrical stage's own diode round on it was
# refused as congested (DRT-0352).
set diode sg13g2_antennanp
set antenna_rounds 0
while {[check_antennas -report_file build/antennas/antennas_before.rpt] && $antenna_rounds < 6} {
  repair_antennas $diode
  detailed_route -output_drc build/antennas/drc.rpt -verbose 1
  incr antenna_rounds
}

set channel [open build/antennas/antennas.rpt w]
puts $channel "antenna rounds  $antenna_rounds"
puts $channel "antenna nets    [check_antennas -report_file build/antennas/antennas_after.rpt]"
close $channel
puts [exec cat build/antennas/antennas.rpt]
write_db build/antennas/$design.odb

source flow/settings.tcl
source flow/views.tcl
read_db build/cts/$design.odb
source flow/rc.tcl
file mkdir build/routed
file delete {*}[glob -nocomplain build/routed/congestion*.rpt]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# Overflow is allowed here and counted below: R12 left two gcells of zero capacity at macro edges
# with one net each, which the detailed router has real tracks for. Any other overflow stops the
# run before detailed routing.
set overflow_limit 10
# The router writes a congestion report only where a gcell overflows (R25: none after the hold
# repair's full route), so a missing report counts as no overflow.
proc overflow_of {file} {
  if {![file exists $file]} { return 0 }
  set channel [open $file]
  set total 0
  foreach line [split [read $channel] \n] {
    if {[regexp {overflow:(\d+)} $line -> count]} { incr total $count }
  }
  close $channel
  return $total
}

# DIODES AT THE SRAM PINS
# Before the first global route, so that each diode is routed with its net (flow/macro_diodes.tcl):
# the slot diodes of the placement stage join their pins' nets (the clock pins' now that the tree
# is built), and a pin or gate without a diode near it gets one.
# A diode counts as beside a gate within 25 um, and beside a pin within 25 um beyond the halo; an
# input whose driver lies within 80 um and has no other load is guarded by its driver.
source flow/macro_diodes.tcl
proc add_macro_diodes {} {
  global macro_halo row_height
  set reconnected [llength [macro_diodes_reconnect [ord::get_db_block]]]
  set counts [macro_pin_diodes [ord::get_db_block] $macro_halo 25.0 80.0 $row_height]
  global_connect
  return [concat $counts $reconnected]
}
set macro_diodes_first [add_macro_diodes]
puts "SRAM pin diodes: nets of [lindex $macro_diodes_first 3] slot diodes changed; [lindex $macro_diodes_first 0] added at inputs, [lindex $macro_diodes_first 1] at gates that outputs drive"
detailed_placement
pin_access
# The router's full 50 rip-up rounds: with 10 the first global route of R12 overflowed by 406
global_route -allow_congestion -congestion_report_file build/routed/congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
# Shift paths keep their hold repair, as after the tree.
unset_case_analysis [get_ports scan_en]
report_wire_length -net * -global_route -summary > build/routed/wire_length.rpt
source flow/procs.tcl
clock_slew_report build/routed/clock_slew_first.rpt 0.25

# REPAIR ON GLOBAL ROUTES
# Slew and capacitance are repaired with a fifth in hand, because the detailed routes come out
# longer than the global ones where they detour (R14: 129 capacitance misses on the extracted
# routes, the worst 598 fF against 300).
set setup_margin 0.05
set hold_margin 0.05
set electrical_margin 20
# test_mode is freed for the electrical repairs only, because the repair skips a net under case
# analysis (R19: 3.80 ns of slew on the lane clock gates' test enable, limit 2.51).
# Clock buffers are sized at the tree stage only. Resized here, with the global routes' parasitics
# loaded, a buffer stopped the next repair with EST-0104 (R25), also when the sizing came after the
# switch to placement parasitics.
set test_mode [get_ports test_mode]
unset_case_analysis $test_mode
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 $test_mode
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file build/routed/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Hold is repaired on placement estimates: on global routes every hold buffer reroutes its
# neighbourhood, and R12's first route spent over 25 minutes there without ending. The trees were
# hold-repaired to the same margin after clock tree synthesis; what the extracted routes still
# miss is left to the post-route repair.
# The hold buffers are legalized and everything is routed globally afresh, since an incremental
# round after the change of parasitics source crashed in the router's callbacks (R12).
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -allow_congestion -congestion_report_file build/routed/congestion_repair_timing.rpt
estimate_parasitics -global_routing
# The fresh routes are not those that the first repair saw, so slew and capacitance are repaired
# once more on them. Pins and gates whose nets the repairs split get their diodes here.
unset_case_analysis $test_mode
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set_case_analysis 0 $test_mode
global_route -start_incremental
set macro_diodes_last [add_macro_diodes]
puts "SRAM pin diodes after repair: nets of [lindex $macro_diodes_last 3] slot diodes changed; [lindex $macro_diodes_last 0] added at inputs, [lindex $macro_diodes_last 1] at gates that outputs drive"
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file build/routed/congestion_final.rpt
estimate_parasitics -global_routing
source flow/procs.tcl
write_slack_table build/routed/timing_global.rpt
clock_slew_report build/routed/clock_slew_global.rpt 0.25
set overflow [expr {[overflow_of build/routed/congestion_repair_timing.rpt] + \
  [overflow_of build/routed/congestion_final.rpt]}]
puts "global-route overflow after repair: $overflow"
if {$overflow > $overflow_limit} { error "global route overflows by $overflow, more than $overflow_limit" }

# ANTENNAS
# Repaired on the detailed routes, in the next stage: in a session with global routes each round of
# diodes reroutes the design incrementally, and the zero-capacity gcells at the macro edges kept
# R12's first round going for over 25 minutes.
check_placement -verbose
write_db build/routed/global.odb
write_guides build/routed/$design.guide

# DETAILED ROUTE
detailed_route -output_drc build/routed/drc.rpt -output_maze build/routed/maze.log -verbose 1

# CHECKS
set channel [open build/routed/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file build/routed/antennas.rpt]
set summary [open build/routed/route.rpt w]
puts $summary "global overflow     $overflow"
puts $summary "router markers      $markers"
puts $summary "antenna violations  $antennas"
puts $summary "SRAM pin diodes     [expr {[lindex $macro_diodes_first 0] + [lindex $macro_diodes_last 0]}] added at inputs, [expr {[lindex $macro_diodes_first 1] + [lindex $macro_diodes_last 1]}] at gates that outputs drive"
close $summary
puts [exec cat build/routed/route.rpt]

write_db build/routed/$design.odb

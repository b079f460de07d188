source flow/settings.tcl
source flow/views.tcl
# ELECTRICAL ECO ON THE ROUTED DATABASE
# The last edit of the routes before fill. The repair stage repairs slew and capacitance on its
# own extraction, before its incremental routes, and the antenna stage then adds diodes and
# reroutes their nets in detail. In R29 that turned bank 1's SRAM address pin A_ADDR[3] from a
# pass at the repair stage (0.325 ns at the fast corner, limit 0.38) into a miss at sign-off
# (0.696 ns against 0.595 at the slow corner, 0.451 against 0.38 fast): the net runs from a buffer
# north of bank 2 to the pin at the south edge of bank 1, across both banks, and its diodes' reroute
# made it 9% longer in capacitance and slower still in resistance. This stage extracts the
# antenna stage's routes, repairs each slew or capacitance miss, and any pin within 5% of its
# limit, as the repair stage does (flow/setup_sizing.tcl: a larger drive, or else a buffer beside a
# macro pin), routes the changed nets incrementally along the repair stage's guides, and repairs
# their antennas. With nothing to repair it writes the antenna stage's database unchanged.
read_db build/antennas/$design.odb
read_guides build/post_route/$design.guide
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
source flow/setup_sizing.tcl
set out build/electrical
set repair_out $out
file mkdir $out
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set electrical_margin 0.05
extract_elsewhere build/antennas/$design.odb $out/before.spef $out/before_extract.log
set ::clock_tree_built 1
read_sdc $sdc_file
# Both test controls free, as sign-off checks each mode.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
write_slack_table $out/timing_before.rpt

proc snapshot {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

set misses_before [llength [electrical_violators $electrical_margin]]
set edited {}
if {$misses_before} {
  set before [snapshot]
  global_route -start_incremental
  set edited [size_for_electrical $out/electrical.rpt $dont_use_cells $electrical_margin]
  detailed_placement
  check_placement -verbose
  # Every instance that is new, has moved or was resized loses the wires of its nets, which are
  # routed again along incremental global routes.
  set after [snapshot]
  set touched_nets {}
  dict for {name place} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $place} continue
    foreach term [[$block findInst $name] getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} { lappend touched_nets [$term getNet] }
    }
  }
  set destroyed 0
  foreach net [lsort -unique $touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "rerouting $destroyed nets"
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1
  # Diodes for the rerouted nets, in rounds as in the antenna stage.
  set antenna_rounds 0
  while {[check_antennas -report_file $out/antennas_before.rpt] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $out/drc.rpt -verbose 1
    incr antenna_rounds
  }
} else {
  set channel [open $out/electrical.rpt w]
  puts $channel "slew and capacitance misses before: 0; pins within [expr {round(100 * $electrical_margin)}]% of a limit or over it: 0"
  close $channel
  set antenna_rounds 0
}

# CHECKS
set markers 0
if {[file exists $out/drc.rpt]} {
  set channel [open $out/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set channel [open $out/electrical_stage.rpt w]
puts $channel "pins repaired or within the margin before  $misses_before"
puts $channel "cells resized or added                     [llength $edited]"
puts $channel "antenna rounds                             $antenna_rounds"
puts $channel "antenna nets                               [check_antennas -report_file $out/antennas_after.rpt]"
puts $channel "router markers                             $markers"
close $channel
puts [exec cat $out/electrical_stage.rpt]
write_db $out/$design.odb

# The stage's result on its own extraction of the new routes
if {$misses_before} {
  extract_elsewhere $out/$design.odb $out/after.spef $out/after_extract.log
  write_slack_table $out/timing_after.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $out/electrical_after.rpt
  puts "slew and capacitance misses after the stage: [llength [electrical_violators]]"
}

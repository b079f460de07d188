source flow/settings.tcl
source flow/views.tcl
read_db build/antennas/$design.odb
# The incremental global router starts from the route stage's global routes.
read_guides build/routed/$design.guide
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
source flow/port_clocks.tcl
file mkdir build/post_route
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# TIMING ON THE EXTRACTED ROUTES
proc extract_and_time {db spef} {
  global sdc_file
  extract_elsewhere $db $spef [file rootname $spef]_extract.log
  set ::clock_tree_built 1
  read_sdc $sdc_file
  find_timing_paths -path_delay min_max -group_path_count 1
}
extract_and_time build/antennas/$design.odb build/post_route/before.spef
write_slack_table build/post_route/timing_before.rpt
clock_slew_report build/post_route/clock_slew_before.rpt 0.25

# The edits below are routed incrementally: every instance that is new or has moved, and every net
# whose pins changed, loses its wires and is routed again.
proc snapshot {} {
  global block
  set places {}
  foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
  return $places
}
set before [snapshot]
set touched_nets {}
global_route -start_incremental

# PORT-REGISTER CLOCKS
# Port budgets count from the mean clock arrival of the registers on port paths, and sign-off holds
# each of them within 500 ps of that mean. A register more than 350 ps off the mean goes to the
# nearest leaf of its own clock source whose registers lie within 150 ps of the mean and that has a
# free sink, at most 150 um away, and moves next to that leaf's buffer when the leaf is farther than
# 80 um. SRAM capture registers keep their leaves, since their late clocks are the SRAMs' read lead.
set window 0.35
set leaf_window 0.15
set reach 80.0
# A register goes no farther than this: in R17 one moved 860 um from its logic.
set max_reach 150.0
set fanout_limit 8
proc middle_arrival {pin clock corner} {
  set found [arrivals $pin]
  if {![dict exists $found $clock $corner]} { return "" }
  set sides [dict get $found $clock $corner]
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}
# {net driver-instance mean source} of every leaf with a free sink, by clock
proc free_leaves {clock} {
  global block fanout_limit
  set leaves {}
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]]} continue
    set driver NULL
    set times {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[[$term getMTerm] getName] eq "CLK" && [[$term getInst] findITerm SCD] ne "NULL"} {
        set time [middle_arrival "[[$term getInst] getName]/CLK" $clock slow]
        if {$time ne ""} { lappend times $time }
      }
    }
    if {$driver eq "NULL" || ![llength $times] || [llength [$net getITerms]] - 1 >= $fanout_limit} continue
    lappend leaves [list $net $driver [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}] \
      [clock_net_source $net]]
  }
  return $leaves
}

set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach port {A B} {
    foreach capture [captures_of [read_nets $macro $port]] { dict set captures $capture 1 }
  }
}

set report [open build/post_route/port_clocks.rpt w]
set port_pins [dict keys [port_register_clock_pins]]
foreach clock {clk s_axis_aclk} {
  set times {}
  foreach pin $port_pins {
    set time [middle_arrival $pin $clock slow]
    if {$time ne ""} { dict set times $pin $time }
  }
  if {![dict size $times]} continue
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / double([dict size $times])}]
  puts $report [format "%-12s port registers %d, mean slow arrival %.3f ns" $clock [dict size $times] $mean]
  set leaves ""
  dict for {pin time} $times {
    if {abs($time - $mean) <= $window} continue
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    if {[dict exists $captures $inst]} {
      puts $report [format "  %-60s %.3f ns: SRAM capture register, left" $pin $time]
      continue
    }
    if {$leaves eq ""} { set leaves [free_leaves $clock] }
    lassign [$inst getLocation] x y
    # Only a leaf of the same source: a leaf behind a lane's clock gate would gate the register
    # (R17's repair runs moved an ungated bank register onto lane 5's gated tree).
    set source [clock_net_source [[$inst findITerm CLK] getNet]]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver leaf_mean leaf_source
      if {$leaf_source ne $source || $source eq ""} continue
      if {abs($leaf_mean - $mean) > $leaf_window} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units_per_um)}]
      if {$best eq "" || $distance < [lindex $best 3]} { set best [list $net $driver $leaf_mean $distance] }
    }
    if {$best eq "" || [lindex $best 3] > $max_reach} {
      puts $report [format "  %-60s %.3f ns: no free leaf near the mean within %.0f um" $pin $time $max_reach]
      continue
    }
    lassign $best net driver leaf_mean distance
    set clock_term [$inst findITerm CLK]
    lappend touched_nets [$clock_term getNet] $net
    $clock_term disconnect
    $clock_term connect $net
    # A leaf that is now full takes no more (R17: three registers went to one leaf, 10 sinks).
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
      set kept {}
      foreach leaf $leaves {
        if {[lindex $leaf 0] ne $net} { lappend kept $leaf }
      }
      set leaves $kept
    }
    if {$distance > $reach} {
      lassign [$driver getLocation] dx dy
      $inst setLocation $dx [expr {$dy + round($row_height * $units_per_um)}]
    }
    puts $report [format "  %-60s %.3f ns -> %s (%.3f ns), %.0f um away%s" $pin $time [$net getName] $leaf_mean \
      $distance [expr {$distance > $reach ? ", register moved" : ""}]]
  }
}
close $report
puts [exec cat build/post_route/port_clocks.rpt]

# HOLD AND SETUP ON THE EXTRACTED ROUTES
# Shift paths keep their hold repair, as after the tree.
unset_case_analysis [get_ports scan_en]
# No slew, capacitance or fanout repair here: in R17 it placed 30 sg13g2_buf_1 fanout buffers
# whose new nets routed long, and setup fell from -0.35 to -2.50 ns (a configuration write path
# through fanout22825, 2.69 ns).
repair_timing -hold -hold_margin 0.03
# Setup is repaired here only for the last small misses. A larger miss goes back to the tree or the
# routes: with R13's -2.98 ns and 932 failing endpoints the repair would restructure the routed
# design for hours, so the stage reports the miss and leaves it.
set setup_repair_limit -0.5
set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
if {$worst_setup >= $setup_repair_limit} {
  repair_timing -setup -setup_margin 0.0
} else {
  puts [format "setup repair skipped: worst setup slack %.3f ns is below %.1f ns" $worst_setup $setup_repair_limit]
}
detailed_placement
check_placement -verbose

# INCREMENTAL ROUTE
set after [snapshot]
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
global_route -end_incremental -allow_congestion -congestion_report_file build/post_route/congestion.rpt
detailed_route -output_drc build/post_route/drc.rpt -verbose 1

# ANTENNAS ON THE REROUTED NETS
# R17's reroute left 24 antenna nets, which the antenna stage had cleared; the same rounds follow.
set antenna_rounds 0
while {[check_antennas -report_file build/post_route/antennas_rerouted.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc build/post_route/drc.rpt -verbose 1
  incr antenna_rounds
}

# CHECKS
set channel [open build/post_route/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file build/post_route/antennas.rpt]
set summary [open build/post_route/post_route.rpt w]
puts $summary "antenna rounds after the reroute  $antenna_rounds"
puts $summary "router markers                    $markers"
puts $summary "antenna violations                $antennas"
close $summary
puts [exec cat build/post_route/post_route.rpt]

write_db build/post_route/$design.odb
extract_and_time build/post_route/$design.odb build/post_route/after.spef
write_slack_table build/post_route/timing_after.rpt

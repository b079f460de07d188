source flow/settings.tcl
source flow/views.tcl
# The stage runs in passes, each in a session of its own on the last one's database and guides
# (flow/backend.mk). The first reads the route stage's.
set repair_source $::env(REPAIR_SOURCE)
set repair_out $::env(REPAIR_OUT)
read_db $repair_source/$design.odb
# The incremental global router starts from the last global routes. The antenna stage follows
# this one, so that its diodes are the last edit of the routes.
read_guides $repair_source/$design.guide
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
source flow/port_clocks.tcl
source flow/port_trunks.tcl
source flow/setup_sizing.tcl
file mkdir $repair_out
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
extract_and_time $repair_source/$design.odb $repair_out/before.spef
write_slack_table $repair_out/timing_before.rpt
clock_slew_report $repair_out/clock_slew_before.rpt 0.25

# The edits below are routed incrementally: every instance that is new, has moved or was resized,
# and every net whose pins changed, loses its wires and is routed again.
proc snapshot {} {
  global block
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}
set before [snapshot]
set touched_nets {}
global_route -start_incremental

# PORT-REGISTER CLOCKS
# The tree stage balances the port registers' clocks on placement parasitics. A leaf whose port
# registers the extracted routes put more than 350 ps after the mean takes its input from higher up
# its branch (lift_port_leaves in flow/port_clocks.tcl), and then any single register still more
# than 350 ps off the mean is moved, with the tree stage's rules.
lappend touched_nets {*}[lift_port_leaves $repair_out/port_leaves.rpt]
find_timing_paths -path_delay min_max -group_path_count 1
lappend touched_nets {*}[balance_port_registers $repair_out/port_clocks.rpt]
# A register that no leaf near the mean can take goes to a trunk net above its branch.
lappend touched_nets {*}[balance_port_registers_on_trunks $repair_out/port_trunks.rpt]

# SETUP ON THE EXTRACTED ROUTES
# By gate sizing (flow/setup_sizing.tcl), since repair_timing stops here (RSZ-0074). The functional
# mode holds scan_en at 0, as sign-off's does; the hold repair below keeps the setup slack that this
# step leaves. On R22's routed database it took setup from -0.682 ns at 5 endpoints to -0.026 ns at
# 1 in four passes, resizing 20 gates.
set_case_analysis 0 [get_ports scan_en]
set setup_passes 10
set resized [size_for_setup $setup_passes $repair_out/setup_sizing.rpt $dont_use_cells]

# HOLD ON THE EXTRACTED ROUTES
# Shift paths keep their hold repair, as after the tree.
unset_case_analysis [get_ports scan_en]
# No slew, capacitance or fanout repair here: in R17 it placed 30 sg13g2_buf_1 fanout buffers
# whose new nets routed long, and setup fell from -0.35 to -2.50 ns (a configuration write path
# through fanout22825, 2.69 ns).
set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin

# HOLD DELAY CELLS
# The hold repair can stop within its margin (RSZ-0064), as R19's did at -0.494 ns on a scan shift
# path. Each endpoint still within the margin gets a delay cell in front of its pin, a round at a time:
# the short one for a small miss, the long one otherwise, and none where setup has less than 1 ns.
set hold_rounds 4
set setup_reserve 1.0
set delay_cells 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  set endpoints {}
  # The reroute moves hold by about 10 ps (R21: -0.011 ns at the fast corner with no margin).
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
    dict set endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  if {![dict size $endpoints]} break
  set index 0
  dict for {pin slack} $endpoints {
    set pin_object [get_pins -quiet $pin]
    if {![llength $pin_object]} continue
    set setup_path [lindex [find_timing_paths -to $pin_object -path_delay max] 0]
    if {$setup_path ne "" && [get_property $setup_path slack] < $setup_reserve} {
      puts [format "no hold delay cell before %s (%.3f ns): setup slack %.3f ns" $pin $slack [get_property $setup_path slack]]
      continue
    }
    set hold_cell [expr {$slack > -0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    set net [get_nets -of_objects $pin_object]
    insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin_object \
      -buffer_name hold_delay_${round}_$index -net_name hold_delay_net_${round}_$index
    puts [format "hold delay cell before %s (%.3f ns)" $pin $slack]
    incr index
    incr delay_cells
  }
}
puts "hold delay cells: $delay_cells in $round rounds"

# SLEW AND CAPACITANCE
# With both test controls free, since sign-off checks each mode and a repair skips a net under case
# analysis. R24 left three SRAM address pins and one flop output over their limits. Pins within 10%
# of a limit are repaired too: R28's repair left none over a limit on its own extraction, and its
# sign-off found an SRAM address pin's slew 3.7% and a flop output's load 0.9% over theirs, after
# the incremental routes and the antenna stage's diodes.
set electrical_margin 0.10
unset_case_analysis [get_ports test_mode]
set electrical [size_for_electrical $repair_out/electrical.rpt $dont_use_cells $electrical_margin]
set_case_analysis 0 [get_ports test_mode]

# Setup after the hold repair and its delay cells, in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set failing [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
if {[llength $failing]} {
  puts [format "setup after repair: worst %.3f ns at %d endpoints" \
    [get_property [lindex $failing 0] slack] [llength $failing]]
} else {
  puts "setup after repair: met"
}
# A delay cell or buffer in front of an SRAM input takes its pin off the net of the pin's slot
# diode, which then joins the pin's new net (flow/macro_diodes.tcl).
source flow/macro_diodes.tcl
set diode_nets [macro_diodes_reconnect $block]
lappend touched_nets {*}$diode_nets
puts "SRAM slot diodes moved to their pins' new nets: [llength $diode_nets] nets changed"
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
global_route -end_incremental -allow_congestion -congestion_report_file $repair_out/congestion.rpt
# The antenna stage that follows routes its diodes in detail along these global routes.
write_guides $repair_out/$design.guide
detailed_route -output_drc $repair_out/drc.rpt -verbose 1

# CHECKS
set channel [open $repair_out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
# Antennas are counted here and repaired in the next stage.
set antennas [check_antennas -report_file $repair_out/antennas.rpt]
set summary [open $repair_out/post_route.rpt w]
puts $summary "hold delay cells              $delay_cells"
puts $summary "router markers                $markers"
puts $summary "antenna violations to repair  $antennas"
close $summary
puts [exec cat $repair_out/post_route.rpt]

write_db $repair_out/$design.odb
extract_and_time $repair_out/$design.odb $repair_out/after.spef
write_slack_table $repair_out/timing_after.rpt

# VERDICT
# Read by the make rule, which starts another pass on this one's database while setup or hold
# fails at either corner.
set channel [open $repair_out/timing_after.rpt]
set met [expr {![regexp {failing endpoints\s+[1-9]} [read $channel]]}]
close $channel
set channel [open $repair_out/verdict.txt w]
puts $channel [expr {$met ? "met" : "not met"}]
close $channel

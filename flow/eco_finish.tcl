source flow/settings.tcl
source flow/views.tcl
set out $::env(ECO_OUT)
read_db $out/electrical/$design.odb
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

proc time_routes {db spef} {
  global sdc_file
  extract_elsewhere $db $spef [file rootname $spef]_extract.log
  set ::clock_tree_built 1
  read_sdc $sdc_file
}

# TIMING OF THE ROUTED ECO
# After the electrical repair, which leaves the routes of eco.tcl where it has nothing to repair
time_routes $out/electrical/$design.odb $out/routed.spef
write_slack_table $out/timing_routed.rpt

# HOLD
# Shift paths are repaired too, as in the post-route stage. Only new cells move: the rest of the
# layout stays locked while the delay cells are legalized.
unset_case_analysis [get_ports scan_en]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]]
puts "hold misses after the edit: $hold_misses"
set hold_cells 0
set hold_nets 0
if {$hold_misses} {
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.03

  # Endpoints that the repair leaves (RSZ-0064) get a delay cell in front of their pin, where setup
  # has at least 1 ns to give.
  for {set round 0} {$round < 3} {incr round} {
    set index 0
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$setup ne "" && [get_property $setup slack] < 1.0} continue
      set cell [expr {$slack > -0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_hold_${round}_$index -net_name eco_hold_net_${round}_$index
      incr index
    }
    if {!$index} break
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
      lassign [dict get $statuses $name] status place
      $inst setPlacementStatus $status
      if {$place eq [$inst getLocation]} continue
    } else {
      incr hold_cells
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  check_placement -verbose
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr hold_nets
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_hold.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas -report_file $out/antennas_hold.rpt] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp
    detailed_route -output_drc $out/drc.rpt -verbose 1
    incr antenna_rounds
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
}
puts "hold cells $hold_cells, nets routed for them $hold_nets"

# DATABASE, DEF AND NETLIST
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

# FINAL TIMING
time_routes $out/final.odb $out/final.spef
write_slack_table $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt

proc register_slack {names file} {
  set channel [open $file w]
  foreach name $names {
    set pin [get_pins -quiet "$name/D"]
    if {$pin eq ""} continue
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts $channel [format "%-60s setup %8s ns  hold %8s ns" $name {*}$slacks]
  }
  close $channel
}
set channel [open $out/registers.txt]
set registers [split [string trim [read $channel]] \n]
close $channel
register_slack $registers $out/registers_after.rpt

# COMPARISON WITH THE BASE REVISION
# Fillers are counted apart from the logic: filler_placement puts them back by location, so a
# filler whose site the ECO did not touch comes back with its old name and place.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(ECO_BASE)
set base_block [[$base getChip] getBlock]

proc cells_of {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getType] [[$inst getMaster] isBlock]]
  }
  return $cells
}
set before [cells_of $base_block]
set after [cells_of $block]
foreach kind {added removed moved resized fillers_removed fillers_added macros_moved} { set $kind {} }
dict for {name cell} $after {
  lassign $cell master place orient type macro
  set filler [expr {$type eq "CORE_SPACER"}]
  if {![dict exists $before $name]} {
    if {$filler} { lappend fillers_added $name } else { lappend added [list $name $master] }
    continue
  }
  lassign [dict get $before $name] old_master old_place old_orient
  if {$place ne $old_place || $orient ne $old_orient} {
    if {$filler} {
      lappend fillers_removed $name
      lappend fillers_added $name
    } elseif {$macro} {
      lappend macros_moved $name
    } else {
      lappend moved [list $name $master]
    }
  }
  if {$master ne $old_master} {
    if {$filler} { lappend fillers_added $name } else { lappend resized [list $name "$old_master -> $master"] }
  }
}
dict for {name cell} $before {
  if {[dict exists $after $name]} continue
  lassign $cell master place orient type
  if {$type eq "CORE_SPACER"} { lappend fillers_removed $name } else { lappend removed [list $name $master] }
}

proc fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "" }
  return [list [$wire length] [$wire count]]
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set old [$base_block findNet [$net getName]]
  if {$old eq "NULL"} {
    incr new_nets
  } elseif {[fingerprint $net] ne [fingerprint $old]} {
    incr rerouted
  }
}

# REPORT
proc lines_of {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return $lines
}
set report [open $out/eco.rpt w]
puts $report "ECO on [file normalize $::env(ECO_BASE)]"
puts $report ""
puts $report "CELLS (fillers apart)"
puts $report [format "  %-36s %6d" "added" [llength $added]]
puts $report [format "  %-36s %6d" "removed" [llength $removed]]
puts $report [format "  %-36s %6d" "moved" [llength $moved]]
puts $report [format "  %-36s %6d" "resized" [llength $resized]]
puts $report [format "  %-36s %6d  (limit 200)" "added and moved" [expr {[llength $added] + [llength $moved]}]]
set kinds {}
foreach pair $added {
  lassign $pair name master
  set inst [$block findInst $name]
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    dict incr kinds "antenna diodes"
  } elseif {[$inst findITerm CLK] ne "NULL"} {
    dict incr kinds "flops"
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr kinds "tie cells"
  } elseif {[string match hold* $name] || [string match eco_hold* $name]} {
    dict incr kinds "hold delay cells"
  } elseif {[string match eco_electrical_* $name]} {
    dict incr kinds "electrical buffers"
  } else {
    dict incr kinds "gates"
  }
}
dict for {kind count} $kinds { puts $report [format "  %-36s %6d" "added $kind" $count] }
puts $report [format "  %-36s %6d" "added by the hold repair" $hold_cells]
puts $report [format "  %-36s %6d" "SRAMs moved" [llength $macros_moved]]
puts $report ""
puts $report "FILLERS"
puts $report "  All fillers are taken out before the new cells are placed and put back by filler_placement"
puts $report "  after routing. They are not logic and are not counted in the limit. Fillers that differ"
puts $report "  from the base revision by name or place:"
puts $report [format "  %-36s %6d" "removed" [llength [lsort -unique $fillers_removed]]]
puts $report [format "  %-36s %6d" "placed" [llength [lsort -unique $fillers_added]]]
puts $report ""
puts $report "NETS"
puts $report [format "  %-36s %6d" "new nets" $new_nets]
puts $report [format "  %-36s %6d" "existing nets rerouted" $rerouted]
puts $report ""
puts $report "SLACK BEFORE (base revision)"
foreach line [lines_of $out/timing_before.rpt] { puts $report "  $line" }
puts $report "SLACK AFTER"
foreach line [lines_of $out/timing.rpt] { puts $report "  $line" }
puts $report ""
puts $report "CHANGED AND NEW REGISTERS, BEFORE"
foreach line [lines_of $out/registers_before.rpt] { puts $report "  $line" }
puts $report "CHANGED AND NEW REGISTERS, AFTER"
foreach line [lines_of $out/registers_after.rpt] { puts $report "  $line" }
puts $report ""
puts $report "EDIT"
foreach line [lines_of $out/edit.rpt] { puts $report "  $line" }
puts $report ""
puts $report "ELECTRICAL REPAIR"
foreach line [lines_of $out/electrical/electrical_stage.rpt] { puts $report "  $line" }
foreach line [lines_of $out/electrical/electrical.rpt] { puts $report "  $line" }
puts $report ""
puts $report "ADDED"
foreach pair $added { puts $report [format "  %-60s %s" {*}$pair] }
puts $report "REMOVED"
foreach pair $removed { puts $report [format "  %-60s %s" {*}$pair] }
puts $report "MOVED"
foreach pair $moved { puts $report [format "  %-60s %s" {*}$pair] }
puts $report "RESIZED"
foreach pair $resized { puts $report [format "  %-60s %s" {*}$pair] }
close $report
puts [exec head -40 $out/eco.rpt]

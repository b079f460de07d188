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
# The ECO flow runs this stage on its own routed database (flow/eco_backend.mk), which has fillers
# and no guide file. There the new buffers take the ECO's names and every other cell is locked
# during legalization, since sign-off's frozen check fails any moved cell of the base revision.
set database [expr {[info exists ::env(ELECTRICAL_DB)] ? $::env(ELECTRICAL_DB) : "build/antennas/$design.odb"}]
set guides [expr {[info exists ::env(ELECTRICAL_GUIDES)] ? $::env(ELECTRICAL_GUIDES) : "build/post_route/$design.guide"}]
set out [expr {[info exists ::env(ELECTRICAL_OUT)] ? $::env(ELECTRICAL_OUT) : "build/electrical"}]
set buffer_prefix [expr {[info exists ::env(ELECTRICAL_PREFIX)] ? $::env(ELECTRICAL_PREFIX) : ""}]
set lock_cells [expr {[info exists ::env(ELECTRICAL_LOCK)] ? $::env(ELECTRICAL_LOCK) : 0}]
read_db $database
if {$guides ne ""} { read_guides $guides }
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
source flow/setup_sizing.tcl
set repair_out $out
file mkdir $out
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set electrical_margin 0.05
extract_elsewhere $database $out/before.spef $out/before_extract.log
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

# HOLD MISSES
# The antenna stage's diodes and reroutes can cost hold: R31's repair stage met hold on its last
# pass, and its antenna stage left bank 1's B_ADDR[3] at -0.035 ns at the fast corner, which
# sign-off confirmed. Each endpoint within the margin gets a delay cell in front of its pin, as in
# the repair stage, unless setup keeps less than the reserve there.
set hold_margin 0.02
set setup_reserve 1.0
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 500 -endpoint_path_count 1] {
  dict set hold_endpoints [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set hold_cells 0

# Setup misses that the antenna stage's diodes leave go by sizing on the worst paths, as in the
# repair stage (R34: a crossbar select into lane 5 at -0.055 ns after the diodes, met before them).
# A locked database keeps its cells, so the ECO's pass leaves them.
set setup_failing [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]]
set setup_resized 0
set setup_buffers 0

# A gate on a failing setup path that drives a long wire with a slow edge, where sizing found no
# larger drive that helps, gets a buffer beside it that takes all loads of its net (R36: the FIFO
# read multiplexer's sg13g2_a22oi_1, which has no larger drive, drove 158 fF over 560 um to
# head_word[4] with 2.05 ns of slew, -0.130 ns). The timer has no parasitics for the two new nets
# until the next pass extracts them, so that pass judges the buffer.
proc buffer_for_setup {report_file min_slew} {
  global block
  set report [open $report_file w]
  set done {}
  set units [$block getDbUnitsPerMicron]
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set slew [get_property $pin slew_max]
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {$slew < $min_slew || [dict exists $done [$inst getName]] || ![sizable $inst]} continue
      dict set done [$inst getName] 1
      set net [get_nets -of_objects $pin]
      set loads [get_pins -of_objects $net -filter "direction==input"]
      set index 0
      while {[$block findInst setup_buffer_$index] ne "NULL"} { incr index }
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $loads \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name setup_buffer_$index -net_name setup_net_$index
      puts $report [format "%-45s %-18s slew %.3f ns, %d loads: setup_buffer_%d beside it (%s)" \
        [get_full_name $pin] [[$inst getMaster] getName] $slew [llength $loads] $index $endpoint]
    }
  }
  puts $report "buffers added: [dict size $done]"
  close $report
  puts [exec cat $report_file]
  return [dict size $done]
}

# SRAM input pins that the antenna stage's diodes left over the antenna limit: a diode that joins the
# net only on a higher layer does not guard the pin's own lower wire (R36: bank 6's A_ADDR[6], a
# cumulative Metal3 ratio of 335 against 200 after six rounds, one more diode each). A buffer beside
# the pin takes the long wire's end, as for a slew miss at a macro pin.
proc antenna_macro_pins {file} {
  check_antennas -report_file $file
  set channel [open $file]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Net:} $line]} { set pin "" }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} { set pin $name }
    if {[string match *VIOLATED* $line] && $pin ne ""} { lappend pins $pin }
  }
  close $channel
  set found {}
  foreach name [lsort -unique $pins] {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] ne "NULL" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend found $name
    }
  }
  return $found
}
# SRAM input pins within the macro's own share of the limit: the wire inside an SRAM from its pin to
# its gates takes up to 41% of the antenna limit in the layout, and check_antennas counts only the
# part that the macro's LEF gives. A pin whose cumulative ratio on a layer that no diode or driver
# joins lies over 59% of the limit (118 of 200) by check_antennas gets a buffer beside it, as a pin
# over the limit does: its net is then the short wire from the buffer. Clock pins are left to the
# diodes, since a buffer would join the clock tree. Per net, check_antennas -verbose gives every
# pin's ratios, and a required cumulative ratio of 200 on a layer marks one without a diffusion.
proc antenna_macro_margin_pins {block file limit} {
  set pins {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach term [$macro getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$term getMTerm] getIoType] ne "INPUT" || [string match *_CLK [[$term getMTerm] getName]]} continue
      set drives_clock 0
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] eq "CLK" || [[$other getMTerm] getName] eq "GATE"} { set drives_clock 1 }
      }
      if {$drives_clock} continue
      check_antennas -net [$net getName] -verbose -report_file $file
      set channel [open $file]
      set text [read $channel]
      close $channel
      set name "[$macro getName]/[[$term getMTerm] getName]"
      set mine 0
      set ratio ""
      set worst 0.0
      foreach line [split $text \n] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} { set mine [expr {$pin eq $name}] }
        if {!$mine} continue
        if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} { set metal [string match Metal* $layer] }
        if {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value]} { set ratio $value }
        if {[regexp {^\s*Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required] && $metal && $ratio ne ""} {
          if {$required <= 200.0 && $ratio > $worst} { set worst $ratio }
          set ratio ""
        }
      }
      if {$worst > $limit} {
        lappend pins $name
        puts [format "antenna margin: %s cumulative ratio %.1f without a diffusion, over %.0f" $name $worst $limit]
      }
    }
  }
  return $pins
}
set antenna_pins {}
if {!$lock_cells} {
  set antenna_pins [antenna_macro_pins $out/antennas_start.rpt]
  foreach name [antenna_macro_margin_pins $block $out/antennas_margin.rpt 118.0] {
    if {$name ni $antenna_pins} { lappend antenna_pins $name }
  }
}
set antenna_buffers 0

set edited {}
if {$misses_before || [dict size $hold_endpoints] || ($setup_failing && !$lock_cells) || [llength $antenna_pins]} {
  set before [snapshot]
  global_route -start_incremental
  set units [$block getDbUnitsPerMicron]
  foreach name $antenna_pins {
    set term [sta::sta_to_db_pin [get_pins $name]]
    set box [$term getBBox]
    set index 0
    while {[$block findInst antenna_buffer_$index] ne "NULL"} { incr index }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $name]] -load_pins [get_pins $name] \
      -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
      -buffer_name antenna_buffer_$index -net_name antenna_net_$index
    puts "antenna: antenna_buffer_$index beside $name"
    incr antenna_buffers
  }
  if {$misses_before} {
    # On a locked database a larger drive can overlap a locked neighbour (E8a: wire17775 on
    # wire15996, DPL-0033), so the misses there get buffers only.
    size_for_electrical $out/electrical.rpt $dont_use_cells $electrical_margin [expr {!$lock_cells}]
  } else {
    set channel [open $out/electrical.rpt w]
    puts $channel "slew and capacitance misses before: 0; pins within [expr {round(100 * $electrical_margin)}]% of a limit or over it: 0"
    close $channel
  }
  set channel [open $out/hold.rpt w]
  dict for {pin slack} $hold_endpoints {
    set pin_object [get_pins -quiet $pin]
    if {![llength $pin_object]} continue
    set setup_path [lindex [find_timing_paths -to $pin_object -path_delay max] 0]
    if {$setup_path ne "" && [get_property $setup_path slack] < $setup_reserve} {
      puts $channel [format "no hold delay cell before %s (%.3f ns): setup slack %.3f ns" $pin $slack [get_property $setup_path slack]]
      continue
    }
    set hold_cell [expr {$slack > -0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_dlygate4sd3_1"}]
    insert_buffer -buffer_cell $hold_cell -net [get_nets -of_objects $pin_object] -load_pins $pin_object \
      -buffer_name electrical_hold_$hold_cells -net_name electrical_hold_net_$hold_cells
    puts $channel [format "hold delay cell %s before %s (%.3f ns)" $hold_cell $pin $slack]
    incr hold_cells
  }
  close $channel
  if {$setup_failing && !$lock_cells} {
    set setup_resized [llength [size_for_setup 10 $out/setup_sizing.rpt $dont_use_cells]]
    set setup_buffers [buffer_for_setup $out/setup_buffers.rpt 1.0]
  }

  # NEW AND RESIZED CELLS
  # insert_buffer can add a number to the name that the sizing asks for, so the cells are found by
  # their difference to the snapshot. With ELECTRICAL_PREFIX a new cell and its output net take
  # the first free name after the prefix, as the ECO names its cells.
  set edited {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      if {[lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} { lappend edited $name }
      continue
    }
    if {$buffer_prefix ne ""} {
      set index 0
      while {[$block findInst ${buffer_prefix}_$index] ne "NULL" || [$block findNet ${buffer_prefix}_net_$index] ne "NULL"} {
        incr index
      }
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { [$term getNet] rename ${buffer_prefix}_net_$index }
      }
      set name ${buffer_prefix}_$index
      $inst rename $name
    }
    lappend edited $name
  }

  # PLACEMENT
  # Fillers go before legalization and come back after the diodes. With ELECTRICAL_LOCK every cell
  # that was there before the sizing is locked, and none is resized, so only new buffers move.
  set fillers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers }
  }
  if {$fillers} { remove_fillers }
  # Every cell that was there before and keeps its master is locked as well, so that only new and
  # resized cells move and only their nets are rerouted. R36's first pass let legalization move the
  # new cells' neighbours: 127 nets were rerouted, the incremental global route ended congested, and
  # the detailed router's detours left 37 slew misses and -1.46 ns of setup; with the neighbours
  # locked, 26 nets were rerouted and setup and hold were met.
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    if {!$lock_cells && [lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst status} $statuses { $inst setPlacementStatus $status }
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
  # A delay cell or buffer in front of an SRAM input takes its pin off the net of the pin's slot
  # diode, which then joins the pin's new net (flow/macro_diodes.tcl); not on a locked database.
  if {!$lock_cells} {
    source flow/macro_diodes.tcl
    lappend touched_nets {*}[macro_diodes_reconnect $block]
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
  # Diodes for the rerouted nets, in rounds as in the antenna stage. Their incremental global routes
  # allow congestion, as the stage's own global route does: R36's pass ended its global route
  # congested, repair_antennas then marked the diodes' guides congested, and the detailed router
  # refused them (DRT-0352).
  set antenna_rounds 0
  while {[check_antennas -report_file $out/antennas_before.rpt] && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -allow_congestion
    detailed_route -output_drc $out/drc.rpt -verbose 1
    incr antenna_rounds
  }
  if {$fillers} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
  }
} else {
  set channel [open $out/electrical.rpt w]
  puts $channel "slew and capacitance misses before: 0; pins within [expr {round(100 * $electrical_margin)}]% of a limit or over it: 0"
  close $channel
  set channel [open $out/hold.rpt w]
  puts $channel "hold endpoints within [format %.3f $hold_margin] ns: 0"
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
puts $channel "hold endpoints within the margin before    [dict size $hold_endpoints]"
puts $channel "setup endpoints failing before             $setup_failing"
puts $channel "gates resized for setup                    $setup_resized"
puts $channel "buffers added for setup                    $setup_buffers"
puts $channel "buffers added beside SRAM antenna pins     $antenna_buffers"
puts $channel "hold delay cells                           $hold_cells"
puts $channel "cells resized or added                     [llength $edited]"
puts $channel "antenna rounds                             $antenna_rounds"
puts $channel "antenna nets                               [check_antennas -report_file $out/antennas_after.rpt]"
puts $channel "router markers                             $markers"
foreach name $edited {
  set inst [$block findInst $name]
  puts $channel [format "  %-60s %-20s %s" $name [[$inst getMaster] getName] \
    [expr {[dict exists $before $name] ? "resized" : "added"}]]
}
close $channel
puts [exec cat $out/electrical_stage.rpt]
write_db $out/$design.odb

# The stage's result on its own extraction of the new routes
if {[llength $edited]} {
  extract_elsewhere $out/$design.odb $out/after.spef $out/after_extract.log
  write_slack_table $out/timing_after.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $out/electrical_after.rpt
  set misses_after [llength [electrical_violators]]
  set hold_after [llength [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1]]
  set setup_after [llength [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]]
  puts "slew and capacitance misses after the stage: $misses_after; hold misses: $hold_after; setup misses: $setup_after"
  set channel [open $out/electrical_stage.rpt a]
  puts $channel "misses after, on the stage's extraction    $misses_after"
  puts $channel "hold misses after, on the same             $hold_after"
  # A locked database keeps its cells, so its setup misses are not the stage's to repair.
  if {!$lock_cells} { puts $channel "setup misses after, on the same            $setup_after" }
  close $channel
}

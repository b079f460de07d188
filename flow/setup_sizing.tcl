# SETUP BY SIZING ON THE EXTRACTED ROUTES
# The repair stage's setup step. repair_timing cannot run on the routed database: every move
# re-estimates the nets that it touches from global routes, and on R22's routed database the
# router gave some nets routes that miss their pins (RSZ-0074: net16219 with the route stage's
# guides read back, u_filter.bank_read_data[37] with a fresh global route), while without an
# incremental global route its pin swaps crashed in the router's callbacks. This step only changes
# the drive strength of gates on the worst path, so no net gets new pins and each keeps its
# extracted parasitics; the timer sees the new pin capacitances at once. A change stays only where
# it raises the path's endpoint slack by at least 2 ps without lowering the worst slack or adding a
# slew or capacitance miss.
# Returns the instances that were resized.

# Larger drives of the same function, smallest first: sg13g2_nand2_1 gives sg13g2_nand2_2.
proc larger_drives {master dont_use} {
  if {![regexp {^(.*)_(\d+)$} $master -> base drive]} { return {} }
  set found {}
  foreach cell [get_lib_cells -quiet ${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_(\\d+)\$" $name -> other] || $other <= $drive} continue
    set banned 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set banned 1 }
    }
    if {!$banned} { lappend found [list $other $name] }
  }
  return [lmap entry [lsort -integer -index 0 -unique $found] { lindex $entry 1 }]
}

proc endpoint_slack {pin_name} {
  set path [lindex [find_timing_paths -to [get_pins $pin_name] -path_delay max] 0]
  return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# A larger gate loads its driver more: no change may add a slew or capacitance miss. Sizing
# changes no fanout. (The timer's fanout count crashed here, in CheckFanouts.)
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Gates that the sizing may change: combinational cells of the logic, not the clock network,
# not the hold delay cells and not the tie or physical cells.
proc sizable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isSequential]} { return 0 }
  foreach pattern {sg13g2_dlygate* sg13g2_tie* sg13g2_fill* sg13g2_decap* sg13g2_antenna* sg13g2_*lgcp* sg13g2_sdf* sg13g2_df* sg13g2_dl*} {
    if {[string match $pattern $name]} { return 0 }
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net ne "NULL" && ([string match clk* [$net getName]] || [$net getSigType] eq "CLOCK")} { return 0 }
  }
  return 1
}

# Size the gates on the path to each failing endpoint, worst first, for up to max_rounds passes over
# the failing endpoints; a pass that changes nothing ends it.
proc size_path {path dont_use report round resized_name} {
  upvar $resized_name resized
  # The path's objects are gone once a cell changes, so names are taken first.
  set endpoint [get_full_name [get_property $path endpoint]]
  set drivers {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    lappend drivers [get_full_name $pin]
  }
  set changes 0
  set seen {}
  foreach pin_name $drivers {
    set inst [[sta::sta_to_db_pin [get_pins $pin_name]] getInst]
    if {[dict exists $seen [$inst getName]] || ![sizable $inst]} continue
    dict set seen [$inst getName] 1
    set original [[$inst getMaster] getName]
    set floor [sta::worst_slack -max]
    set electrical [electrical_misses]
    set best_cell ""
    set best_slack [endpoint_slack $endpoint]
    foreach cell [larger_drives $original $dont_use] {
      replace_cell [$inst getName] $cell
      set slack [endpoint_slack $endpoint]
      if {$slack > $best_slack + 0.002 && [sta::worst_slack -max] >= $floor - 1e-4
          && [electrical_misses] <= $electrical} {
        set best_slack $slack
        set best_cell $cell
      }
    }
    replace_cell [$inst getName] [expr {$best_cell eq "" ? $original : $best_cell}]
    if {$best_cell ne ""} {
      puts $report [format "pass %d  %-45s %-20s -> %-20s %s %.3f ns" $round [$inst getName] \
        $original $best_cell $endpoint $best_slack]
      dict set resized [$inst getName] $best_cell
      incr changes
    }
  }
  return $changes
}

proc size_for_setup {max_rounds report_file dont_use} {
  set report [open $report_file w]
  set resized {}
  set failing [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]
  puts $report [format "worst setup slack before %.3f ns, %d failing endpoints" [sta::worst_slack -max] [llength $failing]]
  for {set round 0} {$round < $max_rounds} {incr round} {
    set endpoints [lmap path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack] { get_full_name [get_property $path endpoint] }]
    if {![llength $endpoints]} break
    set changes 0
    foreach endpoint $endpoints {
      set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
      if {$path eq "" || [get_property $path slack] >= 0.0} continue
      incr changes [size_path $path $dont_use $report $round resized]
    }
    if {!$changes} {
      puts $report "pass $round: no larger drive helps any failing endpoint"
      break
    }
  }
  set failing [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1]
  puts $report [format "worst setup slack after %.3f ns, %d failing endpoints, %d gates resized" \
    [sta::worst_slack -max] [llength $failing] [dict size $resized]]
  close $report
  puts [exec cat $report_file]
  return [dict keys $resized]
}

# SLEW AND CAPACITANCE BY SIZING
# The repair stage's electrical step, after the hold delay cells. R24's final database kept three
# SRAM address pins over their 0.595 ns slew limit (buf_8 and o21ai_1 drivers on 0.35 pF of wire)
# and one flop output at 302 fF against 300. The driver of each missing pin goes to the smallest
# larger drive of its function (flops included) that clears the miss without adding another or
# lowering the worst setup slack. A macro input that no larger driver serves gets a buffer beside
# it. Returns the instances that were resized or added.
# Pins whose slew or capacitance is over its limit, or within MARGIN of it (a fraction of the
# limit): the timer's worst pins by slack, each line "pin limit value slack (MET|VIOLATED)".
# The repair stage repairs on its own extraction, before its incremental routes and the antenna
# stage's diodes; R28's sign-off found two pins that it had left within 4% of their limits over
# them, so the repair takes a margin. A line of the report that does not parse stops the stage.
proc electrical_violators {{margin 0.0}} {
  set file [file join [pwd] $::repair_out electrical_violators.rpt]
  report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
  set pins [electrical_report_pins $file 0.0]
  if {$margin > 0.0} {
    # The worst 5000 pins of each check, by slack; a report whose last pin is still within the
    # margin is cut short, and is said so in the log.
    set file [file join [pwd] $::repair_out electrical_margin.rpt]
    report_check_types -max_slew -max_capacitance -max_count 5000 -digits 4 > $file
    lappend pins {*}[electrical_report_pins $file $margin]
  }
  return [lsort -unique $pins]
}

proc electrical_report_pins {file margin} {
  set channel [open $file]
  set pins {}
  set count 0
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(Pin\s|-+$)} $line]} continue
    if {[regexp {^max (slew|capacitance)$} $line]} {
      set count 0
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\((VIOLATED|MET)\)$} $line -> pin limit value slack status]} {
      close $channel
      error "electrical_violators: unparsed line in $file: $line"
    }
    incr count
    if {$status eq "VIOLATED" || $slack < $margin * $limit} {
      lappend pins $pin
      if {$margin > 0.0 && $count >= 5000} { puts "electrical_violators: $file is cut short within the margin" }
    }
  }
  close $channel
  return $pins
}

proc net_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { return "" }
  if {[get_property $pin direction] eq "output"} { return [[sta::sta_to_db_pin $pin] getInst] }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc size_for_electrical {report_file dont_use {margin 0.0} {resize 1}} {
  set report [open $report_file w]
  set resized {}
  set violators [electrical_violators $margin]
  puts $report [format "slew and capacitance misses before: %d; pins within %.0f%% of a limit or over it: %d" [llength [electrical_violators]] [expr {100 * $margin}] [llength $violators]]
  foreach pin $violators {
    set inst [net_driver $pin]
    if {$inst eq "" || [[$inst getMaster] isBlock]} {
      puts $report "  $pin: no driver that can be sized"
      continue
    }
    set original [[$inst getMaster] getName]
    set misses [electrical_misses]
    set near [llength [electrical_violators $margin]]
    set floor [expr {min(0.0, [sta::worst_slack -max])}]
    set chosen ""
    # Without resizing (a locked database), only a buffer can repair the pin.
    set drives [expr {$resize ? [larger_drives $original $dont_use] : {}}]
    foreach cell $drives {
      replace_cell [$inst getName] $cell
      if {[electrical_misses] <= $misses && [llength [electrical_violators $margin]] < $near
          && [sta::worst_slack -max] >= $floor - 1e-4} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell [$inst getName] $original
      set term [sta::sta_to_db_pin [get_pins $pin]]
      if {[get_property [get_pins $pin] direction] eq "input" && [[$term getInst] getMaster] ne "NULL"
          && [[[$term getInst] getMaster] isBlock]} {
        # A macro pin at the end of a long wire: a buffer beside the pin takes the wire's end.
        set box [$term getBBox]
        # The first free number: the repair passes and the electrical stage each add such buffers.
        set index 0
        while {[[ord::get_db_block] findInst electrical_buffer_$index] ne "NULL"} { incr index }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
          -location [list [expr {[$box xCenter] / double($units)}] [expr {[$box yCenter] / double($units)}]] \
          -buffer_name electrical_buffer_$index -net_name electrical_net_$index
        puts $report [format "  %-60s %s: no larger drive clears it; electrical_buffer_%d beside the pin" $pin $original $index]
        dict set resized electrical_buffer_$index sg13g2_buf_4
      } elseif {[dict exists $resized "driver [$inst getName]"] || [dict exists $resized "pin $pin"]} {
        puts $report [format "  %-60s %s: its net has a buffer already" $pin $original]
      } elseif {[sta::is_clock [get_pins $pin]]} {
        puts $report [format "  %-60s %s: no larger drive clears it; a clock net, left" $pin $original]
      } else {
        # A driver that may not grow, or whose larger drives do not clear the pin, drives a buffer
        # beside it, which takes the net's loads (R36: a sg13g2_nand2_1 left with 482 fF and 4.6 ns
        # of slew to a hold delay cell, which no larger NAND cleared).
        dict set resized "driver [$inst getName]" {}
        set net [get_nets -of_objects [get_pins $pin]]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        foreach load $loads { dict set resized "pin [get_full_name $load]" {} }
        set index 0
        while {[[ord::get_db_block] findInst electrical_buffer_$index] ne "NULL"} { incr index }
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $loads \
          -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
          -buffer_name electrical_buffer_$index -net_name electrical_net_$index
        puts $report [format "  %-60s %s: %s; a sg13g2_buf_8 beside the driver takes its %d loads" $pin $original \
          [expr {$resize ? "no larger drive clears it" : "not resized on a locked database"}] [llength $loads]]
        dict set resized electrical_buffer_$index sg13g2_buf_8
      }
    } else {
      puts $report [format "  %-60s %s -> %s (%s)" $pin $original $chosen [$inst getName]]
      dict set resized [$inst getName] $chosen
    }
  }
  puts $report [format "slew and capacitance misses after: %d; pins within %.0f%% of a limit or over it: %d" [llength [electrical_violators]] [expr {100 * $margin}] [llength [electrical_violators $margin]]]
  close $report
  puts [exec cat $report_file]
  return [lsearch -all -inline -not -regexp [dict keys $resized] {^(driver|pin) }]
}

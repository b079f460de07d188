# Clock arrivals and the registers on port paths, for the clock report and the repair on the
# extracted routes

# CLOCK ARRIVALS
# {clock {corner {min early max late}}} of the rising clock edge at a clock pin, in ns from the
# clock's edge. The timer's paths must exist: call find_timing_paths -path_delay min_max first.
proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {[dict exists $found $clock $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
      }
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  return $found
}

proc register_clock_pin {pin} {
  if {[$pin is_top_level_port]} { return "" }
  set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "lib_pin_name==CLK"]
  return [expr {[llength $clock_pin] ? [get_full_name $clock_pin] : ""}]
}

# Clock pins of the registers that a data input port reaches, or that reach an output port, as the
# keys of a dict, under the constraints as read
proc port_register_clock_pins {} {
  set port_pins {}
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk s_axis_aclk rst_n s_axis_aresetn test_mode scan_en}} continue
    lappend inputs $port
  }
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $path endpoint]]
    if {$pin ne ""} { dict set port_pins $pin 1 }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [register_clock_pin [get_property $path startpoint]]
    if {$pin ne ""} { dict set port_pins $pin 1 }
  }
  return $port_pins
}

# The source of a clock net: the port that it reaches back through buffers, or the first other cell
# on the way (a clock gate), as "port NAME" or "cell NAME". A register may only change to a leaf of
# the same source.
proc clock_net_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return "cell [$inst getName]" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# PORT-REGISTER BALANCE
# Port budgets count from the mean clock arrival of the registers on port paths, and sign-off holds
# each of them within 500 ps of that mean. A register more than 350 ps off the mean goes to the
# nearest leaf of its own clock source whose registers lie within 150 ps of the mean and that has a
# free sink, at most 150 um away, and moves next to that leaf's buffer when the leaf is farther than
# 80 um. SRAM capture registers keep their leaves, since their late clocks are the SRAMs' read lead.
# Returns the clock nets that changed. The timer's paths must exist.
proc middle_arrival {pin clock corner} {
  set found [arrivals $pin]
  if {![dict exists $found $clock $corner]} { return "" }
  set sides [dict get $found $clock $corner]
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}

# {net driver-instance mean source} of every leaf with a free sink, by clock
proc free_leaves {clock fanout_limit} {
  set block [ord::get_db_block]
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

proc balance_port_registers {report_file} {
  global row_height
  set window 0.35
  set leaf_window 0.15
  set reach 80.0
  # A register goes no farther than this: in R17 one moved 860 um from its logic. A register with
  # no such leaf within 150 um may go up to 300 um (R22: two s_axis_aclk port registers 0.55 ns
  # after the mean, with no leaf near the mean within 150 um).
  set max_reach 300.0
  set near_reach 150.0
  set fanout_limit 8
  set block [ord::get_db_block]
  set units_per_um [$block getDbUnitsPerMicron]
  set touched_nets {}

  set captures {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach port {A B} {
      foreach capture [captures_of [read_nets $macro $port]] { dict set captures $capture 1 }
    }
  }

  set report [open $report_file w]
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
      if {$leaves eq ""} { set leaves [free_leaves $clock $fanout_limit] }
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
      if {$best ne "" && [lindex $best 3] > $near_reach} {
        puts $report [format "  %-60s nearest leaf near the mean %.0f um away" $pin [lindex $best 3]]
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
  puts $report "registers moved to other leaves: [expr {[llength $touched_nets] / 2}]"
  close $report
  puts [exec cat $report_file]
  return $touched_nets
}

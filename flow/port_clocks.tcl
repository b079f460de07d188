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

# REFERENCE
# Port budgets count from the mean clock arrival of all registers of the clock (clock gates and
# SRAMs aside), as the SDC's at_mean_arrival measures it, and sign-off holds each register on a port
# path within 500 ps of that mean. The flow measures against the same mean, at the slow corner. The
# port registers' own mean is no substitute: on R36's extracted routes it was 3.87 ns for clk, and
# the mean of all 7,754 clk registers 3.45 ns, since the ungated tree that clocks most port
# registers came out about 0.3 ns slower than its estimate and the gated trees did not.
proc register_mean {clock} {
  return [mean_clock_arrival $clock slow]
}

# PORT-REGISTER BALANCE
# A register on a port path more than 350 ps off the mean goes to the nearest leaf of its own clock
# source whose registers lie within 150 ps of the mean and that has a free sink, at most 150 um
# away, and moves next to that leaf's buffer when the leaf is farther than 80 um. SRAM capture registers keep their leaves, since their late clocks are the SRAMs' read lead.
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
    set mean [register_mean $clock]
    puts $report [format "%-12s port registers %d; all registers' mean slow arrival %.3f ns" $clock [dict size $times] $mean]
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

# LATE BRANCHES
# The tree stage balances on placement parasitics, and the extracted routes can put a whole branch
# of port registers late, more than the leaves near the mean can take one by one: R36's output
# skid registers, about 60 on 17 leaves of one branch, came 0.41 to 0.51 ns after the mean of all
# clk registers at the slow corner. From each leaf buffer with a port register more than 350 ps
# after the mean, the step climbs its branch while every port register below the next buffer up is
# as late and no clock gate or SRAM hangs below it, and that branch's top buffer takes its input
# from a net higher up instead: the lowest one that brings the branch's latest register within
# 200 ps of the mean, or else the highest one reached, on a net with a free sink within 300 um
# that puts no register of the branch more than 350 ps before the mean. The gain is the arrival at
# the top buffer's input less that at the input of the branch's own buffer on the chosen net, and
# the chosen net's driver goes up to a sg13g2_buf_16 if it is smaller. Moving the top of a branch
# adds one load to a trunk net: R37's first try moved each leaf on its own,
# and the eight leaves that one sg13g2_buf_8 took on slowed that trunk so much that they gained
# 0.06 ns of the 0.38 foreseen, and the branch's other leaves came later still. A buffer that is
# left driving nothing is removed, and so on up its branch. SRAM capture registers keep their
# leaves, as in balance_port_registers. Returns the clock nets that changed. The timer's paths
# must exist.
proc buffer_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $inst : "NULL"}]
    }
  }
  return NULL
}

# {pins blocked}: the register clock pins below a clock buffer, through buffers, and whether a
# clock gate or a macro hangs below it
proc clock_sinks_below {inst} {
  set pins {}
  set blocked 0
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set net [[$buffer findITerm X] getNet]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [$load getMaster]
      if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
        set blocked 1
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend queue $load
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend pins "[$load getName]/CLK"
      }
    }
  }
  return [list $pins $blocked]
}

proc lift_port_leaves {report_file {dry_run 0}} {
  set window 0.35
  set target 0.20
  set max_reach 300.0
  set fanout_limit 8
  set block [ord::get_db_block]
  set units_per_um [$block getDbUnitsPerMicron]
  set touched_names {}

  set captures {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach port {A B} {
      foreach capture [captures_of [read_nets $macro $port]] { dict set captures $capture 1 }
    }
  }

  set report [open $report_file w]
  set port_pins [dict keys [port_register_clock_pins]]
  set lifted 0
  set emptied {}
  set widened {}
  foreach clock {clk s_axis_aclk} {
    set mean [register_mean $clock]
    set times {}
    foreach pin $port_pins {
      set time [middle_arrival $pin $clock slow]
      if {$time ne ""} { dict set times $pin $time }
    }
    set leaves {}
    dict for {pin time} $times {
      if {$time - $mean <= $window} continue
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      if {[dict exists $captures $inst]} continue
      set leaf [buffer_driver [[$inst findITerm CLK] getNet]]
      if {$leaf eq "NULL"} {
        puts $report [format "  %-60s %.3f ns: its clock net has no buffer driver, left" $pin $time]
        continue
      }
      dict set leaves [$leaf getName] 1
    }
    # The top of each late branch
    set tops {}
    foreach name [dict keys $leaves] {
      set node [$block findInst $name]
      if {[lindex [clock_sinks_below $node] 1]} {
        puts $report [format "  %-40s left: a clock gate or an SRAM hangs on it" $name]
        continue
      }
      while {1} {
        set parent [buffer_driver [[$node findITerm A] getNet]]
        if {$parent eq "NULL"} break
        lassign [clock_sinks_below $parent] pins blocked
        if {$blocked} break
        set all_late 1
        foreach pin $pins {
          if {[dict exists $times $pin] && [dict get $times $pin] - $mean <= $window} { set all_late 0; break }
        }
        if {!$all_late} break
        set node $parent
      }
      dict set tops [$node getName] 1
    }
    puts $report [format "%-12s all registers' mean slow arrival %.3f ns; leaves with a port register more than %.0f ps after it: %d, on %d branches" \
      $clock $mean [expr {1000 * $window}] [dict size $leaves] [dict size $tops]]
    foreach name [dict keys $tops] {
      set top [$block findInst $name]
      set latest ""
      set earliest ""
      set count 0
      foreach pin [lindex [clock_sinks_below $top] 0] {
        set time [middle_arrival $pin $clock slow]
        if {$time eq ""} continue
        incr count
        if {$latest eq "" || $time > $latest} { set latest $time }
        if {$earliest eq "" || $time < $earliest} { set earliest $time }
      }
      if {$latest eq ""} continue
      set input [$top findITerm A]
      set start [middle_arrival "$name/A" $clock slow]
      lassign [$top getLocation] x y
      set net [$input getNet]
      set chosen ""
      set why "no buffered net above it"
      while {1} {
        set up [buffer_driver $net]
        if {$up eq "NULL"} break
        set up_net [[$up findITerm A] getNet]
        if {$up_net eq "NULL" || [llength [$up_net getBTerms]]} { set why "the next net up is the port's"; break }
        set gain [expr {$start - [middle_arrival "[$up getName]/A" $clock slow]}]
        if {$earliest - $gain < $mean - $window} {
          set why [format "%s would put a register more than %.0f ps before the mean" [$up_net getName] [expr {1000 * $window}]]
          break
        }
        set distance ""
        foreach term [$up_net getITerms] {
          lassign [[$term getInst] getLocation] px py
          set d [expr {(abs($px - $x) + abs($py - $y)) / double($units_per_um)}]
          if {$distance eq "" || $d < $distance} { set distance $d }
        }
        set loads [expr {[llength [$up_net getITerms]] - 1}]
        if {$loads < $fanout_limit && $distance <= $max_reach} {
          set chosen [list $up_net $gain $distance]
          if {$latest - $gain <= $mean + $target} break
        }
        set net $up_net
      }
      if {$chosen eq ""} {
        puts $report [format "  %-40s %d registers, latest %.3f ns: left, %s" $name $count $latest $why]
        continue
      }
      lassign $chosen up_net gain distance
      set old_net [$input getNet]
      puts $report [format "  %-40s %d registers, %.3f to %.3f ns: input from %s instead of %s, %.3f ns earlier, %.0f um away" \
        $name $count $earliest $latest [$up_net getName] [$old_net getName] $gain $distance]
      incr lifted
      if {$dry_run} continue
      lappend touched_names [$old_net getName] [$up_net getName]
      $input disconnect
      $input connect $up_net
      dict set emptied [$old_net getName] 1
      dict set widened [$up_net getName] 1
    }
  }
  # The driver of a net that took on a branch goes up to the largest buffer, so that the branch
  # keeps the gain that its input's arrival foretold.
  foreach name [dict keys $widened] {
    set driver [buffer_driver [$block findNet $name]]
    if {$driver eq "NULL" || [[$driver getMaster] getName] eq "sg13g2_buf_16"} continue
    puts $report [format "  %-40s drives %s: %s -> sg13g2_buf_16" [$driver getName] $name [[$driver getMaster] getName]]
    replace_cell [$driver getName] sg13g2_buf_16
  }
  # Buffers left driving nothing
  set removed 0
  set queue [dict keys $emptied]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [buffer_driver $net]
    if {$driver eq "NULL"} continue
    set above [[$driver findITerm A] getNet]
    puts $report [format "  %-40s drives nothing now: removed" [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$above ne "NULL"} {
      lappend touched_names [$above getName]
      lappend queue [$above getName]
    }
  }
  # Only nets that still exist are returned.
  set kept {}
  foreach name [lsort -unique $touched_names] {
    if {[$block findNet $name] ne "NULL"} { lappend kept [$block findNet $name] }
  }
  puts $report "branches given an earlier input: $lifted; buffers removed: $removed"
  close $report
  puts [exec cat $report_file]
  return $kept
}

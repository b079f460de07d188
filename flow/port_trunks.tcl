# PORT REGISTERS ON TRUNK NETS
# The repair stage's second step for a register on a port path whose clock stays more than 350 ps
# off the mean of all its clock's registers after balance_port_registers (flow/port_clocks.tcl) found no leaf for
# it. The tree stage's split buffers (split_tree_nets in flow/procs.tcl) put two more stages on some
# branches: R24's tree clocked u_input.u_fifo.entry[0][11] and s_axis_tready through clksplit_13 and
# clksplit_1 at 1.73 ns against a mean of 1.29 ns, with no leaf near the mean within 1 mm. A trunk
# net above such a branch arrives earlier. The register goes to the nearest buffered clock net of
# its own clock source (no clock gate between) with a free sink, whose driver's output arrives
# within 150 ps of the mean, at most 300 um away; it moves next to that buffer when it is more than
# 80 um away. SRAM capture registers keep their leaves, as in balance_port_registers.
# Returns the clock nets that changed. The timer's paths must exist.

# {net driver arrival source} of every buffered clock net with a free sink, the arrival being that
# of the driver's output at the slow corner
proc free_trunks {clock fanout_limit} {
  set block [ord::get_db_block]
  set trunks {}
  foreach net [$block getNets] {
    if {![string match clknet* [$net getName]] && ![string match clksplit* [$net getName]]} continue
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set time [middle_arrival "[$inst getName]/[[$driver getMTerm] getName]" $clock slow]
    if {$time eq ""} continue
    lappend trunks [list $net $inst $time [clock_net_source $net]]
  }
  return $trunks
}

proc balance_port_registers_on_trunks {report_file} {
  global row_height
  set window 0.35
  set trunk_window 0.15
  set reach 80.0
  set max_reach 300.0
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
    set trunks ""
    dict for {pin time} $times {
      if {abs($time - $mean) <= $window} continue
      set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
      if {[dict exists $captures $inst]} {
        puts $report [format "  %-60s %.3f ns: SRAM capture register, left" $pin $time]
        continue
      }
      if {$trunks eq ""} { set trunks [free_trunks $clock $fanout_limit] }
      lassign [$inst getLocation] x y
      set clock_term [$inst findITerm CLK]
      set source [clock_net_source [$clock_term getNet]]
      set best ""
      foreach trunk $trunks {
        lassign $trunk net driver trunk_time trunk_source
        if {$trunk_source ne $source || $source eq ""} continue
        if {abs($trunk_time - $mean) > $trunk_window} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units_per_um)}]
        if {$best eq "" || $distance < [lindex $best 3]} { set best [list $net $driver $trunk_time $distance] }
      }
      if {$best eq "" || [lindex $best 3] > $max_reach} {
        puts $report [format "  %-60s %.3f ns: no free clock net near the mean within %.0f um" $pin $time $max_reach]
        continue
      }
      lassign $best net driver trunk_time distance
      lappend touched_nets [$clock_term getNet] $net
      $clock_term disconnect
      $clock_term connect $net
      if {[llength [$net getITerms]] - 1 >= $fanout_limit} {
        set kept {}
        foreach trunk $trunks {
          if {[lindex $trunk 0] ne $net} { lappend kept $trunk }
        }
        set trunks $kept
      }
      if {$distance > $reach} {
        lassign [$driver getLocation] dx dy
        $inst setLocation $dx [expr {$dy + round($row_height * $units_per_um)}]
      }
      puts $report [format "  %-60s %.3f ns -> %s (driver output %.3f ns), %.0f um away%s" $pin $time \
        [$net getName] $trunk_time $distance [expr {$distance > $reach ? ", register moved" : ""}]]
    }
  }
  puts $report "registers moved to trunk nets: [expr {[llength $touched_nets] / 2}]"
  close $report
  puts [exec cat $report_file]
  return $touched_nets
}

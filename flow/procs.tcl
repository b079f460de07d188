# SLACK BY CORNER
proc write_slack_table {file} {
  set channel [open $file w]
  foreach corner [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $channel [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %6d of %6d" \
        $corner $check $worst $total $failing [llength $paths]]
    }
  }
  close $channel
  puts [exec cat $file]
}

# Registers whose D pin the nets reach through buffers and at most two gates, such as a
# load-enable mux
proc captures_of {nets} {
  set found {}
  set work {}
  foreach net $nets { lappend work $net 0 }
  while {[llength $work]} {
    set work [lassign $work net depth]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        if {[[$load getMTerm] getName] eq "D"} { dict set found $inst 1 }
        continue
      }
      set next [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $depth : $depth + 1}]
      if {$next > 2} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] $next }
      }
    }
  }
  return [dict keys $found]
}

# The nets of a macro's read data port, A or B
proc read_nets {inst port} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# CLOCK TREE CLEAN-UP
# The pins of a net with their locations: {driver-iterm {load-iterm x y ...}}
proc net_pins {net} {
  set driver NULL
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver $term; continue }
    if {![$term isInputSignal]} continue
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    lappend loads [list $term $x $y]
  }
  return [list $driver $loads]
}

# Registers that the tree builder hangs on a net that also drives tree buffers, a trunk net, get the
# trunk's long wire and its slew: R25's u_input.u_fifo.head_word[20] sat on clknet_7_11_0_clk_regs
# 330 um from its driver, with 513 ps of slew at the typical corner on sign-off's extraction (limit
# 150 ps). Each such register farther than near_um from the trunk's driver goes to the nearest leaf (clknet_leaf_*) of the same clock source
# (clock_net_source, flow/port_clocks.tcl) that has fewer than max_loads loads besides the builder's
# dummy loads, the nearest by its buffer, and takes the place of a dummy load there if the leaf has
# one, since a dummy only evens out the leaf's load. A register whose nearest such leaf is farther
# than reach_um stays. Returns {register leaf-or-"stays" distance-um} for each register so found.
proc registers_off_trunks {block max_loads near_um reach_um} {
  set units [$block getDbUnitsPerMicron]
  set leaves {}
  set trunk_registers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [net_pins $net] driver loads
    if {$driver eq "NULL"} continue
    set buffers 0
    set registers {}
    foreach load $loads {
      set term [lindex $load 0]
      set inst [$term getInst]
      # The builder's dummy loads are inverters or buffers named clkload*.
      if {[string match clkload* [$inst getName]]} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        incr buffers
      } elseif {[[$term getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
        lappend registers $load
      }
    }
    lassign [[$driver getInst] getLocation] dx dy
    foreach load $registers {
      if {$buffers && abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy) > $near_um * $units} {
        lappend trunk_registers $load
      }
    }
    if {!$buffers && [string match clknet_leaf_* [$net getName]]} {
      lappend leaves [list $net [$driver getInst] [clock_net_source $net]]
    }
  }
  set moved {}
  foreach load $trunk_registers {
    lassign $load term x y
    set source [clock_net_source [$term getNet]]
    set best ""
    foreach leaf $leaves {
      lassign $leaf net driver leaf_source
      if {$leaf_source ne $source} continue
      set sinks 0
      foreach leaf_term [$net getITerms] {
        if {[$leaf_term isInputSignal] && ![string match clkload* [[$leaf_term getInst] getName]]} { incr sinks }
      }
      if {$sinks >= $max_loads} continue
      lassign [$driver getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    set register [[$term getInst] getName]
    if {$best eq "" || [lindex $best 1] > $reach_um * $units} {
      lappend moved [list $register stays [expr {$best eq "" ? -1 : [lindex $best 1] / double($units)}]]
      continue
    }
    $term disconnect
    $term connect [lindex $best 0]
    foreach leaf_term [[lindex $best 0] getITerms] {
      if {[$leaf_term isInputSignal] && [string match clkload* [[$leaf_term getInst] getName]]} {
        odb::dbInst_destroy [$leaf_term getInst]
        break
      }
    }
    lappend moved [list $register [[lindex $best 0] getName] [expr {[lindex $best 1] / double($units)}]]
  }
  return $moved
}

# Moves the buffer of every leaf (clknet_leaf_*) that stands more than min_um from the centre of its
# registers to that centre, with the tree builder's dummy loads on the leaf. Returns the count.
proc centre_leaf_buffers {block min_um} {
  set units [$block getDbUnitsPerMicron]
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    lassign [net_pins $net] driver loads
    if {$driver eq "NULL"} continue
    set dummies {}
    set xs {}
    set ys {}
    foreach load $loads {
      lassign $load term x y
      if {[string match clkload* [[$term getInst] getName]]} {
        lappend dummies [$term getInst]
      } else {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    if {abs($bx - $cx) + abs($by - $cy) < $min_um * $units} continue
    foreach inst [concat [list $buffer] $dummies] {
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
  return $moved
}

# Splits every tree net (driven by a clkbuf_* buffer) whose pins spread over more than span_um and
# that has at least three loads: leaving out the builder's dummy loads, its loads are grouped from the farthest one
# inward, each group within group_um of its first load, and each group gets a buffer of the
# driver's cell at its centre, driven by the net, whose driver becomes a sg13g2_buf_16. Every load of
# the net then passes one more buffer, so the net's subtree stays balanced in itself. Returns the
# count of new buffers.
proc split_tree_nets {block span_um group_um} {
  set units [$block getDbUnitsPerMicron]
  set added 0
  set long {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lassign [net_pins $net] driver loads
    if {$driver eq "NULL" || [llength $loads] < 3} continue
    if {![string match clkbuf_* [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set xs [list $dx]
    set ys [list $dy]
    foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
    set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$spread > $span_um} { lappend long $net }
  }
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  foreach net $long {
    lassign [net_pins $net] driver all_loads
    set loads {}
    foreach load $all_loads {
      if {![string match clkload* [[[lindex $load 0] getInst] getName]]} { lappend loads $load }
    }
    set master [[$driver getInst] getMaster]
    # The trunk that is left still spans the net, so its driver takes the strongest buffer.
    [$driver getInst] swapMaster $strong
    lassign [[$driver getInst] getLocation] dx dy
    set remaining $loads
    while {[llength $remaining]} {
      set far ""
      foreach load $remaining {
        set distance [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
        if {$far eq "" || $distance > [lindex $far 1]} { set far [list $load $distance] }
      }
      lassign [lindex $far 0] seed sx sy
      set group {}
      set rest {}
      foreach load $remaining {
        if {abs([lindex $load 1] - $sx) + abs([lindex $load 2] - $sy) <= $group_um * $units} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set remaining $rest
      set name clksplit_$added
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      set xs {}
      set ys {}
      foreach load $group {
        lassign $load term x y
        $term disconnect
        $term connect $output
        lappend xs $x
        lappend ys $y
      }
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  return $added
}

# Writes the input pins of clock nets whose slew at the slow corner is over limit_ns, worst first
proc clock_slew_report {file limit_ns} {
  set block [ord::get_db_block]
  set slews {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $limit_ns} { lappend slews [list $slew [get_full_name $pin] [$net getName]] }
    }
  }
  set channel [open $file w]
  puts $channel [format "clock input pins over %.3f ns of slew at the slow corner: %d" $limit_ns [llength $slews]]
  foreach entry [lsort -real -decreasing -index 0 $slews] {
    puts $channel [format "%8.3f  %-70s %s" {*}$entry]
  }
  close $channel
  puts [exec head -12 $file]
}

# Moves every buffer of the trees (clkbuf_*, clksplit_*) below the roots to the centre of its loads,
# the lowest first, so that each stands where its loads are and a long way lies on the net above,
# which drives fewer pins. Roots (driven by a port or a clock gate), the builder's delay buffers and
# dummy loads stay. Returns the count of moved buffers.
proc centre_tree_buffers {block min_um} {
  set units [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clksplit_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]]} continue
    set root 0
    foreach term [$input getITerms] {
      if {[$term isOutputSignal] && ![string match sg13g2_buf_* [[[$term getInst] getMaster] getName]]} { set root 1 }
    }
    if {!$root} { dict set buffers $inst $output }
  }
  # height above the leaves: 0 for a buffer that drives no tree buffer
  set height {}
  proc height_of {inst buffers_name height_name} {
    upvar 1 $buffers_name buffers $height_name height
    if {[dict exists $height $inst]} { return [dict get $height $inst] }
    set h 0
    foreach term [[dict get $buffers $inst] getITerms] {
      set load [$term getInst]
      if {[$term isInputSignal] && [dict exists $buffers $load]} {
        set h [expr {max($h, 1 + [height_of $load buffers height])}]
      }
    }
    dict set height $inst $h
    return $h
  }
  set order {}
  dict for {inst net} $buffers { lappend order [list [height_of $inst buffers height] $inst] }
  set moved 0
  foreach entry [lsort -integer -index 0 $order] {
    set inst [lindex $entry 1]
    set xs {}
    set ys {}
    foreach load [lindex [net_pins [dict get $buffers $inst]] 1] {
      lassign $load term x y
      if {[string match clkload* [[$term getInst] getName]]} continue
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] bx by
    if {abs($bx - $cx) + abs($by - $cy) < $min_um * $units} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

# Takes the driver of every clock net whose slowest load pin sees more than limit_ns of slew at the
# slow corner up to the next larger buffer, up to sg13g2_buf_16, for up to rounds rounds. The timer
# must have parasitics. Returns the count of resized buffers.
proc slow_clock_drivers {limit_ns} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver NULL
    set worst 0.0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        continue
      }
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin eq ""} continue
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$driver ne "NULL" && $worst > $limit_ns} { lappend names [$driver getName] }
  }
  return $names
}

proc upsize_clock_drivers {names} {
  set block [ord::get_db_block]
  set ladder {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set resized 0
  foreach name $names {
    set step [lsearch -exact $ladder [[[$block findInst $name] getMaster] getName]]
    if {$step < 0 || $step == [llength $ladder] - 1} continue
    replace_cell $name [lindex $ladder [expr {$step + 1}]]
    incr resized
  }
  return $resized
}

proc size_clock_drivers {limit_ns rounds} {
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed [upsize_clock_drivers [slow_clock_drivers $limit_ns]]
    if {!$changed} break
    incr resized $changed
  }
  return $resized
}

source flow/settings.tcl
source flow/views.tcl
read_db build/place/$design.odb
read_sdc $sdc_file
source flow/rc.tcl
set_dont_use $dont_use_cells
file mkdir build/stitch
set block [ord::get_db_block]

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back through buffers, inverters and
# clock gates. The number of inverters on the way tells its edge, and the last gate its tree.
proc clock_source {iterm} {
  set inversions 0
  set gate {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions $gate] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} { incr inversions }
    if {$master eq "sg13g2_slgcp_1" && $gate eq ""} { set gate [$inst getName] }
    set input NULL
    foreach name {A CLK} {
      set term [$inst findITerm $name]
      if {$term ne "NULL"} { set input $term; break }
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return [list {} $inversions $gate]
}

# Scan flops are the cells with a scan data pin. The clock gate has a scan enable only.
set domains {}
set gated_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  lassign [clock_source [$inst findITerm CLK]] clock inversions gate
  if {$clock eq ""} { error "[$inst getName] has no clock from a port" }
  if {$inversions % 2} { error "[$inst getName] is clocked on the falling edge of $clock" }
  dict lappend domains $clock $inst
  if {$gate ne ""} { dict set gated_flops $inst $gate }
}
foreach clock {clk s_axis_aclk} {
  if {![dict exists $domains $clock]} { error "no scan flop on $clock" }
}
if {[dict size $domains] != 2} { error "scan flops on clocks [dict keys $domains], expected clk and s_axis_aclk" }

# ORDER BY LOCATION
# Flops are sorted along a Hilbert curve over the die, so that a run of the order is a compact
# patch and consecutive flops are neighbours.
set die [$block getDieArea]
set curve_order 10
set curve_size [expr {1 << $curve_order}]
set curve_step [expr {max([$die dx], [$die dy]) / double($curve_size)}]

proc hilbert_index {x y} {
  global curve_size
  set index 0
  for {set s [expr {$curve_size / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$curve_size - 1 - $x}]
        set y [expr {$curve_size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc by_location {insts} {
  global curve_step curve_size
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {min($curve_size - 1, int(([$box xMin] + [$box xMax]) / 2 / $curve_step))}]
    set y [expr {min($curve_size - 1, int(([$box yMin] + [$box yMax]) / 2 / $curve_step))}]
    lappend keyed [list [hilbert_index $x $y] $inst]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend ordered [lindex $pair 1] }
  return $ordered
}

# A shift from one clock tree into another holds only by the two trees' latencies, which differ
# by the gate and by how each tree was balanced (R17: -1.146 ns from lane 0 into lane 5's tree).
# The flops of each gate's tree therefore stay together, and the trees follow each other in the
# order of their centres along the curve, so that a chain crosses from one tree to the next only
# where a tree ends.
proc by_tree {insts} {
  global gated_flops curve_step curve_size
  set trees {}
  foreach inst $insts {
    set gate [expr {[dict exists $gated_flops $inst] ? [dict get $gated_flops $inst] : "ungated"}]
    dict lappend trees $gate $inst
  }
  set keyed {}
  dict for {gate members} $trees {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {min($curve_size - 1, int($sum_x / [llength $members] / $curve_step))}]
    set y [expr {min($curve_size - 1, int($sum_y / [llength $members] / $curve_step))}]
    lappend keyed [list [hilbert_index $x $y] $gate]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] {
    set gate [lindex $pair 1]
    puts [format "scan order: %-48s %5d flops" $gate [llength [dict get $trees $gate]]]
    set ordered [concat $ordered [by_location [dict get $trees $gate]]]
  }
  return $ordered
}

# CHAINS
# Chain 0 takes every flop on s_axis_aclk. The flops on clk are cut into equal runs for the others.
set chains [dict create 0 [by_location [dict get $domains s_axis_aclk]]]
set core_flops [by_tree [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set end [expr {round(double($chain) * [llength $core_flops] / $core_chains)}]
  dict set chains $chain [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_centre {port} {
  global block
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [centre $box]
}

# A chain must not end on the first stage of a synchronizer, because its output would then reach
# scan_out outside the synchronizer. It ends on a flop of the ungated clock where it can, and not
# on an SRAM capture register, which the clock tree step delays. Scan_out counts as a port, so its
# register is held to the port skew. The last flop that qualifies moves to the end.
proc first_stage {inst} {
  return [string match {*.stage1*} [$inst getName]]
}

source flow/procs.tcl
set skewed_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    foreach capture [captures_of [read_nets $inst $port]] { dict set skewed_flops $capture 1 }
  }
}

proc chain_end {members} {
  global gated_flops skewed_flops
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    set inst [lindex $members $last]
    if {![first_stage $inst] && ![dict exists $gated_flops $inst] && ![dict exists $skewed_flops $inst]} {
      return $last
    }
  }
  for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
    if {![first_stage [lindex $members $last]]} { return $last }
  }
  return -1
}

# The first flop takes scan_in, a port, so the timer holds it to the port skew too: a chain starts
# on a flop of the ungated clock that is no SRAM capture register where it can (R14: bank 0's
# rdata[10] at the head of a chain, 1.26 ns from the port-register mean). That flop moves to the
# front.
proc chain_start {members} {
  global gated_flops skewed_flops
  for {set first 0} {$first < [llength $members] - 1} {incr first} {
    set inst [lindex $members $first]
    if {![dict exists $gated_flops $inst] && ![dict exists $skewed_flops $inst]} { return $first }
  }
  return 0
}

foreach chain [dict keys $chains] {
  set members [dict get $chains $chain]
  set scan_in [pin_centre "scan_in\[$chain\]"]
  if {[distance [centre [[lindex $members end] getBBox]] $scan_in] <
      [distance [centre [[lindex $members 0] getBBox]] $scan_in]} {
    set members [lreverse $members]
  }
  set last [chain_end $members]
  if {$last < 0} { error "chain $chain holds only synchronizer first stages" }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  set first [chain_start $members]
  set members [concat [list [lindex $members $first]] [lreplace $members $first $first]]
  dict set chains $chain $members
}

# The last flop of a chain drives scan_out, so the timer holds it to the port skew against the
# mean of the port registers, which lie along the west and south pins. A chain whose own run ends
# far from its scan_out pin takes as its last flop the qualifying flop of its clock nearest to that
# pin, out of another chain of the same clock (R29: chain 2 lies wholly round banks 0 and 1, whose
# branch of the tree goes round the west bank column, and its end in bank 0 came 1.03 ns after the
# mean; the trial that ended it on its own flop nearest to the pin was later still).
set scan_end_reach 400.0
proc qualifies {inst} {
  global gated_flops skewed_flops
  return [expr {![first_stage $inst] && ![dict exists $gated_flops $inst] && ![dict exists $skewed_flops $inst]}]
}
set units [$block getDbUnitsPerMicron]
foreach chain [lrange [lsort -integer [dict keys $chains]] 1 end] {
  set members [dict get $chains $chain]
  set scan_out [pin_centre "scan_out\[$chain\]"]
  set reach [expr {[distance [centre [[lindex $members end] getBBox]] $scan_out] / double($units)}]
  if {$reach <= $scan_end_reach} {
    puts [format "scan end: chain %d keeps %s, %.0f um from its scan_out pin" $chain [[lindex $members end] getName] $reach]
    continue
  }
  set best {}
  set best_distance {}
  foreach other [lrange [lsort -integer [dict keys $chains]] 1 end] {
    set others [dict get $chains $other]
    # the first and last flop of every chain stay where they are
    foreach inst [lrange $others 1 end-1] {
      if {![qualifies $inst]} continue
      set d [distance [centre [$inst getBBox]] $scan_out]
      if {$best_distance eq "" || $d < $best_distance} {
        set best [list $other $inst]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} { error "no flop to end chain $chain near its scan_out pin" }
  lassign $best other inst
  set others [dict get $chains $other]
  set index [lsearch -exact $others $inst]
  dict set chains $other [lreplace $others $index $index]
  dict set chains $chain [concat [dict get $chains $chain] [list $inst]]
  puts [format "scan end: chain %d ends on %s of chain %d, %.0f um from its scan_out pin, in place of %s at %.0f um" \
    $chain [$inst getName] $other [expr {$best_distance / double($units)}] [[lindex $members end] getName] $reach]
}

# The first flop takes scan_in and is held to the port skew as well. A chain made only of gated
# trees has no qualifying flop of its own to start on, and then starts on the qualifying flop of
# its clock nearest to its scan_in pin, out of another chain (R32: chain 1, all lane and SRAM
# capture trees, started on bank 0's capture register rdata[10], 0.66 ns after the port-register
# mean at sign-off).
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  if {[qualifies [lindex $members 0]]} continue
  set scan_in [pin_centre "scan_in\[$chain\]"]
  set same_clock [expr {$chain == 0 ? [list 0] : [lrange [lsort -integer [dict keys $chains]] 1 end]}]
  set best {}
  set best_distance {}
  foreach other $same_clock {
    foreach inst [lrange [dict get $chains $other] 1 end-1] {
      if {![qualifies $inst]} continue
      set d [distance [centre [$inst getBBox]] $scan_in]
      if {$best_distance eq "" || $d < $best_distance} {
        set best [list $other $inst]
        set best_distance $d
      }
    }
  }
  if {$best eq ""} { error "no flop to start chain $chain near its scan_in pin" }
  lassign $best other inst
  set others [dict get $chains $other]
  set index [lsearch -exact $others $inst]
  dict set chains $other [lreplace $others $index $index]
  dict set chains $chain [concat [list $inst] [dict get $chains $chain]]
  puts [format "scan start: chain %d starts on %s of chain %d, %.0f um from its scan_in pin, in place of %s" \
    $chain [$inst getName] $other [expr {$best_distance / double($units)}] [[lindex $members 0] getName]]
}

# STITCH
set scan_enable [$block findNet scan_en]
foreach chain [dict keys $chains] {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [dict get $chains $chain] {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set enable [$inst findITerm SCE]
    $enable disconnect
    $enable connect $scan_enable
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $previous
}

# PORT BUFFERS
# Placement buffered the ports before the scan ports had a load, so the scan ports get their buffer
# at the pin here, like every other port.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
proc buffer_port {port name} {
  global block port_buffer
  set term [$block findBTerm $port]
  set outer [$term getNet]
  set inner [odb::dbNet_create $block "${name}_buffered"]
  set buffer [odb::dbInst_create $block $port_buffer "${name}_buffer"]
  if {[$term getIoType] eq "INPUT"} {
    foreach load [$outer getITerms] {
      $load disconnect
      $load connect $inner
    }
  } else {
    $term disconnect
    $term connect $inner
  }
  [$buffer findITerm A] connect $outer
  [$buffer findITerm X] connect $inner
  lassign [pin_centre $port] x y
  $buffer setLocation [expr {max($x, [[$block getCoreArea] xMin])}] $y
  $buffer setPlacementStatus PLACED
}

foreach chain [dict keys $chains] {
  buffer_port "scan_in\[$chain\]" scan_in_$chain
  buffer_port "scan_out\[$chain\]" scan_out_$chain
}

# The RTL ties scan_out low. Tie cells that now drive nothing go.
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    set net [$term getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    break
  }
}

# REPORT
set report [open build/stitch/chains.rpt w]
set order [open build/stitch/chains.txt w]
puts $report [format "%-6s %-12s %7s %12s  %s" chain clock flops "wire mm" "last flop"]
foreach chain [dict keys $chains] {
  set members [dict get $chains $chain]
  set clock [expr {$chain == 0 ? "s_axis_aclk" : "clk"}]
  set length 0
  set here [pin_centre "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    set next [centre [$inst getBBox]]
    set length [expr {$length + [distance $here $next]}]
    set here $next
    puts $order "$chain $position [$inst getName]"
    incr position
  }
  set length [expr {$length + [distance $here [pin_centre "scan_out\[$chain\]"]]}]
  puts $report [format "%-6d %-12s %7d %12.1f  %s" $chain $clock [llength $members] \
    [expr {$length / 1000.0 / [$block getDbUnitsPerMicron]}] [[lindex $members end] getName]]
}
close $order
close $report
puts [exec cat build/stitch/chains.rpt]

# REPAIR AND LEGALIZE
# The scan enable now reaches every flop, and long scan wires run to the west pins. The functional
# SDC holds scan_en at 0, which would leave its net unbuffered.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_db build/stitch/$design.odb
write_verilog build/stitch/$design.v

source flow/settings.tcl
source flow/views.tcl
read_db build/stitch/$design.odb
read_sdc $sdc_file
source flow/rc.tcl
file mkdir build/cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# SRAM CLOCK PINS
# The tree builder puts the SRAM clock pins on a macro tree of their own and balances it against the
# register tree with delay buffers: R13 got 90 of them in a chain across the die, whose nets routed
# up to 5.2 mm (1.0 pF), so that the SRAM clocks came 1 ns after their address registers' on the
# extracted routes. The SRAM clock pins are taken off before the tree and hung on register-tree
# leaves near each macro after it, so that they share the latency of the registers around them.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] ni {A_CLK B_CLK} || [$term getNet] eq "NULL"} continue
    lappend sram_clock_pins $term [[$term getNet] getName]
    $term disconnect
  }
}
puts "took [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins off their nets"

# CLOCK TREE
# Liberty's fanout limit of 8 binds clock nets too. Leaves take at most 7 sinks, so that every
# leaf of the drain paths' gated clocks keeps a free sink for a flop added by an ECO.
# The tree gets no non-default rule, because repair_timing after the tree stops on one (ODB-0445).
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set leaf_sinks 7
set leaf_diameter 60
set buffer_distance 250
clock_tree_synthesis -buf_list $clock_buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size $leaf_sinks -sink_clustering_max_diameter $leaf_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets -apply_ndr none

# The tree builder hangs dummy loads on some leaves to even out their load, and one would take the
# free sink of a drain-path leaf. Those below the drain paths' gates go. The tree is built with them,
# because the builder stops without them (segmentation fault with -dont_use_dummy_load).
set block [ord::get_db_block]
proc nets_below {net} {
  set found [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend found {*}[nets_below $output] }
  }
  return $found
}
set dummy_loads 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || ![string match u_drain.g_path* [$gate getName]]} continue
  foreach net [nets_below [[$gate findITerm GCLK] getNet]] {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [string match clkload* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr dummy_loads
      }
    }
  }
}
puts "removed $dummy_loads dummy loads below the drain path gates"

# CLOCK GATES
# A gate (sg13g2_slgcp_1, the weakest cell in the tree) stays where placement put it, beside its
# enable logic, while the builder puts its tree's root buffer at the centre of the tree's sinks. In
# R17 lane 1's gate drove its root buffer 400 um away, 0.8 to 1.4 ns of slew at the slow corner on
# the global routes. Each gate goes next to the loads of its output, and the buffer above it, a
# sg13g2_buf_16, drives the longer wire instead.
set units_per_um [$block getDbUnitsPerMicron]
set gate_reach 20.0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {!$loads} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  lassign [$gate getLocation] gate_x gate_y
  set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($units_per_um)}]
  if {$distance <= $gate_reach} continue
  $gate setLocation $x [expr {$y + round($row_height * $units_per_um)}]
  $gate setPlacementStatus PLACED
  puts [format "moved %s %.0f um to the loads of its output" [$gate getName] $distance]
}

# LEAF BUFFERS AND LONG TREE NETS
# Two faults of the builder's topology showed on R13's routes (R14). Some leaf buffers stand far
# from their registers (one 490 um, at the die's top edge): 192 leaves spread over more than
# 150 um. And the H-tree gives each last branch an equal share of leaf clusters, so in the sparse
# parts of the L a branch gathers leaves from far apart: one net over 940 um routed 3.35 mm around
# the SRAMs, 744 fF, with 1.65 ns of slew at the slow corner. Leaf buffers go to the centre of
# their registers, long tree nets are split into local groups behind buffers, and then every tree
# buffer below the roots goes to the centre of its loads, the lowest first (flow/procs.tcl). The
# first two alone (R16's trees) still left leaves in channel A fed from a branch in channel B, across
# the west bank column: 2.7 ns of slew on the global routes.
source flow/procs.tcl
source flow/port_clocks.tcl
set leaf_reach 30.0
set split_span 600.0
set split_group 250.0
# Registers that the builder hung on trunk nets far from the trunk's driver go to leaves first
# (flow/procs.tcl, registers_off_trunks), so that the leaf buffers are centred with them.
set trunk_reach 100.0
set trunk_leaf_reach 150.0
foreach entry [registers_off_trunks $block $leaf_sinks $trunk_reach $trunk_leaf_reach] {
  puts [format "register on a trunk net %s -> %s, nearest leaf %.0f um from its buffer" {*}$entry]
}
puts "moved [centre_leaf_buffers $block $leaf_reach] leaf buffers to their registers"
puts "split long tree nets with [split_tree_nets $block $split_span $split_group] buffers"
puts "moved [centre_tree_buffers $block $leaf_reach] tree buffers to the centre of their loads"

# DUMMY LOADS
# The builder's dummy loads stay where it put them while their drivers move to the centre of their
# loads. In R22, 61 of 596 stood over 100 um from their driver (up to 1 mm), and the spur to
# clkload0 gave clknet_7_5_0_clk_regs 2.2 ns of slew on the global routes. They only balance load,
# so each goes next to its driver.
set moved_loads 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]]} continue
  set driver ""
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
  }
  if {$driver eq ""} continue
  lassign [$driver getLocation] x y
  $inst setLocation $x [expr {$y + round($row_height * $units_per_um)}]
  $inst setPlacementStatus PLACED
  incr moved_loads
}
puts "moved $moved_loads dummy loads next to their drivers"

# ROOT BUFFERS
# Centred on their loads, the roots stand far from the west pins (R17: clk's register root 1.9 mm
# from its pin), and the port drives that wire alone. A sg13g2_buf_16 at each clock pin takes it.
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach port {clk s_axis_aclk} {
  set term [$block findBTerm $port]
  set outer [$term getNet]
  set inner [odb::dbNet_create $block ${port}_root]
  $inner setSigType CLOCK
  foreach load [$outer getITerms] {
    $load disconnect
    $load connect $inner
  }
  set buffer [odb::dbInst_create $block $root_master clkroot_$port]
  [$buffer findITerm A] connect $outer
  [$buffer findITerm X] connect $inner
  set box [[lindex [$term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMax], [$core xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Each SRAM clock pin goes on the nearest leaf of its clock's ungated register tree that has a sink
# to spare under Liberty's fanout limit of 8. A leaf is a net of clock buffers that drives
# registers; it is ungated when the way up to the clock port passes buffers only.
set units_per_um [$block getDbUnitsPerMicron]
set fanout_limit 8
proc ungated_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$net getName] }
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} continue
  set root [ungated_root $net]
  if {$root eq ""} continue
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] }
  }
  dict lappend leaves $root [list $net $driver]
}
set hooked 0
foreach {term original} $sram_clock_pins {
  set root [ungated_root [$block findNet $original]]
  if {$root eq "" || ![dict exists $leaves $root]} { error "[[$term getInst] getName]/[[$term getMTerm] getName]: no ungated tree for $original" }
  lassign [$term getAvgXY] found x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net driver
    if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
  }
  if {$best eq ""} { error "no leaf of $root with a free sink" }
  $term connect [lindex $best 0]
  puts [format "%s/%s on %s, %.0f um from its buffer" [[$term getInst] getName] [[$term getMTerm] getName] \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / double($units_per_um)}]]
  incr hooked
}
puts "hung $hooked SRAM clock pins on register-tree leaves"
estimate_parasitics -placement
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, so the SDC is read again now
# that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# LEAF BUFFERS AND DUMMY LOADS
# The builder makes every leaf a sg13g2_buf_8. A leaf drives at most 7 registers within 60 um,
# about 35 fF, and a sg13g2_buf_4 does that with about 50 ps of slew at the typical corner for half
# the internal energy (R31: 1,490 leaves, 11.1 mW of internal power). The builder's sg13g2_buf_8 dummy
# loads only add input load, and a sg13g2_inv_4 adds about as much (11.2 fF against 8.6 fF) for a
# seventh of the internal power. Any driver that then leaves more than 150 ps at a load is sized
# up below.
set leaf_buffer sg13g2_buf_4
set resized_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  replace_cell [$inst getName] $leaf_buffer
  incr resized_leaves
}
puts "made $resized_leaves leaf buffers $leaf_buffer"

set load_master [[ord::get_db] findMaster sg13g2_inv_4]
set swapped_loads 0
foreach inst [$block getInsts] {
  if {![string match clkload* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
  set name [$inst getName]
  set net [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set load [odb::dbInst_create $block $load_master $name]
  [$load findITerm A] connect $net
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  incr swapped_loads
}
puts "made $swapped_loads dummy loads sg13g2_inv_4"
detailed_placement
estimate_parasitics -placement

# CLOCK BUFFER DRIVE
# The builder sizes its buffers for the load it estimates, and some drive long nets: in R24
# clkbuf_5_0_0_clk_regs, a sg13g2_buf_8 on 0.56 pF, gave its loads 1.0 ns of slew on the routes,
# and bank 0's write_address[5] (the end of chain 2, so a port register) came 1.08 ns after the
# port registers' mean, against sign-off's 0.5 ns. Drivers of nets with more than 150 ps at a load
# go up a size, a round at a time.
puts "sized up [size_clock_drivers 0.15 3] clock buffers"
detailed_placement
estimate_parasitics -placement

# SRAM READ PORTS
# Every SRAM read port needs its macro clocked about 0.4 ns ahead of its capture registers, and the
# tree clocks both alike. Buffers on the capture registers' clock pins delay them, one a leaf per
# round, until the lead at the slow corner is reached. Only the read ports' own registers move, so
# the rest of the tree stays balanced. Buffers and nets get names of their own, because
# insert_buffer crashes while naming a buffer for a single load pin, and a net named like its
# buffer makes the netlist illegal.
# Capture registers behind their wrapper's clock gate are delayed in front of the gate's clock pin
# instead, one cell a round for all of them. The builder hangs these small gates high in the tree:
# in R32's first build bank 7's capture registers came 1.41 ns ahead of its SRAM clock pin and were
# still 0.61 ns ahead after seven rounds of leaf buffers, and sign-off's setup failed on its reads.
# That cell drives only the gate's clock pin, so a delay cell can take the larger steps.
set block [ord::get_db_block]
set read_lead 0.4
set skew_buffer sg13g2_buf_2
set skew_rounds 10
set gate_skew_buffer sg13g2_buf_4
set gate_skew_delay_cell sg13g2_dlygate4sd3_1
set gate_skew_delay_ns 0.7

proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL"} { return NULL }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} { return $driver }
    if {![string match sg13g2_buf_* $master]} { return NULL }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set read_ports {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set captures [captures_of [read_nets $inst $port]]
    if {[llength $captures]} { lappend read_ports "[$inst getName]/${port}_CLK" $captures }
  }
}

set skew_report [open build/cts/read_lead.rpt w]
puts $skew_report [format "%-58s %6s %9s %9s %8s" "SRAM clock pin" round "pin ns" "capture" "lead ns"]
for {set round 0} {$round <= $skew_rounds} {incr round} {
  set added 0
  foreach {sram_pin captures} $read_ports {
    set sram_time [get_property [get_pins $sram_pin] arrival_max_rise]
    set leaves {}
    set times {}
    set gates {}
    foreach capture $captures {
      set clock [get_pins "[$capture getName]/CLK"]
      dict lappend leaves [[$capture findITerm CLK] getNet] $clock
      lappend times [get_property $clock arrival_max_rise]
      dict set gates [gate_above [[$capture findITerm CLK] getNet]] 1
    }
    set lead [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram_time}]
    puts $skew_report [format "%-58s %6d %9.3f %9.3f %8.3f" $sram_pin $round $sram_time \
      [expr {$lead + $sram_time}] $lead]
    if {$lead >= $read_lead || $round == $skew_rounds} continue
    set gate [lindex [dict keys $gates] 0]
    if {[dict size $gates] == 1 && $gate ne "NULL"} {
      set cell [expr {$read_lead - $lead > $gate_skew_delay_ns ? $gate_skew_delay_cell : $gate_skew_buffer}]
      set pin [get_pins "[$gate getName]/CLK"]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name read_skew_buffer_${round}_$added -net_name read_skew_net_${round}_$added
      incr added
      continue
    }
    dict for {leaf pins} $leaves {
      insert_buffer -buffer_cell $skew_buffer -net [get_nets [$leaf getName]] -load_pins $pins \
        -buffer_name read_skew_buffer_${round}_$added -net_name read_skew_net_${round}_$added
      incr added
    }
  }
  if {!$added} break
  estimate_parasitics -placement
}
close $skew_report
detailed_placement

# GATED TREES
# The builder balances a gated tree only coarsely against the ungated one around it, and its small
# gated trees come out early: in R33's tree stage the configuration gates' registers came 0.90 and
# 0.61 ns and the lanes' 0.28 to 0.45 ns before the ungated clk registers' mean at the slow corner.
# Every path from an ungated register into them then needed hold delay (965 delay cells in R31,
# 1,693 in R33), and the ungated launches lost that much setup (R33's worst path ends in lane 6).
# A gate whose registers come early gets a cell in front of its clock pin, a round at a time, until
# its registers' mean lies within 0.1 ns of the ungated mean of its clock. Capture gates keep their
# read lead, and a late gate is left alone.
set gate_lag_tolerance 0.1
set gate_lag_rounds 10

proc registers_below {net} {
  set pins {}
  foreach below [nets_below $net] {
    foreach term [$below getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] ne "CLK"} continue
      set master [[$term getInst] getMaster]
      if {[$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} continue
      lappend pins "[[$term getInst] getName]/CLK"
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

set ungated {}
foreach inst [$block getInsts] {
  set term [$inst findITerm CLK]
  if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set source [clock_net_source [$term getNet]]
  if {[string match "port *" $source]} { dict lappend ungated [lindex $source 1] "[$inst getName]/CLK" }
}
set lag_gates {}
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_capture_gate* [$gate getName]]} continue
  set source [clock_net_source [[$gate findITerm CLK] getNet]]
  set pins [registers_below [[$gate findITerm GCLK] getNet]]
  if {![string match "port *" $source] || ![llength $pins]} continue
  lappend lag_gates $gate [lindex $source 1] $pins
}

set lag_report [open build/cts/gate_lag.rpt w]
puts $lag_report [format "%-52s %-12s %6s %5s %9s %9s %8s" "clock gate" clock round regs "gate ns" "ungated" "lag ns"]
for {set round 0} {$round <= $gate_lag_rounds} {incr round} {
  set reference {}
  dict for {clock pins} $ungated { dict set reference $clock [mean_arrival $pins] }
  set added 0
  foreach {gate clock pins} $lag_gates {
    set mean [mean_arrival $pins]
    set lag [expr {[dict get $reference $clock] - $mean}]
    puts $lag_report [format "%-52s %-12s %6d %5d %9.3f %9.3f %8.3f" [$gate getName] $clock $round [llength $pins] \
      $mean [dict get $reference $clock] $lag]
    if {$lag <= $gate_lag_tolerance || $round == $gate_lag_rounds} continue
    set cell [expr {$lag > $gate_skew_delay_ns ? $gate_skew_delay_cell : $gate_skew_buffer}]
    set pin [get_pins "[$gate getName]/CLK"]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name gate_lag_buffer_${round}_$added -net_name gate_lag_net_${round}_$added
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
close $lag_report
detailed_placement
estimate_parasitics -placement

# PORT-REGISTER CLOCKS
# Registers on port paths far from the mean arrival change to leaves near it now, so that the
# repair stage after routing changes no clock net (flow/port_clocks.tcl).
source flow/port_clocks.tcl
find_timing_paths -path_delay min_max -group_path_count 1
balance_port_registers build/cts/port_clocks.rpt
detailed_placement
estimate_parasitics -placement

# SHIFT PATHS
# The functional SDC holds scan_en at 0. Freed here, the shift paths between neighbouring flops
# get hold repair as well, since both modes share the tree.
unset_case_analysis [get_ports scan_en]

# REPAIR
# Hold is repaired to 50 ps, because a 30 ps margin left nothing at sign-off. The repair skips a net
# under case analysis, so test_mode, which reaches every clock gate and reset bypass, is freed for
# the electrical repair only.
estimate_parasitics -placement
set setup_margin 0.05
set hold_margin 0.05
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin

# REBUFFER CHAINS
# Setup repair can string rebuffer cells one after another on a side path, which costs that path
# more than it gains. Chains of more than four go, and the repair runs again with the reference
# registers of the port budgets measured afresh, as sign-off will measure them.
proc next_rebuffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return NULL }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads [$term getInst] }
  }
  if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} { return [lindex $loads 0] }
  return NULL
}
set following {}
set preceded {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set next [next_rebuffer $inst]
  if {$next ne "NULL"} {
    dict set following $inst $next
    dict set preceded $next 1
  }
}
set chained {}
dict for {head next} $following {
  if {[dict exists $preceded $head]} continue
  set chain [list $head]
  while {[dict exists $following [lindex $chain end]]} { lappend chain [dict get $following [lindex $chain end]] }
  if {[llength $chain] > 4} {
    foreach inst $chain { lappend chained [$inst getName] }
  }
}
puts "removing [llength $chained] buffers in rebuffer chains"
# An empty list would strip every buffer, the clock tree too.
if {[llength $chained]} { remove_buffers {*}$chained }
estimate_parasitics -placement
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# TIMING
write_slack_table build/cts/timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/cts/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/cts/hold_paths.rpt
report_clock_skew > build/cts/skew.rpt
report_design_area

write_db build/cts/$design.odb

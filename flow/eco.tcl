source flow/settings.tcl
source flow/views.tcl
read_db $::env(ECO_BASE)
source flow/rc.tcl
source flow/procs.tcl
source flow/extraction.tcl
set out $::env(ECO_OUT)
file mkdir $out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# DRAIN REGION DENSITY
# The area of the standard cells, fillers and diodes aside, over the free area of the rectangle that
# holds the drain paths' cells (u_drain.g_path*), where the ECO places its cells (FR-7). Macros'
# areas inside the rectangle are not free.
proc drain_density {block units} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match {u_drain.g_path*} [$inst getName]]} continue
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} { error "no drain-path cell in the database" }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set free [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set used 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set w [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set h [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$w <= 0 || $h <= 0} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set free [expr {$free - double($w) * $h}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
      set used [expr {$used + double($w) * $h}]
    }
  }
  return [list [expr {100.0 * $used / $free}] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}
set density_before [drain_density $block $units]

# TIMING BEFORE
# The base revision's own SPEF copies, so that the figures equal its final report.
read_spefs [file rootname $::env(ECO_BASE)].spef
set ::clock_tree_built 1
read_sdc $sdc_file
write_slack_table $out/timing_before.rpt

# NETLIST OF THE ECO REVISION
# The scan netlist of the patched RTL, before floorplanning. Register names match the base
# revision's, gate and net names don't.
set revision [odb::dbDatabase_create]
odb::read_db $revision $::env(ECO_NETLIST)
set revision_block [[$revision getChip] getBlock]

# Yosys names a register after its output and the cell type ($_DFF_P_, $_DFFE_PP_, ...). The type
# can change with the logic in front of it, so registers are matched without it. A few registers
# keep a number for a name (the FIFO's write_gray), which differs between runs: those go by the
# name of their output net.
proc register_key {inst} {
  set name [$inst getName]
  if {[regexp {^_[0-9]+_$} $name]} {
    set output [$inst findITerm Q]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} { return [[$output getNet] getName] }
  }
  regsub {\$_[A-Z0-9_]+$} $name {} key
  return $key
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]}]
}

proc registers_of {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} { dict set found [register_key $inst] $inst }
  }
  return $found
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Input pins on the net, antenna diodes aside, and output ports
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![is_diode [$term getInst]]} { incr count }
  }
  return $count
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Buffers and hold delay cells copy their input, so a signal of the base revision is known by the
# net in front of them.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc root_of {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The root and every net that a buffer tree drives from it. Delay cells are left out, because a
# new load behind one would get its delay.
proc copies_of {net} {
  set found [list $net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} { lappend found {*}[copies_of $output] }
  }
  return $found
}

# CHANGED REGISTERS
# New registers, and every register whose data pins a new register reaches through logic. Other
# changes of function would be named in ECO_REGISTERS (patterns of register names).
set base_registers [registers_of $block]
set revision_registers [registers_of $revision_block]
set new_registers {}
dict for {key inst} $revision_registers {
  if {![dict exists $base_registers $key]} { lappend new_registers $key }
}
set dropped_registers {}
dict for {key inst} $base_registers {
  if {![dict exists $revision_registers $key]} { lappend dropped_registers $key }
}

proc registers_fed_by {inst} {
  set found {}
  set work {}
  set seen {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend work [$term getNet] }
  }
  while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[is_register $load]} {
        if {[[$term getMTerm] getName] ne "CLK"} { dict set found [register_key $load] 1 }
        continue
      }
      if {[[$load getMaster] isBlock]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] }
      }
    }
  }
  return [dict keys $found]
}

set changed_registers {}
foreach key $new_registers {
  foreach fed [registers_fed_by [dict get $revision_registers $key]] {
    if {$fed ni $new_registers} { dict set changed_registers $fed 1 }
  }
}
set listed [expr {[info exists ::env(ECO_REGISTERS)] ? $::env(ECO_REGISTERS) : ""}]
foreach pattern $listed {
  dict for {key inst} $revision_registers {
    if {[string match $pattern $key] && $key ni $new_registers} { dict set changed_registers $key 1 }
  }
}
set changed_registers [lsort [dict keys $changed_registers]]
puts "new registers: [llength $new_registers], changed: [llength $changed_registers], dropped: [llength $dropped_registers]"
foreach key $new_registers { puts "  new      $key" }
foreach key $changed_registers { puts "  changed  $key" }
foreach key $dropped_registers { puts "  dropped  $key" }
if {![llength $new_registers] && ![llength $changed_registers] && ![llength $dropped_registers]} {
  error "the ECO netlist changes no register"
}

# Slack at the changed registers' data pins before the change
proc register_slack {insts file} {
  set channel [open $file w]
  foreach inst $insts {
    set pin [get_pins -quiet "[$inst getName]/D"]
    if {$pin eq ""} continue
    set slacks {}
    foreach side {max min} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts $channel [format "%-60s setup %8s ns  hold %8s ns" [$inst getName] {*}$slacks]
  }
  close $channel
}
proc base_register {key} {
  global base_registers
  return [dict get $base_registers $key]
}

set insts {}
foreach key $changed_registers { lappend insts [base_register $key] }
register_slack $insts $out/registers_before.rpt

# INCREMENTAL GLOBAL ROUTE
# Started before the edits, so that the router sees every change to the netlist and the placement.
global_route -start_incremental
set touched_nets {}
set added_cells {}
set removed_cells {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc reconnect {term net} {
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
}

proc new_net {name} {
  global block
  set unique $name
  for {set index 1} {[$block findNet $unique] ne "NULL"} {incr index} { set unique ${name}_$index }
  return [odb::dbNet_create $block $unique]
}

set cell_index 0
proc new_cell {master_name name} {
  global block added_cells cell_index
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name in the base database" }
  if {$name eq ""} {
    while {[$block findInst eco_$cell_index] ne "NULL"} { incr cell_index }
    set name eco_$cell_index
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added_cells $inst
  return $inst
}

# NEW FLOPS
# Created first, because the changed registers' cones read them. Clock and scan data are joined
# once the flops have a place.
set pending {}
set new_flops {}
foreach key $new_registers {
  set source [dict get $revision_registers $key]
  set flop [new_cell [[$source getMaster] getName] [$source getName]]
  dict set new_flops $key $flop
  set output [[$source findITerm Q] getNet]
  set q [new_net [expr {$output eq "NULL" ? "[$flop getName]_q" : [$output getName]}]]
  [$flop findITerm Q] connect $q
  dict set base_registers $key $flop
}

# SIGNATURES
# Every net of the changed cones, and every net in front of the registers of the modules that hold
# them, is simulated on 2,048 random patterns of the registers, ports and macros. A net of the ECO
# netlist whose signature a net of the base revision already has, or its complement, is taken from
# there, so that only the rest of the cone is copied. Sign-off's equivalence check proves the
# result.
# A net that is true for few patterns (a wide AND) can look like another such net on too few
# patterns, so the width is well above the 256 that would separate ordinary logic. The seed is
# fixed, so that a rerun copies the same cells.
set width 2048
expr {srand(1)}
set full [expr {(1 << $width) - 1}]
set functions {}
set channel [open [lindex $corner_libs(slow) 0]]
set cell ""
set pin ""
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> text]} {
    if {$text eq "1"} { set text -1 }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    dict set functions $cell $pin [string map {! ~ * & + |} $text]
  }
}
close $channel

set patterns {}
proc pattern {name} {
  global patterns width
  if {![dict exists $patterns $name]} {
    set value 0
    for {set bit 0} {$bit < $width} {incr bit 32} {
      set value [expr {($value << 32) | int(rand() * 4294967296.0)}]
    }
    dict set patterns $name $value
  }
  return [dict get $patterns $name]
}

proc evaluate {function values} {
  global full
  array set v $values
  return [expr {[expr $function] & $full}]
}

# Repeaters pass their input through in the base revision. Registers, macros and clock gates are
# inputs of the simulation, named alike in both netlists.
set signatures {}
set base_signatures {}
proc signature {net side} {
  global signatures base_signatures functions full
  if {[dict exists $signatures $side $net]} { return [dict get $signatures $side $net] }
  set value 0
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set value [pattern "port [$bterm getName]"] }
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    if {$side eq "base" && [is_repeater $inst]} {
      set value [signature [[$inst findITerm A] getNet] $side]
    } elseif {[is_register $inst]} {
      set value [pattern "register [register_key $inst] $pin"]
    } elseif {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL" || ![dict exists $functions $master $pin]} {
      set value [pattern "cell [$inst getName] $pin"]
    } else {
      set values {}
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set input [$term getNet]
        lappend values [[$term getMTerm] getName] [expr {$input eq "NULL" ? 0 : [signature $input $side]}]
      }
      set value [evaluate [dict get $functions $master $pin] $values]
    }
  }
  dict set signatures $side $net $value
  if {$side eq "base" && $value != 0 && $value != $full && ![dict exists $base_signatures $value]} {
    dict set base_signatures $value [root_of $net]
  }
  return $value
}

set modules {}
foreach key [concat $changed_registers $new_registers] {
  dict set modules [string range $key 0 [string last . $key]] 1
}
dict for {key inst} $base_registers {
  set inside 0
  foreach module [dict keys $modules] {
    if {[string first $module $key] == 0} { set inside 1 }
  }
  if {!$inside || [lsearch -exact $new_registers $key] >= 0} continue
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [[$term getMTerm] getName] eq "CLK" || [$term getNet] eq "NULL"} continue
    signature [$term getNet] base
  }
}
puts "signatures of [dict size $base_signatures] nets in [join [dict keys $modules] {, }]"

# CONES
# A net of the ECO netlist maps to a net of the base revision: ports, registers, macros and clock
# gates by name, and logic by its signature. The rest is copied. Tie cells become a tie of their
# own at each pin that they drive.
set mapped {}
set copies {}
set inverters 0
set connections {}

proc revision_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} { return [list none {}] }
  return [list term $driver]
}

proc map_net {net} {
  global mapped copies connections block base_signatures full inverters
  if {[dict exists $mapped $net]} { return [dict get $mapped $net] }
  lassign [revision_driver $net] kind driver
  if {$kind eq "port"} {
    set result [list net [[$block findBTerm [$driver getName]] getNet]]
  } elseif {$kind eq "none"} {
    error "net [$net getName] of the ECO netlist has no driver"
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set value [signature $net revision]
    if {[string match sg13g2_tie* $master]} {
      set result [list tie $master $pin]
    } elseif {[is_register $inst]} {
      set result [list net [base_output [base_register [register_key $inst]] $pin]]
    } elseif {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      set base [$block findInst [$inst getName]]
      if {$base eq "NULL"} { error "[$inst getName] is not in the base revision" }
      set result [list net [base_output $base $pin]]
    } elseif {[dict exists $base_signatures $value]} {
      set result [list net [dict get $base_signatures $value]]
    } elseif {[dict exists $base_signatures [expr {~$value & $full}]]} {
      set copy [new_cell sg13g2_inv_1 ""]
      set output [new_net eco_net]
      [$copy findITerm Y] connect $output
      lappend connections [list [$copy findITerm A] [list net [dict get $base_signatures [expr {~$value & $full}]]]]
      incr inverters
      set result [list net $output]
    } else {
      set copy [new_cell $master ""]
      dict set copies $copy $inst
      set output [new_net eco_net]
      [$copy findITerm $pin] connect $output
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        lappend connections [list [$copy findITerm [[$term getMTerm] getName]] [map_net [$term getNet]]]
      }
      set result [list net $output]
    }
  }
  dict set mapped $net $result
  return $result
}

proc base_output {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [new_net "[$inst getName]_$pin"]
    $term connect $net
  }
  return [root_of $net]
}

# Each changed register's data pin goes to its new cone. Where a buffer or delay cell serves the pin
# alone, the cell is kept and its input moves instead.
foreach key $changed_registers {
  set base [base_register $key]
  set source [dict get $revision_registers $key]
  lassign [map_net [[$source findITerm D] getNet]] kind net
  if {$kind ne "net"} { error "$key takes a constant in the ECO netlist" }
  set term [$base findITerm D]
  while {[set driver [driver_of [$term getNet]]] ne "NULL" && [is_repeater [$driver getInst]] &&
         [load_count [$term getNet]] == 1} {
    set term [[$driver getInst] findITerm A]
  }
  if {[root_of [$term getNet]] eq $net} continue
  lappend connections [list $term [list net $net]]
}

# The new flops' data, reset and scan enable
foreach key $new_registers {
  set source [dict get $revision_registers $key]
  set flop [dict get $new_flops $key]
  foreach term [$source getITerms] {
    set pin [[$term getMTerm] getName]
    if {![$term isInputSignal] || $pin in {CLK SCD} || [$term getNet] eq "NULL"} continue
    lappend connections [list [$flop findITerm $pin] [map_net [$term getNet]]]
  }
}
puts "copied [dict size $copies] gates of the ECO netlist, and added $inverters inverters"

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean of what it connects to: the drivers of the nets that it reads
# (high-fanout nets such as the scan enable and the configuration aside, since their copies are
# chosen later), the registers that it feeds, and the other new cells, found by repeated averaging.
set anchors {}
set neighbours {}
proc add_anchor {inst point} {
  global anchors
  dict lappend anchors $inst $point
}
foreach connection $connections {
  lassign $connection term target
  set inst [$term getInst]
  lassign $target kind net
  if {$kind ne "net"} continue
  set driver [driver_of $net]
  if {[lsearch -exact $added_cells $inst] < 0} {
    # an existing pin that a new net will drive
    if {$driver ne "NULL"} { add_anchor [$driver getInst] [centre $inst] }
    continue
  }
  if {$driver eq "NULL"} continue
  set source [$driver getInst]
  if {[lsearch -exact $added_cells $source] >= 0} {
    dict lappend neighbours $inst $source
    dict lappend neighbours $source $inst
  } elseif {[llength [copies_of $net]] == 1 && [load_count $net] <= 8} {
    add_anchor $inst [centre $source]
  }
}
set all_points {}
dict for {inst points} $anchors { lappend all_points {*}$points }
if {![llength $all_points]} { error "the new cells connect to nothing that is placed" }
proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}
set start [mean $all_points]
set places {}
foreach inst $added_cells { dict set places $inst $start }
for {set round 0} {$round < 40} {incr round} {
  foreach inst $added_cells {
    set points [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : {}}]
    if {[dict exists $neighbours $inst]} {
      foreach other [dict get $neighbours $inst] { lappend points [dict get $places $other] }
    }
    if {[llength $points]} { dict set places $inst [mean $points] }
  }
}

# CLOCK LEAVES
# A new flop takes the leaf nearest to it below its own clock gate that has a free sink. The clock
# tree stays as it is: no buffer is added, moved or resized.
set leaf_limit 8
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set source [$driver getInst]
    if {[$source findITerm GCLK] ne "NULL"} { return [$source getName] }
    set input [$source findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc leaves_below {net} {
  set found {}
  set registers 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} { set output [$inst findITerm Y] }
      if {[$output getNet] ne "NULL"} { lappend found {*}[leaves_below [$output getNet]] }
    } else {
      incr registers
    }
  }
  if {$registers} { lappend found $net }
  return $found
}

set leaf_report {}
dict for {key flop} $new_flops {
  set source [dict get $revision_registers $key]
  set gate_name [[[driver_of [[$source findITerm CLK] getNet]] getInst] getName]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "clock gate $gate_name of $key is not in the base revision" }
  set here [dict get $places $flop]
  set best ""
  foreach leaf [leaves_below [[$gate findITerm GCLK] getNet]] {
    set sinks [llength [$leaf getITerms]]
    incr sinks -1
    if {$sinks >= $leaf_limit} continue
    set points {}
    foreach term [$leaf getITerms] {
      if {[$term isInputSignal]} { lappend points [centre [$term getInst]] }
    }
    set middle [mean $points]
    set gap [distance $here $middle]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $leaf $gap $middle $sinks] }
  }
  if {$best eq ""} { error "no leaf below $gate_name has a free sink for $key" }
  lassign $best leaf gap middle sinks
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  # A flop far from its leaf's other sinks would lengthen the leaf's wire, so it is drawn
  # to within 20 um of their centre.
  set reach [expr {20 * $units}]
  if {$gap > $reach} {
    set ratio [expr {double($reach) / $gap}]
    lassign $here x y
    lassign $middle mx my
    dict set places $flop [list [expr {round($mx + ($x - $mx) * $ratio)}] [expr {round($my + ($y - $my) * $ratio)}]]
  }
  lappend leaf_report [format "%-48s %-52s %d sinks before, %.1f um from their centre" \
    [$flop getName] [$leaf getName] $sinks [expr {$gap / double($units)}]]
}

# SCAN CHAINS
# A new flop goes between the two neighbours of its own clock gate's tree in a chain that cost the
# least added wire. A removed register's neighbours are joined.
set chains {}
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+)\s+\d+\s+(\S+)$} $line -> chain name]} { dict lappend chains $chain $name }
}
close $channel

proc scan_source {inst} {
  return [root_of [[$inst findITerm SCD] getNet]]
}

set chain_report {}
dict for {key flop} $new_flops {
  set gate [clock_gate_of $flop]
  set here [dict get $places $flop]
  set best ""
  dict for {chain members} $chains {
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set first [$block findInst [lindex $members $index]]
      set second [$block findInst [lindex $members $index+1]]
      if {$first eq "NULL" || $second eq "NULL"} continue
      if {[clock_gate_of $first] ne $gate || [clock_gate_of $second] ne $gate} continue
      set cost [expr {[distance [centre $first] $here] + [distance $here [centre $second]] -
        [distance [centre $first] [centre $second]]}]
      if {$best eq "" || $cost < [lindex $best 2]} { set best [list $chain $index $cost $first $second] }
    }
  }
  if {$best eq ""} { error "no chain runs through the tree of $gate for $key" }
  lassign $best chain index cost first second
  if {[scan_source $second] ne [root_of [[$first findITerm Q] getNet]]} {
    error "the chain order file does not match the database at [$second getName]"
  }
  set next [$second findITerm SCD]
  [$flop findITerm SCD] connect [$next getNet]
  touch [$next getNet]
  reconnect $next [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] $index+1 [$flop getName]]
  lappend chain_report [format "%-48s chain %d after %s, before %s" [$flop getName] $chain \
    [$first getName] [$second getName]]
}

foreach key $dropped_registers {
  set inst [base_register $key]
  set input [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL"} {
    foreach term [$output getITerms] {
      if {![$term isInputSignal] || [is_diode [$term getInst]]} continue
      if {[[$term getMTerm] getName] eq "SCD" || [is_repeater [$term getInst]]} { reconnect $term $input }
    }
  }
  dict for {chain members} $chains {
    set index [lsearch -exact $members [$inst getName]]
    if {$index >= 0} { dict set chains $chain [lreplace $members $index $index] }
  }
  foreach term [$inst getITerms] { touch [$term getNet] }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}

# CONNECTIONS TO THE BASE REVISION
# A new load goes on the nearest copy of its net that has a free load. Where every copy is full,
# a buffer takes over the nearest load and drives the new one too. Each tied pin gets its own
# tie cell.
set fanout_limit 8
set split_buffer sg13g2_buf_2
proc net_point {net} {
  set driver [driver_of $net]
  if {$driver ne "NULL"} { return [centre [$driver getInst]] }
  foreach bterm [$net getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    if {$pin ne ""} { return [centre $pin] }
  }
  return {0 0}
}

proc is_added {inst} {
  global added_cells
  return [expr {[lsearch -exact $added_cells $inst] >= 0}]
}

proc attach {term net} {
  if {[$term getNet] ne "NULL"} {
    reconnect $term $net
  } else {
    $term connect $net
    touch $net
  }
}

foreach connection $connections {
  lassign $connection term target
  set inst [$term getInst]
  set here [expr {[dict exists $places $inst] ? [dict get $places $inst] : [centre $inst]}]
  lassign $target kind net
  if {$kind eq "tie"} {
    lassign $target kind master pin
    set tie [new_cell $master ""]
    set tied [new_net eco_tie]
    [$tie findITerm $pin] connect $tied
    $term connect $tied
    dict set places $tie $here
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_added [$driver getInst]]} {
    attach $term $net
    continue
  }
  set best ""
  foreach copy [copies_of $net] {
    if {[load_count $copy] >= $fanout_limit} continue
    set gap [distance $here [net_point $copy]]
    if {$best eq "" || $gap < [lindex $best 1]} { set best [list $copy $gap] }
  }
  if {$best eq ""} {
    set best ""
    foreach copy [copies_of $net] {
      foreach load [$copy getITerms] {
        if {![$load isInputSignal] || [is_diode [$load getInst]]} continue
        set gap [distance $here [centre [$load getInst]]]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $load $gap] }
      }
    }
    set moved [lindex $best 0]
    set buffer [new_cell $split_buffer ""]
    set output [new_net eco_net]
    [$buffer findITerm X] connect $output
    [$buffer findITerm A] connect [$moved getNet]
    reconnect $moved $output
    dict set places $buffer [mean [list $here [centre [$moved getInst]]]]
    set best [list $output 0]
    puts "split [[lindex $best 0] getName] for [$inst getName]/[[$term getMTerm] getName]"
  }
  attach $term [lindex $best 0]
}

# DEAD GATES
# Gates, ties, buffers and delay cells that drive no load any more go, a level at a time, with
# the antenna diodes on their nets. Clock nets are left alone. Nets are held by name here, since a
# handle of a destroyed net must not be touched.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_register $inst] ||
      [$inst findITerm GCLK] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal]} continue
    incr outputs
    set net [$term getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK" || [load_count $net]} { return 0 }
  }
  return $outputs
}

proc remove_cell {inst} {
  global removed_cells added_cells
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  set index [lsearch -exact $added_cells $inst]
  if {$index >= 0} { set added_cells [lreplace $added_cells $index $index] }
  odb::dbInst_destroy $inst
}

# A net left without a driver keeps only diodes, if anything
proc remove_net {net} {
  global touched_nets
  foreach term [$net getITerms] {
    if {[is_diode [$term getInst]]} { remove_cell [$term getInst] }
  }
  dict unset touched_nets [$net getName]
  odb::dbNet_destroy $net
}

set candidates [dict keys $touched_nets]
while {[llength $candidates]} {
  set next {}
  foreach name $candidates {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {![llength [$net getBTerms]] && ![load_count $net]} { remove_net $net }
      continue
    }
    set inst [$driver getInst]
    if {![is_dead $inst]} continue
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [[$term getNet] getName] }
    }
    remove_cell $inst
    remove_net $net
    foreach input $inputs {
      dict set touched_nets $input 1
      lappend next $input
    }
  }
  set candidates [lsort -unique $next]
}
puts "added [llength $added_cells] cells, removed [llength $removed_cells]"

# NEW NETS OVER THE FANOUT LIMIT
# The kit's limit of 8 loads holds for the new cells too: in E2 each group_halve flop drove 13, which
# sign-off's electrical check failed. The loads of such a net farthest from its driver go behind a
# buffer of their own at their centre, seven at a time.
set fanout_limit 8
set fanout_buffers 0
foreach inst $added_cells {
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL" || [[$term getNet] getSigType] eq "CLOCK"} continue
    set net [$term getNet]
    while {[load_count $net] > $fanout_limit} {
      lassign [dict get $places $inst] dx dy
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isOutputSignal] || [is_diode [$load getInst]]} continue
        set target [expr {[dict exists $places [$load getInst]] ? [dict get $places [$load getInst]] : [[$load getInst] getLocation]}]
        lappend loads [list $load [expr {abs([lindex $target 0] - $dx) + abs([lindex $target 1] - $dy)}] {*}$target]
      }
      set far [lrange [lsort -real -decreasing -index 1 $loads] 0 6]
      set pins {}
      set xs {}
      set ys {}
      foreach load $far {
        lassign $load load_term distance x y
        lappend pins [get_pins "[[$load_term getInst] getName]/[[$load_term getMTerm] getName]"]
        lappend xs $x
        lappend ys $y
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set name eco_fanout_$fanout_buffers
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name $name -net_name ${name}_net
      # The tool may append a number to the names, so the buffer is found through its loads.
      set buffer_net [[lindex $far 0 0] getNet]
      set buffer [[driver_of $buffer_net] getInst]
      lappend added_cells $buffer
      dict set places $buffer [list $x $y]
      dict set touched_nets [$net getName] 1
      dict set touched_nets [$buffer_net getName] 1
      incr fanout_buffers
    }
  }
}
puts "buffers for new nets over the fanout limit: $fanout_buffers"

# PLACEMENT
# Fillers go, and only the new cells are legalized: every other cell is locked meanwhile.
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_removed }
}
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added_cells $inst] >= 0} continue
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach inst $added_cells {
  lassign [dict get $places $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {inst status} $statuses { $inst setPlacementStatus $status }
check_placement -verbose
global_connect

set placed_report {}
foreach inst $added_cells {
  set wanted [dict get $places $inst]
  lappend placed_report [format "%-48s %-22s at %8.2f %8.2f um, %5.1f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / double($units)}] \
    [expr {[lindex [$inst getLocation] 1] / double($units)}] \
    [expr {[distance [$inst getLocation] $wanted] / double($units)}]]
  foreach term [$inst getITerms] { touch [$term getNet] }
}

# ROUTING
set rerouted 0
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
puts "routing $rerouted nets"
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

set antenna_rounds 0
while {[check_antennas -report_file $out/antennas_rerouted.rpt] && $antenna_rounds < 3} {
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $out/drc.rpt -verbose 1
  incr antenna_rounds
}

# FILL
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
set fillers_placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fillers_placed }
}

# EDIT REPORT
set channel [open $out/drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set channel [open $out/edit.rpt w]
puts $channel "changed registers  [llength $changed_registers]"
puts $channel "new registers      [llength $new_registers]"
puts $channel "dropped registers  [llength $dropped_registers]"
puts $channel "gates copied       [dict size $copies]"
puts $channel "nets routed        $rerouted"
puts $channel "router markers     $markers"
puts $channel "antenna rounds     $antenna_rounds"
puts $channel "antenna nets       [check_antennas -report_file $out/antennas.rpt]"
puts $channel "fillers removed    $fillers_removed"
puts $channel "fillers placed     $fillers_placed"
set density_after [drain_density $block $units]
puts $channel [format "drain region       %.1f %.1f to %.1f %.1f um: density %.1f%% before, %.1f%% after" \
  {*}[lrange $density_before 1 4] [lindex $density_before 0] [lindex $density_after 0]]
puts $channel "\nclock leaves"
foreach line $leaf_report { puts $channel "  $line" }
puts $channel "\nscan chains"
foreach line $chain_report { puts $channel "  $line" }
puts $channel "\nnew cells"
foreach line $placed_report { puts $channel "  $line" }
puts $channel "\nremoved cells"
foreach pair $removed_cells { puts $channel [format "  %-60s %s" {*}$pair] }
close $channel
puts [exec cat $out/edit.rpt]

set channel [open $out/registers.txt w]
foreach key [concat $changed_registers $new_registers] { puts $channel [[base_register $key] getName] }
close $channel

# Chain order after the ECO, in the stitch stage's formats
set order [open $out/chains.txt w]
set lengths [open $out/chains.rpt w]
puts $lengths [format "%-6s %-12s %7s" chain clock flops]
dict for {chain members} $chains {
  set position 0
  foreach name $members {
    puts $order "$chain $position $name"
    incr position
  }
  puts $lengths [format "%-6d %-12s %7d" $chain [expr {$chain == 0 ? "s_axis_aclk" : "clk"}] [llength $members]]
}
close $order
close $lengths

write_db $out/routed.odb

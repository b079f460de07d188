source flow/settings.tcl
source flow/views.tcl
source flow/procs.tcl
source flow/port_clocks.tcl
source flow/extraction.tcl
read_db $::env(CHECK_DB)
source flow/rc.tcl
set block [ord::get_db_block]
set report_file $::env(REPORT_FILE)

set failures 0
proc fail {text} {
  global failures
  puts "FAIL  $text"
  incr failures
}

# PARASITICS
# A routed database is extracted as the repair stages extract it, a placed one estimated.
# extract_parasitics alone leaves the timer without wire parasitics, so the SPEF copies are read
# back for each corner (R29's report gave cell delays only and missed its late chain end).
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial]} { set routed 1; break }
}
if {$routed} {
  set spef_file [file rootname $report_file].spef
  extract_spefs $spef_file
  read_spefs $spef_file
  file delete $spef_file $spef_file.slow $spef_file.fast
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_file

# Outputs that drive nothing (the tree's dummy loads) have no parasitics, and every other driver
# must have them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no parasitic annotation report" }
set bare 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unread line in the annotation report: $name"
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {$bare < 5} { puts "no parasitics on [$net getName] (driver $name)" }
    incr bare
  }
}
if {$bare} { fail "$bare driven nets have no parasitics" }

# Clock arrivals are read from the timer's paths, which exist only once both checks were asked for.
find_timing_paths -path_delay min_max -group_path_count 1

# PORT REGISTERS
# Registers that a port reaches, or that reach a port, in the functional mode
set port_pins [port_register_clock_pins]

# SRAM CLOCK PINS AND CAPTURE REGISTERS
# A capture register takes a macro's read data straight into its D pin.
set sram_pins {}
set capture_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach port {A B} {
    set clock [$inst findITerm ${port}_CLK]
    if {$clock eq "NULL"} continue
    if {[$clock getNet] eq "NULL"} {
      fail "[$inst getName]/${port}_CLK has no clock net"
      continue
    }
    set sram_pin "[$inst getName]/${port}_CLK"
    dict set sram_pins $sram_pin 1
    # A write-only port has no read data and no capture registers.
    set outputs [read_nets $inst $port]
    set captures {}
    foreach capture [captures_of $outputs] { lappend captures "[$capture getName]/CLK" }
    if {[llength $outputs] && ![llength $captures]} { fail "$sram_pin has no capture register" }
    dict set capture_pins $sram_pin $captures
  }
}

# Every register's clock pin (macros have none named CLK)
set register_pins {}
foreach cell [all_registers -cells] {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
  if {[llength $pin]} { lappend register_pins [get_full_name $pin] }
}

if {![llength $register_pins]} { fail "no register found" }
if {![dict size $port_pins]} { fail "no port register found" }
if {![dict size $sram_pins]} { fail "no SRAM clock pin found" }

# {{clock corner} {pin middle ...}} for a set of pins. Each pin's arrival is taken midway between
# its early and late arrival, as sign-off and the port budgets count it.
proc gather {pins} {
  set table {}
  foreach pin $pins {
    set found [arrivals $pin]
    if {![dict size $found]} {
      fail "$pin has no propagated clock arrival"
      continue
    }
    dict for {clock corners} $found {
      dict for {corner sides} $corners {
        dict lappend table [list $clock $corner] $pin [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
      }
    }
  }
  return $table
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# REPORT
# The registers' mean is the clock's insertion delay.
set channel [open $report_file w]
puts $channel [format "%-22s %-12s %-5s %5s %9s %9s %9s %9s" group clock corner pins "min ns" "max ns" "mean ns" "skew ns"]
set tables {}
foreach {group pins} [list registers $register_pins "port registers" [dict keys $port_pins] \
    "SRAM clock pins" [dict keys $sram_pins]] {
  dict set tables $group [gather $pins]
  dict for {key times} [dict get $tables $group] {
    lassign $key clock corner
    set middles [dict values $times]
    set least [tcl::mathfunc::min {*}$middles]
    set most [tcl::mathfunc::max {*}$middles]
    if {$most <= 0.0} { fail "$group on $clock at $corner have no insertion delay" }
    puts $channel [format "%-22s %-12s %-5s %5d %9.3f %9.3f %9.3f %9.3f" $group $clock $corner [llength $middles] \
      $least $most [mean $middles] [expr {$most - $least}]]
  }
}

# Port registers against their clock's insertion delay
# Sign-off holds every register on a port path within 0.5 ns of the mean arrival of all registers of
# its clock, at every corner (the specification's limit in the functional mode), not of the port
# registers alone.
set port_limit 0.5
puts $channel ""
puts $channel [format "%-12s %-5s %5s %9s %9s %9s %9s  %s" clock corner pins "mean ns" "early ns" "late ns" \
  "off ns" "farthest port register"]
dict for {key times} [dict get $tables "port registers"] {
  lassign $key clock corner
  if {![dict exists $tables registers $key]} {
    fail "no register arrival on $clock at $corner"
    continue
  }
  set insertion [mean [dict values [dict get $tables registers $key]]]
  set earliest 0.0
  set latest 0.0
  set farthest ""
  dict for {pin time} $times {
    set offset [expr {$time - $insertion}]
    set earliest [expr {min($earliest, $offset)}]
    set latest [expr {max($latest, $offset)}]
    if {$farthest eq "" || abs($offset) > abs([lindex $farthest 1])} { set farthest [list $pin $offset] }
    if {abs($offset) > $port_limit} {
      fail [format "%s on %s at %s is %+.3f ns off the mean clock arrival %.3f ns (limit %.1f)" $pin $clock \
        $corner $offset $insertion $port_limit]
    }
  }
  puts $channel [format "%-12s %-5s %5d %9.3f %+9.3f %+9.3f %9.3f  %s" $clock $corner [dict size $times] $insertion \
    $earliest $latest [expr {abs([lindex $farthest 1])}] [lindex $farthest 0]]
}

# Lead of each SRAM clock pin over the mean latency of its capture registers
puts $channel ""
puts $channel [format "%-58s %-5s %9s %9s %9s" "SRAM clock pin" corner "pin ns" "capture" "lead ns"]
proc middle {pin corner} {
  set found [arrivals $pin]
  if {![dict size $found]} { return "" }
  set sides [dict get [lindex [dict values $found] 0] $corner]
  return [expr {([dict get $sides min] + [dict get $sides max]) / 2.0}]
}
foreach pin [lsort -dictionary [dict keys $sram_pins]] {
  set captures [dict get $capture_pins $pin]
  if {![llength $captures]} continue
  foreach corner {slow fast} {
    set times {}
    foreach capture $captures { lappend times [middle $capture $corner] }
    set pin_time [middle $pin $corner]
    if {$pin_time eq "" || "" in $times} continue
    set capture_time [mean $times]
    puts $channel [format "%-58s %-5s %9.3f %9.3f %9.3f" $pin $corner $pin_time $capture_time \
      [expr {$capture_time - $pin_time}]]
  }
}

# TREES
# Each tree starts at a clock port or a clock gate. Insertion delay and skew are taken over its
# registers, midway between early and late arrival, and its slew over every input pin that its
# clock nets reach.
set tree_pins {}
foreach inst [$block getInsts] {
  set clock_term [$inst findITerm CLK]
  if {$clock_term eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$clock_term getNet] eq "NULL"} continue
  dict lappend tree_pins [clock_net_source [$clock_term getNet]] "[$inst getName]/CLK"
}
set tree_slews {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set source [clock_net_source $net]
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $tree_slews $source] || $slew > [lindex [dict get $tree_slews $source] 0]} {
      dict set tree_slews $source [list $slew [$net getName]]
    }
  }
}
if {![dict size $tree_pins]} { fail "no register on a clock tree" }
puts $channel ""
puts $channel [format "%-52s %-5s %5s %9s %9s %9s %9s %9s  %s" tree corner regs "min ns" "max ns" "mean ns" \
  "skew ns" "slew ns" "slowest net"]
foreach source [lsort [dict keys $tree_pins]] {
  if {$source eq ""} {
    fail "[llength [dict get $tree_pins $source]] registers reach no clock port or gate"
    continue
  }
  set by_corner {}
  foreach pin [dict get $tree_pins $source] {
    foreach corner {slow fast} {
      set time [middle $pin $corner]
      if {$time eq ""} {
        fail "$pin has no propagated clock arrival"
        continue
      }
      dict lappend by_corner $corner $time
    }
  }
  lassign [expr {[dict exists $tree_slews $source] ? [dict get $tree_slews $source] : {0.0 -}}] slew slow_net
  foreach corner {slow fast} {
    if {![dict exists $by_corner $corner]} continue
    set times [dict get $by_corner $corner]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    puts $channel [format "%-52s %-5s %5d %9.3f %9.3f %9.3f %9.3f %9s  %s" $source $corner [llength $times] \
      $least $most [mean $times] [expr {$most - $least}] \
      [expr {$corner eq "slow" ? [format %.3f $slew] : ""}] [expr {$corner eq "slow" ? $slow_net : ""}]]
  }
}
close $channel
puts [exec cat $report_file]

if {$failures} { exit 1 }

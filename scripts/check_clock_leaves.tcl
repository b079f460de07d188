source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
set leaf_limit 7

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc centre {inst} {
  global block
  set box [$inst getBBox]
  set units [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Every net below a clock gate, from its output down through buffers and inverters
proc nets_below {net} {
  set found [list $net]
  foreach term [loads_of $net] {
    set inst [$term getInst]
    if {![is_buffer $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[nets_below [$output getNet]]
      }
    }
  }
  return $found
}

# DRAIN PATH GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_drain.g_path* [$inst getName]]} {
    lappend gates $inst
  }
}
check {[llength $gates] == 2} "two clock gates in the drain paths, found [llength $gates]"

# LEAVES
# A leaf is a net that drives a register. Every leaf below a drain gate keeps room for one more sink.
set leaves {}
foreach gate $gates {
  set path [regsub {\.u_clock_gate\..*$} [$gate getName] {}]
  set full 0
  set count 0
  foreach net [nets_below [[$gate findITerm GCLK] getNet]] {
    set sinks 0
    set registers 0
    foreach term [loads_of $net] {
      incr sinks
      if {![is_buffer [$term getInst]]} { incr registers }
    }
    if {!$registers} continue
    incr count
    if {$sinks > $leaf_limit} { incr full }
    dict lappend leaves $path $net
  }
  check {$count > 1} "$path gated clock is built as a tree ($count leaves)"
  check {$full == 0} "$path leaves have at most $leaf_limit sinks ($full over)"
}

# FREE SINK NEAR EACH GAIN-SELECT REGISTER
set selects 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_drain\..*u_path)\.select_gain} [$inst getName] -> path] || [$inst findITerm CLK] eq "NULL"} continue
  incr selects
  if {![dict exists $leaves $path]} {
    check 0 "[$inst getName] lies in a path with a gated clock"
    continue
  }
  set here [centre $inst]
  set nearest ""
  set best 1e30
  foreach net [dict get $leaves $path] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set there [centre [$driver getInst]]
    set distance [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  set sinks [llength [loads_of $nearest]]
  check {$sinks <= $leaf_limit} [format "%s: nearest leaf %s at %.1f um has %d sinks" \
    [$inst getName] [$nearest getName] $best $sinks]
}
check {$selects > 0} "gain-select registers found in the drain paths ($selects)"

puts "$failures failed"
if {$failures} { exit 1 }

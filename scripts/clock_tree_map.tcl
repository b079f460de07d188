read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set out_file $::env(OUT_FILE)

# NAMES AND UNITS
# A unit is the first level of a name, and the second as well when it is a submodule or a generate
# block with more below it (u_input.u_fifo, u_filter.g_lane[]). Generate indices are dropped.
proc unit_of {name} {
  set levels [split [regsub -all {\[[0-9]+\]} $name {[]}] .]
  if {[llength $levels] > 2 && [regexp {^(u|g)_} [lindex $levels 1]]} {
    return [join [lrange $levels 0 1] .]
  }
  return [lindex $levels 0]
}

# Database names escape their brackets, and sign-off's reports do not.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_hierarchical {name} {
  return [string match *.* $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_register {inst} {
  return [regexp {^sg13g2_s?dfr} [master_of $inst]]
}

# Buffers, inverters and delay cells carry the clock on to their output.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [master_of $inst]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { return [$term getNet] }
  }
  return NULL
}

proc input_loads {net} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  return $loads
}

proc majority {units} {
  set counts {}
  foreach unit $units { dict incr counts $unit }
  set best -
  set most 0
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set best $unit
      set most [dict get $counts $unit]
    }
  }
  return $best
}

# UNITS OF FLAT INSTANCES
# A flat instance takes the unit of its output net when that name is hierarchical. Otherwise it
# takes the unit that most of its loads belong to, and a flat load counts with the unit it got in an
# earlier pass, so units spread back from the registers through the logic cone, a level a pass.
set attributed {}
set source {}
set masters {}
set pending {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[is_hierarchical $name]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  dict set masters $name [master_of $inst]
  if {[is_hierarchical [$net getName]]} {
    dict set attributed $name [unit_of [plain [$net getName]]]
    dict set source $name net
  } else {
    lappend pending $inst
  }
}

set passes 0
while {[llength $pending] && $passes < 50} {
  incr passes
  set next {}
  set found {}
  foreach inst $pending {
    set units {}
    foreach term [input_loads [output_net $inst]] {
      set load [plain [[$term getInst] getName]]
      if {[is_hierarchical $load]} {
        lappend units [unit_of $load]
      } elseif {[dict exists $attributed $load]} {
        lappend units [dict get $attributed $load]
      }
    }
    if {[llength $units]} {
      dict set found [plain [$inst getName]] [majority $units]
    } else {
      lappend next $inst
    }
  }
  if {![dict size $found]} break
  dict for {name unit} $found {
    dict set attributed $name $unit
    dict set source $name loads
  }
  set pending $next
}
# What is left drives ports, drives nothing (also through other such cells), or drives only
# instances that no pass could place.
set dead {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst $pending {
    set name [plain [$inst getName]]
    if {[dict exists $dead $name]} continue
    set net [output_net $inst]
    if {[llength [$net getBTerms]]} continue
    set live 0
    foreach term [input_loads $net] {
      if {![dict exists $dead [plain [[$term getInst] getName]]]} { set live 1; break }
    }
    if {!$live} {
      dict set dead $name 1
      set changed 1
    }
  }
}
foreach inst $pending {
  set name [plain [$inst getName]]
  set net [output_net $inst]
  dict set attributed $name unattributed
  if {[dict exists $dead $name]} {
    dict set source $name dangling
  } elseif {[llength [$net getBTerms]] && ![llength [input_loads $net]]} {
    dict set source $name port
  } else {
    dict set source $name none
  }
}

proc unit_of_instance {name} {
  global attributed
  if {[is_hierarchical $name]} { return [unit_of $name] }
  if {[dict exists $attributed $name]} { return [dict get $attributed $name] }
  return unattributed
}

# CLOCK TREES
# Breadth first from each clock port. A clock gate starts a new gated branch below its GCLK.
set cells {}
set sinks {}
set failures 0
foreach port {clk s_axis_aclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "FAIL  no clock port $port"
    incr failures
    continue
  }
  set queue [list [list [$bterm getNet] ungated 1 $port]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate level driver
    foreach term [input_loads $net] {
      set inst [$term getInst]
      set name [plain [$inst getName]]
      set pin [[$term getMTerm] getName]
      if {[master_of $inst] eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
        dict set cells $name [list $inst $port $gate $level]
        lappend queue [list [output_net $inst] $name [expr {$level + 1}] $name]
      } elseif {[is_register $inst] && $pin eq "CLK"} {
        lappend sinks [list $name [master_of $inst] $port $gate $level $pin $driver [unit_of_instance $name]]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend sinks [list $name [master_of $inst] $port $gate $level $pin $driver [unit_of_instance $name]]
      } elseif {[is_repeater $inst]} {
        if {[dict exists $cells $name]} {
          puts "FAIL  $name is reached twice"
          incr failures
          continue
        }
        dict set cells $name [list $inst $port $gate $level]
        set below [output_net $inst]
        if {$below ne "NULL"} { lappend queue [list $below $gate [expr {$level + 1}] $name] }
      } else {
        # A clock on a data pin is listed so that the breakdown shows it, not followed.
        lappend sinks [list $name [master_of $inst] $port $gate $level $pin $driver [unit_of_instance $name]]
      }
    }
  }
}

# KINDS
proc kind_of {inst level} {
  set name [plain [$inst getName]]
  if {[master_of $inst] eq "sg13g2_slgcp_1"} { return gate }
  if {[string match read_skew_buffer_* $name]} { return read_skew }
  if {[string match gate_lag_buffer_* $name]} { return gate_lag }
  set loads [input_loads [output_net $inst]]
  if {![llength $loads]} { return dummy_load }
  if {$level == 1} { return root }
  foreach term $loads {
    set load [$term getInst]
    if {[is_register $load] || [[$load getMaster] isBlock]} { return leaf }
  }
  return trunk
}

# REPORT
set channel [open $out_file w]
puts $channel "# cell\tinstance\tcell\tclock\tgate\tlevel\tkind\tregisters\tmacros\tunit"
puts $channel "# sink\tinstance\tcell\tclock\tgate\tlevel\tpin\tdriver\tunit"
puts $channel "# unit\tinstance\tcell\tunit\tsource"
dict for {name entry} $cells {
  lassign $entry inst port gate level
  set registers 0
  set macros 0
  set units {}
  foreach term [input_loads [output_net $inst]] {
    set load [$term getInst]
    if {[is_register $load]} {
      incr registers
      lappend units [unit_of_instance [plain [$load getName]]]
    } elseif {[[$load getMaster] isBlock]} {
      incr macros
    }
  }
  puts $channel [join [list cell $name [master_of $inst] $port $gate $level [kind_of $inst $level] \
    $registers $macros [majority $units]] \t]
}
foreach sink $sinks {
  puts $channel [join [concat sink $sink] \t]
}
dict for {name unit} $attributed {
  if {[dict exists $cells $name]} continue
  puts $channel [join [list unit $name [dict get $masters $name] $unit [dict get $source $name]] \t]
}
close $channel

set tally {}
dict for {name how} $source { dict incr tally $how }
puts "clock network cells: [dict size $cells], clock sinks: [llength $sinks]"
puts "flat instances: [dict size $attributed] after $passes passes, by source: $tally"
if {$failures} {
  puts "clock_tree_map: $failures failures"
  exit 1
}

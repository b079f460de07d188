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

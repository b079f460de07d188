# HAND-OFF SDC
# Reads one hand-off SDC alone, as the chip does, with the hand-off netlist and the slow Liberty of
# the cells and SRAMs, and fails unless both clocks are defined and propagated. Nothing of the
# flow is loaded, and ::clock_tree_built is not set.
# Environment: CHECK_NETLIST, CHECK_SDC.
source flow/settings.tcl
foreach lib $corner_libs(slow) { read_liberty $lib }
read_verilog $::env(CHECK_NETLIST)
link_design $design
read_sdc $::env(CHECK_SDC)

set failures 0
proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

foreach name {clk s_axis_aclk} {
  set clock [get_clocks -quiet $name]
  check {[llength $clock] == 1} "$::env(CHECK_SDC) defines clock $name"
  if {[llength $clock] != 1} continue
  set propagated [get_property $clock is_propagated]
  check {$propagated} "$::env(CHECK_SDC): clock $name is propagated (is_propagated $propagated)"
}
puts "$failures failed"
if {$failures} { exit 1 }

# Trial of a clock tree at global route, for judging a change of the tree stage before routing:
# reads a tree-stage database (EVAL_DB), writes to EVAL_OUT
#   spans.rpt       clock nets by distance from driver to farthest load, and registers on nets that
#                   also drive tree buffers
#   clock_slew.rpt  clock input pins over 0.25 ns of slew at the slow corner on the global routes
#   port_regs.rpt   slow-corner clock arrival of each port register against its clock's mean
# R27's tree-stage changes were judged with it (runs/r27_clock_layers.rst), R27's TopMetal1 trials
# with a clock layer range up to TopMetal1 in place of the line below. Usage:
#   EVAL_DB=build/cts/kwdr.odb EVAL_OUT=DIR NUM_CORES=4 openroad -no_init -exit scripts/tree_trial.tcl
source flow/settings.tcl
source flow/views.tcl
read_db $::env(EVAL_DB)
source flow/rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
source flow/procs.tcl
source flow/port_clocks.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out $::env(EVAL_OUT)
# spans: driver to farthest load, per clock net
set spans {}
set trunk_regs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [net_pins $net] driver loads
  if {$driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] dx dy
  set far 0
  set bufs 0
  set regs {}
  foreach l $loads {
    lassign $l t x y
    set far [expr {max($far, abs($x-$dx)+abs($y-$dy))}]
    set m [[[$t getInst] getMaster] getName]
    if {[string match sg13g2_buf_* $m]} { incr bufs } elseif {[[$t getMTerm] getName] eq "CLK" && [[$t getInst] findITerm SCD] ne "NULL"} { lappend regs [[$t getInst] getName] }
  }
  lappend spans [list [expr {$far/double($units)}] [$net getName] [[[$driver getInst] getMaster] getName] [llength $loads]]
  if {$bufs && [llength $regs]} { lappend trunk_regs [list [$net getName] $regs] }
}
set f [open $out/spans.rpt w]
foreach s [lrange [lsort -real -decreasing -index 0 $spans] 0 40] { puts $f [format "%7.0f um  %-50s %-14s %d loads" {*}$s] }
puts $f "registers on nets that also drive tree buffers: [llength $trunk_regs]"
foreach t $trunk_regs { puts $f "  $t" }
close $f
puts [exec head -15 $out/spans.rpt]
pin_access
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $sdc_file
clock_slew_report $out/clock_slew.rpt 0.25
find_timing_paths -path_delay min_max -group_path_count 1
set f [open $out/port_regs.rpt w]
set port_pins [dict keys [port_register_clock_pins]]
foreach clock {clk s_axis_aclk} {
  set times {}
  foreach pin $port_pins {
    set t [middle_arrival $pin $clock slow]
    if {$t ne ""} { lappend times [list $pin $t] }
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap e $times {lindex $e 1}]] / double([llength $times])}]
  puts $f [format "%s: %d port registers, mean %.3f" $clock [llength $times] $mean]
  foreach e [lsort -real -index 1 $times] { puts $f [format "  %-70s %.3f %+.3f" [lindex $e 0] [lindex $e 1] [expr {[lindex $e 1]-$mean}]] }
}
close $f
puts [exec cat $out/port_regs.rpt]

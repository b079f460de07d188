# STARTING UTILIZATION
# Measures the starting utilization on the floorplan database given in CHECK_DB and holds it to the
# target of flow/settings.tcl within a point (specification, section Outline): the area of the
# standard cells in the database over the free area that its core, notch, macros and halos leave.
# Tie cells stay out of the cell area, since the floorplan's tie repair gives every tied pin a tie
# cell of its own (about 10,500, most on SRAM pins), where the synthesized netlist has one each; they
# are counted and shown apart. Reads nothing of the outline script's figures.
source flow/settings.tcl
source scripts/free_area.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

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

# Standard cells: every instance that is not a macro, a physical-only cell or a tie cell.
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set cell_area 0.0
set cells 0
set tie_area 0.0
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
  if {[$master getName] in $tie_masters} {
    set tie_area [expr {$tie_area + $area}]
    incr ties
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set area [measured_free_area $macro_halo]
set free [dict get $area free]
puts [format "      core area                    %12.0f um2" [dict get $area core_area]]
puts [format "      macros and halos in the core %12.0f um2 (%d macros)" [dict get $area covered] [dict get $area macros]]
puts [format "      free area                    %12.0f um2" $free]
puts [format "      standard cells               %12.0f um2 (%d cells)" $cell_area $cells]
puts [format "      tie cells, not counted       %12.0f um2 (%d cells)" $tie_area $ties]
check {[dict get $area macros] == 16} "16 macros in the database, found [dict get $area macros]"
check {$cells > 0 && $free > 0} "the database has standard cells and free area"
set start [expr {$free > 0 ? $cell_area / $free : 0.0}]
check {abs($start - $target_utilization) <= 0.01} "starting utilization [format %.3f $start] of the free area, target $target_utilization +- 0.01"

puts "$failures failed"
if {$failures} { exit 1 }

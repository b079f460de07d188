# deliberate test bug: widens the die and the core of the floorplan database by 300 um to the east,
# with the notch moved along and the macros left where they stand, so that the free area grows
# about 15% and the starting utilization falls below the target, as a too-large outline does
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set shift [expr {300 * $units}]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $shift}] [$core yMax]]
set moved 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
  set notch [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
  odb::dbBlockage_destroy $blockage
  odb::dbBlockage_create $block {*}$notch
  incr moved
}
if {$moved != 1} { error "expected one notch blockage, found $moved" }
write_db build/faults/core_widened.odb

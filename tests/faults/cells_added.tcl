# deliberate test bug: adds unplaced buffers worth 4% of the floorplan database's cell area, so that
# the starting utilization rises above the target, as an outline derived from too small a cell area does
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_16]
set units [$block getDbUnitsPerMicron]
set area [expr {[$master getWidth] / double($units) * [$master getHeight] / $units}]
set count [expr {int(ceil(0.04 * 968813 / $area))}]
for {set i 0} {$i < $count} {incr i} { odb::dbInst_create $block $master fault_buffer_$i }
write_db build/faults/cells_added.odb

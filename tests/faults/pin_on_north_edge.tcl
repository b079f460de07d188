# deliberate test bug: moves one input pin to the north edge, which the floorplan check must reject
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
place_pin -pin_name s_axis_tvalid -layer Metal4 -location [list 100 [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.2 0.8} -force_to_die_boundary
write_db build/faults/pin_on_north_edge.odb

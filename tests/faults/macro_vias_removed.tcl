# deliberate test bug: removes the grid's Metal4-Metal5 vias over output buffer 0, which leaves its
# supply pins without a connection; the floorplan check must reject it
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set box [[$block findInst {u_drain.u_obuf.g_buffer\[0\].u_sram.u_macro}] getBBox]
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
      if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
        odb::dbSBox_destroy $wire
        incr removed
      }
    }
  }
}
puts "removed $removed vias over output buffer 0"
write_db build/faults/macro_vias_removed.odb

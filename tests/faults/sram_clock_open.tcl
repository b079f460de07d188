# deliberate test bug: disconnects the clock pin of one tile bank, which the clock report must reject
source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_bank_master} {
    [$inst findITerm B_CLK] disconnect
    puts "[$inst getName]/B_CLK disconnected"
    break
  }
}
write_db build/faults/sram_clock_open.odb

# deliberate test bug: fills the clock leaf of a drain gain-select register to eight sinks, which
# the clock leaf check must reject
source flow/settings.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  if {[string match {u_drain.*select_gain*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set register $inst
    break
  }
}
if {$register eq ""} { error "no gain-select register found" }
set leaf [[$register findITerm CLK] getNet]
set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
lassign [$register getLocation] x y
set added 0
while {[llength [$leaf getITerms]] < 9} {
  set flop [odb::dbInst_create $block $master "leaf_filler_$added"]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  [$flop findITerm CLK] connect $leaf
  incr added
}
puts "[$leaf getName]: $added flops added, [expr {[llength [$leaf getITerms]] - 1}] sinks"
write_db build/faults/clock_leaf_full.odb

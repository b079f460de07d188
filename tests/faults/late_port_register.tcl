# deliberate test bug: puts four delay cells in front of the clock pin of one clk port register, which the clock report must reject
source flow/settings.tcl
source flow/views.tcl
source flow/procs.tcl
source flow/port_clocks.tcl
read_db $::env(CHECK_DB)
source flow/rc.tcl
set block [ord::get_db_block]

# PORT REGISTER
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set chosen ""
foreach pin [lsort -dictionary [dict keys [port_register_clock_pins]]] {
  set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  if {[clock_net_source [[$inst findITerm CLK] getNet]] eq "port clk"} {
    set chosen $pin
    break
  }
}
if {$chosen eq ""} { error "no clk port register on the tree's root" }

# DELAY CELLS
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock_term [$inst findITerm CLK]
set net [$clock_term getNet]
lassign [$inst getLocation] x y
$clock_term disconnect
for {set index 0} {$index < 4} {incr index} {
  set delay [odb::dbInst_create $block $master late_clock_delay_$index]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$index]
  $net setSigType CLOCK
  [$delay findITerm X] connect $net
}
$clock_term connect $net
puts "$chosen behind four sg13g2_dlygate4sd3_1"

write_db build/faults/late_port_register.odb
set channel [open build/faults/late_port_register.txt w]
puts $channel $chosen
close $channel

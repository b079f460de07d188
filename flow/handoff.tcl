# Hand-off views of the routed block for chip integration: the abstract LEF and one Liberty timing
# model for each corner. Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow corner's clock-to-output. The SDC is the functional one
# without its driving cells, which write_timing_model would otherwise count into every arc.
# Usage: CORNER=slow|fast openroad -no_init -exit flow/handoff.tcl
source flow/settings.tcl
set corner $::env(CORNER)
set out build/handoff
file mkdir $out
set_thread_count $threads
foreach lib $corner_libs($corner) { read_liberty $lib }
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db build/$design/final.odb
# The SPEF copy of this corner, with its capacitance scale (flow/procs.tcl, extract_corners)
read_spef build/$design/final.spef.$corner

set channel [open $sdc_file]
set constraints [read $channel]
close $channel
set views_sdc $out/${design}_views.sdc
set channel [open $views_sdc w]
foreach line [split $constraints \n] {
  if {[string match set_driving_cell* [string trim $line]]} continue
  puts $channel $line
}
close $channel
set ::clock_tree_built 1
read_sdc $views_sdc

write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

source flow/settings.tcl
source flow/views.tcl
read_db build/electrical/$design.odb
source flow/rc.tcl
set out build/$design
file mkdir $out
set block [ord::get_db_block]

# FILL
# Plain fill only, because the kit's decap cells break M1.b beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
write_db $out/final.odb
write_def $out/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/final.v

# TIMING
source flow/procs.tcl
source flow/extraction.tcl
extract_spefs $out/final.spef
read_spefs $out/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file
write_slack_table $out/timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/hold_paths.rpt
report_design_area

# STREAM SETUP
# KLayout reads the DEF with the LEF files named by absolute path in a run-time copy of the
# platform's technology file. Relative LEF paths count from the DEF's folder, and the GDS would
# lose its vias with only a warning.
set channel [open $platform_dir/sg13g2.lyt]
set technology [read $channel]
close $channel
set lef_entries ""
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$platform_dir/sg13g2.map</map-file>" technology
set channel [open $out/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

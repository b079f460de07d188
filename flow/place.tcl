source flow/settings.tcl
source flow/views.tcl
read_db build/floorplan/$design.odb
read_sdc $sdc_file
source build/floorplan/outline.tcl
source $platform_dir/setRC.tcl
file mkdir build/place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# Timing-driven placement is left off because its resizing fails on IHP scan flops. The drain region
# is held below 60% by the uniform target density alone, since the legalizer takes any blockage
# with a density limit for a hard one.
buffer_ports
if {$routability_driven} {
  global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1
}
write_db build/place/global.odb
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
write_db build/place/$design.odb
write_def build/place/$design.def

# SCAN CHAINS
# Chains are stitched by location from here on, once the flops have their places.

# TIMING
proc report_clock_slack {channel clock} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  puts $channel [format "%-12s WNS %8.3f ns  TNS %10.3f ns  endpoints %d" $clock $worst $total [llength $paths]]
}

set report [open build/place/timing.rpt w]
foreach clock {clk s_axis_aclk} { report_clock_slack $report $clock }
close $report
puts [exec cat build/place/timing.rpt]
report_checks -path_group clk -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} > build/place/setup_paths.rpt
report_checks -path_group s_axis_aclk -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout cap slew} >> build/place/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > build/place/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/place/electrical.rpt

# UNCONSTRAINED ENDPOINTS
sta::redirect_file_begin build/place/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set channel [open build/place/check_setup.rpt]
set checks [read $channel]
close $channel
# Scan data and enable pins stay unconstrained until the chains are stitched, since the enable is
# held by case analysis and the data pins are tied. Every other endpoint must be timed.
set unconstrained {}
set section ""
foreach line [split $checks \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} continue
  if {[string match "*unconstrained endpoints*" $section] && [regexp {^  (\S+)$} $line -> pin] &&
      ![regexp {/(SCD|SCE)$} $pin]} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints after placement, such as [lrange $unconstrained 0 4]"
}

source flow/settings.tcl
source flow/views.tcl
read_db build/floorplan/$design.odb
read_sdc $sdc_file
source build/floorplan/outline.tcl
source build/floorplan/floorplan.tcl
source $platform_dir/setRC.tcl
file mkdir build/place
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

proc to_dbu {value} {
  global units_per_um
  return [expr {round($value * $units_per_um)}]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use_cells

# TEST CONTROLS
# buffer_ports and repair_design skip a net under case analysis, which left test_mode unbuffered on
# the clock gates' test enables and scan_en on every scan flop. The cases are lifted until the first
# electrical repair has built their trees.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
buffer_ports

# DRAIN CHANNELS
# Global placement sees a partial blockage over each drain channel between the output buffers, so
# that it fills the channels only partly and leaves them to the buffers' pin wiring and capture
# registers. The blockages are removed before legalization, because the legalizer takes a partial
# blockage for a full one.
set channel_blockages {}
foreach channel_y [list $drain_channel_y0 $drain_channel_y1] {
  set blockage [odb::dbBlockage_create $block [to_dbu $output_x] [to_dbu [expr {$channel_y + $macro_halo}]] \
    [to_dbu $width] [to_dbu [expr {$channel_y + $drain_channel - $macro_halo}]]]
  $blockage setMaxDensity $drain_channel_density
  lappend channel_blockages $blockage
}

# GLOBAL PLACEMENT
# Timing-driven placement is left off because its resizing fails on IHP scan flops.
if {$routability_driven} {
  global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -pad_left 1 -pad_right 1
}
foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

# SRAM CAPTURE REGISTERS
# Every SRAM read path is the access time plus the wire to the wrapper's capture register, and the
# placer left that register far from the pins. Each output pin's load cells, up to and including
# the capture register, go just outside the halo at the pin, and the tie of the register's reset
# with them. Legalization then finds their rows.
proc pin_side {pin_box macro_box} {
  set distances [list \
    west [expr {[$pin_box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$pin_box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}

proc move_near {inst side x y depth} {
  global macro_halo row_height
  set master [$inst getMaster]
  set offset [to_dbu [expr {$macro_halo + ($depth + 0.5) * $row_height}]]
  switch $side {
    north { set y [expr {$y + $offset}] }
    south { set y [expr {$y - $offset}] }
    east { set x [expr {$x + $offset}] }
    west { set x [expr {$x - $offset}] }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

proc capture_path {net {levels 3}} {
  if {$levels == 0} { return {} }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match *.u_sram.rdata* [$inst getName]]} { return [list $inst] }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set rest [capture_path [$output getNet] [expr {$levels - 1}]]
      if {[llength $rest]} { return [concat [list $inst] $rest] }
    }
  }
  return {}
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    set path [capture_path [$pin getNet]]
    if {![llength $path]} continue
    set pin_box [$pin getBBox]
    set side [pin_side $pin_box $macro_box]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set register [lindex $path end]
    set depth [llength $path]
    foreach inst $path {
      move_near $inst $side $x $y [incr depth -1]
    }
    foreach input [$register getITerms] {
      set net [$input getNet]
      if {![$input isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          move_near [$driver getInst] $side $x $y [llength $path]
        }
      }
    }
    incr moved [llength $path]
  }
}
puts "moved $moved cells to the SRAM pins"

# SRAM PIN DIODES
# With the capture registers, ahead of legalization (flow/macro_diodes.tcl): each input's diode in a
# slot in line with its pin, and one beside each gate that an output drives. The clock pins' diodes
# are connected in the route stage, once the tree is built, so that the tree builder sees none.
source flow/macro_diodes.tcl
set macro_slots [macro_slot_diodes $block $macro_halo 80.0 {*_CLK}]
set macro_diodes [macro_pin_diodes $block $macro_halo 25.0 80.0 $row_height {*_CLK}]
global_connect
puts "SRAM pin diodes: [lindex $macro_slots 0] in slots at inputs, [lindex $macro_diodes 0] more at inputs, [lindex $macro_diodes 1] at gates that outputs drive, [lindex $macro_slots 1] inputs with a driver within reach"
write_db build/place/global.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Merged enable registers drive several SRAMs across a macro complex, and the fanout limit alone
# leaves one buffer on about 2 mm of wire. The wire length limit splits such nets, so that the
# SRAMs' 0.6 ns input slew limit is met.
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_controls
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
# Setup only, since clocks are ideal until the tree is built. The slow corner sets every setup miss.
repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
repair_timing -setup -max_passes $setup_repair_passes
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

# PATH CLASSES
# Failing endpoints by start and end register, with bit, lane, bank, path and buffer indices folded.
proc register_class {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

set classes {}
foreach path [find_timing_paths -path_group clk -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set key "[register_class [get_property $path startpoint]] -> [register_class [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] worst count
    dict set classes $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set classes $key [list $slack 1]
  }
}
set rows {}
dict for {key value} $classes { lappend rows [concat $value [list $key]] }
set report [open build/place/path_classes.rpt w]
puts $report [format "%9s %9s  %s" "WNS ns" endpoints "start -> end"]
foreach row [lrange [lsort -real -index 0 $rows] 0 29] {
  puts $report [format "%9.3f %9d  %s" {*}$row]
}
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

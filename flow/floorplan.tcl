source flow/settings.tcl
source flow/views.tcl
read_db build/synth/$design.odb
read_sdc $sdc_file
source build/floorplan/outline.tcl
source flow/macro_plan.tcl

proc to_dbu {value} {
  global units_per_um
  return [expr {round($value * $units_per_um)}]
}

proc on_grid {value} {
  global manufacturing_grid
  return [expr {round($value / $manufacturing_grid) * $manufacturing_grid}]
}

# OUTLINE
# The die is the L's bounding rectangle with the notch blocked. On a polygon die the pin placer
# crashes, and the grid checker takes the straps east of the notch line for an island. The core
# keeps the margins of flow/settings.tcl to the die's edges, and the macros stand on the core's edges.
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# NOTCH
# No cell may be placed in the notch, and the power grid script blocks every routing layer there.
# The cells' wells and implants reach 0.24 um past their outlines (R18's GDS), so the rows of the
# west leg and the row just below the notch end one site short of the notch's west line. In R24
# that row ran up to the line, and its last filler's pSD reached 0.07 um into the notch's corner.
odb::dbBlockage_create $block [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $width] [to_dbu $height]
set notch_row_end [to_dbu [expr {$notch_x - $site_width}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [to_dbu $notch_y]} continue
  set row_end $notch_row_end
  if {[$box xMax] <= $row_end} continue
  lassign [$row getOrigin] origin_x origin_y
  set sites [expr {($row_end - $origin_x) / [$row getSpacing]}]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites [to_dbu $site_width]
  }
}

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

proc place {name x y orient} {
  global block placed
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [to_dbu [on_grid $x]] [to_dbu [on_grid $y]]
  $inst setPlacementStatus FIRM
  lappend placed $name
}

set banks [macros_of $tile_bank_master]
set inputs [macros_of $input_buffer_master]
set outputs [macros_of $output_buffer_master]
if {[llength $banks] != 8 || [llength $inputs] != 4 || [llength $outputs] != 4} {
  error "expected 8 tile banks, 4 input and 4 output buffers, found\
    [llength $banks], [llength $inputs] and [llength $outputs]"
}
lassign [master_size $tile_bank_master] bank_width bank_height
lassign [master_size $input_buffer_master] input_width input_height
lassign [master_size $output_buffer_master] output_width output_height

# The plan of flow/macro_plan.tcl, on which flow/outline.tcl measured the free area.
set plan [plan_macros]
set fit [open build/floorplan/fit.rpt w]
set misses 0
foreach {label value least} [list \
    "channel A height" $channel_a [expr {2 * $macro_halo + 60}] \
    "channel B height" $channel_b [expr {2 * $macro_halo + 60}] \
    "input channel height" $input_channel [expr {2 * $macro_halo + 30}] \
    "spine width" $spine [expr {2 * $macro_halo + 200}] \
    "drain channel height" $drain_channel [expr {2 * $macro_halo + 60}] \
    "drain logic column width" $logic_column 200 \
    "gap between input columns" [expr {$notch_x - $core_x0 - $bank_width - 2 * $input_width}] [expr {2 * $macro_halo}]] {
  set verdict [expr {$value >= $least ? "fits" : "DOES NOT FIT"}]
  if {$value < $least} { incr misses }
  set line [format "%-30s %9.2f um, least %9.2f um  %s" $label $value $least $verdict]
  puts $fit $line
  puts $line
}
close $fit
if {$misses} { error "floorplan: $misses of the macro groups do not fit the outline (build/floorplan/fit.rpt)" }

foreach group {banks inputs outputs} names [list $banks $inputs $outputs] {
  foreach name $names box [dict get $plan $group] {
    lassign $box x y x1 y1 orient
    place $name $x $y $orient
  }
}

# HALOS
# Rows go under the macros and their halos, so no cell or filler can be placed there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# West group beside the input region, clocks and resets nearest the bank complex. Output stream on
# the south edge below the drain logic column, since buffer 3 stands on the edge. Every pin sits on a routing track of its layer.
proc spread_pins {ports side layer low high pitch} {
  set step [expr {floor(($high - $low) / [llength $ports] / $pitch) * $pitch}]
  set position [expr {ceil($low / $pitch) * $pitch}]
  foreach port $ports {
    if {$side eq "west"} {
      place_pin -pin_name $port -layer $layer -location [list 0 $position] -pin_size {0.8 0.2} -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $position 0] -pin_size {0.2 0.8} -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

set west_ports [concat clk rst_n [bus s_axis_tdata 64] s_axis_tvalid s_axis_tuser s_axis_tlast \
  s_axis_tready s_axis_aclk s_axis_aresetn test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set south_ports [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus m_axis_tdata 32]]
set west_low [expr {$input_bottom - $macro_halo}]
set west_high [expr {$height - $pin_corner_keepout}]
set south_low [expr {$notch_x + $macro_halo + $pin_corner_keepout}]
set south_high [expr {$output_x - $macro_halo}]
spread_pins $west_ports west $west_pin_layer $west_low $west_high $track_pitch_y
spread_pins $south_ports south $south_pin_layer $south_low $south_high $track_pitch_x

if {[llength [$block getBTerms]] != [llength $west_ports] + [llength $south_ports]} {
  error "the design has [llength [$block getBTerms]] ports, the pin plan places\
    [expr {[llength $west_ports] + [llength $south_ports]}]"
}

# TIES
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# CHECKS
# Every macro inside the L, on the manufacturing grid, and clear of every other macro by a halo.
set grid_dbu [to_dbu $manufacturing_grid]
set halo_dbu [to_dbu $macro_halo]
set boxes {}
foreach name $placed {
  set box [[$block findInst $name] getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 % $grid_dbu || $y0 % $grid_dbu} { error "$name is off the manufacturing grid" }
  if {$x0 < [to_dbu $core_x0] || $y0 < [to_dbu $core_y0] || $x1 > [to_dbu $core_x1] || $y1 > [to_dbu $core_y1]} {
    error "$name leaves the core"
  }
  if {$x1 > [to_dbu $notch_x] && $y1 > [to_dbu $notch_y]} { error "$name enters the notch" }
  foreach {other ox0 oy0 ox1 oy1} $boxes {
    if {$x0 < $ox1 + $halo_dbu && $ox0 < $x1 + $halo_dbu && $y0 < $oy1 + $halo_dbu && $oy0 < $y1 + $halo_dbu} {
      error "$name lies within a halo of $other"
    }
  }
  lappend boxes $name $x0 $y0 $x1 $y1
}
report_design_area

set summary [open build/floorplan/floorplan.tcl w]
foreach name {channel_a channel_b input_channel spine drain_channel logic_column output_x output_width output_height \
    bank_height macro_halo input_bottom west_low west_high south_low south_high} {
  puts $summary [format "set %s %.3f" $name [set $name]]
}
foreach index {0 1} {
  puts $summary [format "set drain_channel_y%d %.3f" $index [lindex $drain_channel_y $index]]
}
close $summary

write_db build/floorplan/macros.odb

source flow/settings.tcl
source build/synth/area.tcl
read_db build/synth/$design.odb

file mkdir build/floorplan
set report [open build/floorplan/outline.rpt w]
proc say {channel text} {
  puts $channel $text
  puts $text
}

source flow/macro_plan.tcl

# MACROS
set block [ord::get_db_block]
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set size([$master getName]) [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
  dict incr macro_count [$master getName]
  set macro_area [expr {$macro_area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
}
dict for {name number} $macro_count { say $report [format "macros %-34s %3d" $name $number] }
lassign $size($tile_bank_master) bank_width bank_height
lassign $size($input_buffer_master) input_width input_height
lassign $size($output_buffer_master) output_width output_height

# AREAS
set target_free_area [expr {$cell_area / $target_utilization}]
say $report [format "cell area A (scan flops)        %12.0f um2" $cell_area]
say $report [format "free area A / %.2f              %12.0f um2" $target_utilization $target_free_area]
say $report [format "macro area                      %12.0f um2" $macro_area]

# FREE AREA OF AN OUTLINE
# The core less the macros and their halos as flow/macro_plan.tcl places them, clipped to the core
# (specification, section Outline).
set pitch_y [expr {$row_height}]
proc set_outline {outline_width outline_height outline_notch_width outline_notch_height} {
  global width height notch_width notch_height notch_x notch_y core_x0 core_y0 core_x1 core_y1 \
    core_margin_x core_margin_y
  set width $outline_width
  set height $outline_height
  set notch_width $outline_notch_width
  set notch_height $outline_notch_height
  set notch_x [expr {$width - $notch_width}]
  set notch_y [expr {$height - $notch_height}]
  set core_x0 $core_margin_x
  set core_y0 $core_margin_y
  set core_x1 [expr {$width - $core_margin_x}]
  set core_y1 [expr {$height - $core_margin_y}]
}

proc measure_outline {} {
  set boxes [concat {*}[dict values [plan_macros]]]
  return [plan_free_area $boxes]
}

# DERIVED OUTLINE
# The smallest outline whose free area reaches A / target: width on the site grid, height and notch
# on the row grid, so that rows end at every edge. The first width to try leaves the halos out, so
# it is too small; each try adds a site.
proc outline_of {try_width} {
  global aspect_ratio pitch_y site_width notch_width_fraction notch_height_fraction
  set try_height [expr {ceil($try_width / $aspect_ratio / $pitch_y - 1e-9) * $pitch_y}]
  set try_notch_width [expr {round($notch_width_fraction * $try_width / $site_width) * $site_width}]
  set try_notch_height [expr {round($notch_height_fraction * $try_height / $pitch_y) * $pitch_y}]
  set_outline $try_width $try_height $try_notch_width $try_notch_height
  lassign [measure_outline] core_area covered free_area
  return [list $try_height $try_notch_width $try_notch_height $free_area]
}
set l_fraction [expr {1.0 - $notch_width_fraction * $notch_height_fraction}]
set derived_width [expr {floor(sqrt(($target_free_area + $macro_area) / $l_fraction * $aspect_ratio) / $site_width) * $site_width}]
set tries 0
while {[lindex [outline_of $derived_width] 3] < $target_free_area} {
  set derived_width [expr {(round($derived_width / $site_width) + 1) * $site_width}]
  if {[incr tries] > 10000} { error "no outline up to $derived_width um wide reaches the free area" }
}
lassign [outline_of $derived_width] derived_height derived_notch_width derived_notch_height derived_free_area
say $report [format "derived rectangle               %8.2f x %8.2f um (%d tries)" $derived_width $derived_height $tries]
say $report [format "derived notch                   %8.2f x %8.2f um" $derived_notch_width $derived_notch_height]
say $report [format "derived die area                %12.0f um2" [expr {$derived_width * $derived_height}]]
say $report [format "derived free area (in the core) %12.0f um2, utilization %.1f %%" $derived_free_area \
  [expr {100.0 * $cell_area / $derived_free_area}]]

# FROZEN OUTLINE
set_outline $frozen_width $frozen_height $frozen_notch_width $frozen_notch_height
foreach {name value grid} [list width $width $site_width height $height $pitch_y \
    notch_width $notch_width $site_width notch_height $notch_height $pitch_y] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} { error "frozen $name $value is off the $grid um grid" }
}
foreach {name value grid} [list core_x0 $core_x0 $track_pitch_x core_y0 $core_y0 $track_pitch_y] {
  if {abs($value / $grid - round($value / $grid)) > 1e-6} { error "$name $value is off the $grid um track grid" }
}
set outline_area [expr {$width * $height - $notch_width * $notch_height}]
lassign [measure_outline] core_area covered_area free_area
set halo_area [expr {$covered_area - $macro_area}]
say $report [format "frozen rectangle                %8.2f x %8.2f um" $width $height]
say $report [format "notch (north-east)              %8.2f x %8.2f um" $notch_width $notch_height]
say $report [format "core                            %8.2f %8.2f to %8.2f %8.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
say $report [format "long leg height                 %8.2f um" $notch_y]
say $report [format "west leg width                  %8.2f um" $notch_x]
say $report [format "outline area                    %12.0f um2" $outline_area]
say $report [format "core area                       %12.0f um2" $core_area]
say $report [format "macros and halos in the core    %12.0f um2" $covered_area]
say $report [format "free area                       %12.0f um2" $free_area]
say $report [format "utilization of the free area    %8.1f %%" [expr {100.0 * $cell_area / $free_area}]]
set same [expr {abs($width - $derived_width) < 1e-6 && abs($height - $derived_height) < 1e-6 \
  && abs($notch_width - $derived_notch_width) < 1e-6 && abs($notch_height - $derived_notch_height) < 1e-6}]
say $report "frozen outline [expr {$same ? "equals" : "differs from"}] the derived one"
close $report

set outline [open build/floorplan/outline.tcl w]
foreach name {cell_area free_area macro_area halo_area width height notch_width notch_height notch_x notch_y \
    core_x0 core_y0 core_x1 core_y1} {
  puts $outline [format "set %s %.3f" $name [set $name]]
}
close $outline

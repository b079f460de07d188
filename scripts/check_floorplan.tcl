source flow/settings.tcl
read_db $::env(CHECK_DB)
source build/floorplan/outline.tcl
source scripts/free_area.tcl
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc um {value} {
  global units_per_um
  return [expr {$value / double($units_per_um)}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 && [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

# OUTLINE
# The die is the L's bounding rectangle. The notch has no rows and is blocked for cells and on
# Metal1 to TopMetal1.
set die [$block getDieArea]
check {[um [$die xMax]] == $width && [um [$die yMax]] == $height && [$die xMin] == 0 && [$die yMin] == 0} "die is [format %.2f $width] x [format %.2f $height] um with a [format %.2f $notch_width] x [format %.2f $notch_height] um notch"
set core [$block getCoreArea]
check {abs([um [$core xMin]] - $core_margin_x) < 0.001 && abs([um [$core yMin]] - $core_margin_y) < 0.001 && abs($width - [um [$core xMax]] - $core_margin_x) < 0.001 && abs($height - [um [$core yMax]] - $core_margin_y) < 0.001} "core inset [format %.2f $core_margin_x] um from the west and east edges and [format %.2f $core_margin_y] um from the south and north edges"
set ratio [expr {$width / $height}]
check {abs($ratio - $aspect_ratio) < 0.01} "aspect ratio [format %.3f $ratio] within 0.01 of $aspect_ratio"
set notch_rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $width $height]} { incr notch_rows }
}
check {$notch_rows == 0} "no row in the notch ($notch_rows found)"
set covered_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y && [um [$box xMax]] >= $width && [um [$box yMax]] >= $height} {
    lappend covered_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne "TopMetal2" && [$layer getName] ni $covered_layers} {
    lappend open_layers [$layer getName]
  }
}
check {![llength $open_layers]} "notch blocked on Metal1 to TopMetal1[expr {[llength $open_layers] ? " (open: $open_layers)" : ""}]"
set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[um [$box xMin]] <= $notch_x && [um [$box yMin]] <= $notch_y && [um [$box xMax]] >= $width && [um [$box yMax]] >= $height} { incr notch_blocked }
}
check {$notch_blocked > 0} "notch blocked for placement"

# UTILIZATION
# The starting utilization is measured on the floorplan database by scripts/check_utilization.tcl.
# Here the placed cells, buffers and ties among them, over the free area measured on this database.
set cell_total 0.0
set drain_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_total [expr {$cell_total + $area}]
  lassign [$inst getLocation] x y
  if {[um $x] >= $notch_x && [um $y] < $notch_y} { set drain_cells [expr {$drain_cells + $area}] }
}
set placed [expr {$cell_total / [dict get [measured_free_area $macro_halo] free]}]
check {$placed <= 0.55} "placed utilization [format %.3f $placed] of the free area, at most 0.55 after buffering"

# MACROS
set row_orients {MX R0 MX R0}
set halo_units [expr {round($macro_halo * $units_per_um)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == 16} "16 macros, found [llength $macros]"
set drain_macros 0.0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  if {$master eq $tile_bank_master} {
    set column [expr {abs([um [$box xMin]] - $core_x0) < 0.001 ? 0 : ([um [$box xMax]] == $notch_x ? 1 : -1)}]
    check {$column >= 0} "$name stands against the core's west edge or the notch line"
    check {$orient in {MX R0}} "$name faces a channel ($orient)"
  } elseif {$master eq $input_buffer_master} {
    check {$orient in {MX R0}} "$name faces the input channel ($orient)"
    check {[um [$box yMin]] >= $notch_y} "$name lies in the upper west leg"
  } elseif {$master eq $output_buffer_master} {
    check {$orient in {MX R0}} "$name stands upright ($orient)"
    check {[um [$box xMin]] >= $notch_x && [um [$box yMax]] <= $notch_y} "$name lies at the east end of the long leg"
    set drain_macros [expr {$drain_macros + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
  }
}

# Tile banks face channel A in pairs (pins up, then pins down), then channel B.
foreach column {0 1} {
  set stack {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $tile_bank_master} continue
    set box [$inst getBBox]
    if {($column == 0) != (abs([um [$box xMin]] - $core_x0) < 0.001)} continue
    lappend stack [list [um [$box yMin]] [$inst getOrient]]
  }
  set orients {}
  foreach entry [lsort -real -index 0 $stack] { lappend orients [lindex $entry 1] }
  check {$orients eq $row_orients} "bank column $column from the south: $orients"
}

# Output buffers stand in one stack against the east edge, facing each other in pairs across the
# drain channels: from the south MX R0 MX R0.
set stack {}
set east_edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $output_buffer_master} continue
  lappend stack [list [um [[$inst getBBox] yMin]] [$inst getOrient]]
  lappend east_edges [um [[$inst getBBox] xMax]]
}
set orients {}
foreach entry [lsort -real -index 0 $stack] { lappend orients [lindex $entry 1] }
check {$orients eq $row_orients} "output buffers from the south: $orients"
set off_edge 0
foreach edge $east_edges {
  if {abs($edge - $core_x1) > 0.001} { incr off_edge }
}
check {$off_edge == 0} "output buffers against the core's east edge ($east_edges)"

# HALOS
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo_units && [$cell xMax] > [$box xMin] - $halo_units &&
        [$cell yMin] < [$box yMax] + $halo_units && [$cell yMax] > [$box yMin] - $halo_units} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "no cell within the $macro_halo um halo of a macro ($intruders found)"

# MACRO SUPPLY CONNECTIONS
# check_power_grid passes a macro supply pin that has no via at all, so every Metal4 supply pin of
# every SRAM is counted here: the grid's Metal4-Metal5 vias that land on the pin's shapes.
set least_connections 8
set bin [expr {20 * $units_per_um}]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} { set via [$wire getTechVia] }
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal4"} continue
      lappend vias($net,[expr {[$wire xMin] / $bin}]) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set weakest {}
set unconnected {}
foreach inst $macros {
  set master [$inst getMaster]
  lassign [$inst getLocation] origin_x origin_y
  set master_height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set iterm [$inst findITerm [$mterm getName]]
    set net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    set count 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        # R0 and MX only, as checked above
        set x0 [expr {$origin_x + [$box xMin]}]
        set x1 [expr {$origin_x + [$box xMax]}]
        if {[$inst getOrient] eq "MX"} {
          set y0 [expr {$origin_y + $master_height - [$box yMax]}]
          set y1 [expr {$origin_y + $master_height - [$box yMin]}]
        } else {
          set y0 [expr {$origin_y + [$box yMin]}]
          set y1 [expr {$origin_y + [$box yMax]}]
        }
        for {set b [expr {$x0 / $bin - 1}]} {$b <= $x1 / $bin} {incr b} {
          if {![info exists vias($net,$b)]} continue
          foreach via $vias($net,$b) {
            lassign $via vx0 vy0 vx1 vy1
            if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} { incr count }
          }
        }
      }
    }
    set key "[[$inst getMaster] getName]/[$mterm getName]"
    if {![dict exists $weakest $key] || $count < [dict get $weakest $key]} { dict set weakest $key $count }
    if {$count < $least_connections} { lappend unconnected "[$inst getName]/[$mterm getName] ($count)" }
  }
}
dict for {key count} $weakest { puts [format "      %-48s fewest grid vias on one instance: %d" $key $count] }
check {[dict size $weakest] > 0 && ![llength $unconnected]} "every SRAM supply pin has at least $least_connections grid vias[expr {[llength $unconnected] ? ": [lrange $unconnected 0 4]" : ""}]"

# NOTCH
set notch_cells 0
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $width $height]} { incr notch_cells }
}
check {$notch_cells == 0} "no instance in the notch ($notch_cells found)"
set notch_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlaps $wire $notch_x $notch_y $width $height]} { incr notch_shapes }
    }
  }
}
check {$notch_shapes == 0} "no grid shape in the notch ($notch_shapes found)"

# PINS
set west_layer_pins 0
set wrong_side {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      if {[string match m_axis_* $name]} {
        set good [expr {$y0 == 0.0 && $x0 >= $notch_x && $layer eq $south_pin_layer}]
      } else {
        set good [expr {$x0 == 0.0 && $y0 >= $notch_y && $layer eq $west_pin_layer}]
      }
      if {!$good} { lappend wrong_side "$name ($layer at [format %.2f $x0], [format %.2f $y0])" }
    }
  }
}
check {![llength $wrong_side]} "output stream on the south edge below the output region, all other pins on the west edge beside the input region[expr {[llength $wrong_side] ? ": [lrange $wrong_side 0 4]" : ""}]"

# SUPPLY PINS
foreach supply {VDD VSS} {
  set layers {}
  set term [$block findBTerm $supply]
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  check {[llength $layers] && [lsort -unique $layers] eq "TopMetal1"} "$supply pins on TopMetal1 only"
}

# LAYERS
check {$max_routing_layer eq "Metal5"} "signal routing ends at $max_routing_layer"
set top_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { incr top_shapes }
    }
  }
}
check {$top_shapes == 0} "TopMetal2 left to the chip ($top_shapes shapes)"

# DRAIN REGION
# Density over the rows that remain between the output buffers and their halos.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {max([um [$box xMin]], $notch_x)}]
  set x1 [um [$box xMax]]
  if {$x1 <= $x0 || [um [$box yMin]] >= $notch_y} continue
  set row_area [expr {$row_area + ($x1 - $x0) * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set drain_density [expr {$row_area > 0 ? $drain_cells / $row_area : 1.0}]
check {$drain_density < 0.60} "output region density [format %.3f $drain_density], below 0.60"

puts "$failures failed"
if {$failures} { exit 1 }

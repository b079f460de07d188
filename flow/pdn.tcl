source flow/settings.tcl
source flow/views.tcl
read_db build/floorplan/macros.odb
read_sdc $sdc_file
source build/floorplan/outline.tcl
source build/floorplan/floorplan.tcl
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# SUPPLIES
# The array supply of every SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NOTCH
# Metal1 to TopMetal1 are blocked over the notch before the grid is built, so that pdngen ends the
# straps at the notch line. TopMetal2 stays open to the chip.
set notch_box [lmap value [list $notch_x $notch_y $width $height] {expr {round($value * $units_per_um)}}]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
  odb::dbObstruction_create $block $layer {*}$notch_box
}

# CORE GRID
# TopMetal1 straps in VDD and VSS pairs carry the block's supply pins. One pair lands on the supply
# strip, where it crosses both the channel A rails and the rails below the output buffers. Without
# it the output region is joined to the rest only through the chip's TopMetal2.
set pair_centre [expr {$supply_strip_x + $supply_strip / 2.0}]
set strap_offset [expr {fmod($pair_centre - ($strap_tm1_width + $strap_tm1_spacing) / 2.0, $strap_tm1_pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
  -pitch $strap_tm1_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# UPRIGHT MACROS
# The SRAM supply pins run upright on Metal4, so horizontal Metal5 straps cross all of them.
define_pdn_grid -name upright_macros -macro -cells $macro_masters -orient {R0 MX MY R180} \
  -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid upright_macros -layer Metal5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch \
  -offset [expr {$macro_strap_m5_pitch / 4.0}] -spacing [expr {$macro_strap_m5_pitch / 2.0 - $macro_strap_m5_width}]
add_pdn_connect -grid upright_macros -layers {Metal4 Metal5}
add_pdn_connect -grid upright_macros -layers {Metal5 TopMetal1}

# TURNED MACROS
# A turned output buffer has its Metal4 supply pins as horizontal rows, VDD and VSS alternating
# every 5.62 um. Stacks from every TopMetal1 crossing would close Metal5, the only signal layer
# across the buffer, over each of those rows. Instead a Metal5 strap lies on one VDD row and on the
# VSS row next to it at a few places along the buffer, and joins VDD! and VDDARRAY! of that row and
# the TopMetal1 straps that cross it. The other rows are joined inside the macro.
proc supply_rows {inst pin_names} {
  set master [$inst getMaster]
  set height [expr {[$master getWidth] / 1000.0}]
  set rows {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ni $pin_names} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "Metal4"} continue
        set low [expr {[$box xMin] / 1000.0}]
        set high [expr {[$box xMax] / 1000.0}]
        switch [$inst getOrient] {
          R90 { lappend rows [list $low $high] }
          R270 { lappend rows [list [expr {$height - $high}] [expr {$height - $low}]] }
          default { error "[$inst getName] is not turned" }
        }
      }
    }
  }
  return [lsort -unique -real -index 0 $rows]
}

proc nearest_row {rows target} {
  set best [lindex $rows 0]
  foreach row $rows {
    if {abs([lindex $row 0] - $target) < abs([lindex $best 0] - $target)} { set best $row }
  }
  return $best
}

# One grid per orientation, since the rows lie alike on every buffer of one orientation
foreach orient {R90 R270} {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[[$candidate getMaster] getName] eq $output_buffer_master && [$candidate getOrient] eq $orient} {
      set inst $candidate
      break
    }
  }
  if {$inst eq ""} continue
  set grid turned_$orient
  set length [expr {[[$inst getMaster] getWidth] / 1000.0}]

  # Rows where both VDD! and VDDARRAY! lie, so that one strap joins both pins
  set periphery [supply_rows $inst VDD!]
  set array [supply_rows $inst VDDARRAY!]
  set power_rows {}
  foreach row $periphery {
    if {[lsearch -exact $array $row] >= 0} { lappend power_rows $row }
  }
  set ground_rows [supply_rows $inst VSS!]

  define_pdn_grid -name $grid -macro -cells $output_buffer_master -orient $orient -halo 0 -grid_over_boundary
  for {set band 0} {$band < $turned_bands} {incr band} {
    set power [nearest_row $power_rows [expr {($band + 0.5) * $length / $turned_bands}]]
    set ground [nearest_row $ground_rows [lindex $power 0]]
    foreach {net row} [list VDD $power VSS $ground] {
      lassign $row low high
      add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width [expr {$high - $low}] -offset $low \
        -pitch $length -number_of_straps 1
    }
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# SUPPLY PINS
# pdngen also makes pins of the Metal5 macro straps that reach the west edge. Only the TopMetal1
# straps stay pins.
foreach net {VDD VSS} {
  foreach term [[$block findNet $net] getBTerms] {
    set shapes {}
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $pin
    }
    foreach shape $shapes {
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin {*}$shape
      $pin setPlacementStatus FIRM
    }
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file build/floorplan/$net.grid.rpt
}

write_db build/floorplan/$design.odb

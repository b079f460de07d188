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
# TopMetal1 straps in VDD and VSS pairs, one pair centred in each pitch, carry the block's supply
# pins. The rails and straps end at the core's edges, and the straps' vias on the edge rows stay
# inside the die by the core margins of flow/settings.tcl, so the supply pins end inside too.
set strap_offset [expr {($strap_tm1_pitch - 2 * $strap_tm1_width - $strap_tm1_spacing) / 2.0}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
  -pitch $strap_tm1_pitch -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACROS
# Every SRAM stands upright, so its Metal4 supply pins run vertically and horizontal Metal5 straps
# cross all of them. A turned macro would find no grid and fail the check below. The straps over the
# halos are clipped to the core, so they end inside the die where a macro stands on the core's edge.
define_pdn_grid -name macros -macro -cells $macro_masters -orient {R0 MX MY R180} \
  -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch \
  -offset [expr {$macro_strap_m5_pitch / 4.0}] -spacing [expr {$macro_strap_m5_pitch / 2.0 - $macro_strap_m5_width}]
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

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

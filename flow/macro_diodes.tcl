# ANTENNA DIODES AT THE SRAM PINS
# check_antennas reads an SRAM pin's gate area from its LEF, but not the macro's own wire from the
# pin to its gates, which takes up to 41% of the antenna limit; and in the layout a diode or driver
# guards a gate only from the metal layer that joins it to the gate. The diodes that the antenna
# stage adds where check_antennas sees a miss can join an SRAM input's net on a layer above a long
# lower wire, so that the GDS breaks the kit's antenna rule at the pin while check_antennas passes.
# Each SRAM input therefore gets an sg13g2_antennanp just outside the halo at its pin, and each
# gate that an SRAM output drives gets one beside it, before global routing: the router then joins
# the diode to the pin by the short wire through the halo. The placement stage puts the inputs'
# diodes in slots in line with their pins (macro_slot_diodes, below) and the gates' beside them;
# the clock pins' diodes join their nets once the tree is built, and the route stage adds what the
# nets' later edits call for.
# An input gets no diode where its net has no other load and its driver lies within driver_um of
# the pin (Manhattan): the tie cells of the constant inputs, which the placer puts there. Such a
# net's whole wire stays short: 80 um of 0.2 um wide metal, with a third more for detours, over
# the pin's gate area of 0.20 um2 is a ratio of about 105, which with the macro's own 41% (82)
# stays under the limit of 200 whether or not the driver joins on the lowest layer. The step can
# run again after later edits: a pin that has a diode within reach_um beyond the halo, or a gate
# one within reach_um, gets none.

# Centre of an instance, in database units
proc macro_diode_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_diode_near {net x y reach} {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
    lassign [macro_diode_centre $inst] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
  }
  return 0
}

proc macro_driver_near {net x y reach} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} continue
    lassign [macro_diode_centre [$term getInst]] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} { return 1 }
  }
  return 0
}

# Places a new diode on net with its centre at x, y (database units) and returns it
proc macro_diode_add {block master net x y} {
  set index 0
  while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
  set inst [odb::dbInst_create $block $master macro_diode_$index]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# The net's only load besides diodes is pin, and its driver lies within reach of x, y
proc macro_driver_alone {net pin x y reach} {
  foreach term [$net getITerms] {
    if {$term eq $pin || [$term isOutputSignal]} continue
    if {![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} { return 0 }
  }
  if {[llength [$net getBTerms]]} { return 0 }
  return [macro_driver_near $net $x $y $reach]
}

# Adds the missing diodes and returns {input_diodes load_diodes inputs_guarded_by_driver}.
# The caller legalizes them (detailed_placement) and connects their supplies (global_connect).
# Pins whose names match skip get none here (the clock pins, before the clock tree is built).
proc macro_pin_diodes {block halo_um reach_um driver_um row_um {skip {}}} {
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "sg13g2_antennanp is not in the libraries" }
  set reach [expr {round($reach_um * $units)}]
  set driver_reach [expr {round($driver_um * $units)}]
  set offset [expr {round(($halo_um + 0.5 * $row_um) * $units)}]
  set inputs 0
  set loads 0
  set guarded 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set direction [[$pin getMTerm] getIoType]
      if {$skip ne "" && [string match $skip [[$pin getMTerm] getName]]} continue
      if {$direction eq "INPUT"} {
        set box [$pin getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        if {[macro_diode_near $net $x $y [expr {$reach + $offset}]]} continue
        if {[macro_driver_alone $net $pin $x $y $driver_reach]} { incr guarded; continue }
        # Just outside the halo, on the side of the macro that the pin lies on
        set distances [list \
          west [expr {[$box xMin] - [$macro_box xMin]}] east [expr {[$macro_box xMax] - [$box xMax]}] \
          south [expr {[$box yMin] - [$macro_box yMin]}] north [expr {[$macro_box yMax] - [$box yMax]}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $distances] 0] {
          west { set x [expr {[$macro_box xMin] - $offset}] }
          east { set x [expr {[$macro_box xMax] + $offset}] }
          south { set y [expr {[$macro_box yMin] - $offset}] }
          north { set y [expr {[$macro_box yMax] + $offset}] }
        }
        macro_diode_add $block $master $net $x $y
        incr inputs
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
          if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
          lassign [macro_diode_centre $inst] cx cy
          if {[macro_diode_near $net $cx $cy $reach]} continue
          macro_diode_add $block $master $net $cx $cy
          incr loads
        }
      }
    }
  }
  return [list $inputs $loads $guarded]
}

# SLOTS IN FRONT OF THE PINS
# Diodes that legalization places wherever the rows in front of a macro have room land up to 100 um
# from their pins among the tie cells of the constant inputs, and the router may then join them to
# the pin's net above its lower wire. So the placement stage puts each input's diode in a slot of
# its own in the first rows outside the halo, in line with its pin, before legalization, and marks
# it FIRM, so that the other cells are legalized around it. A diode keeps its pin's name
# (property macro_pin), and later stages reconnect it to the pin's net when an edit has put a
# buffer between them (macro_diodes_reconnect). Pins whose names match unconnected (the clock
# pins, before the tree is built) get their slot and are connected later.
proc macro_slot_diodes {block halo_um driver_um unconnected} {
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} { error "sg13g2_antennanp is not in the libraries" }
  set width [$master getWidth]
  set halo [expr {round($halo_um * $units)}]
  set driver_reach [expr {round($driver_um * $units)}]
  set hard {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
  }
  set segments {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    lappend segments [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] $y \
      [expr {$y + [$site getHeight]}] [$row getOrient] [$row getSpacing]]
  }
  set slots 0
  set guarded 0
  set other 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set macro_box [$macro getBBox]
    set wanted {south {} north {}}
    foreach pin [$macro getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[[$pin getMTerm] getIoType] ne "INPUT"} continue
      set box [$pin getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set name [[$pin getMTerm] getName]
      if {![string match $unconnected $name] && [macro_driver_alone $net $pin $x $y $driver_reach]} {
        incr guarded
        continue
      }
      set south [expr {$y - [$macro_box yMin]}]
      set north [expr {[$macro_box yMax] - $y}]
      if {min($south, $north) > min($x - [$macro_box xMin], [$macro_box xMax] - $x)} {
        # A pin on an east or west edge gets a diode by legalization (macro_pin_diodes)
        incr other
        continue
      }
      dict lappend wanted [expr {$south <= $north ? "south" : "north"}] [list $x $pin $name]
    }
    dict for {side pins} $wanted {
      if {![llength $pins]} continue
      # The three row lines nearest the halo on this side
      set lines {}
      foreach segment $segments {
        lassign $segment x0 x1 y0 y1
        if {$x1 <= [$macro_box xMin] - $halo || $x0 >= [$macro_box xMax] + $halo} continue
        if {$side eq "south" && $y1 <= [$macro_box yMin] - $halo} { lappend lines $y0 }
        if {$side eq "north" && $y0 >= [$macro_box yMax] + $halo} { lappend lines $y0 }
      }
      set lines [lsort -integer -unique $lines]
      if {$side eq "south"} { set lines [lreverse $lines] }
      set lines [lrange $lines 0 2]
      if {![llength $lines]} { error "no row outside the halo on the $side side of [$macro getName]" }
      set near {}
      foreach segment $segments {
        lassign $segment x0 x1 y0
        if {$y0 in $lines && $x1 > [$macro_box xMin] - $halo && $x0 < [$macro_box xMax] + $halo} { lappend near $segment }
      }
      set cursors {}
      foreach line $lines { dict set cursors $line -1e18 }
      foreach entry [lsort -integer -index 0 $pins] {
        lassign $entry x pin name
        set best {}
        set depth 0
        foreach line $lines {
          foreach segment $near {
            lassign $segment x0 x1 y0 y1 orient spacing
            if {$y0 != $line} continue
            set left [expr {max($x - $width / 2, [dict get $cursors $line])}]
            set left [expr {$x0 + int(ceil(double($left - $x0) / $spacing)) * $spacing}]
            if {$left < $x0 || $left + $width > $x1} continue
            set blocked 0
            foreach box $hard {
              if {$left < [$box xMax] && $left + $width > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} { set blocked 1 }
            }
            if {$blocked} continue
            set cost [expr {abs($left + $width / 2 - $x) + $depth * ($y1 - $y0)}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $left $line $orient] }
          }
          incr depth
        }
        if {![llength $best]} { error "no slot for a diode at [$macro getName]/$name" }
        lassign $best cost left line orient
        dict set cursors $line [expr {$left + $width}]
        set index 0
        while {[$block findInst macro_diode_$index] ne "NULL"} { incr index }
        set inst [odb::dbInst_create $block $master macro_diode_$index]
        $inst setOrient $orient
        $inst setLocation $left $line
        $inst setPlacementStatus FIRM
        odb::dbStringProperty_create $inst macro_pin [list [$macro getName] $name]
        if {![string match $unconnected $name]} { [$inst findITerm A] connect [$pin getNet] }
        incr slots
      }
    }
  }
  return [list $slots $guarded $other]
}

# Connects each slot diode to its pin's present net and returns the nets that gained or lost one.
proc macro_diodes_reconnect {block} {
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match macro_diode_* [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst macro_pin]
    if {$property eq "NULL"} continue
    lassign [$property getValue] macro_name pin_name
    set macro [$block findInst $macro_name]
    if {$macro eq "NULL"} { error "[$inst getName]: no macro $macro_name" }
    set pin [$macro findITerm $pin_name]
    set net [$pin getNet]
    set term [$inst findITerm A]
    set old [$term getNet]
    if {$net eq "NULL" || $old eq $net} continue
    if {$old ne "NULL"} {
      $term disconnect
      lappend changed $old
    }
    $term connect $net
    lappend changed $net
  }
  return [lsort -unique $changed]
}

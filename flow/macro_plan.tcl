# MACRO PLAN
# Where the sixteen SRAMs stand in a given outline. flow/outline.tcl measures the free area of each
# outline it tries on these boxes, and flow/floorplan.tcl places the macros on them, so the outline
# is derived from the floorplan that is built.
#
# Inputs (globals): the outline (height, notch_x, notch_y, core_x0, core_y0, core_x1, core_y1), the
# halo and the grid of flow/settings.tcl, and the macro sizes (bank_width, bank_height, input_width,
# input_height, output_width, output_height). The proc sets the channel figures as globals and
# returns the boxes as a dict: group (banks, inputs, outputs) -> list of {x0 y0 x1 y1 orient}, in
# the order of the instances' names.

proc plan_on_grid {value} {
  global manufacturing_grid
  return [expr {round($value / $manufacturing_grid) * $manufacturing_grid}]
}

proc plan_macros {} {
  global height notch_x notch_y core_x0 core_y0 core_x1 core_y1 macro_halo \
    bank_width bank_height input_width input_height output_width output_height \
    fixed_height channel_space die_channel_space channel_a channel_b input_channel spine \
    output_x drain_channel logic_column input_bottom drain_channel_y

  # Heights in the west leg: four banks, two input buffers, a halo between macros that turn their
  # backs to each other, and three channels (A, B and the input channel) sharing the rest.
  set fixed_height [expr {4 * $bank_height + 2 * $input_height + 2 * $macro_halo}]
  set channel_space [expr {$core_y1 - $core_y0 - $fixed_height}]
  # Channel B gets the larger share: besides its own lanes' crossbar wiring it carries everything
  # that enters the west bank column's half of it from the spine, the input buffers' words among
  # them, and in R11 its mouth west of the spine was the only place that overflowed in global
  # routing. The shares are of the die's height, and channel A gives up the core margins, two rows.
  # The input channel overflowed by 103 at its west mouth in global routing when it gave them up
  # (R31's first build, 130.5 um against R30's 138.1), and a VSS rail found no via past bank 3's
  # Metal5 straps (PDN-0179) when every channel took a share of the core's height. With whole rows
  # taken from one channel, every macro of the west leg keeps its offset to the rows.
  set die_channel_space [expr {$height - $fixed_height}]
  set channel_b [expr {$die_channel_space * 0.44}]
  set input_channel [expr {$die_channel_space * 0.20}]
  set channel_a [expr {$channel_space - $channel_b - $input_channel}]
  set spine [expr {$notch_x - $core_x0 - 2 * $bank_width}]

  # Heights in the long leg: the four output buffers stand upright in a stack at the east end, as
  # two facing pairs around the horizontal channel of their drain path (buffers 0 and 1 for path 0
  # at the top, 2 and 3 for path 1 at the bottom), back to back between the pairs. The channels
  # carry the buffers' pin wiring and capture registers; the drain logic has a column of its own
  # west of the stack, between the bank complex and the buffers. Turned buffers (R90 and R270) were
  # tried first and left no vertical routing over them, since their Metal4 supply pins then run
  # across the vertical tracks.
  set output_x [expr {$core_x1 - $output_width}]
  set drain_channel [expr {($notch_y - $core_y0 - 4 * $output_height - $macro_halo) / 2.0}]
  set logic_column [expr {$output_x - $notch_x - 2 * $macro_halo}]

  # Bank complex: two columns against the west edge and the notch line. In each column the first two
  # banks face channel A with their pins and the next two face channel B.
  set column_x [list $core_x0 [expr {$notch_x - $bank_width}]]
  set row_y [list $core_y0 \
    [expr {$core_y0 + $bank_height + $channel_a}] \
    [expr {$core_y0 + 2 * $bank_height + $channel_a + $macro_halo}] \
    [expr {$core_y0 + 3 * $bank_height + $channel_a + $macro_halo + $channel_b}]]
  set row_orient {MX R0 MX R0}
  set banks {}
  foreach index {0 1 2 3 4 5 6 7} {
    set x [plan_on_grid [lindex $column_x [expr {$index / 4}]]]
    set y [plan_on_grid [lindex $row_y [expr {$index % 4}]]]
    lappend banks [list $x $y [expr {$x + $bank_width}] [expr {$y + $bank_height}] [lindex $row_orient [expr {$index % 4}]]]
  }

  # Input group: two columns of two buffers above the bank complex, pins facing their own channel.
  # The west column ends at the spine's west side, the east column stands against the notch line,
  # so the channel opens in the middle into the spine towards channel B and no rows are left
  # between the east buffers and the notch (R35: cells there crossed bank 7 and the east buffers).
  set input_bottom [expr {$core_y0 + 4 * $bank_height + $channel_a + $channel_b + 2 * $macro_halo}]
  set input_x [list [expr {$core_x0 + $bank_width - $input_width}] [expr {$notch_x - $input_width}]]
  set input_y [list $input_bottom [expr {$core_y1 - $input_height}]]
  set input_orient {MX R0}
  set inputs {}
  foreach index {0 1 2 3} {
    set x [plan_on_grid [lindex $input_x [expr {$index % 2}]]]
    set y [plan_on_grid [lindex $input_y [expr {$index / 2}]]]
    lappend inputs [list $x $y [expr {$x + $input_width}] [expr {$y + $input_height}] [lindex $input_orient [expr {$index / 2}]]]
  }

  # Output buffers, from the south: buffer 3 with its pins up, buffer 2 with its pins down, then
  # buffer 1 with its pins up and buffer 0 with its pins down, so that buffer 3 stands on the south
  # edge and buffer 0 reaches the notch line.
  set output_y [list \
    [expr {$core_y0 + 3 * $output_height + 2 * $drain_channel + $macro_halo}] \
    [expr {$core_y0 + 2 * $output_height + $drain_channel + $macro_halo}] \
    [expr {$core_y0 + $output_height + $drain_channel}] \
    $core_y0]
  set output_orient {R0 MX R0 MX}
  set outputs {}
  foreach index {0 1 2 3} {
    set x [plan_on_grid $output_x]
    set y [plan_on_grid [lindex $output_y $index]]
    lappend outputs [list $x $y [expr {$x + $output_width}] [expr {$y + $output_height}] [lindex $output_orient $index]]
  }
  set drain_channel_y [list [expr {[lindex $output_y 1] + $output_height}] [expr {[lindex $output_y 3] + $output_height}]]
  return [dict create banks $banks inputs $inputs outputs $outputs]
}

# FREE AREA
# The specification's free area: the core (the L inside the core margins) less the union of the
# macro-plus-halo boxes clipped to it. Halos beyond a core edge or in the notch take nothing, and
# halos that overlap count once. Boxes are {x0 y0 x1 y1 ...} in um.
proc plan_free_area {boxes} {
  global core_x0 core_y0 core_x1 core_y1 notch_x notch_y macro_halo
  set xs [list $core_x0 $core_x1 $notch_x]
  set ys [list $core_y0 $core_y1 $notch_y]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set g [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
    lappend grown $g
    lappend xs [lindex $g 0] [lindex $g 2]
    lappend ys [lindex $g 1] [lindex $g 3]
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    set xm [expr {($xa + $xb) / 2.0}]
    if {$xm < $core_x0 || $xm > $core_x1} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      set ym [expr {($ya + $yb) / 2.0}]
      if {$ym < $core_y0 || $ym > $core_y1 || ($xm > $notch_x && $ym > $notch_y)} continue
      foreach g $grown {
        lassign $g gx0 gy0 gx1 gy1
        if {$xm > $gx0 && $xm < $gx1 && $ym > $gy0 && $ym < $gy1} {
          set covered [expr {$covered + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return [list $core_area $covered [expr {$core_area - $covered}]]
}

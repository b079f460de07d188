# FREE AREA OF A DATABASE
# The specification's free area (section Outline), measured on the loaded block: the core less the
# notch, less the union of every macro's box grown by the halo, clipped to the core. The notch is
# the hard placement blockage at the die's north-east corner. Sweeps the x slabs between box edges
# and merges the covered y intervals in each. Errors when the block has no macro or no notch.

proc measured_free_area {halo} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set cx0 [expr {[$core xMin] / $units}]
  set cy0 [expr {[$core yMin] / $units}]
  set cx1 [expr {[$core xMax] / $units}]
  set cy1 [expr {[$core yMax] / $units}]
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set notch [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
  }
  if {![llength $notch]} { error "no placement blockage at the die's north-east corner" }
  lassign $notch nx ny
  # The notch is one more box to take out of the core, without a halo.
  set boxes [list [list $nx $ny $cx1 $cy1]]
  set macros 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    lappend boxes [list [expr {max($cx0, [$box xMin] / $units - $halo)}] [expr {max($cy0, [$box yMin] / $units - $halo)}] \
      [expr {min($cx1, [$box xMax] / $units + $halo)}] [expr {min($cy1, [$box yMax] / $units + $halo)}]]
  }
  if {!$macros} { error "the block has no macro" }
  set edges {}
  foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
  set edges [lsort -real -unique $edges]
  set taken 0.0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right && $y1 > $y0} { lappend spans [list $y0 $y1] }
    }
    set length 0.0
    set top -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $top} continue
      set length [expr {$length + $high - max($low, $top)}]
      set top $high
    }
    set taken [expr {$taken + $length * ($right - $left)}]
  }
  set notch_area [expr {($cx1 - $nx) * ($cy1 - $ny)}]
  set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $notch_area}]
  set covered [expr {$taken - $notch_area}]
  return [dict create core_area $core_area covered $covered free [expr {$core_area - $covered}] macros $macros]
}

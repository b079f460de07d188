# Names the cell that holds each gate of the strict antenna check's list (make strict-antennas):
# reads STRICT_DB and STRICT_TSV (scripts/strict_antennas.py), appends to STRICT_OUT. A gate inside an
# SRAM is named by the macro and its input pin nearest to the gate; one inside a standard cell by
# the cell and the nets on its inputs. A gate that lies in no cell of the database fails the step.
read_db $::env(STRICT_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(STRICT_OUT) a]
set unplaced 0
set channel [open $::env(STRICT_TSV)]
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] label layer ratio x0 y0 x1 y1
  set x [expr {round(($x0 + $x1) / 2.0 * $units)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $units)}]
  set found ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set best ""
      set best_distance 1e18
      foreach term [$inst getITerms] {
        if {[[$term getMTerm] getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
        set pin_box [$term getBBox]
        set distance [expr {abs([$pin_box xCenter] - $x) + abs([$pin_box yCenter] - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $term }
      }
      set found [format "%s (%s), nearest input %s, net %s" [$inst getName] [$master getName] \
        [expr {$best eq "" ? "none" : [[$best getMTerm] getName]}] [expr {$best eq "" ? "none" : [[$best getNet] getName]}]]
    } else {
      set nets {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [[$term getMTerm] getName]=[[$term getNet] getName]
        }
      }
      set found [format "%s (%s), inputs %s" [$inst getName] [$master getName] [join $nets ", "]]
    }
    break
  }
  if {$found eq ""} { set found "no cell"; incr unplaced }
  puts $out [format "%-9s %-9s ratio %8s  %s" $label $layer $ratio $found]
}
close $channel
close $out
if {$unplaced} { error "$unplaced gates of the strict antenna list lie in no cell" }

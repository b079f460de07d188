source flow/settings.tcl
source flow/views.tcl

read_verilog build/synth/$design.v
link_design $design
read_sdc $sdc_file

# SCAN FLOPS
# OpenROAD's scan_replace must run before the power grid exists (it crashes afterwards on IHP).
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# The kit's scan flops name their enable SCE, as does the clock gate, whose SCE is the test enable.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
}

# COUNTS
set keys {logic buffers ties all flops gates macros area}

proc count_cells {block} {
  global units keys
  foreach unit [concat $units top total] {
    foreach key $keys { set tally($unit,$key) 0 }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set head [lindex [split [$inst getName] .] 0]
    set unit [expr {$head in $units ? $head : "top"}]
    set kinds {}
    if {[$master isBlock]} {
      lappend kinds macros
    } elseif {[string match sg13g2_buf_* $name]} {
      lappend kinds buffers all
    } elseif {[string match sg13g2_tie* $name]} {
      lappend kinds ties all
    } else {
      lappend kinds logic all
    }
    if {[string match sg13g2_sdf* $name]} { lappend kinds flops }
    if {$name eq "sg13g2_slgcp_1"} { lappend kinds gates }
    foreach kind $kinds {
      incr tally($unit,$kind)
      incr tally(total,$kind)
    }
    if {![$master isBlock]} {
      set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
      set tally($unit,area) [expr {$tally($unit,area) + $area}]
      set tally(total,area) [expr {$tally(total,area) + $area}]
    }
  }
  return [array get tally]
}

proc write_counts {channel title tallies} {
  global units keys
  array set tally $tallies
  puts $channel $title
  puts $channel [format "%-10s %8s %8s %6s %8s %7s %6s %7s %12s" unit {*}[lrange $keys 0 end-1] "area um2"]
  foreach unit [concat $units top total] {
    set values {}
    foreach key $keys { lappend values $tally($unit,$key) }
    puts $channel [format "%-10s %8d %8d %6d %8d %7d %6d %7d %12.1f" $unit {*}$values]
  }
  puts $channel ""
}

set report [open build/synth/cells.rpt w]
write_counts $report "Scan netlist as synthesized" [count_cells $block]

# ABC's buffers go, and placement buffers again where the wires need it.
remove_buffers
array set count [count_cells $block]
write_counts $report "Scan netlist without synthesis buffers" [array get count]
close $report
puts [exec cat build/synth/cells.rpt]

set summary [open build/synth/area.tcl w]
puts $summary "set cell_area $count(total,area)"
puts $summary "set logic_cells $count(total,logic)"
puts $summary "set scan_flops $count(total,flops)"
close $summary

write_db build/synth/$design.odb

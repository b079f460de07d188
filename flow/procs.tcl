# SLACK BY CORNER
proc write_slack_table {file} {
  set channel [open $file w]
  foreach corner [sta::scenes] {
    foreach {check side} {setup max hold min} {
      set paths [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst 0.0
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      puts $channel [format "%-5s %-5s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %6d of %6d" \
        $corner $check $worst $total $failing [llength $paths]]
    }
  }
  close $channel
  puts [exec cat $file]
}

# Registers whose D pin the nets reach through buffers and at most two gates, such as a
# load-enable mux
proc captures_of {nets} {
  set found {}
  set work {}
  foreach net $nets { lappend work $net 0 }
  while {[llength $work]} {
    set work [lassign $work net depth]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        if {[[$load getMTerm] getName] eq "D"} { dict set found $inst 1 }
        continue
      }
      set next [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? $depth : $depth + 1}]
      if {$next > 2} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend work [$output getNet] $next }
      }
    }
  }
  return [dict keys $found]
}

# The nets of a macro's read data port, A or B
proc read_nets {inst port} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[string match "${port}_DOUT*" [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

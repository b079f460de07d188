# EXTRACTION
# The kit's extraction rules with 20 ohm a via cut, as sign-off extracts. Wire capacitance is
# scaled for each corner as in flow/rc.tcl, through the capacitance unit of a copy of the SPEF
# (SPEF.slow, SPEF.fast). Extraction reorders the database's wires, after which the detailed router
# rejects some of them (R17: DRT-1010, non-orthogonal wires at SRAM pins), so a session that routes
# afterwards extracts in a session of its own (flow/extract.tcl) and only reads the SPEF copies.
# The final stage routes no more and extracts in its own session.
proc extract_spefs {spef} {
  global corner_scale
  set tech [ord::get_db_tech]
  foreach via {Via1 Via2 Via3 Via4} { [$tech findLayer $via] setResistance 20.0 }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regexp {\*C_UNIT\s+(\S+)\s+PF} $text -> unit]} { error "$spef has no capacitance unit in pF" }
  dict for {corner scale} $corner_scale {
    set scaled [regsub {\*C_UNIT\s+\S+\s+PF} $text "*C_UNIT [expr {$unit * $scale}] PF"]
    set channel [open $spef.$corner w]
    puts -nonewline $channel $scaled
    close $channel
  }
}

proc read_spefs {spef} {
  global corner_scale
  dict for {corner scale} $corner_scale {
    if {![file exists $spef.$corner]} { error "no SPEF copy $spef.$corner" }
    read_spef -corner $corner $spef.$corner
  }
}

# Extracts DB in a separate session and reads its SPEF copies here
proc extract_elsewhere {db spef log} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -exit -log $log flow/extract.tcl >@ stdout 2>@ stderr
  read_spefs $spef
}


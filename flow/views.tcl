set_thread_count $threads

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }

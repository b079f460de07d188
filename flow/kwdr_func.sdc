source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 8.474 [get_ports clk]
create_clock -name s_axis_aclk -period 10.0 [get_ports s_axis_aclk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks s_axis_aclk]
set_clock_uncertainty -hold 0.05 [get_clocks s_axis_aclk]
# The flow's stages time ideal clocks until the clock tree is built and set ::clock_tree_built from
# then on. The hand-off copy of this file propagates both clocks without the condition.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the test controls inactive.
set_case_analysis 0 [get_ports test_mode]
# Functional mode holds the scan enable inactive.
set_case_analysis 0 [get_ports scan_en]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# INPUT STREAM
set bus [at_mean_arrival s_axis_aclk]
set bus_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
set_input_delay {*}$bus -max 4.5 $bus_inputs
set_input_delay {*}$bus -min 0.0 $bus_inputs
set_output_delay {*}$bus -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$bus -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4.5 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]
set core_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$core -max 3.4 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# SCAN PORTS
set_input_delay {*}$bus -max 4.5 [get_ports {scan_in[0]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$bus -max 3.4 [get_ports {scan_out[0]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 4.5 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.4 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs

# RESETS
set reset_ports [get_ports {rst_n s_axis_aresetn}]
# Both resets are asynchronous to either clock and are released through synchronizers, so they
# carry no input delay. They are bounded to one core period from the pin.
set_max_delay 8.474 -ignore_clock_latency -from $reset_ports
# Asynchronous resets have no hold relation to either clock.
set_false_path -hold -from $reset_ports

# CROSSINGS
# Registers by their RTL names. A query that finds nothing stops the run.
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp -- $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  if {![llength $found]} { error "no register matches $pattern" }
  return $found
}

# First stages of the two-flop synchronizers: every stage1 register that sits beside a q register
# under one instance. Reset synchronizers have stage2 instead and stay out.
set synchronizers {}
foreach cell [registers_named {\.q(\[[0-9]+\])?(\$.*)?$}] {
  regexp {^(.*)\.q(\[[0-9]+\])?(\$.*)?$} [get_full_name $cell] -> instance
  dict set synchronizers $instance 1
}
set first_stages {}
foreach cell [registers_named {\.stage1(\[[0-9]+\])?(\$.*)?$}] {
  regexp {^(.*)\.stage1(\[[0-9]+\])?(\$.*)?$} [get_full_name $cell] -> instance
  if {[dict exists $synchronizers $instance]} { lappend first_stages $cell }
}
if {![llength $first_stages]} { error "no synchronizer first stage found" }
set first_stage_inputs [get_pins -of_objects $first_stages -filter "lib_pin_name==D"]
# Gray pointers and reset handshakes enter the other domain only here. One core period, the faster
# clock, keeps the skew between Gray bits under one cycle of either clock.
set_max_delay 8.474 -ignore_clock_latency -to $first_stage_inputs
# Synchronizer inputs have no hold relation to the launching clock.
set_false_path -hold -to $first_stage_inputs

# FIFO words are written on s_axis_aclk and read on clk into the head register only after the
# synchronized write pointer shows them, so they settle well within the same bound.
set fifo_entries [registers_named {\.entry(\[[0-9]+\])+(\$.*)?$}]
set fifo_head_inputs [get_pins -of_objects [registers_named {\.head_word(\[[0-9]+\])?(\$.*)?$}] -filter "lib_pin_name==D"]
set_max_delay 8.474 -ignore_clock_latency -from $fifo_entries -to $fifo_head_inputs
# FIFO words have no hold relation to the reading clock.
set_false_path -hold -from $fifo_entries -to $fifo_head_inputs

# DESIGN
set design kwdr
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_file flow/kwdr_func.sdc
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]

set input_buffer_master RM_IHPSG13_1P_512x32_c2_bm_bist
set tile_bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set output_buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_masters [list $input_buffer_master $tile_bank_master $output_buffer_master]

set units {u_input u_config u_filter u_drain u_reset}

# VIEWS
# Standard cells come from the flow's platform because sign-off reads the same files.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $sram_dir/lef/$master.lef }

set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend corner_libs(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# SYNTHESIS
set synth_period_ps 8474
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set min_buffer {sg13g2_buf_1 A X}
# The clock gate and the second-drive reset flop stay out of mapping and sizing.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# SCAN
set scan_chains 8

# FLOORPLAN
set site CoreSite
set target_utilization 0.46
set aspect_ratio 1.5
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set macro_halo 20.0
set manufacturing_grid 0.005
set row_height 3.78
set site_width 0.48
# The outline that flow/outline.tcl derives from the synthesis with scan flops (cell area 968,813
# um2) at 46% of the free area that the floorplan's macros and halos leave in the core. The
# floorplan takes these figures, and outline.tcl reports whether they still equal the derived ones.
set frozen_width 2908.80
set frozen_height 1942.92
set frozen_notch_width 1163.52
set frozen_notch_height 873.18
# Tracks on the cells' grid, so that the router needs no off-grid access.
set track_pitch_x 0.48
set track_pitch_y 0.42
# The core stands inside the die, so that no shape crosses the block's edge. In R30's GDS the edge
# rows' rails, the cells' wells and implants and the TopMetal1 straps' via ends reached up to 0.63 um
# past the die. In x the margin is three sites. In y it is a whole row, because initialize_floorplan
# snaps the core's origin to the row grid (IFP-0028).
set core_margin_x 1.44
set core_margin_y 3.78

# PINS
set west_pin_layer Metal3
set south_pin_layer Metal4
set pin_corner_keepout 40.0

# POWER GRID
set rail_width 0.44
set strap_tm1_width 4.0
set strap_tm1_spacing 4.0
set strap_tm1_pitch 75.6
set macro_strap_m5_width 2.0
set macro_strap_m5_pitch 20.0

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
# Metal2 and Metal3 are reduced less than the kit's custom, since the channels between the bank
# columns are short of tracks (R11: 3,809 overflow at 0.65 and 0.5, 147 at 0.5 and 0.25).
set layer_adjustments {Metal2 0.5 Metal3 0.25 Metal4 0.15 Metal5 0.15}
set congestion_iterations 10

# PLACEMENT
# The placer pads every cell by a site on each side, so 0.65 spreads about 0.45 of real cell area.
set place_density 0.65
set routability_driven 0
set max_wire_length 1000
set drain_channel_density 40
set setup_repair_passes 200

{
  "top": "kwdr",
  "files": [
    "rtl/kwdr_filter_pkg.sv",
    "rtl/kwdr.sv",
    "rtl/kwdr_clock_gate.sv",
    "rtl/kwdr_config.sv",
    "rtl/kwdr_crossbar_read.sv",
    "rtl/kwdr_crossbar_write.sv",
    "rtl/kwdr_drain.sv",
    "rtl/kwdr_drain_lookup.sv",
    "rtl/kwdr_drain_path.sv",
    "rtl/kwdr_exp2.sv",
    "rtl/kwdr_fifo.sv",
    "rtl/kwdr_filter.sv",
    "rtl/kwdr_filter_bank.sv",
    "rtl/kwdr_filter_output.sv",
    "rtl/kwdr_ibuf.sv",
    "rtl/kwdr_input.sv",
    "rtl/kwdr_input_parser.sv",
    "rtl/kwdr_input_writer.sv",
    "rtl/kwdr_lane.sv",
    "rtl/kwdr_log2.sv",
    "rtl/kwdr_obuf.sv",
    "rtl/kwdr_reset_ctrl.sv",
    "rtl/kwdr_reset_sync.sv",
    "rtl/kwdr_sequencer.sv",
    "rtl/kwdr_skid.sv",
    "rtl/kwdr_sram_1p_512x32.sv",
    "rtl/kwdr_sram_1p_512x64.sv",
    "rtl/kwdr_sram_2p_512x32.sv",
    "rtl/kwdr_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "s_axis_aclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axis_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kwdr_tb",
    "files": [
      "tb/kwdr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=bus_reset",
      "+test=core_reset",
      "+test=core_reset_in_config",
      "+test=broken_config",
      "+test=framing",
      "+test=bus_reset_in_config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/kwdr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/kwdr_func.sdc",
      "flow/kwdr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

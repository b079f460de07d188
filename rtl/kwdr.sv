// Wide-dynamic-range local tone-mapping engine, one flat level.
module kwdr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axis_aclk,
  input  logic        s_axis_aresetn,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS AND FLUSH HANDSHAKE
  logic core_rst_n;
  logic core_pin_rst_n;
  logic core_out_enable;
  logic core_read_enable;
  logic core_flush;
  logic bus_flush_seen;
  logic bus_rst_n;
  logic bus_run;
  logic bus_run_next;
  logic bus_pointer_clear;
  logic bus_pointers_zero;
  logic core_write_pointer_zero;

  kwdr_reset_ctrl u_reset (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .s_axis_aclk             (s_axis_aclk),
    .s_axis_aresetn          (s_axis_aresetn),
    .test_mode               (test_mode),
    .bus_pointers_zero       (bus_pointers_zero),
    .core_write_pointer_zero (core_write_pointer_zero),
    .core_rst_n              (core_rst_n),
    .core_pin_rst_n          (core_pin_rst_n),
    .core_out_enable         (core_out_enable),
    .core_read_enable        (core_read_enable),
    .core_flush              (core_flush),
    .bus_flush_seen          (bus_flush_seen),
    .bus_rst_n               (bus_rst_n),
    .bus_run                 (bus_run),
    .bus_run_next            (bus_run_next),
    .bus_pointer_clear       (bus_pointer_clear)
  );

  // INPUT STAGE
  logic [3:0]      ibuf_wr_en;
  logic [4*9-1:0]  ibuf_wr_addr;
  logic [4*32-1:0] ibuf_wr_data;
  logic [4*32-1:0] ibuf_wr_mask;
  logic            tile_loaded;
  logic            tile_reject;
  logic            ibuf_free;
  logic            core_idle;
  logic            cfg_wr_en;
  logic [15:0]     cfg_wr_addr;
  logic [31:0]     cfg_wr_data;

  kwdr_input u_input (
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .core_pin_rst_n          (core_pin_rst_n),
    .s_axis_aclk             (s_axis_aclk),
    .bus_rst_n               (bus_rst_n),
    .test_mode               (test_mode),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tlast            (s_axis_tlast),
    .bus_run                 (bus_run),
    .bus_run_next            (bus_run_next),
    .bus_pointer_clear       (bus_pointer_clear),
    .bus_pointers_zero       (bus_pointers_zero),
    .core_read_enable        (core_read_enable),
    .core_flush              (core_flush),
    .bus_flush_seen          (bus_flush_seen),
    .core_write_pointer_zero (core_write_pointer_zero),
    .ibuf_wr_en              (ibuf_wr_en),
    .ibuf_wr_addr            (ibuf_wr_addr),
    .ibuf_wr_data            (ibuf_wr_data),
    .ibuf_wr_mask            (ibuf_wr_mask),
    .tile_loaded             (tile_loaded),
    .tile_reject             (tile_reject),
    .ibuf_free               (ibuf_free),
    .core_idle               (core_idle),
    .cfg_wr_en               (cfg_wr_en),
    .cfg_wr_addr             (cfg_wr_addr),
    .cfg_wr_data             (cfg_wr_data)
  );

  // CONFIGURATION
  logic [4*16*10-1:0] cfg_weight;
  logic [4*4-1:0]     cfg_shift;
  logic [33*15-1:0]   cfg_knot;
  logic [16*12-1:0]   cfg_noise;
  logic [9:0]         cfg_gain_low;
  logic [9:0]         cfg_gain_high;

  kwdr_config u_config (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .cfg_wr_en     (cfg_wr_en),
    .cfg_wr_addr   (cfg_wr_addr),
    .cfg_wr_data   (cfg_wr_data),
    .cfg_weight    (cfg_weight),
    .cfg_shift     (cfg_shift),
    .cfg_knot      (cfg_knot),
    .cfg_noise     (cfg_noise),
    .cfg_gain_low  (cfg_gain_low),
    .cfg_gain_high (cfg_gain_high)
  );

  // FILTER
  logic [3:0]      obuf_wr_en;
  logic [4*9-1:0]  obuf_wr_addr;
  logic [4*64-1:0] obuf_wr_data;
  logic            obuf_free;
  logic            tile_done;
  logic            tile_done_reject;
  logic            filter_idle;

  kwdr_filter u_filter (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .ibuf_wr_en       (ibuf_wr_en),
    .ibuf_wr_addr     (ibuf_wr_addr),
    .ibuf_wr_data     (ibuf_wr_data),
    .ibuf_wr_mask     (ibuf_wr_mask),
    .tile_loaded      (tile_loaded),
    .tile_reject      (tile_reject),
    .ibuf_free        (ibuf_free),
    .cfg_weight       (cfg_weight),
    .cfg_shift        (cfg_shift),
    .obuf_wr_en       (obuf_wr_en),
    .obuf_wr_addr     (obuf_wr_addr),
    .obuf_wr_data     (obuf_wr_data),
    .obuf_free        (obuf_free),
    .tile_done        (tile_done),
    .tile_done_reject (tile_done_reject),
    .filter_idle      (filter_idle)
  );

  // DRAIN
  logic drain_tvalid;
  logic drain_idle;

  kwdr_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .obuf_wr_en       (obuf_wr_en),
    .obuf_wr_addr     (obuf_wr_addr),
    .obuf_wr_data     (obuf_wr_data),
    .tile_done        (tile_done),
    .tile_done_reject (tile_done_reject),
    .obuf_free        (obuf_free),
    .cfg_knot         (cfg_knot),
    .cfg_noise        (cfg_noise),
    .cfg_gain_low     (cfg_gain_low),
    .cfg_gain_high    (cfg_gain_high),
    .m_axis_tvalid    (drain_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tlast     (m_axis_tlast),
    .drain_idle       (drain_idle)
  );

  // The core's internal reset follows the bus side's halt, so the stream is cut at once from the pin
  assign m_axis_tvalid = drain_tvalid & core_out_enable;

  assign core_idle = ibuf_free & filter_idle & obuf_free & drain_idle;

  // CONFIGURATION ORDER CHECK
  // The parser sees core_idle a cycle late. A configuration write must still find no tile
  // anywhere in the core.
  always @(posedge clk) begin
    if (cfg_wr_en) begin
      assert (core_idle);
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule

// Input stage: stream FIFO, packet parser, log2 conversion and input-buffer writer.
module kwdr_input (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            core_pin_rst_n,
  input  logic            s_axis_aclk,
  input  logic            bus_rst_n,
  input  logic            test_mode,

  // Input stream
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  input  logic [63:0]     s_axis_tdata,
  input  logic            s_axis_tuser,
  input  logic            s_axis_tlast,

  // Flush handshake
  input  logic            bus_run,
  input  logic            bus_run_next,
  input  logic            bus_pointer_clear,
  output logic            bus_pointers_zero,
  input  logic            core_read_enable,
  input  logic            core_flush,
  input  logic            bus_flush_seen,
  output logic            core_write_pointer_zero,

  // Input buffers
  output logic [3:0]      ibuf_wr_en,
  output logic [4*9-1:0]  ibuf_wr_addr,
  output logic [4*32-1:0] ibuf_wr_data,
  output logic [4*32-1:0] ibuf_wr_mask,
  output logic            tile_loaded,
  output logic            tile_reject,
  input  logic            ibuf_free,
  input  logic            core_idle,

  // Configuration
  output logic            cfg_wr_en,
  output logic [15:0]     cfg_wr_addr,
  output logic [31:0]     cfg_wr_data
);

  // FIFO
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_user;
  logic        head_last;
  logic        head_take;

  kwdr_fifo u_fifo (
    .s_axis_aclk             (s_axis_aclk),
    .bus_rst_n               (bus_rst_n),
    .s_axis_tvalid           (s_axis_tvalid),
    .s_axis_tready           (s_axis_tready),
    .s_axis_tdata            (s_axis_tdata),
    .s_axis_tuser            (s_axis_tuser),
    .s_axis_tlast            (s_axis_tlast),
    .bus_run                 (bus_run),
    .bus_run_next            (bus_run_next),
    .bus_pointer_clear       (bus_pointer_clear),
    .bus_pointers_zero       (bus_pointers_zero),
    .test_mode               (test_mode),
    .clk                     (clk),
    .core_rst_n              (core_rst_n),
    .core_pin_rst_n          (core_pin_rst_n),
    .core_read_enable        (core_read_enable),
    .core_flush              (core_flush),
    .bus_flush_seen          (bus_flush_seen),
    .core_write_pointer_zero (core_write_pointer_zero),
    .head_valid              (head_valid),
    .head_data               (head_data),
    .head_user               (head_user),
    .head_last               (head_last),
    .head_take               (head_take)
  );

  // PARSER
  logic        parsed_write;
  logic        parsed_end;
  logic        parsed_reject;
  logic [5:0]  parsed_row;
  logic [3:0]  parsed_word;
  logic [63:0] parsed_data;

  kwdr_input_parser u_parser (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .core_flush  (core_flush),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_user   (head_user),
    .head_last   (head_last),
    .head_take   (head_take),
    .ibuf_free   (ibuf_free),
    .core_idle   (core_idle),
    .tile_loaded (tile_loaded),
    .cfg_wr_en   (cfg_wr_en),
    .cfg_wr_addr (cfg_wr_addr),
    .cfg_wr_data (cfg_wr_data),
    .beat_write  (parsed_write),
    .beat_end    (parsed_end),
    .beat_reject (parsed_reject),
    .beat_row    (parsed_row),
    .beat_word   (parsed_word),
    .beat_data   (parsed_data)
  );

  // LOG2 CONVERTERS
  logic [4*12-1:0] converted_luma;

  for (genvar j = 0; j < 4; j++) begin : g_log2
    kwdr_log2 u_log2 (
      .clk    (clk),
      .sample (parsed_data[j*16 +: 16]),
      .luma   (converted_luma[j*12 +: 12])
    );
  end

  // BEAT CONTROL ALONGSIDE THE CONVERTERS
  logic [1:0] control_write;
  logic [1:0] control_end;
  logic [1:0] control_reject;
  logic [5:0] control_row [2];
  logic [3:0] control_word [2];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_write  <= '0;
      control_end    <= '0;
      control_reject <= '0;
    end else if (core_flush) begin
      control_write  <= '0;
      control_end    <= '0;
      control_reject <= '0;
    end else begin
      control_write  <= {control_write[0], parsed_write};
      control_end    <= {control_end[0], parsed_end};
      control_reject <= {control_reject[0], parsed_reject};
    end
  end

  always_ff @(posedge clk) begin
    control_row[0]  <= parsed_row;
    control_row[1]  <= control_row[0];
    control_word[0] <= parsed_word;
    control_word[1] <= control_word[0];
  end

  // WRITER
  kwdr_input_writer u_writer (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .core_flush   (core_flush),
    .beat_write   (control_write[1]),
    .beat_end     (control_end[1]),
    .beat_reject  (control_reject[1]),
    .beat_row     (control_row[1]),
    .beat_word    (control_word[1]),
    .beat_luma    (converted_luma),
    .ibuf_wr_en   (ibuf_wr_en),
    .ibuf_wr_addr (ibuf_wr_addr),
    .ibuf_wr_data (ibuf_wr_data),
    .ibuf_wr_mask (ibuf_wr_mask),
    .tile_loaded  (tile_loaded),
    .tile_reject  (tile_reject)
  );

endmodule

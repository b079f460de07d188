// Filter core: input buffers, sequencer, eight lanes, crossbars and tile banks.
module kwdr_filter
  import kwdr_filter_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [3:0]           ibuf_wr_en,
  input  logic [4*9-1:0]       ibuf_wr_addr,
  input  logic [4*32-1:0]      ibuf_wr_data,
  input  logic [4*32-1:0]      ibuf_wr_mask,
  input  logic                 tile_loaded,
  input  logic                 tile_reject,
  output logic                 ibuf_free,
  input  logic [4*16*10-1:0]   cfg_weight,
  input  logic [4*4-1:0]       cfg_shift,
  output logic [3:0]           obuf_wr_en,
  output logic [4*9-1:0]       obuf_wr_addr,
  output logic [4*64-1:0]      obuf_wr_data,
  input  logic                 obuf_free,
  output logic                 tile_done,
  output logic                 tile_done_reject,
  output logic                 filter_idle
);

  localparam int LANES = 8;

  slot_t [SLOT_DEPTH:0]    slot;
  logic                    lane_enable;
  logic [LANES-1:0][11:0]  ibuf_luma;
  logic [LANES-1:0][26:0]  bank_read_data;
  logic [LANES-1:0][26:0]  lane_read_data;
  logic [LANES-1:0][26:0]  lane_write_data;
  logic [LANES-1:0][26:0]  bank_write_data;
  logic [159:0]            weight_table;
  logic [3:0]              pass_shift;
  logic                    line_start;
  logic [2:0]              read_rotation;
  logic                    read_banks;
  logic [2:0]              write_rotation;

  // SCHEDULE
  kwdr_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .tile_loaded      (tile_loaded),
    .tile_reject      (tile_reject),
    .obuf_free        (obuf_free),
    .ibuf_free        (ibuf_free),
    .tile_done        (tile_done),
    .tile_done_reject (tile_done_reject),
    .filter_idle      (filter_idle),
    .lane_enable      (lane_enable),
    .slot             (slot)
  );

  // INPUT BUFFERS
  kwdr_ibuf #(
    .LANES (LANES)
  ) u_ibuf (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .ibuf_free    (ibuf_free),
    .ibuf_wr_en   (ibuf_wr_en),
    .ibuf_wr_addr (ibuf_wr_addr),
    .ibuf_wr_data (ibuf_wr_data),
    .ibuf_wr_mask (ibuf_wr_mask),
    .read_slot    (slot[IBUF_READ]),
    .capture_valid (slot[IBUF_CAPTURE].valid & (slot[IBUF_CAPTURE].pass == 2'd0)),
    .capture_upper (slot[IBUF_CAPTURE].upper),
    .select_enable (slot[LANE_INPUT-1].pass == 2'd0),
    .select_column (slot[LANE_INPUT-1].position[1:0]),
    .select_upper  (slot[LANE_INPUT-1].upper),
    .lane_luma    (ibuf_luma)
  );

  // TILE BANKS
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    kwdr_filter_bank #(
      .INDEX (3'(b))
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .read_slot  (slot[BANK_READ]),
      .write_slot (slot[LANE_OUTPUT]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // CROSSBARS
  // Line position mod 8, mirrored on the leftward and upward passes. Each crossbar slice registers
  // its select one cycle ahead of the data.
  assign read_rotation  = slot[LANE_INPUT-1].position[2:0] ^ {3{slot[LANE_INPUT-1].pass[0]}};
  assign read_banks     = slot[LANE_INPUT-1].pass != 2'd0;
  assign write_rotation = slot[LANE_OUTPUT-1].position[2:0] ^ {3{slot[LANE_OUTPUT-1].pass[0]}};

  kwdr_crossbar_read #(
    .LANES (LANES),
    .WIDTH (27)
  ) u_crossbar_read (
    .clk       (clk),
    .rotation  (read_rotation),
    .enable    (read_banks),
    .bank_data (bank_read_data),
    .lane_data (lane_read_data)
  );

  kwdr_crossbar_write #(
    .LANES (LANES),
    .WIDTH (27)
  ) u_crossbar_write (
    .clk       (clk),
    .rotation  (write_rotation),
    .lane_data (lane_write_data),
    .bank_data (bank_write_data)
  );

  // PASS CONTROLS
  // The weight table of the pass is registered once, a cycle ahead, so that each lane does only its
  // own 16:1 select from a stable register. Each lane registers its own copy of the shift and of the
  // line start.
  assign pass_shift = cfg_shift[4*slot[LANE_INDEX-1].pass +: 4];
  assign line_start = slot[LANE_WEIGHT-1].position == 6'd0;

  always_ff @(posedge clk) begin
    weight_table <= cfg_weight[160*slot[LANE_WEIGHT-1].pass +: 160];
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clock;

    kwdr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clock)
    );

    kwdr_lane u_lane (
      .clk          (lane_clock),
      .bank_data    (lane_read_data[l]),
      .ibuf_luma    (ibuf_luma[l]),
      .line_start   (line_start),
      .weight_table (weight_table),
      .pass_shift   (pass_shift),
      .write_data   (lane_write_data[l])
    );
  end

  // OUTPUT BUFFER WRITES
  kwdr_filter_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .slot         (slot[LANE_OUTPUT]),
    .lane_data    (lane_write_data),
    .obuf_wr_en   (obuf_wr_en),
    .obuf_wr_addr (obuf_wr_addr),
    .obuf_wr_data (obuf_wr_data)
  );

endmodule

// Configuration registers written by configuration packets.
module kwdr_config (
  input  logic           clk,
  input  logic           core_rst_n,
  input  logic           test_mode,
  input  logic           cfg_wr_en,
  input  logic [15:0]    cfg_wr_addr,
  input  logic [31:0]    cfg_wr_data,

  output logic [4*16*10-1:0] cfg_weight,
  output logic [4*4-1:0]     cfg_shift,
  output logic [33*15-1:0]   cfg_knot,
  output logic [16*12-1:0]   cfg_noise,
  output logic [9:0]         cfg_gain_low,
  output logic [9:0]         cfg_gain_high
);

  // Weight i of every pass at [i*10 +: 10]
  localparam logic [16*10-1:0] WEIGHT_RESET = {
    10'd0,   10'd10,  10'd20,  10'd40,  10'd70,  10'd110, 10'd160, 10'd220,
    10'd300, 10'd400, 10'd500, 10'd600, 10'd700, 10'd800, 10'd900, 10'd1000
  };

  // ADDRESS DECODE
  logic weight_select;
  logic shift_select;
  logic knot_select;
  logic noise_select;
  logic gain_low_select;
  logic gain_high_select;

  assign weight_select    = cfg_wr_en & (cfg_wr_addr[15:6] == 10'h000);
  assign shift_select     = cfg_wr_en & (cfg_wr_addr[15:2] == 14'h0010);
  assign knot_select      = cfg_wr_en & (cfg_wr_addr[15:6] == 10'h002) & (cfg_wr_addr[5:0] <= 6'd32);
  assign noise_select     = cfg_wr_en & (cfg_wr_addr[15:4] == 12'h00C);
  assign gain_low_select  = cfg_wr_en & (cfg_wr_addr == 16'h00D0);
  assign gain_high_select = cfg_wr_en & (cfg_wr_addr == 16'h00D1);

  // CLOCK GATES
  // The registers change only in configuration packets. Weights and shifts sit below address
  // 0x080, knots, noise thresholds and gains above it, each half behind a gate of its own.
  logic table_clock;
  logic curve_clock;

  kwdr_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (cfg_wr_en & ~cfg_wr_addr[7]),
    .test_enable (test_mode),
    .gated_clk   (table_clock)
  );

  kwdr_clock_gate u_curve_gate (
    .clk         (clk),
    .enable      (cfg_wr_en & cfg_wr_addr[7]),
    .test_enable (test_mode),
    .gated_clk   (curve_clock)
  );

  // WEIGHT TABLES
  for (genvar n = 0; n < 64; n++) begin : g_weight
    always_ff @(posedge table_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_weight[n*10 +: 10] <= WEIGHT_RESET[(n % 16)*10 +: 10];
      end else if (weight_select && cfg_wr_addr[5:0] == 6'(n)) begin
        cfg_weight[n*10 +: 10] <= cfg_wr_data[9:0];
      end
    end
  end

  // SHIFTS
  for (genvar p = 0; p < 4; p++) begin : g_shift
    always_ff @(posedge table_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_shift[p*4 +: 4] <= 4'd3;
      end else if (shift_select && cfg_wr_addr[1:0] == 2'(p)) begin
        cfg_shift[p*4 +: 4] <= cfg_wr_data[3:0];
      end
    end
  end

  // KNOTS
  for (genvar k = 0; k < 33; k++) begin : g_knot
    always_ff @(posedge curve_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_knot[k*15 +: 15] <= 15'(8192 + 640 * k);
      end else if (knot_select && cfg_wr_addr[5:0] == 6'(k)) begin
        cfg_knot[k*15 +: 15] <= cfg_wr_data[14:0];
      end
    end
  end

  // NOISE THRESHOLDS
  for (genvar j = 0; j < 16; j++) begin : g_noise
    always_ff @(posedge curve_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        cfg_noise[j*12 +: 12] <= 12'd64;
      end else if (noise_select && cfg_wr_addr[3:0] == 4'(j)) begin
        cfg_noise[j*12 +: 12] <= cfg_wr_data[11:0];
      end
    end
  end

  // DETAIL GAINS
  always_ff @(posedge curve_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_gain_low  <= 10'd128;
      cfg_gain_high <= 10'd320;
    end else begin
      if (gain_low_select) begin
        cfg_gain_low <= cfg_wr_data[9:0];
      end
      if (gain_high_select) begin
        cfg_gain_high <= cfg_wr_data[9:0];
      end
    end
  end

endmodule

// One drain path, from the output-buffer capture registers to a per-pixel gain.
module kwdr_drain_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         pending,          // a tile is owned or in the access stage
  input  logic         in_valid,         // access stage
  input  logic         in_buffer,        // second buffer of the pair
  input  logic         in_half,          // upper pixel of the word
  input  logic         in_last,
  input  logic         in_reject,
  input  logic [63:0]  word_first,
  input  logic [63:0]  word_second,
  output logic [31:0]  lookup_segment,   // pick stage, to the shared lookup
  output logic [7:0]   lookup_noise_select,
  output logic         lookup_noise_half,
  input  logic [14:0]  knot_low,         // group stage, from the shared lookup
  input  logic [14:0]  knot_high,
  input  logic [11:0]  noise_threshold,
  input  logic [9:0]   cfg_gain_low,
  input  logic [9:0]   cfg_gain_high,
  output logic         out_valid,
  output logic         out_last,
  output logic [15:0]  out_gain,
  output logic         busy
);

  localparam int STAGES = 10;            // capture, pick, group, select, product, scale, sum, three in exp2
  localparam int SUM = 5;                // stage whose registers feed the sum

  logic              clock_enable;
  logic              path_clk;
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] last_stage;
  logic [SUM:0]      reject_stage;

  logic [3:0]  capture_select;           // one-hot: first lower, first upper, second lower, second upper
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] pixel;                    // pad bits of the buffer word
  // verilator lint_on UNUSEDSIGNAL

  logic [14:0] pick_base;
  logic [11:0] pick_luma;
  logic [31:0] pick_segment;             // one-hot of s
  logic [7:0]  pick_noise_select;        // one-hot of j[3] and j[1:0]

  logic [14:0] luma_scaled;              // L << 3
  logic [15:0] detail_up;
  logic [14:0] detail_down;

  logic [15:0] group_detail;             // D, sign in bit 15
  logic [14:0] group_magnitude;          // |D|
  logic [9:0]  group_fraction;
  logic [11:0] group_luma;

  logic        below_noise;

  logic [9:0]  select_gain;
  logic [15:0] select_detail;
  logic [15:0] select_step;
  logic [9:0]  select_fraction;
  logic [15:0] select_offset;            // K[s] - (L << 3)

  logic [20:0] product_step_low;         // step * u[4:0]
  logic [20:0] product_step_high;        // step * u[9:5]
  logic [20:0] product_detail_low;       // D * G[4:0]
  logic [20:0] product_detail_high;      // D * G[9:5]
  logic [15:0] product_offset;

  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] step_full;                // floor shifts drop the low bits
  logic [25:0] detail_full;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] interpolation;
  logic [16:0] scale_curve;              // C - (L << 3)
  logic [17:0] scale_detail;             // S

  logic [18:0] total;
  logic [15:0] clamped;
  logic [15:0] sum_gain_log;

  // CLOCK GATE
  // Every stage register runs freely while the clock is on. The enable is one cycle late,
  // which pending covers, because a pixel spends a cycle in the access stage first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= pending | busy;
    end
  end

  kwdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (path_clk)
  );

  // STAGE CONTROL
  always_ff @(posedge path_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge path_clk) begin
    last_stage <= {last_stage[STAGES-2:0], in_last};
    reject_stage <= {reject_stage[SUM-1:0], in_reject};
  end

  assign busy = |valid_stage;
  assign out_valid = valid_stage[STAGES-1];
  assign out_last = last_stage[STAGES-1];

  // CAPTURE
  // The word select is kept here on the path clock, so each path has its own copy.
  always_ff @(posedge path_clk) begin
    capture_select <= 4'b0001 << {in_buffer, in_half};
  end

  assign pixel = ({32{capture_select[0]}} & word_first[31:0])
               | ({32{capture_select[1]}} & word_first[63:32])
               | ({32{capture_select[2]}} & word_second[31:0])
               | ({32{capture_select[3]}} & word_second[63:32]);

  // PICK
  // The segment and noise index are decoded here and sent as one-hot selects to the shared
  // lookup, which returns K[s], K[s + 1] and N[j] as group-stage registers.
  always_ff @(posedge path_clk) begin
    pick_base <= pixel[14:0];
    pick_luma <= pixel[27:16];
    pick_segment <= 32'd1 << pixel[14:10];
    pick_noise_select <= 8'd1 << {pixel[14], pixel[12:11]};
  end

  assign lookup_segment = pick_segment;
  assign lookup_noise_select = pick_noise_select;
  assign lookup_noise_half = pick_base[13];

  // GROUP
  assign luma_scaled = {pick_luma, 3'b000};
  assign detail_up = {1'b0, luma_scaled} - {1'b0, pick_base};
  assign detail_down = pick_base - luma_scaled;

  always_ff @(posedge path_clk) begin
    group_detail <= detail_up;
    group_magnitude <= detail_up[15] ? detail_down : detail_up[14:0];
    group_fraction <= pick_base[9:0];
    group_luma <= pick_luma;
  end

  // GAIN SELECT
  // The detail gain is chosen one stage before it is applied. The detail sign
  // (group_detail[15]) is a register of the stage before.
  assign below_noise = group_magnitude < {3'd0, noise_threshold};

  always_ff @(posedge path_clk) begin
    select_gain <= below_noise ? cfg_gain_low : cfg_gain_high;
    select_detail <= group_detail;
    select_step <= {1'b0, knot_high} - {1'b0, knot_low};
    select_fraction <= group_fraction;
    select_offset <= {1'b0, knot_low} - {1'b0, group_luma, 3'b000};
  end

  // PRODUCTS
  // Each 16x10 product is formed as two 16x5 halves here and added in the scale stage.
  always_ff @(posedge path_clk) begin
    product_step_low <= 21'($signed(select_step) * $signed({1'b0, select_fraction[4:0]}));
    product_step_high <= 21'($signed(select_step) * $signed({1'b0, select_fraction[9:5]}));
    product_detail_low <= 21'($signed(select_detail) * $signed({1'b0, select_gain[4:0]}));
    product_detail_high <= 21'($signed(select_detail) * $signed({1'b0, select_gain[9:5]}));
    product_offset <= select_offset;
  end

  // SCALE
  assign step_full = {product_step_high, 5'd0} + 26'($signed(product_step_low));
  assign detail_full = {product_detail_high, 5'd0} + 26'($signed(product_detail_low));
  assign interpolation = step_full[25:10];

  always_ff @(posedge path_clk) begin
    scale_curve <= 17'($signed(product_offset)) + 17'($signed(interpolation));
    scale_detail <= detail_full[25:8];
  end

  // SUM AND CLAMP
  // A rejected tile gives a log gain of 0, which exp2 turns into unity.
  assign total = 19'($signed(scale_curve)) + 19'($signed(scale_detail));

  assign clamped = ($signed(total) < -19'sd24576) ? 16'hA000
                 : ($signed(total) > 19'sd8191)  ? 16'h1FFF
                 : total[15:0];

  always_ff @(posedge path_clk) begin
    sum_gain_log <= reject_stage[SUM] ? 16'd0 : clamped;
  end

  // EXP2
  kwdr_exp2 u_exp2 (
    .clk      (path_clk),
    .gain_log (sum_gain_log),
    .gain     (out_gain)
  );

endmodule

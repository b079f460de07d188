// One drain path, from the output-buffer capture registers to a per-pixel gain.
module kwdr_drain_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,
  input  logic         pending,          // a tile is owned or in the access stages
  input  logic         in_valid,
  input  logic         in_buffer,        // second buffer of the pair
  input  logic         in_half,          // upper pixel of the word
  input  logic         in_last,
  input  logic         in_reject,
  input  logic [63:0]  word_first,
  input  logic [63:0]  word_second,
  input  logic [494:0] cfg_knot,
  input  logic [191:0] cfg_noise,
  input  logic [9:0]   cfg_gain_low,
  input  logic [9:0]   cfg_gain_high,
  output logic         out_valid,
  output logic         out_last,
  output logic [15:0]  out_gain,
  output logic         busy
);

  localparam int STAGES = 7;             // pick, knot, select, product, and three in exp2

  logic              clock_enable;
  logic              path_clk;
  logic [STAGES-1:0] valid_stage;
  logic [STAGES-1:0] last_stage;
  logic [3:0]        reject_stage;       // pick to product

  logic [14:0] knot [33];
  logic [11:0] noise [16];

  logic [63:0] word;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] pixel;                    // pad bits of the buffer word
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] pick_base;
  logic [11:0] pick_luma;

  logic [4:0]  segment;
  logic [14:0] luma_scaled;              // L << 3
  logic [15:0] detail_up;
  logic [14:0] detail_down;
  logic [14:0] knot_low;                 // K[s]
  logic [14:0] knot_high;                // K[s + 1]
  logic [9:0]  knot_fraction;
  logic [15:0] knot_detail;
  logic [14:0] knot_magnitude;
  logic [3:0]  knot_noise_index;
  logic [11:0] knot_luma;

  logic [11:0] noise_threshold;
  logic        below_noise;
  logic [9:0]  select_gain;
  logic [15:0] select_detail;
  logic [15:0] select_step;
  logic [9:0]  select_fraction;
  logic [15:0] select_offset;            // K[s] - (L << 3)

  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] step_product;             // floor shifts drop the low bits
  logic [25:0] detail_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] product_interpolation;
  logic [17:0] product_detail;
  logic [15:0] product_offset;

  logic [18:0] total;
  logic [15:0] clamped;
  logic [15:0] gain_log;

  // CLOCK GATE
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
    end else if (advance) begin
      valid_stage <= {valid_stage[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge path_clk) begin
    if (advance) begin
      last_stage <= {last_stage[STAGES-2:0], in_last};
      reject_stage <= {reject_stage[2:0], in_reject};
    end
  end

  assign busy = |valid_stage;
  assign out_valid = valid_stage[STAGES-1];
  assign out_last = last_stage[STAGES-1];

  // TABLES
  for (genvar k = 0; k < 33; k++) begin : g_knot
    assign knot[k] = cfg_knot[15*k +: 15];
  end

  for (genvar j = 0; j < 16; j++) begin : g_noise
    assign noise[j] = cfg_noise[12*j +: 12];
  end

  // PICK
  assign word = in_buffer ? word_second : word_first;
  assign pixel = in_half ? word[63:32] : word[31:0];

  always_ff @(posedge path_clk) begin
    if (advance) begin
      pick_base <= pixel[14:0];
      pick_luma <= pixel[27:16];
    end
  end

  // KNOT
  // The two 32:1 knot selects fill this stage, so the knot difference is taken in the next one.
  assign segment = pick_base[14:10];
  assign luma_scaled = {pick_luma, 3'b000};
  assign detail_up = {1'b0, luma_scaled} - {1'b0, pick_base};
  assign detail_down = pick_base - luma_scaled;

  always_ff @(posedge path_clk) begin
    if (advance) begin
      knot_low <= knot[{1'b0, segment}];
      knot_high <= knot[6'(segment) + 6'd1];
      knot_fraction <= pick_base[9:0];
      knot_detail <= detail_up;
      knot_magnitude <= detail_up[15] ? detail_down : detail_up[14:0];
      knot_noise_index <= pick_base[14:11];
      knot_luma <= pick_luma;
    end
  end

  // GAIN SELECT
  // The detail gain is chosen one stage before it is applied. The sign of the detail
  // (knot_detail[15]) and the top eight base segments (s >= 24, knot_noise_index[3:2] both set)
  // are known in the stage before, so a flag for this stage can be formed from them.
  assign noise_threshold = noise[knot_noise_index];
  assign below_noise = knot_magnitude < {3'd0, noise_threshold};

  always_ff @(posedge path_clk) begin
    if (advance) begin
      select_gain <= below_noise ? cfg_gain_low : cfg_gain_high;
      select_detail <= knot_detail;
      select_step <= {1'b0, knot_high} - {1'b0, knot_low};
      select_fraction <= knot_fraction;
      select_offset <= {1'b0, knot_low} - {1'b0, knot_luma, 3'b000};
    end
  end

  // PRODUCTS
  // The knot interpolation and the detail gain are multiplied side by side.
  assign step_product = $signed(select_step) * $signed({1'b0, select_fraction});
  assign detail_product = $signed(select_detail) * $signed({1'b0, select_gain});

  always_ff @(posedge path_clk) begin
    if (advance) begin
      product_interpolation <= step_product[25:10];
      product_detail <= detail_product[25:8];
      product_offset <= select_offset;
    end
  end

  // SUM AND CLAMP
  // The sum feeds the exp2 table lookup directly, in the first exp2 stage. A rejected tile
  // gives a log gain of 0, which exp2 turns into unity.
  assign total = 19'($signed(product_offset))
               + 19'($signed(product_interpolation))
               + 19'($signed(product_detail));

  assign clamped = ($signed(total) < -19'sd24576) ? 16'hA000
                 : ($signed(total) > 19'sd8191)  ? 16'h1FFF
                 : total[15:0];

  assign gain_log = reject_stage[3] ? 16'd0 : clamped;

  // EXP2
  kwdr_exp2 u_exp2 (
    .clk      (path_clk),
    .advance  (advance),
    .gain_log (gain_log),
    .gain     (out_gain)
  );

endmodule

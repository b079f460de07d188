// Filter lane: edge weight lookup and the two-cycle recursion over two interleaved lines.
module kwdr_lane (
  input  logic             clk,           // gated lane clock
  input  logic [26:0]      bank_data,     // {log luma, base} from the read crossbar
  input  logic [11:0]      ibuf_luma,
  input  logic             from_ibuf,     // pass 1, age LANE_INPUT
  input  logic             first,         // first sample of its line, age LANE_WEIGHT
  input  logic [159:0]     weight_table,  // table of the pass at age LANE_WEIGHT, entry i at [10i +: 10]
  input  logic [3:0]       weight_shift,
  output logic [26:0]      write_data     // {log luma, filtered base}
);

  localparam int WIDTH = 25;  // x * 1024 + d * w + 512 lies in [0, 2^25)

  logic [11:0]            luma;
  logic [14:0]            base;
  logic [4:1][11:0]       luma_delay;
  logic [2:1][14:0]       base_delay;
  logic [11:0]            step;
  logic [11:0]            shifted;
  logic [3:0]             index;
  logic [9:0]             weight;
  logic [15:0]            difference;
  logic [WIDTH-1:0]       difference_wide;
  logic [9:0][WIDTH-1:0]  partial;
  logic [WIDTH-1:0]       rounded_base;
  logic [8:1][WIDTH-1:0]  level_sum;
  logic [8:1][WIDTH-1:0]  level_carry;
  logic [2:0][WIDTH-1:0]  stage_rows;
  logic [WIDTH-1:0]       final_sum;
  logic [WIDTH-1:0]       final_carry;
  logic [14:0]            total;
  logic [14:0]            filtered;

  // Three rows to two, returned as {sum, carry}
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-2:0] majority;
    majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  // INPUT
  // Pass 1 starts from the log luma in base format (4.8 to 4.11).
  always_ff @(posedge clk) begin
    if (from_ibuf) begin
      luma <= ibuf_luma;
      base <= {ibuf_luma, 3'b000};
    end else begin
      luma <= bank_data[26:15];
      base <= bank_data[14:0];
    end
  end

  always_ff @(posedge clk) begin
    luma_delay <= {luma_delay[3:1], luma};
    base_delay <= {base_delay[1], base};
  end

  // EDGE STEP
  // The sample two cycles back is the previous one on the same line.
  always_ff @(posedge clk) begin
    if (luma >= luma_delay[2]) begin
      step <= luma - luma_delay[2];
    end else begin
      step <= luma_delay[2] - luma;
    end
  end

  // WEIGHT
  // A zero weight on the first sample of a line gives y = x without a bypass in the loop.
  assign shifted = step >> weight_shift;
  assign index   = (|shifted[11:4]) ? 4'hF : shifted[3:0];

  always_ff @(posedge clk) begin
    if (first) begin
      weight <= '0;
    end else begin
      weight <= weight_table[10*index +: 10];
    end
  end

  // RECURSION STAGE A
  // d = y_prev - x, partial products of d * w, and x * 1024 + 512 as one more row, compressed
  // from eleven rows to three. y_prev is the result of the same line two cycles earlier.
  assign difference      = {1'b0, filtered} - {1'b0, base_delay[2]};
  assign difference_wide = {{(WIDTH-16){difference[15]}}, difference};
  assign rounded_base    = {base_delay[2], 10'd512};

  for (genvar i = 0; i < 10; i++) begin : g_partial
    assign partial[i] = {WIDTH{weight[i]}} & (difference_wide << i);
  end

  assign {level_sum[1], level_carry[1]} = compress(partial[0], partial[1], partial[2]);
  assign {level_sum[2], level_carry[2]} = compress(partial[3], partial[4], partial[5]);
  assign {level_sum[3], level_carry[3]} = compress(partial[6], partial[7], partial[8]);
  assign {level_sum[4], level_carry[4]} = compress(level_sum[1], level_carry[1], level_sum[2]);
  assign {level_sum[5], level_carry[5]} = compress(level_carry[2], level_sum[3], level_carry[3]);
  assign {level_sum[6], level_carry[6]} = compress(level_sum[4], level_carry[4], level_sum[5]);
  assign {level_sum[7], level_carry[7]} = compress(level_carry[5], partial[9], rounded_base);
  assign {level_sum[8], level_carry[8]} = compress(level_sum[6], level_carry[6], level_sum[7]);

  always_ff @(posedge clk) begin
    stage_rows <= {level_carry[7], level_carry[8], level_sum[8]};
  end

  // RECURSION STAGE B
  // One more compression and the carry-propagate adder. Dropping the low 10 bits floors the sum to y.
  assign {final_sum, final_carry} = compress(stage_rows[0], stage_rows[1], stage_rows[2]);
  assign total                    = 15'((final_sum + final_carry) >> 10);

  always_ff @(posedge clk) begin
    filtered <= total;
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    write_data <= {luma_delay[4], filtered};
  end

endmodule

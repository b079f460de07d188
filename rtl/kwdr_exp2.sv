// Exp2 of a clamped 4.11 log gain into a 4.12 linear gain, three stages.
module kwdr_exp2 (
  input  logic        clk,
  input  logic [15:0] gain_log,     // signed, -24576 to 8191, from a register
  output logic [15:0] gain
);

  // round(4096 * 2^(k/16)) for k = 15 down to 0, entry k at [13*k +: 13]
  localparam logic [207:0] BASE = {
    13'd7845, 13'd7512, 13'd7194, 13'd6889, 13'd6597, 13'd6317, 13'd6049, 13'd5793,
    13'd5547, 13'd5312, 13'd5087, 13'd4871, 13'd4664, 13'd4467, 13'd4277, 13'd4096
  };

  // Entry k + 1 minus entry k, with round(4096 * 2^(16/16)) = 8192 after the last
  localparam logic [143:0] STEP = {
    9'd347, 9'd333, 9'd318, 9'd305, 9'd292, 9'd280, 9'd268, 9'd256,
    9'd246, 9'd235, 9'd225, 9'd216, 9'd207, 9'd197, 9'd190, 9'd181
  };

  logic [3:0]  index;
  logic [12:0] lookup_base;
  logic [8:0]  lookup_step;
  logic [6:0]  lookup_position;
  logic [3:0]  lookup_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] step_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] interpolate_base;
  logic [8:0]  interpolate_step;
  logic [3:0]  interpolate_shift;
  logic [12:0] mantissa;

  // LOOKUP
  // Both tables are packed constants read by the fraction's top four bits, so synthesis builds
  // them as plain logic. The exponent lies in -12..3, so 3 - exponent is a right shift of 0..15
  // applied to the mantissa moved three places up.
  assign index = gain_log[10:7];

  always_ff @(posedge clk) begin
    lookup_base <= BASE[13*index +: 13];
    lookup_step <= STEP[9*index +: 9];
    lookup_position <= gain_log[6:0];
    lookup_shift <= 4'(5'd3 - gain_log[15:11]);
  end

  // INTERPOLATE
  // The product is registered alone. Its sum with the table entry goes into the shift stage.
  assign step_product = lookup_step * lookup_position;

  always_ff @(posedge clk) begin
    interpolate_base <= lookup_base;
    interpolate_step <= step_product[15:7];
    interpolate_shift <= lookup_shift;
  end

  // SHIFT
  assign mantissa = interpolate_base + 13'(interpolate_step);

  always_ff @(posedge clk) begin
    gain <= {mantissa, 3'b000} >> interpolate_shift;
  end

endmodule

// Exp2 of a clamped 4.11 log gain into a 4.12 linear gain, three stages.
module kwdr_exp2 (
  input  logic        clk,
  input  logic        advance,
  input  logic [15:0] gain_log,     // signed, -24576 to 8191
  output logic [15:0] gain
);

  // round(4096 * 2^(k/16)) for k = 16 down to 0, entry k at [14*k +: 14]
  localparam logic [237:0] TABLE = {
    14'd8192, 14'd7845, 14'd7512, 14'd7194, 14'd6889, 14'd6597, 14'd6317, 14'd6049, 14'd5793,
    14'd5547, 14'd5312, 14'd5087, 14'd4871, 14'd4664, 14'd4467, 14'd4277, 14'd4096
  };

  logic [3:0]  index;
  logic [13:0] table_base;
  logic [13:0] table_next;
  logic [12:0] lookup_base;
  logic [8:0]  lookup_step;
  logic [6:0]  lookup_position;
  logic [3:0]  lookup_shift;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] step_product;
  // verilator lint_on UNUSEDSIGNAL
  logic [12:0] mantissa;
  logic [3:0]  right_shift;

  // LOOKUP
  // The table is a packed constant and its outputs are registered here, so that synthesis builds
  // plain logic and does not move a register through a ROM. The exponent lies in -12..3, so
  // 3 - exponent is a right shift of 0..15 applied to the mantissa moved three places up.
  assign index = gain_log[10:7];
  assign table_base = TABLE[14*index +: 14];
  assign table_next = TABLE[14*index+14 +: 14];

  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_base <= 13'(table_base);
      lookup_step <= 9'(table_next - table_base);
      lookup_position <= gain_log[6:0];
      lookup_shift <= 4'(5'd3 - gain_log[15:11]);
    end
  end

  // INTERPOLATE
  assign step_product = lookup_step * lookup_position;

  always_ff @(posedge clk) begin
    if (advance) begin
      mantissa <= lookup_base + 13'(step_product[15:7]);
      right_shift <= lookup_shift;
    end
  end

  // SHIFT
  always_ff @(posedge clk) begin
    if (advance) begin
      gain <= {mantissa, 3'b000} >> right_shift;
    end
  end

endmodule

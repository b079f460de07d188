// Two-stage log2 converter from 16-bit linear luma to 12-bit log luma in 4.8 format.
module kwdr_log2 (
  input  logic        clk,
  input  logic [15:0] sample,
  output logic [11:0] luma
);

  // NORMALIZE
  logic [15:0] value;
  logic [15:0] shift8;
  logic [15:0] shift4;
  logic [15:2] shift2;
  logic [14:3] mantissa;
  logic [3:0]  zeros;

  assign value = (sample == 16'd0) ? 16'd1 : sample;

  assign zeros[3] = value[15:8] == 8'd0;
  assign shift8   = zeros[3] ? {value[7:0], 8'd0} : value;
  assign zeros[2] = shift8[15:12] == 4'd0;
  assign shift4   = zeros[2] ? {shift8[11:0], 4'd0} : shift8;
  assign zeros[1] = shift4[15:14] == 2'd0;
  assign shift2   = zeros[1] ? shift4[13:0] : shift4[15:2];
  assign zeros[0] = ~shift2[15];
  assign mantissa = zeros[0] ? shift2[13:2] : shift2[14:3];

  logic [3:0] exponent;
  logic [3:0] index;
  logic [7:0] fraction;

  always_ff @(posedge clk) begin
    exponent <= ~zeros;
    index    <= mantissa[14:11];
    fraction <= mantissa[10:3];
  end

  // INTERPOLATE
  logic [7:0]  table_base;
  logic [4:0]  table_step;
  logic [4:0]  correction;

  always_comb begin
    case (index)
      4'd0:    {table_base, table_step} = {8'd0,   5'd22};
      4'd1:    {table_base, table_step} = {8'd22,  5'd22};
      4'd2:    {table_base, table_step} = {8'd44,  5'd19};
      4'd3:    {table_base, table_step} = {8'd63,  5'd19};
      4'd4:    {table_base, table_step} = {8'd82,  5'd18};
      4'd5:    {table_base, table_step} = {8'd100, 5'd18};
      4'd6:    {table_base, table_step} = {8'd118, 5'd16};
      4'd7:    {table_base, table_step} = {8'd134, 5'd16};
      4'd8:    {table_base, table_step} = {8'd150, 5'd15};
      4'd9:    {table_base, table_step} = {8'd165, 5'd14};
      4'd10:   {table_base, table_step} = {8'd179, 5'd14};
      4'd11:   {table_base, table_step} = {8'd193, 5'd14};
      4'd12:   {table_base, table_step} = {8'd207, 5'd13};
      4'd13:   {table_base, table_step} = {8'd220, 5'd12};
      4'd14:   {table_base, table_step} = {8'd232, 5'd12};
      default: {table_base, table_step} = {8'd244, 5'd12};
    endcase
  end

  assign correction = 5'((13'(table_step) * 13'(fraction)) >> 8);

  // The sum stays below the next table entry because the fraction is at most
  // 255/256, so it never reaches 256 and needs no clamp.
  always_ff @(posedge clk) begin
    luma <= {exponent, table_base + {3'd0, correction}};
  end

endmodule

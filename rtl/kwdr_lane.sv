// Filter lane: edge weight lookup and the two-cycle recursion over two interleaved lines.
module kwdr_lane (
  input  logic             clk,           // gated lane clock
  input  logic [26:0]      bank_data,     // {log luma, base} from the read crossbar, zero in pass 1
  input  logic [11:0]      ibuf_luma,     // zero outside pass 1
  input  logic [3:0]       pass_shift,    // shift of the pass, age LANE_INDEX - 1
  input  logic             line_start,    // first sample of its line, age LANE_WEIGHT - 1
  input  logic [159:0]     weight_table,  // table of the pass at age LANE_WEIGHT, entry i at [10i +: 10]
  output logic [26:0]      write_data     // {log luma, filtered base}
);

  localparam int WIDTH = 25;  // x * 1024 + d * w + 512 lies in [0, 2^25)

  logic [11:0]             luma;
  logic [14:0]             base;
  logic [6:1][11:0]        luma_delay;
  logic [3:1][14:0]        base_delay;
  logic [11:0]             step;
  logic [3:0]              shift;
  logic [11:0]             shifted;
  logic [3:0]              index;
  logic                    first;
  logic [9:0]              weight;
  logic [9:0]              loop_weight;
  logic [11:0][WIDTH-1:0]  offset_rows;
  logic [3:0][WIDTH-1:0]   offset_level;
  logic [WIDTH-1:0]        offset_third;
  logic [WIDTH-1:0]        offset_next;
  logic [WIDTH-1:0]        offset_sum;
  logic [WIDTH-1:0]        offset_carry;
  logic [1:0][WIDTH-1:0]   offset;
  logic [11:0][WIDTH-1:0]  loop_rows;
  logic [3:0][WIDTH-1:0]   loop_level;
  logic [WIDTH-1:0]        loop_third;
  logic [WIDTH-1:0]        loop_next;
  logic [WIDTH-1:0]        loop_sum;
  logic [WIDTH-1:0]        loop_carry;
  logic [1:0][WIDTH-1:0]   stage_rows;
  logic [14:0]             total;
  logic [14:0]             filtered;

  // Three rows to two, returned as {sum, carry}
  function automatic logic [2*WIDTH-1:0] compress(logic [WIDTH-1:0] a, logic [WIDTH-1:0] b, logic [WIDTH-1:0] c);
    logic [WIDTH-2:0] majority;
    majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
    return {a ^ b ^ c, majority, 1'b0};
  endfunction

  // Twelve rows to four in three carry-save levels
  function automatic logic [4*WIDTH-1:0] reduce(logic [11:0][WIDTH-1:0] rows);
    logic [7:0][WIDTH-1:0] first_level;
    logic [5:0][WIDTH-1:0] second_level;
    logic [3:0][WIDTH-1:0] third_level;
    {first_level[0], first_level[1]}  = compress(rows[0], rows[1], rows[2]);
    {first_level[2], first_level[3]}  = compress(rows[3], rows[4], rows[5]);
    {first_level[4], first_level[5]}  = compress(rows[6], rows[7], rows[8]);
    {first_level[6], first_level[7]}  = compress(rows[9], rows[10], rows[11]);
    {second_level[0], second_level[1]} = compress(first_level[0], first_level[1], first_level[2]);
    {second_level[2], second_level[3]} = compress(first_level[3], first_level[4], first_level[5]);
    second_level[4] = first_level[6];
    second_level[5] = first_level[7];
    {third_level[0], third_level[1]} = compress(second_level[0], second_level[1], second_level[2]);
    {third_level[2], third_level[3]} = compress(second_level[3], second_level[4], second_level[5]);
    return third_level;
  endfunction

  // INPUT
  // Only one of the two sources is selected, the other one is zero. Pass 1 starts from the log luma
  // in base format (4.8 to 4.11).
  always_ff @(posedge clk) begin
    luma <= bank_data[26:15] | ibuf_luma;
    base <= bank_data[14:0] | {ibuf_luma, 3'b000};
  end

  always_ff @(posedge clk) begin
    luma_delay <= {luma_delay[5:1], luma};
    base_delay <= {base_delay[2:1], base};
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

  // WEIGHT INDEX
  // Every lane keeps its own copies of the pass shift and the line start, so that neither control
  // is shared across the bank area.
  (* keep *)
  always_ff @(posedge clk) begin
    shift <= pass_shift;
    first <= line_start;
  end

  assign shifted = step >> shift;

  always_ff @(posedge clk) begin
    index <= (|shifted[11:4]) ? 4'hF : shifted[3:0];
  end

  // WEIGHT
  // A zero weight on the first sample of a line gives y = x without a bypass in the loop.
  always_ff @(posedge clk) begin
    if (first) begin
      weight <= '0;
    end else begin
      weight <= weight_table[10*index +: 10];
    end
  end

  // LOOP OFFSET
  // x * 1024 + (y_prev - x) * w equals x * (1024 - w) + y_prev * w, and 1024 - w = ~w + 1. The
  // first term and the rounding constant do not depend on y_prev, so they are summed here, ahead
  // of the loop, into two rows.
  for (genvar i = 0; i < 10; i++) begin : g_offset
    assign offset_rows[i] = {WIDTH{~weight[i]}} & (WIDTH'(base_delay[3]) << i);
  end

  assign offset_rows[10] = WIDTH'(base_delay[3]);
  assign offset_rows[11] = WIDTH'(512);
  assign offset_level    = reduce(offset_rows);

  assign {offset_third, offset_next} = compress(offset_level[0], offset_level[1], offset_level[2]);
  assign {offset_sum, offset_carry}  = compress(offset_third, offset_next, offset_level[3]);

  always_ff @(posedge clk) begin
    offset      <= {offset_carry, offset_sum};
    loop_weight <= weight;
  end

  // RECURSION STAGE A
  // Partial products of y_prev * w and the two offset rows, reduced to two rows in five
  // carry-save levels. y_prev is the result of the same line two cycles earlier.
  for (genvar i = 0; i < 10; i++) begin : g_partial
    assign loop_rows[i] = {WIDTH{loop_weight[i]}} & (WIDTH'(filtered) << i);
  end

  assign loop_rows[10] = offset[0];
  assign loop_rows[11] = offset[1];
  assign loop_level    = reduce(loop_rows);

  assign {loop_third, loop_next} = compress(loop_level[0], loop_level[1], loop_level[2]);
  assign {loop_sum, loop_carry}  = compress(loop_third, loop_next, loop_level[3]);

  always_ff @(posedge clk) begin
    stage_rows <= {loop_carry, loop_sum};
  end

  // RECURSION STAGE B
  // The carry-propagate adder alone. Dropping the low 10 bits floors the sum to y.
  assign total = 15'((stage_rows[0] + stage_rows[1]) >> 10);

  always_ff @(posedge clk) begin
    filtered <= total;
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    write_data <= {luma_delay[6], filtered};
  end

endmodule

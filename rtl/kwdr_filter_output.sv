// Output-buffer write registers for the interior samples of pass 4.
module kwdr_filter_output
  import kwdr_filter_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  slot_t               slot,        // age LANE_OUTPUT
  input  logic [7:0][26:0]    lane_data,   // {log luma, base}
  output logic [3:0]          obuf_wr_en,
  output logic [4*9-1:0]      obuf_wr_addr,
  output logic [4*64-1:0]     obuf_wr_data
);

  logic [5:0] row_offset;
  logic [2:0] column_word;
  logic       interior;
  logic       write;
  logic [8:0] address;

  // In pass 4 the eight lanes stand at row 63 - position and at eight adjacent columns, so each
  // buffer takes one word from two lanes and all four words share one address.
  assign row_offset  = 6'd55 - slot.position;
  assign column_word = {slot.round, slot.upper};
  assign interior    = (slot.position >= 6'd8) & (slot.position <= 6'd55)
                     & (column_word >= 3'd1) & (column_word <= 3'd6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= slot.valid & (slot.pass == 2'd3) & interior;
    end
  end

  always_ff @(posedge clk) begin
    address <= 9'(row_offset) * 9'd6 + 9'(column_word) - 9'd1;
  end

  assign obuf_wr_en   = {4{write}};
  assign obuf_wr_addr = {4{address}};

  // Buffer 2 * (c mod 2) + (c div 4) mod 2 takes pixel c from lane l and c + 2 from lane l + 2
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    localparam int LOW_LANE = 4 * (b % 2) + b / 2;

    logic [26:0] low_pixel;
    logic [26:0] high_pixel;

    always_ff @(posedge clk) begin
      low_pixel  <= lane_data[LOW_LANE];
      high_pixel <= lane_data[LOW_LANE + 2];
    end

    assign obuf_wr_data[64*b +: 64] = {4'b0000, high_pixel[26:15], 1'b0, high_pixel[14:0],
                                       4'b0000, low_pixel[26:15], 1'b0, low_pixel[14:0]};
  end

endmodule

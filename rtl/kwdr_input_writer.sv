// Input-buffer writer: places the four log luma samples of a beat in the four buffers.
module kwdr_input_writer (
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          core_flush,

  // Converted beat
  input  logic          beat_write,
  input  logic          beat_end,
  input  logic          beat_reject,
  input  logic [5:0]    beat_row,
  input  logic [3:0]    beat_word,
  input  logic [4*12-1:0] beat_luma,

  // Input buffers
  output logic [3:0]    ibuf_wr_en,
  output logic [4*9-1:0]  ibuf_wr_addr,
  output logic [4*32-1:0] ibuf_wr_data,
  output logic [4*32-1:0] ibuf_wr_mask,
  output logic          tile_loaded,
  output logic          tile_reject
);

  // MAPPING
  // Rows r and r+8 (r mod 16 < 8) share a word, r in the lower half. The
  // sample of column 4m+j goes to buffer (r+j) mod 4, so buffer b takes
  // sample (b-r) mod 4.
  logic [8:0]  address;
  logic [31:0] mask;

  assign address = {beat_row[5:4], beat_row[2:0], beat_word};
  assign mask    = beat_row[3] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  logic [4*32-1:0] data_next;

  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic [1:0]  sample_index;
    logic [11:0] luma;

    assign sample_index = 2'(b) - beat_row[1:0];
    assign luma         = beat_luma[sample_index*12 +: 12];
    assign data_next[b*32 +: 32] = {4'd0, luma, 4'd0, luma};
  end

  // WRITE PORT
  logic end_pending;
  logic reject_pending;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ibuf_wr_en     <= '0;
      end_pending    <= 1'b0;
      reject_pending <= 1'b0;
      tile_loaded    <= 1'b0;
      tile_reject    <= 1'b0;
    end else begin
      ibuf_wr_en     <= {4{beat_write & ~core_flush}};
      end_pending    <= beat_end & ~core_flush;
      reject_pending <= beat_reject;
      tile_loaded    <= end_pending & ~core_flush;
      tile_reject    <= end_pending & reject_pending & ~core_flush;
    end
  end

  always_ff @(posedge clk) begin
    ibuf_wr_addr <= {4{address}};
    ibuf_wr_data <= data_next;
    ibuf_wr_mask <= {4{mask}};
  end

endmodule

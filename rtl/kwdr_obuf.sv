// Output buffers, written by pass 4 and read by the drain paths.
module kwdr_obuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         owned,        // drain holds all four buffers
  input  logic [3:0]   wr_en,
  input  logic [35:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [3:0]   rd_en,
  input  logic [8:0]   rd_addr,
  output logic [255:0] rd_data
);

  // BUFFERS
  // The port follows ownership alone, so a write request that arrives while the drain owns the
  // buffers never reaches a macro.
  for (genvar b = 0; b < 4; b++) begin : g_buffer
    logic       enable;
    logic [8:0] address;

    assign enable = owned ? rd_en[b] : wr_en[b];
    assign address = owned ? rd_addr : wr_addr[9*b +: 9];

    kwdr_sram_1p_512x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .en        (enable),
      .we        (~owned),
      .addr      (address),
      .wdata     (wr_data[64*b +: 64]),
      .wmask     ({64{1'b1}}),
      .rdata     (rd_data[64*b +: 64])
    );
  end

  // OWNERSHIP CHECKS
  always @(posedge clk) begin
    if (owned) begin
      assert (wr_en == 4'd0);
    end
    if (rd_en != 4'd0) begin
      assert (owned);
      assert ((rd_en & wr_en) == 4'd0);
    end
  end

endmodule

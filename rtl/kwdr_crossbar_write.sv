// Write crossbar: bank b takes lane (b - rotation) mod 8.
module kwdr_crossbar_write #(
  parameter int LANES = 8,
  parameter int WIDTH = 27
) (
  input  logic [$clog2(LANES)-1:0]  rotation,
  input  logic [LANES*WIDTH-1:0]    lane_data,
  output logic [LANES*WIDTH-1:0]    bank_data
);

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [$clog2(LANES)-1:0] source;

    assign source                       = $clog2(LANES)'(b) - rotation;
    assign bank_data[WIDTH*b +: WIDTH]  = lane_data[WIDTH*source +: WIDTH];
  end

endmodule

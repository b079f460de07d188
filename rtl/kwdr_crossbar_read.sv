// Read crossbar: lane l takes bank (l + rotation) mod 8.
module kwdr_crossbar_read #(
  parameter int LANES = 8,
  parameter int WIDTH = 27
) (
  input  logic [$clog2(LANES)-1:0]  rotation,
  input  logic [LANES*WIDTH-1:0]    bank_data,
  output logic [LANES*WIDTH-1:0]    lane_data
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [$clog2(LANES)-1:0] source;

    assign source                       = $clog2(LANES)'(l) + rotation;
    assign lane_data[WIDTH*l +: WIDTH]  = bank_data[WIDTH*source +: WIDTH];
  end

endmodule

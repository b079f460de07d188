// Read crossbar: lane l takes bank (l + rotation) mod 8.
module kwdr_crossbar_read #(
  parameter int LANES = 8,
  parameter int WIDTH = 27
) (
  input  logic                      clk,
  input  logic [$clog2(LANES)-1:0]  rotation,   // one cycle ahead of the data
  input  logic                      enable,     // the lanes take bank data, one cycle ahead
  input  logic [LANES*WIDTH-1:0]    bank_data,
  output logic [LANES*WIDTH-1:0]    lane_data   // zero while not enabled
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [LANES-1:0] select;  // one-hot bank
    logic [WIDTH-1:0] picked;

    // LANE SELECT
    // Every lane slice registers its own decoded select. Slices hold equal bits for other
    // rotations, so keep stops synthesis from merging them back into one shared set.
    (* keep *)
    always_ff @(posedge clk) begin
      for (int b = 0; b < LANES; b++) begin
        select[b] <= enable & ($clog2(LANES)'(b) == $clog2(LANES)'(l) + rotation);
      end
    end

    always_comb begin
      picked = '0;
      for (int b = 0; b < LANES; b++) begin
        picked |= {WIDTH{select[b]}} & bank_data[WIDTH*b +: WIDTH];
      end
    end

    assign lane_data[WIDTH*l +: WIDTH] = picked;
  end

endmodule

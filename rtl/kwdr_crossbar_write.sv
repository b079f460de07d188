// Write crossbar: bank b takes lane (b - rotation) mod 8.
module kwdr_crossbar_write #(
  parameter int LANES = 8,
  parameter int WIDTH = 27
) (
  input  logic                      clk,
  input  logic [$clog2(LANES)-1:0]  rotation,   // one cycle ahead of the data
  input  logic [LANES*WIDTH-1:0]    lane_data,
  output logic [LANES*WIDTH-1:0]    bank_data
);

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [LANES-1:0] select;  // one-hot lane
    logic [WIDTH-1:0] picked;

    // BANK SELECT
    // Every bank slice registers its own decoded select, kept apart from the equal bits of the
    // other slices.
    (* keep *)
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        select[l] <= $clog2(LANES)'(l) == $clog2(LANES)'(b) - rotation;
      end
    end

    always_comb begin
      picked = '0;
      for (int l = 0; l < LANES; l++) begin
        picked |= {WIDTH{select[l]}} & lane_data[WIDTH*l +: WIDTH];
      end
    end

    assign bank_data[WIDTH*b +: WIDTH] = picked;
  end

endmodule

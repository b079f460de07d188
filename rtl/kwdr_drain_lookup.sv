// Knot and noise-threshold lookup shared by the two drain paths.
module kwdr_drain_lookup (
  input  logic         clk,
  input  logic [494:0] cfg_knot,
  input  logic [191:0] cfg_noise,
  input  logic [63:0]  segment,          // one-hot of s, 32 bits per path
  input  logic [15:0]  noise_select,     // one-hot of j[3] and j[1:0], 8 bits per path
  input  logic [1:0]   noise_half,       // j[2] per path
  output logic [29:0]  knot_low,         // K[s], 15 bits per path
  output logic [29:0]  knot_high,        // K[s + 1]
  output logic [23:0]  noise_threshold   // N[j], 12 bits per path
);

  logic [14:0] knot [33];
  logic [11:0] noise [16];

  logic [14:0] low_next [2];
  logic [14:0] high_next [2];
  logic [11:0] noise_group [2][4];       // N[4g + j[1:0]] if g[1] equals j[3], else 0
  logic [11:0] noise_next [2];

  // TABLES
  for (genvar k = 0; k < 33; k++) begin : g_knot
    assign knot[k] = cfg_knot[15*k +: 15];
  end

  for (genvar j = 0; j < 16; j++) begin : g_noise
    assign noise[j] = cfg_noise[12*j +: 12];
  end

  // READ PORTS
  // The selects come as one-hot over the long wire from the channels, so no decoder follows
  // that wire and each bit drives only one knot pair or two thresholds.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      low_next[p] = '0;
      high_next[p] = '0;
      for (int k = 0; k < 32; k++) begin
        low_next[p] = low_next[p] | ({15{segment[32*p+k]}} & knot[k]);
        high_next[p] = high_next[p] | ({15{segment[32*p+k]}} & knot[k+1]);
      end

      for (int g = 0; g < 4; g++) begin
        noise_group[p][g] = '0;
        for (int m = 0; m < 4; m++) begin
          noise_group[p][g] = noise_group[p][g]
                            | ({12{noise_select[8*p+4*(g/2)+m]}} & noise[4*g+m]);
        end
      end
      noise_next[p] = noise_half[p] ? noise_group[p][1] | noise_group[p][3]
                                    : noise_group[p][0] | noise_group[p][2];
    end
  end

  // REPLY REGISTERS
  // These take the free clock and need no gate. A path's clock runs on every edge while it
  // holds a pixel, so a valid entry is loaded and read on the same edges as on the path clock.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      knot_low[15*p +: 15] <= low_next[p];
      knot_high[15*p +: 15] <= high_next[p];
      noise_threshold[12*p +: 12] <= noise_next[p];
    end
  end

endmodule

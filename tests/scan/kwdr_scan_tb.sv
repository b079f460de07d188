`timescale 1ns / 1ps

module kwdr_scan_tb;

  // LIMITS
  localparam int CHAINS = 8;
  localparam int LONGEST = 8192;              // longest chain the bench can hold
  localparam int CHECKED = 64;                // pattern bits compared at each scan output
  localparam real HALF_PERIOD = 10.0;         // 50 MHz shift clock

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_aclk = 1'b0;
  logic        s_axis_aresetn = 1'b1;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kwdr dut (.*);

  // CHAINS
  int length [CHAINS];
  logic pattern [CHAINS][LONGEST + CHECKED];
  int mismatches [CHAINS];
  int cycles = 0;

  initial begin
    int seed;
    int given;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      length[chain] = given;
      if (length[chain] < 1 || length[chain] > LONGEST) $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
      cycles = (length[chain] + CHECKED > cycles) ? length[chain] + CHECKED : cycles;
      mismatches[chain] = 0;
      seed = 17 + chain;
      for (int bit_index = 0; bit_index < LONGEST + CHECKED; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
  end

  // SHIFT
  // Both clocks pulse together. Scan inputs change on the falling edge, scan outputs are
  // compared just after the rising edge: after edge n the chain's last flop holds bit n - length.
  initial begin
    #1.0;
    $display("scan shift test of kwdr, %0d cycles", cycles);
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][edge_count - 1];
      #(HALF_PERIOD);
      clk = 1'b1;
      s_axis_aclk = 1'b1;
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = edge_count - length[chain];
        if (offset >= 0 && offset < CHECKED && scan_out[chain] !== pattern[chain][offset]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("chain %0d mismatch after %0d shifts: scan_out %b, expected %b", chain, edge_count,
              scan_out[chain], pattern[chain][offset]);
          end
        end
      end
      #(HALF_PERIOD - 1.0);
      clk = 1'b0;
      s_axis_aclk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %5d mismatches %0d", chain, length[chain], mismatches[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) $fatal(1, "chain %0d does not shift", chain);
    end
    $display("PASS every chain shifts its pattern through");
    $finish;
  end

endmodule

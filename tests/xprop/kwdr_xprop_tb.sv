`timescale 1ns / 1ps

module kwdr_xprop_tb;

  // LIMITS
  localparam int RESET_CYCLES = 16;           // bus cycles with both resets asserted
  localparam int READY_LIMIT = 200;           // bus cycles from release to s_axis_tready
  localparam int TILE_BEATS = 1024;
  localparam int OUTPUT_BEATS = 1152;
  localparam int RUN_LIMIT = 12000;           // core cycles from release to the last output beat
  localparam logic [63:0] SAMPLES = 64'h0400_1000_4000_0100;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        s_axis_aclk = 1'b0;
  logic        s_axis_aresetn = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  kwdr dut (.*);

  always #4.237 clk = ~clk;
  always #5.0 s_axis_aclk = ~s_axis_aclk;

  // UNKNOWN CONTROL OUTPUTS
  // Every flop starts at X. Outputs are sampled midway between edges from the end of reset on.
  logic checking = 1'b0;
  int unknowns = 0;

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("%t unknown %s = %b", $time, name, value);
    end
  endtask

  always @(negedge s_axis_aclk) begin
    if (checking) report_unknown("s_axis_tready", s_axis_tready);
  end

  always @(negedge clk) begin
    if (checking) begin
      report_unknown("m_axis_tvalid", m_axis_tvalid);
      report_unknown("m_axis_tlast", m_axis_tlast);
    end
  end

  // OUTPUT STREAM
  int output_beats = 0;
  int packets = 0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats++;
      if (m_axis_tlast === 1'b1) packets++;
    end
  end

  // STIMULUS
  int waited;

  initial begin
    $display("four-state reset test of kwdr");

    repeat (RESET_CYCLES) @(posedge s_axis_aclk);
    #1.0;
    checking = 1'b1;
    rst_n = 1'b1;
    s_axis_aresetn = 1'b1;

    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge s_axis_aclk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      $fatal(1, "s_axis_tready not high %0d bus cycles after reset", READY_LIMIT);
    end

    // One tile of constant samples, so that every control path leaves its reset state
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      #1.0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata = SAMPLES;
      s_axis_tlast = (beat == TILE_BEATS - 1);
      @(posedge s_axis_aclk);
      while (s_axis_tready !== 1'b1) @(posedge s_axis_aclk);
    end
    #1.0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    waited = 0;
    while (packets == 0 && waited < RUN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (100) @(posedge clk);

    $display("output beats %0d, packets %0d, unknown control samples %0d", output_beats, packets, unknowns);
    if (unknowns != 0) $fatal(1, "control outputs unknown after reset");
    if (packets != 1 || output_beats != OUTPUT_BEATS) $fatal(1, "expected one packet of %0d beats", OUTPUT_BEATS);
    $display("PASS no unknown control output after reset");
    $finish;
  end

endmodule

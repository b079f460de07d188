// Input buffers: the writer's port, the pass-1 reads and their alignment to the lanes.
module kwdr_ibuf
  import kwdr_filter_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   ibuf_free,
  input  logic [3:0]             ibuf_wr_en,
  input  logic [4*9-1:0]         ibuf_wr_addr,
  input  logic [4*32-1:0]        ibuf_wr_data,
  input  logic [4*32-1:0]        ibuf_wr_mask,
  input  slot_t                  read_slot,       // age IBUF_READ
  input  logic                   capture_valid,   // pass-1 slot at age IBUF_CAPTURE
  input  logic                   capture_upper,
  input  logic                   select_enable,   // pass-1 slot at age LANE_INPUT - 1
  input  logic [1:0]             select_column,
  input  logic                   select_upper,
  output logic [LANES-1:0][11:0] lane_luma        // zero outside pass 1
);

  localparam int BUFFERS = 4;

  logic        read_enable;
  logic        capture_first;
  logic        capture_second;
  logic [23:0] first_word [BUFFERS];   // lanes 0 to 3, read one cycle early
  logic [11:0] first_upper [BUFFERS];  // their row 16k+l+8, held one cycle longer
  logic [23:0] second_word [BUFFERS];  // lanes 4 to 7

  // READ ENABLE
  // Slots with upper = 0 read for lanes 0 to 3 and those with upper = 1 for lanes 4 to 7, so that
  // each buffer serves one lane a cycle. The word holds both rows of the lane.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_slot.valid & (read_slot.pass == 2'd0);
    end
  end

  assign capture_first  = capture_valid & ~capture_upper;
  assign capture_second = capture_valid & capture_upper;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    logic [8:0]  read_address;
    logic        macro_enable;
    logic [8:0]  macro_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] read_data;     // log luma in [27:16] and [11:0], the other bits are written 0
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      read_address <= {read_slot.round, read_slot.upper, 2'(b) - read_slot.position[1:0], read_slot.position[5:2]};
    end

    // MACRO
    // The writer owns every pin while ibuf_free is high, the pass-1 reads otherwise.
    assign macro_enable  = ibuf_free ? ibuf_wr_en[b] : read_enable;
    assign macro_address = ibuf_free ? ibuf_wr_addr[9*b +: 9] : read_address;

    kwdr_sram_1p_512x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .en        (macro_enable),
      .we        (ibuf_free),
      .addr      (macro_address),
      .wdata     (ibuf_wr_data[32*b +: 32]),
      .wmask     (ibuf_wr_mask[32*b +: 32]),
      .rdata     (read_data)
    );

    // LANE ALIGNMENT
    always_ff @(posedge clk) begin
      if (capture_first) begin
        first_word[b] <= {read_data[27:16], read_data[11:0]};
      end
      if (capture_second) begin
        second_word[b] <= {read_data[27:16], read_data[11:0]};
        first_upper[b] <= first_word[b][23:12];
      end
    end
  end

  // LANE SELECT
  // Lane l takes buffer (l + column) mod 4. Every lane registers its own decoded select one cycle
  // ahead, and keep stops synthesis from merging the equal bits of different lanes.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2*BUFFERS-1:0]        select;      // one-hot {buffer, upper}
    logic [2*BUFFERS-1:0][11:0]  candidate;
    logic [11:0]                 picked;

    (* keep *)
    always_ff @(posedge clk) begin
      for (int b = 0; b < BUFFERS; b++) begin
        select[2*b]   <= select_enable & ~select_upper & (2'(b) == 2'(l) + select_column);
        select[2*b+1] <= select_enable & select_upper & (2'(b) == 2'(l) + select_column);
      end
    end

    for (genvar b = 0; b < BUFFERS; b++) begin : g_candidate
      if (l < BUFFERS) begin : g_first
        assign candidate[2*b]   = first_word[b][11:0];
        assign candidate[2*b+1] = first_upper[b];
      end else begin : g_second
        assign candidate[2*b]   = second_word[b][11:0];
        assign candidate[2*b+1] = second_word[b][23:12];
      end
    end

    always_comb begin
      picked = '0;
      for (int c = 0; c < 2*BUFFERS; c++) begin
        picked |= {12{select[c]}} & candidate[c];
      end
    end

    assign lane_luma[l] = picked;
  end

  // OWNERSHIP CHECKS
  always @(posedge clk) begin
    if (|ibuf_wr_en) begin
      assert (ibuf_free);
    end
    if (read_enable) begin
      assert (!ibuf_free);
    end
  end

endmodule

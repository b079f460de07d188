// Output queue of the drain, a register FIFO whose head register drives the output stream.
module kwdr_skid #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16                // a power of two
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             returned      // an entry left the storage one cycle before
);

  localparam int POINTER = $clog2(DEPTH);

  // Each entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [POINTER:0] write_pointer;
  logic [POINTER:0] read_pointer;
  logic [DEPTH-1:0] read_select;        // one-hot copy of read_pointer for the head mux
  logic [WIDTH-1:0] head_next;
  logic             stored;
  logic             head_load;
  logic             take;

  // The queue has no ready output. The issue stage upstream counts credits, so in_valid is
  // never raised into a full storage, and out_ready reaches only the head and read side.
  assign stored = write_pointer != read_pointer;
  assign head_load = out_ready | ~out_valid;
  assign take = head_load & stored;

  always_comb begin
    head_next = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head_next = head_next | ({WIDTH{read_select[e]}} & entry[e]);
    end
  end

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Each entry is clocked only in the cycle that writes it, so its gate is its write enable
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = in_valid & (write_pointer[POINTER-1:0] == POINTER'(e));

    kwdr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[e] <= in_data;
    end
  end

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      out_valid <= 1'b0;
      out_data <= '0;
      returned <= 1'b0;
    end else begin
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        out_data <= head_next;
      end
      if (head_load) begin
        out_valid <= stored;
      end
      returned <= take;
    end
  end

  // OVERFLOW CHECK
  always @(posedge clk) begin
    if (in_valid) begin
      assert ((write_pointer ^ read_pointer) != {1'b1, {POINTER{1'b0}}});
    end
  end

endmodule

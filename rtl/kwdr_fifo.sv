// Asynchronous FIFO of 16 stream beats from the bus clock to the core clock.
module kwdr_fifo (
  // Bus side
  input  logic        s_axis_aclk,
  input  logic        bus_rst_n,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        bus_run,
  input  logic        bus_run_next,
  input  logic        bus_pointer_clear,
  output logic        bus_pointers_zero,
  input  logic        test_mode,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_pin_rst_n,
  input  logic        core_read_enable,
  input  logic        core_flush,
  input  logic        bus_flush_seen,
  output logic        core_write_pointer_zero,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_user,
  output logic        head_last,
  input  logic        head_take
);

  localparam int DEPTH = 16;
  localparam int WORD = 66;

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // Each entry is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][WORD-1:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [4:0]      write_binary;
  logic [4:0]      write_gray;
  logic [4:0]      read_binary;
  logic [4:0]      read_gray;

  // BUS SIDE: PORT REGISTERS
  logic        tready;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_user;
  logic        in_last;

  always_ff @(posedge s_axis_aclk) begin
    in_data <= s_axis_tdata;
    in_user <= s_axis_tuser;
    in_last <= s_axis_tlast;
  end

  assign s_axis_tready = tready;

  // BUS SIDE: PACKET TRACKING
  // After a core reset that cut a packet, the rest of it up to its tlast is
  // accepted and dropped here, so the core never sees a packet tail.
  logic in_packet;
  logic in_packet_next;
  logic discard;
  logic discard_next;
  logic write_now;
  logic written;

  assign in_packet_next = in_valid ? ~in_last : in_packet;
  assign discard_next   = bus_run ? discard & ~(in_valid & in_last) : in_packet_next;
  assign write_now      = in_valid & bus_run & ~discard;

  // BUS SIDE: POINTERS
  // The Gray pointer follows the binary one a cycle later, counting only
  // completed writes, and never changes by more than one bit. A bus reset that
  // cuts a write therefore can't publish a half-written entry.
  logic [4:0] read_gray_seen;
  logic [4:0] occupancy;
  logic       space_ok;

  kwdr_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk   (s_axis_aclk),
    .rst_n (bus_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign occupancy = write_binary - to_binary(read_gray_seen);
  assign space_ok  = ({1'b0, occupancy} + {5'd0, write_now} + {5'd0, tready}) <= 6'd15;

  always_ff @(posedge s_axis_aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      tready    <= 1'b0;
      in_valid  <= 1'b0;
      in_packet <= 1'b0;
      discard   <= 1'b0;
      written   <= 1'b0;
    end else begin
      tready    <= bus_run_next & space_ok;
      in_valid  <= s_axis_tvalid & tready;
      in_packet <= in_packet_next;
      discard   <= discard_next;
      written   <= write_now;
    end
  end

  always_ff @(posedge s_axis_aclk) begin
    if (bus_pointer_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      if (write_now) begin
        write_binary <= write_binary + 5'd1;
      end
      if (written) begin
        write_gray <= to_gray(to_binary(write_gray) + 5'd1);
      end
    end
  end

  // BUS SIDE: ENTRIES
  // Each entry is clocked only in the cycle that writes it, so its gate is its write enable.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;
    logic entry_clock;

    assign entry_write = write_now & (write_binary[3:0] == 4'(e));

    kwdr_clock_gate u_clock_gate (
      .clk         (s_axis_aclk),
      .enable      (entry_write),
      .test_enable (test_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[e] <= {in_last, in_user, in_data};
    end
  end

  assign bus_pointers_zero = (write_binary == 5'd0) & (write_gray == 5'd0) & (read_gray_seen == 5'd0);

  // CORE SIDE: POINTERS
  logic [4:0] write_gray_seen;
  logic       empty;
  logic       pop;

  kwdr_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (core_pin_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign pop   = core_read_enable & ~empty & (~head_valid | head_take);

  always_ff @(posedge clk) begin
    if (core_flush) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 5'd1;
      read_gray   <= to_gray(read_binary + 5'd1);
    end
  end

  assign core_write_pointer_zero = write_gray_seen == 5'd0;

  // CORE SIDE: HEAD REGISTER
  logic [WORD-1:0] head_word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
    end else if (core_flush) begin
      head_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      head_word <= entry[read_binary[3:0]];
    end
  end

  assign head_last = head_word[65];
  assign head_user = head_word[64];
  assign head_data = head_word[63:0];

  // CHECKS
  always @(posedge clk) begin
    assert ((pop && bus_flush_seen) !== 1'b1);
    assert ((pop && core_flush) !== 1'b1);
  end

  always @(posedge s_axis_aclk) begin
    assert ((write_now && bus_pointer_clear) !== 1'b1);
  end

endmodule

// Resets of the core and bus domains and the flush handshake of the input FIFO.
module kwdr_reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axis_aclk,
  input  logic s_axis_aresetn,
  input  logic test_mode,

  // FIFO status
  input  logic bus_pointers_zero,        // s_axis_aclk
  input  logic core_write_pointer_zero,  // clk

  // Core domain
  output logic core_rst_n,
  output logic core_pin_rst_n,
  output logic core_out_enable,
  output logic core_read_enable,
  output logic core_flush,
  output logic bus_flush_seen,

  // Bus domain
  output logic bus_rst_n,
  output logic bus_run,
  output logic bus_run_next,
  output logic bus_pointer_clear
);

  // RESET SYNCHRONIZERS
  kwdr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_pin_rst_n)
  );

  kwdr_reset_sync u_bus_reset_sync (
    .clk       (s_axis_aclk),
    .rst_n_in  (s_axis_aresetn),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n)
  );

  // HANDSHAKE CROSSINGS
  // These synchronizers have no reset. A forced value during either reset
  // would look like a fresh handshake edge and let one side resume early.
  logic reset_request;
  logic core_stopped;
  logic bus_flush;
  logic bus_halt;
  logic request_seen;
  logic stopped_seen;
  logic bus_halt_seen;

  kwdr_sync u_request_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (reset_request),
    .q     (request_seen)
  );

  kwdr_sync u_stopped_sync (
    .clk   (s_axis_aclk),
    .rst_n (1'b1),
    .d     (core_stopped),
    .q     (stopped_seen)
  );

  kwdr_sync u_flush_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bus_flush),
    .q     (bus_flush_seen)
  );

  kwdr_sync u_halt_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bus_halt),
    .q     (bus_halt_seen)
  );

  // CORE RESET SEQUENCE
  // The request is held from rst_n falling until the core has been in reset.
  // core_rst_n is asserted only once the bus side reports that it has halted,
  // so this register has no reset of its own.
  logic core_release;
  logic out_enable;

  always_ff @(posedge clk or negedge core_pin_rst_n) begin
    if (!core_pin_rst_n) begin
      reset_request <= 1'b1;
      out_enable    <= 1'b0;
    end else begin
      reset_request <= reset_request & core_release;
      out_enable    <= core_release & ~reset_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_request && bus_halt_seen) begin
      core_release <= 1'b0;
    end else if (!reset_request) begin
      core_release <= 1'b1;
    end
  end

  assign core_rst_n      = test_mode ? core_pin_rst_n : core_release;
  assign core_out_enable = out_enable;

  // CORE SIDE OF THE FLUSH
  logic core_resume;

  assign core_resume = ~bus_flush_seen & ~bus_halt_seen & ~reset_request & core_release & core_write_pointer_zero;

  always_ff @(posedge clk or negedge core_pin_rst_n) begin
    if (!core_pin_rst_n) begin
      core_stopped <= 1'b1;
    end else if (bus_flush_seen) begin
      core_stopped <= 1'b1;
    end else if (core_resume) begin
      core_stopped <= 1'b0;
    end
  end

  assign core_flush       = core_stopped;
  assign core_read_enable = ~core_stopped & ~bus_flush_seen & ~bus_halt_seen;

  // BUS SIDE OF THE FLUSH
  // States: run, pending (after a bus reset), stop (flush raised), clear
  // (flush raised, pointers cleared) and wait (flush dropped, core resuming).
  // The flush is raised only while the core runs or is held by its own
  // request, so a stopped core can never answer an older flush.
  logic bus_pending;
  logic bus_clear;
  logic pending_next;
  logic flush_next;
  logic clear_next;
  logic bus_stop;
  logic bus_wait;

  assign bus_stop = bus_flush & ~bus_clear;
  assign bus_wait = ~bus_run & ~bus_pending & ~bus_flush;

  always_comb begin
    bus_run_next = bus_run;
    pending_next = bus_pending;
    flush_next   = bus_flush;
    clear_next   = bus_clear;

    if (bus_run) begin
      if (request_seen) begin
        bus_run_next = 1'b0;
        flush_next   = 1'b1;
      end
    end

    if (bus_pending) begin
      if (!stopped_seen || request_seen) begin
        pending_next = 1'b0;
        flush_next   = 1'b1;
      end
    end

    if (bus_stop) begin
      if (stopped_seen) begin
        clear_next = 1'b1;
      end
    end

    if (bus_clear) begin
      if (!request_seen && bus_pointers_zero) begin
        flush_next = 1'b0;
        clear_next = 1'b0;
      end
    end

    if (bus_wait) begin
      if (request_seen) begin
        flush_next = 1'b1;
      end else if (!stopped_seen) begin
        bus_run_next = 1'b1;
      end
    end
  end

  always_ff @(posedge s_axis_aclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_run     <= 1'b0;
      bus_pending <= 1'b1;
      bus_flush   <= 1'b0;
      bus_clear   <= 1'b0;
      bus_halt    <= 1'b1;
    end else begin
      bus_run     <= bus_run_next;
      bus_pending <= pending_next;
      bus_flush   <= flush_next;
      bus_clear   <= clear_next;
      bus_halt    <= request_seen;
    end
  end

  assign bus_pointer_clear = ~bus_run & stopped_seen;

endmodule

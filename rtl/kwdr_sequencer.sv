// Tile schedule, buffer ownership handshakes and the lane clock enable.
module kwdr_sequencer
  import kwdr_filter_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   tile_loaded,
  input  logic                   tile_reject,
  input  logic                   obuf_free,
  output logic                   ibuf_free,
  output logic                   tile_done,
  output logic                   tile_done_reject,
  output logic                   filter_idle,
  output logic                   lane_enable,
  output slot_t [SLOT_DEPTH:0]   slot
);

  slot_t       current;
  slot_t [SLOT_DEPTH:1] delayed;
  logic [8:0]  count;           // {round, position, upper}
  logic [1:0]  next_pass;
  logic        next_ready;
  logic        pass_ends;
  logic        pass_starts;
  logic        tile_starts;
  logic        output_starts;
  logic        tile_ready;      // a loaded tile waits for pass 1
  logic        loaded_reject;
  logic        active_reject;
  logic        output_reject;
  logic        output_owned;    // pass 4 writes the output buffers until tile_done
  logic        last_ibuf_read;
  logic        last_output_write;
  logic        in_flight;
  logic [SLOT_DEPTH:1] valid_by_age;
  logic        lanes_busy;

  assign count = {current.round, current.position, current.upper};

  // PASS ORDER
  // While stopped, current.pass holds the pass that waits: 0 for a tile, 3 for the output buffers.
  assign next_pass     = current.valid ? current.pass + 2'd1 : current.pass;
  assign next_ready    = (next_pass == 2'd0) ? tile_ready : (next_pass == 2'd3) ? obuf_free : 1'b1;
  assign pass_ends     = current.valid & (count == 9'h1FF);
  assign pass_starts   = (pass_ends | ~current.valid) & next_ready;
  assign tile_starts   = pass_starts & (next_pass == 2'd0);
  assign output_starts = pass_starts & (next_pass == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
    end else if (pass_starts) begin
      current.valid    <= 1'b1;
      current.pass     <= next_pass;
      current.round    <= '0;
      current.position <= '0;
      current.upper    <= 1'b0;
    end else if (pass_ends) begin
      current.valid    <= 1'b0;
      current.pass     <= next_pass;
    end else if (current.valid) begin
      {current.round, current.position, current.upper} <= count + 9'd1;
    end
  end

  // SLOT DELAY LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed <= '0;
    end else begin
      delayed <= slot[SLOT_DEPTH-1:0];
    end
  end

  assign slot = {delayed, current};

  // TILE OWNERSHIP
  // The group-1 read of the last pass-1 slot is issued while that slot is one cycle old.
  assign last_ibuf_read = slot[IBUF_READ+1].valid & (slot[IBUF_READ+1].pass == 2'd0)
                        & ({slot[IBUF_READ+1].round, slot[IBUF_READ+1].position, slot[IBUF_READ+1].upper} == 9'h1FF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ibuf_free <= 1'b1;
    end else if (tile_loaded) begin
      ibuf_free <= 1'b0;
    end else if (last_ibuf_read) begin
      ibuf_free <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ready    <= 1'b0;
      loaded_reject <= 1'b0;
    end else if (tile_loaded) begin
      tile_ready    <= 1'b1;
      loaded_reject <= tile_reject;
    end else if (tile_starts) begin
      tile_ready    <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_reject <= 1'b0;
    end else if (tile_starts) begin
      active_reject <= loaded_reject;
    end
  end

  // OUTPUT HANDOVER
  // Row 8 of columns 48 to 55 is the last interior sample that pass 4 reaches.
  assign last_output_write = slot[LANE_OUTPUT+1].valid & (slot[LANE_OUTPUT+1].pass == 2'd3)
                           & (slot[LANE_OUTPUT+1].round == 2'd3) & (slot[LANE_OUTPUT+1].position == 6'd55)
                           & ~slot[LANE_OUTPUT+1].upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_owned     <= 1'b0;
      output_reject    <= 1'b0;
      tile_done        <= 1'b0;
      tile_done_reject <= 1'b0;
    end else begin
      tile_done        <= last_output_write;
      tile_done_reject <= last_output_write & output_reject;
      if (output_starts) begin
        output_owned  <= 1'b1;
        output_reject <= active_reject;
      end else if (tile_done) begin
        output_owned  <= 1'b0;
      end
    end
  end

  // IDLE AND LANE CLOCK
  for (genvar age = 1; age <= SLOT_DEPTH; age++) begin : g_age
    assign valid_by_age[age] = slot[age].valid;
  end

  assign in_flight  = |valid_by_age[SLOT_DEPTH:1];
  assign lanes_busy = |valid_by_age[ENABLE_LAST:ENABLE_FIRST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_idle <= 1'b1;
      lane_enable <= 1'b0;
    end else begin
      filter_idle <= ~current.valid & (current.pass == 2'd0) & ~in_flight & ~output_owned;
      lane_enable <= lanes_busy;
    end
  end

  // ORDER CHECKS
  // A pass may read a sample only after the pass before has written it. Both passes follow the
  // fixed schedule, so the check compares the time since the previous pass started with the slot
  // in which that pass wrote the latest of the eight samples read now. The write lands
  // LANE_OUTPUT + 1 cycles after its slot and the read is issued BANK_READ + 1 cycles after its own,
  // so the read must come at least LANE_OUTPUT - BANK_READ + 1 slots later.
  localparam logic [10:0] WRITE_MARGIN = 11'(LANE_OUTPUT - BANK_READ + 1);

  logic [9:0]  since_start;
  logic [9:0]  start_distance;
  logic [8:0]  written_slot;
  logic [10:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start    <= '0;
      start_distance <= '0;
    end else if (pass_starts) begin
      since_start    <= '0;
      start_distance <= (since_start == 10'h3FF) ? since_start : since_start + 10'd1;
    end else if (since_start != 10'h3FF) begin
      since_start    <= since_start + 10'd1;
    end
  end

  assign written_slot = (current.pass == 2'd2)
                      ? {current.position[5:4], ~current.round, ~current.upper, 3'b111, current.position[3]}
                      : {current.round, ~current.position, current.upper};
  assign read_age     = {1'b0, start_distance} + {2'b00, count};

  always @(posedge clk) begin
    if (current.valid && (current.pass != 2'd0)) begin
      assert (read_age >= {2'b00, written_slot} + WRITE_MARGIN);
    end
    if (tile_loaded) begin
      assert (ibuf_free && !tile_ready);
    end
    if (output_starts) begin
      assert (!output_owned);
    end
  end

endmodule

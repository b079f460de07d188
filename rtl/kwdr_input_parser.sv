// Packet parser at the FIFO head: framing, configuration writes and tile beats.
module kwdr_input_parser (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_flush,

  // FIFO head
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_user,
  input  logic        head_last,
  output logic        head_take,

  // Core status
  input  logic        ibuf_free,
  input  logic        core_idle,
  input  logic        tile_loaded,

  // Configuration write
  output logic        cfg_wr_en,
  output logic [15:0] cfg_wr_addr,
  output logic [31:0] cfg_wr_data,

  // Tile beat
  output logic        beat_write,
  output logic        beat_end,
  output logic        beat_reject,
  output logic [5:0]  beat_row,
  output logic [3:0]  beat_word,
  output logic [63:0] beat_data
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  typedef enum logic [1:0] {
    BOUNDARY,
    TILE,
    CONFIG,
    DISCARD
  } packet_state_t;

  packet_state_t state;
  packet_state_t state_next;
  logic [9:0]    beat_count;

  // TILE OWNERSHIP
  // A tile is open from its first beat until tile_loaded, then handed over
  // until the core's busy state has reached core_idle_seen. Neither a new tile
  // nor a configuration packet may start in between.
  logic core_idle_seen;                  // core_idle one cycle late
  logic tile_open;
  logic handover;
  logic tile_start_ok;
  logic config_start_ok;

  assign tile_start_ok   = ibuf_free & ~tile_open & ~handover;
  assign config_start_ok = core_idle_seen & ~tile_open & ~handover;

  // core_idle is an AND of registers spread over the core, so it is registered here once
  // and the FIFO pop starts from a local register.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_idle_seen <= 1'b0;
    end else begin
      core_idle_seen <= core_idle;
    end
  end

  // TAKE
  always_comb begin
    head_take = 1'b0;
    if (head_valid && !core_flush) begin
      if (state == BOUNDARY) begin
        head_take = head_user ? config_start_ok : tile_start_ok;
      end else begin
        head_take = 1'b1;
      end
    end
  end

  // FRAMING
  logic tile_beat;
  logic config_apply;
  logic tile_end;
  logic tile_reject;

  always_comb begin
    state_next   = state;
    tile_beat    = 1'b0;
    config_apply = 1'b0;
    tile_end     = 1'b0;
    tile_reject  = 1'b0;

    case (state)
      BOUNDARY: begin
        if (head_user) begin
          config_apply = 1'b1;
          state_next   = CONFIG;
        end else begin
          tile_beat   = 1'b1;
          tile_end    = head_last;
          tile_reject = head_last;
          state_next  = TILE;
        end
      end

      TILE: begin
        if (head_user) begin
          tile_end    = 1'b1;
          tile_reject = 1'b1;
          state_next  = DISCARD;
        end else if (beat_count == LAST_BEAT) begin
          tile_beat   = 1'b1;
          tile_end    = 1'b1;
          tile_reject = ~head_last;
          state_next  = DISCARD;
        end else begin
          tile_beat   = 1'b1;
          tile_end    = head_last;
          tile_reject = head_last;
          state_next  = TILE;
        end
      end

      CONFIG: begin
        if (head_user) begin
          config_apply = 1'b1;
          state_next   = CONFIG;
        end else begin
          state_next   = DISCARD;
        end
      end

      default: begin
        state_next = DISCARD;
      end
    endcase

    // Any tlast ends the packet
    if (head_last) begin
      state_next = BOUNDARY;
    end
  end

  // STATE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state      <= BOUNDARY;
      beat_count <= '0;
    end else if (core_flush) begin
      state      <= BOUNDARY;
      beat_count <= '0;
    end else if (head_take) begin
      state <= state_next;
      if (tile_end) begin
        beat_count <= '0;
      end else if (tile_beat) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tile_open <= 1'b0;
      handover  <= 1'b0;
    end else begin
      if (tile_loaded) begin
        tile_open <= 1'b0;
      end else if (core_flush) begin
        tile_open <= 1'b0;
      end else if (head_take && state == BOUNDARY && !head_user) begin
        tile_open <= 1'b1;
      end

      // ibuf_free falls the cycle after tile_loaded and core_idle_seen a cycle later
      // still. Clearing on core_idle_seen alone keeps the flag until then, and from then
      // on core_idle stays low while the tile is anywhere in the core.
      if (tile_loaded) begin
        handover <= 1'b1;
      end else if (!core_idle_seen) begin
        handover <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_wr_en   <= 1'b0;
      beat_write  <= 1'b0;
      beat_end    <= 1'b0;
      beat_reject <= 1'b0;
    end else begin
      cfg_wr_en   <= head_take & config_apply;
      beat_write  <= head_take & tile_beat;
      beat_end    <= head_take & tile_end;
      beat_reject <= head_take & tile_reject;
    end
  end

  always_ff @(posedge clk) begin
    if (head_take && config_apply) begin
      cfg_wr_addr <= head_data[63:48];
      cfg_wr_data <= head_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    beat_row  <= beat_count[9:4];
    beat_word <= beat_count[3:0];
    beat_data <= head_data;
  end

  // CHECKS
  always @(posedge clk) begin
    assert ((head_take && !head_valid) !== 1'b1);
    if (handover && !tile_loaded && !core_idle_seen) begin
      assert (!core_idle);
    end
  end

endmodule

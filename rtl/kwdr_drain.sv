// Drain unit: output buffers, two drain paths and the output stream.
module kwdr_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   obuf_wr_en,
  input  logic [35:0]  obuf_wr_addr,
  input  logic [255:0] obuf_wr_data,
  input  logic         tile_done,
  input  logic         tile_done_reject,
  output logic         obuf_free,
  input  logic [494:0] cfg_knot,
  input  logic [191:0] cfg_noise,
  input  logic [9:0]   cfg_gain_low,
  input  logic [9:0]   cfg_gain_high,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         drain_idle
);

  localparam int WORDS = 576;            // words per path and tile
  localparam int QUEUE_DEPTH = 16;       // output queue entries, see CREDITS

  logic         tile_reject;
  logic [9:0]   word_count;
  logic         last_word;
  logic         upper_pending;           // upper pixel of the word just read
  logic [4:0]   occupancy;               // beats issued and not yet returned by the queue
  logic         room;
  logic         issue;
  logic         returned;
  logic [1:0]   read_enable;
  logic [255:0] buffer_word;

  logic access_valid;
  logic access_buffer;
  logic access_half;
  logic access_last;
  logic access_reject;

  logic        pending;
  logic [1:0]  path_valid;
  logic [1:0]  path_last;
  logic [1:0]  path_busy;
  logic [15:0] path_gain [2];

  logic [63:0] lookup_segment;
  logic [15:0] lookup_noise_select;
  logic [1:0]  lookup_noise_half;
  logic [29:0] knot_low;
  logic [29:0] knot_high;
  logic [23:0] noise_threshold;

  // OWNERSHIP
  // The buffers go back to pass 4 once both paths have issued their last read. Every word
  // read before then stays in its capture register until that buffer is read again.
  assign issue = ~obuf_free & ~upper_pending & room;
  assign last_word = word_count == 10'(WORDS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obuf_free <= 1'b1;
      tile_reject <= 1'b0;
    end else if (tile_done) begin
      obuf_free <= 1'b0;
      tile_reject <= tile_done_reject;
    end else if (issue && last_word) begin
      obuf_free <= 1'b1;
    end
  end

  // CREDITS
  // Only the read issue ever waits. Everything behind it runs freely into the output queue,
  // so a word is read only when the queue can take both of its beats. A beat stays counted
  // from its issue until the cycle after it leaves the queue storage, so at one beat a cycle
  // 13 beats are counted when the next word is due. A depth of 16 takes those and the two
  // beats of that word with one to spare. A longer pipeline needs a deeper queue.
  assign room = occupancy <= 5'(QUEUE_DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {3'd0, issue, 1'b0} - {4'd0, returned};
    end
  end

  // READ ISSUE
  // Word n of a tile is read at address n / 2 from the first buffer of each pair when n is
  // even, from the second when n is odd. Both paths read the same word of their own pair.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      upper_pending <= 1'b0;
    end else begin
      if (issue) begin
        word_count <= last_word ? '0 : word_count + 10'd1;
      end
      upper_pending <= issue;
    end
  end

  assign read_enable[0] = issue & ~word_count[0];
  assign read_enable[1] = issue & word_count[0];

  kwdr_obuf u_obuf (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .owned     (~obuf_free),
    .wr_en     (obuf_wr_en),
    .wr_addr   (obuf_wr_addr),
    .wr_data   (obuf_wr_data),
    .rd_en     ({read_enable, read_enable}),
    .rd_addr   (word_count[9:1]),
    .rd_data   (buffer_word)
  );

  // ACCESS STAGE
  // This stage holds the pixel whose word is in the macro. Its two pixels leave the capture
  // register in the two cycles after, and the same buffer is read again four cycles later at
  // the earliest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue | upper_pending;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= upper_pending;
    if (issue) begin
      access_buffer <= word_count[0];
      access_last <= last_word;
      access_reject <= tile_reject;
    end
  end

  // DRAIN PATHS
  // Path 0 takes the even columns from buffers 0 and 1, path 1 the odd columns from 2 and 3.
  assign pending = ~obuf_free | access_valid;

  for (genvar p = 0; p < 2; p++) begin : g_path
    kwdr_drain_path u_path (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (test_mode),
      .pending             (pending),
      .in_valid            (access_valid),
      .in_buffer           (access_buffer),
      .in_half             (access_half),
      .in_last             (access_last & access_half),
      .in_reject           (access_reject),
      .word_first          (buffer_word[128*p +: 64]),
      .word_second         (buffer_word[128*p+64 +: 64]),
      .lookup_segment      (lookup_segment[32*p +: 32]),
      .lookup_noise_select (lookup_noise_select[8*p +: 8]),
      .lookup_noise_half   (lookup_noise_half[p]),
      .knot_low            (knot_low[15*p +: 15]),
      .knot_high           (knot_high[15*p +: 15]),
      .noise_threshold     (noise_threshold[12*p +: 12]),
      .cfg_gain_low        (cfg_gain_low),
      .cfg_gain_high       (cfg_gain_high),
      .out_valid           (path_valid[p]),
      .out_last            (path_last[p]),
      .out_gain            (path_gain[p]),
      .busy                (path_busy[p])
    );
  end

  // SHARED LOOKUP
  // One copy of the knot and noise tables serves both paths, so only the selects and the
  // chosen entries cross into the drain channels.
  kwdr_drain_lookup u_lookup (
    .clk             (clk),
    .cfg_knot        (cfg_knot),
    .cfg_noise       (cfg_noise),
    .segment         (lookup_segment),
    .noise_select    (lookup_noise_select),
    .noise_half      (lookup_noise_half),
    .knot_low        (knot_low),
    .knot_high       (knot_high),
    .noise_threshold (noise_threshold)
  );

  // OUTPUT STREAM
  kwdr_skid #(
    .WIDTH (33),
    .DEPTH (QUEUE_DEPTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (path_valid[0]),
    .in_data   ({path_last[0], path_gain[1], path_gain[0]}),
    .out_valid (m_axis_tvalid),
    .out_data  ({m_axis_tlast, m_axis_tdata}),
    .out_ready (m_axis_tready),
    .returned  (returned)
  );

  // IDLE
  // A register, so that core_idle starts from registers only. It falls with obuf_free when a
  // tile arrives, and it rises a cycle after the last beat has left, because a beat is counted
  // in occupancy until the cycle after it reaches the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_idle <= 1'b1;
    end else begin
      drain_idle <= obuf_free & ~tile_done & (occupancy == 5'd0) & ~m_axis_tvalid;
    end
  end

  // SEQUENCE CHECKS
  always @(posedge clk) begin
    if (tile_done) begin
      assert (obuf_free);
    end
    if (path_valid != 2'b00) begin
      assert (path_valid == 2'b11 && path_last[1] == path_last[0]);
    end
    if (drain_idle) begin
      assert (obuf_free && !access_valid && path_busy == 2'b00 && occupancy == 5'd0 && !m_axis_tvalid);
    end
    assert (occupancy <= 5'(QUEUE_DEPTH));
  end

endmodule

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

  logic         advance;
  logic         tile_reject;
  logic [9:0]   word_count;
  logic         last_word;
  logic         upper_pending;           // upper pixel of the word just read
  logic         issue;
  logic [1:0]   read_enable;
  logic [255:0] buffer_word;

  logic access_valid;
  logic access_buffer;
  logic access_half;
  logic access_last;
  logic access_reject;
  logic capture_valid;
  logic capture_buffer;
  logic capture_half;
  logic capture_last;
  logic capture_reject;

  logic        pending;
  logic        pixel_last;
  logic [1:0]  path_valid;
  logic [1:0]  path_last;
  logic [1:0]  path_busy;
  logic [15:0] path_gain [2];
  logic        skid_empty;

  // OWNERSHIP
  // The buffers go back to pass 4 once both paths have issued their last read. Every word
  // read before then stays in its capture register until that buffer is read again.
  assign issue = advance & ~obuf_free & ~upper_pending;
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
      if (advance) begin
        upper_pending <= issue;
      end
    end
  end

  assign read_enable[0] = issue & ~word_count[0];
  assign read_enable[1] = issue & word_count[0];

  kwdr_obuf u_obuf (
    .clk     (clk),
    .rst_n   (rst_n),
    .owned   (~obuf_free),
    .wr_en   (obuf_wr_en),
    .wr_addr (obuf_wr_addr),
    .wr_data (obuf_wr_data),
    .rd_en   ({read_enable, read_enable}),
    .rd_addr (word_count[9:1]),
    .rd_data (buffer_word)
  );

  // ACCESS AND CAPTURE STAGES
  // The access stage holds the pixel whose word is in the macro, the capture stage the pixel
  // whose word is in the capture register. A buffer is read at most every fourth advance, so
  // its word outlives any stall of the two pixels that use it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else if (advance) begin
      access_valid <= issue | upper_pending;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      access_half <= upper_pending;
      if (!upper_pending) begin
        access_buffer <= word_count[0];
        access_last <= last_word;
        access_reject <= tile_reject;
      end
      capture_buffer <= access_buffer;
      capture_half <= access_half;
      capture_last <= access_last;
      capture_reject <= access_reject;
    end
  end

  // DRAIN PATHS
  // Path 0 takes the even columns from buffers 0 and 1, path 1 the odd columns from 2 and 3.
  assign pending = ~obuf_free | access_valid | capture_valid;
  assign pixel_last = capture_last & capture_half;

  for (genvar p = 0; p < 2; p++) begin : g_path
    kwdr_drain_path u_path (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .advance       (advance),
      .pending       (pending),
      .in_valid      (capture_valid),
      .in_buffer     (capture_buffer),
      .in_half       (capture_half),
      .in_last       (pixel_last),
      .in_reject     (capture_reject),
      .word_first    (buffer_word[128*p +: 64]),
      .word_second   (buffer_word[128*p+64 +: 64]),
      .cfg_knot      (cfg_knot),
      .cfg_noise     (cfg_noise),
      .cfg_gain_low  (cfg_gain_low),
      .cfg_gain_high (cfg_gain_high),
      .out_valid     (path_valid[p]),
      .out_last      (path_last[p]),
      .out_gain      (path_gain[p]),
      .busy          (path_busy[p])
    );
  end

  // OUTPUT STREAM
  kwdr_skid #(
    .WIDTH (33)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (path_valid[0]),
    .in_data   ({path_last[0], path_gain[1], path_gain[0]}),
    .in_ready  (advance),
    .out_valid (m_axis_tvalid),
    .out_data  ({m_axis_tlast, m_axis_tdata}),
    .out_ready (m_axis_tready),
    .empty     (skid_empty)
  );

  assign drain_idle = obuf_free & ~access_valid & ~capture_valid & ~(|path_busy) & skid_empty;

  // SEQUENCE CHECKS
  always @(posedge clk) begin
    if (tile_done) begin
      assert (obuf_free);
    end
    if (path_valid != 2'b00) begin
      assert (path_valid == 2'b11 && path_last[1] == path_last[0]);
    end
  end

endmodule

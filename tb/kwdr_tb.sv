`timescale 1ns / 1ps

module kwdr_tb;

  // SIZES AND LIMITS
  localparam int TILE_BEATS = 1024;
  localparam int OUTPUT_BEATS = 1152;
  localparam int TILE_COUNT = 8;
  localparam int CFG_A_BEATS = 119;
  localparam int CFG_B_BEATS = 8;
  localparam int CFG_DEFAULT_BEATS = 131;
  localparam int CYCLES_PER_TILE_LIMIT = 2176;
  localparam int ERROR_LIMIT = 10;
  localparam int STALL_LIMIT = 12000;         // core cycles with work pending and no transfer
  localparam int RUN_LIMIT = 150000;          // core cycles per run
  localparam real DRIVE_DELAY = 1.0;          // inputs change this long after their clock edge
  localparam real QUIET_MARGIN = 0.8;         // reset pins move at least this far from any clock edge
  localparam logic [31:0] UNITY_BEAT = 32'h1000_1000;
  localparam int RELEASE_EDGES_MIN = 13;       // s_axis_aclk edges from s_axis_aresetn rising to s_axis_tready seen high
  localparam int RELEASE_EDGES_MAX = 16;
  localparam int RELEASE_SWEEP = 16;           // short bus resets at stepped clk phases
  localparam int SETTLE_EDGES = 10;            // s_axis_aclk edges from the last beat of packet B to a bus reset
  localparam int CORE_RISE_EDGES_MAX = 16;     // s_axis_aclk edges from rst_n rising to s_axis_tready seen high
  localparam int CORE_FALL_EDGES_MAX = 20;     // the same from rst_n falling, for a short pulse
  localparam int BOTH_RELEASE_EDGES_MAX = 26;  // the same from s_axis_aresetn rising, when both resets overlapped
  localparam int LOAD_WINDOW_FIRST = 2;        // bus reset after this edge past a tile's last beat may keep the tile
  localparam int LOAD_WINDOW_LAST = 6;         // and after this edge must keep it

  // expectation sets, 0 to 7 being tile N under the reset configuration
  localparam int SET_T1_CFGA = 8;
  localparam int SET_T2_CFGA = 9;
  localparam int SET_T3_CFGA12 = 10;
  localparam int SET_T4_CFGAB = 11;
  localparam int SET_COUNT = 12;
  localparam int SET_UNITY = 12;
  localparam int NO_OUTPUT = -1;

  localparam int SOURCE_TILE = 0;
  localparam int SOURCE_CFG_A = 1;
  localparam int SOURCE_CFG_B = 2;
  localparam int SOURCE_CFG_DEFAULT = 3;
  localparam int SOURCE_CFG_A_OVERLAP = 4;    // packet A's beats for the addresses of packet B

  typedef struct packed {
    int id;
    int source;
    int tile;
    int length;
    int first_beat;                           // source beat sent as beat 0
    int flip_first;                           // first beat with tuser inverted, -1 for none
    int flip_last;
    int flip_step;
    int expect_set;
    int bus_reset_at;                         // beats taken before a bus reset pulse, -1 for none
    int bus_reset_ps;
    int reset_after_last;                     // bus edges from the last beat to a bus reset, -1 for none
    int loaded_at;                            // beats after which a bus reset keeps the output, -1 for never
    int no_last;                              // 1 to send the packet without s_axis_tlast
  } packet_t;

  typedef struct packed {
    int set;
    int packet;
    int optional;                             // 1 if the output packet may be missing
  } due_t;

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
  logic [7:0]  scan_out;

  kwdr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_aclk    (s_axis_aclk),
    .s_axis_aresetn (s_axis_aresetn),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  string case_folder = "tests/cases";
  real   clk_period = 8.474;
  real   bus_period = 10.0;
  real   bus_phase = 3.217;
  int    seed = 1;

  // TEST CASES
  logic [63:0] tile_memory [TILE_COUNT * TILE_BEATS];
  logic [31:0] expect_memory [SET_COUNT * OUTPUT_BEATS];
  logic [63:0] cfg_a_memory [CFG_A_BEATS];
  logic [63:0] cfg_b_memory [CFG_B_BEATS];
  logic [63:0] cfg_a_overlap_memory [CFG_B_BEATS];
  logic [63:0] cfg_default_memory [CFG_DEFAULT_BEATS];

  // SHARED STATE
  int       error_count = 0;
  bit       checks_on = 1'b0;
  longint   cycle = 0;
  longint   progress_cycle = 0;
  real      clk_edge_time = 0.0;
  real      bus_edge_time = 0.0;
  real      clk_half = 4.237;
  real      bus_half = 5.0;

  packet_t  dma_queue [$];
  due_t     due_queue [$];
  int       packets_queued = 0;
  int       dma_packet = -1;                  // id of the packet being sent
  int       dma_beat = 0;                     // beats of it taken
  int       dma_gap_percent = 0;
  int       bus_reset_cycles = 0;
  int       bus_resets = 0;
  int       dma_blocked_cycles = 0;
  int       dma_blocked_run = 0;
  int       bus_reset_blocked = 0;            // bus reset once the DMA is held this long
  int       bus_reset_blocked_ps = 0;
  int       bus_reset_request_ps = 0;         // bus reset at the next bus cycle
  int       planned_bus_resets = 0;
  int       planned_core_resets = 0;
  bit       packet_registered = 1'b0;
  int       reset_countdown = -1;             // bus edges until a planned bus reset after a last beat
  int       reset_countdown_ps = 0;
  int       optional_seen = 0;
  int       optional_missed = 0;

  int       release_edges = -1;               // s_axis_aclk edges since s_axis_aresetn rose
  bit       release_core_quiet = 1'b0;
  int       release_count = 0;
  int       release_min = 1000;
  int       release_max = 0;

  bit       core_reset_fell_bus = 1'b0;
  bit       core_reset_fell_core = 1'b0;
  bit       core_episode = 1'b0;
  int       core_episode_edges = 0;
  int       core_rise_edges = -1;             // s_axis_aclk edges since rst_n rose in a core reset episode
  int       bus_rise_edges = -1;              // s_axis_aclk edges since s_axis_aresetn rose
  bit       episode_bus_reset = 1'b0;         // s_axis_aresetn was low during the core reset episode
  int       core_resets = 0;

  bit       sink_hold = 1'b0;
  bit       sink_random = 1'b0;
  bit       sink_random_high = 1'b1;
  int       sink_run = 0;

  int       out_packets = 0;
  int       out_beat = 0;
  longint   packet_start [64];
  bit       last_valid = 1'b0;
  bit       last_ready = 1'b0;
  logic [31:0] last_data = '0;
  logic     last_last = 1'b0;
  bit       idle_window = 1'b0;

  // REPORTING
  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL test %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  function automatic string set_name(input int set);
    case (set)
      SET_T1_CFGA:   return "expect_t1_cfga";
      SET_T2_CFGA:   return "expect_t2_cfga";
      SET_T3_CFGA12: return "expect_t3_cfga12";
      SET_T4_CFGAB:  return "expect_t4_cfgab";
      SET_UNITY:     return "unity gains of a rejected tile";
      default:       return $sformatf("expect_t%0d_default", set);
    endcase
  endfunction

  function automatic string source_name(input packet_t packet);
    case (packet.source)
      SOURCE_TILE:   return $sformatf("tile_t%0d", packet.tile);
      SOURCE_CFG_A:  return "cfg_a";
      SOURCE_CFG_B:  return "cfg_b";
      SOURCE_CFG_A_OVERLAP: return "cfg_a on the cfg_b addresses";
      default:       return "reset-value configuration";
    endcase
  endfunction

  // LOADING
  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot read %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_cases();
    string path;
    for (int tile = 0; tile < TILE_COUNT; tile++) begin
      path = $sformatf("%s/tile_t%0d.hex", case_folder, tile);
      check_file(path);
      $readmemh(path, tile_memory, tile * TILE_BEATS, (tile + 1) * TILE_BEATS - 1);
    end
    for (int set = 0; set < SET_COUNT; set++) begin
      path = $sformatf("%s/%s.hex", case_folder, set_name(set));
      check_file(path);
      $readmemh(path, expect_memory, set * OUTPUT_BEATS, (set + 1) * OUTPUT_BEATS - 1);
    end
    path = $sformatf("%s/cfg_a.hex", case_folder);
    check_file(path);
    $readmemh(path, cfg_a_memory);
    path = $sformatf("%s/cfg_b.hex", case_folder);
    check_file(path);
    $readmemh(path, cfg_b_memory);
  endtask

  // Every register gets its reset value, with ones above the field width and in bits [47:32],
  // and writes to unlisted addresses are mixed in. Each of these must be ignored.
  task automatic build_default_packet();
    logic [15:0] address;
    logic [31:0] data;
    logic [15:0] unlisted [12];
    int beat;
    int register_index;
    unlisted = '{16'h0044, 16'h007F, 16'h00A1, 16'h00BF, 16'h00D2, 16'h00FF,
                 16'h0100, 16'h1000, 16'h10D0, 16'h8041, 16'hFFFF, 16'h4080};
    beat = 0;
    for (register_index = 0; register_index < 119; register_index++) begin
      if (register_index % 10 == 5) begin
        cfg_default_memory[beat] = {unlisted[register_index / 10], 16'hA5C3, 32'h0000_0000};
        beat++;
      end
      if (register_index < 64) begin
        address = 16'(register_index);
        data = 32'(default_weight(register_index % 16)) | 32'hFFFF_FC00;
      end else if (register_index < 68) begin
        address = 16'h0040 + 16'(register_index - 64);
        data = 32'd3 | 32'h5A5A_5A50;
      end else if (register_index < 101) begin
        address = 16'h0080 + 16'(register_index - 68);
        data = (32'd8192 + 32'd640 * 32'(register_index - 68)) | 32'hFFFF_8000;
      end else if (register_index < 117) begin
        address = 16'h00C0 + 16'(register_index - 101);
        data = 32'd64 | 32'hC3C3_F000;
      end else if (register_index == 117) begin
        address = 16'h00D0;
        data = 32'd128 | 32'hFFFF_FC00;
      end else begin
        address = 16'h00D1;
        data = 32'd320 | 32'h8000_0400;
      end
      cfg_default_memory[beat] = {address, 16'hFFFF, data};
      beat++;
    end
  endtask

  task automatic build_overlap_packet();
    bit found;
    for (int beat = 0; beat < CFG_B_BEATS; beat++) begin
      found = 1'b0;
      for (int source_beat = 0; source_beat < CFG_A_BEATS; source_beat++) begin
        if (!found && cfg_a_memory[source_beat][63:48] == cfg_b_memory[beat][63:48]) begin
          cfg_a_overlap_memory[beat] = cfg_a_memory[source_beat];
          found = 1'b1;
        end
      end
      if (!found)
        fail($sformatf("packet A does not write address %04h of packet B", cfg_b_memory[beat][63:48]));
      else if (cfg_a_overlap_memory[beat][31:0] == cfg_b_memory[beat][31:0])
        fail($sformatf("packets A and B write the same value to address %04h", cfg_b_memory[beat][63:48]));
    end
  endtask

  function automatic int default_weight(input int index);
    int weights [16];
    weights = '{1000, 900, 800, 700, 600, 500, 400, 300, 220, 160, 110, 70, 40, 20, 10, 0};
    return weights[index];
  endfunction

  // CLOCKS
  task automatic run_clock();
    int period_ps;
    real high;
    real low;
    period_ps = int'(clk_period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    clk_half = high;
    forever begin
      #(low);
      clk = 1'b1;
      clk_edge_time = $realtime;
      #(high);
      clk = 1'b0;
      clk_edge_time = $realtime;
    end
  endtask

  task automatic run_bus_clock();
    int period_ps;
    real high;
    real low;
    period_ps = int'(bus_period * 1000.0);
    high = real'(period_ps / 2) / 1000.0;
    low = real'(period_ps - period_ps / 2) / 1000.0;
    bus_half = high;
    #(bus_phase);
    forever begin
      s_axis_aclk = 1'b1;
      bus_edge_time = $realtime;
      #(high);
      s_axis_aclk = 1'b0;
      bus_edge_time = $realtime;
      #(low);
    end
  endtask

  function automatic real edge_distance(input real edge_time, input real half);
    real elapsed;
    real remaining;
    elapsed = $realtime - edge_time;
    remaining = half - elapsed;
    return (elapsed < remaining) ? elapsed : remaining;
  endfunction

  // Reset pins move only away from both clocks' edges, so that the bench and the design
  // agree on which transfers happened before the reset.
  task automatic wait_quiet();
    do begin
      #0.1;
    end while (edge_distance(clk_edge_time, clk_half) < QUIET_MARGIN ||
               edge_distance(bus_edge_time, bus_half) < QUIET_MARGIN);
  endtask

  // DMA DRIVER
  function automatic logic [63:0] beat_data(input packet_t packet, input int packet_beat);
    int beat;
    beat = packet.first_beat + packet_beat;
    case (packet.source)
      SOURCE_TILE:  return tile_memory[packet.tile * TILE_BEATS + beat % TILE_BEATS];
      SOURCE_CFG_A: return cfg_a_memory[beat % CFG_A_BEATS];
      SOURCE_CFG_B: return cfg_b_memory[beat % CFG_B_BEATS];
      SOURCE_CFG_A_OVERLAP: return cfg_a_overlap_memory[beat % CFG_B_BEATS];
      default:      return cfg_default_memory[beat % CFG_DEFAULT_BEATS];
    endcase
  endfunction

  function automatic logic beat_user(input packet_t packet, input int beat);
    logic user;
    user = (packet.source != SOURCE_TILE);
    if (packet.flip_first >= 0 && beat >= packet.flip_first && beat <= packet.flip_last &&
        (beat - packet.flip_first) % packet.flip_step == 0)
      user = !user;
    return user;
  endfunction

  // Idle beats carry noise, so that nothing is taken without tvalid.
  task automatic drive_idle();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tuser = 1'($urandom);
    s_axis_tlast = 1'($urandom);
  endtask

  task automatic drive_beat(input packet_t packet, input int beat);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = beat_data(packet, beat);
    s_axis_tuser = beat_user(packet, beat);
    s_axis_tlast = (beat == packet.length - 1) && packet.no_last == 0;
  endtask

  // Edges are counted up to and including the first one that samples s_axis_tready high.
  task automatic track_bus_release();
    release_edges++;
    if (s_axis_tready !== 1'b1)
      return;
    release_count++;
    if (release_edges < release_min)
      release_min = release_edges;
    if (release_edges > release_max)
      release_max = release_edges;
    if (release_edges < RELEASE_EDGES_MIN)
      fail($sformatf("s_axis_tready rose %0d s_axis_aclk edges after s_axis_aresetn rose, at least %0d expected",
                     release_edges, RELEASE_EDGES_MIN));
    if (release_core_quiet && release_edges > RELEASE_EDGES_MAX)
      fail($sformatf("s_axis_tready rose %0d s_axis_aclk edges after s_axis_aresetn rose, at most %0d allowed",
                     release_edges, RELEASE_EDGES_MAX));
    release_edges = -1;
  endtask

  task automatic track_core_reset();
    if (bus_rise_edges >= 0)
      bus_rise_edges++;
    if (core_reset_fell_bus) begin
      core_reset_fell_bus = 1'b0;
      core_episode = 1'b1;
      core_episode_edges = 0;
      core_rise_edges = rst_n ? 0 : -1;
      episode_bus_reset = !s_axis_aresetn;
    end
    if (!core_episode)
      return;
    core_episode_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
    if (!s_axis_aresetn)
      episode_bus_reset = 1'b1;
    if (core_episode_edges == 4 && s_axis_tready)
      fail("s_axis_tready still high 3 s_axis_aclk edges after rst_n fell");
    else if (core_episode_edges > 4 && s_axis_tready) begin
      if (!rst_n)
        fail("s_axis_tready high while rst_n is low");
      else begin
        check_core_release();
        core_episode = 1'b0;
      end
    end
  endtask

  // With both resets the later release counts, so the bound is the later of the two.
  task automatic check_core_release();
    bit late;
    if (!episode_bus_reset)
      late = core_rise_edges > CORE_RISE_EDGES_MAX && core_episode_edges > CORE_FALL_EDGES_MAX;
    else
      late = core_rise_edges > CORE_RISE_EDGES_MAX && (bus_rise_edges < 0 || bus_rise_edges > BOTH_RELEASE_EDGES_MAX);
    if (late)
      fail($sformatf("s_axis_tready rose %0d s_axis_aclk edges after rst_n fell and %0d after it rose (bus reset %0d, %0d edges after its release)",
                     core_episode_edges, core_rise_edges, episode_bus_reset, bus_rise_edges));
    $display("note: s_axis_tready rose %0d s_axis_aclk edges after rst_n fell, %0d after it rose, %0d after s_axis_aresetn rose",
             core_episode_edges, core_rise_edges, bus_rise_edges);
  endtask

  task automatic take_beat();
    packet_t packet;
    packet = dma_queue[0];
    progress_cycle = cycle;
    if (dma_beat == 0) begin
      dma_packet = packet.id;
      packet_registered = 1'b0;
      if (core_episode)
        $display("note: packet %0d (%s) started during a core reset and is lost", packet.id, source_name(packet));
      else if (packet.expect_set != NO_OUTPUT) begin
        due_queue.push_back('{set: packet.expect_set, packet: packet.id, optional: 0});
        packet_registered = 1'b1;
      end
    end
    dma_beat++;
    if (dma_beat == packet.length) begin
      if (packet.reset_after_last >= 0)
        plan_reset_after_last(packet);
      dma_queue.pop_front();
      dma_beat = 0;
      dma_packet = -1;
    end
  endtask

  // A bus reset soon after a tile's last beat races the beat through the FIFO, so inside the
  // window either outcome is allowed.
  task automatic plan_reset_after_last(input packet_t packet);
    reset_countdown = packet.reset_after_last;
    reset_countdown_ps = packet.bus_reset_ps;
    if (!packet_registered || due_queue.size() == 0 || due_queue[$].packet != packet.id)
      return;
    if (packet.reset_after_last < LOAD_WINDOW_FIRST)
      void'(due_queue.pop_back());
    else if (packet.reset_after_last < LOAD_WINDOW_LAST)
      due_queue[$].optional = 1;
  endtask

  task automatic start_bus_reset(input int pulse_ps);
    bus_reset_cycles = (pulse_ps + 9999) / 10000;
    $display("note: bus reset of %0d ps after beat %0d of input packet %0d; output packet %0d at beat %0d",
             pulse_ps, dma_beat, dma_packet, out_packets, out_beat);
    #0.3;
    s_axis_aresetn = 1'b0;
    drive_idle();
    if (bus_reset_cycles <= 1) begin
      #(real'(pulse_ps) / 1000.0);
      end_bus_reset();
    end
  endtask

  // A cut packet gives no output, and the DMA goes on with the next one. A packet whose first beat
  // was offered but not taken is offered again.
  task automatic end_bus_reset();
    s_axis_aresetn = 1'b1;
    bus_reset_cycles = 0;
    bus_resets++;
    if (dma_beat > 0) begin
      if (packet_registered && due_queue.size() > 0 && due_queue[$].packet == dma_queue[0].id &&
          !(dma_queue[0].loaded_at >= 0 && dma_beat > dma_queue[0].loaded_at))
        void'(due_queue.pop_back());
      dma_queue.pop_front();
    end
    dma_beat = 0;
    dma_packet = -1;
    progress_cycle = cycle;
  endtask

  task automatic run_dma();
    bit taken;
    forever begin
      @(posedge s_axis_aclk);

      track_core_reset();
      taken = s_axis_aresetn && s_axis_tvalid && s_axis_tready;
      if (s_axis_aresetn && rst_n && s_axis_tvalid && !s_axis_tready) begin
        dma_blocked_cycles++;
        dma_blocked_run++;
      end else begin
        dma_blocked_run = 0;
      end
      if (taken)
        take_beat();

      #(DRIVE_DELAY);

      if (bus_reset_cycles > 1) begin
        bus_reset_cycles--;
        if (bus_reset_cycles == 1) begin
          #2.1;
          end_bus_reset();
        end
      end else if (!s_axis_aresetn) begin
        drive_idle();
      end else if (reset_countdown == 0) begin
        reset_countdown = -1;
        start_bus_reset(reset_countdown_ps);
      end else if (reset_countdown > 0) begin
        reset_countdown--;
        drive_idle();
      end else if (bus_reset_request_ps > 0) begin
        start_bus_reset(bus_reset_request_ps);
        bus_reset_request_ps = 0;
      end else if (bus_reset_blocked > 0 && dma_beat > 0 && dma_blocked_run >= bus_reset_blocked) begin
        bus_reset_blocked = 0;
        start_bus_reset(bus_reset_blocked_ps);
      end else if (s_axis_tvalid && !taken) begin
        // hold the offered beat until it is taken
      end else if (dma_queue.size() == 0) begin
        drive_idle();
      end else if (dma_queue[0].bus_reset_at == dma_beat) begin
        start_bus_reset(dma_queue[0].bus_reset_ps);
      end else if (dma_gap_percent > 0 && $urandom_range(99) < dma_gap_percent) begin
        drive_idle();
      end else begin
        drive_beat(dma_queue[0], dma_beat);
      end
    end
  endtask

  function automatic packet_t make_packet(input int source, input int tile, input int length, input int expect_set);
    packet_t packet;
    packet.id = 0;
    packet.source = source;
    packet.tile = tile;
    packet.length = length;
    packet.first_beat = 0;
    packet.flip_first = -1;
    packet.flip_last = -1;
    packet.flip_step = 1;
    packet.expect_set = expect_set;
    packet.bus_reset_at = -1;
    packet.bus_reset_ps = 0;
    packet.reset_after_last = -1;
    packet.loaded_at = -1;
    packet.no_last = 0;
    return packet;
  endfunction

  task automatic queue_packet(input packet_t packet);
    packet.id = packets_queued;
    packets_queued++;
    dma_queue.push_back(packet);
  endtask

  task automatic queue_tile(input int tile, input int expect_set);
    queue_packet(make_packet(SOURCE_TILE, tile, TILE_BEATS, expect_set));
  endtask

  task automatic queue_config(input int source);
    int length;
    case (source)
      SOURCE_CFG_A: length = CFG_A_BEATS;
      SOURCE_CFG_B, SOURCE_CFG_A_OVERLAP: length = CFG_B_BEATS;
      default:      length = CFG_DEFAULT_BEATS;
    endcase
    queue_packet(make_packet(source, 0, length, NO_OUTPUT));
  endtask

  // COLOR-STAGE SINK
  task automatic run_sink();
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      if (sink_hold) begin
        m_axis_tready = 1'b0;
      end else if (sink_random) begin
        if (sink_run == 0) begin
          sink_random_high = !sink_random_high;
          if (sink_random_high)
            sink_run = $urandom_range(48, 1);
          else if ($urandom_range(15) == 0)
            sink_run = $urandom_range(300, 30);
          else
            sink_run = $urandom_range(12, 1);
        end
        sink_run--;
        m_axis_tready = sink_random_high;
      end else begin
        m_axis_tready = 1'b1;
      end
    end
  endtask

  // OUTPUT MONITOR
  function automatic logic [31:0] expected_beat(input int set, input int beat);
    return (set == SET_UNITY) ? UNITY_BEAT : expect_memory[set * OUTPUT_BEATS + beat];
  endfunction

  task automatic check_beat();
    due_t due;
    logic [31:0] expected;
    int row;
    int column;
    while (out_beat == 0 && due_queue[0].optional == 1 && due_queue.size() > 1 &&
           m_axis_tdata !== expected_beat(due_queue[0].set, 0) && m_axis_tdata === expected_beat(due_queue[1].set, 0)) begin
      $display("note: optional output packet of input packet %0d did not appear", due_queue[0].packet);
      optional_missed++;
      void'(due_queue.pop_front());
    end
    if (out_beat == 0 && due_queue[0].optional == 1) begin
      $display("note: optional output packet of input packet %0d appeared", due_queue[0].packet);
      optional_seen++;
    end
    due = due_queue[0];
    expected = expected_beat(due.set, out_beat);
    row = 8 + out_beat / 24;
    column = 8 + 2 * (out_beat % 24);
    if (out_beat == 0 && out_packets < 64)
      packet_start[out_packets] = cycle;
    if (m_axis_tdata !== expected)
      fail($sformatf("output packet %0d (input packet %0d, %s) beat %0d (row %0d, columns %0d and %0d): expected %08h, seen %08h",
                     out_packets, due.packet, set_name(due.set), out_beat, row, column, column + 1, expected, m_axis_tdata));
    if (m_axis_tlast !== (out_beat == OUTPUT_BEATS - 1))
      fail($sformatf("output packet %0d (input packet %0d, %s) beat %0d: expected m_axis_tlast %0d, seen %b",
                     out_packets, due.packet, set_name(due.set), out_beat, out_beat == OUTPUT_BEATS - 1, m_axis_tlast));
    progress_cycle = cycle;
    out_beat++;
    if (out_beat == OUTPUT_BEATS) begin
      void'(due_queue.pop_front());
      out_beat = 0;
      out_packets++;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checks_on) begin
      if (core_reset_fell_core) begin
        core_reset_fell_core = 1'b0;
        last_valid = 1'b0;
      end

      if (!rst_n) begin
        if (m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));
        last_valid = 1'b0;
      end else begin
        if ($isunknown(m_axis_tvalid))
          fail("m_axis_tvalid is unknown");
        if (last_valid && !last_ready) begin
          if (m_axis_tvalid !== 1'b1)
            fail($sformatf("m_axis_tvalid fell at output beat %0d before the beat was taken", out_beat));
          else if (m_axis_tdata !== last_data || m_axis_tlast !== last_last)
            fail($sformatf("output beat %0d changed while stalled: %08h/%b became %08h/%b",
                           out_beat, last_data, last_last, m_axis_tdata, m_axis_tlast));
        end
        if (m_axis_tvalid === 1'b1) begin
          if (due_queue.size() == 0)
            fail($sformatf("m_axis_tvalid high with no output packet due (data %08h, last %b)", m_axis_tdata, m_axis_tlast));
          else if (m_axis_tready)
            check_beat();
        end
        last_valid = (m_axis_tvalid === 1'b1);
        last_ready = m_axis_tready;
        last_data = m_axis_tdata;
        last_last = m_axis_tlast;
      end

      if ((dma_queue.size() > 0 || due_queue.size() > 0) && cycle - progress_cycle > longint'(STALL_LIMIT)) begin
        $display("BENCH FAIL watchdog: no transfer for %0d cycles; input packet %0d at beat %0d, %0d input packets left, output packet %0d at beat %0d, %0d output packets due",
                 STALL_LIMIT, dma_packet, dma_beat, dma_queue.size(), out_packets, out_beat, due_queue.size());
        $finish;
      end
      if (cycle > longint'(RUN_LIMIT)) begin
        $display("BENCH FAIL watchdog: test %s still running after %0d cycles", test_name, RUN_LIMIT);
        $finish;
      end
    end
  end

  // INPUT PORT CHECKS
  always @(posedge s_axis_aclk) begin
    if (checks_on) begin
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if (!s_axis_aresetn && s_axis_tready !== 1'b0)
        fail("s_axis_tready high while s_axis_aresetn is low");
      if (idle_window && s_axis_tready !== 1'b1)
        fail("s_axis_tready low while the design is idle");
      if (release_edges >= 0)
        track_bus_release();
    end
  end

  // BUS RESET RELEASE
  // The upper bound runs from the later of the two releases, so it is checked only for a bus reset alone.
  always @(posedge s_axis_aresetn) begin
    release_edges = 0;
    bus_rise_edges = 0;
    release_core_quiet = rst_n && !core_episode && !core_reset_fell_bus;
  end

  always @(negedge s_axis_aresetn)
    release_edges = -1;

  // A pulse shorter than a bus cycle can miss every s_axis_aclk edge, so s_axis_tready is also
  // checked between edges.
  always @(negedge s_axis_aresetn) begin
    fork
      begin
        #0.5;
        if (checks_on && !s_axis_aresetn && s_axis_tready !== 1'b0)
          fail("s_axis_tready still high 0.5 ns after s_axis_aresetn fell");
      end
    join_none
  end

  always @(negedge rst_n)
    release_core_quiet = 1'b0;

  always @(posedge rst_n)
    if (core_episode)
      core_rise_edges = 0;

  // m_axis_tvalid must fall with rst_n itself, so it is also checked between clock edges.
  always @(negedge rst_n) begin
    if (checks_on)
      core_resets++;
    due_queue.delete();
    out_beat = 0;
    core_reset_fell_bus = 1'b1;
    core_reset_fell_core = 1'b1;
    fork
      begin
        #0.5;
        if (checks_on && !rst_n && m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid still high 0.5 ns after rst_n fell");
      end
    join_none
  end

  // RESET CONTROL
  task automatic core_reset(input real low_ns);
    wait_quiet();
    $display("note: core reset of %0.3f ns; input packet %0d at beat %0d, output packet %0d at beat %0d",
             low_ns, dma_packet, dma_beat, out_packets, out_beat);
    rst_n = 1'b0;
    #(low_ns);
    wait_quiet();
    rst_n = 1'b1;
    progress_cycle = cycle;
  endtask

  // Both resets fall shortly after time zero rather than starting low, so that a netlist with a
  // random start sees a reset edge even on flops whose clock is gated off.
  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    s_axis_aresetn = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (16) @(posedge clk);
    wait_quiet();
    rst_n = 1'b1;
    repeat (3) @(posedge s_axis_aclk);
    wait_quiet();
    s_axis_aresetn = 1'b1;
  endtask

  task automatic wait_packet_beat(input int packet, input int beat);
    while (!(dma_packet == packet && dma_beat >= beat))
      @(posedge clk);
  endtask

  task automatic wait_output_beat(input int packet, input int beat);
    while (!(out_packets > packet || (out_packets == packet && out_beat >= beat)))
      @(posedge clk);
  endtask

  // Everything queued must come out, then nothing more may come out and s_axis_tready must stay high.
  task automatic finish_run();
    while (dma_queue.size() > 0 || due_queue.size() > 0)
      @(posedge clk);
    repeat (200) @(posedge clk);
    idle_window = 1'b1;
    repeat (2000) @(posedge clk);
    idle_window = 1'b0;
    $display("summary: test %s, %0d input packets, %0d output packets, %0d bus resets, %0d core resets, %0d cycles",
             test_name, packets_queued, out_packets, bus_resets, core_resets, cycle);
    $display("note: s_axis_tready rose %0d to %0d s_axis_aclk edges after s_axis_aresetn rose, over %0d releases",
             release_min, release_max, release_count);
    if (optional_seen + optional_missed > 0)
      $display("note: %0d optional output packets appeared and %0d did not", optional_seen, optional_missed);
    if (bus_resets != planned_bus_resets || core_resets != planned_core_resets)
      fail($sformatf("%0d bus resets and %0d core resets took place, %0d and %0d were planned",
                     bus_resets, core_resets, planned_bus_resets, planned_core_resets));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s with %0d errors", test_name, error_count);
    $finish;
  endtask

  // TESTS
  task automatic test_workload();
    longint span;
    int cycles_per_tile;
    for (int tile = 0; tile < TILE_COUNT; tile++)
      queue_tile(tile, tile);
    while (out_packets < TILE_COUNT)
      @(posedge clk);
    for (int packet = 1; packet < TILE_COUNT; packet++)
      $display("note: output packet %0d started %0d cycles after the one before", packet,
               packet_start[packet] - packet_start[packet - 1]);
    span = packet_start[TILE_COUNT - 1] - packet_start[3];
    cycles_per_tile = int'((span + longint'((TILE_COUNT - 4) / 2)) / longint'(TILE_COUNT - 4));
    $display("FIGURE cycles_per_tile %0d", cycles_per_tile);
    if (cycles_per_tile > CYCLES_PER_TILE_LIMIT)
      fail($sformatf("%0d cycles per tile, over the %0d allowed", cycles_per_tile, CYCLES_PER_TILE_LIMIT));
  endtask

  task automatic test_config();
    packet_t packet;
    queue_tile(0, 0);
    queue_config(SOURCE_CFG_A);
    queue_tile(1, SET_T1_CFGA);
    queue_tile(2, SET_T2_CFGA);
    queue_config(SOURCE_CFG_B);
    queue_tile(4, SET_T4_CFGAB);
    queue_config(SOURCE_CFG_DEFAULT);
    queue_tile(5, 5);

    // Packet A again, one register a packet. The core is idle, so every beat must be taken at the
    // full bus rate.
    while (dma_queue.size() > 0 || due_queue.size() > 0)
      @(posedge clk);
    repeat (200) @(posedge clk);
    for (int beat = 0; beat < CFG_A_BEATS; beat++) begin
      packet = make_packet(SOURCE_CFG_A, 0, 1, NO_OUTPUT);
      packet.first_beat = beat;
      queue_packet(packet);
    end
    dma_blocked_cycles = 0;
    while (dma_queue.size() > 0)
      @(posedge clk);
    if (dma_blocked_cycles > 0)
      fail($sformatf("s_axis_tready held one-beat configuration packets for %0d cycles with the core idle",
                     dma_blocked_cycles));
    queue_tile(2, SET_T2_CFGA);
  endtask

  // Two long stalls in mid-drain: the second outlasts a tile, so the backpressure must reach s_axis_tready.
  task automatic test_backpressure();
    for (int tile = 1; tile <= 5; tile++)
      queue_tile(tile, tile);

    wait_output_beat(0, 700);
    sink_hold = 1'b1;
    repeat (700) @(posedge clk);
    sink_hold = 1'b0;

    wait_output_beat(1, 1100);
    dma_blocked_cycles = 0;
    sink_hold = 1'b1;
    repeat (2500) @(posedge clk);
    sink_hold = 1'b0;
    if (dma_blocked_cycles < 100)
      fail($sformatf("s_axis_tready held the DMA for only %0d cycles in a 2500-cycle output stall", dma_blocked_cycles));
  endtask

  task automatic test_bus_reset();
    packet_t packet;
    int completed;
    int tiles [8];
    queue_tile(0, 0);
    queue_tile(1, 1);
    packet = make_packet(SOURCE_TILE, 2, TILE_BEATS, 2);
    packet.bus_reset_at = 500;
    packet.bus_reset_ps = 200000;
    queue_packet(packet);
    queue_tile(3, 3);

    queue_tile(4, 4);
    packet = make_packet(SOURCE_TILE, 5, TILE_BEATS, 5);
    packet.bus_reset_at = 600;
    packet.bus_reset_ps = 3000;
    queue_packet(packet);
    queue_tile(6, 6);

    packet = make_packet(SOURCE_TILE, 0, TILE_BEATS, 0);
    packet.bus_reset_at = 64;
    packet.bus_reset_ps = 7100;
    queue_packet(packet);
    queue_tile(7, 7);

    // bus reset while the FIFO is full behind an output stall
    while (dma_queue.size() > 0)
      @(posedge clk);
    completed = out_packets;
    queue_tile(1, 1);
    queue_tile(2, 2);
    queue_tile(3, 3);
    queue_tile(4, 4);
    queue_tile(5, 5);
    wait_output_beat(completed + 1, 500);
    bus_reset_blocked_ps = 40000;
    bus_reset_blocked = 100;
    sink_hold = 1'b1;
    while (bus_resets < 4)
      @(posedge clk);
    sink_hold = 1'b0;

    // Short bus resets into an idle block, each one bus cycle later than the one before relative to
    // the last release, so that the releases meet clk at phases spread over a whole period.
    while (dma_queue.size() > 0 || due_queue.size() > 0)
      @(posedge clk);
    repeat (100) @(posedge clk);
    for (int step = 0; step < RELEASE_SWEEP; step++) begin
      bus_reset_request_ps = 3000;
      while (bus_reset_request_ps > 0 || !s_axis_aresetn || release_edges >= 0)
        @(posedge s_axis_aclk);
      repeat (step) @(posedge s_axis_aclk);
    end
    queue_tile(6, 6);

    // Bus resets 0 to 7 edges after the last beat of a tile sent into an idle block, short and long
    // in turn. Neighbouring tiles differ in their first gain, so a missing optional packet is seen.
    tiles = '{0, 1, 3, 5, 6, 7, 0, 1};
    for (int gap = 0; gap < 8; gap++) begin
      wait_block_idle();
      packet = make_packet(SOURCE_TILE, tiles[gap], TILE_BEATS, tiles[gap]);
      packet.reset_after_last = gap;
      packet.bus_reset_ps = (gap % 2 == 0) ? 3000 : 40000;
      queue_packet(packet);
    end
    queue_tile(3, 3);
    planned_bus_resets = 4 + RELEASE_SWEEP + 8;
  endtask

  // An optional output packet that never comes is given up after 4000 cycles.
  task automatic wait_block_idle();
    while (dma_queue.size() > 0 || !s_axis_aresetn || reset_countdown >= 0 || release_edges >= 0)
      @(posedge clk);
    for (int idle_cycles = 0; idle_cycles < 4000 && due_queue.size() > 0; idle_cycles++)
      @(posedge clk);
    repeat (50) @(posedge clk);
  endtask

  task automatic test_core_reset();
    int last_packet;
    int completed;
    int pass_offsets [5];
    pass_offsets = '{100, 101, 700, 1300, 1900};
    queue_config(SOURCE_CFG_A);
    queue_tile(1, SET_T1_CFGA);
    queue_tile(2, SET_T2_CFGA);
    queue_tile(1, SET_T1_CFGA);
    last_packet = packets_queued;
    queue_tile(3, 3);
    wait_packet_beat(last_packet, 300);
    core_reset(40 * clk_period);
    completed = out_packets;

    queue_tile(4, 4);
    queue_tile(5, 5);
    queue_tile(6, 6);
    queue_tile(3, 3);
    wait_output_beat(completed + 1, 300);
    core_reset(3.1);
    completed = out_packets;

    // core reset while the FIFO is full behind an output stall
    queue_tile(7, 7);
    queue_tile(0, 0);
    queue_tile(5, 5);
    queue_tile(6, 6);
    wait_output_beat(completed + 1, 400);
    sink_hold = 1'b1;
    while (dma_blocked_run < 100)
      @(posedge clk);
    core_reset(20 * clk_period);
    sink_hold = 1'b0;

    queue_tile(2, 2);
    queue_tile(4, 4);
    last_packet = packets_queued;
    queue_tile(1, 1);

    // bus reset inside a core reset
    wait_packet_beat(last_packet, 300);
    wait_quiet();
    $display("note: core reset with a bus reset inside it");
    rst_n = 1'b0;
    bus_reset_request_ps = 100000;
    while (bus_reset_request_ps > 0 || !s_axis_aresetn)
      @(posedge clk);
    repeat (10) @(posedge clk);
    wait_quiet();
    rst_n = 1'b1;

    // core reset inside a bus reset, rst_n rising first
    queue_tile(3, 3);
    queue_tile(6, 6);
    last_packet = packets_queued;
    queue_tile(7, 7);
    wait_packet_beat(last_packet, 400);
    bus_reset_request_ps = 200000;
    while (s_axis_aresetn)
      @(posedge clk);
    repeat (5) @(posedge clk);
    core_reset(5 * clk_period);

    queue_tile(0, 0);
    queue_tile(5, 5);

    // core resets at chosen cycles after a tile is loaded into an idle core, reaching each pass
    for (int step = 0; step < 5; step++) begin
      while (dma_queue.size() > 0 || due_queue.size() > 0)
        @(posedge clk);
      repeat (50) @(posedge clk);
      queue_tile(step, step);
      while (dma_queue.size() > 0)
        @(posedge clk);
      repeat (pass_offsets[step]) @(posedge clk);
      core_reset(10 * clk_period);
      queue_tile(7 - step, 7 - step);
    end
    planned_core_resets = 10;
    planned_bus_resets = 2;
  endtask

  task automatic test_core_reset_in_config();
    int config_packet;
    queue_tile(0, 0);
    config_packet = packets_queued;
    queue_config(SOURCE_CFG_A);
    wait_packet_beat(config_packet, 60);
    core_reset(30 * clk_period);
    planned_core_resets = 1;

    queue_tile(1, 1);
    queue_config(SOURCE_CFG_A);
    queue_tile(2, SET_T2_CFGA);
  endtask

  // Beats 0 to 11 of packet A apply, beat 12 breaks the packet, and beats 13 to 30 are discarded.
  task automatic test_broken_config();
    packet_t packet;
    queue_tile(0, 0);
    packet = make_packet(SOURCE_CFG_A, 0, 31, NO_OUTPUT);
    packet.flip_first = 12;
    packet.flip_last = 29;
    packet.flip_step = 2;
    queue_packet(packet);
    queue_tile(3, SET_T3_CFGA12);
    queue_config(SOURCE_CFG_DEFAULT);
    queue_tile(7, 7);

    // Packet A's first 13 beats, the last with tuser low and tlast. Beat 12 is dropped and the
    // next packet starts normally.
    packet = make_packet(SOURCE_CFG_A, 0, 13, NO_OUTPUT);
    packet.flip_first = 12;
    packet.flip_last = 12;
    queue_packet(packet);
    queue_tile(3, SET_T3_CFGA12);
  endtask

  task automatic test_framing();
    packet_t packet;
    queue_tile(0, 0);
    queue_packet(make_packet(SOURCE_TILE, 5, 700, SET_UNITY));
    queue_tile(1, 1);
    queue_packet(make_packet(SOURCE_TILE, 6, 1100, SET_UNITY));
    queue_tile(2, 2);
    packet = make_packet(SOURCE_TILE, 7, TILE_BEATS, SET_UNITY);
    packet.flip_first = 400;
    packet.flip_last = TILE_BEATS - 1;
    queue_packet(packet);
    queue_tile(3, 3);
    queue_packet(make_packet(SOURCE_TILE, 4, 1, SET_UNITY));
    queue_tile(4, 4);

    // A lost tlast: the next tile is discarded with the rest of the long one
    packet = make_packet(SOURCE_TILE, 5, TILE_BEATS, SET_UNITY);
    packet.no_last = 1;
    queue_packet(packet);
    queue_tile(1, NO_OUTPUT);
    queue_tile(2, 2);

    // A short tile without tlast: the configuration packet behind it is discarded
    packet = make_packet(SOURCE_TILE, 6, 700, SET_UNITY);
    packet.no_last = 1;
    queue_packet(packet);
    queue_config(SOURCE_CFG_A);
    queue_tile(3, 3);
  endtask

  // The interrupted packets only rewrite values that packet A already set, so the configuration after
  // each bus reset is packet A however many of their beats were applied.
  task automatic test_bus_reset_in_config();
    packet_t packet;
    queue_tile(0, 0);
    queue_config(SOURCE_CFG_A);
    queue_tile(1, SET_T1_CFGA);

    packet = make_packet(SOURCE_CFG_A, 0, CFG_A_BEATS, NO_OUTPUT);
    packet.bus_reset_at = 60;
    packet.bus_reset_ps = 150000;
    queue_packet(packet);
    queue_tile(2, SET_T2_CFGA);

    packet = make_packet(SOURCE_CFG_A, 0, 400, NO_OUTPUT);
    packet.flip_first = 12;
    packet.flip_last = 399;
    packet.bus_reset_at = 200;
    packet.bus_reset_ps = 3000;
    queue_packet(packet);
    queue_tile(1, SET_T1_CFGA);

    queue_config(SOURCE_CFG_B);
    queue_tile(4, SET_T4_CFGAB);

    // A long tile is loaded at beat 1,023, so a bus reset during its discard keeps the unity packet
    packet = make_packet(SOURCE_TILE, 6, 1300, SET_UNITY);
    packet.bus_reset_at = 1150;
    packet.bus_reset_ps = 40000;
    packet.loaded_at = 1024;
    queue_packet(packet);
    queue_tile(4, SET_T4_CFGAB);

    // bus resets into an idle block just after B has been applied
    config_then_bus_reset(0, 150000);
    config_then_bus_reset(9, 3000);
    planned_bus_resets = 5;
  endtask

  // A, then A's values and B's values for the same eight registers, then a bus reset once the FIFO
  // has drained. If the flush let the core take an old entry again, a register would go back to
  // its A value and tile 4 would differ. The reset flushes both FIFO pointers to 0, so a prefix of
  // 9 beats after an earlier reset leaves both pointers at 16 when B is done.
  task automatic config_then_bus_reset(input int prefix_beats, input int pulse_ps);
    while (dma_queue.size() > 0 || due_queue.size() > 0)
      @(posedge clk);
    repeat (200) @(posedge clk);
    if (prefix_beats > 0)
      queue_packet(make_packet(SOURCE_CFG_A, 0, prefix_beats, NO_OUTPUT));
    queue_config(SOURCE_CFG_A);
    queue_config(SOURCE_CFG_A_OVERLAP);
    queue_config(SOURCE_CFG_B);

    // The last beat is applied and the read pointer is back on the bus side about 7 edges after
    // the beat was taken, so the FIFO has only just emptied when the reset falls.
    while (dma_queue.size() > 0)
      @(posedge s_axis_aclk);
    idle_window = 1'b1;
    repeat (SETTLE_EDGES) @(posedge s_axis_aclk);
    idle_window = 1'b0;

    // The tile is offered from the first bus cycle after the release, and s_axis_tready rising
    // before the 13th edge fails the release check.
    bus_reset_request_ps = pulse_ps;
    while (bus_reset_request_ps > 0 || !s_axis_aresetn)
      @(posedge s_axis_aclk);
    queue_tile(4, SET_T4_CFGAB);
  endtask

  task automatic test_stalls();
    dma_gap_percent = 30;
    sink_random = 1'b1;
    if (seed % 2 == 1) begin
      queue_tile(2, 2);
      queue_tile(6, 6);
      queue_tile(4, 4);
      queue_tile(0, 0);
    end else begin
      queue_tile(3, 3);
      queue_config(SOURCE_CFG_A);
      queue_tile(1, SET_T1_CFGA);
      queue_tile(2, SET_T2_CFGA);
      queue_config(SOURCE_CFG_DEFAULT);
      queue_tile(5, 5);
    end
  endtask

  // MAIN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "backpressure", "bus_reset", "framing":   bus_period = 10.003;
      "core_reset", "bus_reset_in_config":      bus_period = 9.997;
      "stalls":                                  bus_period = (seed % 2 == 1) ? 10.003 : 9.997;
      default:                                   bus_period = 10.0;
    endcase
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("bus_period_ns=%f", bus_period));
    void'($urandom(seed));
    $display("note: test %s, clk %0.3f ns, s_axis_aclk %0.3f ns, seed %0d", test_name, clk_period, bus_period, seed);

    load_cases();
    if (error_count > 0) begin
      $display("BENCH FAIL test case files missing");
      $finish;
    end
    build_default_packet();
    build_overlap_packet();

    fork
      run_clock();
      run_bus_clock();
      run_dma();
      run_sink();
    join_none

    power_up();

    case (test_name)
      "workload":             test_workload();
      "config":               test_config();
      "backpressure":         test_backpressure();
      "bus_reset":            test_bus_reset();
      "core_reset":           test_core_reset();
      "core_reset_in_config": test_core_reset_in_config();
      "broken_config":        test_broken_config();
      "framing":              test_framing();
      "bus_reset_in_config":  test_bus_reset_in_config();
      "stalls":               test_stalls();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    finish_run();
  end

endmodule

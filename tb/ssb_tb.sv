// Kiowa-SSB top-level testbench
`timescale 1ns/1ps

module ssb_tb;
  import ssb_ref_pkg::*;

  localparam int MAX_TILES = 96;
  localparam int CASE_TILE_WORDS = 16 + 16 + 1 + 2048;
  localparam int CASE_MAX_TILES = 6;
  localparam longint AREA_BASE = 64'h10_0000_0000;
  localparam longint AREA_STEP = 64'h00_0100_0000;
  localparam longint SPECTRUM_OFFSET = 64'h00_0080_0000;

  // Clocks
  real period_ns = 0.9375;
  logic clk = 0;
  logic ingest_clk = 0;
  logic jtag_tck = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #0.8 ingest_clk = ~ingest_clk;
  end

  initial begin
    #1.7;
    forever #10 jtag_tck = ~jtag_tck;
  end

  // Inputs
  logic         rst_n = 0;
  logic         ingest_rst_n = 0;
  logic         jtag_trst_n = 0;
  logic         jtag_tms = 1;
  logic         jtag_tdi = 0;
  logic [255:0] det_tdata = 0;
  logic         det_tvalid = 0;
  logic         det_tlast = 0;
  logic         det_tuser = 0;
  logic         sts_tready = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [39:0]  scan_in = 0;

  // Inputs from the memory model
  wire          mem_awready;
  wire          mem_wready;
  wire  [3:0]   mem_bid;
  wire  [1:0]   mem_bresp;
  wire          mem_bvalid;
  wire          mem_arready;
  wire  [3:0]   mem_rid;
  wire  [511:0] mem_rdata;
  wire  [1:0]   mem_rresp;
  wire          mem_rlast;
  wire          mem_rvalid;

  `include "ssb_top_dut.svh"

  ssb_axi_memory memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (mem_awid),
    .awaddr  (mem_awaddr),
    .awlen   (mem_awlen),
    .awvalid (mem_awvalid),
    .awready (mem_awready),
    .wdata   (mem_wdata),
    .wstrb   (mem_wstrb),
    .wlast   (mem_wlast),
    .wvalid  (mem_wvalid),
    .wready  (mem_wready),
    .bid     (mem_bid),
    .bresp   (mem_bresp),
    .bvalid  (mem_bvalid),
    .bready  (mem_bready),
    .arid    (mem_arid),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .rid     (mem_rid),
    .rdata   (mem_rdata),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready)
  );

  // Run state
  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  bit checks_on = 0;

  // Loop bounds kept in variables so that the simulator does not unroll the loops
  int lanes = 16;
  int rows = 32;
  int groups = 64;
  logic [31:0] build_state = 32'h2545_f491;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0t %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0t [%0d] %s", $realtime, cycle, message);
  endfunction

  // Deterministic draws for configurations, so that every start gives the same tiles
  function automatic logic [31:0] draw();
    build_state = xorshift32(build_state);
    return build_state;
  endfunction

  // Tiles
  tile_cfg_t   tile_cfg [MAX_TILES];
  logic [255:0] tile_beat0 [MAX_TILES];
  logic [255:0] tile_beat1 [MAX_TILES];
  logic [31:0] tile_seed [MAX_TILES];
  bit          tile_from_memory [MAX_TILES];
  bit          tile_has_case [MAX_TILES];
  bit          tile_has_model [MAX_TILES];
  logic [31:0] case_re [MAX_TILES][1024];
  logic [31:0] case_im [MAX_TILES][1024];
  logic [31:0] model_re [MAX_TILES][1024];
  logic [31:0] model_im [MAX_TILES][1024];
  longint      accept_cycle [MAX_TILES];
  realtime     packet_ns [MAX_TILES];
  longint      first_read_cycle [MAX_TILES];
  longint      done_cycle [MAX_TILES];
  longint      done_field [MAX_TILES];
  int          tile_total = 0;
  int          pending_tiles [$];
  int          tiles_done = 0;
  int          expected_sequence = 0;

  // Counts of the tile being sent, frame-major: counts[frame * pixels + pixel]
  int counts [];

  function automatic void generate_counts(int t);
    int total;
    logic [31:0] state;
    total = 1024 * tile_cfg[t].rx * tile_cfg[t].ry;
    counts = new[total];
    state = tile_seed[t];
    for (int i = 0; i < total; i++) begin
      state = xorshift32(state);
      counts[i] = int'(state & 32'hFFF);
    end
  endfunction

  // Expected spectrum of a tile, from the counts sent or from the stacks in memory
  function automatic void build_model(int t, bit from_memory);
    int pixels;
    int stack [1024];
    logic [31:0] acc_re [1024];
    logic [31:0] acc_im [1024];
    pixels = tile_cfg[t].rx * tile_cfg[t].ry;
    for (int i = 0; i < 1024; i++) begin
      acc_re[i] = 0;
      acc_im[i] = 0;
    end
    for (int p = 0; p < pixels; p++) begin
      if (from_memory) begin
        for (int y = 0; y < rows; y++) begin
          logic [511:0] row;
          row = memory.read_beat(tile_cfg[t].stack_base + 40'(2048 * p) + 40'(64 * y));
          for (int x = 0; x < rows; x++)
            stack[32 * y + x] = int'(row[16 * x +: 12]);
        end
      end else begin
        for (int f = 0; f < 1024; f++)
          stack[f] = counts[f * pixels + p];
      end
      reference::add_stack(tile_cfg[t], p % tile_cfg[t].rx, p / tile_cfg[t].rx, stack, acc_re, acc_im);
    end
    model_re[t] = acc_re;
    model_im[t] = acc_im;
    tile_has_model[t] = 1;
  endfunction

  // Configuration beats
  function automatic logic [255:0] config_beat0(int rx, int ry, int center_x, int center_y, int q_step,
                                                longint radius_sq, int defocus, int astig_re, int astig_im,
                                                bit skip, bit garbage);
    logic [255:0] beat;
    beat = '0;
    if (garbage)
      for (int i = 0; i < 8; i++)
        beat[32 * i +: 32] = draw();
    beat[4:0] = 5'(rx - 1);
    beat[9:5] = 5'(ry - 1);
    beat[15:10] = 6'(center_x);
    beat[21:16] = 6'(center_y);
    beat[31:22] = 10'(q_step);
    beat[63:32] = 32'(radius_sq);
    beat[87:64] = 24'(defocus);
    beat[111:88] = 24'(astig_re);
    beat[135:112] = 24'(astig_im);
    beat[136] = skip;
    return beat;
  endfunction

  function automatic logic [255:0] config_beat1(logic [39:0] piece_base, logic [39:0] stack_base,
                                                logic [39:0] spectrum_base, bit garbage);
    logic [255:0] beat;
    beat = '0;
    if (garbage) begin
      for (int i = 0; i < 8; i++)
        beat[32 * i +: 32] = draw();
      piece_base[10:0] = 11'(draw());
      stack_base[10:0] = 11'(draw());
      spectrum_base[5:0] = 6'(draw());
    end
    beat[39:0] = piece_base;
    beat[79:40] = stack_base;
    beat[119:80] = spectrum_base;
    return beat;
  endfunction

  function automatic logic [39:0] area(int index);
    return 40'(AREA_BASE + AREA_STEP * index);
  endfunction

  function automatic int add_tile(logic [255:0] beat0, logic [255:0] beat1, logic [31:0] seed);
    int t;
    t = tile_total;
    if (t >= MAX_TILES) begin
      fail("too many tiles for the bench");
      $finish;
    end
    tile_total++;
    tile_beat0[t] = beat0;
    tile_beat1[t] = beat1;
    tile_seed[t] = seed;
    tile_cfg[t] = decode_config(beat0, beat1);
    tile_from_memory[t] = 0;
    tile_has_case[t] = 0;
    tile_has_model[t] = 0;
    return t;
  endfunction

  // Build a tile with an aperture over the region and drawn aberrations
  function automatic int make_tile(int rx, int ry, int area_index, bit skip, bit garbage);
    int largest, radius, center_x, center_y;
    logic [39:0] base;
    largest = (rx > ry) ? rx : ry;
    radius = 32 * largest + 24;
    center_x = rx - 1;
    center_y = ry - 1;
    base = area(area_index);
    return add_tile(config_beat0(rx, ry, center_x, center_y, radius / 6 + int'(draw() % 16),
                                 longint'(radius) * radius, int'(draw() % 8192) - 4096,
                                 int'(draw() % 4096) - 2048, int'(draw() % 4096) - 2048, skip, garbage),
                    config_beat1(base, base, 40'(base + SPECTRUM_OFFSET), garbage),
                    draw());
  endfunction

  // Case files from the reference model
  logic [31:0] case_words [CASE_TILE_WORDS * CASE_MAX_TILES + 1];

  function automatic int load_case(string name, output int first);
    string path;
    int tiles;
    path = {"tests/cases/", name, ".hex"};
    case_words[0] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);
    first = tile_total;
    if (case_words[0] == 32'hFFFF_FFFF) begin
      note($sformatf("no case file %s, the bench builds the tiles and checks them with its own model", path));
      return 0;
    end
    tiles = int'(case_words[0]);
    if (tiles < 1 || tiles > CASE_MAX_TILES) begin
      fail($sformatf("case file %s gives %0d tiles", path, tiles));
      return 0;
    end
    for (int i = 0; i < tiles; i++) begin
      int offset, t;
      logic [255:0] beat0, beat1;
      offset = 1 + CASE_TILE_WORDS * i;
      for (int word = 0; word < 8; word++) begin
        beat0[32 * word +: 32] = case_words[offset + word];
        beat1[32 * word +: 32] = case_words[offset + 16 + word];
      end
      t = add_tile(beat0, beat1, case_words[offset + 32]);
      for (int k = 0; k < 1024; k++) begin
        case_re[t][k] = case_words[offset + 33 + 2 * k];
        case_im[t][k] = case_words[offset + 34 + 2 * k];
      end
      tile_has_case[t] = 1;
    end
    note($sformatf("case %s: %0d tiles", path, tiles));
    return tiles;
  endfunction

  // Counts of one pixel in consecutive frames, a 16-bit lane each
  function automatic logic [511:0] pixel_frames(int p, int pixels, int first, int count);
    logic [511:0] beat;
    beat = '0;
    for (int n = 0; n < count; n++)
      beat[16 * n +: 16] = 16'(counts[(first + n) * pixels + p]);
    return beat;
  endfunction

  // Expected pieces and preloaded stacks
  function automatic void expect_pieces(int t);
    int pixels;
    pixels = tile_cfg[t].rx * tile_cfg[t].ry;
    memory.clear_piece_area(tile_cfg[t].piece_base, pixels, 1'b1);
    for (int p = 0; p < pixels; p++)
      for (int g = 0; g < groups; g++)
        memory.expect_piece(tile_cfg[t].piece_base + 40'(2048 * p) + 40'(32 * g),
                            256'(pixel_frames(p, pixels, 16 * g, lanes)));
  endfunction

  function automatic void preload_stacks(int t);
    int pixels;
    pixels = tile_cfg[t].rx * tile_cfg[t].ry;
    for (int p = 0; p < pixels; p++)
      for (int y = 0; y < rows; y++)
        memory.write_beat(tile_cfg[t].stack_base + 40'(2048 * p) + 40'(64 * y), pixel_frames(p, pixels, 32 * y, rows));
  endfunction

  // Fill a stack area with old contents that a closed tile may read
  function automatic void preload_old(logic [39:0] base, int pixels);
    for (int p = 0; p < pixels; p++) begin
      for (int y = 0; y < rows; y++) begin
        logic [511:0] row;
        for (int x = 0; x < rows; x++)
          row[16 * x +: 16] = 16'(draw() & 32'hFFF);
        memory.write_beat(base + 40'(2048 * p) + 40'(64 * y), row);
      end
    end
  endfunction

  // Detector stream driver
  int     ingest_gap_percent = 0;
  bit     random_side_bits = 0;
  bit     ingest_abort = 0;
  int     ingest_threads = 0;
  longint frame_stall_edges = 0;
  longint config_stall_edges = 0;
  longint frame_stall_window = 0;
  bit     boundary_open = 0;
  int     boundary_beats = 0;
  longint boundary_config_edges = 0;
  longint boundary_frame_edges = 0;
  longint boundary_longest = 0;
  int     boundary_limit = 1500;
  longint first_stall_cycle = 0;
  longint last_stall_cycle = 0;
  longint window_end_cycle = 0;
  int     frames_sent = 0;
  int     frame_beats_sent = 0;
  int     ingesting_tile = -1;
  int     closed_tile = -1;
  int     mark_frame = -1;
  int     mark_beat = 0;
  event   frame_mark;
  int     mid_config_frame = -1;
  int     mid_config_count = 1;
  event   mid_config_sent;

  // Drive on the falling edge and look at det_tready just before the rising edge,
  // because values driven at the rising edge from a task can reach the design in that same edge
  realtime idle_edge_time = -1.0;

  // Time and core cycle of the last beat handshake, and of the last packet's first beat
  realtime beat_taken_ns = 0;
  longint  beat_taken_cycle = 0;
  realtime packet_start_ns = 0;

  task automatic send_beat(input logic [255:0] data, input bit user, input bit last, input bit is_frame,
                           output bit taken);
    bit sent;
    taken = 0;
    if (ingest_abort)
      return;
    if ($realtime != idle_edge_time)
      @(negedge ingest_clk);
    while (ingest_gap_percent > 0 && $urandom_range(99) < ingest_gap_percent) begin
      det_tvalid = 0;
      @(negedge ingest_clk);
    end
    det_tdata = data;
    det_tuser = user;
    det_tlast = last;
    det_tvalid = 1;
    // Count the beat as sent exactly when det_tvalid and det_tready are both high at the rising edge.
    // det_tready falls for a reset only at a rising edge, so a beat presented as a reset is asserted
    // is still sent at the next edge if det_tready is high there, and the driver stops after it.
    forever begin
      #0.7;
      sent = det_tvalid && det_tready;
      @(posedge ingest_clk);
      if (sent)
        break;
      if (boundary_open) begin
        if (is_frame)
          boundary_frame_edges++;
        else
          boundary_config_edges++;
      end else if (is_frame) begin
        if (frame_stall_edges == 0)
          first_stall_cycle = cycle;
        last_stall_cycle = cycle;
        frame_stall_edges++;
        if (cycle < window_end_cycle)
          frame_stall_window++;
      end else begin
        config_stall_edges++;
      end
      @(negedge ingest_clk);
      if (ingest_abort) begin
        det_tvalid = 0;
        idle_edge_time = $realtime;
        return;
      end
    end
    taken = 1;
    beat_taken_ns = $realtime;
    beat_taken_cycle = cycle;
    @(negedge ingest_clk);
    det_tvalid = 0;
    idle_edge_time = $realtime;
  endtask

  // A tile's configuration may wait at the port until every earlier tile's processing has started.
  // Stalls from its configuration packet to its 256th frame beat are charged to that wait.
  function automatic void open_boundary();
    boundary_open = 1;
    boundary_beats = 0;
    boundary_config_edges = 0;
    boundary_frame_edges = 0;
  endfunction

  function automatic void close_boundary(int t);
    longint core_cycles;
    if (!boundary_open)
      return;
    boundary_open = 0;
    core_cycles = longint'($rtoi(real'(boundary_config_edges + boundary_frame_edges) * 1.6 / period_ns + 0.5));
    if (core_cycles > boundary_longest)
      boundary_longest = core_cycles;
    if (core_cycles > 0)
      note($sformatf("tile %0d start: det_tready low for %0d core cycles (%0d ingest cycles on its configuration, %0d on its first frames)",
                     t, core_cycles, boundary_config_edges, boundary_frame_edges));
  endfunction

  task automatic send_config(input logic [255:0] beat0, input logic [255:0] beat1, output bit taken);
    bit first;
    send_beat(beat0, 1'b1, random_side_bits ? 1'($urandom) : 1'b0, 1'b0, first);
    taken = 0;
    if (!first)
      return;
    packet_start_ns = beat_taken_ns;
    send_beat(beat1, random_side_bits ? 1'($urandom) : 1'b0, random_side_bits ? 1'($urandom) : 1'b1, 1'b0, taken);
  endtask

  task automatic send_frame_beats(input int t, input int f);
    int pixels, beats;
    pixels = tile_cfg[t].rx * tile_cfg[t].ry;
    beats = (pixels + 15) / 16;
    frame_beats_sent = 0;
    for (int b = 0; b < beats; b++) begin
      logic [255:0] data;
      bit taken, user, last;
      for (int lane = 0; lane < lanes; lane++) begin
        int p;
        p = 16 * b + lane;
        data[16 * lane +: 16] = 16'($urandom);
        if (p < pixels)
          data[16 * lane +: 12] = 12'(counts[f * pixels + p]);
      end
      user = (b == 0) ? 1'b0 : (random_side_bits ? 1'($urandom) : 1'b0);
      last = random_side_bits ? 1'($urandom) : (b == beats - 1);
      send_beat(data, user, last, 1'b1, taken);
      if (!taken)
        return;
      frame_beats_sent++;
      if (boundary_open) begin
        boundary_beats++;
        if (boundary_beats >= 256)
          close_boundary(t);
      end
      if (f == mark_frame && b == mark_beat)
        ->frame_mark;
    end
    frames_sent++;
    frame_beats_sent = 0;
  endtask

  // Hand a tile to the engine: expectations, configuration packet, frames
  task automatic send_tile(input int t, input int frames);
    bit taken;
    int pixels;
    ingest_threads++;
    pixels = tile_cfg[t].rx * tile_cfg[t].ry;
    generate_counts(t);
    if (tile_cfg[t].skip_ingest) begin
      memory.clear_piece_area(tile_cfg[t].piece_base, pixels, 1'b1);
      preload_stacks(t);
    end else begin
      expect_pieces(t);
    end
    if (!tile_has_model[t] && !tile_from_memory[t])
      build_model(t, 1'b0);
    open_boundary();
    send_config(tile_beat0[t], tile_beat1[t], taken);
    if (tile_cfg[t].skip_ingest || !taken)
      close_boundary(t);
    if (taken) begin
      pending_tiles.push_back(t);
      accept_cycle[t] = cycle;
      packet_ns[t] = packet_start_ns;
      note($sformatf("tile %0d accepted: region %0dx%0d, %0s", t, tile_cfg[t].rx, tile_cfg[t].ry,
                     tile_cfg[t].skip_ingest ? "stacks preloaded" : "frames follow"));
      if (!tile_cfg[t].skip_ingest) begin
        frames_sent = 0;
        ingesting_tile = t;
        for (int f = 0; f < frames && !ingest_abort; f++) begin
          if (f == mid_config_frame) begin
            for (int i = 0; i < mid_config_count; i++) begin
              int extra;
              extra = make_tile(4, 4, 40, 0, 1);
              send_config(tile_beat0[extra], tile_beat1[extra], taken);
            end
            note($sformatf("%0d configuration packets sent in mid-tile", mid_config_count));
            ->mid_config_sent;
          end
          send_frame_beats(t, f);
        end
        if (frames_sent == frames)
          ingesting_tile = -1;
      end
    end
    close_boundary(t);
    ingest_threads--;
  endtask

  task automatic send_dropped_frames(input int count, input int beats);
    bit taken;
    for (int f = 0; f < count; f++)
      for (int b = 0; b < beats; b++)
        send_beat({8{$urandom}}, 1'b0, b == beats - 1, 1'b1, taken);
  endtask

  // Stop the stream driver once the beat that it presents is sent or refused
  task automatic abort_ingest();
    ingest_abort = 1;
    while (ingest_threads > 0)
      @(posedge ingest_clk);
    ingest_abort = 0;

    // Report what a tile closed by an ingest reset received, the beat in flight included
    if (closed_tile >= 0)
      note($sformatf("tile %0d closed by the ingest reset after %0d whole frames and %0d beats of the next",
                     closed_tile, frames_sent, frame_beats_sent));
    closed_tile = -1;
  endtask

  // Status stream
  int          sts_gap_percent = 0;
  logic [63:0] sts_messages [$];
  longint      sts_times [$];
  bit          sts_stalled = 0;
  logic [63:0] sts_held = 0;
  int          error_allowed = 0;
  int          error_seen = 0;
  int          error_messages = 0;
  int          bist_messages = 0;
  logic [31:0] bist_last_map = 0;
  longint      bist_last_cycle = 0;
  bit          drop_allowed = 0;
  bit          sts_hold = 0;
  bit          sts_toggle = 0;
  int          drop_flags = 0;
  bit          drop_expected = 0;
  logic [63:0] sts_log [$];
  longint      sts_log_times [$];

  always @(posedge clk) begin
    if (checks_on && rst_n && sts_stalled && (!sts_tvalid || sts_tdata != sts_held))
      fail("status message changed or dropped before its handshake");
    if (rst_n && sts_tvalid && sts_tready) begin
      if (!sts_tlast)
        fail("status message without TLAST");
      sts_messages.push_back(sts_tdata);
      sts_times.push_back(cycle);
    end
    sts_stalled <= rst_n && sts_tvalid && !sts_tready;
    sts_held <= sts_tdata;
    if (sts_toggle)
      sts_tready <= !sts_tready;
    else
      sts_tready <= !sts_hold && !(sts_gap_percent > 0 && $urandom_range(99) < sts_gap_percent);
  end

  always @(posedge clk) begin
    while (sts_messages.size() > 0) begin
      logic [63:0] message;
      longint at;
      message = sts_messages.pop_front();
      at = sts_times.pop_front();
      handle_status(message, at);
    end
  end

  function automatic void handle_status(logic [63:0] message, longint at);
    sts_log.push_back(message);
    sts_log_times.push_back(at);
    if (message[59] && !drop_allowed)
      fail($sformatf("status %h reports dropped messages", message));
    if (message[59]) begin
      drop_flags++;
      note($sformatf("status %h reports dropped messages", message));
    end
    if (drop_expected) begin
      if (!message[59])
        fail($sformatf("status %h, the first message after the overflow, lacks bit 59", message));
      drop_expected = 0;
      drop_allowed = 0;
    end
    case (message[63:60])
      4'd1: begin
        if (message[47:32] != 0)
          fail($sformatf("tile done %h has bits 47:32 set", message));
        tile_done(int'(message[58:48]), longint'(message[31:0]), at);
      end
      4'd2: begin
        if (message[58:32] != 0)
          fail($sformatf("BIST done %h has bits 58:32 set", message));
        bist_messages++;
        bist_last_map = message[31:0];
        bist_last_cycle = at;
        note($sformatf("BIST done message, fail map %h", message[31:0]));
      end
      4'd3: begin
        if (message[58:48] != 0 || message[47:37] != 0 || message[31:0] != 0)
          fail($sformatf("error message %h has reserved bits set", message));
        if (message[36:32] == 0)
          fail($sformatf("error message %h has no error bit", message));
        if ((int'(message[36:32]) & ~error_allowed) != 0)
          fail($sformatf("unexpected error bits %b", message[36:32]));
        error_seen |= int'(message[36:32]);
        error_messages++;
        note($sformatf("error message, bits %b", message[36:32]));
      end
      default:
        fail($sformatf("status message of type %0d", message[63:60]));
    endcase
  endfunction

  // Stack reads and returns of a tile. Its reads come after the last row of the
  // tile processed before it, and after its own configuration.
  longint reads_free_from = 0;

  function automatic bit in_stacks(int t, logic [39:0] addr);
    return addr >= tile_cfg[t].stack_base && addr - tile_cfg[t].stack_base < 40'(2048 * tile_cfg[t].rx * tile_cfg[t].ry);
  endfunction

  function automatic longint first_stack_read(int t);
    longint first;
    first = -1;
    for (int i = memory.stack_read_time.size() - 1;
         i >= 0 && memory.stack_read_time[i] >= accept_cycle[t] && memory.stack_read_time[i] >= reads_free_from; i--)
      if (in_stacks(t, memory.stack_read_addr[i]))
        first = memory.stack_read_time[i];
    return first;
  endfunction

  function automatic longint last_stack_return(int t);
    for (int i = memory.row_return_time.size() - 1;
         i >= 0 && memory.row_return_time[i] >= accept_cycle[t] && memory.row_return_time[i] >= reads_free_from; i--)
      if (in_stacks(t, memory.row_return_addr[i]))
        return memory.row_return_time[i];
    return -1;
  endfunction

  function automatic bit in_pieces(int t, logic [39:0] addr);
    return addr >= tile_cfg[t].piece_base && addr - tile_cfg[t].piece_base < 40'(2048 * tile_cfg[t].rx * tile_cfg[t].ry);
  endfunction

  // Time of a tile's first or last stack row read since its packet, -1 if none
  function automatic realtime stack_read_ns_of(int t, bit last);
    realtime found;
    found = -1;
    foreach (memory.stack_read_ns[i])
      if (memory.stack_read_ns[i] >= packet_ns[t] && in_stacks(t, memory.stack_read_addr[i]) && (last || found < 0))
        found = memory.stack_read_ns[i];
    return found;
  endfunction

  // Time of a tile's last piece write response, -1 if none
  function automatic realtime last_piece_response_ns(int t);
    realtime found;
    found = -1;
    foreach (memory.piece_response_ns[i])
      if (memory.piece_response_ns[i] >= packet_ns[t] && in_pieces(t, memory.piece_response_addr[i]))
        found = memory.piece_response_ns[i];
    return found;
  endfunction

  // Tell whether a tile in flight has read no stack row since its packet
  function automatic bit tile_before_start();
    foreach (pending_tiles[i])
      if (stack_read_ns_of(pending_tiles[i], 0) < 0)
        return 1;
    return 0;
  endfunction

  // Check that no piece write reached a tile's stacks while the tile was reading them,
  // as the next tile that reuses the buffer would if its ingest were not held back
  function automatic void check_stack_reuse(int t);
    longint first, last;
    int overwritten;
    first = first_stack_read(t);
    last = last_stack_return(t);
    first_read_cycle[t] = first;
    if (first < 0 || last < 0)
      return;
    reads_free_from = last + 1;
    overwritten = 0;
    for (int i = memory.piece_write_time.size() - 1; i >= 0 && memory.piece_write_time[i] >= first; i--)
      if (memory.piece_write_time[i] <= last && in_stacks(t, memory.piece_write_addr[i]))
        overwritten++;
    if (overwritten > 0)
      fail($sformatf("tile %0d: %0d piece writes into its stacks between its first stack read (cycle %0d) and its last row (cycle %0d)",
                     t, overwritten, first, last));
  endfunction

  // Check a finished tile's spectrum in memory
  function automatic void tile_done(int number, longint field, longint at);
    int t, mismatches, case_disagree, unwritten, stray, unacknowledged;
    longint last_response;
    string reported;
    if (number != expected_sequence)
      fail($sformatf("tile done with sequence %0d, expected %0d", number, expected_sequence));
    expected_sequence = (expected_sequence + 1) % 2048;
    if (pending_tiles.size() == 0) begin
      fail($sformatf("tile done %0d without a tile in flight", number));
      return;
    end
    t = pending_tiles.pop_front();
    done_cycle[t] = at;
    done_field[t] = field;
    tiles_done++;
    if (tile_from_memory[t])
      build_model(t, 1'b1);
    check_stack_reuse(t);
    mismatches = 0;
    case_disagree = 0;
    unwritten = 0;
    unacknowledged = 0;
    last_response = -1;
    for (int b = 0; b < 128; b++) begin
      logic [39:0] addr;
      longint key;
      addr = tile_cfg[t].spectrum_base + 40'(64 * b);
      key = longint'(addr >> 6);
      if (!memory.spectrum_written.exists(key))
        unwritten++;
      else
        memory.spectrum_written.delete(key);
      if (!memory.spectrum_acknowledged.exists(key) || memory.spectrum_acknowledged[key] >= at)
        unacknowledged++;
      if (memory.spectrum_acknowledged.exists(key)) begin
        if (memory.spectrum_acknowledged[key] > last_response)
          last_response = memory.spectrum_acknowledged[key];
        memory.spectrum_acknowledged.delete(key);
      end
    end
    if (unacknowledged > 0)
      fail($sformatf("tile %0d: done message before %0d of its 128 spectrum write responses", t, unacknowledged));

    // Check the reported cycles. Processing starts after the configuration
    // is accepted and no later than the first stack read, and two cycles
    // either way cover where the count starts and stops.
    if (field >= 0 && last_response >= 0 && first_read_cycle[t] >= 0 &&
        (field < last_response - first_read_cycle[t] - 2 || field > last_response - accept_cycle[t] + 2))
      fail($sformatf("tile %0d done reports %0d cycles; its configuration was accepted %0d cycles and its first stack read %0d cycles before its last spectrum write response",
                     t, field, last_response - accept_cycle[t], last_response - first_read_cycle[t]));
    stray = memory.spectrum_written.size();
    memory.spectrum_written.delete();
    if (unwritten > 0)
      fail($sformatf("tile %0d: %0d spectrum beats not written", t, unwritten));
    if (stray > 0)
      fail($sformatf("tile %0d: %0d spectrum beats written outside its spectrum", t, stray));
    for (int i = 0; i < 1024; i++) begin
      logic [511:0] beat;
      logic [31:0] got_re, got_im;
      beat = memory.read_beat(tile_cfg[t].spectrum_base + 40'(64 * (i / 8)));
      got_re = beat[64 * (i % 8) +: 32];
      got_im = beat[64 * (i % 8) + 32 +: 32];
      if (got_re != model_re[t][i] || got_im != model_im[t][i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("tile %0d word %0d (qx %0d qy %0d): got (%0d, %0d), expected (%0d, %0d)", t, i, i % 32,
                         i / 32, $signed(got_re), $signed(got_im), $signed(model_re[t][i]), $signed(model_im[t][i])));
      end
      if (tile_has_case[t] && !tile_from_memory[t] && (case_re[t][i] != model_re[t][i] || case_im[t][i] != model_im[t][i])) begin
        case_disagree++;
        if (case_disagree <= 4)
          fail($sformatf("tile %0d word %0d: case file (%0d, %0d) and bench model (%0d, %0d) disagree", t, i,
                         $signed(case_re[t][i]), $signed(case_im[t][i]), $signed(model_re[t][i]), $signed(model_im[t][i])));
      end
    end
    reported = (field < 0) ? "no done message" : $sformatf("%0d cycles reported", field);
    if (field >= 0 && last_response >= 0 && first_read_cycle[t] >= 0)
      reported = $sformatf("%0s (%0d to %0d allowed)", reported, last_response - first_read_cycle[t] - 2,
                           last_response - accept_cycle[t] + 2);
    note($sformatf("tile %0d done, sequence %0d, %0s, %0s", t, number, reported,
                   mismatches == 0 ? "spectrum matches" : $sformatf("%0d words differ", mismatches)));
  endfunction

  // Reset checks
  int ingest_edges_in_reset = 0;
  int core_edges_in_reset = 0;
  bit bist_enabled = 0;
  int ingest_edges_enabled = 0;

  always @(posedge ingest_clk) begin
    if (!rst_n || !ingest_rst_n) begin
      if (checks_on && ingest_edges_in_reset >= 1 && det_tready)
        fail("det_tready high during a reset");
      ingest_edges_in_reset <= ingest_edges_in_reset + 1;
    end else begin
      ingest_edges_in_reset <= 0;
    end
    if (bist_enabled) begin
      if (checks_on && ingest_edges_enabled >= 16 && det_tready)
        fail("det_tready high while MBIST_CTRL.enable is set");
      ingest_edges_enabled <= ingest_edges_enabled + 1;
    end else begin
      ingest_edges_enabled <= 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checks_on && core_edges_in_reset >= 2 && (mem_awvalid || mem_wvalid || mem_arvalid || sts_tvalid))
        fail("a request is valid during the core reset");
      core_edges_in_reset <= core_edges_in_reset + 1;
    end else begin
      core_edges_in_reset <= 0;
    end
    if (checks_on && bist_enabled && ingest_edges_enabled >= 32 && (mem_awvalid || mem_arvalid))
      fail("a memory request while MBIST_CTRL.enable is set");
  end

  // Forget what a core reset abandons
  function automatic void core_reset_bookkeeping();
    foreach (pending_tiles[i]) begin
      int t;
      t = pending_tiles[i];
      memory.clear_piece_area(tile_cfg[t].piece_base, tile_cfg[t].rx * tile_cfg[t].ry, 1'b0);
    end
    pending_tiles.delete();
    ingesting_tile = -1;
    expected_sequence = 0;
    reads_free_from = cycle;
    memory.spectrum_written.delete();
    memory.spectrum_acknowledged.delete();
  endfunction

  // The tile being ingested keeps what it got; its pieces are no longer predictable
  function automatic void ingest_reset_bookkeeping();
    if (ingesting_tile >= 0) begin
      int t;
      t = ingesting_tile;
      tile_from_memory[t] = 1;
      memory.tolerate_piece_area(tile_cfg[t].piece_base, tile_cfg[t].rx * tile_cfg[t].ry);
      closed_tile = t;
    end
    ingesting_tile = -1;
  endfunction

  // Assert resets asynchronously, hold them for the given edges of both clocks
  task automatic pulse_reset(input bit core, input bit ingest, input int core_edges, input int ingest_edges);
    int edges_after;
    if (core)
      rst_n = 0;
    if (ingest)
      ingest_rst_n = 0;

    // Settle the bookkeeping at once, because the memory model takes nothing while rst_n is low
    if (core)
      core_reset_bookkeeping();
    else
      ingest_reset_bookkeeping();
    fork
      repeat (core_edges) @(posedge clk);
      repeat (ingest_edges) @(posedge ingest_clk);
    join
    #0.05;
    rst_n = 1;
    ingest_rst_n = 1;

    // Check that the detector port opens within 6 ingest cycles, unless a tile in flight has read
    // no stack row yet. That tile may not have started processing, and the next packet is then held.
    edges_after = 0;
    do begin
      @(negedge ingest_clk);
      edges_after++;
    end while (!det_tready && edges_after <= 7);
    if (!det_tready && !bist_enabled && !tile_before_start())
      fail($sformatf("det_tready still low %0d ingest cycles after the reset", edges_after));
  endtask

  // Reset while the stream driver stops, then send the next tile unless it is -1
  task automatic reset_and_send(input bit core, input bit ingest, input int core_edges, input int ingest_edges,
                                input int next);
    fork
      pulse_reset(core, ingest, core_edges, ingest_edges);
      begin
        abort_ingest();
        if (next >= 0)
          send_tile(next, 1024);
      end
    join
  endtask

  task automatic minimum_reset(input bit core, input bit ingest);
    pulse_reset(core, ingest, 8, 4);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_tiles(input int count, input longint limit);
    longint start;
    start = cycle;
    while (tiles_done < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d tiles done after %0d cycles", tiles_done, count, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_ingest_idle();
    while (ingest_threads > 0)
      @(posedge ingest_clk);
  endtask

  // TAP driver
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SH_DR, EX1_DR, PAU_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SH_IR, EX1_IR, PAU_IR, EX2_IR, UPD_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;
  longint     update_cycle = 0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR:    return tms ? TLR : RTI;
      RTI:    return tms ? SEL_DR : RTI;
      SEL_DR: return tms ? SEL_IR : CAP_DR;
      CAP_DR: return tms ? EX1_DR : SH_DR;
      SH_DR:  return tms ? EX1_DR : SH_DR;
      EX1_DR: return tms ? UPD_DR : PAU_DR;
      PAU_DR: return tms ? EX2_DR : PAU_DR;
      EX2_DR: return tms ? UPD_DR : SH_DR;
      UPD_DR: return tms ? SEL_DR : RTI;
      SEL_IR: return tms ? TLR : CAP_IR;
      CAP_IR: return tms ? EX1_IR : SH_IR;
      SH_IR:  return tms ? EX1_IR : SH_IR;
      EX1_IR: return tms ? UPD_IR : PAU_IR;
      PAU_IR: return tms ? EX2_IR : PAU_IR;
      EX2_IR: return tms ? UPD_IR : SH_IR;
      UPD_IR: return tms ? SEL_DR : RTI;
      default: return TLR;
    endcase
  endfunction

  // Follow the TAP from TMS and check that TDO is low outside the shift states
  always @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_state <= TLR;
    end else begin
      if (checks_on && tap_state != SH_DR && tap_state != SH_IR && jtag_tdo !== 1'b0)
        fail($sformatf("jtag_tdo is %b outside Shift-IR and Shift-DR (state %s)", jtag_tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, jtag_tms);
    end
  end

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms <= tms;
    jtag_tdi <= tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Step through the TMS levels of a string, first character first, with TDI low
  task automatic tap_move(input string levels);
    bit tdo;
    for (int i = 0; i < levels.len(); i++)
      tap_step(levels[i] == "1", 1'b0, tdo);
  endtask

  task automatic tap_reset_by_tms();
    bist_enabled = 0;
    tap_move("111110");
  endtask

  task automatic tap_reset_by_trst();
    @(negedge jtag_tck);
    jtag_trst_n = 0;
    bist_enabled = 0;
    @(negedge jtag_tck);
    jtag_trst_n = 1;
  endtask

  // Shift from and back to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_move("1100");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_move("10");
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_move("100");
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    update_cycle = cycle;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1055_B001;

  // Select a data register and shift it
  task automatic tap_access(input logic [3:0] code, input int length, input logic [63:0] data_in,
                            output logic [63:0] data_out);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
    tap_shift_dr(length, data_in, data_out);
  endtask

  task automatic mbist_write(input logic [31:0] pause, input bit start, input bit enable,
                             output logic [33:0] previous);
    logic [63:0] out;
    tap_access(IR_MBIST_CTRL, 34, {30'd0, pause, start, enable}, out);
    previous = out[33:0];
    bist_enabled = enable;
  endtask

  task automatic mbist_read_ctrl(output logic [33:0] value);
    logic [63:0] out;
    tap_access(IR_MBIST_CTRL, 34, 64'd0, out);
    value = out[33:0];
    if (value[0] != bist_enabled)
      fail("the MBIST_CTRL read-back changed the enable");
  endtask

  // Read MBIST_STATUS: {fail map, busy, fail, done}
  task automatic mbist_status(output logic [34:0] status);
    logic [63:0] out;
    tap_access(IR_MBIST_STATUS, 35, 64'd0, out);
    status = out[34:0];
  endtask

  // Start a run without a pause and wait up to 6,000 cycles for its done message
  task automatic start_bist(input int messages);
    logic [33:0] previous;
    mbist_write(32'd0, 1'b1, 1'b1, previous);
    while (bist_messages == messages && cycle - update_cycle < 6000)
      @(posedge clk);
  endtask

  // Start a run and expect one done message
  task automatic start_bist_once(input int messages, input string what);
    start_bist(messages);
    wait_cycles(3000);
    if (bist_messages != messages + 1)
      fail($sformatf("%s gave %0d BIST done messages", what, bist_messages - messages));
  endtask

  // Check that a core reset alone after a completed run starts no run and clears done
  task automatic core_reset_after_bist(input int settle_cycles, input string what);
    int messages;
    logic [34:0] status;
    messages = bist_messages;
    wait_cycles(settle_cycles);
    pulse_reset(1'b1, 1'b0, 8, 4);
    wait_cycles(4000);
    mbist_status(status);
    if (bist_messages != messages || status[2] != 0 || status[0] != 0)
      fail($sformatf("after %s: %0d BIST messages, status %h", what, bist_messages - messages, status));
  endtask

  // Run start-up: clocks settle, every reset held, then released
  task automatic power_up();
    rst_n = 0;
    ingest_rst_n = 0;
    jtag_trst_n = 0;
    repeat (20) @(posedge clk);
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    #0.11;
    rst_n = 1;
    ingest_rst_n = 1;
    repeat (30) @(posedge clk);
    memory.checking = 1;
    checks_on = 1;
  endtask

  task automatic finish_run();
    int missing;
    missing = memory.pieces_missing();
    if (missing > 0)
      fail($sformatf("%0d expected piece writes never came", missing));
    errors += memory.errors;
    memory.report_errors();
    note($sformatf("%0d piece writes, %0d stack row reads, %0d spectrum writes, %0d stack rows read unwritten",
                   memory.piece_writes, memory.stack_reads, memory.spectrum_writes, memory.unwritten_reads));
    note($sformatf("%0d write data beats ahead of their address, longest RREADY stall %0d cycles",
                   memory.early_writes, memory.longest_rready_stall));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  task automatic require_errors(input int bits);
    if ((error_seen & bits) != bits)
      fail($sformatf("error bits %b expected, %b seen", bits[4:0], error_seen[4:0]));
  endtask

  // Cycles between the first-row reads of one partition's stacks, in the middle of a tile
  function automatic real stack_interval(int first_read, int partition, logic [39:0] base, int pixels);
    longint times [$];
    for (int i = first_read; i < memory.stack_read_time.size(); i++) begin
      logic [39:0] offset;
      offset = memory.stack_read_addr[i] - base;
      if (memory.stack_read_addr[i] >= base && offset < 40'(2048 * pixels) && offset[10:0] == 0 &&
          (offset >> 11) % 4 == partition)
        times.push_back(memory.stack_read_time[i]);
    end
    if (times.size() < 3)
      return 0.0;
    if (times.size() >= 40)
      return real'(times[times.size() - 9] - times[8]) / real'(times.size() - 17);

    // Skip the first stack, whose rows go out on the credits held from reset
    return real'(times[times.size() - 1] - times[1]) / real'(times.size() - 2);
  endfunction

  // Tests

  task automatic test_sustained();
    int first, tiles, last;
    real per_stack;
    tiles = load_case("sustained", first);
    if (tiles == 0) begin
      void'(make_tile(32, 32, 0, 0, 0));
      void'(make_tile(32, 32, 1, 0, 0));
      tiles = 2;
    end
    for (int i = 0; i < tiles; i++)
      send_tile(first + i, 1024);
    wait_tiles(tiles, 1_400_000);
    if (frame_stall_edges != 0)
      fail($sformatf("det_tready low on %0d frame beats without memory backpressure, cycles %0d to %0d",
                     frame_stall_edges, first_stall_cycle, last_stall_cycle));
    note($sformatf("longest wait at a tile start %0d core cycles, other configuration waits %0d ingest cycles",
                   boundary_longest, config_stall_edges));
    if (boundary_longest > boundary_limit)
      fail($sformatf("det_tready low for %0d core cycles at a tile start, more than %0d", boundary_longest, boundary_limit));
    last = first + tiles - 1;
    per_stack = stack_interval(0, 0, tile_cfg[last].stack_base, tile_cfg[last].rx * tile_cfg[last].ry);
    $display("FIGURE tile_cycles %0d", done_cycle[first + tiles - 1] - done_cycle[first + tiles - 2]);
    $display("FIGURE stack_cycles %0d", longint'(per_stack + 0.5));
    note($sformatf("last tile reported %0d cycles from its processing start", done_field[first + tiles - 1]));
  endtask

  // Lead and trail of the power window inside a column pass, in core cycles. The
  // lead covers the FFT latency and the lune, weight and accumulator pipelines.
  localparam int WINDOW_LEAD = 96;
  localparam int WINDOW_TRAIL = 48;

  // Place the power window inside the column pass of stack k of every partition.
  // A partition's reads pause for its column pass, from the request of row 4 of its
  // next stack, on the credit of its last row, to that of row 5.
  function automatic void power_window(int t, int k, realtime started_ns);
    realtime from_ns, to_ns;
    longint from_cycle, to_cycle;
    int reads_inside, pieces_inside;
    from_ns = 0;
    to_ns = 1.0e12;
    from_cycle = 0;
    to_cycle = 64'h7FFF_FFFF_FFFF;
    for (int p = 0; p < 4; p++) begin
      logic [39:0] next_stack;
      int row4, row5;
      next_stack = tile_cfg[t].stack_base + 40'(2048 * (4 * (k + 1) + p));
      row4 = -1;
      row5 = -1;
      foreach (memory.stack_read_addr[i]) begin
        if (memory.stack_read_addr[i] == next_stack + 40'(64 * 4))
          row4 = i;
        if (memory.stack_read_addr[i] == next_stack + 40'(64 * 5))
          row5 = i;
      end
      if (row4 < 0 || row5 < 0) begin
        fail($sformatf("partition %0d: no reads of rows 4 and 5 of its stack %0d", p, k + 1));
        return;
      end
      note($sformatf("partition %0d: column pass of its stack %0d between cycles %0d and %0d", p, k,
                     memory.stack_read_time[row4], memory.stack_read_time[row5]));
      if (memory.stack_read_ns[row4] > from_ns) begin
        from_ns = memory.stack_read_ns[row4];
        from_cycle = memory.stack_read_time[row4];
      end
      if (memory.stack_read_ns[row5] < to_ns) begin
        to_ns = memory.stack_read_ns[row5];
        to_cycle = memory.stack_read_time[row5];
      end
    end
    from_ns += WINDOW_LEAD * period_ns;
    from_cycle += WINDOW_LEAD;
    to_ns -= WINDOW_TRAIL * period_ns;
    to_cycle -= WINDOW_TRAIL;

    // Check the window: long enough, in the first 100 us, no stack read, pieces at the ingest rate
    reads_inside = 0;
    foreach (memory.stack_read_time[i])
      if (memory.stack_read_time[i] >= from_cycle && memory.stack_read_time[i] <= to_cycle)
        reads_inside++;
    pieces_inside = 0;
    foreach (memory.piece_write_time[i])
      if (memory.piece_write_time[i] >= from_cycle && memory.piece_write_time[i] <= to_cycle)
        pieces_inside++;
    note($sformatf("power window from cycle %0d to %0d, %0d piece writes and %0d stack reads in it",
                   from_cycle, to_cycle, pieces_inside, reads_inside));
    if (to_cycle - from_cycle < 600)
      fail($sformatf("power window of %0d cycles, shorter than 600", to_cycle - from_cycle));
    if (to_ns > started_ns + 100_000.0)
      fail("power window ends after the first 100 us");
    if (reads_inside != 0)
      fail($sformatf("%0d stack reads inside the power window, which is not a shared column pass", reads_inside));
    if (real'(pieces_inside) < 0.4 * real'(to_cycle - from_cycle))
      fail($sformatf("%0d piece writes in %0d cycles of the power window, below the ingest rate", pieces_inside,
                     to_cycle - from_cycle));
    $display("FIGURE power_from_ns %0d", longint'($ceil(from_ns)));
    $display("FIGURE power_to_ns %0d", longint'($floor(to_ns)));
  endfunction

  task automatic test_virus();
    int first, tiles;
    realtime started_ns;
    tiles = load_case("virus", first);
    if (tiles == 0) begin
      void'(add_tile(config_beat0(32, 32, 31, 31, 600, 64'd2_000_000, 3000, -700, 450, 1'b1, 1'b0),
                     config_beat1(area(0), area(0), 40'(area(0) + SPECTRUM_OFFSET), 1'b0), 32'h9E37_79B9));
      void'(add_tile(config_beat0(32, 32, 31, 31, 600, 64'd2_000_000, -2500, 800, -300, 1'b0, 1'b0),
                     config_beat1(area(1), area(1), 40'(area(1) + SPECTRUM_OFFSET), 1'b0), 32'h7F4A_7C15));
      tiles = 2;
    end
    note($sformatf("virus tile: %0d lune samples of %0d", reference::lune_samples(tile_cfg[first]),
                   1023 * tile_cfg[first].rx * tile_cfg[first].ry));
    window_end_cycle = cycle + longint'(100_000.0 / period_ns);
    started_ns = $realtime;
    note("ingest at the full rate: the first 100 us from here");
    for (int i = 0; i < tiles; i++)
      send_tile(first + i, 1024);
    wait_tiles(1, 700_000);
    if (frame_stall_window != 0)
      fail($sformatf("det_tready low on %0d frame beats in the first 100 us", frame_stall_window));
    power_window(first, 15, started_ns);
    note($sformatf("longest wait at a tile start %0d core cycles", boundary_longest));
    if (boundary_longest > boundary_limit)
      fail($sformatf("det_tready low for %0d core cycles at a tile start, more than %0d", boundary_longest, boundary_limit));
    note($sformatf("ingest sent %0d frames of the second tile", frames_sent));
    abort_ingest();
    core_reset_bookkeeping();
  endtask

  task automatic test_reset_core();
    int first;
    error_allowed = 0;
    if (load_case("reset", first) != 3)
      finish_run();
    send_tile(first, 1024);
    fork
      send_tile(first + 1, 1024);
    join_none
    while (memory.stack_reads == 0)
      @(posedge clk);
    wait_cycles(3000);

    // Hold the write data until a piece's address waits without it while stack reads are open
    memory.hold_w = 1;
    wait_cycles(1);
    for (int i = 0; i < 2000 && !(memory.write_bursts.size() > 0 && memory.read_bursts.size() > 0); i++)
      @(posedge clk);
    memory.hold_w = 0;
    note($sformatf("core reset in mid-tile, %0d frames of the next tile sent, %0d write addresses without data, %0d reads open",
                   frames_sent, memory.write_bursts.size(), memory.read_bursts.size()));
    reset_and_send(1'b1, 1'b0, 24, 14, first + 2);
    wait_tiles(1, 20_000);
    if (done_cycle[first + 2] == 0)
      fail("the tile after the core reset did not finish");
    if (memory.abandoned_addresses == 0 || memory.abandoned_reads == 0)
      fail($sformatf("the core reset abandoned %0d write addresses and %0d reads, expected some of each",
                     memory.abandoned_addresses, memory.abandoned_reads));

    // Send small tiles back to back after an idle gap, some leaving partitions without a stack
    wait_cycles(5000);
    for (int i = 0; i < 4; i++) begin
      int rx, ry;
      rx = (i == 0) ? 2 : ((i == 2) ? 5 : 1);
      ry = (i == 3) ? 3 : 1;
      send_tile(make_tile(rx, ry, i, 0, 0), 1024);
    end
    wait_tiles(tiles_done + pending_tiles.size(), 60_000);
  endtask

  // Ingest reset in frame 15 of a tile's first group, after the corner turn has taken the group for
  // reading, at the falling edge at which the driver presents the given beat of that frame.
  // det_tready falls only at the next rising edge, so that beat is still sent and the driver stops
  // after it. What the pixels must hold follows from the beats sent, as the driver counted them.
  task automatic reset_in_last_frame(input int rx, input int ry, input int area_index, input int presented);
    int closed, pixels, writes, written, wrong, whole_frames, partial_beats;
    logic [511:0] row;
    logic [255:0] old_piece [1024];
    error_seen = 0;
    pixels = rx * ry;
    closed = make_tile(rx, ry, area_index, 0, 0);
    preload_old(tile_cfg[closed].stack_base, pixels);
    for (int p = 0; p < pixels; p++) begin
      row = memory.read_beat(tile_cfg[closed].stack_base + 40'(2048 * p));
      old_piece[p] = row[255:0];
    end
    writes = memory.piece_writes;
    mark_frame = 15;
    mark_beat = presented - 1;
    fork
      send_tile(closed, 1024);
    join_none
    @(frame_mark);
    mark_frame = -1;
    note($sformatf("ingest reset in frame 15 of the first group as its beat %0d is presented", presented));
    reset_and_send(1'b0, 1'b1, 12, 10, -1);
    whole_frames = frames_sent;
    partial_beats = frame_beats_sent;
    wait_tiles(tiles_done + pending_tiles.size(), 80_000);
    require_errors(5'b10000);

    // Check each pixel's first piece. A pixel whose 16 frames of the group were all sent holds its
    // whole piece, also in a cut frame 15, and one whose beat of frame 15 was not sent keeps its old row.
    written = 0;
    wrong = 0;
    for (int p = 0; p < pixels; p++) begin
      logic [255:0] piece;
      bit group_whole, pixel_sent;
      string problem;
      row = memory.read_beat(tile_cfg[closed].stack_base + 40'(2048 * p));
      piece = 256'(pixel_frames(p, pixels, 0, lanes));
      group_whole = whole_frames >= 16;
      pixel_sent = group_whole || (whole_frames == 15 && p / 16 < partial_beats);
      problem = "";
      if (pixel_sent && row[255:0] == piece)
        written++;
      else if (pixel_sent)
        problem = "not its piece, although all 16 of its frames in the group were sent before the reset: a piece is written for every pixel whose frames of the group all arrived (interface description, Ingest errors)";
      else if (row[255:0] != old_piece[p])
        problem = "not its old row, although its beat of frame 15 was never sent: a missing piece is not written (interface description, Ingest errors)";

      // Report the first few pixels in full and count the rest
      if (problem != "") begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("pixel %0d holds %h after the ingest reset, %s", p, row[255:0], problem));
      end
    end
    note($sformatf("%0d whole pieces of the closed group written, %0d piece writes, %0d pixels wrong",
                   written, memory.piece_writes - writes, wrong));
    if (memory.piece_writes - writes != written)
      fail($sformatf("%0d piece writes for %0d whole pieces of the closed group", memory.piece_writes - writes, written));
  endtask

  task automatic test_reset_ingest();
    int first;
    error_allowed = 5'b10000;
    if (load_case("reset", first) != 3)
      finish_run();
    preload_old(tile_cfg[first + 1].stack_base, tile_cfg[first + 1].rx * tile_cfg[first + 1].ry);
    send_tile(first, 1024);
    mark_frame = 300;
    mark_beat = 0;
    fork
      send_tile(first + 1, 1024);
    join_none
    @(frame_mark);
    note("ingest reset in mid-frame while the previous tile is processed");
    reset_and_send(1'b0, 1'b1, 12, 10, first + 2);
    wait_tiles(3, 40_000);
    require_errors(5'b10000);

    // Reset as the last beat of a 12x8 tile's frame 15 is presented, which completes the group, then
    // as beat 1 of a 12x3 tile's frame 15 is presented, which cuts the frame and leaves pixels 32 to 35
    // without it. The smaller region keeps the run short.
    reset_in_last_frame(12, 8, 7, 5);
    reset_in_last_frame(12, 3, 18, 1);

    reset_after_held_packets();
    reset_at_group_pickup();
  endtask

  // Ingest reset 50 core cycles after the last beat taken from three preloaded tiles' packets.
  // The reset drops only a packet that it cuts, so every packet taken gives its tile done message.
  task automatic reset_after_held_packets();
    int held [3];
    longint start;
    for (int i = 0; i < 3; i++)
      held[i] = make_tile(i == 0 ? 4 : 1, i == 0 ? 4 : 1, 13 + i, 1, 0);
    note("three preloaded tiles back to back, then an ingest reset");
    fork
      begin
        for (int i = 0; i < 3; i++)
          send_tile(held[i], 0);
      end
    join_none
    while (pending_tiles.size() < 2)
      @(posedge clk);
    while (cycle - beat_taken_cycle < 50)
      @(posedge clk);
    note($sformatf("ingest reset 50 core cycles after the last beat taken, %0d packets taken", pending_tiles.size()));
    reset_and_send(1'b0, 1'b1, 8, 4, -1);

    // Check that every packet taken is accounted for
    start = cycle;
    while (pending_tiles.size() > 0 && cycle - start < 25_000)
      @(posedge clk);
    foreach (pending_tiles[i])
      fail($sformatf("tile %0d's configuration packet was taken before the ingest reset, and no tile done message came in 25000 cycles: an ingest reset drops only a configuration packet that it cuts (interface description, Resets)",
                     pending_tiles[i]));
    pending_tiles.delete();
  endtask

  // Ingest reset just after the one beat of frame 15 of the second group is sent, as that frame starts
  // in the corner turn, a pickup cycle, then a new tile. The next frame, presented at the falling edge
  // of the reset, is sent too, because det_tready falls only at the next rising edge. The hazard of a
  // reset used as data there needs the assertion to reach the write and read sides in one cycle, which
  // takes gate delays. Zero-delay simulation always orders the two, so this case passes whether or not
  // the corner turn takes the synchronized reset as data.
  task automatic reset_at_group_pickup();
    int closed, next;
    error_seen = 0;
    closed = make_tile(2, 2, 16, 0, 0);
    next = make_tile(2, 2, 17, 0, 0);
    preload_old(tile_cfg[closed].stack_base, 4);
    mark_frame = 31;
    mark_beat = 0;
    fork
      send_tile(closed, 1024);
    join_none
    @(frame_mark);
    mark_frame = -1;
    note("ingest reset just after frame 15 of the second group is sent");
    reset_and_send(1'b0, 1'b1, 8, 4, next);
    wait_tiles(tiles_done + pending_tiles.size(), 20_000);
    require_errors(5'b10000);
  endtask

  // Ingest reset at the falling edge 0 to 3 ingest cycles after the last beat of an ingest tile's
  // packet, with no frame sent. The tile's ingest starts when its packet is taken, so the reset closes it.
  task automatic reset_after_packet();
    for (int delay = 0; delay < 4; delay++) begin
      int t, first_message, closed_at, done_at;
      bit taken;
      longint start;
      t = make_tile(2, 1, 8 + delay, 0, 0);
      preload_old(tile_cfg[t].stack_base, 2);
      tile_from_memory[t] = 1;
      error_seen = 0;
      first_message = sts_log.size();
      send_config(tile_beat0[t], tile_beat1[t], taken);
      if (!taken) begin
        fail($sformatf("tile %0d's configuration packet was not taken with the engine idle", t));
        continue;
      end
      pending_tiles.push_back(t);
      accept_cycle[t] = cycle;
      packet_ns[t] = packet_start_ns;
      repeat (delay) @(negedge ingest_clk);
      note($sformatf("tile %0d accepted: region 2x1, no frame; ingest reset %0d ingest cycles after its last beat", t, delay));
      minimum_reset(1'b0, 1'b1);

      // Check for error bit 4 and then the tile done message
      start = cycle;
      while (pending_tiles.size() > 0 && cycle - start < 10_000)
        @(posedge clk);
      closed_at = -1;
      done_at = -1;
      for (int i = first_message; i < sts_log.size(); i++) begin
        if (sts_log[i][63:60] == 4'd3 && sts_log[i][36] && closed_at < 0)
          closed_at = i;
        if (sts_log[i][63:60] == 4'd1 && done_at < 0)
          done_at = i;
      end
      if (pending_tiles.size() > 0) begin
        fail($sformatf("tile %0d, whose packet was taken %0d ingest cycles before an ingest reset, gave %0s and no tile done message in 10000 cycles: its ingest started with the packet, so the reset must close it, report error bit 4 and process it (interface description, Tile flow and Ingest errors)",
                       t, delay, closed_at < 0 ? "no error bit 4" : "error bit 4"));
        pending_tiles.delete();
      end else if (closed_at < 0 || closed_at > done_at) begin
        fail($sformatf("tile %0d, closed by an ingest reset %0d ingest cycles after its packet, gave no error bit 4 before its tile done message (interface description, Ingest errors)",
                       t, delay));
      end
    end
  endtask

  // Minimum-length resets, swept across the phases of a transfer into the core.
  // The next tile's first beat waits on the port through every reset.
  task automatic test_reset_minimum();
    int steps, first, current;
    error_allowed = 5'b10000;
    if (load_case("reset", first) != 3)
      finish_run();
    steps = 12;
    void'($value$plusargs("steps=%d", steps));
    for (int kind = 0; kind < 3; kind++) begin
      bit core, ingest;
      core = kind != 0;
      ingest = kind != 1;
      current = make_tile(2, 2, 3 * kind % 3, 0, 0);
      mark_frame = 20 + int'(draw() % 900);
      mark_beat = 0;
      fork
        send_tile(current, 1024);
      join_none
      for (int step = 0; step < steps; step++) begin
        int next;
        @(frame_mark);
        if (step == 0)
          #(real'(draw() % 1600) / 1000.0);
        else
          #(0.4 * step + 0.05);
        next = (step == steps - 1) ? first + 2 : make_tile(2, 2, (3 * kind + step + 1) % 3, 0, 0);
        mark_frame = (step == steps - 1) ? -1 : 100;
        fork
          minimum_reset(core, ingest);
          begin
            abort_ingest();
            fork
              send_tile(next, 1024);
            join_none
          end
        join
      end
      wait_ingest_idle();
      wait_tiles(tiles_done + pending_tiles.size(), 40_000 + 4_000 * steps);
      note($sformatf("%0s reset at minimum length in %0d phases, the tile after it checked",
                     kind == 0 ? "ingest" : (kind == 1 ? "core" : "both"), steps));
    end
    require_errors(5'b10000);

    reset_after_packet();
  endtask

  // Configuration hold at the port. A packet is taken only once every earlier tile has
  // started processing, and tile t + 1 starts only after tile t's last stack row read.
  task automatic config_hold_cases();
    int held [3];
    int ingested, next;
    realtime last_read, acknowledged, first_read;

    // Send three preloaded tiles back to back, det_tvalid high on all six beats
    for (int i = 0; i < 3; i++)
      held[i] = make_tile(i == 0 ? 4 : 1, i == 0 ? 4 : 1, 8 + i, 1, 0);
    note("three preloaded tiles back to back with the engine idle");
    for (int i = 0; i < 3; i++)
      send_tile(held[i], 0);
    wait_tiles(tiles_done + pending_tiles.size(), 40_000);

    // Check that tile 2 waited at the port for tile 1's start, and no longer
    last_read = stack_read_ns_of(held[0], 1);
    note($sformatf("tile %0d's packet taken at %0.1f ns, tile %0d's last stack row read at %0.1f ns",
                   held[2], packet_ns[held[2]], held[0], last_read));
    if (last_read < 0 || packet_ns[held[2]] <= last_read)
      fail($sformatf("tile %0d's configuration packet was taken at %0.1f ns, before tile %0d's last stack row read at %0.1f ns, so before tile %0d had started processing: det_tready must stay low until every earlier tile's processing has started (interface description, Tile flow)",
                     held[2], packet_ns[held[2]], held[0], last_read, held[1]));
    if (accept_cycle[held[2]] >= done_cycle[held[1]])
      fail($sformatf("tile %0d's configuration packet was taken at cycle %0d, after tile %0d's done message at cycle %0d",
                     held[2], accept_cycle[held[2]], held[1], done_cycle[held[1]]));

    // Send a preloaded tile right after the last frame of an ingested one
    ingested = make_tile(2, 2, 11, 0, 0);
    next = make_tile(1, 1, 12, 1, 0);
    note("a packet right after the last frame of an ingested tile");
    send_tile(ingested, 1024);
    send_tile(next, 0);
    wait_tiles(tiles_done + pending_tiles.size(), 40_000);

    // Check that the packet waited for the ingested tile's last piece write response
    acknowledged = last_piece_response_ns(ingested);
    first_read = stack_read_ns_of(ingested, 0);
    note($sformatf("tile %0d's packet taken at %0.1f ns, tile %0d's last piece write response at %0.1f ns and first stack row read at %0.1f ns",
                   next, packet_ns[next], ingested, acknowledged, first_read));
    if (acknowledged < 0 || packet_ns[next] <= acknowledged)
      fail($sformatf("tile %0d's configuration packet was taken at %0.1f ns, before tile %0d's last piece write response at %0.1f ns, so before tile %0d's ingest was complete and its processing had started: det_tready must stay low until then (interface description, Tile flow)",
                     next, packet_ns[next], ingested, acknowledged, ingested));
  endtask

  task automatic test_config();
    int regions, extremes, first_regions, first_extremes, skip, last, beats, target, messages, drops;
    error_allowed = 5'b00011;
    random_side_bits = 1;
    regions = load_case("regions", first_regions);
    extremes = load_case("extremes", first_extremes);

    // Frames before any configuration
    send_dropped_frames(3, 1);
    wait_cycles(200);
    if (error_seen != 5'b00010)
      fail($sformatf("frames before a configuration gave error bits %b", error_seen[4:0]));
    error_seen = 0;

    // Regions of three, two and one pixels first after power-up, so that some
    // partitions get no stack while their accumulators hold the SRAMs' random contents
    for (int i = 0; i < 3; i++)
      send_tile(make_tile((i == 1) ? 2 : 1, (i == 0) ? 3 : 1, 5 + i, 0, 0), 1024);
    wait_tiles(3, 40_000);

    // Hold the status stream while six packets inside the first tile are dropped, so the queue overflows
    sts_hold = 1;
    drop_allowed = 1;
    messages = error_messages;
    drops = drop_flags;
    mid_config_frame = 500;
    mid_config_count = 6;
    fork
      begin
        @(mid_config_sent);
        wait_cycles(300);
        sts_hold = 0;
        wait_cycles(50);
        note($sformatf("status stream released: %0d error messages delivered, %0d with bit 59",
                       error_messages - messages, drop_flags - drops));
        if (error_messages - messages != 4)
          fail($sformatf("%0d error messages delivered after the queue overflowed, expected 4", error_messages - messages));
        // Accept bit 59 on the first queued message or on the first message queued after the drop
        if (drop_flags - drops > 1)
          fail($sformatf("%0d messages with bit 59 after the queue overflowed, expected 1", drop_flags - drops));
        if (drop_flags - drops == 1)
          drop_allowed = 0;
        else
          drop_expected = 1;
      end
    join_none

    // Consecutive tiles, each with its own region and aberrations
    for (int i = 0; i < regions + extremes; i++) begin
      send_tile(first_regions + i, 1024);
      mid_config_frame = -1;
    end
    wait_cycles(100);
    require_errors(5'b00001);
    error_seen = 0;

    // Frames after the last one expected
    last = first_regions + regions + extremes - 1;
    beats = (tile_cfg[last].rx * tile_cfg[last].ry + 15) / 16;
    send_dropped_frames(2, beats);
    wait_cycles(200);
    require_errors(5'b00010);
    error_seen = 0;

    // A preloaded tile with every reserved bit set, its frame length that of the last tile
    target = 16 * (beats - 1) + 1;
    skip = make_tile(target > 32 ? 32 : target, (target + 31) / 32, 3, 1, 1);
    send_tile(skip, 0);

    // Frames after a preloaded tile's configuration
    send_dropped_frames(2, beats);
    wait_tiles(3 + regions + extremes + 1, 400_000);
    require_errors(5'b00010);

    config_hold_cases();
  endtask

  task automatic test_axi();
    int first_reset, first_latency, t, latency;
    real per_stack;
    error_allowed = 5'b01100;
    if (load_case("reset", first_reset) != 3 || load_case("latency", first_latency) != 1)
      finish_run();

    // Random gaps on every channel, one error response of each kind
    memory.gap_percent = 30;
    sts_gap_percent = 30;
    memory.write_error_countdown = 5;
    memory.read_error_countdown = 3;
    send_tile(first_reset, 1024);
    wait_tiles(1, 60_000);
    require_errors(5'b01100);
    note($sformatf("backpressure: det_tready low on %0d frame beats", frame_stall_edges));

    // Long read latency; the same tile again, each after the last is done.
    // The second pass draws each read's latency from 200 to 300 cycles, so that
    // rows reach a starved partition one at a time, each between empty frames.
    memory.gap_percent = 0;
    sts_gap_percent = 0;
    latency = 96;
    void'($value$plusargs("latency=%d", latency));
    for (int i = 0; i < 2; i++) begin
      int first_read;
      memory.read_latency = (i == 0) ? latency : 200;
      memory.read_latency_spread = (i == 0) ? 0 : 100;
      first_read = memory.stack_reads;
      t = add_tile(tile_beat0[first_latency], tile_beat1[first_latency], tile_seed[first_latency]);
      case_re[t] = case_re[first_latency];
      case_im[t] = case_im[first_latency];
      tile_has_case[t] = 1;
      send_tile(t, 1024);
      wait_tiles(2 + i, 80_000);
      per_stack = 0;
      for (int partition = 0; partition < 4; partition++)
        per_stack += stack_interval(first_read, partition, tile_cfg[t].stack_base, tile_cfg[t].rx * tile_cfg[t].ry) / 4.0;
      note($sformatf("read latency %0d to %0d: %.0f cycles a stack, tile %0d cycles from processing start to done",
                     memory.read_latency, memory.read_latency + memory.read_latency_spread, per_stack, done_field[t]));
      if (memory.read_latency <= 96 && per_stack > 2100.0)
        fail($sformatf("%.0f cycles a stack at a read latency of %0d", per_stack, memory.read_latency));
    end

    // Two tiles back to back, the write data held for 200 cycles in the middle of
    // each reduction while the next tile waits with its ingest complete
    memory.read_latency = 40;
    memory.read_latency_spread = 0;
    memory.spectrum_stall = 200;
    send_tile(first_reset + 1, 1024);
    send_tile(first_reset + 2, 1024);
    wait_tiles(5, 60_000);
    memory.spectrum_stall = 0;
    check_reduction_stall(first_reset + 1, first_reset + 2, 200);
  endtask

  // Check that the later tile was ready during the earlier one's stalled reduction,
  // and that its processing began only after the stall
  function automatic void check_reduction_stall(int earlier, int later, int length);
    longint stall_end, first_read, last_piece;
    if (memory.stall_ends.size() != 2) begin
      fail($sformatf("%0d spectrum write stalls, expected 2", memory.stall_ends.size()));
      return;
    end
    stall_end = memory.stall_ends[0];
    first_read = first_read_cycle[later];
    last_piece = -1;
    foreach (memory.piece_write_time[i])
      if (memory.piece_write_time[i] < first_read && in_stacks(later, memory.piece_write_addr[i]))
        last_piece = memory.piece_write_time[i];
    note($sformatf("tile %0d: last piece at cycle %0d; tile %0d: write data held until cycle %0d; tile %0d: first stack read at cycle %0d",
                   later, last_piece, earlier, stall_end, later, first_read));
    if (last_piece < 0 || last_piece >= stall_end - length)
      fail($sformatf("tile %0d was not ready while tile %0d's reduction was stalled", later, earlier));
    if (first_read <= stall_end)
      fail($sformatf("tile %0d read its stacks at cycle %0d, before tile %0d's stalled reduction ended", later, first_read, earlier));
  endfunction

  // Status queue

  function automatic logic [63:0] error_message(int bits, bit marked);
    return {4'd3, marked, 11'd0, 11'd0, 5'(bits), 32'd0};
  endfunction

  // Compare delivered messages with a list
  function automatic void expect_messages(int first, logic [63:0] expected [$], string what);
    if (sts_log.size() - first != expected.size())
      fail($sformatf("%s: %0d status messages delivered, expected %0d", what, sts_log.size() - first, expected.size()));
    for (int i = 0; i < expected.size() && first + i < sts_log.size(); i++)
      if (sts_log[first + i] != expected[i])
        fail($sformatf("%s: status message %0d is %h, expected %h", what, i, sts_log[first + i], expected[i]));
    note($sformatf("%s: %0d status messages checked", what, expected.size()));
  endfunction

  longint flood_arrivals [$];
  longint flood_transfers [$];
  bit     replay_flags [$];
  bit     replay_pending = 0;
  int     replay_meets = 0;

  // Replay the floods on a queue of 4 messages that each error response enters
  // a fixed number of cycles after its handshake, against the transfers seen
  // on the port. Whether a slot freed by a transfer is room in that same cycle
  // is not specified, so both readings are tried. Returns 0 when the transfers
  // cannot come from such a queue.
  function automatic bit replay_queue(int queued, int latency, bit same_cycle_room);
    int count, arrival, transfer;
    longint first, last;
    count = queued;
    arrival = 0;
    transfer = 0;
    replay_flags.delete();
    replay_pending = 0;
    replay_meets = 0;
    first = flood_arrivals[0];
    if (flood_transfers[0] < first)
      first = flood_transfers[0];
    last = flood_arrivals[flood_arrivals.size() - 1] + latency;
    if (flood_transfers[flood_transfers.size() - 1] > last)
      last = flood_transfers[flood_transfers.size() - 1];
    for (longint c = first; c <= last; c++) begin
      bit arrives, leaves;
      arrives = arrival < flood_arrivals.size() && flood_arrivals[arrival] + latency == c;
      leaves = transfer < flood_transfers.size() && flood_transfers[transfer] == c;
      if (leaves && count == 0)
        return 0;
      if (arrives) begin
        if (count == 4 && leaves)
          replay_meets++;
        if (count < 4 || (same_cycle_room && leaves)) begin
          replay_flags.push_back(replay_pending);
          replay_pending = 0;
          count++;
        end else begin
          replay_pending = 1;
        end
        arrival++;
      end
      if (leaves) begin
        count--;
        transfer++;
      end
    end
    return count == 0 && transfer == flood_transfers.size();
  endfunction

  // Check the flood messages and the marker after them
  function automatic void check_floods(int queued_index, int marker_index, int first_error);
    bit observed [$];
    int marked, fits, meets;
    int latency_low [2];
    int latency_high [2];
    flood_arrivals.delete();
    for (int i = first_error; i < memory.write_error_times.size(); i++)
      flood_arrivals.push_back(memory.write_error_times[i]);
    flood_transfers.delete();
    for (int i = queued_index; i < marker_index; i++)
      flood_transfers.push_back(sts_log_times[i]);
    marked = 0;
    for (int i = queued_index + 1; i < marker_index; i++) begin
      if ({sts_log[i][63:60], sts_log[i][58:0]} != {4'd3, 59'(error_message(4, 0))})
        fail($sformatf("flood message %0d is %h, expected an error with bit 2 alone", i - queued_index, sts_log[i]));
      observed.push_back(sts_log[i][59]);
      marked += int'(sts_log[i][59]);
    end
    note($sformatf("floods: %0d error responses, %0d messages delivered, %0d of them with bit 59, the marker after them %0s",
                   flood_arrivals.size(), observed.size(), marked, sts_log[marker_index][59] ? "with bit 59" : "without"));

    // Try each latency and reading
    fits = 0;
    meets = 0;
    for (int rule = 0; rule < 2; rule++) begin
      latency_low[rule] = -1;
      latency_high[rule] = -1;
      for (int latency = 1; latency <= 64; latency++) begin
        bit same;
        if (!replay_queue(1, latency, rule == 1))
          continue;
        same = replay_flags.size() == observed.size() && replay_pending == sts_log[marker_index][59];
        for (int i = 0; i < observed.size() && same; i++)
          same = replay_flags[i] == observed[i];
        if (!same)
          continue;
        if (latency_low[rule] < 0)
          latency_low[rule] = latency;
        latency_high[rule] = latency;
        meets += replay_meets;
        fits++;
      end
    end
    if (fits == 0) begin
      fail($sformatf("no queue of 4 gives these %0d flood messages and their bit 59: a message was lost without a report, marked wrongly, added or held beyond 4",
                     observed.size()));
      return;
    end
    for (int rule = 0; rule < 2; rule++)
      if (latency_low[rule] >= 0)
        note($sformatf("floods match a queue of 4 entered %0d to %0d cycles after the error response, a slot freed by a transfer %0s",
                       latency_low[rule], latency_high[rule], rule == 1 ? "being room in the same cycle" : "being room from the next cycle"));
    note($sformatf("%0d arrivals met a full queue in a cycle with a transfer", meets / fits));
    if (marked < 8)
      fail($sformatf("only %0d flood messages carry bit 59; the floods did not keep the queue full", marked));
  endfunction

  // Release held write responses as errors, then toggle sts_tready
  task automatic error_flood(input int count, input int hold_cycles, input int held_after);
    int errors_before;
    memory.hold_b = 1;
    wait_cycles(hold_cycles);
    note($sformatf("%0d write responses held, the next %0d of them errors", memory.write_responses.size(), count));
    errors_before = memory.write_error_times.size();
    memory.write_error_burst = count;
    memory.hold_b = 0;
    while (memory.write_error_times.size() == errors_before)
      @(posedge clk);
    wait_cycles(held_after);
    sts_hold = 0;
    sts_toggle = 1;
    while (memory.write_error_burst > 0)
      @(posedge clk);
    wait_cycles(60);
    note($sformatf("flood of %0d error responses over %0d cycles", memory.write_error_times.size() - errors_before,
                   memory.write_error_times[memory.write_error_times.size() - 1] - memory.write_error_times[errors_before] + 1));
  endtask

  task automatic give_up_after(input longint limit, input string what);
    if (cycle > limit) begin
      fail($sformatf("no %s by cycle %0d", what, limit));
      finish_run();
    end
  endtask

  task automatic test_status();
    int t0, t1, start, queued_index, marker_index, first_error;
    longint limit;
    logic [63:0] expected [$];
    error_allowed = 5'b01111;
    drop_allowed = 1;
    sts_hold = 1;
    memory.read_error_countdown = 1;

    // Queue four different errors with sts_tready low
    note("sts_tready held low");
    send_dropped_frames(2, 1);
    wait_cycles(300);
    t0 = make_tile(2, 2, 0, 0, 0);
    mid_config_frame = 100;
    mid_config_count = 1;
    mark_frame = 400;
    mark_beat = 0;
    fork
      send_tile(t0, 1024);
    join_none
    @(frame_mark);
    mid_config_frame = -1;
    mark_frame = -1;
    memory.write_error_burst = 1;
    wait_ingest_idle();
    limit = cycle + 5000;
    while (memory.read_error_times.size() == 0) begin
      @(posedge clk);
      give_up_after(limit, "read error response");
    end
    wait_cycles(300);

    // Drop the next two messages
    send_dropped_frames(2, 1);
    limit = cycle + 10000;
    while (memory.spectrum_acknowledged.size() < 128) begin
      @(posedge clk);
      give_up_after(limit, "spectrum of the first tile");
    end
    wait_cycles(300);
    if (sts_log.size() != 0)
      fail($sformatf("%0d status messages delivered while sts_tready was low", sts_log.size()));
    note($sformatf("tile %0d finished with the queue full, so its done message was dropped; its spectrum is checked here", t0));
    tile_done(expected_sequence, -1, cycle);

    // Release, toggling sts_tready
    sts_hold = 0;
    sts_toggle = 1;
    wait_cycles(100);
    expected.push_back(error_message(5'b00010, 0));
    expected.push_back(error_message(5'b00001, 0));
    expected.push_back(error_message(5'b00100, 0));
    expected.push_back(error_message(5'b01000, 0));
    expect_messages(0, expected, "queue released");

    // Mark the first message after the drops
    t1 = make_tile(2, 2, 1, 0, 0);
    start = sts_log.size();
    mid_config_frame = 50;
    fork
      send_tile(t1, 1024);
    join_none
    @(mid_config_sent);
    wait_cycles(100);
    expected.delete();
    expected.push_back(error_message(5'b00001, 1));
    expect_messages(start, expected, "first message after the drops");

    // Flood a held queue, then a toggling one
    sts_toggle = 0;
    sts_hold = 1;
    mid_config_frame = 150;
    @(mid_config_sent);
    mid_config_frame = -1;
    wait_cycles(50);
    queued_index = sts_log.size();
    first_error = memory.write_error_times.size();
    error_flood(48, 500, 16);
    error_flood(40, 400, 0);

    // End the floods with a read error
    memory.read_error_countdown = 1;
    wait_tiles(2, 20_000);
    wait_cycles(100);
    sts_toggle = 0;
    sts_hold = 0;

    // Check the order around the floods
    marker_index = -1;
    for (int i = queued_index; i < sts_log.size() && marker_index < 0; i++)
      if (sts_log[i][63:60] == 4'd3 && sts_log[i][35])
        marker_index = i;
    if (sts_log.size() <= queued_index || sts_log[queued_index] != error_message(5'b00001, 0))
      fail($sformatf("the packet error queued before the floods is missing or changed (%h)",
                     sts_log.size() > queued_index ? sts_log[queued_index] : 64'd0));
    if (marker_index < 0) begin
      fail("no read error message after the floods");
      return;
    end
    if ({sts_log[marker_index][63:60], sts_log[marker_index][58:0]} != {4'd3, 59'(error_message(5'b01000, 0))})
      fail($sformatf("read error message after the floods is %h", sts_log[marker_index]));
    if (sts_log.size() != marker_index + 2 || sts_log[sts_log.size() - 1][63:32] != 32'h1001_0000)
      fail($sformatf("%0d messages after the read error, expected the done message of tile sequence 1 alone",
                     sts_log.size() - marker_index - 1));
    check_floods(queued_index, marker_index, first_error);
  endtask

  // Fail map of the macros whose path contains a fault pattern
  function automatic logic [31:0] fault_map(string pattern);
    fault_map = 0;
    for (int k = 0; k < 4; k++)
      if (pattern == $sformatf("u_part%0d.", k))
        fault_map = 32'h3F << (8 + 6 * k);
    // Every wrapper names its macro u_mem, so this pattern reaches all 32 collars
    if (pattern == "u_mem")
      fault_map = 32'hFFFF_FFFF;
  endfunction

  // A leaky cell loses its 1 after 1,024 cycles without a write. March C-
  // reads each 1 about 512 cycles after writing it, plus the first pause, so
  // a pause of 1,024 cycles shows the loss and one of 64 cycles does not.
  localparam int LEAK_PAUSE = 1024;

  // Start a run, reset the TAP some cycles later by TRST or by TMS, and check that the run
  // keeps the pause that it was started with, although the reset clears MBIST_CTRL
  task automatic bist_run_with_tap_reset(input int pause, input int delay, input bit by_tms, input logic [31:0] run_map);
    logic [33:0] previous;
    logic [34:0] status;
    longint started, duration, reset_at;
    int messages;
    string how;
    how = by_tms ? "a TMS reset" : "TRST";
    messages = bist_messages;
    mbist_write(32'(pause), 1'b0, 1'b1, previous);
    mbist_write(32'(pause), 1'b1, 1'b1, previous);
    started = update_cycle;
    while (cycle - started < delay)
      @(posedge clk);
    reset_at = cycle - started;
    note($sformatf("BIST run with pause %0d: %0s %0d cycles after its start", pause, how, reset_at));
    if (by_tms) begin
      tap_reset_by_tms();
    end else begin
      tap_reset_by_trst();
      tap_move("0");
    end

    // Check the run's length and result
    while (bist_messages == messages && cycle - started < 2560 + 2 * pause + 3000)
      @(posedge clk);
    if (bist_messages == messages) begin
      fail($sformatf("no BIST done message for the run with pause %0d and %0s", pause, how));
      return;
    end
    duration = bist_last_cycle - started;
    note($sformatf("BIST run with pause %0d and %0s took %0d cycles, fail map %h", pause, how, duration, bist_last_map));
    if (duration < 2560 + 2 * pause || duration > 2560 + 2 * pause + 200)
      fail($sformatf("BIST run with pause %0d and %0s %0d cycles after its start took %0d cycles, expected %0d to %0d: a run in progress goes on through a TAP reset with the pause that it was started with (interface description, Resets; specification, Memory BIST)",
                     pause, how, reset_at, duration, 2560 + 2 * pause, 2560 + 2 * pause + 200));
    if (bist_last_map != run_map)
      fail($sformatf("BIST run with pause %0d and %0s: fail map %h, expected %h", pause, how, bist_last_map, run_map));
    mbist_status(status);
    if (status[0] != 1 || status[2] != 0 || status[34:3] != run_map)
      fail($sformatf("MBIST_STATUS after the run with pause %0d and %0s is %h", pause, how, status));
  endtask

  task automatic test_mbist(bit faulty);
    logic [34:0] status;
    logic [33:0] previous;
    logic [31:0] expected_map;
    logic [31:0] leak_map;
    logic [31:0] run_map;
    longint duration [2];
    int pauses [2];
    int busy_reads;
    string fault;
    int messages;
    expected_map = 0;
    leak_map = 0;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      if (!$value$plusargs("fail_map=%h", expected_map))
        expected_map = fault_map(fault);
      note($sformatf("SRAM fault at %s, expected fail map %h", fault, expected_map));
      if (expected_map == 0)
        fail("no fail map known for this fault; give +fail_map=HEX");
    end
    if ($value$plusargs("sram_leak=%s", fault)) begin
      if (!$value$plusargs("leak_map=%h", leak_map))
        leak_map = fault_map(fault);
      note($sformatf("SRAM retention fault at %s, expected fail map %h after a pause of %0d cycles or more",
                     fault, leak_map, LEAK_PAUSE));
      if (leak_map == 0)
        fail("no fail map known for this retention fault; give +leak_map=HEX");
    end
    tap_reset_by_tms();

    // Status after reset
    mbist_status(status);
    if (status[2:0] != 3'b000 || status[34:3] != 0)
      fail($sformatf("MBIST_STATUS after reset is %h", status));

    // Start without enable
    messages = bist_messages;
    mbist_write(32'd5, 1'b1, 1'b0, previous);
    wait_cycles(4000);
    mbist_status(status);
    if (bist_messages != messages || status[2:0] != 3'b000)
      fail($sformatf("a start without enable ran: status %h", status));

    // Two runs with different pauses
    pauses[0] = 64;
    pauses[1] = 2064;
    for (int i = 0; i < 2; i++) begin
      longint started;
      messages = bist_messages;
      mbist_write(32'(pauses[i]), 1'b1, 1'b1, previous);
      started = update_cycle;
      if (i == 1) begin
        mbist_status(status);
        if (!status[2])
          fail($sformatf("MBIST_STATUS shows no busy during a run: %h", status));
      end
      while (bist_messages == messages && cycle - started < 2560 + 2 * pauses[i] + 3000)
        @(posedge clk);
      if (bist_messages == messages) begin
        fail($sformatf("no BIST done message for the run with pause %0d", pauses[i]));
        finish_run();
      end
      duration[i] = bist_last_cycle - started;
      note($sformatf("BIST run with pause %0d took %0d cycles", pauses[i], duration[i]));
      if (duration[i] < 2560 + 2 * pauses[i] || duration[i] > 2560 + 2 * pauses[i] + 200)
        fail($sformatf("BIST run with pause %0d took %0d cycles", pauses[i], duration[i]));
      run_map = expected_map | (pauses[i] >= LEAK_PAUSE ? leak_map : 32'd0);
      if (bist_last_map != run_map)
        fail($sformatf("BIST done message fail map %h, expected %h", bist_last_map, run_map));
      mbist_status(status);
      note($sformatf("MBIST_STATUS through the TAP after the run with pause %0d: fail map %h, busy %b, fail %b, done %b",
                     pauses[i], status[34:3], status[2], status[1], status[0]));
      if (status[0] != 1 || status[2] != 0 || status[1] != (run_map != 0) || status[34:3] != run_map)
        fail($sformatf("MBIST_STATUS after the run is %h", status));

      // Check that the start ran exactly once
      busy_reads = 0;
      for (int poll = 0; poll < 3; poll++) begin
        mbist_status(status);
        busy_reads += status[2];
      end
      if (bist_messages != messages + 1 || busy_reads != 0 || status[0] != 1)
        fail($sformatf("start %0d gave %0d BIST done messages, busy in %0d of 3 later status reads",
                       i + 1, bist_messages - messages, busy_reads));
    end
    if (duration[1] - duration[0] < 2 * (pauses[1] - pauses[0]) - 4 ||
        duration[1] - duration[0] > 2 * (pauses[1] - pauses[0]) + 4)
      fail($sformatf("pause of %0d more cycles added %0d cycles", pauses[1] - pauses[0], duration[1] - duration[0]));

    // TAP reset alone after a completed run
    messages = bist_messages;
    tap_reset_by_trst();
    tap_move("0");
    wait_cycles(4000);
    mbist_read_ctrl(previous);
    if (previous != 0)
      fail($sformatf("MBIST_CTRL after the TAP reset is %h", previous));
    mbist_status(status);
    if (bist_messages != messages || status[2] != 0 || status[0] != 1)
      fail($sformatf("after the TAP reset: %0d BIST messages, status %h", bist_messages - messages, status));

    // Core reset alone after a completed run, enable still set
    messages = bist_messages;
    start_bist(messages);
    if (bist_messages == messages)
      fail("no BIST done message for the run before the core reset");
    core_reset_after_bist(50, "the core reset");

    // Toggle the start back to its reset level with one more run, then a core reset again
    start_bist_once(bist_messages, "the start after the core reset");
    core_reset_after_bist(0, "the second core reset");

    // Set the enable alone, then start once with it
    messages = bist_messages;
    mbist_write(32'd0, 1'b0, 1'b1, previous);
    wait_cycles(4000);
    if (bist_messages != messages)
      fail("setting the enable without a start ran the BIST");
    start_bist_once(messages, "one start with the enable already set");
    mbist_status(status);
    if (status[0] != 1 || status[2] != 0 || status[34:3] != expected_map)
      fail($sformatf("MBIST_STATUS after the last run is %h", status));

    // TAP resets during runs with a pause of 4,000 cycles, and with the leak's pause of 2,064
    // cycles a TRST before the first pause
    bist_run_with_tap_reset(4000, 100 + int'(draw() % 3300), 1'b0, expected_map | leak_map);
    bist_run_with_tap_reset(4000, 100 + int'(draw() % 3300), 1'b1, expected_map | leak_map);
    if (leak_map != 0)
      bist_run_with_tap_reset(2064, 200 + int'(draw() % 380), 1'b0, expected_map | leak_map);

    // Back to functional use
    mbist_write(32'd0, 1'b0, 1'b0, previous);
    pulse_reset(1'b1, 1'b0, 8, 4);
    if (!faulty) begin
      send_tile(make_tile(2, 2, 0, 0, 0), 1024);
      wait_tiles(1, 20_000);
    end
  endtask

  // Walk the Pause, Exit2 and direct Capture-to-Exit1 arcs of both columns,
  // writing MBIST_CTRL in two parts with a pause between them
  task automatic tap_pause_walk(input logic [33:0] value, output logic [3:0] captured, output logic [33:0] previous);
    bit tdo;
    tap_move("11010010");
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, IR_MBIST_CTRL[i], tdo);
      captured[i] = tdo;
    end
    tap_move("0110");

    tap_move("1010010");
    for (int i = 0; i < 34; i++) begin
      tap_step(i == 16 || i == 33, value[i], tdo);
      previous[i] = tdo;
      if (i == 16)
        tap_move("0010");
    end
    tap_move("0110");
  endtask

  // Check that a TAP reset selected IDCODE and cleared MBIST_CTRL
  task automatic check_tap_reset(input string after);
    logic [63:0] out;
    logic [33:0] previous;
    tap_shift_dr(32, 64'd0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after %s is %h", after, out[31:0]));
    mbist_read_ctrl(previous);
    if (previous != 0)
      fail($sformatf("MBIST_CTRL after %s is %h", after, previous));
  endtask

  task automatic test_tap();
    logic [3:0] captured;
    logic [63:0] out;
    logic [33:0] value, previous;
    logic [34:0] status;

    // IDCODE from Test-Logic-Reset
    tap_move("0");
    tap_shift_dr(32, 64'd0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after reset is %h", out[31:0]));

    // Capture-IR value
    tap_shift_ir(IR_IDCODE, captured);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gave %b", captured));
    tap_shift_dr(32, 64'hFFFF_FFFF, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE is %h", out[31:0]));

    // BYPASS for its own code and for unused ones
    for (int i = 0; i < 4; i++) begin
      logic [3:0] code;
      logic [63:0] pattern;
      code = (i == 0) ? IR_BYPASS : ((i == 1) ? 4'b0000 : ((i == 2) ? 4'b0010 : 4'b1010));
      tap_shift_ir(code, captured);
      if (captured != 4'b0001)
        fail($sformatf("Capture-IR gave %b", captured));
      pattern = {$urandom, $urandom};
      tap_shift_dr(17, pattern, out);
      if (out[0] != 0 || out[16:1] != pattern[15:0])
        fail($sformatf("BYPASS with code %b shifted %h for %h", code, out[16:0], pattern[16:0]));
    end

    // MBIST_CTRL read-back
    value = {32'(draw()), 1'b0, 1'b0};
    mbist_write(value[33:2], 1'b0, 1'b0, previous);
    if (previous != 0)
      fail($sformatf("MBIST_CTRL after reset is %h", previous));
    mbist_read_ctrl(previous);
    if (previous != value)
      fail($sformatf("MBIST_CTRL reads %h after writing %h", previous, value));

    // Reset by TMS clears the register and selects IDCODE
    tap_reset_by_tms();
    check_tap_reset("a TMS reset");

    // Reset by TRST does the same
    mbist_write(32'h1234_5678, 1'b0, 1'b0, previous);
    tap_reset_by_trst();
    tap_move("0");
    check_tap_reset("TRST");

    // A fresh core reports an idle BIST
    mbist_status(status);
    if (status != 0)
      fail($sformatf("MBIST_STATUS of a fresh core is %h", status));

    // Pauses inside both shifts, and an update straight from Capture-IR
    value = {32'(draw()), 1'b0, 1'b0};
    tap_pause_walk(value, captured, previous);
    if (captured != 4'b0001)
      fail($sformatf("Capture-IR gave %b through Pause-IR", captured));
    if (previous != 0)
      fail($sformatf("MBIST_CTRL shifted out %h through Pause-DR, expected 0", previous));
    mbist_read_ctrl(previous);
    if (previous != value)
      fail($sformatf("MBIST_CTRL reads %h after writing %h through Pause-DR", previous, value));
    tap_move("110110");
    tap_shift_dr(32, 64'd0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("Update-IR straight from Capture-IR selects a register that shifts %h", out[31:0]));

    // Core and ingest resets in test mode, which bypasses their synchronizers
    mbist_write(value[33:2], 1'b0, 1'b0, previous);
    test_mode = 1;
    note("core and ingest resets with test_mode high");
    pulse_reset(1'b1, 1'b1, 8, 4);
    mbist_read_ctrl(previous);
    if (previous != value)
      fail($sformatf("MBIST_CTRL reads %h after a core reset in test mode, expected %h", previous, value));
    test_mode = 0;
    minimum_reset(1'b1, 1'b1);
  endtask

  // Watchdog
  longint watchdog_cycles = 200_000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

  initial begin
    int seed;
    reference::build_tables();
    if ($value$plusargs("seed=%d", seed))
      build_state = 32'(seed) ^ 32'h2545_f491;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    case (test_name)
      "sustained": watchdog_cycles = 1_500_000;
      "virus": watchdog_cycles = 800_000;
      default: watchdog_cycles = 300_000;
    endcase
    note($sformatf("test %s, core period %.4f ns", test_name, period_ns));
    power_up();
    case (test_name)
      "sustained": test_sustained();
      "virus": test_virus();
      "reset_core": test_reset_core();
      "reset_ingest": test_reset_ingest();
      "reset_minimum": test_reset_minimum();
      "config": test_config();
      "axi": test_axi();
      "status": test_status();
      "mbist": test_mbist($test$plusargs("sram_fault=") || $test$plusargs("sram_leak="));
      "tap": test_tap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    if (pending_tiles.size() != 0)
      fail($sformatf("%0d tiles never finished", pending_tiles.size()));
    finish_run();
  end

endmodule

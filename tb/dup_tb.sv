`timescale 1ns / 1ps

module dup_tb;

  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime FAB_FIRST_EDGE = 1.3;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_LEAD = 0.5;
  localparam realtime RESET_MIN = 80.0;

  localparam int GUIDE_SIZE = 65536;
  localparam int TOF_SIZE = 32768;
  localparam int DEPTH_SIZE = 131072;
  localparam int TILE_SIZE = 128;
  localparam int TILE_BEATS = 897;

  localparam int HOLD = 1;
  localparam int RESUME = 2;
  localparam int LOCKSTEP = 4;
  localparam int BARRIER = 8;
  localparam int SCAN_LOAD = 16;

  // the interface gives no bound on how soon a core reset closes the ports;
  // four fab_clk edges cover its synchroniser and two register stages
  localparam int CORE_RESET_EDGES = 4;
  localparam int READY_EDGES = 16;
  localparam int WATCHDOG_EDGES = 30000;
  localparam int TAIL_EDGES = 3000;
  localparam int SCAN_SETTLE_EDGES = 300;
  localparam int ERRORS_SHOWN = 5;

  // The workload's status beats span exactly this many core cycles at the
  // frozen RTL. A slower schedule delivers the same beats later, and only this
  // bound fails on it.
  localparam longint WORKLOAD_STATUS_SPAN = 32004;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  // ports
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;
  logic [31:0] guide_tdata = '0;
  logic guide_tvalid = 1'b0;
  logic guide_tlast = 1'b0;
  logic guide_tready;
  logic [31:0] tof_tdata = '0;
  logic tof_tvalid = 1'b0;
  logic tof_tlast = 1'b0;
  logic tof_tready;
  logic [31:0] depth_tdata;
  logic depth_tvalid;
  logic depth_tlast;
  logic depth_tuser;
  logic depth_tready = 1'b0;

  dup dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .guide_tdata  (guide_tdata),
    .guide_tvalid (guide_tvalid),
    .guide_tlast  (guide_tlast),
    .guide_tready (guide_tready),
    .tof_tdata    (tof_tdata),
    .tof_tvalid   (tof_tvalid),
    .tof_tlast    (tof_tlast),
    .tof_tready   (tof_tready),
    .depth_tdata  (depth_tdata),
    .depth_tvalid (depth_tvalid),
    .depth_tlast  (depth_tlast),
    .depth_tuser  (depth_tuser),
    .depth_tready (depth_tready)
  );

  // run settings
  string test = "workload";
  int unsigned seed = 1;
  realtime core_period = 6.451;
  int unsigned random_state = 1;

  // stimulus and expected beats
  logic [35:0] guide_beats [GUIDE_SIZE];
  logic [35:0] tof_beats [TOF_SIZE];
  logic [35:0] depth_beats [DEPTH_SIZE];
  logic [31:0] tile_table [4 * TILE_SIZE + 5];
  int tiles = 0;
  int guide_total = 0;
  int tof_total = 0;
  int depth_total = 0;

  // stream state
  int guide_pos = 0;
  int guide_tile = 0;
  int guide_started = -1;
  int guide_entered = 0;
  int guide_jump_at = -1;
  int guide_jump_to = 0;
  int guide_jump_tile = 0;
  int tof_pos = 0;
  int tof_tile = 0;
  int tof_started = -1;
  int tof_entered = 0;
  int tof_jump_at = -1;
  int tof_jump_to = 0;
  int tof_jump_tile = 0;
  int depth_pos = 0;
  int scan_tile = -1;

  // pacing
  int gap_percent = 0;
  int long_gap_permille = 0;
  int long_gap_edges = 0;
  int guide_quiet = 0;
  int tof_quiet = 0;
  int ready_percent = 100;
  int stall_permille = 0;
  int stall_edges = 0;
  int ready_quiet = 0;
  bit force_valid = 1'b0;

  // what the ports showed just ahead of the edge
  logic seen_guide_tready = 1'b0;
  logic seen_tof_tready = 1'b0;
  logic seen_depth_tvalid = 1'b0;
  logic seen_depth_tlast = 1'b0;
  logic seen_depth_tuser = 1'b0;
  logic [31:0] seen_depth_tdata = '0;
  logic seen_core_rst_n = 1'b1;
  logic seen_fab_rst_n = 1'b1;
  logic held_valid = 1'b0;
  logic [33:0] held_beat = '0;

  // reset tracking
  bit checking = 1'b0;
  bit core_in_reset = 1'b0;
  bit fab_in_reset = 1'b0;
  int core_reset_edge = 0;
  int ready_deadline = -1;
  bit guide_ready_seen = 1'b0;
  bit tof_ready_seen = 1'b0;
  int resets = 0;

  // progress and results
  int fab_edges = 0;
  longint core_cycles = 0;
  int last_progress = 0;
  int errors = 0;
  bit done = 1'b0;
  realtime fab_edge_time = 0.0;
  longint status_cycles = -1;
  longint first_status_cycles = -1;
  longint tile_cycles = 0;
  realtime status_times [TILE_SIZE];
  int statuses = 0;

  event edge_done;

  // clocks
  initial begin
    realtime high;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 6.451;
    high = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high);
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(FAB_FIRST_EDGE);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  always @(posedge fab_clk) fab_edge_time = $realtime;

  // messages
  task automatic error(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == ERRORS_SHOWN) finish_run();
  endtask

  task automatic finish_run();
    if (errors) $display("BENCH FAIL: %0d errors in test %s", errors, test);
    else $display("BENCH PASS");
    $finish;
  endtask

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // tile table
  function automatic int guide_start(input int tile);
    return int'(tile_table[1 + 4 * tile]);
  endfunction

  function automatic int tof_start(input int tile);
    return int'(tile_table[2 + 4 * tile]);
  endfunction

  function automatic int depth_start(input int tile);
    return int'(tile_table[3 + 4 * tile]);
  endfunction

  function automatic int tile_flags(input int tile);
    return int'(tile_table[4 + 4 * tile]);
  endfunction

  task automatic load_case();
    string prefix;
    prefix = {"tests/cases/", test};
    $readmemh({prefix, "_tiles.hex"}, tile_table);
    tiles = int'(tile_table[0]);
    if (tiles < 1 || tiles >= TILE_SIZE) begin
      $display("BENCH FAIL: %s_tiles.hex gives %0d tiles", prefix, tiles);
      $finish;
    end
    guide_total = guide_start(tiles);
    tof_total = tof_start(tiles);
    depth_total = depth_start(tiles);
    if (guide_total > GUIDE_SIZE || tof_total > TOF_SIZE || depth_total > DEPTH_SIZE) begin
      $display("BENCH FAIL: %s is larger than the testbench's arrays", prefix);
      $finish;
    end
    $readmemh({prefix, "_guide.hex"}, guide_beats, 0, guide_total - 1);
    $readmemh({prefix, "_tof.hex"}, tof_beats, 0, tof_total - 1);
    $readmemh({prefix, "_depth.hex"}, depth_beats, 0, depth_total - 1);
  endtask

  // input streams
  function automatic bit guide_may_send();
    int flags;
    if (guide_pos >= guide_total) return 1'b0;
    if (guide_jump_at < 0 && guide_pos == guide_start(guide_tile)) begin
      flags = tile_flags(guide_tile);
      if ((flags & BARRIER) != 0 && guide_entered != guide_tile) return 1'b0;
      if ((flags & HOLD) != 0 && depth_pos < depth_start(guide_tile)) return 1'b0;
      if ((flags & SCAN_LOAD) != 0 && scan_tile != guide_tile) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit tof_may_send();
    int flags;
    if (tof_pos >= tof_total) return 1'b0;
    if (tof_jump_at < 0 && tof_pos == tof_start(tof_tile)) begin
      flags = tile_flags(tof_tile);
      if ((flags & BARRIER) != 0 && tof_entered != tof_tile) return 1'b0;
      if ((flags & HOLD) != 0 && depth_pos < depth_start(tof_tile)) return 1'b0;
      if ((flags & LOCKSTEP) != 0 && guide_started < tof_tile) return 1'b0;
      if ((flags & SCAN_LOAD) != 0 && scan_tile != tof_tile) return 1'b0;
    end
    if (scan_tile == tof_tile && tof_pos == tof_start(tof_tile + 1) - 1) return 1'b0;
    return 1'b1;
  endfunction

  task automatic take_guide();
    if (guide_pos >= guide_total) begin
      error("guide beat accepted beyond the stimulus");
      return;
    end
    guide_started = guide_tile;
    guide_pos++;
    if (guide_pos == guide_jump_at) begin
      guide_pos = guide_jump_to;
      guide_tile = guide_jump_tile;
      guide_jump_at = -1;
    end
    while (guide_tile < tiles && guide_pos >= guide_start(guide_tile + 1)) guide_tile++;
  endtask

  task automatic take_tof();
    if (tof_pos >= tof_total) begin
      error("ToF beat accepted beyond the stimulus");
      return;
    end
    tof_started = tof_tile;
    tof_pos++;
    if (tof_pos == tof_jump_at) begin
      tof_pos = tof_jump_to;
      tof_tile = tof_jump_tile;
      tof_jump_at = -1;
    end
    while (tof_tile < tiles && tof_pos >= tof_start(tof_tile + 1)) tof_tile++;
  endtask

  function automatic bit pick_valid(input bit pending, input bit may_send, inout int quiet);
    if (pending) return 1'b1;
    if (!may_send) return 1'b0;
    if (force_valid || !core_rst_n || !fab_rst_n) return 1'b1;
    if (quiet > 0) begin
      quiet--;
      return 1'b0;
    end
    if (long_gap_permille > 0 && (random_word() % 1000) < long_gap_permille) begin
      quiet = long_gap_edges;
      return 1'b0;
    end
    return !chance(gap_percent);
  endfunction

  task automatic drive_inputs(input bit guide_pending, input bit tof_pending);
    guide_tvalid = pick_valid(guide_pending, guide_may_send(), guide_quiet);
    guide_tdata = guide_tvalid ? guide_beats[guide_pos][31:0] : 32'h0;
    guide_tlast = guide_tvalid ? guide_beats[guide_pos][32] : 1'b0;
    tof_tvalid = pick_valid(tof_pending, tof_may_send(), tof_quiet);
    tof_tdata = tof_tvalid ? tof_beats[tof_pos][31:0] : 32'h0;
    tof_tlast = tof_tvalid ? tof_beats[tof_pos][32] : 1'b0;
  endtask

  task automatic drive_ready();
    if (ready_quiet > 0) begin
      ready_quiet--;
      depth_tready = 1'b0;
    end else if (stall_permille > 0 && (random_word() % 1000) < stall_permille) begin
      ready_quiet = stall_edges;
      depth_tready = 1'b0;
    end else begin
      depth_tready = chance(ready_percent);
    end
  endtask

  // depth stream
  task automatic take_depth();
    logic [33:0] got;
    logic [35:0] want;
    int tile;
    got = {seen_depth_tuser, seen_depth_tlast, seen_depth_tdata};
    if (depth_pos >= depth_total) begin
      error($sformatf("extra depth beat %09h after the last expected beat", got));
      return;
    end
    want = depth_beats[depth_pos];
    tile = depth_pos / TILE_BEATS;
    if (got != want[33:0]) begin
      if (want[33]) begin
        error($sformatf("tile %0d status: expected %08h (index %0d, counts %0d %0d %0d), got %08h (tuser %0d tlast %0d)",
                        tile, want[31:0], want[7:0], want[15:8], want[23:16], want[31:24], got[31:0], got[33], got[32]));
      end else begin
        error($sformatf("tile %0d depth beat %0d (row %0d, columns %0d and %0d): expected %09h, got %09h",
                        tile, depth_pos % TILE_BEATS, 4 + (depth_pos % TILE_BEATS) / 28,
                        4 + 2 * ((depth_pos % TILE_BEATS) % 28), 5 + 2 * ((depth_pos % TILE_BEATS) % 28),
                        want[33:0], got));
      end
    end
    if (want[33]) begin
      if (status_cycles >= 0 && core_cycles - status_cycles > tile_cycles) tile_cycles = core_cycles - status_cycles;
      status_cycles = core_cycles;
      if (first_status_cycles < 0) first_status_cycles = core_cycles;
      if (statuses < TILE_SIZE) status_times[statuses] = $realtime;
      statuses++;
    end
    depth_pos++;
  endtask

  // port checks at each fab_clk edge
  task automatic check_edge(input bit guide_taken, input bit tof_taken, input bit depth_taken);
    if (!checking) return;

    if (!seen_fab_rst_n && (seen_guide_tready || seen_tof_tready || seen_depth_tvalid))
      error($sformatf("fab_rst_n is low but tready %0d %0d or depth_tvalid %0d is high",
                      seen_guide_tready, seen_tof_tready, seen_depth_tvalid));
    if (!seen_core_rst_n && fab_edges - core_reset_edge > CORE_RESET_EDGES
        && (seen_guide_tready || seen_tof_tready || seen_depth_tvalid))
      error($sformatf("core_rst_n is low but tready %0d %0d or depth_tvalid %0d is high %0d edges after it fell",
                      seen_guide_tready, seen_tof_tready, seen_depth_tvalid, fab_edges - core_reset_edge));

    if (held_valid && !(seen_depth_tvalid && {seen_depth_tuser, seen_depth_tlast, seen_depth_tdata} == held_beat))
      error($sformatf("depth beat %09h changed or was withdrawn before it was taken", held_beat));
    held_valid = seen_depth_tvalid && !depth_taken && seen_core_rst_n && seen_fab_rst_n;
    held_beat = {seen_depth_tuser, seen_depth_tlast, seen_depth_tdata};

    if (ready_deadline >= 0) begin
      guide_ready_seen |= seen_guide_tready;
      tof_ready_seen |= seen_tof_tready;
      if (guide_ready_seen && tof_ready_seen) begin
        ready_deadline = -1;
      end else if (fab_edges >= ready_deadline) begin
        error($sformatf("tready %0d %0d has not risen %0d fab_clk cycles after the reset ended",
                        guide_ready_seen, tof_ready_seen, READY_EDGES));
        ready_deadline = -1;
      end
    end
  endtask

  // port outputs change only on fab_clk edges
  always @(guide_tready or tof_tready or depth_tvalid or depth_tdata or depth_tlast or depth_tuser) begin
    if (checking && fab_rst_n && $realtime != fab_edge_time)
      error("a stream output changed between fab_clk edges");
  end

  // one fab_clk cycle: transfers at the edge, drive after it, sample ahead of the next
  always begin
    bit guide_taken;
    bit tof_taken;
    bit depth_taken;
    @(posedge fab_clk);
    fab_edges++;
    guide_taken = guide_tvalid && seen_guide_tready;
    tof_taken = tof_tvalid && seen_tof_tready;
    depth_taken = seen_depth_tvalid && depth_tready;
    if (checking) begin
      if (guide_taken) take_guide();
      if (tof_taken) take_tof();
      if (depth_taken) take_depth();
      if (guide_taken || tof_taken || depth_taken) last_progress = fab_edges;
    end
    check_edge(guide_taken, tof_taken, depth_taken);
    if (checking && !done && fab_edges - last_progress > WATCHDOG_EDGES) begin
      error($sformatf("watchdog: no beat for %0d fab_clk cycles at guide beat %0d of %0d, ToF beat %0d of %0d, depth beat %0d of %0d",
                      WATCHDOG_EDGES, guide_pos, guide_total, tof_pos, tof_total, depth_pos, depth_total));
      finish_run();
    end
    -> edge_done;

    #(DRIVE_DELAY);
    drive_inputs(guide_tvalid && !guide_taken, tof_tvalid && !tof_taken);
    drive_ready();
    force_valid = 1'b0;

    #(FAB_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    seen_guide_tready = guide_tready;
    seen_tof_tready = tof_tready;
    seen_depth_tvalid = depth_tvalid;
    seen_depth_tdata = depth_tdata;
    seen_depth_tlast = depth_tlast;
    seen_depth_tuser = depth_tuser;
    seen_core_rst_n = core_rst_n;
    seen_fab_rst_n = fab_rst_n;
  end

  // resets
  function automatic bit tof_packet_open();
    for (int pos = tof_start(tof_tile); pos < tof_pos; pos++)
      if (tof_beats[pos][31:30] == 2'b01) return tof_pos < tof_start(tof_tile + 1);
    return 1'b0;
  endfunction

  task automatic restart_streams(input bit core_only);
    int resume;
    bit guide_open;
    bit tof_open;
    resume = (guide_started > tof_started ? guide_started : tof_started) + 1;
    while (resume < tiles && (tile_flags(resume) & RESUME) == 0) resume++;
    guide_open = core_only && guide_pos > guide_start(guide_tile) && guide_pos < guide_start(guide_tile + 1);
    tof_open = core_only && tof_packet_open();

    // the rest of an interrupted packet goes in after a core reset, and is discarded
    guide_jump_at = -1;
    if (guide_open) begin
      guide_jump_at = guide_start(guide_tile + 1);
      guide_jump_to = guide_start(resume);
      guide_jump_tile = resume;
    end else begin
      guide_pos = guide_start(resume);
      guide_tile = resume;
    end
    tof_jump_at = -1;
    if (tof_open) begin
      tof_jump_at = tof_start(tof_tile + 1);
      tof_jump_to = tof_start(resume);
      tof_jump_tile = resume;
    end else begin
      tof_pos = tof_start(resume);
      tof_tile = resume;
    end
    guide_entered = resume;
    tof_entered = resume;
    depth_pos = depth_start(resume);
    held_valid = 1'b0;
    $display("reset %0d ends at %0.3f ns: resume at tile %0d, rest of packet guide %0d ToF %0d",
             resets, $realtime, resume, guide_open, tof_open);
  endtask

  task automatic apply_reset(input bit core, input bit fab, input realtime length);
    realtime phase;
    phase = 2.0 + real'(random_word() % 600) / 100.0;
    #(phase);
    resets++;
    held_valid = 1'b0;
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_edge = fab_edges;
    end
    if (fab) fab_rst_n = 1'b0;
    if (fab) begin
      #(0.1);
      if (checking && (guide_tready || tof_tready || depth_tvalid))
        error("fab_rst_n fell but tready or depth_tvalid did not fall at once");
      #(length - 0.1);
    end else begin
      #(length);
    end

    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (checking) restart_streams(core && !fab);
    force_valid = 1'b1;
    drive_inputs(1'b0, 1'b0);
    ready_deadline = fab_edges + READY_EDGES + 1;
    guide_ready_seen = 1'b0;
    tof_ready_seen = 1'b0;
  endtask

  // triggers, each seen right after a fab_clk edge
  task automatic wait_guide(input int tile, input int beats);
    while (!(guide_started > tile || (guide_started == tile && guide_pos - guide_start(tile) >= beats))) @(edge_done);
  endtask

  task automatic wait_tof(input int tile, input int beats);
    while (!(tof_started > tile || (tof_started == tile && tof_pos - tof_start(tile) >= beats))) @(edge_done);
  endtask

  task automatic wait_depth(input int tile, input int beats);
    while (depth_pos < depth_start(tile) + beats) @(edge_done);
  endtask

  task automatic wait_edges(input int count);
    repeat (count) @(edge_done);
  endtask

  // The loading slot keeps its old words while scan_mode is high. Only the last
  // sample word is written after scan_mode falls, and the tile is solved on
  // the earlier words of that slot.
  task automatic run_scan_loads();
    for (int tile = 0; tile < tiles; tile++) begin
      if ((tile_flags(tile) & SCAN_LOAD) == 0) continue;
      wait_depth(tile, 0);
      wait_edges(SCAN_SETTLE_EDGES);
      #(DRIVE_DELAY);
      scan_mode = 1'b1;
      scan_tile = tile;
      while (!(guide_pos >= guide_start(tile + 1) && tof_pos >= tof_start(tile + 1) - 1)) @(edge_done);
      wait_edges(SCAN_SETTLE_EDGES);
      #(DRIVE_DELAY);
      scan_mode = 1'b0;
      scan_tile = -1;
    end
  endtask

  // tests
  task automatic run_workload();
    realtime idle_start;
    wait (done);
    $display("status beats span %0d core cycles", status_cycles - first_status_cycles);
    if (status_cycles - first_status_cycles > WORKLOAD_STATUS_SPAN)
      error($sformatf("the status beats span %0d core cycles, more than the %0d of the tile schedule",
                      status_cycles - first_status_cycles, WORKLOAD_STATUS_SPAN));
    $display("FIGURE tile_cycles %0d", tile_cycles);
    $display("FIGURE full_start_ns %0.1f", status_times[0]);
    $display("FIGURE full_end_ns %0.1f", status_times[3]);
    #(2000.0);
    idle_start = $realtime;
    #(10000.0);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  task automatic run_stalls();
    gap_percent = 30;
    ready_percent = 50;
    wait_depth(1, 0);
    ready_percent = 100;
    stall_permille = 5;
    stall_edges = 2500;
    long_gap_permille = 2;
    long_gap_edges = 400;
    wait_depth(2, 0);
    stall_permille = 0;
    ready_percent = 10;
    gap_percent = 60;
    wait_depth(3, 0);
    ready_percent = 70;
    stall_permille = 1;
    stall_edges = 6000;
    gap_percent = 10;
    long_gap_permille = 0;
    wait_depth(4, 0);
    ready_percent = 100;
    stall_permille = 0;
    gap_percent = 0;
  endtask

  task automatic run_reset_core();
    gap_percent = 10;
    ready_percent = 70;
    wait_guide(1, 60);
    apply_reset(1'b1, 1'b0, 300.0);
    wait_depth(3, 400);
    apply_reset(1'b1, 1'b0, 250.0);
  endtask

  task automatic run_reset_fab();
    gap_percent = 10;
    ready_percent = 70;
    wait_guide(1, 1300);
    apply_reset(1'b0, 1'b1, 300.0);
    wait_depth(3, 700);
    apply_reset(1'b0, 1'b1, 200.0);
  endtask

  task automatic run_reset_min();
    wait_guide(1, 100);
    apply_reset(1'b1, 1'b0, RESET_MIN);
    wait_depth(2, 300);
    apply_reset(1'b0, 1'b1, RESET_MIN);
    wait_tof(5, 50);
    apply_reset(1'b1, 1'b1, RESET_MIN);
  endtask

  // reset arrival swept over the last guide beats of a tile and its status beat
  task automatic run_reset_sweep();
    int boundary;
    int length;
    int offset;
    for (int step = 0; step < 36; step++) begin
      boundary = 3 * step + 1;
      length = guide_start(boundary + 1) - guide_start(boundary);
      offset = step / 3;
      if (offset < 8) begin
        if (offset < 4) begin
          wait_guide(boundary, length + offset - 4);
        end else begin
          wait_guide(boundary, length);
          wait_edges(offset - 4);
        end
      end else begin
        wait_depth(boundary, TILE_BEATS - 10 + offset);
      end
      apply_reset(step % 3 != 1, step % 3 != 0, RESET_MIN);
    end
  endtask

  initial begin
    realtime first_reset;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    load_case();
    $display("%0d tiles, %0d guide beats, %0d ToF beats, %0d depth beats",
             tiles, guide_total, tof_total, depth_total);

    case (test)
      "guide_errors", "tof_errors", "pairing": begin
        gap_percent = 5;
        ready_percent = 90;
      end
      default: ;
    endcase

    // both resets from the first instant; at their minimum length in reset_min
    first_reset = test == "reset_min" ? RESET_MIN : 200.0;
    #(0.2);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_reset_edge = fab_edges;

    // A register behind a reset synchroniser may start with its reset already
    // low, and then simulation resets it only at its first clock edge, so the
    // ports are judged from the first fab_clk edge on.
    @(posedge fab_clk);
    #(0.1);
    checking = 1'b1;
    #(first_reset - FAB_FIRST_EDGE + 0.1);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    force_valid = 1'b1;
    ready_deadline = fab_edges + READY_EDGES + 1;
    last_progress = fab_edges;

    fork
      begin
        wait (guide_pos == guide_total && tof_pos == tof_total && depth_pos == depth_total);
        done = 1'b1;
      end
      begin
        #(20_000_000.0);
        error("the run did not end within 20 ms");
        finish_run();
      end
      run_scan_loads();
    join_none

    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "reset_core": run_reset_core();
      "reset_fab": run_reset_fab();
      "reset_min": run_reset_min();
      "reset_sweep": run_reset_sweep();
      "config", "guide_errors", "tof_errors", "pairing", "numeric": ;
      default: begin
        $display("BENCH FAIL: unknown test %s", test);
        $finish;
      end
    endcase

    wait (done);
    depth_tready = 1'b1;
    ready_percent = 100;
    stall_permille = 0;
    wait_edges(TAIL_EDGES);
    $display("%0d tiles checked, %0d resets, %0d fab_clk cycles", statuses, resets, fab_edges);
    finish_run();
  end

endmodule

`timescale 1ns / 1ps

module loader_tb;

  import dup_pkg::*;

  localparam int MAX_ENTRIES = 1 << 20;
  localparam int MAX_TILES = 256;
  localparam int SLOT_OFFSETS = 125;
  localparam int SLOT_WORDS = EDGE_BANKS * SLOT_OFFSETS;
  localparam logic [63:0] POISON = 64'hDEAD_0BAD_F00D_CAFE;

  // vectors
  logic [35:0] guide_entries [MAX_ENTRIES];
  logic [35:0] tof_entries [MAX_ENTRIES];
  logic [63:0] tile_lines [MAX_TILES];
  logic [63:0] expected_words [MAX_TILES * SLOT_WORDS];
  logic [31:0] sizes [3];

  string vectors;
  int seed;
  int guide_rate;
  int tof_rate;
  int ready_mode;
  int hand_over_delay;
  bit early_ready;
  int reset_at;
  int guide_count;
  int tof_count;
  int tile_count;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #3.2255 clk = ~clk;

  // design under test
  logic        guide_valid;
  logic [2:0]  guide_kind;
  logic [31:0] guide_data;
  logic        guide_pop;
  logic        tof_valid;
  logic [2:0]  tof_kind;
  logic [31:0] tof_data;
  logic        tof_pop;
  logic        edge_wr_valid;
  logic        edge_wr_ready;
  logic [1:0]  edge_wr_bank;
  logic [6:0]  edge_wr_offset;
  logic [63:0] edge_wr_data;
  logic        tile_valid;
  logic        tile_ready;
  logic [31:0] tile_status;
  logic [2:0]  tile_lambda_exp;
  logic [5:0]  tile_sweeps_coarse;
  logic [5:0]  tile_sweeps_middle;
  logic [5:0]  tile_sweeps_fine;
  logic        loader_busy;

  dup_loader dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .guide_valid(guide_valid),
    .guide_kind(guide_kind),
    .guide_data(guide_data),
    .guide_pop(guide_pop),
    .tof_valid(tof_valid),
    .tof_kind(tof_kind),
    .tof_data(tof_data),
    .tof_pop(tof_pop),
    .edge_wr_valid(edge_wr_valid),
    .edge_wr_ready(edge_wr_ready),
    .edge_wr_bank(edge_wr_bank),
    .edge_wr_offset(edge_wr_offset),
    .edge_wr_data(edge_wr_data),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_status(tile_status),
    .tile_lambda_exp(tile_lambda_exp),
    .tile_sweeps_coarse(tile_sweeps_coarse),
    .tile_sweeps_middle(tile_sweeps_middle),
    .tile_sweeps_fine(tile_sweeps_fine),
    .loader_busy(loader_busy)
  );

  // input buffers
  // an entry becomes visible after a random arrival, and valid never falls
  // while an entry waits, as with a real buffer.
  int guide_next;
  int guide_waiting;
  int tof_next;
  int tof_waiting;

  assign guide_valid = guide_waiting > 0;
  assign guide_kind = guide_entries[guide_next][34:32];
  assign guide_data = guide_entries[guide_next][31:0];
  assign tof_valid = tof_waiting > 0;
  assign tof_kind = tof_entries[tof_next][34:32];
  assign tof_data = tof_entries[tof_next][31:0];

  int errors;

  task automatic report(string message);
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
    errors++;
  endtask

  function automatic bit chance(int percent);
    return int'($urandom_range(99, 0)) < percent;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      automatic int guide_after = guide_waiting - int'(guide_pop);
      automatic int tof_after = tof_waiting - int'(tof_pop);
      if (guide_pop && !guide_valid) begin
        report("guide entry taken while none was offered");
      end
      if (tof_pop && !tof_valid) begin
        report("ToF entry taken while none was offered");
      end
      if (chance(guide_rate) && guide_next + int'(guide_pop) + guide_after < guide_count && guide_after < 16) begin
        guide_after++;
      end
      if (chance(tof_rate) && tof_next + int'(tof_pop) + tof_after < tof_count && tof_after < 16) begin
        tof_after++;
      end
      guide_next <= guide_next + int'(guide_pop);
      tof_next <= tof_next + int'(tof_pop);
      guide_waiting <= guide_after;
      tof_waiting <= tof_after;
    end
  end

  // edge write port
  // ready comes in stretches, long low ones standing for half-sweeps.
  int ready_left;

  always @(posedge clk) begin
    if (ready_left > 0) begin
      ready_left <= ready_left - 1;
    end else begin
      case (ready_mode)
        0: begin
          edge_wr_ready <= 1'b1;
        end
        1: begin
          edge_wr_ready <= !edge_wr_ready;
          ready_left <= edge_wr_ready ? int'($urandom_range(160, 0)) : int'($urandom_range(12, 0));
        end
        default: begin
          edge_wr_ready <= chance(50);
        end
      endcase
    end
  end

  // slot image
  logic [63:0] image [SLOT_WORDS];
  int          writes;

  task automatic poison_image();
    for (int word = 0; word < SLOT_WORDS; word++) begin
      image[word] = POISON;
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && edge_wr_valid && edge_wr_ready) begin
      writes++;
      if (tile_valid) begin
        report("edge store write while a tile waits for hand-over");
      end
      if ($isunknown({edge_wr_bank, edge_wr_offset}) || int'(edge_wr_offset) >= SLOT_OFFSETS) begin
        report($sformatf("edge store write at offset %0d outside the slot", edge_wr_offset));
      end else begin
        image[int'(edge_wr_bank) * SLOT_OFFSETS + int'(edge_wr_offset)] = edge_wr_data;
      end
    end
  end

  // tiles
  int          tiles_seen;
  bit          tile_checked;
  int          ready_wait;
  logic [63:0] held_tile;

  function automatic logic [63:0] tile_word();
    return {2'b00, tile_sweeps_fine, 2'b00, tile_sweeps_middle, 2'b00, tile_sweeps_coarse,
            5'd0, tile_lambda_exp, tile_status};
  endfunction

  task automatic check_tile();
    automatic logic [63:0] expected = tile_lines[tiles_seen];
    automatic int wrong = 0;
    if (tiles_seen >= tile_count) begin
      report($sformatf("tile %0d offered, but only %0d expected", tiles_seen, tile_count));
      return;
    end
    if (tile_word() !== expected) begin
      report($sformatf("tile %0d: status %08h lambda %0d sweeps %0d %0d %0d, expected status %08h lambda %0d sweeps %0d %0d %0d",
             tiles_seen, tile_status, tile_lambda_exp, tile_sweeps_coarse, tile_sweeps_middle,
             tile_sweeps_fine, expected[31:0], expected[34:32], expected[45:40], expected[53:48],
             expected[61:56]));
    end
    for (int word = 0; word < SLOT_WORDS; word++) begin
      if (image[word] !== expected_words[tiles_seen * SLOT_WORDS + word]) begin
        if (wrong < 8) begin
          report($sformatf("tile %0d: bank %0d offset %0d holds %016h, expected %016h", tiles_seen,
                 word / SLOT_OFFSETS, word % SLOT_OFFSETS, image[word],
                 expected_words[tiles_seen * SLOT_WORDS + word]));
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      report($sformatf("tile %0d: %0d of %0d slot words differ", tiles_seen, wrong, SLOT_WORDS));
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({guide_pop, tof_pop, edge_wr_valid, tile_valid, loader_busy})) begin
        report("a control output is unknown after reset");
      end
      if ((edge_wr_valid || tile_valid) && !loader_busy) begin
        report("loader_busy low with a write or a tile pending");
      end
      if (tile_valid && !tile_checked) begin
        check_tile();
        held_tile <= tile_word();
        ready_wait <= int'($urandom_range(hand_over_delay, 0));
      end else if (tile_valid && tile_word() !== held_tile) begin
        report($sformatf("tile %0d: status or configuration changed before hand-over", tiles_seen));
      end else if (!tile_valid && tile_checked) begin
        report($sformatf("tile %0d: tile_valid fell before hand-over", tiles_seen));
      end
      if (tile_valid && tile_ready) begin
        tiles_seen <= tiles_seen + 1;
        tile_checked <= 1'b0;
        tile_ready <= early_ready;
        poison_image();
      end else if (tile_valid) begin
        tile_checked <= 1'b1;
        if (tile_checked && ready_wait == 0) begin
          tile_ready <= 1'b1;
        end else if (tile_checked) begin
          ready_wait <= ready_wait - 1;
        end
      end
    end
  end

  // reset
  // a reset abandons the tile in flight, so the streams start again from
  // their first entries, and the first entries wait from the first cycle.
  task automatic restart(int waiting);
    poison_image();
    guide_next = 0;
    tof_next = 0;
    guide_waiting = waiting < guide_count ? waiting : guide_count;
    tof_waiting = waiting < tof_count ? waiting : tof_count;
    tile_ready = early_ready;
    tiles_seen = 0;
    tile_checked = 1'b0;
  endtask

  always @(posedge clk) begin
    if (!rst_n && (guide_pop || tof_pop || edge_wr_valid || tile_valid || loader_busy)) begin
      report("entry taken, write or tile offered, or busy during reset");
    end
  end

  // run
  int cycles;
  int limit;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/loader/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("guide_rate=%d", guide_rate)) begin
      guide_rate = 65;
    end
    if (!$value$plusargs("tof_rate=%d", tof_rate)) begin
      tof_rate = 30;
    end
    if (!$value$plusargs("ready_mode=%d", ready_mode)) begin
      ready_mode = 1;
    end
    if (!$value$plusargs("hand_over_delay=%d", hand_over_delay)) begin
      hand_over_delay = 300;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 4000000;
    end
    early_ready = $test$plusargs("early_ready");
    void'($urandom(seed));

    $readmemh({vectors, "/sizes.hex"}, sizes);
    guide_count = int'(sizes[0]);
    tof_count = int'(sizes[1]);
    tile_count = int'(sizes[2]);
    if (guide_count > MAX_ENTRIES || tof_count > MAX_ENTRIES || tile_count > MAX_TILES || tile_count == 0) begin
      $display("BENCH FAIL: vector sizes %0d %0d %0d out of range", guide_count, tof_count, tile_count);
      $finish;
    end
    $readmemh({vectors, "/guide.hex"}, guide_entries, 0, guide_count - 1);
    $readmemh({vectors, "/tof.hex"}, tof_entries, 0, tof_count - 1);
    $readmemh({vectors, "/tiles.hex"}, tile_lines, 0, tile_count - 1);
    $readmemh({vectors, "/words.hex"}, expected_words, 0, tile_count * SLOT_WORDS - 1);

    errors = 0;
    writes = 0;
    restart(0);
    edge_wr_ready = 1'b0;
    ready_left = 0;

    #1 rst_n = 1'b0;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (cycles < limit && !(tiles_seen == tile_count && guide_next == guide_count && tof_next == tof_count && !loader_busy)) begin
      @(posedge clk);
      cycles++;
      if (cycles == reset_at) begin
        #1.3 rst_n = 1'b0;
        restart(16);
        repeat (8) @(posedge clk);
        #2.1 rst_n = 1'b1;
        $display("reset at cycle %0d, streams start again", reset_at);
      end
    end

    if (cycles >= limit) begin
      report($sformatf("time-out after %0d cycles: %0d of %0d tiles, guide entry %0d of %0d, ToF entry %0d of %0d",
             cycles, tiles_seen, tile_count, guide_next, guide_count, tof_next, tof_count));
    end
    repeat (4) @(posedge clk);
    if (edge_wr_valid || tile_valid || loader_busy) begin
      report("loader not idle at the end of the streams");
    end
    $display("tiles %0d, edge writes %0d, cycles %0d, seed %0d", tiles_seen, writes, cycles, seed);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module solver_tb;
  import dup_pkg::*;

  localparam int MAX_TILES = 16;
  localparam int WORDS = 500;
  localparam int GROUPS = 128;
  localparam int DRAIN_ROWS = 2;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.2255 clk = ~clk;

  // solver under test
  logic         edge_wr_valid;
  logic         edge_wr_ready;
  logic [1:0]   edge_wr_bank;
  logic [6:0]   edge_wr_offset;
  logic [63:0]  edge_wr_data;
  logic         tile_valid;
  logic         tile_ready;
  logic [31:0]  tile_status;
  logic [2:0]   tile_lambda_exp;
  logic [5:0]   tile_sweeps_coarse;
  logic [5:0]   tile_sweeps_middle;
  logic [5:0]   tile_sweeps_fine;
  logic         drain_row_request;
  logic         drain_row_grant;
  logic         drain_group_valid;
  logic [255:0] drain_group_data;
  logic         drain_group_first;
  logic [31:0]  drain_status;
  logic         solver_busy;

  dup_solver dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .edge_wr_valid     (edge_wr_valid),
    .edge_wr_ready     (edge_wr_ready),
    .edge_wr_bank      (edge_wr_bank),
    .edge_wr_offset    (edge_wr_offset),
    .edge_wr_data      (edge_wr_data),
    .tile_valid        (tile_valid),
    .tile_ready        (tile_ready),
    .tile_status       (tile_status),
    .tile_lambda_exp   (tile_lambda_exp),
    .tile_sweeps_coarse(tile_sweeps_coarse),
    .tile_sweeps_middle(tile_sweeps_middle),
    .tile_sweeps_fine  (tile_sweeps_fine),
    .drain_row_request (drain_row_request),
    .drain_row_grant   (drain_row_grant),
    .drain_group_valid (drain_group_valid),
    .drain_group_data  (drain_group_data),
    .drain_group_first (drain_group_first),
    .drain_status      (drain_status),
    .solver_busy       (solver_busy)
  );

  // vectors
  logic [71:0]  tiles [MAX_TILES];
  logic [75:0]  words [MAX_TILES * WORDS];
  logic [255:0] groups [MAX_TILES * GROUPS];
  int           tile_count;
  int           errors = 0;
  longint       cycle = 0;
  longint       handshake_at [MAX_TILES];
  longint       first_group_at [MAX_TILES];
  int           gap_percent;
  int           drain_period;
  int           word_period;
  string        folder;

  always @(posedge clk) cycle <= cycle + 1;

  // loader: a tile's words go in after the hand-over that frees its slot
  int handed = 0;

  always @(posedge clk) begin
    if (tile_valid && tile_ready) begin
      handshake_at[handed] <= cycle;
      handed <= handed + 1;
    end
  end

  task automatic load_tile(int t);
    logic   ready_now;
    longint start;
    start = cycle;
    for (int w = 0; w < WORDS; w++) begin
      while ($urandom_range(99) < gap_percent || cycle < start + w * word_period) @(negedge clk);
      edge_wr_valid = 1'b1;
      {edge_wr_bank, edge_wr_offset, edge_wr_data} = {words[t * WORDS + w][73:72],
                                                      words[t * WORDS + w][70:64],
                                                      words[t * WORDS + w][63:0]};
      do begin
        #0.5 ready_now = edge_wr_ready;
        @(negedge clk);
      end while (!ready_now);
      edge_wr_valid = 1'b0;
    end
    repeat ($urandom_range(3)) @(negedge clk);
    tile_valid = 1'b1;
    tile_status = tiles[t][71:40];
    tile_lambda_exp = tiles[t][38:36];
    tile_sweeps_coarse = tiles[t][33:28];
    tile_sweeps_middle = tiles[t][25:20];
    tile_sweeps_fine = tiles[t][17:12];
    do begin
      #0.5 ready_now = tile_ready;
      @(negedge clk);
    end while (!ready_now);
    tile_valid = 1'b0;
  endtask

  // drain: room for a few rows, each freed some time after its last group
  int reserved = 0;
  int group_count = 0;
  int free_at [$];

  always @(posedge clk) begin
    int tile;
    int group;
    if (drain_row_grant) begin
      reserved <= reserved + 1;
    end
    if (free_at.size() > 0 && cycle >= free_at[0]) begin
      void'(free_at.pop_front());
      reserved <= reserved - 1 + int'(drain_row_grant);
    end
    drain_row_request <= reserved + int'(drain_row_grant) < DRAIN_ROWS;
    if (drain_group_valid) begin
      tile = group_count / GROUPS;
      group = group_count % GROUPS;
      if (group == 0) begin
        first_group_at[tile] = cycle;
      end
      if (drain_group_first !== (group == 0)) begin
        $display("tile %0d group %0d: first flag %b", tile, group, drain_group_first);
        errors++;
      end
      if (group == 0 && drain_status !== tiles[tile][71:40]) begin
        $display("tile %0d: status %h, expected %h", tile, drain_status, tiles[tile][71:40]);
        errors++;
      end
      if (tile >= tile_count) begin
        $display("group beyond the last tile");
        errors++;
      end else if (drain_group_data !== groups[group_count]) begin
        if (errors < 10) begin
          $display("tile %0d group %0d (row %0d, chunk %0d, colour %0d): %h", tile, group,
                   BORDER + group / 4, group / 2 % 2, group % 2, drain_group_data);
          $display("  expected %h", groups[group_count]);
        end
        errors++;
      end
      if (group % 4 == 3) begin
        free_at.push_back(int'(cycle) + drain_period);
      end
      group_count <= group_count + 1;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "build/solver/vectors/default";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 30;
    if (!$value$plusargs("drain=%d", drain_period)) drain_period = 43;
    if (!$value$plusargs("rate=%d", word_period)) word_period = 0;
    $readmemh({folder, "/tiles.hex"}, tiles);
    $readmemh({folder, "/words.hex"}, words);
    $readmemh({folder, "/groups.hex"}, groups);
    tile_count = 0;
    while (tile_count < MAX_TILES && tiles[tile_count][11:0] != 0) tile_count++;

    edge_wr_valid = 1'b0;
    tile_valid = 1'b0;
    drain_row_request = 1'b0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    @(negedge clk);
    for (int t = 0; t < tile_count; t++) begin
      while (handed < t) @(negedge clk);
      load_tile(t);
    end
  end

  // end of run
  initial begin
    while (!(tile_count > 0 && group_count == tile_count * GROUPS) && cycle < TIMEOUT) @(posedge clk);
    repeat (30) @(posedge clk);
    if (group_count != tile_count * GROUPS) begin
      $display("timeout: %0d of %0d groups", group_count, tile_count * GROUPS);
      errors++;
    end
    if (solver_busy !== 1'b0) begin
      $display("solver still busy after the last tile");
      errors++;
    end
    for (int t = 0; t < tile_count; t++) begin
      $display("tile %0d solve %0d cycles%s", t, first_group_at[t] - handshake_at[t],
               t > 0 ? $sformatf(", %0d after the previous hand-over", handshake_at[t] - handshake_at[t-1]) : "");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

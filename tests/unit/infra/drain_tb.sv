`timescale 1ns / 1ps

module drain_tb;
  import dup_pkg::*;

  localparam int ROWS = FINE_HEIGHT - 2 * BORDER;
  localparam int ROW_BEATS = (FINE_WIDTH - 2 * BORDER) / 2;

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_clk_gated;

  always #3.2255 core_clk = !core_clk;

  // solver side model
  logic         tile_announced = 1'b0;
  logic         solver_busy = 1'b0;
  logic         drain_row_request;
  logic         drain_row_grant = 1'b0;
  logic         drain_group_valid = 1'b0;
  logic [255:0] drain_group_data = '0;
  logic         drain_group_first = 1'b0;
  logic [31:0]  drain_status = '0;
  logic         out_valid;
  logic [33:0]  out_entry;
  logic         out_ready = 1'b0;
  logic         drain_busy;

  dup_power_ctrl u_power_ctrl (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .loader_busy(1'b0),
    .solver_busy(solver_busy),
    .drain_busy(drain_busy),
    .guide_waiting(tile_announced),
    .tof_waiting(1'b0),
    .gated_clk(core_clk_gated)
  );

  dup_drain dut (
    .clk(core_clk_gated),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .drain_row_request(drain_row_request),
    .drain_row_grant(drain_row_grant),
    .drain_group_valid(drain_group_valid),
    .drain_group_data(drain_group_data),
    .drain_group_first(drain_group_first),
    .drain_status(drain_status),
    .out_valid(out_valid),
    .out_entry(out_entry),
    .out_ready(out_ready),
    .drain_busy(drain_busy)
  );

  int errors = 0;
  int tiles;
  int grant_rate;
  int group_rate;
  int ready_rate;

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%0t: %s", $realtime, message);
    end
  endfunction

  function automatic logic [15:0] pixel(int tile, int row, int column);
    return 16'(tile * 4099 + row * 131 + column * 7);
  endfunction

  function automatic logic [31:0] status_word(int tile);
    return 32'(tile * 32'h01010101 + 32'h00a50000);
  endfunction

  // groups in the order of the solver's reads, pixel n at column
  // 32 chunk + 2 n + (row + colour) mod 2
  function automatic logic [255:0] group_data(int tile, int row, int group);
    logic [255:0] data;
    int chunk = group / 2;
    int colour = group % 2;
    for (int n = 0; n < 16; n++) begin
      data[16 * n +: 16] = pixel(tile, row, 32 * chunk + 2 * n + (row + colour) % 2);
    end
    return data;
  endfunction

  // the solver grants a row when asked, delivers its four groups later, and
  // is clocked like the drain
  int  solver_tile = 0;
  int  granted_rows = 0;
  int  delivered_groups = 0;
  int  grant_wait = 0;

  always @(posedge core_clk_gated) begin
    int row;
    drain_row_grant <= 1'b0;
    drain_group_valid <= 1'b0;
    drain_group_first <= 1'b0;
    if (tile_announced && !solver_busy) begin
      solver_busy <= 1'b1;
      tile_announced <= 1'b0;
      granted_rows = 0;
      delivered_groups = 0;
    end
    if (solver_busy) begin
      if (grant_wait > 0) begin
        grant_wait--;
      end
      if (drain_row_request && !drain_row_grant && granted_rows < ROWS && grant_wait == 0
          && $urandom_range(99) < grant_rate) begin
        drain_row_grant <= 1'b1;
        granted_rows++;
        grant_wait = 1;
      end
      if (delivered_groups < 4 * granted_rows && $urandom_range(99) < group_rate) begin
        row = delivered_groups / 4;
        drain_group_valid <= 1'b1;
        drain_group_data <= group_data(solver_tile, row + BORDER, delivered_groups % 4);
        drain_group_first <= delivered_groups == 0;
        drain_status <= delivered_groups == 0 ? status_word(solver_tile) : 32'($urandom);
        delivered_groups++;
        if (delivered_groups == 4 * ROWS) begin
          solver_busy <= 1'b0;
          solver_tile++;
        end
      end
    end
  end

  // consumer and checker
  int receive_tile = 0;
  int receive_beat = 0;
  bit expect_status = 0;

  always @(negedge core_clk) begin
    out_ready <= $urandom_range(99) < ready_rate;
  end

  always @(posedge core_clk) begin
    int row;
    int column;
    logic [33:0] want;
    if (rst_n && out_valid && out_ready) begin
      if (expect_status) begin
        if (out_entry !== {1'b1, 1'b1, status_word(receive_tile)}) begin
          fail($sformatf("tile %0d: status beat %h", receive_tile, out_entry));
        end
        expect_status = 0;
        receive_tile++;
        receive_beat = 0;
      end else begin
        row = BORDER + receive_beat / ROW_BEATS;
        column = BORDER + 2 * (receive_beat % ROW_BEATS);
        want = {1'b0, receive_beat == ROWS * ROW_BEATS - 1,
                pixel(receive_tile, row, column + 1), pixel(receive_tile, row, column)};
        if (out_entry !== want) begin
          fail($sformatf("tile %0d beat %0d (row %0d, columns %0d and %0d): %h, expected %h",
                         receive_tile, receive_beat, row, column, column + 1, out_entry, want));
        end
        receive_beat++;
        if (receive_beat == ROWS * ROW_BEATS) begin
          expect_status = 1;
        end
      end
    end
  end

  // held entry, rows in the buffer, and the clocks at rest
  logic [33:0] held_entry;
  bit          held = 0;
  int          idle_cycles = 0;
  int          gated_edges_at_rest = 0;
  int          drain_edges_at_rest = 0;
  int          rests = 0;
  int          buffered_two = 0;

  always @(posedge core_clk) begin
    if (rst_n) begin
      if (held && (!out_valid || out_entry !== held_entry)) begin
        fail("entry changed while refused");
      end
      held = out_valid && !out_ready;
      held_entry = out_entry;
      if (dut.rows_held > 2'd2) begin
        fail("more than two rows held");
      end
      if (dut.row_full == 2'b11) begin
        buffered_two++;
      end
      if (drain_busy || solver_busy || tile_announced) begin
        idle_cycles = 0;
      end else begin
        idle_cycles++;
        if (idle_cycles == 20) begin
          rests++;
        end
      end
    end
  end

  always @(posedge core_clk_gated) begin
    if (rst_n && !drain_busy && !solver_busy && !tile_announced && idle_cycles > 6) begin
      gated_edges_at_rest++;
    end
  end

  always @(posedge dut.drain_clk) begin
    if (rst_n && !drain_busy && !drain_row_grant && !drain_group_valid && !$isunknown(dut.active)) begin
      drain_edges_at_rest++;
    end
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    tiles = 6;
    grant_rate = $urandom_range(100, 30);
    group_rate = $urandom_range(100, 30);
    ready_rate = $urandom_range(100, 20);
    $display("grant rate %0d%%, group rate %0d%%, ready rate %0d%%", grant_rate, group_rate, ready_rate);
    repeat (3) @(negedge core_clk);
    rst_n = 1'b1;
    for (int tile = 0; tile < tiles; tile++) begin
      repeat ($urandom_range(1) != 0 ? $urandom_range(60, 30) : $urandom_range(3)) @(negedge core_clk);
      tile_announced = 1'b1;
      while (solver_tile == tile && $realtime < 2_000_000) begin
        @(negedge core_clk);
      end
      if (tile == 2) begin
        ready_rate = 5;
      end else if (tile == 3) begin
        ready_rate = $urandom_range(100, 20);
      end
    end
    while (receive_tile < tiles) begin
      @(negedge core_clk);
      if ($realtime > 2_000_000) begin
        fail($sformatf("time-out at tile %0d beat %0d", receive_tile, receive_beat));
        break;
      end
    end
    repeat (40) @(negedge core_clk);
    if (gated_edges_at_rest != 0) begin
      fail($sformatf("root gate passed %0d edges at rest", gated_edges_at_rest));
    end
    if (drain_edges_at_rest != 0) begin
      fail($sformatf("drain gate passed %0d edges with nothing to do", drain_edges_at_rest));
    end
    if (rests == 0 || buffered_two == 0) begin
      fail($sformatf("never at rest (%0d) or never two rows buffered (%0d)", rests, buffered_two));
    end
    $display("%0d tiles, %0d rests, two rows buffered in %0d cycles, drain gate edges with nothing to do %0d",
             receive_tile, rests, buffered_two, drain_edges_at_rest);
    if (errors != 0) begin
      $error("drain: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

module idle_edges_proof
  import dup_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic        guide_valid,
  input logic [2:0]  guide_kind,
  input logic [31:0] guide_data,
  input logic        tof_valid,
  input logic [2:0]  tof_kind,
  input logic [31:0] tof_data,
  input logic        out_ready,
  output logic       guide_pop,
  output logic       tof_pop,
  output logic       out_valid,
  output logic [33:0] out_entry
);

  logic         core_clk_gated;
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
  logic         loader_busy;
  logic         solver_busy;
  logic         drain_busy;
  logic         busy;

  // The root gate is held open, so that every idle edge is taken. The
  // power control and both mutants take a subset of them.
  assign busy = loader_busy || solver_busy || drain_busy || guide_valid || tof_valid;

  dup_clock_gate u_root_gate (
    .clk(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clk(core_clk_gated)
  );

  // units below the root gate, joined as in the top level
  dup_loader u_loader (
    .clk(core_clk_gated),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  dup_solver u_solver (
    .clk(core_clk_gated),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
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
    .drain_row_request(drain_row_request),
    .drain_row_grant(drain_row_grant),
    .drain_group_valid(drain_group_valid),
    .drain_group_data(drain_group_data),
    .drain_group_first(drain_group_first),
    .drain_status(drain_status),
    .solver_busy(solver_busy)
  );

  dup_drain u_drain (
    .clk(core_clk_gated),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  // reset at the first step
  logic starting = 1'b1;
  always_ff @(posedge clk) starting <= 1'b0;
  always @* if (starting) assume (!rst_n);

  // An idle edge is one that the root gate may pass or stop, so every
  // register below the gate must take its own value at it. The check of each
  // register is added to the model by the proof script.
  (* keep *) logic idle_edge;

  assign idle_edge = rst_n && !busy && !scan_en;

  // Registers without a reset keep what they held before it until the
  // pipelines in front of them empty, and registers with one take their first
  // value after it ends, so the first edges after a reset are left out. The
  // check covers every idle edge after SETTLE_EDGES edges from the start of a
  // reset, at least RELEASE_EDGES of them after its end.
  localparam int SETTLE_EDGES = 17;
  localparam int RELEASE_EDGES = 4;

  logic       reset_before = 1'b0;
  logic       reset_start;
  logic [4:0] edges_since_reset = '0;
  logic [2:0] edges_since_release;
  (* keep *) logic settled;

  assign settled = edges_since_reset == 5'(SETTLE_EDGES) && edges_since_release == 3'(RELEASE_EDGES);

  assign reset_start = !rst_n && !reset_before;

  always_ff @(posedge clk) begin
    reset_before <= !rst_n;
    if (reset_start) begin
      edges_since_reset <= 5'd1;
    end else if (edges_since_reset != 5'(SETTLE_EDGES)) begin
      edges_since_reset <= edges_since_reset + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_since_release <= '0;
    end else if (edges_since_release != 3'(RELEASE_EDGES)) begin
      edges_since_release <= edges_since_release + 3'd1;
    end
  end

  // The sequencer's pipeline and wait counters against its busy count. A
  // stage holds a record no longer than the busy count that the record set,
  // and each edge from the start of a reset fills one more stage, from the
  // first on, with an empty record.
  localparam int PIPE_WAIT = 15;
  localparam int RAW_WAIT = 11;

  for (genvar stage = 0; stage < PIPE_WAIT; stage++) begin : g_stage
    logic [2:0] kind;

    assign kind = u_solver.u_sequencer.record[stage][13:11];

    always @* begin
      assert (reset_start || u_solver.u_sequencer.record[stage] == '0
              || int'(u_solver.u_sequencer.busy_wait) + stage >= PIPE_WAIT || int'(edges_since_reset) <= stage);
    end

    // A record that writes the depth store (kinds 1 to 3: sweep, sample and
    // prolongation) holds off the end of its task for RAW_WAIT edges, and the
    // end of the last task starts the drain, which is still on its first row
    // when the record leaves.
    always @* begin
      if (kind == 3'd1 || kind == 3'd2 || kind == 3'd3) begin
        if (stage <= RAW_WAIT) begin
          assert (int'(u_solver.u_sequencer.raw_wait) + stage >= RAW_WAIT);
        end
        assert (u_solver.u_sequencer.task_now != '0 || (stage > RAW_WAIT && u_solver.u_sequencer.drain_pending
                && u_solver.u_sequencer.drain_row == 6'(BORDER)));
      end
    end
  end

  always @* begin
    assert (int'(u_solver.u_sequencer.busy_wait) <= PIPE_WAIT);
    assert (int'(u_solver.u_sequencer.raw_wait) <= RAW_WAIT);
    assert (u_solver.u_sequencer.raw_wait <= u_solver.u_sequencer.busy_wait);
    assert (u_solver.u_sequencer.pipe_wait <= u_solver.u_sequencer.busy_wait);
    assert (5'(u_solver.u_sequencer.cooldown) <= u_solver.u_sequencer.busy_wait);
    if (u_solver.u_sequencer.task_now == '0) begin
      assert (u_solver.u_sequencer.raw_wait == '0);
    end
  end

  // A half-sweep of the fine level lasts exactly its period, so the tile
  // finishes with the period run out. Tasks 0, 2, 4, 6 and 7 are idle, the
  // coarse, middle and fine levels, and finish.
  always @* begin
    if (u_solver.u_sequencer.in_half) begin
      assert (u_solver.u_sequencer.task_now == 3'd2 || u_solver.u_sequencer.task_now == 3'd4
              || u_solver.u_sequencer.task_now == 3'd6);
    end
    if (u_solver.u_sequencer.task_now == 3'd6 && u_solver.u_sequencer.in_half) begin
      assert (int'(u_solver.u_sequencer.period) + int'(u_solver.u_sequencer.index) == 2 * FINE_HEIGHT + 2);
      assert (u_solver.u_sequencer.index != '0 && int'(u_solver.u_sequencer.index) < 2 * FINE_HEIGHT + 2);
    end
    if (u_solver.u_sequencer.task_now == 3'd0 || u_solver.u_sequencer.task_now == 3'd7) begin
      assert (u_solver.u_sequencer.period == '0 && !u_solver.u_sequencer.in_half && !u_solver.u_sequencer.running);
    end
  end

  // no SRAM is enabled while the core is idle
  for (genvar bank = 0; bank < EDGE_BANKS; bank++) begin : g_edge_bank
    always @* begin
      if (idle_edge && !scan_mode) begin
        assert (!u_solver.u_edge_store.g_bank[bank].u_sram.enable);
      end
    end
  end

  for (genvar bank = 0; bank < DEPTH_BANKS; bank++) begin : g_depth_bank
    always @* begin
      if (idle_edge && !scan_mode) begin
        assert (!u_solver.u_depth_store.g_bank[bank].u_sram.read_enable);
        assert (!u_solver.u_depth_store.g_bank[bank].u_sram.write_enable);
      end
    end
  end

endmodule

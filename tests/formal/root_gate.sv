module root_gate_proof
  import dup_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        guide_valid,
  input logic [2:0]  guide_kind,
  input logic [31:0] guide_data,
  input logic        tof_valid,
  input logic [2:0]  tof_kind,
  input logic [31:0] tof_data,
  input logic        edge_wr_ready,
  input logic        tile_ready,
  input logic        solver_busy,
  input logic        drain_busy
);

  logic         core_clk_gated;
  logic         guide_pop;
  logic         tof_pop;
  logic         edge_wr_valid;
  logic [1:0]   edge_wr_bank;
  logic [6:0]   edge_wr_offset;
  logic [63:0]  edge_wr_data;
  logic         tile_valid;
  logic [31:0]  tile_status;
  logic [2:0]   tile_lambda_exp;
  logic [5:0]   tile_sweeps_coarse;
  logic [5:0]   tile_sweeps_middle;
  logic [5:0]   tile_sweeps_fine;
  logic         loader_busy;
  logic         loader_busy_original;
  logic         busy;

  // the loader and the power control, either of them with the mutation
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
    .loader_busy(loader_busy),
    .loader_busy_original(loader_busy_original)
  );

  dup_power_ctrl u_power_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .loader_busy(loader_busy),
    .solver_busy(solver_busy),
    .drain_busy(drain_busy),
    .guide_waiting(guide_valid),
    .tof_waiting(tof_valid),
    .gated_clk(core_clk_gated)
  );

  // the busy term of the design without the mutation
  assign busy = loader_busy_original || solver_busy || drain_busy || guide_valid || tof_valid;

  // reset at the first step
  logic starting = 1'b1;
  always_ff @(posedge clk) starting <= 1'b0;
  always @* if (starting) assume (!rst_n);

  // The input buffers are empty through a reset of the core side and stay
  // empty for the first five core_clk edges after it, because the stream side
  // takes a beat only after it has seen the core side running.
  logic [2:0] edges_since_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) edges_since_release <= '0;
    else if (edges_since_release != 3'd5) edges_since_release <= edges_since_release + 3'd1;
  end

  always @* begin
    if (edges_since_release != 3'd5) begin
      assume (!guide_valid && !tof_valid);
    end
  end

  // the root gate passes every edge at which the design without the mutation is busy
  always @* assert (!busy || u_power_ctrl.u_root_gate.enable);

  // the loader takes no entry while it still waits for its first edge
  always @* assert (!rst_n || !(guide_valid || tof_valid) || u_loader.running);

endmodule

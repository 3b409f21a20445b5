module dup
  import dup_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   fab_clk,
  input  logic                   core_rst_n,
  input  logic                   fab_rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [31:0]            guide_tdata,
  input  logic                   guide_tvalid,
  input  logic                   guide_tlast,
  output logic                   guide_tready,

  input  logic [31:0]            tof_tdata,
  input  logic                   tof_tvalid,
  input  logic                   tof_tlast,
  output logic                   tof_tready,

  output logic [31:0]            depth_tdata,
  output logic                   depth_tvalid,
  output logic                   depth_tlast,
  output logic                   depth_tuser,
  input  logic                   depth_tready
);

  // chains are stitched after placement
  assign scan_out = '0;

  logic core_side_rst_n;
  logic core_buffer_rst_n;
  logic fab_side_rst_n;
  logic fab_buffer_clear;
  logic stream_run;
  logic core_clk_gated;

  logic        guide_entry_valid;
  logic        guide_entry_ready;
  logic [34:0] guide_entry;
  logic        tof_entry_valid;
  logic        tof_entry_ready;
  logic [34:0] tof_entry;
  logic        depth_valid;
  logic        depth_pop;
  logic [33:0] depth_data;

  logic        guide_valid;
  logic [2:0]  guide_kind;
  logic [31:0] guide_data;
  logic        guide_pop;
  logic        tof_valid;
  logic [2:0]  tof_kind;
  logic [31:0] tof_data;
  logic        tof_pop;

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
  logic         out_valid;
  logic [33:0]  out_entry;
  logic         out_ready;
  logic         loader_busy;
  logic         solver_busy;
  logic         drain_busy;

  // resets and clocks
  dup_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_mode(scan_mode),
    .core_side_rst_n(core_side_rst_n),
    .core_buffer_rst_n(core_buffer_rst_n),
    .fab_side_rst_n(fab_side_rst_n),
    .fab_buffer_clear(fab_buffer_clear),
    .stream_run(stream_run)
  );

  dup_power_ctrl u_power_ctrl (
    .clk(core_clk),
    .rst_n(core_side_rst_n),
    .scan_en(scan_en),
    .loader_busy(loader_busy),
    .solver_busy(solver_busy),
    .drain_busy(drain_busy),
    .guide_waiting(guide_valid),
    .tof_waiting(tof_valid),
    .gated_clk(core_clk_gated)
  );

  // stream side
  dup_fab_input u_fab_input (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .run(stream_run),
    .guide_tdata(guide_tdata),
    .guide_tvalid(guide_tvalid),
    .guide_tlast(guide_tlast),
    .guide_tready(guide_tready),
    .tof_tdata(tof_tdata),
    .tof_tvalid(tof_tvalid),
    .tof_tlast(tof_tlast),
    .tof_tready(tof_tready),
    .guide_entry_valid(guide_entry_valid),
    .guide_entry_ready(guide_entry_ready),
    .guide_entry(guide_entry),
    .tof_entry_valid(tof_entry_valid),
    .tof_entry_ready(tof_entry_ready),
    .tof_entry(tof_entry)
  );

  dup_crossing u_crossing (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_side_rst_n),
    .fab_clear(fab_buffer_clear),
    .core_clk(core_clk),
    .core_rst_n(core_buffer_rst_n),
    .scan_en(scan_en),
    .guide_entry_valid(guide_entry_valid),
    .guide_entry_ready(guide_entry_ready),
    .guide_entry(guide_entry),
    .guide_valid(guide_valid),
    .guide_pop(guide_pop),
    .guide_kind(guide_kind),
    .guide_data(guide_data),
    .tof_entry_valid(tof_entry_valid),
    .tof_entry_ready(tof_entry_ready),
    .tof_entry(tof_entry),
    .tof_valid(tof_valid),
    .tof_pop(tof_pop),
    .tof_kind(tof_kind),
    .tof_data(tof_data),
    .depth_entry_valid(out_valid),
    .depth_entry_ready(out_ready),
    .depth_entry(out_entry),
    .depth_valid(depth_valid),
    .depth_pop(depth_pop),
    .depth_data(depth_data)
  );

  dup_fab_output u_fab_output (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .run(stream_run),
    .entry_valid(depth_valid),
    .entry(depth_data),
    .entry_pop(depth_pop),
    .depth_tvalid(depth_tvalid),
    .depth_tdata(depth_tdata),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .depth_tready(depth_tready)
  );

  // solver side
  dup_loader u_loader (
    .clk(core_clk_gated),
    .rst_n(core_side_rst_n),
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
    .rst_n(core_side_rst_n),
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
    .rst_n(core_side_rst_n),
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

endmodule

module dup_loader
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        guide_valid,
  input  logic [2:0]  guide_kind,
  input  logic [31:0] guide_data,
  output logic        guide_pop,
  input  logic        tof_valid,
  input  logic [2:0]  tof_kind,
  input  logic [31:0] tof_data,
  output logic        tof_pop,
  output logic        edge_wr_valid,
  input  logic        edge_wr_ready,
  output logic [1:0]  edge_wr_bank,
  output logic [6:0]  edge_wr_offset,
  output logic [63:0] edge_wr_data,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [31:0] tile_status,
  output logic [2:0]  tile_lambda_exp,
  output logic [5:0]  tile_sweeps_coarse,
  output logic [5:0]  tile_sweeps_middle,
  output logic [5:0]  tile_sweeps_fine,
  output logic        loader_busy
);

  logic        guide_clk;
  logic        guide_release;
  logic        guide_word_valid;
  logic        guide_word_ready;
  logic [1:0]  guide_word_bank;
  logic [6:0]  guide_word_offset;
  logic [63:0] guide_word_data;
  logic [7:0]  guide_index;
  logic        guide_open;
  logic        guide_closed;
  logic        guide_accepting;
  logic        guide_idle;
  logic        guide_error;

  logic        tof_clk;
  logic        tof_release;
  logic        tof_word_valid;
  logic        tof_word_ready;
  logic [1:0]  tof_word_bank;
  logic [6:0]  tof_word_offset;
  logic [63:0] tof_word_data;
  logic [7:0]  tof_index;
  logic        tof_open;
  logic        tof_closed;
  logic        tof_accepting;
  logic        tof_idle;
  logic        tof_error;

  // entries are taken only from the cycle after the reset ends, so that no
  // entry leaves a buffer while the loader is held in reset.
  logic running;
  logic guide_offered;
  logic tof_offered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign guide_offered = guide_valid && running;
  assign tof_offered = tof_valid && running;

  // unit clocks, open through reset so that the registers below see its level
  dup_clock_gate u_guide_gate (
    .clk(clk),
    .enable(!running || guide_release || !guide_idle || (guide_offered && guide_accepting)),
    .test_enable(scan_en),
    .gated_clk(guide_clk)
  );

  dup_clock_gate u_tof_gate (
    .clk(clk),
    .enable(!running || tof_release || !tof_idle || (tof_offered && tof_accepting)),
    .test_enable(scan_en),
    .gated_clk(tof_clk)
  );

  dup_guide_unit u_guide (
    .clk(guide_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .guide_valid(guide_offered),
    .guide_kind(guide_kind),
    .guide_data(guide_data),
    .guide_pop(guide_pop),
    .release_packet(guide_release),
    .word_valid(guide_word_valid),
    .word_ready(guide_word_ready),
    .word_bank(guide_word_bank),
    .word_offset(guide_word_offset),
    .word_data(guide_word_data),
    .packet_index(guide_index),
    .packet_open(guide_open),
    .packet_closed(guide_closed),
    .accepting(guide_accepting),
    .idle(guide_idle),
    .error_event(guide_error)
  );

  dup_tof_loader u_tof (
    .clk(tof_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tof_valid(tof_offered),
    .tof_kind(tof_kind),
    .tof_data(tof_data),
    .tof_pop(tof_pop),
    .release_packet(tof_release),
    .word_valid(tof_word_valid),
    .word_ready(tof_word_ready),
    .word_bank(tof_word_bank),
    .word_offset(tof_word_offset),
    .word_out(tof_word_data),
    .packet_index(tof_index),
    .packet_open(tof_open),
    .packet_closed(tof_closed),
    .accepting(tof_accepting),
    .idle(tof_idle),
    .error_event(tof_error),
    .tile_lambda_exp(tile_lambda_exp),
    .tile_sweeps_coarse(tile_sweeps_coarse),
    .tile_sweeps_middle(tile_sweeps_middle),
    .tile_sweeps_fine(tile_sweeps_fine)
  );

  dup_loader_write_port u_write_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .guide_valid(guide_word_valid),
    .guide_ready(guide_word_ready),
    .guide_bank(guide_word_bank),
    .guide_offset(guide_word_offset),
    .guide_data(guide_word_data),
    .tof_valid(tof_word_valid),
    .tof_ready(tof_word_ready),
    .tof_bank(tof_word_bank),
    .tof_offset(tof_word_offset),
    .tof_data(tof_word_data),
    .edge_wr_valid(edge_wr_valid),
    .edge_wr_ready(edge_wr_ready),
    .edge_wr_bank(edge_wr_bank),
    .edge_wr_offset(edge_wr_offset),
    .edge_wr_data(edge_wr_data)
  );

  dup_tile_pairing u_pairing (
    .clk(clk),
    .rst_n(rst_n),
    .guide_complete(guide_closed && guide_idle),
    .guide_index(guide_index),
    .guide_error(guide_error),
    .tof_complete(tof_closed && tof_idle),
    .tof_index(tof_index),
    .tof_error(tof_error),
    .writes_idle(!edge_wr_valid),
    .guide_release(guide_release),
    .tof_release(tof_release),
    .tile_valid(tile_valid),
    .tile_ready(tile_ready),
    .tile_status(tile_status)
  );

  assign loader_busy = guide_open || !guide_idle || tof_open || !tof_idle || edge_wr_valid || tile_valid || (guide_closed && tof_closed);

endmodule

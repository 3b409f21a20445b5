module dup_loader_write_port
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        guide_valid,
  output logic        guide_ready,
  input  logic [1:0]  guide_bank,
  input  logic [6:0]  guide_offset,
  input  logic [63:0] guide_data,
  input  logic        tof_valid,
  output logic        tof_ready,
  input  logic [1:0]  tof_bank,
  input  logic [6:0]  tof_offset,
  input  logic [63:0] tof_data,
  output logic        edge_wr_valid,
  input  logic        edge_wr_ready,
  output logic [1:0]  edge_wr_bank,
  output logic [6:0]  edge_wr_offset,
  output logic [63:0] edge_wr_data
);

  // the two sources take turns whenever both have a word, so neither stream
  // can hold the other off.
  logic prefer_tof;
  logic open_slot;
  logic pick_tof;
  logic take;

  assign open_slot = !edge_wr_valid || edge_wr_ready;
  assign pick_tof = tof_valid && (!guide_valid || prefer_tof);
  assign guide_ready = open_slot && !pick_tof;
  assign tof_ready = open_slot && pick_tof;
  assign take = open_slot && (guide_valid || tof_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_tof <= 1'b0;
      edge_wr_valid <= 1'b0;
    end else begin
      if (take) begin
        prefer_tof <= !pick_tof;
        edge_wr_valid <= 1'b1;
      end else if (edge_wr_ready) begin
        edge_wr_valid <= 1'b0;
      end
    end
  end

  logic word_clk;

  dup_clock_gate u_word_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (pick_tof) begin
      edge_wr_bank <= tof_bank;
      edge_wr_offset <= tof_offset;
      edge_wr_data <= tof_data;
    end else begin
      edge_wr_bank <= guide_bank;
      edge_wr_offset <= guide_offset;
      edge_wr_data <= guide_data;
    end
  end

endmodule

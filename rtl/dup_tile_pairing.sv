module dup_tile_pairing
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        guide_complete,
  input  logic [7:0]  guide_index,
  input  logic        guide_error,
  input  logic        tof_complete,
  input  logic [7:0]  tof_index,
  input  logic        tof_error,
  input  logic        writes_idle,
  output logic        guide_release,
  output logic        tof_release,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [31:0] tile_status
);

  // index comparison
  // at a distance of exactly 128 neither index is older, and the guide
  // packet is the one discarded.
  logic       decide;
  logic [7:0] distance;
  logic       match;
  logic       discard_tof;
  logic       discard_guide;
  logic       hand_over;

  assign decide = guide_complete && tof_complete && writes_idle && !tile_valid;
  assign distance = tof_index - guide_index;
  assign match = distance == 8'd0;
  assign discard_tof = distance[7] && distance[6:0] != 7'd0;
  assign discard_guide = !match && !discard_tof;
  assign hand_over = tile_valid && tile_ready;
  assign guide_release = (decide && discard_guide) || hand_over;
  assign tof_release = (decide && discard_tof) || hand_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
    end else if (hand_over) begin
      tile_valid <= 1'b0;
    end else if (decide && match) begin
      tile_valid <= 1'b1;
    end
  end

  // event counts
  logic [7:0] guide_errors;
  logic [7:0] tof_errors;
  logic [7:0] discards;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guide_errors <= 8'd0;
      tof_errors <= 8'd0;
      discards <= 8'd0;
    end else if (hand_over) begin
      guide_errors <= 8'd0;
      tof_errors <= 8'd0;
      discards <= 8'd0;
    end else begin
      if (guide_error && guide_errors != 8'hFF) begin
        guide_errors <= guide_errors + 8'd1;
      end
      if (tof_error && tof_errors != 8'hFF) begin
        tof_errors <= tof_errors + 8'd1;
      end
      if (decide && !match && discards != 8'hFF) begin
        discards <= discards + 8'd1;
      end
    end
  end

  assign tile_status = {discards, tof_errors, guide_errors, guide_index};

endmodule

module drain_write_tile_proof
  import dup_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         drain_row_grant,
  input logic         drain_group_valid,
  input logic [255:0] drain_group_data,
  input logic [31:0]  drain_status,
  input logic         out_ready
);

  // the sequencer flags the first of every 128 groups after reset
  logic [6:0] position;
  logic       first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) position <= '0;
    else if (drain_group_valid) position <= position + 7'd1;
  end

  assign first = drain_group_valid && position == 7'd0;

  logic        row_request [2];
  logic        out_valid [2];
  logic [33:0] out_entry [2];
  logic        busy [2];

  dup_drain u_original (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .drain_row_request(row_request[0]), .drain_row_grant(drain_row_grant),
    .drain_group_valid(drain_group_valid), .drain_group_data(drain_group_data),
    .drain_group_first(first), .drain_status(drain_status),
    .out_valid(out_valid[0]), .out_entry(out_entry[0]), .out_ready(out_ready),
    .drain_busy(busy[0])
  );

  dup_drain_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
    .drain_row_request(row_request[1]), .drain_row_grant(drain_row_grant),
    .drain_group_valid(drain_group_valid), .drain_group_data(drain_group_data),
    .drain_group_first(first), .drain_status(drain_status),
    .out_valid(out_valid[1]), .out_entry(out_entry[1]), .out_ready(out_ready),
    .drain_busy(busy[1])
  );

  // reset at the first step
  logic starting = 1'b1;
  always_ff @(posedge clk) starting <= 1'b0;
  always @* if (starting) assume (!rst_n);

  // The state of the two copies is asserted equal as well, except write_tile
  // within the last row, so that induction needs only a few steps.
  always @* begin
    if (rst_n) begin
      assert ({u_original.row_in_tile, u_original.group_in_row} == position);
      assert (u_mutant.group_in_row == u_original.group_in_row);
      assert (u_mutant.row_in_tile == u_original.row_in_tile);
      assert (u_mutant.write_slot == u_original.write_slot);
      assert (u_mutant.status[0] == u_original.status[0]);
      assert (u_mutant.status[1] == u_original.status[1]);
      assert (u_mutant.pairs == u_original.pairs);
      assert (u_mutant.row_full == u_original.row_full);
      assert (u_mutant.rows_held == u_original.rows_held);
      assert (u_mutant.read_slot == u_original.read_slot);
      assert (u_mutant.read_chunk == u_original.read_chunk);
      assert (u_mutant.read_pair == u_original.read_pair);
      assert (u_mutant.read_row == u_original.read_row);
      assert (u_mutant.read_tile == u_original.read_tile);
      assert (u_mutant.status_due == u_original.status_due);
      assert (u_mutant.write_tile == (u_original.write_tile
              ^ (u_original.row_in_tile == 5'd31 && u_original.group_in_row[0])));

      // outputs
      assert (row_request[0] == row_request[1]);
      assert (out_valid[0] == out_valid[1]);
      assert (out_entry[0] == out_entry[1]);
      assert (busy[0] == busy[1]);
    end
  end

endmodule

module dup_loader_write_queue
  import dup_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic [63:0] edge_wr_data,
  output logic        empty
);

  localparam int ENTRY_BITS = 2 + 7 + 64;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // arbitration
  // The two sources take turns whenever both have a word, so neither stream
  // can hold the other off.
  logic                  prefer_tof;
  logic                  full;
  logic                  push;
  logic                  pop;
  logic                  pick_tof;
  logic [ENTRY_BITS-1:0] push_entry;

  assign pick_tof = tof_valid && (!guide_valid || prefer_tof);
  assign guide_ready = !full && !pick_tof;
  assign tof_ready = !full && pick_tof;
  assign push = !full && (guide_valid || tof_valid);
  assign push_entry = pick_tof ? {tof_bank, tof_offset, tof_data} : {guide_bank, guide_offset, guide_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_tof <= 1'b0;
    end else if (push) begin
      prefer_tof <= !pick_tof;
    end
  end

  // shift queue, head in entry 0
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [COUNT_BITS-1:0]            count;
  logic [COUNT_BITS-1:0]            write_index;

  assign full = count == COUNT_BITS'(DEPTH);
  assign empty = count == '0;
  assign pop = edge_wr_valid && edge_wr_ready;
  assign write_index = pop ? count - COUNT_BITS'(1) : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + COUNT_BITS'(1);
    end else if (pop && !push) begin
      count <= count - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < DEPTH; position++) begin
      if (push && write_index == COUNT_BITS'(position)) begin
        entry[position] <= push_entry;
      end else if (pop && position < DEPTH - 1) begin
        entry[position] <= entry[position + 1];
      end
    end
  end

  assign edge_wr_valid = !empty;
  assign {edge_wr_bank, edge_wr_offset, edge_wr_data} = entry[0];

endmodule

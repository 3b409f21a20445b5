module dup_edge_store
  import dup_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  // writes of the loading slot
  input  logic                         edge_wr_valid,
  output logic                         edge_wr_ready,
  input  logic [1:0]                   edge_wr_bank,
  input  logic [6:0]                   edge_wr_offset,
  input  logic [63:0]                  edge_wr_data,
  output logic                         write_pending,

  // solve reads and write buffer flush
  input  logic                         solving_slot,
  input  logic [EDGE_BANKS-1:0]        read_enable,
  input  logic [EDGE_BANKS-1:0][6:0]   read_offset,
  input  logic                         flush,
  output logic [EDGE_BANKS-1:0][63:0]  read_data
);

  // write buffer, one word a bank
  logic [EDGE_BANKS-1:0]                     buffer_valid;
  logic [EDGE_BANKS-1:0][SRAM_ADDR_BITS-1:0] buffer_address;
  logic [EDGE_BANKS-1:0][63:0]               buffer_data;

  assign edge_wr_ready = !buffer_valid[edge_wr_bank];
  assign write_pending = |buffer_valid;

  for (genvar b = 0; b < EDGE_BANKS; b++) begin : g_bank

    logic accept;

    assign accept = edge_wr_valid && !buffer_valid[b] && edge_wr_bank == 2'(b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_valid[b] <= 1'b0;
      end else if (accept) begin
        buffer_valid[b] <= 1'b1;
      end else if (flush) begin
        buffer_valid[b] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        buffer_address[b] <= {!solving_slot, edge_wr_offset};
        buffer_data[b] <= edge_wr_data;
      end
    end

    // address register
    logic                      access;
    logic                      write;
    logic [SRAM_ADDR_BITS-1:0] address;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access <= 1'b0;
        write <= 1'b0;
      end else begin
        access <= read_enable[b] || (flush && buffer_valid[b]);
        write <= flush && buffer_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_enable[b]) begin
        address <= {solving_slot, read_offset[b]};
      end else if (flush && buffer_valid[b]) begin
        address <= buffer_address[b];
      end
    end

    // the entry holds its data until the edge that writes it
    logic [63:0] macro_data;

    dup_sram_1p u_sram (
      .clk       (clk),
      .scan_mode (scan_mode),
      .enable    (access),
      .write     (write),
      .address   (address),
      .write_data(buffer_data[b]),
      .read_data (macro_data)
    );

    // taken every cycle, because an enable would put a hold multiplexer into the
    // access path. the word is needed only in the cycle after its read
    always_ff @(posedge clk) begin
      read_data[b] <= macro_data;
    end

  end

  // a flush never meets a read
  flush_alone : assert property (@(posedge clk) disable iff (!rst_n)
    !(flush && read_enable != '0));

endmodule

module dup_depth_store
  import dup_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,
  input  logic                                   scan_en,

  // port A, banks 0 to 3 and banks 4 to 7
  input  logic [1:0]                             read_enable,
  input  logic [1:0][SRAM_ADDR_BITS-1:0]         read_address,
  output logic [DEPTH_BANKS-1:0][31:0]           read_data,

  // lane results
  input  logic                                   step_write,
  input  logic [SRAM_ADDR_BITS-1:0]              step_address,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]       lane_result,
  input  logic [LANES-1:0]                       lane_write,

  // prolongation
  input  logic                                   prolong_write,
  input  logic [SRAM_ADDR_BITS-1:0]              prolong_address,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]       prolong_data,

  // coarse initialisation
  input  logic [DEPTH_BANKS-1:0]                 init_write,
  input  logic [DEPTH_BANKS-1:0][SRAM_ADDR_BITS-1:0] init_address,
  input  logic [DEPTH_BANKS-1:0][31:0]           init_data
);

  for (genvar b = 0; b < DEPTH_BANKS; b++) begin : g_bank

    // read address register
    logic                      read_enable_q;
    logic [SRAM_ADDR_BITS-1:0] read_address_q;
    logic                      read_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable_q <= 1'b0;
      end else begin
        read_enable_q <= read_enable[b / 4];
      end
    end

    dup_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable[b / 4]),
      .test_enable(scan_en),
      .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_address_q <= read_address[b / 4];
    end

    // write data register
    logic                      write_next;
    logic [SRAM_ADDR_BITS-1:0] address_next;
    logic [31:0]               data_next;
    logic [31:0]               mask_next;

    always_comb begin
      write_next = 1'b1;
      address_next = init_address[b];
      data_next = init_data[b];
      mask_next = '1;
      if (step_write) begin
        address_next = step_address;
        data_next = {lane_result[2 * b + 1], lane_result[2 * b]};
        mask_next = {{16{lane_write[2 * b + 1]}}, {16{lane_write[2 * b]}}};
      end else if (prolong_write) begin
        address_next = prolong_address;
        data_next = {prolong_data[2 * b + 1], prolong_data[2 * b]};
      end else if (!init_write[b]) begin
        write_next = 1'b0;
      end
    end

    logic                      write_q;
    logic [SRAM_ADDR_BITS-1:0] write_address_q;
    logic [31:0]               write_data_q;
    logic [31:0]               write_mask_q;
    logic                      write_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= 1'b0;
      end else begin
        write_q <= write_next;
      end
    end

    dup_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_next),
      .test_enable(scan_en),
      .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address_q <= address_next;
      write_data_q <= data_next;
      write_mask_q <= mask_next;
    end

    // read data register
    logic [31:0] macro_data;

    dup_sram_2p u_sram (
      .clk          (clk),
      .scan_mode    (scan_mode),
      .read_enable  (read_enable_q),
      .read_address (read_address_q),
      .read_data    (macro_data),
      .write_enable (write_q),
      .write_address(write_address_q),
      .write_data   (write_data_q),
      .write_mask   (write_mask_q)
    );

    // taken every cycle, because an enable would put a hold multiplexer into the
    // access path. the word is needed only in the cycle after its read
    always_ff @(posedge clk) begin
      read_data[b] <= macro_data;
    end

    // the macro resolves no collision between its ports
    no_collision : assert property (@(posedge clk) disable iff (!rst_n)
      !(read_enable_q && write_q && read_address_q == write_address_q));

  end

  // at most one write source a cycle
  one_source : assert property (@(posedge clk) disable iff (!rst_n)
    !(step_write && prolong_write) && !((step_write || prolong_write) && init_write != '0));

endmodule

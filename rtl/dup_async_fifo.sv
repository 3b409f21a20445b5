module dup_async_fifo #(
  parameter int WIDTH = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_clear,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  output logic             rd_valid,
  input  logic             rd_pop,
  output logic [WIDTH-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray_next;
  logic [ADDR_BITS:0] rd_gray_synced;
  logic               wr_full;
  logic               wr_push;

  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray_next;
  logic [ADDR_BITS:0] wr_gray_synced;
  logic               rd_empty;
  logic               rd_take;

  // write side
  assign wr_push = wr_valid && !wr_full;
  assign wr_ready = !wr_full;
  assign wr_binary_next = wr_binary + {{ADDR_BITS{1'b0}}, wr_push};
  assign wr_gray_next = wr_binary_next ^ (wr_binary_next >> 1);

  dup_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_rd_ptr_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(rd_gray),
    .q(rd_gray_synced)
  );

  // full when the pointers differ in exactly the wrap bit
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_gray_next == {~rd_gray_synced[ADDR_BITS:ADDR_BITS-1], rd_gray_synced[ADDR_BITS-2:0]};
    end
  end

  // memory words, each clocked only by its own write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word

    logic word_clk;

    dup_clock_gate u_word_gate (
      .clk(wr_clk),
      .enable(!wr_rst_n || (wr_push && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        memory[entry] <= '0;
      end else begin
        memory[entry] <= wr_data;
      end
    end

  end

  // read side
  assign rd_take = rd_pop && !rd_empty;
  assign rd_valid = !rd_empty;
  assign rd_binary_next = rd_binary + {{ADDR_BITS{1'b0}}, rd_take};
  assign rd_gray_next = rd_binary_next ^ (rd_binary_next >> 1);
  assign rd_data = memory[rd_binary[ADDR_BITS-1:0]];

  dup_sync #(
    .WIDTH(ADDR_BITS + 1)
  ) u_wr_ptr_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(wr_gray),
    .q(wr_gray_synced)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_empty <= 1'b1;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      rd_empty <= rd_gray_next == wr_gray_synced;
    end
  end

endmodule

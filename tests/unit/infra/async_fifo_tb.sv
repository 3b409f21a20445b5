`timescale 1ns / 1ps

module async_fifo_tb;

  localparam int WIDTH = 35;
  localparam int ADDR_BITS = 4;
  localparam int DEPTH = 1 << ADDR_BITS;
  localparam int ITEMS = 20000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst_n = 1'b0;
  logic             rd_rst_n = 1'b0;
  logic             wr_valid = 1'b0;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data = '0;
  logic             rd_valid;
  logic             rd_pop = 1'b0;
  logic [WIDTH-1:0] rd_data;

  dup_async_fifo #(
    .WIDTH(WIDTH),
    .ADDR_BITS(ADDR_BITS)
  ) dut (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_clear(1'b0),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_clear(1'b0),
    .rd_valid(rd_valid),
    .rd_pop(rd_pop),
    .rd_data(rd_data)
  );

  int wr_half_ps;
  int rd_half_ps;
  int wr_rate;
  int rd_rate;
  int written = 0;
  int read = 0;
  int errors = 0;
  int full_seen = 0;
  int empty_seen = 0;
  int level_max = 0;
  bit done = 0;

  // each half period varies by up to a tenth, so the phase drifts
  initial begin
    #(real'($urandom_range(5000)) / 1000.0);
    forever begin
      #(real'(wr_half_ps + $urandom_range(wr_half_ps / 10)) / 1000.0);
      wr_clk = !wr_clk;
    end
  end

  initial begin
    #(real'($urandom_range(5000)) / 1000.0);
    forever begin
      #(real'(rd_half_ps + $urandom_range(rd_half_ps / 10)) / 1000.0);
      rd_clk = !rd_clk;
    end
  end

  function automatic logic [WIDTH-1:0] item(int number);
    return {number[2:0], 32'(number * 32'h9e3779b9)};
  endfunction

  // writer
  always @(posedge wr_clk) begin
    if (wr_rst_n) begin
      if (wr_valid && wr_ready) begin
        written++;
      end
      if (!wr_ready) begin
        full_seen++;
      end
    end
  end

  always @(negedge wr_clk) begin
    if (wr_rst_n && written < ITEMS) begin
      wr_valid <= $urandom_range(99) < wr_rate;
      wr_data <= item(written);
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // reader and scoreboard
  always @(posedge rd_clk) begin
    if (rd_rst_n) begin
      if (rd_valid && rd_pop) begin
        if (rd_data !== item(read)) begin
          errors++;
          if (errors < 10) begin
            $display("item %0d: expected %h, got %h", read, item(read), rd_data);
          end
        end
        read++;
      end
      if (!rd_valid) begin
        empty_seen++;
      end
    end
  end

  always @(negedge rd_clk) begin
    rd_pop <= rd_rst_n && $urandom_range(99) < rd_rate;
  end

  // pointers move one Gray step at a time, and never past the other side
  logic [ADDR_BITS:0] wr_gray_before = '0;
  logic [ADDR_BITS:0] rd_gray_before = '0;

  always @(posedge wr_clk) begin
    #0.01;
    if ($countones(dut.wr_gray ^ wr_gray_before) > 1) begin
      errors++;
      $display("write pointer moved by more than one bit: %b to %b", wr_gray_before, dut.wr_gray);
    end
    wr_gray_before = dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    #0.01;
    if ($countones(dut.rd_gray ^ rd_gray_before) > 1) begin
      errors++;
      $display("read pointer moved by more than one bit: %b to %b", rd_gray_before, dut.rd_gray);
    end
    rd_gray_before = dut.rd_gray;
  end

  always @(posedge wr_clk or posedge rd_clk) begin
    int level;
    level = written - read;
    if (level > level_max) begin
      level_max = level;
    end
    if (level > DEPTH || level < 0) begin
      errors++;
      $display("level %0d outside 0 to %0d", level, DEPTH);
    end
  end

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    wr_half_ps = $urandom_range(7500, 1500);
    rd_half_ps = $urandom_range(7500, 1500);
    wr_rate = $urandom_range(100, 10);
    rd_rate = $urandom_range(100, 10);
    $display("write period %0d ps, read period %0d ps, write rate %0d%%, read rate %0d%%",
             2 * wr_half_ps, 2 * rd_half_ps, wr_rate, rd_rate);
    #40;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;

    // rates change in phases so that the buffer both fills and runs dry
    while (read < ITEMS && $time < 100_000_000) begin
      #5000;
      wr_rate = $urandom_range(100, 10);
      rd_rate = $urandom_range(100, 10);
    end
    #200;
    if (read != ITEMS || written != ITEMS) begin
      errors++;
      $display("written %0d, read %0d of %0d", written, read, ITEMS);
    end
    if (full_seen == 0 || empty_seen == 0) begin
      errors++;
      $display("buffer never full (%0d) or never empty (%0d)", full_seen, empty_seen);
    end
    $display("%0d items, highest level %0d, full %0d write cycles, empty %0d read cycles",
             read, level_max, full_seen, empty_seen);
    if (errors != 0) begin
      $error("async buffer: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

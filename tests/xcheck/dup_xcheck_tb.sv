`timescale 1ns / 1ps

module dup_xcheck_tb;
  import dup_pkg::*;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  always #3.2255 core_clk = !core_clk;
  always #5 fab_clk = !fab_clk;

  logic [31:0] guide_tdata = '0;
  logic        guide_tvalid = 1'b0;
  logic        guide_tlast = 1'b0;
  logic        guide_tready;
  logic [31:0] tof_tdata = '0;
  logic        tof_tvalid = 1'b0;
  logic        tof_tlast = 1'b0;
  logic        tof_tready;
  logic [31:0] depth_tdata;
  logic        depth_tvalid;
  logic        depth_tlast;
  logic        depth_tuser;
  logic        depth_tready = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;

  dup dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .guide_tdata(guide_tdata),
    .guide_tvalid(guide_tvalid),
    .guide_tlast(guide_tlast),
    .guide_tready(guide_tready),
    .tof_tdata(tof_tdata),
    .tof_tvalid(tof_tvalid),
    .tof_tlast(tof_tlast),
    .tof_tready(tof_tready),
    .depth_tdata(depth_tdata),
    .depth_tvalid(depth_tvalid),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .depth_tready(depth_tready)
  );

  int  unknown = 0;
  int  checked = 0;
  int  depth_beats = 0;
  int  status_beats = 0;
  bit  checking = 0;

  // control outputs, on both edges of fab_clk once a reset has acted
  always @(fab_clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({guide_tready, tof_tready, depth_tvalid, depth_tlast, depth_tuser})) begin
        unknown++;
        if (unknown < 10) begin
          $display("%0t: guide_tready %b tof_tready %b depth_tvalid %b depth_tlast %b depth_tuser %b",
                   $time, guide_tready, tof_tready, depth_tvalid, depth_tlast, depth_tuser);
        end
      end
    end
  end

  always @(posedge fab_clk) begin
    if (depth_tvalid === 1'b1 && depth_tready) begin
      depth_beats++;
      if (depth_tuser === 1'b1) begin
        status_beats++;
      end
    end
  end

  always @(negedge fab_clk) begin
    depth_tready <= ($random & 3) != 0;
  end

  task automatic send_guide(int tile, int beats);
    for (int beat = 0; beat < beats; beat++) begin
      guide_tvalid <= 1'b1;
      guide_tdata <= {8'(tile), 8'(beat * 3), 8'(beat >> 6), 8'(beat)};
      guide_tlast <= beat == GUIDE_BEATS - 1;
      @(posedge fab_clk);
      while (guide_tready !== 1'b1) begin
        @(posedge fab_clk);
      end
    end
    guide_tvalid <= 1'b0;
  endtask

  task automatic send_tof(int tile, int samples);
    tof_tvalid <= 1'b1;
    tof_tdata <= {2'b01, 22'd0, 8'(tile)};
    tof_tlast <= 1'b0;
    @(posedge fab_clk);
    while (tof_tready !== 1'b1) begin
      @(posedge fab_clk);
    end
    for (int sample = 0; sample < samples; sample++) begin
      tof_tdata <= {2'b00, 6'd0, 8'd128, 16'(1000 + 37 * sample)};
      tof_tlast <= sample == SAMPLES - 1;
      @(posedge fab_clk);
      while (tof_tready !== 1'b1) begin
        @(posedge fab_clk);
      end
    end
    tof_tvalid <= 1'b0;
  endtask

  // watchdog: a handshake that never completes fails the check
  initial begin
    #1_000_000;
    $error("time-out: %0d checks, %0d unknown", checked, unknown);
    $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    int limit;
    limit = 200000;
    void'($value$plusargs("limit_ns=%d", limit));

    // both resets from an unknown pin state
    #1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #10;
    checking = 1;
    #90;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // one whole tile, then its depth and status packets
    fork
      send_guide(1, GUIDE_BEATS);
      send_tof(1, SAMPLES);
    join
    while (status_beats == 0 && $time < limit) begin
      @(posedge fab_clk);
    end

    // a core reset and a fabric reset, each in the middle of a tile
    fork
      send_guide(2, 300);
      send_tof(2, 40);
    join
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #80;
    core_rst_n = 1'b1;
    #400;
    fork
      send_guide(2, 200);
      send_tof(3, 20);
    join
    fab_rst_n = 1'b0;
    #80;
    fab_rst_n = 1'b1;
    repeat (100) @(posedge fab_clk);

    $display("%0d checks of the control outputs, %0d unknown; %0d depth beats, %0d status beats",
             checked, unknown, depth_beats, status_beats);
    if (unknown != 0 || checked == 0) begin
      $error("control outputs unknown after reset");
      $display("XCHECK FAIL");
    end else if (status_beats == 0) begin
      $error("no status beat within %0d ns", limit);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule

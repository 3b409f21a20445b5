`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 6.451;
  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_LEAD = 0.5;

  // both resets at their minimum length: 8 fab_clk cycles, which also covers
  // the 8 core_clk cycles of the core reset
  localparam realtime RESET_LENGTH = 8 * FAB_PERIOD;

  localparam int READY_EDGES = 16;
  localparam int DEPTH_BEATS_BEFORE_RESET = 100;
  localparam int TILE_BEATS = 897;
  localparam int WATCHDOG_EDGES = 20000;
  localparam int ERRORS_SHOWN = 10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;
  logic [31:0] guide_tdata = '0;
  logic guide_tvalid = 1'b0;
  logic guide_tlast = 1'b0;
  logic guide_tready;
  logic [31:0] tof_tdata = '0;
  logic tof_tvalid = 1'b0;
  logic tof_tlast = 1'b0;
  logic tof_tready;
  logic [31:0] depth_tdata;
  logic depth_tvalid;
  logic depth_tlast;
  logic depth_tuser;
  logic depth_tready = 1'b1;

  dup dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (core_rst_n),
    .fab_rst_n    (fab_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .guide_tdata  (guide_tdata),
    .guide_tvalid (guide_tvalid),
    .guide_tlast  (guide_tlast),
    .guide_tready (guide_tready),
    .tof_tdata    (tof_tdata),
    .tof_tvalid   (tof_tvalid),
    .tof_tlast    (tof_tlast),
    .tof_tready   (tof_tready),
    .depth_tdata  (depth_tdata),
    .depth_tvalid (depth_tvalid),
    .depth_tlast  (depth_tlast),
    .depth_tuser  (depth_tuser),
    .depth_tready (depth_tready)
  );

  // clocks
  initial begin
    #(CORE_PERIOD / 2.0);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  end

  initial begin
    #(1.3);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  // stimulus queues, {tlast, tdata}
  logic [32:0] guide_queue [$];
  logic [32:0] tof_queue [$];

  bit checking = 1'b0;
  int errors = 0;
  int fab_edges = 0;
  int depth_beats = 0;
  int status_beats = 0;
  int last_progress = 0;
  string phase = "start";

  task automatic report(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $error("%0.3f ns, %s: %s", $realtime, phase, message);
  endtask

  // control outputs, sampled ahead of every fab_clk edge
  task automatic check_known();
    if ($isunknown(guide_tready)) report($sformatf("guide_tready is %b", guide_tready));
    if ($isunknown(tof_tready)) report($sformatf("tof_tready is %b", tof_tready));
    if ($isunknown(depth_tvalid)) report($sformatf("depth_tvalid is %b", depth_tvalid));
    if ($isunknown(depth_tlast)) report($sformatf("depth_tlast is %b", depth_tlast));
    if ($isunknown(depth_tuser)) report($sformatf("depth_tuser is %b", depth_tuser));
  endtask

  always begin
    bit guide_taken;
    bit tof_taken;
    bit depth_taken;
    @(posedge fab_clk);
    fab_edges++;
    guide_taken = guide_tvalid && guide_tready === 1'b1;
    tof_taken = tof_tvalid && tof_tready === 1'b1;
    depth_taken = depth_tvalid === 1'b1 && depth_tready;
    if (guide_taken) void'(guide_queue.pop_front());
    if (tof_taken) void'(tof_queue.pop_front());
    if (depth_taken) begin
      depth_beats++;
      if (depth_tuser === 1'b1) status_beats++;
    end
    if (guide_taken || tof_taken || depth_taken) last_progress = fab_edges;
    if (fab_edges - last_progress > WATCHDOG_EDGES) begin
      report("watchdog: no transfer on any port");
      finish_run();
    end

    #(DRIVE_DELAY);
    guide_tvalid = fab_rst_n && core_rst_n && guide_queue.size() > 0;
    {guide_tlast, guide_tdata} = guide_tvalid ? guide_queue[0] : 33'd0;
    tof_tvalid = fab_rst_n && core_rst_n && tof_queue.size() > 0;
    {tof_tlast, tof_tdata} = tof_tvalid ? tof_queue[0] : 33'd0;

    #(FAB_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    if (checking) check_known();
  end

  // one tile with short packets and one sweep a level
  task automatic queue_tile(input logic [7:0] index);
    for (int register = 1; register < 4; register++) begin
      tof_queue.push_back({1'b0, 2'b10, 2'b00, 4'(register), 8'd0, 16'd1});
    end
    tof_queue.push_back({1'b0, 2'b01, 22'd0, index});
    for (int number = 0; number < 24; number++) begin
      tof_queue.push_back({number == 23, 2'b00, 6'd0, 8'(40 + 8 * number), 16'(1000 + 37 * number)});
    end
    for (int number = 0; number < 48; number++) begin
      guide_queue.push_back({number == 47, index, 8'(3 * number), 8'(255 - 5 * number), 8'(number)});
    end
  endtask

  task automatic apply_reset(input bit core, input bit fab, input string name);
    phase = name;
    guide_queue.delete();
    tof_queue.delete();
    if (core) core_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    phase = {"after ", name};
  endtask

  task automatic wait_ready();
    int deadline;
    deadline = fab_edges + READY_EDGES + 1;
    while (!(guide_tready === 1'b1 && tof_tready === 1'b1)) begin
      @(posedge fab_clk);
      if (fab_edges > deadline) begin
        report($sformatf("tready has not risen %0d fab_clk cycles after the reset", READY_EDGES));
        return;
      end
    end
  endtask

  task automatic wait_depth(input int beats);
    int target;
    target = depth_beats + beats;
    while (depth_beats < target) @(posedge fab_clk);
  endtask

  task automatic finish_run();
    $display("%0d depth beats, %0d status beats, %0d fab_clk cycles", depth_beats, status_beats, fab_edges);
    if (errors) begin
      $display("XCHECK FAIL: %0d unknown control outputs or other faults", errors);
      $fatal(1, "control outputs of dup are unknown after a reset");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

  initial begin
    string first;
    // every register starts unknown, and the fabric reset alone resets the
    // whole block. it falls ahead of the first clock edge, because an if on an
    // unknown condition takes its else branch and could clear a register that
    // has no reset
    if (!$value$plusargs("first=%s", first)) first = "fab";
    #(0.2);
    checking = 1'b1;
    if (first == "both") apply_reset(1'b1, 1'b1, "both resets from an unknown start");
    else apply_reset(1'b0, 1'b1, "fab_rst_n from an unknown start");
    wait_ready();
    queue_tile(8'd1);
    wait_depth(DEPTH_BEATS_BEFORE_RESET);

    #(2.7);
    apply_reset(1'b1, 1'b0, "core_rst_n in mid-tile");
    wait_ready();
    queue_tile(8'd2);
    wait_depth(DEPTH_BEATS_BEFORE_RESET);

    #(2.7);
    apply_reset(1'b0, 1'b1, "fab_rst_n in mid-tile");
    wait_ready();
    queue_tile(8'd3);
    wait_depth(DEPTH_BEATS_BEFORE_RESET);

    #(2.7);
    apply_reset(1'b1, 1'b1, "both resets in mid-tile");
    wait_ready();
    queue_tile(8'd4);
    wait (status_beats > 0);
    repeat (20) @(posedge fab_clk);
    finish_run();
  end

endmodule

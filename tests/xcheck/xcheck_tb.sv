`timescale 1ns / 1ps

module xcheck_tb;
  import dup_pkg::*;

  localparam realtime CORE_PERIOD = 6.451;
  localparam realtime FAB_PERIOD = 10.0;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime SAMPLE_LEAD = 0.5;

  // both resets at their minimum length: 8 fab_clk cycles, which also covers
  // the 8 core_clk cycles of the core reset
  localparam realtime RESET_LENGTH = 8 * FAB_PERIOD;

  localparam int READY_EDGES = 16;
  localparam int DEPTH_BEATS_BEFORE_RESET = 100;
  localparam int OPEN_GUIDE_BEATS = 300;
  localparam int OPEN_SAMPLES = 40;
  localparam int WATCHDOG_EDGES = 20000;
  localparam int ERRORS_SHOWN = 10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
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
  int checks = 0;
  int errors = 0;
  int fab_edges = 0;
  int depth_beats = 0;
  int status_beats = 0;
  int last_progress = 0;
  int ready_seed = 1;
  string phase = "start";

  task automatic report(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $error("%0.3f ns, %s: %s", $realtime, phase, message);
  endtask

  // control outputs
  task automatic check_known();
    checks++;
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

    // inputs, and depth_tready low one cycle in four
    #(DRIVE_DELAY);
    guide_tvalid = fab_rst_n && core_rst_n && guide_queue.size() > 0;
    {guide_tlast, guide_tdata} = guide_tvalid ? guide_queue[0] : 33'd0;
    tof_tvalid = fab_rst_n && core_rst_n && tof_queue.size() > 0;
    {tof_tlast, tof_tdata} = tof_tvalid ? tof_queue[0] : 33'd0;
    depth_tready = ($random(ready_seed) & 3) != 0;

    #(FAB_PERIOD - DRIVE_DELAY - SAMPLE_LEAD);
    if (checking) check_known();
  end

  // a second sample in mid-cycle, where a value that settles late would show
  always @(negedge fab_clk) begin
    if (checking) check_known();
  end

  // packets
  task automatic queue_guide(input logic [7:0] index, input int first, input int beats, input bit last);
    for (int number = first; number < first + beats; number++) begin
      guide_queue.push_back({last && number == first + beats - 1, index, 8'(3 * number), 8'(255 - 5 * number), 8'(number)});
    end
  endtask

  task automatic queue_header(input logic [7:0] index);
    tof_queue.push_back({1'b0, 2'b01, 22'd0, index});
  endtask

  task automatic queue_sweeps(input int sweeps);
    for (int register = 1; register < 4; register++) begin
      tof_queue.push_back({1'b0, 2'b10, 2'b00, 4'(register), 8'd0, 16'(sweeps)});
    end
  endtask

  task automatic queue_samples(input int first, input int samples, input bit last);
    for (int number = first; number < first + samples; number++) begin
      tof_queue.push_back({last && number == first + samples - 1, 2'b00, 6'd0, 8'(40 + 8 * number), 16'(1000 + 37 * number)});
    end
  endtask

  // one sweep a level, with short packets so that most pixels are padding
  task automatic queue_short_tile(input logic [7:0] index);
    queue_sweeps(1);
    queue_header(index);
    queue_samples(0, 24, 1'b1);
    queue_guide(index, 0, 48, 1'b1);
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

  task automatic wait_status();
    int target;
    target = status_beats + 1;
    while (status_beats < target) @(posedge fab_clk);
  endtask

  task automatic wait_sent();
    while (guide_queue.size() > 0 || tof_queue.size() > 0) @(posedge fab_clk);
    repeat (8) @(posedge fab_clk);
  endtask

  task automatic finish_run();
    $display("%0d checks of the control outputs, %0d depth beats, %0d status beats, %0d fab_clk cycles",
             checks, depth_beats, status_beats, fab_edges);
    if (checks == 0) report("no check of the control outputs was made");
    if (errors) begin
      $display("XCHECK FAIL: %0d unknown control outputs or other faults", errors);
      $fatal(1, "control outputs of dup are unknown after a reset");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

  initial begin
    string first;
    string opening;
    // every register starts unknown, and the fabric reset alone resets the
    // whole block. it falls ahead of the first clock edge, because an if on an
    // unknown condition takes its else branch and could clear a register that
    // has no reset
    if (!$value$plusargs("first=%s", first)) first = "fab";
    if (!$value$plusargs("opening=%s", opening)) opening = "short";
    void'($value$plusargs("seed=%d", ready_seed));
    #(0.2);
    checking = 1'b1;
    if (first == "both") apply_reset(1'b1, 1'b1, "both resets from an unknown start");
    else apply_reset(1'b0, 1'b1, "fab_rst_n from an unknown start");

    // first tile: short packets led by configuration, a full-length tile at
    // the default schedule, or stray beats of every ToF kind ahead of tile 0,
    // whose index matches the reset value of the guide framing
    case (opening)
      "full": begin
        queue_header(8'd1);
        queue_samples(0, SAMPLES, 1'b1);
        queue_guide(8'd1, 0, GUIDE_BEATS, 1'b1);
        wait_ready();
        wait_status();
      end
      "stray": begin
        queue_samples(0, 2, 1'b0);
        tof_queue.push_back({1'b0, 2'b11, 30'd0});
        queue_short_tile(8'd0);
        wait_ready();
        wait_status();
      end
      "short": begin
        queue_short_tile(8'd1);
        wait_ready();
        wait_depth(DEPTH_BEATS_BEFORE_RESET);
        #(2.7);
        apply_reset(1'b1, 1'b0, "core_rst_n in mid-tile");
      end
      default: begin
        report($sformatf("unknown opening %s", opening));
        finish_run();
      end
    endcase

    // the rest of both packets after the core reset must be taken and dropped
    queue_guide(8'd2, 0, OPEN_GUIDE_BEATS, 1'b0);
    queue_header(8'd2);
    queue_samples(0, OPEN_SAMPLES, 1'b0);
    wait_ready();
    wait_sent();
    apply_reset(1'b1, 1'b0, "core_rst_n with input packets open");
    queue_guide(8'd2, OPEN_GUIDE_BEATS, GUIDE_BEATS - OPEN_GUIDE_BEATS, 1'b1);
    queue_samples(OPEN_SAMPLES, SAMPLES - OPEN_SAMPLES, 1'b1);
    wait_ready();

    queue_short_tile(8'd3);
    wait_depth(DEPTH_BEATS_BEFORE_RESET);
    #(2.7);
    apply_reset(1'b1, 1'b0, "core_rst_n in mid-tile");

    queue_short_tile(8'd4);
    wait_ready();
    wait_depth(DEPTH_BEATS_BEFORE_RESET);
    #(2.7);
    apply_reset(1'b0, 1'b1, "fab_rst_n in mid-tile");

    queue_guide(8'd5, 0, OPEN_GUIDE_BEATS, 1'b0);
    queue_header(8'd5);
    queue_samples(0, OPEN_SAMPLES, 1'b0);
    wait_ready();
    wait_sent();
    apply_reset(1'b0, 1'b1, "fab_rst_n with input packets open");

    queue_short_tile(8'd6);
    wait_ready();
    wait_depth(DEPTH_BEATS_BEFORE_RESET);
    #(2.7);
    apply_reset(1'b1, 1'b1, "both resets in mid-tile");

    queue_short_tile(8'd7);
    wait_ready();
    wait_status();
    repeat (20) @(posedge fab_clk);
    finish_run();
  end

endmodule

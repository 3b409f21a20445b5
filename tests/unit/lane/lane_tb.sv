`timescale 1ns / 1ps

module lane_tb;
  import dup_pkg::*;

  localparam int MAX_PIXELS = 32768;
  localparam int RESULT_DELAY = LANE_WEIGHT_LEAD + LANE_DEPTH_STAGES;
  localparam int FIRST_ISSUE = 4;
  localparam int RESET_OFFSET = 6;
  localparam int RESET_LENGTH = 3;
  localparam int RECIPROCAL_STAGES = 4;
  localparam int DENOMINATORS = 16383;
  localparam int REPORT_LIMIT = 20;
  localparam int ORPHAN = -2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // lane under test
  logic [2:0]  lambda_exp;
  logic        weight_valid;
  logic [15:0] codes;
  logic [7:0]  conf;
  logic        depth_valid;
  logic [63:0] neighbours;
  logic [23:0] conf_depth;
  logic        result_valid;
  logic [15:0] result;
  logic        result_write;

  dup_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .lambda_exp  (lambda_exp),
    .weight_valid(weight_valid),
    .codes       (codes),
    .conf        (conf),
    .depth_valid (depth_valid),
    .neighbours  (neighbours),
    .conf_depth  (conf_depth),
    .result_valid(result_valid),
    .result      (result),
    .result_write(result_write)
  );

  // reciprocal alone, over every denominator
  logic [13:0] denominator;
  logic [3:0]  exponent;
  logic [19:0] reciprocal;

  dup_lane_reciprocal u_reciprocal (
    .clk        (clk),
    .denominator(denominator),
    .exponent   (exponent),
    .reciprocal (reciprocal)
  );

  // vectors
  logic [143:0] vectors [MAX_PIXELS];
  logic [39:0]  reciprocal_vectors [DENOMINATORS];
  string        vector_folder;
  int           pixels;
  int           errors;
  int           reciprocal_errors;
  bit           reciprocal_done;

  function automatic logic [3:0] field_reset(int j);
    return vectors[j][143:140];
  endfunction

  function automatic int field_gap(int j);
    return int'(vectors[j][139:136]);
  endfunction

  // schedule
  int issue [MAX_PIXELS];
  bit depth_cut [MAX_PIXELS];
  bit lost [MAX_PIXELS];
  int weight_at [];
  int depth_at [];
  int expect_at [];
  bit reset_at [];
  int steps;

  task automatic build_schedule();
    int reset_begin;
    for (int j = 0; j < pixels; j++) begin
      if (j == 0) begin
        issue[j] = FIRST_ISSUE;
      end else if (field_reset(j) != 0) begin
        reset_begin = issue[j-1] + RESET_OFFSET;
        issue[j] = reset_begin + RESET_LENGTH;
        for (int k = 0; k < j; k++) begin
          if (issue[k] + LANE_WEIGHT_LEAD >= reset_begin) begin
            depth_cut[k] = 1'b1;
          end
          if (issue[k] + RESULT_DELAY > reset_begin) begin
            lost[k] = 1'b1;
          end
        end
      end else begin
        issue[j] = issue[j-1] + 1 + field_gap(j);
      end
    end

    steps = issue[pixels-1] + RESULT_DELAY + 8;
    weight_at = new[steps];
    depth_at = new[steps];
    expect_at = new[steps];
    reset_at = new[steps];
    for (int s = 0; s < steps; s++) begin
      weight_at[s] = -1;
      depth_at[s] = -1;
      expect_at[s] = -1;
      reset_at[s] = s < FIRST_ISSUE - 1;
    end
    for (int j = 0; j < pixels; j++) begin
      weight_at[issue[j]] = j;
      if (!depth_cut[j]) begin
        depth_at[issue[j] + LANE_WEIGHT_LEAD] = j;
      end
      if (!lost[j]) begin
        expect_at[issue[j] + RESULT_DELAY] = j;
      end
      if (j > 0 && field_reset(j) != 0) begin
        for (int s = issue[j] - RESET_LENGTH; s < issue[j]; s++) begin
          reset_at[s] = 1'b1;
        end
        // depth operands whose weight operands fell in the reset
        for (int s = issue[j]; s < issue[j] + LANE_WEIGHT_LEAD; s++) begin
          depth_at[s] = ORPHAN;
          expect_at[s + LANE_DEPTH_STAGES] = ORPHAN;
        end
      end
    end
  endtask

  // checks
  int checked;
  int written;
  int saturated;
  int kept;
  int dropped;
  int orphans;

  task automatic check_step(int s);
    int j;
    logic        expect_write;
    logic [15:0] expect_result;
    j = expect_at[s];
    if (j == ORPHAN) begin
      orphans++;
      if (result_valid !== 1'b1 || result_write !== 1'b0) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("step %0d: result_valid %b result_write %b for depth operands without weight operands",
                   s, result_valid, result_write);
        end
      end
      return;
    end
    if (j < 0) begin
      if (result_valid !== 1'b0 || result_write !== 1'b0) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("step %0d: result_valid %b result_write %b with no pixel due", s, result_valid, result_write);
        end
      end
      return;
    end
    expect_write = vectors[j][16];
    expect_result = vectors[j][15:0];
    checked++;
    if (expect_write) begin
      written++;
      if (expect_result == 16'hffff && vectors[j][43:20] > 24'(vectors[j][115:108]) * 24'd65535) begin
        saturated++;
      end
    end else begin
      kept++;
    end
    if (result_valid !== 1'b1 || result_write !== expect_write || (expect_write && result !== expect_result)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("step %0d pixel %0d: valid %b write %b result %0d, expected write %b result %0d (vector %h)",
                 s, j, result_valid, result_write, result, expect_write, expect_result, vectors[j]);
      end
    end
  endtask

  // drive
  task automatic drive_step(int s);
    int w;
    int d;
    w = weight_at[s];
    d = depth_at[s];
    rst_n = !reset_at[s];
    if (w >= 0) begin
      weight_valid = 1'b1;
      lambda_exp = vectors[w][134:132];
      codes = vectors[w][131:116];
      conf = vectors[w][115:108];
    end else begin
      weight_valid = reset_at[s] ? 1'($urandom) : 1'b0;
      lambda_exp = 3'($urandom);
      codes = 16'($urandom);
      conf = 8'($urandom);
    end
    if (d >= 0) begin
      depth_valid = 1'b1;
      neighbours = vectors[d][107:44];
      conf_depth = vectors[d][43:20];
    end else if (d == ORPHAN) begin
      depth_valid = 1'b1;
      neighbours = {$urandom, $urandom};
      conf_depth = 24'($urandom);
    end else begin
      depth_valid = reset_at[s] ? 1'($urandom) : 1'b0;
      neighbours = {$urandom, $urandom};
      conf_depth = 24'($urandom);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "build/lane/unit";
    end
    for (int j = 0; j < MAX_PIXELS; j++) begin
      vectors[j] = '1;
    end
    $readmemh({vector_folder, "/lane.hex"}, vectors);
    $readmemh({vector_folder, "/reciprocal.hex"}, reciprocal_vectors);
    pixels = 0;
    while (pixels < MAX_PIXELS && vectors[pixels][143:140] != 4'hf) begin
      pixels++;
    end
    if (pixels == 0) begin
      $fatal(1, "BENCH FAIL: no vectors in %s", vector_folder);
    end
    build_schedule();

    drive_step(0);
    for (int s = 1; s < steps; s++) begin
      @(posedge clk);
      #1;
      check_step(s);
      drive_step(s);
    end

    for (int j = 0; j < pixels; j++) begin
      if (lost[j]) begin
        dropped++;
      end
    end
    $display("lane: %0d pixels, %0d checked (%0d written, %0d kept, %0d saturated), %0d cut by reset, %0d after reset without weights",
             pixels, checked, written, kept, saturated, dropped, orphans);
    if (checked + dropped != pixels) begin
      errors++;
      $display("lane: %0d pixels were neither checked nor cut by reset", pixels - checked - dropped);
    end

    wait (reciprocal_done);
    if (errors != 0 || reciprocal_errors != 0) begin
      $fatal(1, "BENCH FAIL: %0d lane and %0d reciprocal mismatches", errors, reciprocal_errors);
    end
    $display("BENCH PASS");
    $finish;
  end

  // reciprocal sweep

  initial begin
    for (int s = 0; s < DENOMINATORS + RECIPROCAL_STAGES - 1; s++) begin
      denominator = 14'(s + 1);
      @(posedge clk);
      #1;
      if (s + 1 >= RECIPROCAL_STAGES) begin
        if ({exponent, reciprocal} !== reciprocal_vectors[s + 1 - RECIPROCAL_STAGES][23:0]
            || reciprocal_vectors[s + 1 - RECIPROCAL_STAGES][39:24] != 16'(s + 2 - RECIPROCAL_STAGES)) begin
          reciprocal_errors++;
          if (reciprocal_errors <= REPORT_LIMIT) begin
            $display("reciprocal of %0d: p %0d r %0d, expected %h", s + 2 - RECIPROCAL_STAGES, exponent, reciprocal,
                     reciprocal_vectors[s + 1 - RECIPROCAL_STAGES]);
          end
        end
      end
    end
    $display("reciprocal: %0d denominators checked", DENOMINATORS);
    reciprocal_done = 1'b1;
  end

  initial begin
    #5ms;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule

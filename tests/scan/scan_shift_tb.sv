`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 40.0;
  localparam realtime CORE_FIRST_EDGE = 20.0;
  localparam realtime FAB_FIRST_EDGE = 33.0;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  dup dut (
    .core_clk     (core_clk),
    .fab_clk      (fab_clk),
    .core_rst_n   (1'b1),
    .fab_rst_n    (1'b1),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .guide_tdata  (32'h0),
    .guide_tvalid (1'b0),
    .guide_tlast  (1'b0),
    .guide_tready (),
    .tof_tdata    (32'h0),
    .tof_tvalid   (1'b0),
    .tof_tlast    (1'b0),
    .tof_tready   (),
    .depth_tdata  (),
    .depth_tvalid (),
    .depth_tlast  (),
    .depth_tuser  (),
    .depth_tready (1'b1)
  );

  // traced chains
  int length [CHAINS];
  bit on_fab [CHAINS];
  bit inverted [CHAINS];
  int limit = 500;
  int cycles = 0;

  // what went in and what came out, by chain and cycle
  bit stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int unsigned pattern [CHAINS];

  int core_edges = 0;
  int fab_edges = 0;

  initial begin
    #(CORE_FIRST_EDGE);
    forever begin
      core_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  initial begin
    #(FAB_FIRST_EDGE);
    forever begin
      fab_clk = 1'b1;
      #(PERIOD / 2.0);
      fab_clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  always @(posedge core_clk) core_edges++;
  always @(posedge fab_clk) fab_edges++;

  function automatic bit next_bit(input int chain);
    pattern[chain] ^= pattern[chain] << 13;
    pattern[chain] ^= pattern[chain] >> 17;
    pattern[chain] ^= pattern[chain] << 5;
    return pattern[chain][0];
  endfunction

  // after e rising edges, scan_out shows the bit driven ahead of edge e - length + 1
  task automatic shift(input bit fab, input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_fab[chain] != fab) continue;
      if (edges > 0) begin
        response[chain][edges - 1] = scan_out[chain];
        if (edges >= length[chain] && length[chain] > 0
            && scan_out[chain] !== (stimulus[chain][edges - length[chain]] ^ inverted[chain]))
          mismatches[chain]++;
      end
      stimulus[chain][edges] = next_bit(chain);
      scan_in[chain] = stimulus[chain][edges];
    end
  endtask

  always @(negedge core_clk) if (core_edges < cycles) shift(1'b0, core_edges);
  always @(negedge fab_clk) if (fab_edges < cycles) shift(1'b1, fab_edges);

  // the delay at which the output repeats the input, for the message
  function automatic int seen_delay(input int chain);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      bit agree = 1'b1;
      for (int edge_count = delay; edge_count < cycles; edge_count++) begin
        if (response[chain][edge_count - 1] !== (stimulus[chain][edge_count - delay] ^ inverted[chain])) begin
          agree = 1'b0;
          break;
        end
      end
      if (agree) return delay;
    end
    return -1;
  endfunction

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int invert;
    string clock;
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL cannot read %s", path);
      $finish;
    end
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %s %d", chain, flops, clock, invert) != 4 || chain != line) begin
        $error("SCAN FAIL %s: line %0d is not chain %0d", path, line + 1, line);
        $finish;
      end
      length[chain] = flops;
      on_fab[chain] = clock == "fab_clk";
      inverted[chain] = invert != 0;
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int failed;
    int delay;
    int longest;
    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    void'($value$plusargs("limit=%d", limit));
    read_chains(path);

    // every chain is shifted long enough to be seen at twice the limit
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      mismatches[chain] = 0;
    end
    cycles = 2 * (longest > limit ? longest : limit) + 256;
    if (cycles > MAX_CYCLES) cycles = MAX_CYCLES;

    wait (core_edges >= cycles && fab_edges >= cycles);
    #(PERIOD);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && length[chain] > 0 && length[chain] <= limit) continue;
      failed++;
      delay = seen_delay(chain);
      if (length[chain] == 0 && delay < 0)
        $error("SCAN FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): no complete chain in the netlist, and the output never repeats the input",
               chain, chain, chain);
      else if (length[chain] == 0)
        $error("SCAN FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): no complete chain in the netlist, but the input appears after %0d cycles",
               chain, chain, chain, delay);
      else if (delay < 0)
        $error("SCAN FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): %0d mismatches, the output never repeats the input; the netlist traces %0d flip-flops",
               chain, chain, chain, mismatches[chain], length[chain]);
      else if (delay != length[chain])
        $error("SCAN FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): the input appears after %0d cycles, the netlist traces %0d flip-flops",
               chain, chain, chain, delay, length[chain]);
      else
        $error("SCAN FAIL chain %0d (scan_in[%0d] to scan_out[%0d]): %0d flip-flops, over the limit of %0d",
               chain, chain, chain, length[chain], limit);
    end
    if (failed == 0) $display("SCAN PASS %0d chains, %0d cycles shifted, longest chain %0d of %0d", CHAINS, cycles, longest, limit);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module stream_reset_tb;
  import dup_pkg::*;

  localparam real FAB_PERIOD = 10.0;
  localparam int TOF_BEATS = SAMPLES + 2;

  // clocks and pins
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;

  real core_period;
  real fab_phase;
  real core_phase;
  bit  clocks_set = 0;
  bit  started = 0;

  initial begin
    wait (clocks_set);
    #(fab_phase);
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2.0);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2.0);
    end
  end

  initial begin
    wait (clocks_set);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  // stream side as the top level connects it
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

  logic        core_side_rst_n;
  logic        core_buffer_rst_n;
  logic        fab_side_rst_n;
  logic        fab_buffer_clear;
  logic        stream_run;
  logic        guide_entry_valid;
  logic        guide_entry_ready;
  logic [34:0] guide_entry;
  logic        tof_entry_valid;
  logic        tof_entry_ready;
  logic [34:0] tof_entry;
  logic        guide_valid;
  logic        guide_pop = 1'b0;
  logic [2:0]  guide_kind;
  logic [31:0] guide_data;
  logic        tof_valid;
  logic        tof_pop = 1'b0;
  logic [2:0]  tof_kind;
  logic [31:0] tof_data;
  logic        out_valid = 1'b0;
  logic        out_ready;
  logic [33:0] out_entry = '0;
  logic        depth_valid;
  logic        depth_pop;
  logic [33:0] depth_data;

  dup_reset_ctrl u_reset_ctrl (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_mode(1'b0),
    .core_side_rst_n(core_side_rst_n),
    .core_buffer_rst_n(core_buffer_rst_n),
    .fab_side_rst_n(fab_side_rst_n),
    .fab_buffer_clear(fab_buffer_clear),
    .stream_run(stream_run)
  );

  dup_fab_input u_fab_input (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .run(stream_run),
    .guide_tdata(guide_tdata),
    .guide_tvalid(guide_tvalid),
    .guide_tlast(guide_tlast),
    .guide_tready(guide_tready),
    .tof_tdata(tof_tdata),
    .tof_tvalid(tof_tvalid),
    .tof_tlast(tof_tlast),
    .tof_tready(tof_tready),
    .guide_entry_valid(guide_entry_valid),
    .guide_entry_ready(guide_entry_ready),
    .guide_entry(guide_entry),
    .tof_entry_valid(tof_entry_valid),
    .tof_entry_ready(tof_entry_ready),
    .tof_entry(tof_entry)
  );

  dup_crossing u_crossing (
    .scan_en(1'b0),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_side_rst_n),
    .fab_clear(fab_buffer_clear),
    .core_clk(core_clk),
    .core_rst_n(core_buffer_rst_n),
    .guide_entry_valid(guide_entry_valid),
    .guide_entry_ready(guide_entry_ready),
    .guide_entry(guide_entry),
    .guide_valid(guide_valid),
    .guide_pop(guide_pop),
    .guide_kind(guide_kind),
    .guide_data(guide_data),
    .tof_entry_valid(tof_entry_valid),
    .tof_entry_ready(tof_entry_ready),
    .tof_entry(tof_entry),
    .tof_valid(tof_valid),
    .tof_pop(tof_pop),
    .tof_kind(tof_kind),
    .tof_data(tof_data),
    .depth_entry_valid(out_valid),
    .depth_entry_ready(out_ready),
    .depth_entry(out_entry),
    .depth_valid(depth_valid),
    .depth_pop(depth_pop),
    .depth_data(depth_data)
  );

  dup_fab_output u_fab_output (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .run(stream_run),
    .entry_valid(depth_valid),
    .entry(depth_data),
    .entry_pop(depth_pop),
    .depth_tvalid(depth_tvalid),
    .depth_tdata(depth_tdata),
    .depth_tlast(depth_tlast),
    .depth_tuser(depth_tuser),
    .depth_tready(depth_tready)
  );

  int errors = 0;
  int counts[string];

  function automatic void fail(string message);
    errors++;
    if (errors < 20) begin
      $display("%0t ns: %s", $realtime, message);
    end
  endfunction

  function automatic void note(string event_name);
    if (counts.exists(event_name)) begin
      counts[event_name] = counts[event_name] + 1;
    end else begin
      counts[event_name] = 1;
    end
  endfunction

  // payloads tell tile and position
  function automatic logic [31:0] guide_beat(int tile, int position);
    return {8'(tile), 12'(tile * 7 + position * 13), 12'(position)};
  endfunction

  function automatic logic [31:0] tof_beat(int tile, int position);
    if (position == 0) begin
      return {2'b01, 14'(tile * 5), 8'(position), 8'(tile)};
    end else if (position == 1) begin
      return {2'b10, 2'b00, 4'd1, 8'd0, 16'd32};
    end
    return {2'b00, 6'd0, 8'(tile + position), 16'(tile * 3 + position)};
  endfunction

  function automatic logic [33:0] depth_beat(int number);
    return {number % 13 == 0, number % 7 == 0, 32'(number)};
  endfunction

  // traffic rates change at each reset
  int guide_rate = 90;
  int tof_rate = 90;
  int pop_rate = 80;
  int push_rate = 80;
  int ready_rate = 80;

  // guide and ToF senders continue a packet after a core reset and drop it
  // after a fabric reset
  int  guide_tile = 0;
  int  guide_position = 0;
  int  tof_tile = 0;
  int  tof_position = 0;
  bit  guide_taken = 0;
  bit  tof_taken = 0;
  int  guide_last_tile = -1;
  int  tof_last_tile = -1;

  bit fab_reset_seen = 0;

  bit fab_reset_since_edge = 0;

  always @(negedge fab_rst_n) begin
    fab_reset_seen = 1;
    fab_reset_since_edge = 1;
  end

  always @(negedge fab_clk) begin
    if (started) begin
      if (guide_taken) begin
        guide_position++;
        if (guide_position == GUIDE_BEATS) begin
          guide_position = 0;
          guide_tile++;
        end
      end
      if (tof_taken) begin
        tof_position++;
        if (tof_position == TOF_BEATS) begin
          tof_position = 0;
          tof_tile++;
        end
      end
      if (!fab_rst_n || fab_reset_seen) begin
        fab_reset_seen = 0;
        guide_tvalid <= 1'b0;
        tof_tvalid <= 1'b0;
        if (guide_position != 0) begin
          guide_tile++;
          guide_position = 0;
        end
        if (tof_position != 0) begin
          tof_tile++;
          tof_position = 0;
        end
      end else begin
        if (!guide_tvalid || guide_taken) begin
          guide_tvalid <= $urandom_range(99) < guide_rate;
          guide_tdata <= guide_beat(guide_tile, guide_position);
          guide_tlast <= guide_position == GUIDE_BEATS - 1;
        end
        if (!tof_tvalid || tof_taken) begin
          tof_tvalid <= $urandom_range(99) < tof_rate;
          tof_tdata <= tof_beat(tof_tile, tof_position);
          tof_tlast <= tof_position == TOF_BEATS - 1;
        end
      end
      guide_taken = 0;
      tof_taken = 0;
      depth_tready <= $urandom_range(99) < ready_rate;
    end
  end

  // the solver side: entries out of the input buffers, depth entries in
  bit guide_waiting_start = 1;
  bit tof_waiting_start = 1;
  int guide_expected_tile = 0;
  int tof_expected_tile = 0;
  int guide_read_tile = 0;
  int guide_read_position = 0;
  int tof_read_tile = 0;
  int tof_read_position = 0;
  int depth_pushed = 0;
  int depth_release_number = 0;
  bit core_side_before = 0;
  bit released_since_reset = 0;

  always @(negedge core_clk) begin
    if (started) begin
      guide_pop <= core_side_rst_n && $urandom_range(99) < pop_rate;
      tof_pop <= core_side_rst_n && $urandom_range(99) < pop_rate;
      if (!core_side_rst_n) begin
        out_valid <= 1'b0;
      end else if (!out_valid || out_ready) begin
        out_valid <= $urandom_range(99) < push_rate;
        out_entry <= depth_beat(depth_pushed);
      end
    end
  end

  always @(posedge core_clk) begin
    if (started) begin
      if (core_side_rst_n && !core_side_before) begin
        depth_release_number = depth_pushed;
        released_since_reset = 1;
        note("solver side released");
      end
      core_side_before = core_side_rst_n;
      if (!core_side_rst_n) begin
        guide_waiting_start = 1;
        tof_waiting_start = 1;
      end else begin
        if (out_valid && out_ready) begin
          depth_pushed++;
        end
        if (guide_valid && guide_pop) begin
          check_guide(guide_kind, guide_data);
        end
        if (tof_valid && tof_pop) begin
          check_tof(tof_kind, tof_data);
        end
      end
    end
  end

  function automatic void check_guide(logic [2:0] kind, logic [31:0] data);
    if (guide_waiting_start) begin
      if (kind != GUIDE_PIXEL || data[11:0] != 12'd0) begin
        fail($sformatf("guide: first entry after reset is kind %0d position %0d", kind, data[11:0]));
      end else if (data[31:24] != 8'(guide_expected_tile)) begin
        fail($sformatf("guide: first tile after reset %0d, expected %0d", data[31:24], 8'(guide_expected_tile)));
      end
      guide_read_tile = guide_expected_tile;
      guide_read_position = 0;
      guide_waiting_start = 0;
      note("guide packet started after reset");
    end
    if (data !== guide_beat(guide_read_tile, guide_read_position)
        || kind != (guide_read_position == GUIDE_BEATS - 1 ? GUIDE_PIXEL_LAST : GUIDE_PIXEL)) begin
      fail($sformatf("guide: entry kind %0d data %h, expected tile %0d position %0d",
                     kind, data, guide_read_tile, guide_read_position));
    end
    guide_read_position++;
    if (guide_read_position == GUIDE_BEATS) begin
      guide_read_position = 0;
      guide_read_tile++;
      note("guide packet complete");
    end
  endfunction

  function automatic void check_tof(logic [2:0] kind, logic [31:0] data);
    logic [2:0] want;
    if (tof_waiting_start) begin
      if (kind != TOF_HEADER) begin
        fail($sformatf("ToF: first entry after reset is kind %0d", kind));
      end else if (data[7:0] != 8'(tof_expected_tile)) begin
        fail($sformatf("ToF: first tile after reset %0d, expected %0d", data[7:0], 8'(tof_expected_tile)));
      end
      tof_read_tile = tof_expected_tile;
      tof_read_position = 0;
      tof_waiting_start = 0;
      note("ToF packet started after reset");
    end
    if (tof_read_position == 0) begin
      want = TOF_HEADER;
    end else if (tof_read_position == 1) begin
      want = TOF_CONFIG;
    end else if (tof_read_position == TOF_BEATS - 1) begin
      want = TOF_SAMPLE_LAST;
    end else begin
      want = TOF_SAMPLE;
    end
    if (kind != want || data !== tof_beat(tof_read_tile, tof_read_position)) begin
      fail($sformatf("ToF: entry kind %0d data %h, expected tile %0d position %0d",
                     kind, data, tof_read_tile, tof_read_position));
    end
    tof_read_position++;
    if (tof_read_position == TOF_BEATS) begin
      tof_read_position = 0;
      tof_read_tile++;
      note("ToF packet complete");
    end
  endfunction

  // port monitor
  int  edges_since_core_reset = 1000;
  bit  core_reset_open = 0;
  bit  core_stop_seen = 0;
  bit  depth_waiting = 0;
  int  depth_received = -1;
  bit  depth_held = 0;
  logic [33:0] depth_held_beat;

  always @(posedge fab_clk) begin
    if (started) begin
      edges_since_core_reset++;

      // transfers, with the values from before the edge
      if (guide_tvalid && guide_tready) begin
        guide_taken = 1;
        guide_last_tile = guide_tile;
      end
      if (tof_tvalid && tof_tready) begin
        tof_taken = 1;
        tof_last_tile = tof_tile;
      end
      // while the stream side stands, the packet of the last beat taken is dropped
      if (!stream_run && !guide_tready) begin
        guide_expected_tile = guide_last_tile + 1;
      end
      if (!stream_run && !tof_tready) begin
        tof_expected_tile = tof_last_tile + 1;
      end
      if ((guide_tready || tof_tready || depth_tvalid) && !fab_rst_n) begin
        fail("port active during the fabric reset");
      end
      // the specification allows 4 cycles; without metastability the
      // synchroniser takes one less
      if ((guide_tready || tof_tready || depth_tvalid) && core_reset_open && edges_since_core_reset > 3) begin
        fail($sformatf("port active %0d fab_clk edges into a core reset", edges_since_core_reset));
      end
      if (guide_tready && !core_side_rst_n && edges_since_core_reset > 3) begin
        fail("guide_tready high while the solver side is in reset");
      end

      // depth beats: in order, none lost outside a reset, held while refused
      if (depth_held && fab_rst_n && !fab_reset_since_edge && !core_reset_open) begin
        if (!depth_tvalid) begin
          fail("depth_tvalid withdrawn without a reset");
        end else if ({depth_tuser, depth_tlast, depth_tdata} !== depth_held_beat) begin
          fail("depth beat changed while refused");
        end
      end
      depth_held = depth_tvalid && !depth_tready;
      depth_held_beat = {depth_tuser, depth_tlast, depth_tdata};
      if (depth_tvalid && depth_tready) begin
        int number;
        number = int'(depth_tdata);
        if ({depth_tuser, depth_tlast, depth_tdata} !== depth_beat(number)) begin
          fail($sformatf("depth beat %h with tlast %b tuser %b is not one that was sent", depth_tdata, depth_tlast, depth_tuser));
        end else if (number == depth_received + 1) begin
          note("depth beat");
        end else if (depth_waiting && number >= depth_release_number) begin
          note("depth stream resumed after reset");
        end else begin
          fail($sformatf("depth beat %0d after %0d", number, depth_received));
        end
        depth_received = number;
        if (released_since_reset && number >= depth_release_number) begin
          depth_waiting = 0;
        end
      end
      fab_reset_since_edge = 0;

      // a core reset lasts, for the ports, until the stream side has stopped and
      // run again
      if (core_reset_open) begin
        if (!stream_run && edges_since_core_reset > 5) begin
          core_stop_seen = 1;
        end else if (core_stop_seen) begin
          core_reset_open = 0;
        end else if (edges_since_core_reset > 40) begin
          fail("core reset not seen by the stream side");
          core_reset_open = 0;
        end
      end
    end
  end

  // outputs move only on fab_clk edges while fab_rst_n is high
  function automatic bit on_fab_edge();
    real offset = $realtime - fab_phase;
    real phase = offset - FAB_PERIOD * $floor(offset / FAB_PERIOD);
    return phase < 0.001 || phase > FAB_PERIOD - 0.001;
  endfunction

  always @(guide_tready or tof_tready or depth_tvalid or depth_tdata or depth_tlast or depth_tuser) begin
    if (started) begin
      if (fab_rst_n && $realtime > 0 && !on_fab_edge()) begin
        fail("port output changed between fab_clk edges");
      end
    end
  end

  // tready after the later release
  real release_time = -1.0;
  int  release_edges = 0;
  int  release_latency_max = 0;
  int  release_latency_min = 1000;
  bit  release_guide = 0;
  bit  release_tof = 0;

  always @(posedge fab_clk) begin
    if (started) begin
      if (release_time >= 0.0) begin
        release_edges++;
        #0.01;
        if (guide_tready) begin
          release_guide = 1;
        end
        if (tof_tready) begin
          release_tof = 1;
        end
        if (release_guide && release_tof) begin
          if (release_edges > release_latency_max) begin
            release_latency_max = release_edges;
          end
          if (release_edges < release_latency_min) begin
            release_latency_min = release_edges;
          end
          release_time = -1.0;
        end else if (release_edges > 16) begin
          fail($sformatf("tready still low %0d fab_clk cycles after the later release", release_edges));
          release_time = -1.0;
        end
      end
    end
  end

  // transfers between clocks that a reset cuts
  function automatic void note_transfer(string name, logic [4:0] d, logic [4:0] first, logic [4:0] second);
    if (d != first) begin
      note({name, " first stage moving"});
    end
    if (first != second) begin
      note({name, " second stage moving"});
    end
  endfunction

  function automatic void note_transfers();
    note_transfer("guide write pointer", u_crossing.u_guide_buffer.u_wr_ptr_sync.d,
                  u_crossing.u_guide_buffer.u_wr_ptr_sync.stage1, u_crossing.u_guide_buffer.u_wr_ptr_sync.stage2);
    note_transfer("guide read pointer", u_crossing.u_guide_buffer.u_rd_ptr_sync.d,
                  u_crossing.u_guide_buffer.u_rd_ptr_sync.stage1, u_crossing.u_guide_buffer.u_rd_ptr_sync.stage2);
    note_transfer("ToF write pointer", u_crossing.u_tof_buffer.u_wr_ptr_sync.d,
                  u_crossing.u_tof_buffer.u_wr_ptr_sync.stage1, u_crossing.u_tof_buffer.u_wr_ptr_sync.stage2);
    note_transfer("ToF read pointer", u_crossing.u_tof_buffer.u_rd_ptr_sync.d,
                  u_crossing.u_tof_buffer.u_rd_ptr_sync.stage1, u_crossing.u_tof_buffer.u_rd_ptr_sync.stage2);
    note_transfer("depth write pointer", u_crossing.u_depth_buffer.u_wr_ptr_sync.d,
                  u_crossing.u_depth_buffer.u_wr_ptr_sync.stage1, u_crossing.u_depth_buffer.u_wr_ptr_sync.stage2);
    note_transfer("depth read pointer", u_crossing.u_depth_buffer.u_rd_ptr_sync.d,
                  u_crossing.u_depth_buffer.u_rd_ptr_sync.stage1, u_crossing.u_depth_buffer.u_rd_ptr_sync.stage2);
  endfunction

  // reset sequences
  real core_reset_ns;
  real fab_reset_ns;
  int  resets;

  bit verbose = 0;

  task automatic start_reset(bit core, bit fab);
    if (verbose) begin
      $display("%0t: reset core %b fabric %b, guide sender tile %0d position %0d, last taken %0d, depth read %0d pushed %0d",
               $realtime, core, fab, guide_tile, guide_position, guide_last_tile, depth_received, depth_pushed);
    end
    note_transfers();
    release_time = -1.0;
    released_since_reset = 0;
    depth_waiting = 1;
    if (core) begin
      core_rst_n = 1'b0;
      edges_since_core_reset = 0;
      core_stop_seen = 0;
      core_reset_open = 1;
    end
    if (fab) begin
      fab_rst_n = 1'b0;
    end
  endtask

  task automatic end_reset(bit core, bit fab);
    if (core) begin
      core_rst_n = 1'b1;
    end
    if (fab) begin
      fab_rst_n = 1'b1;
    end
    if (core_rst_n && fab_rst_n) begin
      release_time = $realtime;
      release_edges = 0;
      release_guide = 0;
      release_tof = 0;
    end
  endtask

  task automatic one_reset();
    int choice = $urandom_range(99);
    real offset = real'($urandom_range(1000)) / 1000.0 * fab_reset_ns;
    guide_rate = $urandom_range(100, 50);
    tof_rate = $urandom_range(100, 50);
    pop_rate = $urandom_range(100, 50);
    push_rate = $urandom_range(100, 20);
    ready_rate = $urandom_range(100, 20);
    if (choice < 50) begin
      note("core reset alone");
      start_reset(1, 0);
      #(core_reset_ns);
      end_reset(1, 0);
    end else if (choice < 75) begin
      note("fabric reset alone");
      start_reset(0, 1);
      #(fab_reset_ns);
      end_reset(0, 1);
    end else if (choice < 88) begin
      note("both resets together");
      start_reset(1, 1);
      #(fab_reset_ns > core_reset_ns ? fab_reset_ns : core_reset_ns);
      end_reset(1, 1);
    end else if (choice < 94) begin
      note("fabric reset inside a core reset");
      start_reset(1, 0);
      #(offset);
      start_reset(0, 1);
      #(fab_reset_ns);
      end_reset(0, 1);
      #(core_reset_ns);
      end_reset(1, 0);
    end else begin
      note("core reset overlapping the end of a fabric reset");
      start_reset(0, 1);
      #(offset);
      start_reset(1, 0);
      #(fab_reset_ns);
      end_reset(0, 1);
      #(core_reset_ns);
      end_reset(1, 0);
    end
  endtask

  initial begin
    int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    resets = 60;
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("resets=%d", resets));
    core_period = 6.451 * (0.98 + real'($urandom_range(400)) / 10000.0);
    fab_phase = 2.0 + real'($urandom_range(9999)) / 1000.0;
    core_phase = 2.0 + real'($urandom_range(6000)) / 1000.0;
    clocks_set = 1;

    // the specification's minimum lengths: 8 cycles of fab_clk, and for
    // core_rst_n also 8 of core_clk
    fab_reset_ns = 8.0 * FAB_PERIOD;
    core_reset_ns = 8.0 * (FAB_PERIOD > core_period ? FAB_PERIOD : core_period);
    void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
    void'($value$plusargs("fab_reset_ns=%f", fab_reset_ns));
    $display("core_clk period %.3f ns, core reset %.1f ns, fabric reset %.1f ns",
             core_period, core_reset_ns, fab_reset_ns);

    // power-on: the random state runs for a while, then both pins fall
    #60;
    started = 1;
    start_reset(1, 1);
    #(core_reset_ns + 3.3);
    end_reset(1, 1);
    for (int count = 0; count < resets; count++) begin
      int gap;
      gap = $urandom_range(9);
      if (gap < 2) begin
        #(real'($urandom_range(400, 1)) + real'($urandom_range(999)) / 1000.0);
      end else if (gap < 6) begin
        #(real'($urandom_range(10000, 1000)) + real'($urandom_range(999)) / 1000.0);
      end else begin
        #(real'($urandom_range(120000, 60000)) + real'($urandom_range(999)) / 1000.0);
      end
      one_reset();
    end
    #60000;

    foreach (counts[name]) begin
      $display("%-48s %0d", name, counts[name]);
    end
    $display("tready after the later release: %0d to %0d fab_clk cycles", release_latency_min, release_latency_max);
    if (!counts.exists("guide packet complete") || !counts.exists("ToF packet complete")
        || !counts.exists("depth stream resumed after reset") || !counts.exists("guide packet started after reset")
        || !counts.exists("ToF packet started after reset")) begin
      fail("traffic did not pass every reset");
    end
    if (errors != 0) begin
      $error("stream reset: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

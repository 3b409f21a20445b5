module fab_framing_tb;
  import dup_pkg::*;

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } beat_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;

  always #5 clk = !clk;

  logic [31:0] guide_tdata = '0;
  logic        guide_tvalid = 1'b0;
  logic        guide_tlast = 1'b0;
  logic        guide_tready;
  logic [31:0] tof_tdata = '0;
  logic        tof_tvalid = 1'b0;
  logic        tof_tlast = 1'b0;
  logic        tof_tready;
  logic        guide_entry_valid;
  logic        guide_entry_ready = 1'b0;
  logic [34:0] guide_entry;
  logic        tof_entry_valid;
  logic        tof_entry_ready = 1'b0;
  logic [34:0] tof_entry;

  dup_fab_input dut (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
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

  beat_t       guide_plan[$];
  beat_t       guide_accepted[$];
  logic [34:0] guide_expected[$];
  logic [34:0] guide_actual[$];
  beat_t       tof_plan[$];
  beat_t       tof_accepted[$];
  logic [34:0] tof_expected[$];
  logic [34:0] tof_actual[$];

  int guide_rate;
  int tof_rate;
  int ready_rate;
  int hold_rate;
  int errors = 0;
  int cycle = 0;
  bit guide_taken = 0;
  bit tof_taken = 0;
  bit run_before = 0;

  // rules seen, by name
  int seen[string];

  function automatic void note(string rule);
    if (seen.exists(rule)) begin
      seen[rule] = seen[rule] + 1;
    end else begin
      seen[rule] = 1;
    end
  endfunction

  // guide reference
  bit        guide_open = 0;
  bit        guide_discard = 0;
  bit        guide_trailing = 0;
  bit        guide_trailing_counted = 0;
  int        guide_count = 0;
  bit [7:0]  guide_index = 0;

  function automatic void guide_model(beat_t beat, bit running);
    bit [7:0] index = beat.data[31:24];
    if (guide_trailing) begin
      if (index == guide_index) begin
        if (!running) begin
          note("guide long packet beat dropped in hold");
        end else if (!guide_trailing_counted) begin
          guide_expected.push_back({GUIDE_ERROR, 32'd0});
          guide_trailing_counted = 1;
          note("guide long packet error");
        end else begin
          note("guide long packet beat");
        end
        if (beat.last) begin
          guide_trailing = 0;
          note("guide long packet tlast");
        end
        return;
      end
      guide_trailing = 0;
      note("guide long packet ended by index");
    end
    if (!guide_open) begin
      guide_open = 1;
      guide_count = 0;
      guide_index = index;
      if (!running) begin
        note("guide packet opened in hold");
      end
    end else if (index != guide_index) begin
      note("guide later index ignored");
    end
    if (!running) begin
      guide_discard = 1;
    end
    guide_count++;
    if (guide_count == GUIDE_BEATS) begin
      if (!guide_discard) begin
        guide_expected.push_back({GUIDE_PIXEL_LAST, beat.data});
      end
      note(beat.last ? "guide complete with tlast" : "guide complete without tlast");
      if (guide_discard) begin
        note("guide discard to full length");
      end
      guide_open = 0;
      guide_discard = 0;
      if (!beat.last) begin
        guide_trailing = 1;
        guide_trailing_counted = 0;
      end
    end else if (beat.last) begin
      if (!guide_discard) begin
        guide_expected.push_back({GUIDE_PIXEL_SHORT, beat.data});
        note(guide_count == 1 ? "guide short of one beat" : "guide short");
      end else begin
        note("guide discard to tlast");
      end
      guide_open = 0;
      guide_discard = 0;
    end else if (!guide_discard) begin
      guide_expected.push_back({GUIDE_PIXEL, beat.data});
    end else begin
      note("guide discarded beat");
    end
  endfunction

  // ToF reference
  bit tof_open = 0;
  bit tof_discard = 0;
  bit tof_header_seen = 0;
  bit tof_long_armed = 0;
  int tof_count = 0;

  function automatic void tof_close();
    tof_open = 0;
    tof_discard = 0;
    tof_long_armed = 1;
  endfunction

  // a beat framed while the solver side is held writes nothing
  function automatic void tof_held_beat(beat_t beat);
    case (beat.data[31:30])
      2'b00: begin
        if (tof_open) begin
          tof_discard = 1;
          tof_count++;
          if (tof_count == SAMPLES) begin
            tof_close();
            tof_long_armed = 1;
          end else if (beat.last) begin
            tof_close();
          end
        end
        note("tof sample dropped in hold");
      end
      2'b01: begin
        tof_open = !beat.last;
        tof_discard = !beat.last;
        tof_count = 0;
        tof_header_seen = 1;
        tof_long_armed = beat.last;
        note("tof packet opened in hold");
      end
      default: begin
        if (beat.last && tof_open) begin
          tof_close();
        end
        note("tof configuration or reserved beat dropped in hold");
      end
    endcase
  endfunction

  function automatic void tof_model(beat_t beat, bit running);
    bit [1:0] kind = beat.data[31:30];
    if (!running) begin
      tof_held_beat(beat);
      return;
    end
    case (kind)
      2'b00: begin
        if (tof_open) begin
          tof_count++;
          if (tof_count == SAMPLES) begin
            if (!tof_discard) begin
              tof_expected.push_back({TOF_SAMPLE_LAST, beat.data});
            end
            note(tof_discard ? "tof discard to full length" : "tof complete");
            tof_close();
            tof_long_armed = 1;
          end else if (beat.last) begin
            if (!tof_discard) begin
              tof_expected.push_back({TOF_SAMPLE_SHORT, beat.data});
              note("tof short by sample tlast");
            end else begin
              note("tof discard to tlast");
            end
            tof_close();
          end else if (!tof_discard) begin
            tof_expected.push_back({TOF_SAMPLE, beat.data});
          end else begin
            note("tof discarded sample");
          end
        end else if (!tof_header_seen) begin
          tof_expected.push_back({TOF_ERROR, 32'd0});
          note("tof sample before any header");
        end else if (tof_long_armed) begin
          tof_expected.push_back({TOF_ERROR, 32'd0});
          tof_long_armed = 0;
          note("tof long packet error");
        end else begin
          note("tof stray sample dropped");
        end
      end
      2'b01: begin
        if (tof_open && !tof_discard) begin
          tof_expected.push_back({TOF_CLOSE_SHORT, 32'd0});
          note("tof header closes open packet");
        end else if (tof_discard) begin
          note("tof header ends discard");
        end
        tof_expected.push_back({TOF_HEADER, beat.data});
        tof_open = 1;
        tof_discard = 0;
        tof_count = 0;
        tof_header_seen = 1;
        tof_long_armed = 0;
        if (beat.last) begin
          tof_expected.push_back({TOF_CLOSE_SHORT, 32'd0});
          tof_close();
          note("tof tlast on header");
        end
      end
      default: begin
        if (tof_discard) begin
          note("tof discarded configuration or reserved beat");
          if (kind == 2'b10 && beat.data[27:24] == 4) begin
            note("tof discarded floor");
          end
          if (beat.last) begin
            tof_close();
            note("tof discard to tlast");
          end
        end else begin
          if (kind == 2'b10 && beat.data[27:24] < 4) begin
            tof_expected.push_back({TOF_CONFIG, beat.data});
            note(tof_open ? "tof configuration in packet" : "tof configuration outside packet");
          end else if (kind == 2'b10 && beat.data[27:24] == 4) begin
            tof_expected.push_back({TOF_FLOOR, beat.data});
            note(tof_open ? "tof floor in packet" : "tof floor outside packet");
          end else begin
            tof_expected.push_back({TOF_ERROR, 32'd0});
            note(kind == 2'b10 ? "tof unknown register" : "tof reserved kind");
          end
          if (beat.last && tof_open) begin
            tof_expected.push_back({TOF_CLOSE_SHORT, 32'd0});
            tof_close();
            if (kind == 2'b10 && beat.data[27:24] == 4) begin
              note("tof tlast on floor");
            end else begin
              note(kind == 2'b10 ? "tof tlast on configuration" : "tof tlast on reserved");
            end
          end
        end
      end
    endcase
  endfunction

  // stimulus
  function automatic logic [31:0] pixel(bit [7:0] index);
    return {index, 24'($urandom)};
  endfunction

  function automatic void guide_packet(bit [7:0] index, int length, bit last, int extra, bit [7:0] extra_index, bit extra_last);
    for (int beat = 0; beat < length; beat++) begin
      beat_t b;
      b.data = pixel(beat == 0 || $urandom_range(9) != 0 ? index : 8'($urandom));
      b.last = last && beat == length - 1;
      guide_plan.push_back(b);
    end
    for (int beat = 0; beat < extra; beat++) begin
      beat_t b;
      b.data = pixel(extra_index);
      b.last = extra_last && beat == extra - 1;
      guide_plan.push_back(b);
    end
  endfunction

  function automatic beat_t sample(bit last);
    beat_t b;
    b.data = {2'b00, 30'($urandom)};
    b.last = last;
    return b;
  endfunction

  function automatic beat_t header(bit [7:0] index, bit last);
    beat_t b;
    b.data = {2'b01, 22'($urandom), index};
    b.last = last;
    return b;
  endfunction

  function automatic beat_t configuration(bit [3:0] register, bit last);
    beat_t b;
    b.data = {2'b10, 2'($urandom), register, 8'($urandom), 16'($urandom)};
    b.last = last;
    return b;
  endfunction

  function automatic beat_t reserved(bit last);
    beat_t b;
    b.data = {2'b11, 30'($urandom)};
    b.last = last;
    return b;
  endfunction

  function automatic void tof_packet(bit [7:0] index, int configs, int samples, bit last);
    tof_plan.push_back(header(index, 1'b0));
    for (int beat = 0; beat < configs; beat++) begin
      tof_plan.push_back(configuration(4'($urandom_range(3)), 1'b0));
    end
    for (int beat = 0; beat < samples; beat++) begin
      if ($urandom_range(99) == 0) begin
        tof_plan.push_back($urandom_range(3) == 0 ? reserved(1'b0) : configuration(4'($urandom_range(4)), 1'b0));
      end
      tof_plan.push_back(sample(last && beat == samples - 1));
    end
  endfunction

  function automatic void plan_guide();
    bit [7:0] index = 8'($urandom);
    // packets of each ending
    guide_packet(index, GUIDE_BEATS, 1, 0, 0, 0);
    index++;
    guide_packet(index, GUIDE_BEATS, 0, 0, 0, 0);
    index++;
    guide_packet(index, GUIDE_BEATS, 0, 7, index, 1);
    index++;
    guide_packet(index, GUIDE_BEATS, 0, 3, index, 0);
    index++;
    guide_packet(index, 1, 1, 0, 0, 0);
    index++;
    guide_packet(index, 1000, 1, 0, 0, 0);
    index++;
    guide_packet(index, GUIDE_BEATS, 0, 1, index, 1);
    index++;
    for (int packet = 0; packet < 36; packet++) begin
      int choice = $urandom_range(9);
      index += 8'($urandom_range(2));
      if (choice < 4) begin
        guide_packet(index, GUIDE_BEATS, 1'($urandom), 0, 0, 0);
      end else if (choice < 7) begin
        guide_packet(index, $urandom_range(1) != 0 ? $urandom_range(64, 2) : $urandom_range(GUIDE_BEATS - 1, 2), 1, 0, 0, 0);
      end else begin
        guide_packet(index, GUIDE_BEATS, 0, $urandom_range(40, 1), index, 1'($urandom));
      end
    end
  endfunction

  function automatic void plan_tof();
    bit [7:0] index = 8'($urandom);
    // strays before the first header, one error each
    tof_plan.push_back(sample(0));
    tof_plan.push_back(sample(1));
    tof_plan.push_back(configuration(4'd1, 0));
    tof_packet(index++, 4, SAMPLES, 1);
    tof_packet(index++, 0, SAMPLES, 0);
    tof_plan.push_back(sample(0));
    tof_plan.push_back(sample(0));
    tof_plan.push_back(configuration(4'd2, 0));
    tof_plan.push_back(sample(0));
    tof_packet(index++, 1, 50, 1);
    tof_plan.push_back(sample(0));
    tof_packet(index++, 0, 20, 0);
    tof_plan.push_back(header(index++, 1));
    tof_plan.push_back(header(index++, 0));
    tof_plan.push_back(sample(0));
    tof_plan.push_back(header(index++, 1));
    tof_packet(index++, 2, 10, 0);
    tof_plan.push_back(configuration(4'd3, 1));
    tof_packet(index++, 0, 10, 0);
    tof_plan.push_back(configuration(4'd9, 1));
    tof_packet(index++, 0, 10, 0);
    tof_plan.push_back(configuration(4'd4, 0));
    tof_plan.push_back(sample(0));
    tof_plan.push_back(configuration(4'd4, 1));
    tof_plan.push_back(configuration(4'd4, 0));
    tof_packet(index++, 0, 10, 0);
    tof_plan.push_back(configuration(4'd4, 1));
    tof_packet(index++, 0, 10, 0);
    tof_plan.push_back(reserved(0));
    tof_plan.push_back(reserved(1));
    tof_plan.push_back(reserved(0));
    tof_plan.push_back(configuration(4'd12, 0));
    tof_plan.push_back(configuration(4'd0, 1));
    for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
      tof_packet(index++, 0, 5, 0);
      tof_plan.push_back(reserved(1));
      tof_packet(index++, 0, 5, 0);
      tof_plan.push_back(configuration(4'($urandom), 1));
    end
    for (int packet = 0; packet < 600; packet++) begin
      int choice = $urandom_range(9);
      beat_t b;
      index += 8'($urandom_range(2));
      if (choice < 5) begin
        tof_packet(index, $urandom_range(3), SAMPLES, 1'($urandom));
      end else if (choice < 7) begin
        tof_packet(index, $urandom_range(2), $urandom_range(SAMPLES - 1, 1), 1);
      end else if (choice == 7) begin
        tof_packet(index, $urandom_range(2), $urandom_range(SAMPLES - 1), 0);
      end else if (choice == 8) begin
        tof_packet(index, 0, SAMPLES, 1'($urandom));
        for (int beat = 0; beat < $urandom_range(6, 1); beat++) begin
          tof_plan.push_back(sample($urandom_range(3) == 0));
        end
      end else begin
        tof_plan.push_back(header(index, 1'($urandom_range(8) == 0)));
        for (int beat = 0; beat < $urandom_range(SAMPLES + 8); beat++) begin
          int kind = $urandom_range(20);
          bit last = $urandom_range(kind < 3 ? 8 : 100) == 0;
          if (kind == 0) begin
            b = configuration(4'($urandom), last);
          end else if (kind == 1) begin
            b = reserved(last);
          end else if (kind == 2) begin
            b = configuration(4'($urandom_range(3)), last);
          end else begin
            b = sample(last);
          end
          tof_plan.push_back(b);
        end
      end
    end
  endfunction

  // senders: tvalid and data hold until taken
  always @(negedge clk) begin
    beat_t b;
    cycle++;
    if (!guide_tvalid || guide_taken) begin
      if (guide_plan.size() != 0 && $urandom_range(99) < guide_rate) begin
        b = guide_plan.pop_front();
        guide_tvalid <= 1'b1;
        guide_tdata <= b.data;
        guide_tlast <= b.last;
      end else begin
        guide_tvalid <= 1'b0;
        guide_tdata <= 32'($urandom);
        guide_tlast <= 1'($urandom);
      end
    end
    if (!tof_tvalid || tof_taken) begin
      if (tof_plan.size() != 0 && $urandom_range(99) < tof_rate) begin
        b = tof_plan.pop_front();
        tof_tvalid <= 1'b1;
        tof_tdata <= b.data;
        tof_tlast <= b.last;
      end else begin
        tof_tvalid <= 1'b0;
        tof_tdata <= 32'($urandom);
        tof_tlast <= 1'($urandom);
      end
    end
    guide_entry_ready <= $urandom_range(99) < ready_rate;
    tof_entry_ready <= $urandom_range(99) < ready_rate;
  end

  // a hold stands for a reset of the solver side
  initial begin
    @(posedge rst_n);
    repeat (3) @(negedge clk);
    run <= 1'b1;
    repeat (2000) @(negedge clk);
    forever begin
      @(negedge clk);
      // also cut a ToF beat between its entries, and a guide packet at its start
      if (run && ($urandom_range(9999) < hold_rate
                  || (dut.u_tof_framing.step != 2'd0 && $urandom_range(3) == 0)
                  || (cycle > 40000 && !dut.u_guide_framing.open && dut.u_guide_port.count != 3'd0
                      && $urandom_range(7) == 0))) begin
        run <= 1'b0;
        repeat ($urandom_range(40, 1)) @(negedge clk);
        run <= 1'b1;
      end
    end
  end

  // check
  function automatic void compare(string stream, ref logic [34:0] expected[$], ref logic [34:0] actual[$]);
    while (expected.size() != 0 && actual.size() != 0) begin
      logic [34:0] want = expected.pop_front();
      logic [34:0] got = actual.pop_front();
      if (want !== got) begin
        errors++;
        if (errors < 10) begin
          $display("cycle %0d %s entry: expected kind %0d data %h, got kind %0d data %h",
                   cycle, stream, want[34:32], want[31:0], got[34:32], got[31:0]);
        end
      end
    end
    if (expected.size() != 0) begin
      errors++;
      if (errors < 10) begin
        $display("cycle %0d %s: %0d entries missing", cycle, stream, expected.size());
      end
      expected.delete();
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      guide_taken = guide_tvalid && guide_tready;
      tof_taken = tof_tvalid && tof_tready;
      if (guide_taken) begin
        guide_accepted.push_back({guide_tlast, guide_tdata});
      end
      if (tof_taken) begin
        tof_accepted.push_back({tof_tlast, tof_tdata});
      end
      if ((guide_tready || tof_tready) && !run_before) begin
        errors++;
        $display("cycle %0d: tready high during a hold", cycle);
      end
      if ((guide_entry_valid || tof_entry_valid) && !run) begin
        errors++;
        $display("cycle %0d: entry written during a hold", cycle);
      end

      // the model moves with the framing, beat by beat
      if (!run && guide_open) begin
        if (!guide_discard) begin
          note("guide hold in packet");
        end
        guide_discard = 1;
      end
      if (!run && tof_open) begin
        if (!tof_discard) begin
          note("tof hold in packet");
        end
        tof_discard = 1;
      end
      if (!run) begin
        if (tof_actual.size() != 0) begin
          note("tof entries of a cut beat dropped");
        end
        guide_actual.delete();
        tof_actual.delete();
      end
      if (guide_entry_valid && guide_entry_ready) begin
        guide_actual.push_back(guide_entry);
      end
      if (tof_entry_valid && tof_entry_ready) begin
        tof_actual.push_back(tof_entry);
      end
      if (dut.u_guide_framing.beat_pop) begin
        if (guide_accepted.size() == 0) begin
          errors++;
          $display("cycle %0d: guide beat taken that was never accepted", cycle);
        end else begin
          guide_model(guide_accepted.pop_front(), run);
        end
      end
      if (dut.u_tof_framing.beat_pop) begin
        if (tof_accepted.size() == 0) begin
          errors++;
          $display("cycle %0d: ToF beat taken that was never accepted", cycle);
        end else begin
          tof_model(tof_accepted.pop_front(), run);
        end
      end
      compare("guide", guide_expected, guide_actual);
      compare("ToF", tof_expected, tof_actual);
    end
    run_before = run;
  end

  // rules that every run must reach
  string required[] = '{
    "guide complete with tlast", "guide complete without tlast", "guide long packet error",
    "guide long packet beat", "guide long packet tlast", "guide long packet ended by index",
    "guide short", "guide short of one beat", "guide later index ignored", "guide hold in packet",
    "guide discarded beat", "guide discard to tlast", "guide discard to full length",
    "tof complete", "tof short by sample tlast", "tof sample before any header",
    "tof long packet error", "tof stray sample dropped", "tof header closes open packet",
    "tof tlast on header", "tof configuration in packet", "tof configuration outside packet",
    "tof unknown register", "tof reserved kind", "tof tlast on configuration", "tof tlast on reserved",
    "tof floor in packet", "tof floor outside packet", "tof tlast on floor", "tof discarded floor",
    "tof hold in packet", "tof discarded sample", "tof discarded configuration or reserved beat",
    "tof header ends discard", "tof discard to tlast", "tof entries of a cut beat dropped",
    "guide packet opened in hold", "tof packet opened in hold", "tof sample dropped in hold"
  };

  initial begin
    int seed = 1;
    int timeout;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    guide_rate = $urandom_range(100, 60);
    tof_rate = $urandom_range(100, 60);
    ready_rate = $urandom_range(100, 50);
    hold_rate = 4;
    void'($value$plusargs("hold_rate=%d", hold_rate));
    plan_guide();
    plan_tof();
    timeout = (guide_plan.size() + tof_plan.size()) * 4 + 10000;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    while ((guide_plan.size() != 0 || tof_plan.size() != 0 || guide_tvalid || tof_tvalid
            || guide_accepted.size() != 0 || tof_accepted.size() != 0) && cycle < timeout) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    if (cycle >= timeout) begin
      errors++;
      $display("time-out with %0d guide and %0d ToF beats left", guide_plan.size(), tof_plan.size());
    end
    if (guide_accepted.size() != 0 || tof_accepted.size() != 0 || guide_actual.size() != 0 || tof_actual.size() != 0) begin
      errors++;
      $display("beats or entries left over: %0d %0d %0d %0d", guide_accepted.size(), tof_accepted.size(),
               guide_actual.size(), tof_actual.size());
    end
    foreach (required[rule]) begin
      if (!seen.exists(required[rule])) begin
        errors++;
        $display("rule not reached: %s", required[rule]);
      end
    end
    foreach (seen[rule]) begin
      $display("%-48s %0d", rule, seen[rule]);
    end
    $display("%0d cycles, seed %0d", cycle, seed);
    if (errors != 0) begin
      $error("framing: %0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

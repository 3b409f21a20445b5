module floor_hold_probe;

  import dup_pkg::*;

  // fewer cycles than this at the head are the ordinary wait for a held word
  localparam int HELD_CYCLES = 16;

  dup_tb bench ();

  // entry at the head
  int head_cycles = 0;
  int stopped_cycles = 0;
  int guide_cycles = 0;
  int solver_cycles = 0;

  // last floor written from a held entry
  bit check_write = 1'b0;
  bit counting = 1'b0;
  logic [7:0] floor_before = '0;
  logic [7:0] floor_written = '0;
  int band_samples = 0;

  // results
  int held_entries = 0;
  int changed_entries = 0;
  int reached = 0;
  int failures = 0;

  task automatic close_count();
    if (!counting) return;
    $display("probe:   %0d samples taken after it with confidence from %0d to %0d, which the write decides",
             band_samples, floor_before < floor_written ? floor_before : floor_written,
             (floor_before < floor_written ? floor_written : floor_before) - 1);
    if (band_samples > 0) reached++;
    counting = 1'b0;
  endtask

  // Signals are read at the falling edge of the free core clock, where the
  // registers have settled and the take condition holds for the next edge.
  always @(negedge bench.core_clk) begin
    logic [7:0] confidence;
    if (check_write) begin
      check_write = 1'b0;
      if (bench.dut.u_loader.u_tof.floor_value != floor_written) begin
        $display("probe: ERROR at %0.3f ns: F is %0d after the held entry, not %0d",
                 $realtime, bench.dut.u_loader.u_tof.floor_value, floor_written);
        failures++;
      end
    end

    if (counting && bench.dut.u_loader.u_tof.take_sample) begin
      confidence = bench.dut.u_loader.tof_data[23:16];
      if ((confidence >= floor_before) != (confidence >= floor_written)) band_samples++;
    end

    if (bench.dut.u_loader.tof_valid && bench.dut.u_loader.tof_kind == TOF_FLOOR) begin
      if (!bench.dut.u_loader.tof_pop) begin
        head_cycles++;
        if (!bench.dut.u_loader.u_tof_gate.enable && !bench.dut.u_loader.tof_accepting) stopped_cycles++;
        if (!(bench.dut.u_loader.guide_closed && bench.dut.u_loader.guide_idle)) guide_cycles++;
        else if (bench.dut.u_loader.tile_valid && !bench.dut.u_loader.tile_ready) solver_cycles++;
      end else begin
        if (stopped_cycles >= HELD_CYCLES) begin
          close_count();
          held_entries++;
          floor_before = bench.dut.u_loader.u_tof.floor_value;
          floor_written = bench.dut.u_loader.tof_data[7:0];
          $display("probe: held register 4 entry taken at %0.3f ns: %0d core cycles at the head, %0d with the loader stopped (packet closed, clock gate off), %0d waiting for the guide packet, %0d for the solver; F %0d to %0d",
                   $realtime, head_cycles, stopped_cycles, guide_cycles, solver_cycles, floor_before, floor_written);
          check_write = 1'b1;
          if (floor_written != floor_before) begin
            changed_entries++;
            counting = 1'b1;
            band_samples = 0;
          end
        end else begin
          close_count();
        end
        head_cycles = 0;
        stopped_cycles = 0;
        guide_cycles = 0;
        solver_cycles = 0;
      end
    end
  end

  final begin
    close_count();
    if (failures == 0 && reached > 0)
      $display("PROBE PASS: %0d register 4 entries held while the loader was stopped, %0d changed F, %0d followed by samples that the new F decides",
               held_entries, changed_entries, reached);
    else
      $display("PROBE FAIL: %0d register 4 entries held while the loader was stopped, %0d changed F, %0d followed by samples that the new F decides, %0d errors",
               held_entries, changed_entries, reached, failures);
  end

endmodule

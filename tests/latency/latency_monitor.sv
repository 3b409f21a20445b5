module latency_monitor
  import dup_pkg::*;
();

  int     trace;
  longint edge_count = 0;
  logic   update_next = 1'b0;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) path = "latency.trace";
    trace = $fopen(path, "w");
  end

  // the depth banks sample their pins at this edge
  always @(posedge solver_tb.clk) begin
    edge_count <= edge_count + 1;
    update_next <= solver_tb.dut.u_depth_store.step_write;
  end

  for (genvar b = 0; b < DEPTH_BANKS; b++) begin : g_bank
    always @(posedge solver_tb.clk) begin
      if (solver_tb.dut.u_depth_store.g_bank[b].read_enable_q) begin
        $fdisplay(trace, "R %0d %0d %0d", edge_count, b, solver_tb.dut.u_depth_store.g_bank[b].read_address_q);
      end
      if (solver_tb.dut.u_depth_store.g_bank[b].write_q) begin
        $fdisplay(trace, "W %0d %0d %0d %0d", edge_count, b,
                  solver_tb.dut.u_depth_store.g_bank[b].write_address_q, update_next);
      end
    end
  end

endmodule

bind solver_tb latency_monitor u_latency_monitor();

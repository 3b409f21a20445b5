module dup_power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic loader_busy,
  input  logic solver_busy,
  input  logic drain_busy,
  input  logic guide_waiting,
  input  logic tof_waiting,
  output logic gated_clk
);

  localparam logic [2:0] IDLE_CYCLES = 3'd4;

  logic       busy;
  logic [2:0] idle_count;

  // The gate stays open through reset, so that every register below it sees
  // clock edges while its reset is asserted, also where a simulator starts
  // with the reset already low and sees no falling edge.

  // the buffers' read sides run on the free clock, so the enable follows
  // them without a register and no pop falls on an edge that the loader misses
  assign busy = loader_busy || solver_busy || drain_busy || guide_waiting || tof_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= IDLE_CYCLES;
    end else if (busy) begin
      idle_count <= IDLE_CYCLES;
    end else if (idle_count != 3'd0) begin
      idle_count <= idle_count - 3'd1;
    end
  end

  dup_clock_gate u_root_gate (
    .clk(clk),
    .enable(busy || idle_count != 3'd0),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule

module dup_reset_ctrl (
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic scan_mode,

  output logic core_side_rst_n,
  output logic core_buffer_rst_n,
  output logic fab_side_rst_n,
  output logic fab_buffer_clear,
  output logic stream_run
);

  logic core_pin_released;
  logic core_running;
  logic core_side_running;
  logic buffers_live;
  logic run;
  logic stop;
  logic core_side_in_n;
  logic core_buffer_in_n;

  // fabric domain
  dup_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(fab_side_rst_n)
  );

  dup_sync u_core_pin_sync (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .d(core_rst_n),
    .q(core_pin_released)
  );

  dup_sync u_core_side_sync (
    .clk(fab_clk),
    .rst_n(fab_side_rst_n),
    .d(core_running),
    .q(core_side_running)
  );

  // hand-shake: hold with the buffers cleared while the pin is low, release
  // the core side, then run once it is seen out of reset
  assign stop = !core_pin_released || (run && !core_side_running);

  always_ff @(posedge fab_clk or negedge fab_side_rst_n) begin
    if (!fab_side_rst_n) begin
      buffers_live <= 1'b0;
      run <= 1'b0;
    end else if (stop) begin
      buffers_live <= 1'b0;
      run <= 1'b0;
    end else if (!buffers_live) begin
      buffers_live <= 1'b1;
    end else begin
      run <= core_side_running;
    end
  end

  // the ports stop on the edge after the synchroniser shows the reset, a cycle
  // ahead of the hold, to keep within four fab_clk cycles of the assertion
  assign fab_buffer_clear = !buffers_live;
  assign stream_run = run && !stop;

  // core domain, asserted at once by either pin through the hold
  assign core_side_in_n = core_rst_n && (scan_mode ? fab_rst_n : buffers_live);
  assign core_buffer_in_n = scan_mode ? core_rst_n && fab_rst_n : buffers_live;

  dup_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_side_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_side_rst_n)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  dup_reset_sync u_buffer_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_buffer_in_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_buffer_rst_n)
  );

endmodule

module dup_fab_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        entry_valid,
  input  logic [33:0] entry,
  output logic        entry_pop,

  output logic        depth_tvalid,
  output logic [31:0] depth_tdata,
  output logic        depth_tlast,
  output logic        depth_tuser,
  input  logic        depth_tready
);

  logic load;

  assign load = run && entry_valid && (!depth_tvalid || depth_tready);
  assign entry_pop = load;

  // a beat cut by a hold is withdrawn without being taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_tvalid <= 1'b0;
      depth_tdata <= '0;
      depth_tlast <= 1'b0;
      depth_tuser <= 1'b0;
    end else begin
      if (load) begin
        depth_tvalid <= 1'b1;
        {depth_tuser, depth_tlast, depth_tdata} <= entry;
      end else if (!run || depth_tready) begin
        depth_tvalid <= 1'b0;
      end
    end
  end

endmodule

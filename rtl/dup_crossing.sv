module dup_crossing (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_clear,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        scan_en,

  input  logic        guide_entry_valid,
  output logic        guide_entry_ready,
  input  logic [34:0] guide_entry,
  output logic        guide_valid,
  input  logic        guide_pop,
  output logic [2:0]  guide_kind,
  output logic [31:0] guide_data,

  input  logic        tof_entry_valid,
  output logic        tof_entry_ready,
  input  logic [34:0] tof_entry,
  output logic        tof_valid,
  input  logic        tof_pop,
  output logic [2:0]  tof_kind,
  output logic [31:0] tof_data,

  input  logic        depth_entry_valid,
  output logic        depth_entry_ready,
  input  logic [33:0] depth_entry,
  output logic        depth_valid,
  input  logic        depth_pop,
  output logic [33:0] depth_data
);

  localparam int ADDR_BITS = 4;

  dup_async_fifo #(
    .WIDTH(35),
    .ADDR_BITS(ADDR_BITS)
  ) u_guide_buffer (
    .scan_en(scan_en),
    .wr_clk(fab_clk),
    .wr_rst_n(fab_rst_n),
    .wr_clear(fab_clear),
    .wr_valid(guide_entry_valid),
    .wr_ready(guide_entry_ready),
    .wr_data(guide_entry),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(1'b0),
    .rd_valid(guide_valid),
    .rd_pop(guide_pop),
    .rd_data({guide_kind, guide_data})
  );

  dup_async_fifo #(
    .WIDTH(35),
    .ADDR_BITS(ADDR_BITS)
  ) u_tof_buffer (
    .scan_en(scan_en),
    .wr_clk(fab_clk),
    .wr_rst_n(fab_rst_n),
    .wr_clear(fab_clear),
    .wr_valid(tof_entry_valid),
    .wr_ready(tof_entry_ready),
    .wr_data(tof_entry),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_clear(1'b0),
    .rd_valid(tof_valid),
    .rd_pop(tof_pop),
    .rd_data({tof_kind, tof_data})
  );

  dup_async_fifo #(
    .WIDTH(34),
    .ADDR_BITS(ADDR_BITS)
  ) u_depth_buffer (
    .scan_en(scan_en),
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_n),
    .wr_clear(1'b0),
    .wr_valid(depth_entry_valid),
    .wr_ready(depth_entry_ready),
    .wr_data(depth_entry),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_rst_n),
    .rd_clear(fab_clear),
    .rd_valid(depth_valid),
    .rd_pop(depth_pop),
    .rd_data(depth_data)
  );

endmodule

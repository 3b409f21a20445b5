module dup_fab_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic [31:0] guide_tdata,
  input  logic        guide_tvalid,
  input  logic        guide_tlast,
  output logic        guide_tready,

  input  logic [31:0] tof_tdata,
  input  logic        tof_tvalid,
  input  logic        tof_tlast,
  output logic        tof_tready,

  output logic        guide_entry_valid,
  input  logic        guide_entry_ready,
  output logic [34:0] guide_entry,

  output logic        tof_entry_valid,
  input  logic        tof_entry_ready,
  output logic [34:0] tof_entry
);

  logic        guide_beat_valid;
  logic [31:0] guide_beat_data;
  logic        guide_beat_last;
  logic        guide_beat_pop;

  logic        tof_beat_valid;
  logic [31:0] tof_beat_data;
  logic        tof_beat_last;
  logic        tof_beat_pop;

  // guide stream
  dup_fab_port u_guide_port (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .tvalid(guide_tvalid),
    .tdata(guide_tdata),
    .tlast(guide_tlast),
    .tready(guide_tready),
    .beat_valid(guide_beat_valid),
    .beat_data(guide_beat_data),
    .beat_last(guide_beat_last),
    .beat_pop(guide_beat_pop)
  );

  dup_fab_guide u_guide_framing (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .beat_valid(guide_beat_valid),
    .beat_data(guide_beat_data),
    .beat_last(guide_beat_last),
    .beat_pop(guide_beat_pop),
    .entry_valid(guide_entry_valid),
    .entry_ready(guide_entry_ready),
    .entry(guide_entry)
  );

  // ToF stream
  dup_fab_port u_tof_port (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .tvalid(tof_tvalid),
    .tdata(tof_tdata),
    .tlast(tof_tlast),
    .tready(tof_tready),
    .beat_valid(tof_beat_valid),
    .beat_data(tof_beat_data),
    .beat_last(tof_beat_last),
    .beat_pop(tof_beat_pop)
  );

  dup_fab_tof u_tof_framing (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .beat_valid(tof_beat_valid),
    .beat_data(tof_beat_data),
    .beat_last(tof_beat_last),
    .beat_pop(tof_beat_pop),
    .entry_valid(tof_entry_valid),
    .entry_ready(tof_entry_ready),
    .entry(tof_entry)
  );

endmodule

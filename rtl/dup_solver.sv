module dup_solver
  import dup_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  input  logic         edge_wr_valid,
  output logic         edge_wr_ready,
  input  logic [1:0]   edge_wr_bank,
  input  logic [6:0]   edge_wr_offset,
  input  logic [63:0]  edge_wr_data,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [31:0]  tile_status,
  input  logic [2:0]   tile_lambda_exp,
  input  logic [5:0]   tile_sweeps_coarse,
  input  logic [5:0]   tile_sweeps_middle,
  input  logic [5:0]   tile_sweeps_fine,

  input  logic         drain_row_request,
  output logic         drain_row_grant,
  output logic         drain_group_valid,
  output logic [255:0] drain_group_data,
  output logic         drain_group_first,
  output logic [31:0]  drain_status,

  output logic         solver_busy
);

  // sequencer controls
  logic                                 write_pending;
  logic                                 solving_slot;
  logic [EDGE_BANKS-1:0]                edge_read_enable;
  logic [EDGE_BANKS-1:0][6:0]           edge_read_offset;
  logic                                 edge_flush;
  logic                                 weight_load;
  logic                                 weight_step;
  logic [1:0]                           weight_level;
  logic [5:0]                           weight_row;
  logic                                 weight_colour;
  logic                                 weight_chunk;
  logic                                 sample_load;
  logic [4:0]                           sample_index;
  logic [1:0]                           depth_read_enable;
  logic [1:0][SRAM_ADDR_BITS-1:0]       depth_read_address;
  logic                                 depth_shift;
  logic                                 depth_step;
  logic [1:0]                           depth_level;
  logic [5:0]                           depth_row;
  logic                                 depth_colour;
  logic                                 depth_chunk;
  logic                                 prolong_load;
  logic                                 prolong_load_advance;
  logic                                 prolong_load_parity;
  logic                                 prolong_load_coarse;
  logic                                 prolong_load_upper;
  logic                                 prolong_mean;
  logic                                 prolong_write;
  logic                                 prolong_fine;
  logic                                 prolong_row_odd;
  logic                                 prolong_colour;
  logic                                 prolong_chunk;
  logic [SRAM_ADDR_BITS-1:0]            prolong_address;
  logic                                 step_write;
  logic [SRAM_ADDR_BITS-1:0]            step_address;
  logic                                 lane_enable;
  logic [2:0]                           lambda_exp;

  dup_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_status        (tile_status),
    .tile_lambda_exp    (tile_lambda_exp),
    .tile_sweeps_coarse (tile_sweeps_coarse),
    .tile_sweeps_middle (tile_sweeps_middle),
    .tile_sweeps_fine   (tile_sweeps_fine),
    .lambda_exp         (lambda_exp),
    .edge_wr_valid      (edge_wr_valid),
    .drain_row_request  (drain_row_request),
    .drain_row_grant    (drain_row_grant),
    .drain_group_valid  (drain_group_valid),
    .drain_group_first  (drain_group_first),
    .drain_status       (drain_status),
    .write_pending      (write_pending),
    .solving_slot       (solving_slot),
    .edge_read_enable   (edge_read_enable),
    .edge_read_offset   (edge_read_offset),
    .edge_flush         (edge_flush),
    .weight_load        (weight_load),
    .weight_step        (weight_step),
    .weight_level       (weight_level),
    .weight_row         (weight_row),
    .weight_colour      (weight_colour),
    .weight_chunk       (weight_chunk),
    .sample_load        (sample_load),
    .sample_index       (sample_index),
    .depth_read_enable  (depth_read_enable),
    .depth_read_address (depth_read_address),
    .depth_shift        (depth_shift),
    .depth_step         (depth_step),
    .depth_level        (depth_level),
    .depth_row          (depth_row),
    .depth_colour       (depth_colour),
    .depth_chunk        (depth_chunk),
    .prolong_load       (prolong_load),
    .prolong_load_advance(prolong_load_advance),
    .prolong_load_parity(prolong_load_parity),
    .prolong_load_coarse(prolong_load_coarse),
    .prolong_load_upper (prolong_load_upper),
    .prolong_mean       (prolong_mean),
    .prolong_fine       (prolong_fine),
    .prolong_row_odd    (prolong_row_odd),
    .prolong_colour     (prolong_colour),
    .prolong_chunk      (prolong_chunk),
    .prolong_write      (prolong_write),
    .prolong_address    (prolong_address),
    .step_write         (step_write),
    .step_address       (step_address),
    .lane_enable        (lane_enable),
    .solver_busy        (solver_busy)
  );

  // edge store
  logic [EDGE_BANKS-1:0][63:0] edge_data;

  dup_edge_store u_edge_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .edge_wr_valid (edge_wr_valid),
    .edge_wr_ready (edge_wr_ready),
    .edge_wr_bank  (edge_wr_bank),
    .edge_wr_offset(edge_wr_offset),
    .edge_wr_data  (edge_wr_data),
    .write_pending (write_pending),
    .solving_slot  (solving_slot),
    .read_enable   (edge_read_enable),
    .read_offset   (edge_read_offset),
    .flush         (edge_flush),
    .read_data     (edge_data)
  );

  // ToF sample file
  logic [DEPTH_BANKS-1:0]                      init_write;
  logic [DEPTH_BANKS-1:0][SRAM_ADDR_BITS-1:0]  init_address;
  logic [DEPTH_BANKS-1:0][31:0]                init_data;
  logic [LANES-1:0][CONF_BITS-1:0]             lane_conf;
  logic [LANES-1:0][CONF_DEPTH_BITS-1:0]       lane_conf_depth;

  dup_sample_file u_sample_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (sample_load),
    .load_index     (sample_index),
    .edge_data      (edge_data),
    .init_write     (init_write),
    .init_address   (init_address),
    .init_data      (init_data),
    .weight_step    (weight_step),
    .weight_level   (weight_level),
    .weight_row     (weight_row),
    .weight_colour  (weight_colour),
    .weight_chunk   (weight_chunk),
    .lane_conf      (lane_conf),
    .depth_step     (depth_step),
    .depth_level    (depth_level),
    .depth_row      (depth_row),
    .depth_colour   (depth_colour),
    .depth_chunk    (depth_chunk),
    .lane_conf_depth(lane_conf_depth)
  );

  // depth store
  logic [DEPTH_BANKS-1:0][31:0]         read_data;
  logic [LANES-1:0][DEPTH_BITS-1:0]     lane_result;
  logic [LANES-1:0]                     lane_write;
  logic [LANES-1:0][DEPTH_BITS-1:0]     prolong_data;

  dup_depth_store u_depth_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .read_enable    (depth_read_enable),
    .read_address   (depth_read_address),
    .read_data      (read_data),
    .step_write     (step_write),
    .step_address   (step_address),
    .lane_result    (lane_result),
    .lane_write     (lane_write),
    .prolong_write  (prolong_write),
    .prolong_address(prolong_address),
    .prolong_data   (prolong_data),
    .init_write     (init_write),
    .init_address   (init_address),
    .init_data      (init_data)
  );

  assign drain_group_data = read_data;

  // prolongation
  dup_prolong u_prolong (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (prolong_load),
    .load_advance (prolong_load_advance),
    .load_parity  (prolong_load_parity),
    .load_coarse  (prolong_load_coarse),
    .load_upper   (prolong_load_upper),
    .read_data    (read_data),
    .write        (prolong_mean),
    .write_fine   (prolong_fine),
    .write_row_odd(prolong_row_odd),
    .write_colour (prolong_colour),
    .write_chunk  (prolong_chunk),
    .write_data   (prolong_data)
  );

  // window
  logic                                  weight_valid;
  logic [31:0][CODE_BITS-1:0]            codes_row;
  logic [LANES-1:0][CODE_BITS-1:0]       codes_south;
  logic [LANES-1:0][CODE_BITS-1:0]       codes_north;
  logic [CODE_BITS-1:0]                  codes_west;
  logic [LANES-1:0]                      codes_parity;
  logic [LANES-1:0]                      force_west;
  logic [LANES-1:0]                      force_east;
  logic [LANES-1:0]                      force_north;
  logic [LANES-1:0]                      force_south;
  logic                                  depth_valid;
  logic [LANES-1:0][DEPTH_BITS-1:0]      depth_north;
  logic [LANES-1:0][DEPTH_BITS-1:0]      depth_centre;
  logic [LANES-1:0][DEPTH_BITS-1:0]      depth_south;
  logic [DEPTH_BITS-1:0]                 depth_west;
  logic [DEPTH_BITS-1:0]                 depth_east;
  logic [LANES-1:0]                      depth_parity;

  dup_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .code_load   (weight_load),
    .code_step   (weight_step),
    .code_level  (weight_level),
    .code_row    (weight_row),
    .code_colour (weight_colour),
    .code_chunk  (weight_chunk),
    .edge_data   (edge_data),
    .weight_valid(weight_valid),
    .codes_row   (codes_row),
    .codes_south (codes_south),
    .codes_north (codes_north),
    .codes_west  (codes_west),
    .codes_parity(codes_parity),
    .force_west  (force_west),
    .force_east  (force_east),
    .force_north (force_north),
    .force_south (force_south),
    .depth_shift (depth_shift),
    .depth_step  (depth_step),
    .depth_level (depth_level),
    .depth_row_odd(depth_row[0]),
    .depth_colour(depth_colour),
    .read_data   (read_data),
    .depth_valid (depth_valid),
    .depth_north (depth_north),
    .depth_centre(depth_centre),
    .depth_south (depth_south),
    .depth_west  (depth_west),
    .depth_east  (depth_east),
    .depth_parity(depth_parity)
  );

  // gather
  logic [LANES-1:0][4*CODE_BITS-1:0]  lane_codes;
  logic [LANES-1:0][4*DEPTH_BITS-1:0] lane_neighbours;

  dup_gather u_gather (
    .codes_row      (codes_row),
    .codes_south    (codes_south),
    .codes_north    (codes_north),
    .codes_west     (codes_west),
    .codes_parity   (codes_parity),
    .force_west     (force_west),
    .force_east     (force_east),
    .force_north    (force_north),
    .force_south    (force_south),
    .depth_north    (depth_north),
    .depth_centre   (depth_centre),
    .depth_south    (depth_south),
    .depth_west     (depth_west),
    .depth_east     (depth_east),
    .depth_parity   (depth_parity),
    .lane_codes     (lane_codes),
    .lane_neighbours(lane_neighbours)
  );

  // update lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane

    logic lane_clk;
    logic result_valid;

    dup_clock_gate u_gate (
      .clk        (clk),
      .enable     (lane_enable),
      .test_enable(scan_en),
      .gated_clk  (lane_clk)
    );

    dup_lane u_lane (
      .clk         (lane_clk),
      .rst_n       (rst_n),
      .lambda_exp  (lambda_exp),
      .weight_valid(weight_valid),
      .codes       (lane_codes[i]),
      .conf        (lane_conf[i]),
      .depth_valid (depth_valid),
      .neighbours  (lane_neighbours[i]),
      .conf_depth  (lane_conf_depth[i]),
      .result_valid(result_valid),
      .result      (lane_result[i]),
      .result_write(lane_write[i])
    );

    // the result arrives with the record that wrote it
    result_in_step : assert property (@(posedge clk) disable iff (!rst_n)
      step_write |-> result_valid);

  end

endmodule

module dup_sample_file
  import dup_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // sample words of the solving slot, eight samples a cycle
  input  logic                                         load,
  input  logic [4:0]                                   load_index,
  input  logic [EDGE_BANKS-1:0][63:0]                  edge_data,

  // coarse initialisation from z
  output logic [DEPTH_BANKS-1:0]                       init_write,
  output logic [DEPTH_BANKS-1:0][SRAM_ADDR_BITS-1:0]   init_address,
  output logic [DEPTH_BANKS-1:0][31:0]                 init_data,

  // step with the weight operands
  input  logic                                         weight_step,
  input  logic [1:0]                                   weight_level,
  input  logic [5:0]                                   weight_row,
  input  logic                                         weight_colour,
  input  logic                                         weight_chunk,
  output logic [LANES-1:0][CONF_BITS-1:0]              lane_conf,

  // step with the depth operands
  input  logic                                         depth_step,
  input  logic [1:0]                                   depth_level,
  input  logic [5:0]                                   depth_row,
  input  logic                                         depth_colour,
  input  logic                                         depth_chunk,
  output logic [LANES-1:0][CONF_DEPTH_BITS-1:0]        lane_conf_depth
);

  localparam int ROWS = COARSE_HEIGHT;
  localparam int COLUMNS = COARSE_WIDTH;
  localparam int HALF = LANES / 2;
  localparam int MODES = 5;
  localparam int MODE_FINE_LEFT = 0;
  localparam int MODE_FINE_RIGHT = 1;
  localparam int MODE_MIDDLE = 2;
  localparam int MODE_COARSE_RED = 3;
  localparam int MODE_COARSE_BLACK = 4;

  logic file_clk;

  logic load_pending;
  logic held_clk;

  dup_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  dup_clock_gate u_file_gate (
    .clk        (clk),
    .enable     (load_pending),
    .test_enable(scan_en),
    .gated_clk  (file_clk)
  );

  // samples of this cycle: bank b holds samples 2b and 2b + 1
  logic [7:0][DEPTH_BITS-1:0] sample_depth;
  logic [7:0][CONF_BITS-1:0]  sample_conf;
  logic [3:0]                 load_row;
  logic                       load_right;

  for (genvar t = 0; t < 8; t++) begin : g_sample
    assign sample_depth[t] = edge_data[t / 2][32 * (t % 2) +: DEPTH_BITS];
    assign sample_conf[t] = edge_data[t / 2][32 * (t % 2) + 16 +: CONF_BITS];
  end

  assign load_row = load_index[4:1];
  assign load_right = load_index[0];

  // the multipliers take their operands from a register of their own, not across the die
  logic [7:0][DEPTH_BITS-1:0] held_depth;
  logic [7:0][CONF_BITS-1:0]  held_conf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load;
    end
  end

  always_ff @(posedge held_clk) begin
    held_depth <= sample_depth;
    held_conf <= sample_conf;
  end

  // file of c and c z, loaded as a shift register of half rows in sample order
  localparam int HALF_ROWS = 2 * ROWS;

  logic [HALF_ROWS-1:0][7:0][CONF_BITS-1:0]       half_conf;
  logic [HALF_ROWS-1:0][7:0][CONF_DEPTH_BITS-1:0] half_product;

  always_ff @(posedge file_clk) begin
    for (int k = 0; k < HALF_ROWS - 1; k++) begin
      half_conf[k] <= half_conf[k + 1];
      half_product[k] <= half_product[k + 1];
    end
    for (int t = 0; t < 8; t++) begin
      half_conf[HALF_ROWS - 1][t] <= held_conf[t];
      half_product[HALF_ROWS - 1][t] <= held_conf[t] * held_depth[t];
    end
  end

  logic [ROWS-1:0][COLUMNS-1:0][CONF_BITS-1:0]       file_conf;
  logic [ROWS-1:0][COLUMNS-1:0][CONF_DEPTH_BITS-1:0] file_product;

  assign file_conf = half_conf;
  assign file_product = half_product;

  // coarse initialisation: red pixels now, black pixels one cycle later
  logic                       row_odd;
  logic [SRAM_ADDR_BITS-1:0]  red_address;
  logic [2:0]                 first_bank;

  assign row_odd = load_row[0];
  assign red_address = SRAM_ADDR_BITS'(200) + SRAM_ADDR_BITS'({load_row[3:1], 1'b0});
  assign first_bank = {row_odd, load_right, 1'b0};

  logic                       black_pending;
  logic [2:0]                 black_bank;
  logic [SRAM_ADDR_BITS-1:0]  black_address;
  logic                       black_offset;

  assign black_pending = load_pending;

  always_ff @(posedge held_clk) begin
    black_bank <= first_bank;
    black_address <= red_address + SRAM_ADDR_BITS'(1);
    black_offset <= !row_odd;
  end

  always_comb begin
    init_write = '0;
    init_address = '0;
    init_data = '0;
    for (int m = 0; m < 2; m++) begin
      if (load) begin
        init_write[first_bank + 3'(m)] = 1'b1;
        init_address[first_bank + 3'(m)] = red_address;
        init_data[first_bank + 3'(m)] = {sample_depth[4 * m + 2 + row_odd], sample_depth[4 * m + row_odd]};
      end
      if (black_pending) begin
        init_write[black_bank + 3'(m)] = 1'b1;
        init_address[black_bank + 3'(m)] = black_address;
        init_data[black_bank + 3'(m)] = {held_depth[4 * m + 2 + 32'(black_offset)],
                                         held_depth[4 * m + 32'(black_offset)]};
      end
    end
  end

  // row and column selects, decoded a cycle ahead
  function automatic logic [ROWS+ROWS/2+MODES-1:0] select(logic step, logic [1:0] level, logic [5:0] row,
                                                            logic colour, logic chunk);
    logic [ROWS-1:0]   first;
    logic [ROWS/2-1:0] second;
    logic [MODES-1:0]  mode;
    first = '0;
    second = '0;
    mode = '0;
    case (level)
      LEVEL_FINE: begin
        if (step && row[1:0] == 2'd0 && !colour) begin
          first[row[5:2]] = 1'b1;
        end
        mode[chunk ? MODE_FINE_RIGHT : MODE_FINE_LEFT] = 1'b1;
      end
      LEVEL_MIDDLE: begin
        if (step && !row[0] && !colour) begin
          first[row[4:1]] = 1'b1;
        end
        mode[MODE_MIDDLE] = 1'b1;
      end
      default: begin
        if (step) begin
          first[{row[2:0], 1'b0}] = 1'b1;
          second[row[2:0]] = 1'b1;
        end
        mode[colour ? MODE_COARSE_BLACK : MODE_COARSE_RED] = 1'b1;
      end
    endcase
    return {mode, second, first};
  endfunction

  logic [ROWS-1:0]   weight_first;
  logic [ROWS/2-1:0] weight_second;
  logic [MODES-1:0]  weight_mode;
  logic [ROWS-1:0]   depth_first;
  logic [ROWS/2-1:0] depth_second;
  logic [MODES-1:0]  depth_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {weight_mode, weight_second, weight_first} <= '0;
      {depth_mode, depth_second, depth_first} <= '0;
    end else begin
      {weight_mode, weight_second, weight_first} <= select(weight_step, weight_level, weight_row,
                                                           weight_colour, weight_chunk);
      {depth_mode, depth_second, depth_first} <= select(depth_step, depth_level, depth_row,
                                                        depth_colour, depth_chunk);
    end
  end

  // one row for every level, and the odd row of the pair at the coarse level
  logic [COLUMNS-1:0][CONF_BITS-1:0]       first_conf;
  logic [COLUMNS-1:0][CONF_BITS-1:0]       second_conf;
  logic [COLUMNS-1:0][CONF_DEPTH_BITS-1:0] first_product;
  logic [COLUMNS-1:0][CONF_DEPTH_BITS-1:0] second_product;

  always_comb begin
    first_conf = '0;
    second_conf = '0;
    first_product = '0;
    second_product = '0;
    for (int j = 0; j < ROWS; j++) begin
      for (int col = 0; col < COLUMNS; col++) begin
        first_conf[col] = first_conf[col] | (file_conf[j][col] & {CONF_BITS{weight_first[j]}});
        first_product[col] = first_product[col] | (file_product[j][col] & {CONF_DEPTH_BITS{depth_first[j]}});
        if (j % 2 == 1) begin
          second_conf[col] = second_conf[col] | (file_conf[j][col] & {CONF_BITS{weight_second[j / 2]}});
          second_product[col] = second_product[col]
                              | (file_product[j][col] & {CONF_DEPTH_BITS{depth_second[j / 2]}});
        end
      end
    end
  end

  // lane i takes its sample from a column that depends on the level and colour only
  function automatic int column(int lane, int mode);
    case (mode)
      MODE_FINE_LEFT: return lane % 2 == 0 ? lane / 2 : -1;
      MODE_FINE_RIGHT: return lane % 2 == 0 ? 8 + lane / 2 : -1;
      MODE_MIDDLE: return lane;
      MODE_COARSE_RED: return lane < HALF ? 2 * lane : 2 * (lane - HALF) + 1;
      default: return lane < HALF ? 2 * lane + 1 : 2 * (lane - HALF);
    endcase
  endfunction

  function automatic bit from_second(int lane, int mode);
    return lane >= HALF && (mode == MODE_COARSE_RED || mode == MODE_COARSE_BLACK);
  endfunction

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_comb begin
      lane_conf[i] = '0;
      lane_conf_depth[i] = '0;
      for (int m = 0; m < MODES; m++) begin
        if (column(i, m) >= 0) begin
          if (from_second(i, m)) begin
            lane_conf[i] = lane_conf[i] | (second_conf[column(i, m)] & {CONF_BITS{weight_mode[m]}});
            lane_conf_depth[i] = lane_conf_depth[i]
                               | (second_product[column(i, m)] & {CONF_DEPTH_BITS{depth_mode[m]}});
          end else begin
            lane_conf[i] = lane_conf[i] | (first_conf[column(i, m)] & {CONF_BITS{weight_mode[m]}});
            lane_conf_depth[i] = lane_conf_depth[i]
                               | (first_product[column(i, m)] & {CONF_DEPTH_BITS{depth_mode[m]}});
          end
        end
      end
    end
  end

endmodule

module dup_loader_level
  import dup_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [23:0]      in_colour,
  input  logic             in_missing,
  input  logic [5:0]       in_x,
  input  logic [5:0]       in_y,
  output logic             out_valid,
  output logic [23:0]      out_colour,
  output logic             out_missing,
  output logic [5:0]       out_x,
  output logic [5:0]       out_y,
  output logic             busy,
  output logic             conflict,
  output logic [2:0]       word_valid,
  output logic [2:0][63:0] word_data,
  output logic [2:0][1:0]  word_bank,
  output logic [2:0][6:0]  word_offset,
  input  logic [2:0]       word_take
);

  localparam int WIDTH = FINE_WIDTH >> LEVEL;
  localparam int HEIGHT = FINE_HEIGHT >> LEVEL;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] result;
    if (a > b) begin
      result = a - b;
    end else begin
      result = b - a;
    end
    return result;
  endfunction

  // distances stay below 3 * 255 = 765, so the half-octave index is at most
  // 18 and the code needs no upper clamp.
  function automatic logic [3:0] edge_code(input logic [9:0] distance);
    logic [3:0] leading;
    logic       below;
    logic [4:0] half_octave;
    logic [3:0] code;
    leading = 4'd0;
    below = 1'b0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (distance[bit_index]) begin
        leading = 4'(bit_index);
        below = distance[bit_index - 1];
      end
    end
    half_octave = {leading, below};
    if (half_octave < 5'd3) begin
      code = 4'd0;
    end else begin
      code = 4'(half_octave - 5'd3);
    end
    return code;
  endfunction

  // row above and neighbours
  logic [WIDTH-1:0][23:0] row_above;
  logic [23:0]            above_left;
  logic [23:0]            above;
  logic [23:0]            left;

  logic                   row_clk;

  assign above = row_above[WIDTH-1];
  assign left = row_above[0];

  dup_clock_gate u_row_gate (
    .clk(clk),
    .enable(advance && in_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_above <= {row_above[WIDTH-2:0], in_colour};
    above_left <= above;
  end

  // pipeline stages, held together while a completed word has nowhere to go
  logic                 stage_clk;
  logic                 s1_valid;
  logic                 s2_valid;
  logic                 s3_valid;

  dup_clock_gate u_stage_gate (
    .clk(clk),
    .enable(advance && (in_valid || s1_valid || s2_valid || s3_valid)),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // stage 1: channel differences and 2 x 2 mean
  logic                 s1_missing;
  logic [5:0]           s1_x;
  logic [5:0]           s1_y;
  logic [2:0][7:0]      s1_east_difference;
  logic [2:0][7:0]      s1_south_difference;
  logic [23:0]          s1_mean;
  logic [2:0][9:0]      mean_sum;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      mean_sum[channel] = 10'(above_left[8*channel +: 8]) + 10'(above[8*channel +: 8]) + 10'(left[8*channel +: 8]) + 10'(in_colour[8*channel +: 8]) + 10'd2;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s1_missing <= in_missing;
    s1_x <= in_x;
    s1_y <= in_y;
    for (int channel = 0; channel < 3; channel++) begin
      s1_east_difference[channel] <= absolute_difference(left[8*channel +: 8], in_colour[8*channel +: 8]);
      s1_south_difference[channel] <= absolute_difference(above[8*channel +: 8], in_colour[8*channel +: 8]);
      s1_mean[8*channel +: 8] <= mean_sum[channel][9:2];
    end
  end

  assign out_valid = s1_valid && s1_x[0] && s1_y[0];
  assign out_colour = s1_mean;
  assign out_missing = s1_missing;
  assign out_x = {1'b0, s1_x[5:1]};
  assign out_y = {1'b0, s1_y[5:1]};

  // stage 2: distances
  logic                 s2_missing;
  logic [5:0]           s2_x;
  logic [5:0]           s2_y;
  logic [9:0]           s2_east_distance;
  logic [9:0]           s2_south_distance;

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_missing <= s1_missing;
    s2_x <= s1_x;
    s2_y <= s1_y;
    s2_east_distance <= 10'(s1_east_difference[0]) + 10'(s1_east_difference[1]) + 10'(s1_east_difference[2]);
    s2_south_distance <= 10'(s1_south_difference[0]) + 10'(s1_south_difference[1]) + 10'(s1_south_difference[2]);
  end

  // stage 3: codes and word positions
  // an edge that touches a missing pixel is uncoupled, and because pixels go
  // missing in raster order the current pixel decides for both of its edges
  logic [5:0]           s3_x;
  logic [5:0]           s3_y;
  logic [3:0]           s3_east_code;
  logic [3:0]           s3_south_code;
  logic                 s3_east_shift;
  logic                 s3_east_last;
  logic                 s3_east_done;
  logic                 s3_south_shift;
  logic                 s3_south_done;
  logic                 east_done_next;
  logic                 south_done_next;

  always_comb begin
    east_done_next = (s2_x[3:0] == 4'd0 && s2_x != 6'd0) || s2_x == 6'(WIDTH - 1);
    if (LEVEL == 2) begin
      south_done_next = s2_y != 6'd0 && s2_x == 6'(WIDTH - 1) && (!s2_y[0] || s2_y == 6'(HEIGHT - 1));
    end else begin
      south_done_next = s2_y != 6'd0 && s2_x[4:0] == 5'd31;
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    s3_x <= s2_x;
    s3_y <= s2_y;
    s3_east_code <= s2_missing ? CODE_UNCOUPLED : edge_code(s2_east_distance);
    s3_south_code <= s2_missing ? CODE_UNCOUPLED : edge_code(s2_south_distance);
    s3_east_shift <= s2_x != 6'd0;
    s3_east_last <= s2_x == 6'(WIDTH - 1);
    s3_east_done <= east_done_next;
    s3_south_shift <= s2_y != 6'd0;
    s3_south_done <= south_done_next;
  end

  assign busy = s1_valid || s2_valid || s3_valid || word_valid != 3'd0;
  assign conflict = s3_valid && ((s3_east_done && word_valid[0]) || (s3_south_done && word_valid[2:1] != 2'd0));

  // east words
  // the last column has no east neighbour, so its code 15 goes in behind the
  // code of the column before it.
  logic        east_step;
  logic [59:0] east_word;
  logic [63:0] east_word_next;
  logic [1:0]  east_index;

  assign east_step = advance && s3_valid && s3_east_shift;
  assign east_index = 2'((s3_x - 6'd1) >> 4);

  always_comb begin
    if (s3_east_last) begin
      east_word_next = {CODE_UNCOUPLED, s3_east_code, east_word[59:4]};
    end else begin
      east_word_next = {s3_east_code, east_word};
    end
  end

  logic        east_clk;

  dup_clock_gate u_east_gate (
    .clk(clk),
    .enable(east_step),
    .test_enable(scan_en),
    .gated_clk(east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_word <= east_word_next[63:4];
  end

  // south words
  // a coarse word holds one colour from a pair of rows, and the last pair has
  // only one row of codes, so the upper half of its words is filled with 15
  logic        south_step;
  logic [5:0]  south_row;
  logic        south_target;
  logic [1:0][63:0] south_word;
  logic [1:0][63:0] south_word_next;
  logic [1:0][63:0] south_complete;

  assign south_step = advance && s3_valid && s3_south_shift;
  assign south_row = s3_y - 6'd1;

  always_comb begin
    if (LEVEL == 2) begin
      south_target = s3_x[0] ^ south_row[0];
    end else begin
      south_target = s3_x[0];
    end
    for (int half = 0; half < 2; half++) begin
      if (south_target == 1'(half)) begin
        south_word_next[half] = {s3_south_code, south_word[half][63:4]};
      end else begin
        south_word_next[half] = south_word[half];
      end
      if (LEVEL == 2 && s3_y == 6'(HEIGHT - 1)) begin
        south_complete[half] = {{8{CODE_UNCOUPLED}}, south_word_next[half][63:32]};
      end else begin
        south_complete[half] = south_word_next[half];
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_south
    logic half_clk;

    dup_clock_gate u_half_gate (
      .clk(clk),
      .enable(south_step && south_target == 1'(half)),
      .test_enable(scan_en),
      .gated_clk(half_clk)
    );

    logic [63:0] half_word;

    always_ff @(posedge half_clk) begin
      half_word <= {s3_south_code, half_word[63:4]};
    end

    assign south_word[half] = half_word;
  end

  // word addresses within the slot
  logic [2:0][1:0] bank_next;
  logic [2:0][6:0] offset_next;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (LEVEL == 0) begin
        bank_next[1 + half] = {1'b1, south_row[0] ^ s3_x[5]};
        offset_next[1 + half] = {south_row, south_row[0] ^ 1'(half)};
      end else if (LEVEL == 1) begin
        bank_next[1 + half] = {1'b1, south_row[0]};
        offset_next[1 + half] = 7'd80 + {1'b0, south_row[4:1], south_row[0] ^ 1'(half)};
      end else begin
        bank_next[1 + half] = {1'b1, 1'(half)};
        offset_next[1 + half] = 7'd100 + 7'(south_row[3:1]);
      end
    end
    if (LEVEL == 0) begin
      bank_next[0] = {1'b0, east_index[0]};
      offset_next[0] = {s3_y, east_index[1]};
    end else if (LEVEL == 1) begin
      bank_next[0] = {1'b0, east_index[0]};
      offset_next[0] = 7'd80 + 7'(s3_y);
    end else begin
      bank_next[0] = {1'b0, s3_y[0]};
      offset_next[0] = 7'd100 + 7'(s3_y[3:1]);
    end
  end

  // completed words
  logic [2:0] load;

  assign load[0] = advance && s3_valid && s3_east_done;
  assign load[1] = advance && s3_valid && s3_south_done;
  assign load[2] = load[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 3'd0;
    end else begin
      for (int word = 0; word < 3; word++) begin
        if (load[word]) begin
          word_valid[word] <= 1'b1;
        end else if (word_take[word]) begin
          word_valid[word] <= 1'b0;
        end
      end
    end
  end

  logic east_load_clk;
  logic south_load_clk;

  dup_clock_gate u_east_load_gate (
    .clk(clk),
    .enable(load[0]),
    .test_enable(scan_en),
    .gated_clk(east_load_clk)
  );

  dup_clock_gate u_south_load_gate (
    .clk(clk),
    .enable(load[1]),
    .test_enable(scan_en),
    .gated_clk(south_load_clk)
  );

  logic [63:0]      east_hold_data;
  logic [1:0]       east_hold_bank;
  logic [6:0]       east_hold_offset;
  logic [1:0][63:0] south_hold_data;
  logic [1:0][1:0]  south_hold_bank;
  logic [1:0][6:0]  south_hold_offset;

  always_ff @(posedge east_load_clk) begin
    east_hold_bank <= bank_next[0];
    east_hold_offset <= offset_next[0];
    east_hold_data <= east_word_next;
  end

  always_ff @(posedge south_load_clk) begin
    south_hold_bank <= bank_next[2:1];
    south_hold_offset <= offset_next[2:1];
    south_hold_data <= south_complete;
  end

  assign word_data = {south_hold_data, east_hold_data};
  assign word_bank = {south_hold_bank, east_hold_bank};
  assign word_offset = {south_hold_offset, east_hold_offset};

endmodule

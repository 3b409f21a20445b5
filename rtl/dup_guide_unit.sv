module dup_guide_unit
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        guide_valid,
  input  logic [2:0]  guide_kind,
  input  logic [31:0] guide_data,
  output logic        guide_pop,
  input  logic        release_packet,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [1:0]  word_bank,
  output logic [6:0]  word_offset,
  output logic [63:0] word_data,
  output logic [7:0]  packet_index,
  output logic        packet_open,
  output logic        packet_closed,
  output logic        accepting,
  output logic        idle,
  output logic        error_event
);

  localparam int SOURCES = 10;
  localparam int CONSTANT_WORDS = 6;

  logic advance;

  // packet state
  logic       padding;
  logic [5:0] next_x;
  logic [5:0] next_y;
  logic       take_entry;
  logic       take_pixel;
  logic       new_pixel;
  logic       last_position;
  logic       first_position;
  logic       short_pixel;

  assign accepting = !packet_closed && !padding;
  assign take_entry = guide_valid && accepting && advance;
  assign take_pixel = take_entry && (guide_kind == GUIDE_PIXEL || guide_kind == GUIDE_PIXEL_LAST || guide_kind == GUIDE_PIXEL_SHORT);
  assign new_pixel = take_pixel || (padding && advance);
  assign last_position = next_x == 6'(FINE_WIDTH - 1) && next_y == 6'(FINE_HEIGHT - 1);
  assign first_position = next_x == 6'd0 && next_y == 6'd0;
  assign short_pixel = take_pixel && guide_kind == GUIDE_PIXEL_SHORT;
  assign guide_pop = take_entry;
  assign error_event = take_entry && (guide_kind == GUIDE_PIXEL_SHORT || guide_kind == GUIDE_ERROR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      padding <= 1'b0;
      packet_closed <= 1'b0;
      next_x <= 6'd0;
      next_y <= 6'd0;
    end else if (release_packet) begin
      packet_closed <= 1'b0;
    end else if (new_pixel) begin
      if (last_position) begin
        packet_open <= 1'b0;
        padding <= 1'b0;
        packet_closed <= 1'b1;
        next_x <= 6'd0;
        next_y <= 6'd0;
      end else begin
        packet_open <= 1'b1;
        if (short_pixel) begin
          padding <= 1'b1;
        end
        if (next_x == 6'(FINE_WIDTH - 1)) begin
          next_x <= 6'd0;
          next_y <= next_y + 6'd1;
        end else begin
          next_x <= next_x + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_pixel && first_position) begin
      packet_index <= guide_data[31:24];
    end
  end

  // pixel register
  // padding pixels reuse whatever the data bus holds, because only their
  // missing flag is ever used.
  logic        s0_valid;
  logic [23:0] s0_colour;
  logic        s0_missing;
  logic [5:0]  s0_x;
  logic [5:0]  s0_y;

  logic        s0_clk;

  dup_clock_gate u_pixel_gate (
    .clk(clk),
    .enable(advance && (new_pixel || s0_valid)),
    .test_enable(scan_en),
    .gated_clk(s0_clk)
  );

  always_ff @(posedge s0_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= new_pixel;
    end
  end

  always_ff @(posedge s0_clk) begin
    s0_colour <= guide_data[23:0];
    s0_missing <= padding;
    s0_x <= next_x;
    s0_y <= next_y;
  end

  // pyramid levels
  logic [3:0]             next_valid;
  logic [3:0][23:0]       next_colour;
  logic [3:0]             next_missing;
  logic [3:0][5:0]        next_level_x;
  logic [3:0][5:0]        next_level_y;
  logic [2:0]             level_busy;
  logic [2:0]             level_conflict;
  logic [2:0][2:0]        level_word_valid;
  logic [2:0][2:0][63:0]  level_word_data;
  logic [2:0][2:0][1:0]   level_word_bank;
  logic [2:0][2:0][6:0]   level_word_offset;
  logic [2:0][2:0]        level_word_take;

  assign next_valid[0] = s0_valid;
  assign next_colour[0] = s0_colour;
  assign next_missing[0] = s0_missing;
  assign next_level_x[0] = s0_x;
  assign next_level_y[0] = s0_y;

  for (genvar level = 0; level < 3; level++) begin : g_level
    dup_loader_level #(
      .LEVEL(level)
    ) u_level (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .advance(advance),
      .in_valid(next_valid[level]),
      .in_colour(next_colour[level]),
      .in_missing(next_missing[level]),
      .in_x(next_level_x[level]),
      .in_y(next_level_y[level]),
      .out_valid(next_valid[level + 1]),
      .out_colour(next_colour[level + 1]),
      .out_missing(next_missing[level + 1]),
      .out_x(next_level_x[level + 1]),
      .out_y(next_level_y[level + 1]),
      .busy(level_busy[level]),
      .conflict(level_conflict[level]),
      .word_valid(level_word_valid[level]),
      .word_data(level_word_data[level]),
      .word_bank(level_word_bank[level]),
      .word_offset(level_word_offset[level]),
      .word_take(level_word_take[level])
    );
  end

  assign advance = level_conflict == 3'd0;

  // last-row south words
  // the south codes of the last fine and middle rows are always 15, so those
  // six words are written once for each packet, from its first pixel on.
  logic [2:0]  constant_left;
  logic [1:0]  constant_bank;
  logic [6:0]  constant_offset;

  always_comb begin
    case (constant_left)
      3'd6: begin
        constant_bank = 2'd3;
        constant_offset = 7'd78;
      end
      3'd5: begin
        constant_bank = 2'd3;
        constant_offset = 7'd79;
      end
      3'd4: begin
        constant_bank = 2'd2;
        constant_offset = 7'd78;
      end
      3'd3: begin
        constant_bank = 2'd2;
        constant_offset = 7'd79;
      end
      3'd2: begin
        constant_bank = 2'd3;
        constant_offset = 7'd98;
      end
      default: begin
        constant_bank = 2'd3;
        constant_offset = 7'd99;
      end
    endcase
  end

  // word arbitration
  logic [SOURCES-1:0]       request;
  logic [SOURCES-1:0]       grant;
  logic [SOURCES-1:0][63:0] source_data;
  logic [SOURCES-1:0][1:0]  source_bank;
  logic [SOURCES-1:0][6:0]  source_offset;
  logic                     load_word;

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      for (int word = 0; word < 3; word++) begin
        request[3*level + word] = level_word_valid[level][word];
        source_data[3*level + word] = level_word_data[level][word];
        source_bank[3*level + word] = level_word_bank[level][word];
        source_offset[3*level + word] = level_word_offset[level][word];
      end
    end
    request[SOURCES-1] = constant_left != 3'd0;
    source_data[SOURCES-1] = {16{CODE_UNCOUPLED}};
    source_bank[SOURCES-1] = constant_bank;
    source_offset[SOURCES-1] = constant_offset;
  end

  assign grant = request & (~request + SOURCES'(1));
  assign word_valid = request != '0;
  assign load_word = word_valid && word_ready;

  always_comb begin
    word_data = '0;
    word_bank = '0;
    word_offset = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        word_data = word_data | source_data[source];
        word_bank = word_bank | source_bank[source];
        word_offset = word_offset | source_offset[source];
      end
    end
  end

  always_comb begin
    for (int level = 0; level < 3; level++) begin
      for (int word = 0; word < 3; word++) begin
        level_word_take[level][word] = load_word && grant[3*level + word];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      constant_left <= 3'd0;
    end else if (take_pixel && first_position) begin
      constant_left <= 3'(CONSTANT_WORDS);
    end else if (load_word && grant[SOURCES-1]) begin
      constant_left <= constant_left - 3'd1;
    end
  end

  assign idle = !padding && !s0_valid && level_busy == 3'd0 && constant_left == 3'd0;

endmodule

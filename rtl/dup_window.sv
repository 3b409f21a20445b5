module dup_window
  import dup_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // edge-code rows, one step a cycle
  input  logic                                  code_load,
  input  logic                                  code_step,
  input  logic [1:0]                            code_level,
  input  logic [5:0]                            code_row,
  input  logic                                  code_colour,
  input  logic                                  code_chunk,
  input  logic [EDGE_BANKS-1:0][63:0]           edge_data,
  output logic                                  weight_valid,
  output logic [31:0][CODE_BITS-1:0]            codes_row,
  output logic [LANES-1:0][CODE_BITS-1:0]       codes_south,
  output logic [LANES-1:0][CODE_BITS-1:0]       codes_north,
  output logic [CODE_BITS-1:0]                  codes_west,
  output logic [LANES-1:0]                      codes_parity,
  output logic [LANES-1:0]                      force_west,
  output logic [LANES-1:0]                      force_east,
  output logic [LANES-1:0]                      force_north,
  output logic [LANES-1:0]                      force_south,

  // opposite-colour depth rows, one slot a cycle
  input  logic                                  depth_shift,
  input  logic                                  depth_step,
  input  logic [1:0]                            depth_level,
  input  logic                                  depth_row_odd,
  input  logic                                  depth_colour,
  input  logic [DEPTH_BANKS-1:0][31:0]          read_data,
  output logic                                  depth_valid,
  output logic [LANES-1:0][DEPTH_BITS-1:0]      depth_north,
  output logic [LANES-1:0][DEPTH_BITS-1:0]      depth_centre,
  output logic [LANES-1:0][DEPTH_BITS-1:0]      depth_south,
  output logic [DEPTH_BITS-1:0]                 depth_west,
  output logic [DEPTH_BITS-1:0]                 depth_east,
  output logic [LANES-1:0]                      depth_parity
);

  localparam int HALF = LANES / 2;

  // operand valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      depth_valid <= 1'b0;
    end else begin
      weight_valid <= code_load && code_step;
      depth_valid <= depth_shift && depth_step;
    end
  end

  // row parity of the lanes
  function automatic logic [LANES-1:0] lane_parity(logic [1:0] level, logic row_odd, logic colour);
    if (level == LEVEL_COARSE) begin
      return {{HALF{!colour}}, {HALF{colour}}};
    end
    return {LANES{row_odd ^ colour}};
  endfunction

  // edge-code window
  logic code_clk;

  dup_clock_gate u_code_gate (
    .clk        (clk),
    .enable     (code_load),
    .test_enable(scan_en),
    .gated_clk  (code_clk)
  );

  logic                          coarse_codes;
  logic                          south_bank;
  logic [LANES-1:0][3:0]         word_south;
  logic [LANES-1:0][3:0]         word_north;
  logic [HALF-1:0][3:0]          previous_upper;
  logic [LANES-1:0]              parity_next;
  logic [5:0]                    last_row;

  assign coarse_codes = code_level == LEVEL_COARSE;
  assign south_bank = coarse_codes ? code_colour : code_row[0] ^ code_chunk;
  assign word_south = south_bank ? edge_data[3] : edge_data[2];
  assign word_north = south_bank ? edge_data[2] : edge_data[3];
  assign parity_next = lane_parity(code_level, code_row[0], code_colour);
  assign last_row = code_level == LEVEL_FINE ? 6'(FINE_HEIGHT - 1) : 6'(MIDDLE_HEIGHT - 1);

  always_ff @(posedge code_clk) begin
    codes_row <= {edge_data[1], edge_data[0]};
    codes_south <= word_south;
    codes_west <= codes_row[31];
    codes_parity <= parity_next;
    if (coarse_codes) begin
      codes_north <= {word_north[HALF-1:0], previous_upper};
      previous_upper <= word_north[LANES-1:HALF];
    end else begin
      codes_north <= word_north;
    end
  end

  // edges that leave the level
  always_ff @(posedge code_clk) begin
    force_west <= '0;
    force_east <= '0;
    if (coarse_codes) begin
      force_west[0] <= !parity_next[0];
      force_west[HALF] <= !parity_next[HALF];
      force_east[HALF-1] <= parity_next[HALF-1];
      force_east[LANES-1] <= parity_next[LANES-1];
      force_north <= {{HALF{1'b0}}, {HALF{code_row == 6'd0}}};
      force_south <= {{HALF{code_row == 6'(COARSE_HEIGHT / 2 - 1)}}, {HALF{1'b0}}};
    end else begin
      force_west[0] <= !parity_next[0] && (code_level == LEVEL_MIDDLE || !code_chunk);
      force_east[LANES-1] <= parity_next[LANES-1] && (code_level == LEVEL_MIDDLE || code_chunk);
      force_north <= {LANES{code_row == 6'd0}};
      force_south <= {LANES{code_row == last_row}};
    end
  end

  // depth window: a chain of rows that moves one slot a cycle
  logic depth_clk;

  dup_clock_gate u_depth_gate (
    .clk        (clk),
    .enable     (depth_shift),
    .test_enable(scan_en),
    .gated_clk  (depth_clk)
  );

  logic [LANES-1:0][DEPTH_BITS-1:0] read_pixels;
  logic [LANES-1:0][DEPTH_BITS-1:0] skip_one;
  logic [LANES-1:0][DEPTH_BITS-1:0] skip_two;

  assign read_pixels = read_data;

  always_ff @(posedge depth_clk) begin
    skip_one <= depth_south;
    skip_two <= depth_centre;
    depth_west <= depth_centre[LANES-1];
    depth_east <= depth_south[0];
    depth_parity <= lane_parity(depth_level, depth_row_odd, depth_colour);
    case (depth_level)
      LEVEL_FINE: begin
        depth_south <= read_pixels;
        depth_centre <= skip_one;
        depth_north <= skip_two;
      end
      LEVEL_MIDDLE: begin
        depth_south <= read_pixels;
        depth_centre <= depth_south;
        depth_north <= depth_centre;
      end
      default: begin
        depth_south <= {read_pixels[HALF-1:0], read_pixels[LANES-1:HALF]};
        depth_centre <= {read_pixels[LANES-1:HALF], depth_south[LANES-1:HALF]};
        depth_north <= depth_south;
      end
    endcase
  end

endmodule

module dup_gather
  import dup_pkg::*;
(
  // edge-code window
  input  logic [31:0][CODE_BITS-1:0]         codes_row,
  input  logic [LANES-1:0][CODE_BITS-1:0]    codes_south,
  input  logic [LANES-1:0][CODE_BITS-1:0]    codes_north,
  input  logic [CODE_BITS-1:0]               codes_west,
  input  logic [LANES-1:0]                   codes_parity,
  input  logic [LANES-1:0]                   force_west,
  input  logic [LANES-1:0]                   force_east,
  input  logic [LANES-1:0]                   force_north,
  input  logic [LANES-1:0]                   force_south,

  // depth window
  input  logic [LANES-1:0][DEPTH_BITS-1:0]   depth_north,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]   depth_centre,
  input  logic [LANES-1:0][DEPTH_BITS-1:0]   depth_south,
  input  logic [DEPTH_BITS-1:0]              depth_west,
  input  logic [DEPTH_BITS-1:0]              depth_east,
  input  logic [LANES-1:0]                   depth_parity,

  // lane operands: west, east, north, south from the low bits up
  output logic [LANES-1:0][4*CODE_BITS-1:0]  lane_codes,
  output logic [LANES-1:0][4*DEPTH_BITS-1:0] lane_neighbours
);

  for (genvar i = 0; i < LANES; i++) begin : g_lane

    // codes
    logic [CODE_BITS-1:0] west_code;
    logic [CODE_BITS-1:0] east_code;
    logic [CODE_BITS-1:0] before_code;

    if (i == 0) begin : g_first_code
      assign before_code = codes_west;
    end else begin : g_code
      assign before_code = codes_row[2 * i - 1];
    end

    assign west_code = codes_parity[i] ? codes_row[2 * i] : before_code;
    assign east_code = codes_parity[i] ? codes_row[2 * i + 1] : codes_row[2 * i];

    assign lane_codes[i] = {
      force_south[i] ? CODE_UNCOUPLED : codes_south[i],
      force_north[i] ? CODE_UNCOUPLED : codes_north[i],
      force_east[i] ? CODE_UNCOUPLED : east_code,
      force_west[i] ? CODE_UNCOUPLED : west_code
    };

    // depths
    logic [DEPTH_BITS-1:0] before_depth;
    logic [DEPTH_BITS-1:0] after_depth;

    if (i == 0) begin : g_first_depth
      assign before_depth = depth_west;
    end else begin : g_before_depth
      assign before_depth = depth_centre[i - 1];
    end

    if (i == LANES - 1) begin : g_last_depth
      assign after_depth = depth_east;
    end else begin : g_after_depth
      assign after_depth = depth_centre[i + 1];
    end

    assign lane_neighbours[i] = {
      depth_south[i],
      depth_north[i],
      depth_parity[i] ? after_depth : depth_centre[i],
      depth_parity[i] ? depth_centre[i] : before_depth
    };

  end

endmodule

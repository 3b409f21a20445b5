module dup_prolong
  import dup_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // one colour of one coarser row a cycle
  input  logic                                load,
  input  logic                                load_buffer,
  input  logic                                load_parity,
  input  logic                                load_coarse,
  input  logic                                load_upper,
  input  logic [DEPTH_BANKS-1:0][31:0]        read_data,

  // one colour of a finer row, or of one chunk of it
  input  logic                                write_fine,
  input  logic                                write_row_odd,
  input  logic                                write_colour,
  input  logic                                write_chunk,
  input  logic                                write_current,
  input  logic                                write_last,
  output logic [LANES-1:0][DEPTH_BITS-1:0]    write_data
);

  localparam int HALF = LANES / 2;

  logic buffer_clk;

  dup_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  // two coarser rows, each split into even and odd columns
  logic [1:0][1:0][LANES-1:0][DEPTH_BITS-1:0] buffer;
  logic [LANES-1:0][DEPTH_BITS-1:0]           read_pixels;

  assign read_pixels = read_data;

  always_ff @(posedge buffer_clk) begin
    if (!load_coarse) begin
      buffer[load_buffer][load_parity] <= read_pixels;
    end else if (load_upper) begin
      buffer[load_buffer][load_parity][HALF-1:0] <= read_pixels[LANES-1:HALF];
    end else begin
      buffer[load_buffer][load_parity][HALF-1:0] <= read_pixels[HALF-1:0];
    end
  end

  // bilinear doubling, rounded to nearest with ties up
  logic current;
  logic next;
  logic column_odd;

  assign current = write_current;
  assign next = write_last ? write_current : !write_current;
  assign column_odd = write_row_odd ^ write_colour;

  for (genvar n = 0; n < LANES; n++) begin : g_pixel

    logic [3:0]            here_index;
    logic [3:0]            east_index;
    logic                  east_parity;
    logic [DEPTH_BITS-1:0] here;
    logic [DEPTH_BITS-1:0] east;
    logic [DEPTH_BITS-1:0] south;
    logic [DEPTH_BITS-1:0] diagonal;

    // the last column repeats itself
    always_comb begin
      here_index = {write_chunk, 3'(n / 2)};
      east_index = {write_chunk, 3'(n / 2)} + 4'((n + 1) / 2 - n / 2);
      east_parity = 1'((n + 1) % 2);
      if (n == LANES - 1 && (!write_fine || write_chunk)) begin
        east_index = here_index;
        east_parity = 1'(n % 2);
      end
    end

    assign here = buffer[current][n % 2][here_index];
    assign east = buffer[current][east_parity][east_index];
    assign south = buffer[next][n % 2][here_index];
    assign diagonal = buffer[next][east_parity][east_index];

    always_comb begin
      case ({write_row_odd, column_odd})
        2'b00: write_data[n] = here;
        2'b01: write_data[n] = DEPTH_BITS'(((DEPTH_BITS + 1)'(here) + (DEPTH_BITS + 1)'(east) + (DEPTH_BITS + 1)'(1)) >> 1);
        2'b10: write_data[n] = DEPTH_BITS'(((DEPTH_BITS + 1)'(here) + (DEPTH_BITS + 1)'(south) + (DEPTH_BITS + 1)'(1)) >> 1);
        default: write_data[n] = DEPTH_BITS'(((DEPTH_BITS + 2)'(here) + (DEPTH_BITS + 2)'(east)
                                              + (DEPTH_BITS + 2)'(south) + (DEPTH_BITS + 2)'(diagonal) + (DEPTH_BITS + 2)'(2)) >> 2);
      endcase
    end

  end

endmodule

module dup_prolong
  import dup_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  // one colour of one coarser row a cycle
  input  logic                                load,
  input  logic                                load_advance,
  input  logic                                load_parity,
  input  logic                                load_coarse,
  input  logic                                load_upper,
  input  logic [DEPTH_BANKS-1:0][31:0]        read_data,

  // one colour of a finer row, or of one chunk of it
  input  logic                                write,
  input  logic                                write_fine,
  input  logic                                write_row_odd,
  input  logic                                write_colour,
  input  logic                                write_chunk,
  output logic [LANES-1:0][DEPTH_BITS-1:0]    write_data
);

  localparam int HALF = LANES / 2;

  logic buffer_clk;

  dup_clock_gate u_gate (
    .clk        (clk),
    .enable     (load || load_advance || write),
    .test_enable(scan_en),
    .gated_clk  (buffer_clk)
  );

  // the coarser row and the one below it, each split into even and odd columns
  logic [1:0][LANES-1:0][DEPTH_BITS-1:0] upper_row;
  logic [1:0][LANES-1:0][DEPTH_BITS-1:0] lower_row;
  logic [LANES-1:0][DEPTH_BITS-1:0]      read_pixels;
  logic                                  column_odd;

  assign read_pixels = read_data;
  assign column_odd = write_row_odd ^ write_colour;

  always_ff @(posedge buffer_clk) begin
    if (load_advance) begin
      upper_row <= lower_row;
    end
    if (load && !load_coarse) begin
      lower_row[load_parity] <= read_pixels;
    end else if (load && load_upper) begin
      lower_row[load_parity][HALF-1:0] <= read_pixels[LANES-1:HALF];
    end else if (load) begin
      lower_row[load_parity][HALF-1:0] <= read_pixels[HALF-1:0];
    end
  end

  // registered before it crosses to the banks
  logic [LANES-1:0][DEPTH_BITS-1:0] mean;

  always_ff @(posedge buffer_clk) begin
    if (write) begin
      write_data <= mean;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : g_pixel

    logic [3:0]            here_index;
    logic [3:0]            east_index;
    logic                  east_parity;
    logic [DEPTH_BITS-1:0] here;
    logic [DEPTH_BITS-1:0] east;
    logic [DEPTH_BITS-1:0] south;
    logic [DEPTH_BITS-1:0] diagonal;
    logic [DEPTH_BITS-1:0] across;
    logic [DEPTH_BITS-1:0] down;
    logic [DEPTH_BITS-1:0] corner;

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

    assign here = upper_row[n % 2][here_index];
    assign east = upper_row[east_parity][east_index];
    assign south = lower_row[n % 2][here_index];
    assign diagonal = lower_row[east_parity][east_index];

    // every case is the rounded mean of four terms, a copy or a half repeating its terms
    assign across = column_odd ? east : here;
    assign down = write_row_odd ? south : here;
    assign corner = write_row_odd ? (column_odd ? diagonal : south) : across;
    assign mean[n] = DEPTH_BITS'(((DEPTH_BITS + 2)'(here) + (DEPTH_BITS + 2)'(across)
                                      + (DEPTH_BITS + 2)'(down) + (DEPTH_BITS + 2)'(corner)
                                      + (DEPTH_BITS + 2)'(2)) >> 2);

  end

endmodule

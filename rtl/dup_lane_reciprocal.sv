module dup_lane_reciprocal
  import dup_pkg::*;
(
  input  logic                       clk,
  input  logic [TERM_BITS-1:0]       denominator,
  output logic [3:0]                 exponent,
  output logic [RECIPROCAL_BITS-1:0] reciprocal
);

  // seed table
  logic [15:0] seed_table [64];

  for (genvar i = 0; i < 64; i++) begin : g_seed
    assign seed_table[i] = 16'(((1 << 24) + 129 + 2 * i) / (2 * (129 + 2 * i)));
  end

  // leading one, normalise, seed
  logic [3:0]           leading;
  logic [TERM_BITS-1:0] normalised;

  always_comb begin
    leading = 4'd0;
    for (int b = 1; b < TERM_BITS; b++) begin
      if (denominator[b]) begin
        leading = 4'(b);
      end
    end
  end

  assign normalised = denominator << (4'(TERM_BITS - 1) - leading);

  logic [3:0]           exponent_seed;
  logic [TERM_BITS-2:0] fraction;
  logic [15:0]          seed;

  always_ff @(posedge clk) begin
    exponent_seed <= leading;
    fraction <= normalised[TERM_BITS-2:0];
    seed <= seed_table[normalised[TERM_BITS-2:TERM_BITS-7]];
  end

  // Newton error. M ends in ten zero bits, so E is (2^29 - (M >> 10) R0) >> 5.
  // The difference stays within 2^22 of zero, so bits 22:5 hold E.
  logic [29:0]        product;
  logic signed [30:0] difference;
  logic [3:0]         exponent_error;
  logic [15:0]        seed_error;
  logic signed [17:0] error;

  assign product = {1'b1, fraction} * seed;
  assign difference = 31'sd536870912 - signed'({1'b0, product});

  always_ff @(posedge clk) begin
    exponent_error <= exponent_seed;
    seed_error <= seed;
    error <= difference[22:5];
  end

  // E plus its second-order term, as one multiply-add
  logic signed [42:0] square_sum;
  logic [3:0]         exponent_gain;
  logic [15:0]        seed_gain;
  logic signed [18:0] gain;

  assign square_sum = error * error + (43'(error) <<< 24);

  always_ff @(posedge clk) begin
    exponent_gain <= exponent_error;
    seed_gain <= seed_error;
    gain <= square_sum[42:24];
  end

  // r = R0 (2^24 + gain) >> 20
  logic signed [41:0] scaled;

  assign scaled = signed'({1'b0, seed_gain, 24'd0}) + signed'({1'b0, seed_gain}) * gain;

  always_ff @(posedge clk) begin
    exponent <= exponent_gain;
    reciprocal <= scaled[39:20];
  end

endmodule

module dup_lane
  import dup_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 lambda_exp,
  input  logic                       weight_valid,
  input  logic [4*CODE_BITS-1:0]     codes,
  input  logic [CONF_BITS-1:0]       conf,
  input  logic                       depth_valid,
  input  logic [4*DEPTH_BITS-1:0]    neighbours,
  input  logic [CONF_DEPTH_BITS-1:0] conf_depth,
  output logic                       result_valid,
  output logic [DEPTH_BITS-1:0]      result,
  output logic                       result_write
);

  // The denominator register is weight stage 2 and the reciprocal adds four,
  // so r is ready for the first product cycle when the weight operands lead
  // by three cycles.
  localparam int CODE_DELAY = LANE_WEIGHT_LEAD - 1;
  localparam int WRITE_DELAY = LANE_WEIGHT_LEAD + LANE_DEPTH_STAGES - 3;
  localparam int EXPONENT_DELAY = 2;
  localparam int DENOMINATOR_DELAY = 7;
  localparam int NUMERATOR_DELAY = 3;
  localparam int REMAINDER_BITS = 16;
  localparam int SUM_WIDTH = NUMERATOR_BITS;

  // weight operands
  logic                   weight_valid_operand;
  logic [3:0][3:0]        weight_codes;
  logic [CONF_BITS-1:0]   weight_conf;
  logic [2:0]             weight_lambda;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_operand <= 1'b0;
    end else begin
      weight_valid_operand <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    weight_codes <= codes;
    weight_conf <= conf;
    weight_lambda <= lambda_exp;
  end

  // term shifts and denominator
  logic [3:0][5:0]      offset;
  logic [3:0]           term_on;
  logic [3:0][3:0]      code_next;
  logic [TERM_BITS-1:0] denominator_next;

  always_comb begin
    denominator_next = TERM_BITS'(weight_conf);
    for (int n = 0; n < 4; n++) begin
      offset[n] = 6'd8 + {{3{weight_lambda[2]}}, weight_lambda} - {2'b00, weight_codes[n]};
      term_on[n] = (weight_codes[n] != CODE_UNCOUPLED) && !offset[n][5];
      code_next[n] = term_on[n] ? offset[n][3:0] : 4'hf;
      if (term_on[n]) begin
        denominator_next = denominator_next + (TERM_BITS'(1) << offset[n][3:0]);
      end
    end
  end

  // term codes: the shift of each neighbour's depth, 15 for no term
  logic [3:0][3:0]      term_code;
  logic [TERM_BITS-1:0] denominator;
  logic                 weight_write;

  always_ff @(posedge clk) begin
    term_code <= code_next;
    denominator <= denominator_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_write <= 1'b0;
    end else begin
      weight_write <= weight_valid_operand && (weight_conf != '0 || term_on != '0);
    end
  end

  // reciprocal
  logic [3:0]                 exponent;
  logic [RECIPROCAL_BITS-1:0] reciprocal;

  dup_lane_reciprocal u_reciprocal (
    .clk        (clk),
    .denominator(denominator),
    .exponent   (exponent),
    .reciprocal (reciprocal)
  );

  // weight alignment
  logic [3:0][3:0]        code_delay [CODE_DELAY];
  logic [WRITE_DELAY-1:0] write_delay;
  logic [3:0]             exponent_delay [EXPONENT_DELAY];

  always_ff @(posedge clk) begin
    code_delay[0] <= term_code;
    for (int s = 1; s < CODE_DELAY; s++) begin
      code_delay[s] <= code_delay[s-1];
    end
    exponent_delay[0] <= exponent;
    for (int s = 1; s < EXPONENT_DELAY; s++) begin
      exponent_delay[s] <= exponent_delay[s-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_delay <= '0;
    end else begin
      write_delay <= {write_delay[WRITE_DELAY-2:0], weight_write};
    end
  end

  // depth valid pipeline
  logic [LANE_DEPTH_STAGES-1:1] depth_valid_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_valid_pipe <= '0;
    end else begin
      depth_valid_pipe <= {depth_valid_pipe[LANE_DEPTH_STAGES-2:1], depth_valid};
    end
  end

  // depth operands
  logic [3:0][DEPTH_BITS-1:0] operand_neighbours;
  logic [CONF_DEPTH_BITS-1:0] operand_conf_depth;

  always_ff @(posedge clk) begin
    operand_neighbours <= neighbours;
    operand_conf_depth <= conf_depth;
  end

  // shifted terms and c z in carry-save form
  logic [3:0][SUM_WIDTH-1:0] term;
  logic [SUM_WIDTH-1:0]      first_sum;
  logic [SUM_WIDTH-1:0]      first_carry;
  logic [SUM_WIDTH-1:0]      second_sum;
  logic [SUM_WIDTH-1:0]      second_carry;
  logic [SUM_WIDTH-1:0]      third_sum;
  logic [SUM_WIDTH-1:0]      third_carry;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (code_delay[CODE_DELAY-1][n] <= 4'd11) begin
        term[n] = SUM_WIDTH'(operand_neighbours[n]) << code_delay[CODE_DELAY-1][n];
      end else begin
        term[n] = '0;
      end
    end
  end

  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ term[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3])) << 1;
  assign third_sum = second_sum ^ second_carry ^ SUM_WIDTH'(operand_conf_depth);
  assign third_carry = ((second_sum & second_carry) | (second_sum & SUM_WIDTH'(operand_conf_depth))
                        | (second_carry & SUM_WIDTH'(operand_conf_depth))) << 1;

  logic [SUM_WIDTH-1:0] term_sum;
  logic [SUM_WIDTH-1:0] term_carry;

  always_ff @(posedge clk) begin
    term_sum <= third_sum;
    term_carry <= third_carry;
  end

  // numerator
  logic [NUMERATOR_BITS-1:0] numerator;

  always_ff @(posedge clk) begin
    numerator <= term_sum + term_carry;
  end

  // N r in two cycles of ten r bits each, keeping bits 49:19
  logic [NUMERATOR_BITS+9:0] low_full;
  logic [NUMERATOR_BITS-1:0] product_low;
  logic [NUMERATOR_BITS-1:0] numerator_high;
  logic [9:0]                reciprocal_high;

  assign low_full = numerator * reciprocal[9:0];

  always_ff @(posedge clk) begin
    product_low <= low_full[NUMERATOR_BITS+9:10];
    numerator_high <= numerator;
    reciprocal_high <= reciprocal[19:10];
  end

  logic [NUMERATOR_BITS+9:0] high_full;
  logic [30:0]               product;

  assign high_full = numerator_high * reciprocal_high + (NUMERATOR_BITS+10)'(product_low);

  always_ff @(posedge clk) begin
    product <= high_full[NUMERATOR_BITS+9:9];
  end

  // exponent shift
  logic [30:0] shifted;
  logic [16:0] scaled;
  logic        overflow;

  assign shifted = product >> exponent_delay[EXPONENT_DELAY-1];

  always_ff @(posedge clk) begin
    scaled <= shifted[16:0];
    overflow <= shifted[30:17] != '0;
  end

  // N and D beside the quotient
  logic [TERM_BITS-1:0]        denominator_delay [DENOMINATOR_DELAY];
  logic [REMAINDER_BITS-2:0]   numerator_delay [NUMERATOR_DELAY];

  always_ff @(posedge clk) begin
    denominator_delay[0] <= denominator;
    for (int s = 1; s < DENOMINATOR_DELAY; s++) begin
      denominator_delay[s] <= denominator_delay[s-1];
    end
    numerator_delay[0] <= numerator[REMAINDER_BITS-2:0];
    for (int s = 1; s < NUMERATOR_DELAY; s++) begin
      numerator_delay[s] <= numerator_delay[s-1];
    end
  end

  // Round to nearest, ties up, and saturate. The truncated quotient s lies
  // within 0.14 below and 0.03 above N / D, so the rounded quotient is s or
  // s + 1, and it is s + 1 when 2 (N - s D) - D is not negative. That value
  // lies within 1.3 D of zero, so its low 16 bits decide.
  logic [15:0]               truncated;
  logic [TERM_BITS-1:0]      stage_denominator;
  logic [REMAINDER_BITS-1:0] remainder;
  logic                      round_up;

  assign truncated = scaled[16:1];
  assign stage_denominator = denominator_delay[DENOMINATOR_DELAY-1];
  assign remainder = {numerator_delay[NUMERATOR_DELAY-1], 1'b0}
                     - {(REMAINDER_BITS-1)'(truncated * stage_denominator), 1'b0}
                     - REMAINDER_BITS'(stage_denominator);
  assign round_up = !remainder[REMAINDER_BITS-1];

  always_ff @(posedge clk) begin
    if (overflow || (round_up && truncated == '1)) begin
      result <= 16'hffff;
    end else begin
      result <= truncated + 16'(round_up);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_write <= 1'b0;
    end else begin
      result_valid <= depth_valid_pipe[LANE_DEPTH_STAGES-1];
      result_write <= depth_valid_pipe[LANE_DEPTH_STAGES-1] && write_delay[WRITE_DELAY-1];
    end
  end

endmodule

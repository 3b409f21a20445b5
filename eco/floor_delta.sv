module floor_delta (
  input  logic       beat_31,
  input  logic       beat_30,
  input  logic [1:0] read_slot,
  input  logic [3:0] queue_0,
  input  logic [3:0] queue_1,
  input  logic [3:0] queue_2,
  input  logic [3:0] queue_3,
  input  logic       step_0,
  input  logic       step_1,
  input  logic       entry_kind_0,
  input  logic       entry_pass,
  output logic       entry_kind_0_new,
  output logic       entry_pass_new,

  input  logic       running,
  input  logic       tof_empty,
  input  logic       packet_closed,
  input  logic       word_valid,
  input  logic       count_0,
  input  logic [2:0] tof_kind,
  input  logic [7:0] tof_low,
  input  logic [7:0] confidence_a,
  input  logic [7:0] confidence_b,
  input  logic [7:0] floor_value,
  input  logic       padding,
  output logic [7:0] floor_next,
  output logic       keep_next,

  // the halves of the word, each kept or cleared by its flag
  input  logic        keep_low,
  input  logic        keep_word,
  input  logic [23:0] low_q,
  input  logic [23:0] word_q,
  output logic [23:0] low_masked,
  output logic [23:0] word_masked
);

  // stream side: a register 4 beat's own entry becomes kind 7 with its data.
  // Bits 27:24 of the beat at the head of the queue have no net of their
  // own in the base, so they are selected here from the queue's bits.
  logic [3:0] register;
  logic       floor_beat;

  always_comb begin
    case (read_slot)
      2'd0: register = queue_0;
      2'd1: register = queue_1;
      2'd2: register = queue_2;
      default: register = queue_3;
    endcase
  end

  assign floor_beat = beat_31 && !beat_30 && register == 4'd4 && !step_0 && !step_1;
  assign entry_kind_0_new = entry_kind_0 || floor_beat;
  assign entry_pass_new = entry_pass || floor_beat;

  // loader side, with the loader's take condition rebuilt from its registers:
  // the loader offers the head of the buffer only while it runs
  logic take_entry;
  logic write_floor;

  assign take_entry = running && !tof_empty && !packet_closed && !padding && !(word_valid && count_0);
  assign write_floor = take_entry && tof_kind == 3'd7;
  assign floor_next = write_floor ? tof_low : floor_value;
  // The confidence has no net of its own in the base: its bits are joined
  // from the two halves of the buffer's read select. The comparison is a
  // tree of multiplexers on the equal bits, and its result goes to the two
  // keep flags alone, so that it has a whole core_clk cycle less the flags'
  // setup.
  logic [7:0] confidence_n;
  logic [7:0] below_bit;
  logic [7:0] equal_bit;
  logic [3:0] below_pair;
  logic [3:0] equal_pair;
  logic [1:0] below_nibble;
  logic       equal_nibble;
  logic       below_floor;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
    sg13g2_nor2_1 u_confidence (.A(confidence_a[bit_index]), .B(confidence_b[bit_index]), .Y(confidence_n[bit_index]));
    sg13g2_and2_1 u_below (.A(confidence_n[bit_index]), .B(floor_value[bit_index]), .X(below_bit[bit_index]));
    sg13g2_xor2_1 u_equal (.A(confidence_n[bit_index]), .B(floor_value[bit_index]), .X(equal_bit[bit_index]));
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    sg13g2_mux2_1 u_below (.A0(below_bit[2 * pair + 1]), .A1(below_bit[2 * pair]), .S(equal_bit[2 * pair + 1]),
      .X(below_pair[pair]));
    sg13g2_and2_1 u_equal (.A(equal_bit[2 * pair + 1]), .B(equal_bit[2 * pair]), .X(equal_pair[pair]));
  end

  for (genvar nibble = 0; nibble < 2; nibble++) begin : g_nibble
    sg13g2_mux2_1 u_below (.A0(below_pair[2 * nibble + 1]), .A1(below_pair[2 * nibble]), .S(equal_pair[2 * nibble + 1]),
      .X(below_nibble[nibble]));
  end

  sg13g2_and2_1 u_equal_nibble (.A(equal_pair[3]), .B(equal_pair[2]), .X(equal_nibble));
  sg13g2_mux2_1 u_below_floor (.A0(below_nibble[1]), .A1(below_nibble[0]), .S(equal_nibble), .X(below_floor));
  sg13g2_inv_1 u_keep (.A(below_floor), .Y(keep_next));

  // Each flag reaches its 24 gates through three buffers of eight loads. The
  // gates lie off the comparison's path, between registers with several
  // nanoseconds to spare.
  logic [2:0] keep_low_buffered;
  logic [2:0] keep_word_buffered;

  for (genvar branch = 0; branch < 3; branch++) begin : g_flag
    sg13g2_buf_8 u_low (.A(keep_low), .X(keep_low_buffered[branch]));
    sg13g2_buf_8 u_word (.A(keep_word), .X(keep_word_buffered[branch]));
  end

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_mask
    sg13g2_and2_1 u_low (.A(low_q[bit_index]), .B(keep_low_buffered[bit_index / 8]), .X(low_masked[bit_index]));
    sg13g2_and2_1 u_word (.A(word_q[bit_index]), .B(keep_word_buffered[bit_index / 8]), .X(word_masked[bit_index]));
  end

endmodule

module dup_tof_loader
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tof_valid,
  input  logic [2:0]  tof_kind,
  input  logic [31:0] tof_data,
  output logic        tof_pop,
  input  logic        release_packet,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [1:0]  word_bank,
  output logic [6:0]  word_offset,
  output logic [63:0] word_out,
  output logic [7:0]  packet_index,
  output logic        packet_open,
  output logic        packet_closed,
  output logic        accepting,
  output logic        idle,
  output logic        error_event,
  output logic [2:0]  tile_lambda_exp,
  output logic [5:0]  tile_sweeps_coarse,
  output logic [5:0]  tile_sweeps_middle,
  output logic [5:0]  tile_sweeps_fine
);

  // entry decode
  logic       padding;
  logic [7:0] count;
  logic       take_entry;
  logic       take_sample;
  logic       new_sample;
  logic       last_sample;
  logic       open_packet;
  logic       close_short;
  logic       write_config;
  logic       write_floor;

  // a sample that completes a word waits while the previous word is still
  // held, so the check uses only registered state.
  assign accepting = !packet_closed && !padding;
  assign take_entry = tof_valid && accepting && !(word_valid && count[0]);
  assign take_sample = take_entry && packet_open && (tof_kind == TOF_SAMPLE || tof_kind == TOF_SAMPLE_LAST || tof_kind == TOF_SAMPLE_SHORT);
  assign new_sample = take_sample || (padding && !(word_valid && count[0]));
  assign last_sample = count == 8'(SAMPLES - 1);
  assign open_packet = take_entry && !packet_open && tof_kind == TOF_HEADER;
  assign close_short = take_entry && packet_open && tof_kind == TOF_CLOSE_SHORT;
  assign write_config = take_entry && tof_kind == TOF_CONFIG;
  assign write_floor = take_entry && tof_kind == TOF_FLOOR;
  assign tof_pop = take_entry;
  assign error_event = take_entry && (tof_kind == TOF_SAMPLE_SHORT || tof_kind == TOF_CLOSE_SHORT || tof_kind == TOF_ERROR);

  // packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      padding <= 1'b0;
      packet_closed <= 1'b0;
      count <= 8'd0;
    end else if (release_packet) begin
      packet_closed <= 1'b0;
    end else if (open_packet) begin
      packet_open <= 1'b1;
      count <= 8'd0;
    end else if (close_short) begin
      padding <= 1'b1;
    end else if (new_sample) begin
      if (last_sample) begin
        packet_open <= 1'b0;
        padding <= 1'b0;
        packet_closed <= 1'b1;
        count <= 8'd0;
      end else begin
        count <= count + 8'd1;
        if (take_sample && tof_kind == TOF_SAMPLE_SHORT) begin
          padding <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_packet) begin
      packet_index <= tof_data[7:0];
    end
  end

  // sample words
  logic [23:0] sample;
  logic [23:0] low_sample;
  logic        complete_word;

  // A sample below the confidence floor is taken as a padded one. The
  // comparison is registered beside each half of the word as a keep flag, and
  // a half whose flag is clear leaves the loader as zeros.
  logic [7:0]  floor_value;
  logic        below_floor;
  logic        keep_low;
  logic        keep_word;
  logic [63:0] word_data;

  assign below_floor = tof_data[23:16] < floor_value;
  assign sample = padding ? 24'd0 : tof_data[23:0];
  assign complete_word = new_sample && count[0];

  logic        low_clk;
  logic        word_clk;

  dup_clock_gate u_low_gate (
    .clk(clk),
    .enable(new_sample && !count[0]),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  dup_clock_gate u_word_gate (
    .clk(clk),
    .enable(complete_word),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge low_clk) begin
    low_sample <= sample;
    keep_low <= !below_floor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (complete_word) begin
      word_valid <= 1'b1;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge word_clk) begin
    word_data <= {8'd0, sample, 8'd0, keep_low ? low_sample : 24'd0};
    keep_word <= !below_floor;
    word_bank <= count[2:1];
    word_offset <= 7'd105 + 7'(count[7:3]);
  end

  assign word_out = {word_data[63:56], keep_word ? word_data[55:32] : 24'd0, word_data[31:0]};

  assign idle = !padding && !word_valid;

  // configuration registers
  logic [2:0] lambda_exp;
  logic [5:0] sweeps_coarse;
  logic [5:0] sweeps_middle;
  logic [5:0] sweeps_fine;
  logic [5:0] sweeps_value;

  assign sweeps_value = tof_data[5:0] == 6'd0 ? 6'd1 : tof_data[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda_exp <= LAMBDA_EXP_DEFAULT;
      sweeps_coarse <= SWEEPS_COARSE_DEFAULT;
      sweeps_middle <= SWEEPS_MIDDLE_DEFAULT;
      sweeps_fine <= SWEEPS_FINE_DEFAULT;
    end else if (write_config) begin
      case (tof_data[25:24])
        2'd0: lambda_exp <= tof_data[2:0];
        2'd1: sweeps_coarse <= sweeps_value;
        2'd2: sweeps_middle <= sweeps_value;
        default: sweeps_fine <= sweeps_value;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_value <= 8'd0;
    end else if (write_floor) begin
      floor_value <= tof_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (new_sample && last_sample) begin
      tile_lambda_exp <= lambda_exp;
      tile_sweeps_coarse <= sweeps_coarse;
      tile_sweeps_middle <= sweeps_middle;
      tile_sweeps_fine <= sweeps_fine;
    end
  end

endmodule

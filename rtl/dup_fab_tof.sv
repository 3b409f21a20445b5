module dup_fab_tof
  import dup_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,

  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_last,
  output logic        beat_pop,

  output logic        entry_valid,
  input  logic        entry_ready,
  output logic [34:0] entry
);

  localparam logic [1:0] BEAT_SAMPLE = 2'b00;
  localparam logic [1:0] BEAT_HEADER = 2'b01;
  localparam logic [1:0] BEAT_CONFIG = 2'b10;

  logic       open;
  logic [7:0] count;
  logic       discard;
  logic       header_seen;
  logic       long_armed;
  logic [1:0] step;

  logic [1:0] beat_kind;
  logic       at_end;
  logic       close_before;
  logic       has_main;
  logic       close_after;
  logic [2:0] main_kind;
  logic [1:0] entries;
  logic       last_step;
  logic       writes;
  logic       closes;

  // a beat gives up to three entries: the close of the open packet, its own
  // entry, and the close that its tlast makes
  assign beat_kind = beat_data[31:30];
  assign at_end = count == 8'(SAMPLES - 1);

  always_comb begin
    close_before = 1'b0;
    has_main = 1'b0;
    close_after = 1'b0;
    main_kind = TOF_ERROR;
    case (beat_kind)
      BEAT_SAMPLE: begin
        if (open) begin
          has_main = !discard;
          if (at_end) begin
            main_kind = TOF_SAMPLE_LAST;
          end else if (beat_last) begin
            main_kind = TOF_SAMPLE_SHORT;
          end else begin
            main_kind = TOF_SAMPLE;
          end
        end else begin
          has_main = !header_seen || long_armed;
        end
      end
      BEAT_HEADER: begin
        close_before = open && !discard;
        has_main = 1'b1;
        main_kind = TOF_HEADER;
        close_after = beat_last;
      end
      BEAT_CONFIG: begin
        has_main = !discard;
        if (beat_data[27:26] == 2'b00) begin
          main_kind = TOF_CONFIG;
        end else if (beat_data[27:24] == 4'd4) begin
          main_kind = TOF_FLOOR;
        end else begin
          main_kind = TOF_ERROR;
        end
        close_after = beat_last && open && !discard;
      end
      default: begin
        has_main = !discard;
        close_after = beat_last && open && !discard;
      end
    endcase
  end

  assign entries = {1'b0, close_before} + {1'b0, has_main} + {1'b0, close_after};
  assign last_step = step == entries - 2'd1;

  always_comb begin
    if (close_before && step == 2'd0) begin
      entry = {TOF_CLOSE_SHORT, 32'd0};
    end else if (step == {1'b0, close_before}) begin
      entry = {main_kind, main_kind == TOF_ERROR ? 32'd0 : beat_data};
    end else begin
      entry = {TOF_CLOSE_SHORT, 32'd0};
    end
  end

  // while the solver side is held every beat is framed and dropped
  assign entry_valid = beat_valid && entries != 2'd0 && run;
  assign writes = entry_valid && entry_ready;
  assign beat_pop = beat_valid && (entries == 2'd0 || !run || (writes && last_step));
  assign closes = beat_kind == BEAT_SAMPLE ? open && (at_end || beat_last) : beat_last && (open || beat_kind == BEAT_HEADER);

  // packet state, cleared only by the fabric reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= '0;
      discard <= 1'b0;
      header_seen <= 1'b0;
      long_armed <= 1'b0;
      step <= '0;
    end else begin
      // a beat cut by a hold restarts from its first entry
      if (!run || beat_pop) begin
        step <= '0;
      end else if (writes) begin
        step <= step + 2'd1;
      end

      if (beat_pop && beat_kind == BEAT_HEADER) begin
        header_seen <= 1'b1;
      end

      // every packet end arms the long-packet count, an empty one too
      if (beat_pop && closes) begin
        long_armed <= 1'b1;
      end else if (beat_pop && beat_kind == BEAT_HEADER) begin
        long_armed <= 1'b0;
      end else if (beat_pop && beat_kind == BEAT_SAMPLE && !open && run) begin
        long_armed <= 1'b0;
      end

      if (beat_pop) begin
        if (closes) begin
          open <= 1'b0;
          count <= '0;
        end else if (beat_kind == BEAT_HEADER) begin
          open <= 1'b1;
          count <= '0;
        end else if (open && beat_kind == BEAT_SAMPLE) begin
          count <= count + 8'd1;
        end
      end

      // the rest of a packet that a core reset cut is dropped
      if (beat_pop && closes) begin
        discard <= 1'b0;
      end else if (beat_pop && beat_kind == BEAT_HEADER) begin
        discard <= !run;
      end else if (!run && open) begin
        discard <= 1'b1;
      end
    end
  end

endmodule

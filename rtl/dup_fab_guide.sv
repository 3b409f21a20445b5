module dup_fab_guide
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

  logic        open;
  logic [11:0] count;
  logic [7:0]  index;
  logic        discard;
  logic        trailing;
  logic        trailing_counted;

  logic        in_trailing;
  logic        starts;
  logic [11:0] position;
  logic        at_end;
  logic        closes;
  logic        has_entry;
  logic [2:0]  kind;

  // classify the beat at the head of the queue
  assign in_trailing = trailing && beat_data[31:24] == index;
  assign starts = !open && !in_trailing;
  assign position = starts ? 12'd0 : count;
  assign at_end = position == 12'(GUIDE_BEATS - 1);
  assign closes = at_end || beat_last;
  assign has_entry = in_trailing ? !trailing_counted : !discard;

  always_comb begin
    if (in_trailing) begin
      kind = GUIDE_ERROR;
    end else if (at_end) begin
      kind = GUIDE_PIXEL_LAST;
    end else if (beat_last) begin
      kind = GUIDE_PIXEL_SHORT;
    end else begin
      kind = GUIDE_PIXEL;
    end
  end

  // while the solver side is held every beat is framed and dropped, so that
  // beats taken before tready fell leave with their packet
  assign entry_valid = beat_valid && has_entry && run;
  assign entry = {kind, in_trailing ? 32'd0 : beat_data};
  assign beat_pop = beat_valid && (!has_entry || !run || entry_ready);

  // packet state, cleared only by the fabric reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      count <= '0;
      index <= '0;
      discard <= 1'b0;
      trailing <= 1'b0;
      trailing_counted <= 1'b0;
    end else begin
      if (beat_pop) begin
        if (in_trailing) begin
          trailing_counted <= trailing_counted || run;
          if (beat_last) begin
            trailing <= 1'b0;
          end
        end else begin
          trailing <= 1'b0;
          if (starts) begin
            index <= beat_data[31:24];
          end
          if (closes) begin
            open <= 1'b0;
            count <= '0;
            if (at_end && !beat_last) begin
              trailing <= 1'b1;
              trailing_counted <= 1'b0;
            end
          end else begin
            open <= 1'b1;
            count <= position + 12'd1;
          end
        end
      end

      // the rest of a packet that a core reset cut is dropped
      if (beat_pop && !in_trailing && closes) begin
        discard <= 1'b0;
      end else if (!run && (open || (beat_pop && !in_trailing))) begin
        discard <= 1'b1;
      end
    end
  end

endmodule

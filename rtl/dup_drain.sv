module dup_drain
  import dup_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         drain_row_request,
  input  logic         drain_row_grant,

  input  logic         drain_group_valid,
  input  logic [255:0] drain_group_data,
  input  logic         drain_group_first,
  input  logic [31:0]  drain_status,

  output logic         out_valid,
  output logic [33:0]  out_entry,
  input  logic         out_ready,

  output logic         drain_busy
);

  localparam int CHUNK_BEATS = (FINE_WIDTH - 2 * BORDER) / 4;
  localparam int TILE_ROWS = FINE_HEIGHT - 2 * BORDER;

  logic drain_clk;
  logic active;

  // row buffer: two rows, two chunks, pixel pairs in beat order
  logic [31:0] pairs [2][2][CHUNK_BEATS];
  logic [1:0]  row_full;
  logic [1:0]  rows_held;
  logic [31:0] status [2];

  logic [1:0]  group_in_row;
  logic [4:0]  row_in_tile;
  logic        write_slot;
  logic        write_tile;

  logic [1:0]  group;
  logic [4:0]  row;
  logic        chunk;
  logic        even_columns;
  logic        row_written;
  logic [15:0] interior [CHUNK_BEATS];

  logic        read_slot;
  logic        read_chunk;
  logic [3:0]  read_pair;
  logic [4:0]  read_row;
  logic        read_tile;
  logic        status_due;
  logic        advance;
  logic        row_done;
  logic [31:0] read_word;

  assign active = rows_held != 2'd0 || out_valid || status_due;
  assign drain_busy = active;
  assign drain_row_request = rows_held < 2'd2;

  // open through reset, so that the registers below see its level also where
  // the reset is already low when simulation starts
  dup_clock_gate u_clock_gate (
    .clk(clk),
    .enable(!rst_n || active || drain_row_grant || drain_group_valid),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  // group position; the first group of a tile restarts the count
  assign group = drain_group_first ? 2'd0 : group_in_row;
  assign row = drain_group_first ? 5'd0 : row_in_tile;
  assign chunk = group[1];
  assign even_columns = row[0] == group[0];
  assign row_written = drain_group_valid && group == 2'd3;

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_in_row <= '0;
      row_in_tile <= '0;
      write_slot <= 1'b0;
      write_tile <= 1'b0;
      for (int tile = 0; tile < 2; tile++) begin
        status[tile] <= '0;
      end
    end else if (drain_group_valid) begin
      group_in_row <= group + 2'd1;
      if (drain_group_first) begin
        status[write_tile] <= drain_status;
      end
      if (group == 2'd3) begin
        write_slot <= !write_slot;
        row_in_tile <= row + 5'd1;
        if (row == 5'(TILE_ROWS - 1)) begin
          write_tile <= !write_tile;
        end
      end else begin
        row_in_tile <= row;
      end
    end
  end

  // chunk 0 holds columns 4 to 31 from group pixels 2 to 15, chunk 1 columns
  // 32 to 59 from group pixels 0 to 13
  always_comb begin
    for (int pair = 0; pair < CHUNK_BEATS; pair++) begin
      interior[pair] = chunk ? drain_group_data[16 * pair +: 16] : drain_group_data[16 * pair + 32 +: 16];
    end
  end

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int half = 0; half < 2; half++) begin
          for (int pair = 0; pair < CHUNK_BEATS; pair++) begin
            pairs[slot][half][pair] <= '0;
          end
        end
      end
    end else if (drain_group_valid) begin
      for (int pair = 0; pair < CHUNK_BEATS; pair++) begin
        if (even_columns) begin
          pairs[write_slot][chunk][pair][15:0] <= interior[pair];
        end else begin
          pairs[write_slot][chunk][pair][31:16] <= interior[pair];
        end
      end
    end
  end

  // the pair that is read; read_pair stays below CHUNK_BEATS, and an index
  // beyond the buffer reads zero rather than an unknown word
  always_comb begin
    read_word = '0;
    for (int pair = 0; pair < CHUNK_BEATS; pair++) begin
      if (read_pair == 4'(pair)) begin
        read_word = pairs[read_slot][read_chunk][pair];
      end
    end
  end

  // beats out, then the status beat after the last row of a tile
  assign advance = !out_valid || out_ready;
  assign row_done = advance && !status_due && row_full[read_slot] && read_chunk && read_pair == 4'(CHUNK_BEATS - 1);

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_entry <= '0;
      read_slot <= 1'b0;
      read_chunk <= 1'b0;
      read_pair <= '0;
      read_row <= '0;
      read_tile <= 1'b0;
      status_due <= 1'b0;
    end else if (advance) begin
      if (status_due) begin
        out_valid <= 1'b1;
        out_entry <= {1'b1, 1'b1, status[read_tile]};
        read_tile <= !read_tile;
        status_due <= 1'b0;
      end else if (row_full[read_slot]) begin
        out_valid <= 1'b1;
        out_entry <= {1'b0, row_done && read_row == 5'(TILE_ROWS - 1), read_word};
        if (read_pair == 4'(CHUNK_BEATS - 1)) begin
          read_pair <= '0;
          read_chunk <= !read_chunk;
        end else begin
          read_pair <= read_pair + 4'd1;
        end
        if (row_done) begin
          read_slot <= !read_slot;
          read_row <= read_row == 5'(TILE_ROWS - 1) ? 5'd0 : read_row + 5'd1;
          status_due <= read_row == 5'(TILE_ROWS - 1);
        end
      end else begin
        out_valid <= 1'b0;
      end
    end
  end

  // rows granted or buffered and not yet sent
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_full <= '0;
      rows_held <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (row_written && write_slot == slot[0]) begin
          row_full[slot] <= 1'b1;
        end else if (row_done && read_slot == slot[0]) begin
          row_full[slot] <= 1'b0;
        end
      end
      rows_held <= rows_held + {1'b0, drain_row_grant} - {1'b0, row_done};
    end
  end

endmodule

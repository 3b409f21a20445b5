module dup_sequencer
  import dup_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // tile hand-over
  input  logic                                 tile_valid,
  output logic                                 tile_ready,
  input  logic [31:0]                          tile_status,
  input  logic [2:0]                           tile_lambda_exp,
  input  logic [5:0]                           tile_sweeps_coarse,
  input  logic [5:0]                           tile_sweeps_middle,
  input  logic [5:0]                           tile_sweeps_fine,
  output logic [2:0]                           lambda_exp,

  // loader and drain
  input  logic                                 edge_wr_valid,
  input  logic                                 drain_row_request,
  output logic                                 drain_row_grant,
  output logic                                 drain_group_valid,
  output logic                                 drain_group_first,
  output logic [31:0]                          drain_status,

  // edge store
  input  logic                                 write_pending,
  output logic                                 solving_slot,
  output logic [EDGE_BANKS-1:0]                edge_read_enable,
  output logic [EDGE_BANKS-1:0][6:0]           edge_read_offset,
  output logic                                 edge_flush,

  // weight operands and sample load
  output logic                                 weight_load,
  output logic                                 weight_step,
  output logic [1:0]                           weight_level,
  output logic [5:0]                           weight_row,
  output logic                                 weight_colour,
  output logic                                 weight_chunk,
  output logic                                 sample_load,
  output logic [4:0]                           sample_index,

  // depth reads
  output logic [1:0]                           depth_read_enable,
  output logic [1:0][SRAM_ADDR_BITS-1:0]       depth_read_address,

  // depth window and depth operands
  output logic                                 depth_shift,
  output logic                                 depth_step,
  output logic [1:0]                           depth_level,
  output logic [5:0]                           depth_row,
  output logic                                 depth_colour,
  output logic                                 depth_chunk,

  // prolongation
  output logic                                 prolong_load,
  output logic                                 prolong_load_advance,
  output logic                                 prolong_load_parity,
  output logic                                 prolong_load_coarse,
  output logic                                 prolong_load_upper,
  output logic                                 prolong_mean,
  output logic                                 prolong_fine,
  output logic                                 prolong_row_odd,
  output logic                                 prolong_colour,
  output logic                                 prolong_chunk,
  output logic                                 prolong_write,
  output logic [SRAM_ADDR_BITS-1:0]            prolong_address,

  // lane results
  output logic                                 step_write,
  output logic [SRAM_ADDR_BITS-1:0]            step_address,
  output logic                                 lane_enable,

  output logic                                 solver_busy
);

  // pipeline stages, counted from the record that drives the edge store address
  localparam int WEIGHT_STAGE = 3;
  localparam int DEPTH_READ_STAGE = LANE_WEIGHT_LEAD;
  localparam int WINDOW_STAGE = DEPTH_READ_STAGE + 3;
  localparam int PROLONG_STAGE = WINDOW_STAGE + 1;
  localparam int PROLONG_WRITE_STAGE = PROLONG_STAGE + 1;
  localparam int RESULT_STAGE = WINDOW_STAGE + 1 + LANE_DEPTH_STAGES;

  // a read issued RAW_GAP records after a write record is sampled one cycle after the write
  localparam int RAW_GAP = RESULT_STAGE - DEPTH_READ_STAGE + 1;
  localparam int PIPE_GAP = RESULT_STAGE + 2;

  // slots of a half-sweep and the spacing of half-sweep starts. the step that writes
  // a row issues one slot (two at the fine level) after the slot that reads it, so the
  // next half-sweep, which reads the row in the same slot, starts RAW_GAP and that lag later.
  localparam int SLOTS_FINE = 2 * FINE_HEIGHT + 2;
  localparam int SLOTS_MIDDLE = MIDDLE_HEIGHT + 1;
  localparam int SLOTS_COARSE = COARSE_HEIGHT / 2 + 1;
  localparam int PERIOD_FINE = SLOTS_FINE > RAW_GAP + 2 ? SLOTS_FINE : RAW_GAP + 2;
  localparam int PERIOD_MIDDLE = SLOTS_MIDDLE > RAW_GAP + 1 ? SLOTS_MIDDLE : RAW_GAP + 1;
  localparam int PERIOD_COARSE = SLOTS_COARSE > RAW_GAP + 1 ? SLOTS_COARSE : RAW_GAP + 1;

  localparam int SAMPLE_RECORDS = SAMPLES / 8;
  localparam int PROLONG_MIDDLE_RECORDS = 2 + 4 * COARSE_HEIGHT;
  localparam int PROLONG_FINE_RECORDS = 2 + 8 * MIDDLE_HEIGHT;
  // up to eight loader writes are let through between half-sweeps. fewer held
  // the guide input off through most of the fine level, more lengthened the solve.
  localparam int FLUSH_LIMIT = 8;
  localparam int FIRST_DRAIN_ROW = BORDER;
  localparam int LAST_DRAIN_ROW = FINE_HEIGHT - BORDER - 1;

  localparam logic [2:0] KIND_GAP = 3'd0;
  localparam logic [2:0] KIND_SWEEP = 3'd1;
  localparam logic [2:0] KIND_SAMPLE = 3'd2;
  localparam logic [2:0] KIND_PROLONG = 3'd3;
  localparam logic [2:0] KIND_DRAIN = 3'd4;

  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] level;
    logic       colour;
    logic [7:0] index;
  } record_t;

  typedef struct packed {
    logic                                step;
    logic [5:0]                          row;
    logic                                chunk;
    logic [EDGE_BANKS-1:0]               edge_enable;
    logic [EDGE_BANKS-1:0][6:0]          edge_offset;
    logic [1:0]                          read_enable;
    logic [1:0][SRAM_ADDR_BITS-1:0]      read_address;
    logic [SRAM_ADDR_BITS-1:0]           write_address;
    logic                                load;
    logic                                advance;
    logic                                load_parity;
    logic                                load_upper;
    logic                                write;
    logic                                row_odd;
    logic                                write_colour;
    logic                                write_chunk;
    logic [SRAM_ADDR_BITS-1:0]           prolong_address;
    logic                                drain_first;
  } decoded_t;

  // what a record does at each stage
  function automatic decoded_t decode(record_t record);
    decoded_t   d;
    logic [7:0] slot;
    logic [7:0] y;
    logic [6:0] north;
    logic [7:0] read_row;
    logic [6:0] offset;
    logic [6:0] south_offset;
    logic [6:0] north_offset;
    logic       north_valid;
    logic       south_bank;
    logic       colour;
    logic       other;
    logic [7:0] position;
    logic [7:0] coarser_row;
    logic [7:0] phase;
    logic [6:0] finer_row;
    logic       read_colour;
    logic       read_valid;
    logic       fine_target;

    d = '0;
    slot = record.index;
    colour = record.colour;
    other = !record.colour;
    y = '0;
    offset = '0;
    south_offset = '0;
    north_offset = '0;
    north_valid = 1'b0;
    south_bank = 1'b0;

    case (record.kind)
      KIND_SWEEP: begin
        case (record.level)
          LEVEL_FINE: begin
            d.step = slot >= 8'd2;
            y = (slot >> 1) - 8'd1;
            north = y[6:0] - 7'd1;
            d.chunk = slot[0];
            if (slot < 8'(2 * FINE_HEIGHT)) begin
              d.read_enable = 2'b11;
              d.read_address[0] = {slot[6:1], slot[0], other};
            end
            offset = {y[5:0], 1'b0} + 7'(d.chunk);
            south_offset = {y[5:0], colour};
            north_offset = {north[5:0], other};
            north_valid = y != 8'd0;
            south_bank = y[0] ^ d.chunk;
            d.write_address = {y[5:0], d.chunk, colour};
          end
          LEVEL_MIDDLE: begin
            d.step = slot >= 8'd1;
            y = slot - 8'd1;
            north = y[6:0] - 7'd1;
            if (slot < 8'(MIDDLE_HEIGHT)) begin
              d.read_enable = 2'b11;
              d.read_address[0] = 8'd160 + {slot[6:0], other};
            end
            offset = 7'd80 + y[6:0];
            south_offset = 7'd80 + {y[6:1], colour};
            north_offset = 7'd80 + {north[6:1], other};
            north_valid = y != 8'd0;
            south_bank = y[0];
            d.write_address = 8'd160 + {y[6:0], colour};
          end
          default: begin
            d.step = slot >= 8'd1;
            y = slot - 8'd1;
            d.read_enable = {slot != 8'd0, slot < 8'(COARSE_HEIGHT / 2)};
            d.read_address[0] = 8'd200 + {slot[6:0], other};
            d.read_address[1] = 8'd200 + {y[6:0], other};
            offset = 7'd100 + y[6:0];
            south_offset = offset;
            north_offset = offset;
            north_valid = 1'b1;
            south_bank = colour;
            d.write_address = 8'd200 + {y[6:0], colour};
          end
        endcase
        if (record.level != LEVEL_COARSE) begin
          d.read_address[1] = d.read_address[0];
        end
        d.row = y[5:0];
        if (d.step) begin
          d.edge_enable = {south_bank || north_valid, !south_bank || north_valid, 2'b11};
          d.edge_offset[0] = offset;
          d.edge_offset[1] = offset;
          d.edge_offset[2] = south_bank ? north_offset : south_offset;
          d.edge_offset[3] = south_bank ? south_offset : north_offset;
        end
      end

      KIND_SAMPLE: begin
        d.edge_enable = '1;
        for (int b = 0; b < EDGE_BANKS; b++) begin
          d.edge_offset[b] = 7'(8'd105 + slot);
        end
      end

      KIND_PROLONG: begin
        fine_target = record.level == LEVEL_FINE;
        position = slot - 8'd2;
        coarser_row = fine_target ? position >> 3 : position >> 2;
        phase = fine_target ? {5'd0, position[2:0]} : {6'd0, position[1:0]};
        // the last coarser row is read twice, as its own lower neighbour
        if (slot < 8'd2) begin
          read_valid = 1'b1;
          read_row = 8'd0;
          read_colour = slot[0];
        end else begin
          read_valid = phase < 8'd2;
          read_row = coarser_row + 8'd1;
          read_colour = phase[0];
          if (read_row == (fine_target ? 8'(MIDDLE_HEIGHT) : 8'(COARSE_HEIGHT))) begin
            read_row = coarser_row;
          end
        end
        if (read_valid) begin
          d.load = 1'b1;
          d.load_parity = read_row[0] ^ read_colour;
          d.load_upper = read_row[0];
          if (fine_target) begin
            d.read_enable = 2'b11;
            d.read_address[0] = 8'd160 + {read_row[6:0], read_colour};
            d.read_address[1] = d.read_address[0];
          end else begin
            d.read_enable = read_row[0] ? 2'b10 : 2'b01;
            d.read_address[0] = 8'd200 + {read_row[7:1], read_colour};
            d.read_address[1] = d.read_address[0];
          end
        end
        if (slot >= 8'd2) begin
          d.advance = phase == 8'd0;
          d.write = 1'b1;
          d.row_odd = fine_target ? phase[2] : phase[1];
          d.write_colour = phase[0];
          d.write_chunk = fine_target && phase[1];
          finer_row = {coarser_row[5:0], d.row_odd};
          if (fine_target) begin
            d.prolong_address = {finer_row[5:0], d.write_chunk, d.write_colour};
          end else begin
            d.prolong_address = 8'd160 + {finer_row, d.write_colour};
          end
        end
      end

      KIND_DRAIN: begin
        d.read_enable = 2'b11;
        d.read_address[0] = slot;
        d.read_address[1] = d.read_address[0];
        d.drain_first = slot == {6'(FIRST_DRAIN_ROW), 2'd0};
      end

      default: begin
      end
    endcase
    return d;
  endfunction

  // record pipeline
  record_t record_next;
  record_t record [RESULT_STAGE + 1];
  logic    flush_next;

  for (genvar k = 0; k <= RESULT_STAGE; k++) begin : g_stage
    record_t    record_in;
    logic [2:0] kind;
    logic [10:0] body;

    if (k == 0) begin : g_first
      assign record_in = record_next;
    end else begin : g_next
      assign record_in = record[k-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        kind <= KIND_GAP;
      end else begin
        kind <= record_in.kind;
      end
    end

    always_ff @(posedge clk) begin
      body <= {record_in.level, record_in.colour, record_in.index};
    end

    assign record[k] = {kind, body};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_flush <= 1'b0;
    end else begin
      edge_flush <= flush_next;
    end
  end

  // stage outputs, decoded a cycle ahead into registers
  decoded_t edge_stage;
  decoded_t weight_stage;
  decoded_t read_stage;
  decoded_t window_stage;
  decoded_t prolong_stage;
  decoded_t prolong_write_stage;
  decoded_t result_stage;

  assign edge_stage = decode(record_next);
  assign weight_stage = decode(record[WEIGHT_STAGE - 1]);
  assign read_stage = decode(record[DEPTH_READ_STAGE - 1]);
  assign window_stage = decode(record[WINDOW_STAGE - 1]);
  assign prolong_stage = decode(record[PROLONG_STAGE - 1]);
  assign prolong_write_stage = decode(record[PROLONG_WRITE_STAGE - 1]);
  assign result_stage = decode(record[RESULT_STAGE - 1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_read_enable <= '0;
      weight_load <= 1'b0;
      weight_step <= 1'b0;
      sample_load <= 1'b0;
      depth_read_enable <= '0;
      depth_shift <= 1'b0;
      depth_step <= 1'b0;
      prolong_load <= 1'b0;
      prolong_load_advance <= 1'b0;
      drain_group_valid <= 1'b0;
      drain_group_first <= 1'b0;
      prolong_mean <= 1'b0;
      prolong_write <= 1'b0;
      step_write <= 1'b0;
    end else begin
      edge_read_enable <= edge_stage.edge_enable;
      weight_load <= record[WEIGHT_STAGE - 1].kind == KIND_SWEEP;
      weight_step <= weight_stage.step;
      sample_load <= record[WEIGHT_STAGE - 1].kind == KIND_SAMPLE;
      depth_read_enable <= read_stage.read_enable;
      depth_shift <= record[WINDOW_STAGE - 1].kind == KIND_SWEEP;
      depth_step <= window_stage.step;
      prolong_load <= window_stage.load;
      prolong_load_advance <= window_stage.advance;
      drain_group_valid <= record[WINDOW_STAGE - 1].kind == KIND_DRAIN;
      drain_group_first <= window_stage.drain_first;
      prolong_mean <= prolong_stage.write;
      prolong_write <= prolong_write_stage.write;
      step_write <= result_stage.step;
    end
  end

  always_ff @(posedge clk) begin
    edge_read_offset <= edge_stage.edge_offset;
    weight_level <= record[WEIGHT_STAGE - 1].level;
    weight_row <= weight_stage.row;
    weight_colour <= record[WEIGHT_STAGE - 1].colour;
    weight_chunk <= weight_stage.chunk;
    sample_index <= record[WEIGHT_STAGE - 1].index[4:0];
    depth_read_address <= read_stage.read_address;
    depth_level <= record[WINDOW_STAGE - 1].level;
    depth_row <= window_stage.row;
    depth_colour <= record[WINDOW_STAGE - 1].colour;
    depth_chunk <= window_stage.chunk;
    prolong_load_parity <= window_stage.load_parity;
    prolong_load_coarse <= record[WINDOW_STAGE - 1].level == LEVEL_MIDDLE;
    prolong_load_upper <= window_stage.load_upper;
    prolong_fine <= record[PROLONG_STAGE - 1].level == LEVEL_FINE;
    prolong_row_odd <= prolong_stage.row_odd;
    prolong_colour <= prolong_stage.write_colour;
    prolong_chunk <= prolong_stage.write_chunk;
    prolong_address <= prolong_write_stage.prolong_address;
    step_address <= result_stage.write_address;
  end

  // lanes run from their weight operands to their result
  logic lane_busy;

  always_comb begin
    lane_busy = 1'b0;
    for (int k = WEIGHT_STAGE; k < RESULT_STAGE; k++) begin
      lane_busy = lane_busy | (record[k].kind == KIND_SWEEP);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
    end else begin
      lane_enable <= lane_busy;
    end
  end

  // schedule of a tile
  typedef enum logic [2:0] {
    TASK_IDLE,
    TASK_SAMPLE,
    TASK_COARSE,
    TASK_TO_MIDDLE,
    TASK_MIDDLE,
    TASK_TO_FINE,
    TASK_FINE,
    TASK_FINISH
  } task_t;

  task_t      task_now;
  task_t      task_next;
  logic       running;
  logic       running_next;
  logic [7:0] index;
  logic [7:0] index_next;
  logic [6:0] half;
  logic [6:0] half_next;
  logic       in_half;
  logic       in_half_next;
  logic [6:0] period;
  logic [6:0] period_next;
  logic [4:0] gap_flushes;
  logic [4:0] gap_flushes_next;
  logic       gap_drained;
  logic       gap_drained_next;
  logic [4:0] raw_wait;
  logic [4:0] raw_wait_next;
  logic [4:0] pipe_wait;
  logic [4:0] pipe_wait_next;
  logic [4:0] busy_wait;
  logic [4:0] busy_wait_next;
  logic       handshake;

  // configuration latched with the tile
  logic [31:0] status;
  logic [6:0]  last_half_coarse;
  logic [6:0]  last_half_middle;
  logic [6:0]  last_half_fine;

  function automatic logic [6:0] last_half(logic [5:0] sweeps);
    return sweeps == 6'd0 ? 7'd1 : {sweeps - 6'd1, 1'b1};
  endfunction

  // drain reads
  logic       drain_pending;
  logic       drain_pending_next;
  logic       drain_active;
  logic       drain_active_next;
  logic [5:0] drain_row;
  logic [5:0] drain_row_next;
  logic [1:0] drain_group;
  logic [1:0] drain_group_next;
  logic [1:0] cooldown;
  logic [1:0] cooldown_next;
  logic       grant_next;
  logic       drain_start;

  assign tile_ready = task_now == TASK_IDLE && pipe_wait == '0 && !write_pending && !drain_active;
  assign handshake = tile_valid && tile_ready;
  assign drain_start = drain_pending && !drain_active && drain_row_request && cooldown == '0;

  // one record a cycle
  always_comb begin
    task_next = task_now;
    running_next = running;
    index_next = index;
    half_next = half;
    in_half_next = in_half;
    period_next = period == '0 ? '0 : period - 7'd1;
    gap_flushes_next = gap_flushes;
    gap_drained_next = gap_drained;
    drain_pending_next = drain_pending;
    drain_active_next = drain_active;
    drain_row_next = drain_row;
    drain_group_next = drain_group;
    cooldown_next = cooldown == '0 ? '0 : cooldown - 2'd1;
    grant_next = 1'b0;
    record_next = '{kind: KIND_GAP, level: 2'd0, colour: 1'b0, index: 8'd0};

    if (drain_active) begin
      record_next = '{kind: KIND_DRAIN, level: 2'd0, colour: 1'b0, index: {drain_row, drain_group}};
      drain_group_next = drain_group + 2'd1;
      if (drain_group == 2'd3) begin
        drain_active_next = 1'b0;
        grant_next = 1'b1;
        cooldown_next = 2'd2;
        drain_row_next = drain_row + 6'd1;
        if (drain_row == 6'(LAST_DRAIN_ROW)) begin
          drain_pending_next = 1'b0;
        end
      end
    end else begin
      case (task_now)
        TASK_IDLE: begin
          if (handshake) begin
            task_next = TASK_SAMPLE;
            index_next = '0;
          end
        end

        TASK_SAMPLE: begin
          record_next = '{kind: KIND_SAMPLE, level: 2'd0, colour: 1'b0, index: index};
          index_next = index + 8'd1;
          if (index == 8'(SAMPLE_RECORDS - 1)) begin
            task_next = TASK_COARSE;
            running_next = 1'b0;
          end
        end

        TASK_COARSE, TASK_MIDDLE, TASK_FINE: begin
          level_t     level;
          logic [7:0] slots;
          logic [6:0] spacing;
          logic [6:0] final_half;
          logic       start;
          start = 1'b0;
          case (task_now)
            TASK_COARSE: begin
              level = LEVEL_COARSE;
              slots = 8'(SLOTS_COARSE);
              spacing = 7'(PERIOD_COARSE);
              final_half = last_half_coarse;
            end
            TASK_MIDDLE: begin
              level = LEVEL_MIDDLE;
              slots = 8'(SLOTS_MIDDLE);
              spacing = 7'(PERIOD_MIDDLE);
              final_half = last_half_middle;
            end
            default: begin
              level = LEVEL_FINE;
              slots = 8'(SLOTS_FINE);
              spacing = 7'(PERIOD_FINE);
              final_half = last_half_fine;
            end
          endcase
          if (in_half) begin
            record_next = '{kind: KIND_SWEEP, level: level, colour: half[0], index: index};
            index_next = index + 8'd1;
            if (index == slots - 8'd1) begin
              in_half_next = 1'b0;
              if (half == final_half) begin
                task_next = task_t'(task_now + 3'd1);
                running_next = 1'b0;
              end
            end
          end else begin
            if (!running) begin
              start = raw_wait == '0;
            end else begin
              start = period == '0 && !(drain_start && !gap_drained)
                   && !((write_pending || edge_wr_valid) && gap_flushes < 5'(FLUSH_LIMIT));
            end
            if (start) begin
              record_next = '{kind: KIND_SWEEP, level: level, colour: running && !half[0], index: 8'd0};
              half_next = running ? half + 7'd1 : 7'd0;
              running_next = 1'b1;
              in_half_next = 1'b1;
              index_next = 8'd1;
              period_next = spacing - 7'd1;
              gap_flushes_next = '0;
              gap_drained_next = 1'b0;
            end
          end
        end

        TASK_TO_MIDDLE, TASK_TO_FINE: begin
          level_t     level;
          logic [7:0] records;
          level = task_now == TASK_TO_FINE ? LEVEL_FINE : LEVEL_MIDDLE;
          records = task_now == TASK_TO_FINE ? 8'(PROLONG_FINE_RECORDS) : 8'(PROLONG_MIDDLE_RECORDS);
          if (running) begin
            record_next = '{kind: KIND_PROLONG, level: level, colour: 1'b0, index: index};
            index_next = index + 8'd1;
            if (index == records - 8'd1) begin
              task_next = task_t'(task_now + 3'd1);
              running_next = 1'b0;
            end
          end else if (raw_wait == '0 && (task_now == TASK_TO_MIDDLE || !drain_pending)) begin
            record_next = '{kind: KIND_PROLONG, level: level, colour: 1'b0, index: 8'd0};
            index_next = 8'd1;
            running_next = 1'b1;
          end
        end

        default: begin
          if (raw_wait == '0) begin
            task_next = TASK_IDLE;
            drain_pending_next = 1'b1;
            drain_row_next = 6'(FIRST_DRAIN_ROW);
          end
        end
      endcase

      // a record with nothing else to do takes a drain row
      if (record_next.kind == KIND_GAP && !handshake && drain_start) begin
        record_next = '{kind: KIND_DRAIN, level: 2'd0, colour: 1'b0, index: {drain_row, 2'd0}};
        drain_active_next = 1'b1;
        drain_group_next = 2'd1;
        gap_drained_next = 1'b1;
      end
    end

    // the write buffer drains between half-sweeps
    flush_next = write_pending && record_next.kind != KIND_SWEEP && record_next.kind != KIND_SAMPLE;
    if (flush_next && gap_flushes != 5'(FLUSH_LIMIT)) begin
      gap_flushes_next = gap_flushes + 5'd1;
    end
  end

  // read-after-write and pipeline counters
  always_comb begin
    raw_wait_next = raw_wait == '0 ? '0 : raw_wait - 5'd1;
    pipe_wait_next = pipe_wait == '0 ? '0 : pipe_wait - 5'd1;
    busy_wait_next = busy_wait == '0 ? '0 : busy_wait - 5'd1;
    if (record_next.kind == KIND_SWEEP || record_next.kind == KIND_SAMPLE || record_next.kind == KIND_PROLONG) begin
      raw_wait_next = 5'(RAW_GAP - 1);
      pipe_wait_next = 5'(PIPE_GAP - 1);
    end
    if (record_next.kind != KIND_GAP || flush_next) begin
      busy_wait_next = 5'(PIPE_GAP - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      task_now <= TASK_IDLE;
      running <= 1'b0;
      index <= '0;
      half <= '0;
      in_half <= 1'b0;
      period <= '0;
      gap_flushes <= '0;
      gap_drained <= 1'b0;
      raw_wait <= '0;
      pipe_wait <= '0;
      busy_wait <= '0;
      drain_pending <= 1'b0;
      drain_active <= 1'b0;
      drain_row <= '0;
      drain_group <= '0;
      cooldown <= '0;
      drain_row_grant <= 1'b0;
      solving_slot <= 1'b0;
      lambda_exp <= LAMBDA_EXP_DEFAULT;
      last_half_coarse <= '0;
      last_half_middle <= '0;
      last_half_fine <= '0;
    end else begin
      task_now <= task_next;
      running <= running_next;
      index <= index_next;
      half <= half_next;
      in_half <= in_half_next;
      period <= period_next;
      gap_flushes <= gap_flushes_next;
      gap_drained <= gap_drained_next;
      raw_wait <= raw_wait_next;
      pipe_wait <= pipe_wait_next;
      busy_wait <= busy_wait_next;
      drain_pending <= drain_pending_next;
      drain_active <= drain_active_next;
      drain_row <= drain_row_next;
      drain_group <= drain_group_next;
      cooldown <= cooldown_next;
      drain_row_grant <= grant_next;
      if (handshake) begin
        solving_slot <= !solving_slot;
        lambda_exp <= tile_lambda_exp;
        last_half_coarse <= last_half(tile_sweeps_coarse);
        last_half_middle <= last_half(tile_sweeps_middle);
        last_half_fine <= last_half(tile_sweeps_fine);
      end
    end
  end

  // status words of the solving and the draining tile
  always_ff @(posedge clk) begin
    if (handshake) begin
      status <= tile_status;
    end
    if (task_now == TASK_FINISH && task_next == TASK_IDLE) begin
      drain_status <= status;
    end
  end

  assign solver_busy = task_now != TASK_IDLE || drain_pending || drain_active || busy_wait != '0
                    || write_pending || tile_valid;

endmodule

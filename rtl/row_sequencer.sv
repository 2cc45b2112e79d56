// Row and slot sequencer

module row_sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // active frame registers
  input  logic [8:0]   frame_width,
  input  logic [11:0]  frame_height,
  input  logic         control_enable,
  input  logic         commit_pending,
  output logic         commit_apply,

  // quad queue in stream_frontend
  input  logic         quad_valid,
  input  logic [47:0]  quad,
  input  logic         start_offered,
  output logic         start_admit,
  output logic         quad_take,
  output logic         take_first,
  output logic         take_last,

  // output reservations and frame end
  input  logic         output_room,
  output logic         output_reserve,
  input  logic         frame_done,

  // weight bank handover
  output logic         swap_request,
  input  logic         active_valid,
  output logic         parameter_copy_request,
  input  logic         parameter_copy_done,

  // slot timing
  output logic         frame_start,
  output logic         frame_active,
  output logic         slot_run,
  output logic [3:0]   slot_cycle,
  output logic [12:0]  slot_row,
  output logic [8:0]   slot_col,

  // raw row memories, three macros at one address
  output logic         raw_enable,
  output logic         raw_write_enable,
  output logic [7:0]   raw_address,
  output logic [191:0] raw_write_data,
  input  logic [191:0] raw_read_data,

  // raw column
  output logic         raw_column_valid,
  output logic [239:0] raw_column,

  // apply stage of the current slot
  output logic         apply_start,
  output logic         apply_shift,
  output logic         apply_left,
  output logic         apply_right,
  output logic         apply_top,
  output logic         apply_bottom,
  output logic [1:0]   apply_column_phase,
  output logic [1:0]   apply_row_phase
);

  typedef enum logic [3:0] {
    IDLE,
    SWAP,
    COMMIT,
    CHECK,
    COPY,
    COPY_WAIT,
    START,
    RUN,
    WAIT,
    FINISH
  } state_t;

  typedef struct packed {
    logic [12:0] row;
    logic [8:0]  column;
    logic [9:0]  lag;
    logic [11:0] apply_row;
    logic [8:0]  apply_column;
    logic [1:0]  column_phase;
    logic [1:0]  row_phase;
  } position_t;

  typedef struct packed {
    logic input_row;
    logic column_read;
    logic output_quad;
    logic last;
    logic row_end;
    logic left;
    logic right;
    logic top;
    logic bottom;
  } flags_t;

  state_t      state_q;
  logic [3:0]  cycle_q;
  logic        continue_q;
  logic        first_slot_q;
  logic        done_seen_q;
  logic [8:0]  width_last_q;
  logic [11:0] height_last_q;
  position_t   position_q;
  position_t   next_position_q;
  position_t   advanced;
  flags_t      flags_q;
  flags_t      next_flags_q;
  flags_t      next_flags;
  logic        slot_start;
  logic        slot_end;
  logic        next_ready;
  logic        pending_ready;

  // Step one slot in raster order. The apply position stays at the
  // origin until the lag has run out.
  function automatic position_t advance(position_t current, logic [8:0] width_last);
    position_t result;
    logic      column_last;
    logic      apply_active;
    logic      apply_column_last;

    column_last = current.column == width_last;
    apply_active = current.lag == '0;
    apply_column_last = current.apply_column == width_last;

    result.column = column_last ? 9'd0 : current.column + 9'd1;
    result.row = current.row + 13'(column_last);
    result.lag = apply_active ? 10'd0 : current.lag - 10'd1;

    if (!apply_active) begin
      result.apply_column = '0;
      result.apply_row = '0;
      result.column_phase = 2'd0;
      result.row_phase = 2'd0;
    end else if (apply_column_last) begin
      result.apply_column = '0;
      result.apply_row = current.apply_row + 12'd1;
      result.column_phase = 2'd0;
      result.row_phase = (current.row_phase == 2'd0) ? 2'd2 : current.row_phase - 2'd1;
    end else begin
      result.apply_column = current.apply_column + 9'd1;
      result.apply_row = current.apply_row;
      result.column_phase = (current.column_phase == 2'd0) ? 2'd2 : current.column_phase - 2'd1;
      result.row_phase = current.row_phase;
    end
    return result;
  endfunction

  // Classify a slot by its position
  function automatic flags_t classify(position_t current, logic [8:0] width_last, logic [11:0] height_last);
    flags_t result;
    logic [12:0] height_end;

    height_end = {1'b0, height_last} + 13'd3;
    result.input_row = current.row <= {1'b0, height_last};
    result.column_read = (current.row < height_end) | ((current.row == height_end) & (current.column < 9'd2));
    result.output_quad = current.lag == '0;
    result.last = result.output_quad & (current.apply_row == height_last) & (current.apply_column == width_last);
    result.row_end = current.column == width_last;
    result.left = current.apply_column < 9'd2;
    result.right = {1'b0, current.apply_column} + 10'd2 > {1'b0, width_last};
    result.top = current.apply_row < 12'd2;
    result.bottom = {1'b0, current.apply_row} + 13'd2 > {1'b0, height_last};
    return result;
  endfunction

  // Look two stages ahead. Positions change only at a slot end or a frame
  // start, at least eleven cycles before either register is read.
  assign advanced = advance(position_q, width_last_q);
  assign next_flags = classify(next_position_q, width_last_q, height_last_q);

  always_ff @(posedge clk) begin
    next_position_q <= advanced;
    next_flags_q <= next_flags;
  end

  // Check what the next slot needs
  assign next_ready = (~next_flags_q.input_row | quad_valid) & (~next_flags_q.output_quad | output_room);
  assign pending_ready = (~flags_q.input_row | quad_valid) & (~flags_q.output_quad | output_room);

  assign slot_end = (state_q == RUN) & (cycle_q == 4'd15);

  // Frame start sequence and slot control
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
      cycle_q <= 4'd0;
      continue_q <= 1'b0;
      first_slot_q <= 1'b0;
      done_seen_q <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      if (frame_done) begin
        done_seen_q <= 1'b1;
      end

      case (state_q)
        IDLE: begin
          if (control_enable & start_offered) begin
            state_q <= SWAP;
          end
        end
        SWAP: begin
          state_q <= COMMIT;
        end
        COMMIT: begin
          state_q <= CHECK;
        end
        CHECK: begin
          if (active_valid) begin
            state_q <= COPY;
          end else begin
            state_q <= IDLE;
          end
        end
        COPY: begin
          state_q <= COPY_WAIT;
        end
        COPY_WAIT: begin
          if (parameter_copy_done) begin
            state_q <= START;
          end
        end
        START: begin
          state_q <= WAIT;
          cycle_q <= 4'd0;
          first_slot_q <= 1'b1;
          done_seen_q <= 1'b0;
          frame_active <= 1'b1;
        end
        RUN: begin
          cycle_q <= cycle_q + 4'd1;
          if (cycle_q == 4'd11) begin
            continue_q <= ~flags_q.last & next_ready;
          end
          if (cycle_q == 4'd15) begin
            first_slot_q <= 1'b0;
            if (continue_q) begin
              state_q <= RUN;
            end else if (flags_q.last) begin
              state_q <= FINISH;
            end else begin
              state_q <= WAIT;
            end
          end
        end
        WAIT: begin
          if (pending_ready) begin
            state_q <= RUN;
          end
        end
        FINISH: begin
          if (done_seen_q) begin
            state_q <= IDLE;
            frame_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // Reserve an output place when a merging slot is committed
  assign output_reserve = ((state_q == RUN) & (cycle_q == 4'd11) & ~flags_q.last & next_ready & next_flags_q.output_quad)
                        | ((state_q == WAIT) & pending_ready & flags_q.output_quad);

  // Handover pulses
  assign swap_request = state_q == SWAP;
  assign commit_apply = (state_q == COMMIT) & commit_pending;
  assign parameter_copy_request = state_q == COPY;
  assign start_admit = state_q == COPY;
  assign frame_start = state_q == START;

  // Slot outputs
  assign slot_run = state_q == RUN;
  assign slot_cycle = cycle_q;
  assign slot_start = slot_run & (cycle_q == 4'd0);
  assign slot_row = position_q.row;
  assign slot_col = position_q.column;

  // Frame size
  always_ff @(posedge clk) begin
    if (state_q == START) begin
      width_last_q <= frame_width - 9'd1;
      height_last_q <= frame_height - 12'd1;
    end
  end

  // Positions and flags of the current slot
  always_ff @(posedge clk) begin
    if (reset) begin
      position_q <= '0;
      flags_q <= '0;
    end else if (state_q == START) begin
      position_q <= {13'd0, 9'd0, {frame_width, 1'b0} + 10'd8, 12'd0, 9'd0, 2'd0, 2'd0};
      flags_q <= 9'b110001111;
    end else if (slot_end) begin
      position_q <= next_position_q;
      flags_q <= next_flags_q;
    end
  end

  // Column read, shift and write back
  logic         command_enable_q;
  logic         command_write_q;
  logic [7:0]   command_address_q;
  logic         column_load;
  logic         column_clk;
  logic [239:0] column_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_enable_q <= 1'b0;
      command_write_q <= 1'b0;
      raw_column_valid <= 1'b0;
    end else begin
      command_enable_q <= slot_run & flags_q.column_read & ((cycle_q == 4'd0) | (cycle_q == 4'd2));
      command_write_q <= slot_run & flags_q.column_read & (cycle_q == 4'd2);
      raw_column_valid <= column_load;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      command_address_q <= position_q.column[7:0];
    end
  end

  assign raw_enable = command_enable_q;
  assign raw_write_enable = command_write_q;
  assign raw_address = command_address_q;

  // Read data is valid only in cycle 2, right after the read edge
  assign column_load = slot_run & flags_q.column_read & (cycle_q == 4'd2);

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (column_load),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_q <= {raw_read_data, flags_q.input_row ? quad : 48'd0};
  end

  assign raw_write_data = column_q[191:0];
  assign raw_column = column_q;

  // Take the quad of an input slot
  assign quad_take = column_load & flags_q.input_row;
  assign take_first = first_slot_q;
  assign take_last = flags_q.row_end;

  // Apply stage
  assign apply_start = slot_start & flags_q.output_quad;
  assign apply_shift = slot_end;
  assign apply_left = flags_q.left;
  assign apply_right = flags_q.right;
  assign apply_top = flags_q.top;
  assign apply_bottom = flags_q.bottom;
  assign apply_column_phase = position_q.column_phase;
  assign apply_row_phase = position_q.row_phase;

endmodule

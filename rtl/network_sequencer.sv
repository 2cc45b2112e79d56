// Network slot schedule

module network_sequencer (
  input  logic        clk,
  input  logic        reset,

  // slot timing and frame size
  input  logic        slot_run,
  input  logic [3:0]  slot_cycle,
  input  logic        frame_start,
  input  logic [12:0] slot_row,
  input  logic [8:0]  slot_col,
  input  logic [8:0]  frame_width,
  input  logic [11:0] frame_height,

  // lane array
  output logic [3:0]  group_busy,
  output logic [7:0]  activation_source,
  output logic [3:0]  accumulate_enable,
  output logic [3:0]  accumulate_first,

  // windows
  output logic [8:0]  raw_select,
  output logic [35:0] feature_select,
  output logic        window_update,
  output logic [7:0]  feature_column,
  output logic        feature_write_back,

  // requantizer and taps
  output logic [3:0]  reduce_valid,
  output logic [3:0]  reduce_step,
  output logic        taps_load
);

  localparam int GROUPS = 4;
  localparam int STAGES = 6;

  localparam logic [1:0] SOURCE_RAW = 2'd0;
  localparam logic [1:0] SOURCE_FEATURE = 2'd1;
  localparam logic [1:0] SOURCE_LAYER2 = 2'd2;

  typedef struct packed {
    logic signed [13:0] row;
    logic [7:0]         column;
  } position_t;

  typedef struct packed {
    logic in_frame;
    logic up;
    logic down;
    logic left;
    logic right;
  } flags_t;

  // Centre one row up and one column left, wrapping across rows
  function automatic position_t step_back(position_t position, logic [8:0] width);
    position_t result;
    if (position.column == 8'd0) begin
      result.row = position.row - 14'sd2;
      result.column = 8'(width - 9'd1);
    end else begin
      result.row = position.row - 14'sd1;
      result.column = position.column - 8'd1;
    end
    return result;
  endfunction

  // Which neighbours of a centre lie inside the frame
  function automatic flags_t edge_flags(position_t position, logic [8:0] width, logic [11:0] height);
    flags_t result;
    logic signed [13:0] last_row;
    last_row = 14'($signed({2'b00, height})) - 14'sd1;
    result.in_frame = (position.row >= 14'sd0) & (position.row <= last_row);
    result.up = position.row >= 14'sd1;
    result.down = position.row < last_row;
    result.left = position.column != 8'd0;
    result.right = ({1'b0, position.column} + 9'd1) < width;
    return result;
  endfunction

  // Window position of tap k with the edge rule applied, one-hot over
  // 3 * column + row (column 0 oldest, row 0 newest)
  function automatic logic [8:0] window_position(logic [3:0] tap, flags_t flags);
    logic [1:0] column;
    logic [1:0] row;
    logic [8:0] result;
    column = 2'(tap % 3);
    row = 2'd2 - 2'(tap / 3);
    if ((column == 2'd0) & ~flags.left) begin
      column = 2'd1;
    end
    if ((column == 2'd2) & ~flags.right) begin
      column = 2'd1;
    end
    if ((row == 2'd2) & ~flags.up) begin
      row = 2'd1;
    end
    if ((row == 2'd0) & ~flags.down) begin
      row = 2'd1;
    end
    result = 9'd1 << (3 * column + row);
    return result;
  endfunction

  logic      slot_end;
  position_t layer1_q;
  position_t feature_q;
  position_t layer1_next;
  position_t layer2_next;
  flags_t    layer1_flags_q;
  flags_t    layer2_flags_q;
  logic      feature_in_frame_q;
  logic      layer3_in_frame_q;
  logic      collect_in_frame_q;

  // Advance the centres of every layer at the end of each slot
  assign slot_end = slot_run & (slot_cycle == 4'd15);
  assign layer1_next = step_back({1'b0, slot_row, slot_col[7:0]}, frame_width);
  assign layer2_next = step_back(feature_q, frame_width);

  // Frame start puts every centre above the frame, so nothing runs until
  // the first centre enters it
  always_ff @(posedge clk) begin
    if (reset | frame_start) begin
      layer1_q <= {-14'sd3, 8'd0};
      feature_q <= {-14'sd4, 8'd0};
      layer1_flags_q <= '0;
      layer2_flags_q <= '0;
      feature_in_frame_q <= 1'b0;
      layer3_in_frame_q <= 1'b0;
      collect_in_frame_q <= 1'b0;
    end else if (slot_end) begin
      layer1_q <= layer1_next;
      feature_q <= layer1_q;
      layer1_flags_q <= edge_flags(layer1_next, frame_width, frame_height);
      layer2_flags_q <= edge_flags(layer2_next, frame_width, frame_height);
      feature_in_frame_q <= layer1_flags_q.in_frame;
      layer3_in_frame_q <= layer2_flags_q.in_frame;
      collect_in_frame_q <= layer3_in_frame_q;
    end
  end

  // Feature rows are read, shifted and written from cycle 12
  always_ff @(posedge clk) begin
    if (reset) begin
      window_update <= 1'b0;
      taps_load <= 1'b0;
    end else begin
      window_update <= slot_run & (slot_cycle == 4'd11);
      taps_load <= slot_run & (slot_cycle == 4'd14) & collect_in_frame_q;
    end
  end

  assign feature_column = feature_q.column;
  assign feature_write_back = feature_in_frame_q;

  // Issue a token per group for each slot cycle. A group runs a step only
  // when the centre of that step's layer lies inside the frame.
  logic [GROUPS-1:0] issue_valid;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      if (slot_cycle <= 4'd8) begin
        issue_valid[group] = layer1_flags_q.in_frame;
      end else if ((slot_cycle <= 4'd10) | ((slot_cycle == 4'd11) & (group == 0))) begin
        issue_valid[group] = layer2_flags_q.in_frame;
      end else if ((slot_cycle == 4'd15) & (group == 3)) begin
        issue_valid[group] = 1'b0;
      end else begin
        issue_valid[group] = layer3_in_frame_q;
      end
    end
  end

  logic [STAGES:1][GROUPS-1:0] valid_q;
  logic [STAGES:1][3:0]        step_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-1:1], issue_valid & {GROUPS{slot_run}}};
    end
  end

  always_ff @(posedge clk) begin
    step_q <= {step_q[STAGES-1:1], slot_cycle};
  end

  // Decode the lane controls one stage ahead of their use
  logic [GROUPS-1:0]   busy_q;
  logic [GROUPS-1:0]   first_q;
  logic [7:0]          source_q;
  logic [8:0]          raw_select_q;
  logic [35:0]         feature_select_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_q <= '0;
    end else begin
      busy_q <= valid_q[1] | valid_q[2] | valid_q[3] | valid_q[4];
    end
  end

  always_ff @(posedge clk) begin
    raw_select_q <= window_position(step_q[2], layer1_flags_q);
    for (int group = 0; group < GROUPS; group++) begin
      if (step_q[2] <= 4'd8) begin
        source_q[2*group +: 2] <= SOURCE_RAW;
      end else if ((step_q[2] <= 4'd10) | ((step_q[2] == 4'd11) & (group == 0))) begin
        source_q[2*group +: 2] <= SOURCE_FEATURE;
      end else begin
        source_q[2*group +: 2] <= SOURCE_LAYER2;
      end

      if ((step_q[2] == 4'd9) | (step_q[2] == 4'd10) | ((step_q[2] == 4'd11) & (group == 0))) begin
        feature_select_q[9*group +: 9] <= window_position({step_q[2][1:0] - 2'd1, 2'(group)}, layer2_flags_q);
      end else begin
        feature_select_q[9*group +: 9] <= '0;
      end

    end
  end

  // Accumulate layers 1 and 2 only. Layer 3 takes single products, so
  // groups 1 to 3 keep their layer-2 parts until group 0 has finished.
  logic [GROUPS-1:0] accumulate_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_q <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        accumulate_q[group] <= valid_q[5][group] & ((step_q[5] <= 4'd10) | ((step_q[5] == 4'd11) & (group == 0)));
      end
    end
  end

  // Mark the first product of each sum one stage early, because every
  // lane registers its own copy beside the accumulator
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      first_q[group] <= (step_q[4] == 4'd0) | (step_q[4] == 4'd9);
    end
  end

  assign group_busy = busy_q;
  assign activation_source = source_q;
  assign raw_select = raw_select_q;
  assign feature_select = feature_select_q;
  assign accumulate_enable = accumulate_q;
  assign accumulate_first = first_q;
  assign reduce_valid = valid_q[6];
  assign reduce_step = step_q[6];

endmodule

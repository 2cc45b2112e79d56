// Partial-sum reduction and requantization

module requantizer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [511:0] products,
  input  logic [767:0] accumulators,
  input  logic [3:0]   reduce_valid,
  input  logic [3:0]   reduce_step,
  input  logic         parameter_load,
  input  logic [3:0]   parameter_index,
  input  logic [255:0] parameter_word,
  input  logic         taps_load,
  output logic [63:0]  layer1_features,
  output logic [63:0]  layer2_features,
  output logic [143:0] taps
);

  localparam int GROUPS = 4;
  localparam int CHANNELS = 8;
  localparam int ENTRIES = 34;
  localparam int TAPS = 18;

  localparam logic [1:0] LAYER1 = 2'd1;
  localparam logic [1:0] LAYER2 = 2'd2;
  localparam logic [1:0] LAYER3 = 2'd3;

  logic [19:0] bias_q [ENTRIES];
  logic [7:0]  multiplier_q [ENTRIES];
  logic [4:0]  shift_q [ENTRIES];

  logic [GROUPS-1:0][CHANNELS-1:0][19:0] lane_part;
  logic [GROUPS-1:0][CHANNELS-1:0][15:0] lane_product;

  logic       layer1_mark;
  logic       layer2_mark;
  logic       layer1_dump_q;
  logic [4:0] layer2_delay_q;
  logic       layer2_dump;
  logic       dump;
  logic       first_q;
  logic       first_layer2_q;
  logic       second_q;
  logic       second_layer2_q;
  logic [3:0] tree_step_q;
  logic       merge_second_q;
  logic       merge_first_layer2_q;
  logic       merge_second_layer2_q;
  logic [3:0] merge_step_q;

  logic [GROUPS-1:0] tap_reduce;
  logic [GROUPS-1:0] pipe_load;
  logic [GROUPS-1:0] merge_valid_q;
  logic [GROUPS-1:0] pipe_valid_q;
  logic [GROUPS-1:0] product_valid_q;
  logic [GROUPS-1:0] magnitude_valid_q;
  logic [GROUPS-1:0] result_valid_q;
  logic [1:0]        result_layer [GROUPS];
  logic [4:0]        result_index [GROUPS];
  logic [GROUPS-1:0][7:0] result;

  logic [4:0]           collect_write;
  logic [TAPS-1:0][7:0] collect;
  logic                 taps_clk;
  logic [TAPS-1:0][7:0] taps_q;

  // Parameter registers, one word of four entries at a time
  for (genvar word = 0; word < 9; word++) begin : g_parameter_word
    localparam int FIRST = 4 * word;
    localparam int COUNT = (ENTRIES - FIRST < 4) ? ENTRIES - FIRST : 4;

    logic parameter_clk;

    clock_gate u_parameter_gate (
      .clk         (clk),
      .enable      (parameter_load & (parameter_index == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (parameter_clk)
    );

    for (genvar entry = 0; entry < COUNT; entry++) begin : g_entry
      logic [19:0] entry_bias_q;
      logic [7:0]  entry_multiplier_q;
      logic [4:0]  entry_shift_q;

      always_ff @(posedge parameter_clk) begin
        entry_bias_q <= parameter_word[64*entry +: 20];
        entry_multiplier_q <= parameter_word[64*entry + 32 +: 8];
        entry_shift_q <= parameter_word[64*entry + 40 +: 5];
      end

      assign bias_q[FIRST+entry] = entry_bias_q;
      assign multiplier_q[FIRST+entry] = entry_multiplier_q;
      assign shift_q[FIRST+entry] = entry_shift_q;
    end
  end

  for (genvar lane = 0; lane < GROUPS * CHANNELS; lane++) begin : g_lane_value
    assign lane_part[lane/CHANNELS][lane%CHANNELS] = accumulators[24*lane +: 20];
    assign lane_product[lane/CHANNELS][lane%CHANNELS] = products[16*lane +: 16];
  end

  // Decode the product token. Layer 3 reads the single products as they
  // leave the multipliers. The accumulators hold the layer-1 sums for one
  // cycle and the layer-2 sums until the next slot's first product lands,
  // so layer 2 is summed after the taps have passed.
  assign layer1_mark = reduce_valid[0] & (reduce_step == 4'd8);
  assign layer2_mark = reduce_valid[0] & (reduce_step == 4'd11);

  for (genvar group = 0; group < GROUPS; group++) begin : g_tap_reduce
    if (group == 0) begin : g_first
      assign tap_reduce[group] = reduce_valid[group] & (reduce_step >= 4'd12);
    end else begin : g_other
      assign tap_reduce[group] = reduce_valid[group] & (reduce_step >= 4'd11);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      layer1_dump_q <= 1'b0;
      layer2_delay_q <= '0;
      first_q <= 1'b0;
      first_layer2_q <= 1'b0;
      second_q <= 1'b0;
      second_layer2_q <= 1'b0;
      merge_second_q <= 1'b0;
      merge_first_layer2_q <= 1'b0;
      merge_second_layer2_q <= 1'b0;
    end else begin
      layer1_dump_q <= layer1_mark;
      layer2_delay_q <= {layer2_delay_q[3:0], layer2_mark};
      first_q <= dump;
      first_layer2_q <= layer2_dump;
      second_q <= first_q;
      second_layer2_q <= first_layer2_q;
      merge_second_q <= second_q;
      merge_first_layer2_q <= first_layer2_q;
      merge_second_layer2_q <= second_layer2_q;
    end
  end

  always_ff @(posedge clk) begin
    tree_step_q <= reduce_step;
    merge_step_q <= tree_step_q;
  end

  assign layer2_dump = layer2_delay_q[4];
  assign dump = layer1_dump_q | layer2_dump;

  // Requantization pipes, one per group
  for (genvar pipe = 0; pipe < GROUPS; pipe++) begin : g_pipe
    localparam int TAP_STEP11 = (pipe == 0) ? 0 : pipe - 1;
    localparam int TAP_STEP12 = 3 + pipe;
    localparam int TAP_STEP13 = 7 + pipe;
    localparam int TAP_STEP14 = 11 + pipe;
    localparam int TAP_STEP15 = (pipe == 3) ? 17 : 15 + pipe;

    logic [4:0]       tap_index;
    logic [19:0]      tap_bias;
    logic [19:0]      low_bias;
    logic [19:0]      high_bias;
    logic [21:0]      low_sum;
    logic [21:0]      low_carry;
    logic [21:0]      high_sum;
    logic [21:0]      high_carry;
    logic             tree_clk;
    logic             tree_tap_q;
    logic [21:0]      low_sum_q;
    logic [21:0]      low_carry_q;
    logic [21:0]      high_sum_q;
    logic [21:0]      high_carry_q;
    logic [21:0]      upper_sum_q;
    logic [21:0]      upper_carry_q;
    logic [3:0][21:0] merge_rows;
    logic [21:0]      merge_sum;
    logic [21:0]      merge_carry;
    logic             merge_clk;
    logic             merge_tap_q;
    logic [21:0]      merge_sum_q;
    logic [21:0]      merge_carry_q;
    logic [21:0]      total;

    logic [7:0]       entry_multiplier;
    logic [4:0]       entry_shift;
    logic [21:0]      value;
    logic [1:0]       layer;
    logic [4:0]       index;

    logic             input_clk;
    logic [21:0]      value_q;
    logic [7:0]       multiplier_in_q;
    logic [4:0]       shift_in_q;
    logic [1:0]       layer_q;
    logic [4:0]       index_q;

    logic             sign;
    logic [20:0]      ones;
    logic [9:0][30:0] product_rows;
    logic [30:0]      product_sum;
    logic [30:0]      product_carry;

    logic             product_clk;
    logic [30:0]      product_sum_q;
    logic [30:0]      product_carry_q;
    logic [4:0]       product_shift_q;
    logic             product_sign_q;
    logic [1:0]       product_layer_q;
    logic [4:0]       product_index_q;

    logic [30:0]      magnitude;
    logic             magnitude_clk;
    logic [30:0]      magnitude_q;
    logic [4:0]       magnitude_shift_q;
    logic             magnitude_sign_q;
    logic [1:0]       magnitude_layer_q;
    logic [4:0]       magnitude_index_q;
    logic [7:0]       pipe_result;
    logic             result_clk;
    logic [7:0]       result_q;
    logic             result_high_q;
    logic             result_sign_q;
    logic [1:0]       result_layer_q;
    logic [4:0]       result_index_q;

    logic [30:0]      shifted;

    // Pick the tap of this group
    always_comb begin
      case (merge_step_q)
        4'd11:   tap_index = 5'(TAP_STEP11);
        4'd12:   tap_index = 5'(TAP_STEP12);
        4'd13:   tap_index = 5'(TAP_STEP13);
        4'd14:   tap_index = 5'(TAP_STEP14);
        default: tap_index = 5'(TAP_STEP15);
      endcase
    end

    always_comb begin
      case (reduce_step)
        4'd11:   tap_bias = bias_q[16+TAP_STEP11];
        4'd12:   tap_bias = bias_q[16+TAP_STEP12];
        4'd13:   tap_bias = bias_q[16+TAP_STEP13];
        4'd14:   tap_bias = bias_q[16+TAP_STEP14];
        default: tap_bias = bias_q[16+TAP_STEP15];
      endcase
    end

    // Sum two halves of four rows. For a tap the halves hold the group's
    // eight products and are merged into one sum with the tap bias. For a
    // layer-1 or layer-2 sum each half holds the four group parts of one
    // channel, p in the low half and p + 4 in the high half, each with its
    // own bias. Values enter with the sign bit inverted, which adds 2^15 to
    // a product and 2^19 to a part, and the constant rows take that back,
    // so no row is sign-extended.
    assign low_bias = tap_reduce[pipe] ? tap_bias : (layer2_dump ? bias_q[8+pipe] : bias_q[pipe]);
    assign high_bias = tap_reduce[pipe] ? 20'd0 : (layer2_dump ? bias_q[12+pipe] : bias_q[4+pipe]);

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic [5:0][21:0] rows;
      logic [19:0]      bias;

      for (genvar row = 0; row < 4; row++) begin : g_row
        logic [15:0] product;
        logic [19:0] part;

        assign product = lane_product[pipe][4*half+row];
        assign part = lane_part[row][pipe+4*half];
        assign rows[row] = tap_reduce[pipe] ? {6'd0, ~product[15], product[14:0]} : {2'd0, ~part[19], part[18:0]};
      end

      assign bias = (half == 0) ? low_bias : high_bias;
      assign rows[4] = {{2{bias[19]}}, bias};
      assign rows[5] = tap_reduce[pipe] ? 22'h3E0000 : 22'h200000;

      if (half == 0) begin : g_low
        carry_save_tree #(
          .ROWS  (6),
          .WIDTH (22)
        ) u_tree (
          .rows  (rows),
          .sum   (low_sum),
          .carry (low_carry)
        );
      end else begin : g_high
        carry_save_tree #(
          .ROWS  (6),
          .WIDTH (22)
        ) u_tree (
          .rows  (rows),
          .sum   (high_sum),
          .carry (high_carry)
        );
      end
    end

    // Register both halves in carry-save form
    clock_gate u_tree_gate (
      .clk         (clk),
      .enable      (tap_reduce[pipe] | dump | first_q),
      .test_enable (scan_en),
      .gated_clk   (tree_clk)
    );

    // Keep the high half only for a tap and park channel p + 4 in the upper
    // pair, then move it into the low half for its own cycle. The high half
    // is zero for a channel sum, so the merge needs no mask driven by the
    // tap flag, whose buffer tree would sit in front of the adder.
    always_ff @(posedge tree_clk) begin
      low_sum_q <= first_q ? upper_sum_q : low_sum;
      low_carry_q <= first_q ? upper_carry_q : low_carry;
      high_sum_q <= tap_reduce[pipe] ? high_sum : '0;
      high_carry_q <= tap_reduce[pipe] ? high_carry : '0;
      upper_sum_q <= high_sum;
      upper_carry_q <= high_carry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        tree_tap_q <= 1'b0;
      end else begin
        tree_tap_q <= tap_reduce[pipe];
      end
    end

    // Merge both halves. Channel p leaves in the first cycle after a channel
    // sum and channel p + 4 in the second.
    assign merge_rows[0] = low_sum_q;
    assign merge_rows[1] = low_carry_q;
    assign merge_rows[2] = high_sum_q;
    assign merge_rows[3] = high_carry_q;

    carry_save_tree #(
      .ROWS  (4),
      .WIDTH (22)
    ) u_merge_tree (
      .rows  (merge_rows),
      .sum   (merge_sum),
      .carry (merge_carry)
    );

    // Register the merged rows and resolve them in the next cycle, because
    // the 4:2 and the 22-bit adder together run past the period.
    assign pipe_load[pipe] = tree_tap_q | first_q | second_q;

    clock_gate u_merge_gate (
      .clk         (clk),
      .enable      (pipe_load[pipe]),
      .test_enable (scan_en),
      .gated_clk   (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
      merge_sum_q <= merge_sum;
      merge_carry_q <= merge_carry;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        merge_tap_q <= 1'b0;
      end else begin
        merge_tap_q <= tree_tap_q;
      end
    end

    carry_select_adder #(
      .WIDTH (22)
    ) u_adder (
      .a   (merge_sum_q),
      .b   (merge_carry_q),
      .sum (total)
    );

    // Tag the pipe input with its layer and channel or tap
    assign value = total;

    always_comb begin
      if (merge_tap_q) begin
        layer = LAYER3;
        index = tap_index;
      end else if (merge_second_q) begin
        layer = merge_second_layer2_q ? LAYER2 : LAYER1;
        index = 5'(pipe + 4);
      end else begin
        layer = merge_first_layer2_q ? LAYER2 : LAYER1;
        index = 5'(pipe);
      end
    end

    // Each pipe reads only its own nine parameter entries
    always_comb begin
      if (merge_tap_q) begin
        case (merge_step_q)
          4'd11:   entry_multiplier = multiplier_q[16+TAP_STEP11];
          4'd12:   entry_multiplier = multiplier_q[16+TAP_STEP12];
          4'd13:   entry_multiplier = multiplier_q[16+TAP_STEP13];
          4'd14:   entry_multiplier = multiplier_q[16+TAP_STEP14];
          default: entry_multiplier = multiplier_q[16+TAP_STEP15];
        endcase
      end else begin
        case ({merge_second_q ? merge_second_layer2_q : merge_first_layer2_q, merge_second_q})
          2'b00:   entry_multiplier = multiplier_q[pipe];
          2'b01:   entry_multiplier = multiplier_q[pipe+4];
          2'b10:   entry_multiplier = multiplier_q[pipe+8];
          default: entry_multiplier = multiplier_q[pipe+12];
        endcase
      end
    end

    always_comb begin
      if (merge_tap_q) begin
        case (merge_step_q)
          4'd11:   entry_shift = shift_q[16+TAP_STEP11];
          4'd12:   entry_shift = shift_q[16+TAP_STEP12];
          4'd13:   entry_shift = shift_q[16+TAP_STEP13];
          4'd14:   entry_shift = shift_q[16+TAP_STEP14];
          default: entry_shift = shift_q[16+TAP_STEP15];
        endcase
      end else begin
        case ({merge_second_q ? merge_second_layer2_q : merge_first_layer2_q, merge_second_q})
          2'b00:   entry_shift = shift_q[pipe];
          2'b01:   entry_shift = shift_q[pipe+4];
          2'b10:   entry_shift = shift_q[pipe+8];
          default: entry_shift = shift_q[pipe+12];
        endcase
      end
    end

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (merge_valid_q[pipe]),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      value_q <= value;
      multiplier_in_q <= entry_multiplier;
      shift_in_q <= entry_shift;
      layer_q <= layer;
      index_q <= index;
    end

    // Form |v| * M + 2^(S-1) in carry-save form. |v| is taken as the ones'
    // complement plus one, and that one times M enters as its own row. With
    // |v| at most 2^21 and S at most 31 the sum stays below 2^31, so the
    // rows, the adder and the shift are 31 bits wide.
    assign sign = value_q[21];
    assign ones = value_q[20:0] ^ {21{sign}};

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product_row
      assign product_rows[bit_index] = 31'({10'd0, ones & {21{multiplier_in_q[bit_index]}}} << bit_index);
    end

    assign product_rows[8] = sign ? {23'd0, multiplier_in_q} : 31'd0;
    assign product_rows[9] = (shift_in_q == 5'd0) ? 31'd0 : 31'd1 << (shift_in_q - 5'd1);

    carry_save_tree #(
      .ROWS  (10),
      .WIDTH (31)
    ) u_product_tree (
      .rows  (product_rows),
      .sum   (product_sum),
      .carry (product_carry)
    );

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (pipe_valid_q[pipe]),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
      product_sum_q <= product_sum;
      product_carry_q <= product_carry;
      product_shift_q <= shift_in_q;
      product_sign_q <= sign;
      product_layer_q <= layer_q;
      product_index_q <= index_q;
    end

    // Resolve the rounded magnitude
    carry_select_adder #(
      .WIDTH (31)
    ) u_magnitude_adder (
      .a   (product_sum_q),
      .b   (product_carry_q),
      .sum (magnitude)
    );

    clock_gate u_magnitude_gate (
      .clk         (clk),
      .enable      (product_valid_q[pipe]),
      .test_enable (scan_en),
      .gated_clk   (magnitude_clk)
    );

    always_ff @(posedge magnitude_clk) begin
      magnitude_q <= magnitude;
      magnitude_shift_q <= product_shift_q;
      magnitude_sign_q <= product_sign_q;
      magnitude_layer_q <= product_layer_q;
      magnitude_index_q <= product_index_q;
    end

    // Shift and register the low byte with the sign and an overflow flag
    // The clamp and the negation follow the register, where the wires to the
    // collect and feature registers leave most of the cycle unused.
    assign shifted = magnitude_q >> magnitude_shift_q;

    clock_gate u_result_gate (
      .clk         (clk),
      .enable      (magnitude_valid_q[pipe]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= shifted[7:0];
      result_high_q <= |shifted[30:8];
      result_sign_q <= magnitude_sign_q;
      result_layer_q <= magnitude_layer_q;
      result_index_q <= magnitude_index_q;
    end

    // Restore the sign and clamp to UINT8 or INT8
    always_comb begin
      if (result_layer_q != LAYER3) begin
        if (result_sign_q) begin
          pipe_result = 8'd0;
        end else if (result_high_q) begin
          pipe_result = 8'hFF;
        end else begin
          pipe_result = result_q;
        end
      end else if (result_sign_q) begin
        if (result_high_q | (result_q[7] & |result_q[6:0])) begin
          pipe_result = 8'h80;
        end else begin
          pipe_result = ~result_q + 8'd1;
        end
      end else if (result_high_q | result_q[7]) begin
        pipe_result = 8'h7F;
      end else begin
        pipe_result = result_q;
      end
    end

    assign result[pipe] = pipe_result;
    assign result_layer[pipe] = result_layer_q;
    assign result_index[pipe] = result_index_q;
  end

  // Pipe valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= '0;
      pipe_valid_q <= '0;
      product_valid_q <= '0;
      magnitude_valid_q <= '0;
      result_valid_q <= '0;
    end else begin
      merge_valid_q <= pipe_load;
      pipe_valid_q <= merge_valid_q;
      product_valid_q <= pipe_valid_q;
      magnitude_valid_q <= product_valid_q;
      result_valid_q <= magnitude_valid_q;
    end
  end

  // Write layer-1 and layer-2 features, four channels per cycle. The four
  // pipes run in step for these layers, so pipe 0 tells which half is due.
  for (genvar half = 0; half < 2; half++) begin : g_feature_half
    logic        layer1_write;
    logic        layer2_write;
    logic        layer1_clk;
    logic        layer2_clk;
    logic [31:0] layer1_q;
    logic [31:0] layer2_q;

    assign layer1_write = result_valid_q[0] & (result_layer[0] == LAYER1) & (result_index[0][2] == 1'(half));
    assign layer2_write = result_valid_q[0] & (result_layer[0] == LAYER2) & (result_index[0][2] == 1'(half));

    clock_gate u_layer1_gate (
      .clk         (clk),
      .enable      (layer1_write),
      .test_enable (scan_en),
      .gated_clk   (layer1_clk)
    );

    clock_gate u_layer2_gate (
      .clk         (clk),
      .enable      (layer2_write),
      .test_enable (scan_en),
      .gated_clk   (layer2_clk)
    );

    always_ff @(posedge layer1_clk) begin
      layer1_q <= result;
    end

    always_ff @(posedge layer2_clk) begin
      layer2_q <= result;
    end

    assign layer1_features[32*half +: 32] = layer1_q;
    assign layer2_features[32*half +: 32] = layer2_q;
  end

  // Collect the taps of one quad, tap t from pipe (t + 1) mod 4 in step
  // 11 + (t + 1) / 4
  for (genvar step = 0; step < 5; step++) begin : g_collect
    localparam int FIRST = (step == 0) ? 0 : 4 * step - 1;
    localparam int LAST = (step == 4) ? TAPS - 1 : 4 * step + 2;

    logic collect_clk;
    logic [LAST-FIRST:0] hits;

    for (genvar tap = FIRST; tap <= LAST; tap++) begin : g_hit
      localparam int PIPE = (tap + 1) % 4;

      assign hits[tap-FIRST] = result_valid_q[PIPE] & (result_layer[PIPE] == LAYER3) & (result_index[PIPE] == 5'(tap));
    end

    assign collect_write[step] = |hits;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (collect_write[step]),
      .test_enable (scan_en),
      .gated_clk   (collect_clk)
    );

    for (genvar tap = FIRST; tap <= LAST; tap++) begin : g_tap
      logic [7:0] tap_q;

      always_ff @(posedge collect_clk) begin
        tap_q <= result[(tap+1)%4];
      end

      assign collect[tap] = tap_q;
    end
  end

  // Present the taps for the next slot
  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (taps_load),
    .test_enable (scan_en),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps_q <= collect;
  end

  assign taps = taps_q;

endmodule

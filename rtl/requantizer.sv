// Partial-sum reduction and requantization

module requantizer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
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

  logic [GROUPS-1:0][CHANNELS-1:0][23:0] lane_value;

  logic       layer1_reduce;
  logic       layer2_partial;
  logic       layer2_final;
  logic       channel_clk;
  logic [1:0] layer1_delay_q;
  logic [5:0] layer2_delay_q;
  logic       layer1_low;
  logic       layer1_high;
  logic       layer2_low;
  logic       layer2_high;
  logic       channel_load;
  logic       channel_high;

  logic [CHANNELS-1:0][23:0] channel_q;

  logic [GROUPS-1:0]        tap_reduce;
  logic [GROUPS-1:0]        pipe_load;
  logic [GROUPS-1:0]        pipe_valid_q;
  logic [GROUPS-1:0]        product_valid_q;
  logic [GROUPS-1:0]        magnitude_valid_q;
  logic [1:0]               magnitude_layer [GROUPS];
  logic [4:0]               magnitude_index [GROUPS];
  logic [GROUPS-1:0][7:0]   result;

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
    assign lane_value[lane/CHANNELS][lane%CHANNELS] = accumulators[24*lane +: 24];
  end

  // Decode the reduction token
  assign layer1_reduce = reduce_valid[0] & (reduce_step == 4'd8);
  assign layer2_partial = reduce_valid[0] & (reduce_step == 4'd10);
  assign layer2_final = reduce_valid[0] & (reduce_step == 4'd11);

  for (genvar group = 0; group < GROUPS; group++) begin : g_tap_reduce
    if (group == 0) begin : g_first
      assign tap_reduce[group] = reduce_valid[group] & (reduce_step >= 4'd12);
    end else begin : g_other
      assign tap_reduce[group] = reduce_valid[group] & (reduce_step >= 4'd11);
    end
  end

  // Channel sums over the four groups. Layer 1 adds all groups at once.
  // Groups 1 to 3 finish layer 2 one step before group 0, so their part is
  // summed first and group 0 is added in the next cycle.
  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (layer1_reduce | layer2_partial | layer2_final),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [4:0][23:0] rows;
    logic [19:0]      bias;
    logic [23:0]      sum;
    logic [23:0]      carry;
    logic [23:0]      total;

    assign bias = layer2_partial ? bias_q[8+channel] : bias_q[channel];
    assign rows[0] = (layer1_reduce | layer2_final) ? lane_value[0][channel] : 24'd0;
    assign rows[1] = (layer1_reduce | layer2_partial) ? lane_value[1][channel] : 24'd0;
    assign rows[2] = (layer1_reduce | layer2_partial) ? lane_value[2][channel] : 24'd0;
    assign rows[3] = (layer1_reduce | layer2_partial) ? lane_value[3][channel] : 24'd0;
    assign rows[4] = layer2_final ? channel_q[channel] : {{4{bias[19]}}, bias};

    carry_save_tree #(
      .ROWS  (5),
      .WIDTH (24)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    carry_select_adder #(
      .WIDTH (24)
    ) u_adder (
      .a   (sum),
      .b   (carry),
      .sum (total)
    );

    always_ff @(posedge channel_clk) begin
      channel_q[channel] <= total;
    end
  end

  // Schedule the channel sums into the four pipes, channels p and p + 4 in
  // pipe p. Layer 2 waits until the taps have left the pipe inputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      layer1_delay_q <= '0;
      layer2_delay_q <= '0;
    end else begin
      layer1_delay_q <= {layer1_delay_q[0], layer1_reduce};
      layer2_delay_q <= {layer2_delay_q[4:0], layer2_final};
    end
  end

  assign layer1_low = layer1_delay_q[0];
  assign layer1_high = layer1_delay_q[1];
  assign layer2_low = layer2_delay_q[4];
  assign layer2_high = layer2_delay_q[5];
  assign channel_load = layer1_low | layer1_high | layer2_low | layer2_high;
  assign channel_high = layer1_high | layer2_high;

  // Requantization pipes, one per group
  for (genvar pipe = 0; pipe < GROUPS; pipe++) begin : g_pipe
    localparam int TAP_STEP11 = (pipe == 0) ? 0 : pipe - 1;
    localparam int TAP_STEP12 = 3 + pipe;
    localparam int TAP_STEP13 = 7 + pipe;
    localparam int TAP_STEP14 = 11 + pipe;
    localparam int TAP_STEP15 = (pipe == 3) ? 17 : 15 + pipe;

    logic [8:0][21:0] tap_rows;
    logic [21:0]      tap_sum;
    logic [21:0]      tap_carry;
    logic [21:0]      tap_total;
    logic [4:0]       tap_index;
    logic [19:0]      tap_bias;

    logic [7:0]       entry_multiplier;
    logic [4:0]       entry_shift;
    logic [23:0]      value;
    logic [1:0]       layer;
    logic [4:0]       index;

    logic             input_clk;
    logic [23:0]      value_q;
    logic [7:0]       multiplier_in_q;
    logic [4:0]       shift_in_q;
    logic [1:0]       layer_q;
    logic [4:0]       index_q;

    logic             sign;
    logic [23:0]      ones;
    logic [9:0][31:0] product_rows;
    logic [31:0]      product_sum;
    logic [31:0]      product_carry;

    logic             product_clk;
    logic [31:0]      product_sum_q;
    logic [31:0]      product_carry_q;
    logic [4:0]       product_shift_q;
    logic             product_sign_q;
    logic [1:0]       product_layer_q;
    logic [4:0]       product_index_q;

    logic [31:0]      magnitude;
    logic             magnitude_clk;
    logic [31:0]      magnitude_q;
    logic [4:0]       magnitude_shift_q;
    logic             magnitude_sign_q;
    logic [1:0]       magnitude_layer_q;
    logic [4:0]       magnitude_index_q;
    logic [7:0]       pipe_result;

    logic [31:0]      shifted;

    // Pick the tap of this group in the current step
    always_comb begin
      case (reduce_step)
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

    // Sum the eight single products of the group and the tap bias. The sum
    // fits 21 bits, so 22-bit rows are exact.
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_tap_row
      assign tap_rows[channel] = lane_value[pipe][channel][21:0];
    end

    assign tap_rows[8] = {{2{tap_bias[19]}}, tap_bias};

    carry_save_tree #(
      .ROWS  (9),
      .WIDTH (22)
    ) u_tap_tree (
      .rows  (tap_rows),
      .sum   (tap_sum),
      .carry (tap_carry)
    );

    carry_select_adder #(
      .WIDTH (22)
    ) u_tap_adder (
      .a   (tap_sum),
      .b   (tap_carry),
      .sum (tap_total)
    );

    // Choose the pipe input and its parameter entry
    always_comb begin
      if (tap_reduce[pipe]) begin
        value = {{2{tap_total[21]}}, tap_total};
        layer = LAYER3;
        index = tap_index;
      end else begin
        value = channel_high ? channel_q[pipe+4] : channel_q[pipe];
        layer = (layer1_low | layer1_high) ? LAYER1 : LAYER2;
        index = channel_high ? 5'(pipe + 4) : 5'(pipe);
      end
    end

    // Each pipe reads only its own nine parameter entries
    always_comb begin
      if (tap_reduce[pipe]) begin
        case (reduce_step)
          4'd11:   entry_multiplier = multiplier_q[16+TAP_STEP11];
          4'd12:   entry_multiplier = multiplier_q[16+TAP_STEP12];
          4'd13:   entry_multiplier = multiplier_q[16+TAP_STEP13];
          4'd14:   entry_multiplier = multiplier_q[16+TAP_STEP14];
          default: entry_multiplier = multiplier_q[16+TAP_STEP15];
        endcase
      end else begin
        case ({layer2_low | layer2_high, channel_high})
          2'b00:   entry_multiplier = multiplier_q[pipe];
          2'b01:   entry_multiplier = multiplier_q[pipe+4];
          2'b10:   entry_multiplier = multiplier_q[pipe+8];
          default: entry_multiplier = multiplier_q[pipe+12];
        endcase
      end
    end

    always_comb begin
      if (tap_reduce[pipe]) begin
        case (reduce_step)
          4'd11:   entry_shift = shift_q[16+TAP_STEP11];
          4'd12:   entry_shift = shift_q[16+TAP_STEP12];
          4'd13:   entry_shift = shift_q[16+TAP_STEP13];
          4'd14:   entry_shift = shift_q[16+TAP_STEP14];
          default: entry_shift = shift_q[16+TAP_STEP15];
        endcase
      end else begin
        case ({layer2_low | layer2_high, channel_high})
          2'b00:   entry_shift = shift_q[pipe];
          2'b01:   entry_shift = shift_q[pipe+4];
          2'b10:   entry_shift = shift_q[pipe+8];
          default: entry_shift = shift_q[pipe+12];
        endcase
      end
    end

    assign pipe_load[pipe] = tap_reduce[pipe] | channel_load;

    clock_gate u_input_gate (
      .clk         (clk),
      .enable      (pipe_load[pipe]),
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
    // complement plus one, and that one times M enters as its own row.
    assign sign = value_q[23];
    assign ones = value_q ^ {24{sign}};

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_product_row
      assign product_rows[bit_index] = 32'({8'd0, ones & {24{multiplier_in_q[bit_index]}}} << bit_index);
    end

    assign product_rows[8] = sign ? {24'd0, multiplier_in_q} : 32'd0;
    assign product_rows[9] = (shift_in_q == 5'd0) ? 32'd0 : 32'd1 << (shift_in_q - 5'd1);

    carry_save_tree #(
      .ROWS  (10),
      .WIDTH (32)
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
      .WIDTH (32)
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

    assign magnitude_layer[pipe] = magnitude_layer_q;
    assign magnitude_index[pipe] = magnitude_index_q;

    // Shift, restore the sign and clamp to UINT8 or INT8
    assign shifted = magnitude_q >> magnitude_shift_q;

    always_comb begin
      if (magnitude_layer_q != LAYER3) begin
        if (magnitude_sign_q) begin
          pipe_result = 8'd0;
        end else if (|shifted[31:8]) begin
          pipe_result = 8'hFF;
        end else begin
          pipe_result = shifted[7:0];
        end
      end else if (magnitude_sign_q) begin
        if (|shifted[31:8] | (shifted[7] & |shifted[6:0])) begin
          pipe_result = 8'h80;
        end else begin
          pipe_result = ~shifted[7:0] + 8'd1;
        end
      end else if (|shifted[31:7]) begin
        pipe_result = 8'h7F;
      end else begin
        pipe_result = shifted[7:0];
      end
    end

    assign result[pipe] = pipe_result;
  end

  // Pipe valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_valid_q <= '0;
      product_valid_q <= '0;
      magnitude_valid_q <= '0;
    end else begin
      pipe_valid_q <= pipe_load;
      product_valid_q <= pipe_valid_q;
      magnitude_valid_q <= product_valid_q;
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

    assign layer1_write = magnitude_valid_q[0] & (magnitude_layer[0] == LAYER1) & (magnitude_index[0][2] == 1'(half));
    assign layer2_write = magnitude_valid_q[0] & (magnitude_layer[0] == LAYER2) & (magnitude_index[0][2] == 1'(half));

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

      assign hits[tap-FIRST] = magnitude_valid_q[PIPE] & (magnitude_layer[PIPE] == LAYER3) & (magnitude_index[PIPE] == 5'(tap));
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

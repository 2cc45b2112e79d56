// Exposure merge

module exposure_merge (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // estimates from kernel apply, and the centre quad held until the last of them
  input  logic        estimate_valid,
  input  logic [11:0] estimate,
  input  logic [2:0]  estimate_index,
  input  logic [47:0] centre,
  input  logic [1:0]  centre_base,

  // active gains
  input  logic [11:0] gain_long,
  input  logic [11:0] gain_medium,
  input  logic [11:0] gain_short,

  // pending tables from the register file, read data one cycle after the index
  input  logic        table_write,
  input  logic        table_select,
  input  logic [5:0]  table_index,
  input  logic [7:0]  table_wdata,
  input  logic        table_read_select,
  input  logic [5:0]  table_read_index,
  output logic [7:0]  table_read_data,
  input  logic        commit_apply,

  // quad is valid 9 cycles after the last estimate
  output logic        hdr_valid,
  output logic [79:0] hdr_quad
);

  localparam int ENTRIES = 64;
  localparam int SCALED_WIDTH = 24;
  localparam int BLEND_WIDTH = 27;

  // The largest scaled value is (4095 * 4095 + 8) >> 4 = 1,048,064, and each
  // blend is a weighted mean of two such values, so no 20-bit clamp is built.

  // A blend is formed as 128 y + w (x - y) + 64. The eight rows of w (x - y)
  // enter with their sign bits inverted, and this constant completes them
  // together with the rounding half of the shift by seven.
  localparam logic [BLEND_WIDTH-1:0] BLEND_CONSTANT = BLEND_WIDTH'(2**6 - 255 * 2**20);

  function automatic logic [1:0] modulo3(logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  function automatic logic [7:0] saturate_weight(logic [7:0] entry);
    return (entry > 8'd128) ? 8'd128 : entry;
  endfunction

  // Write the pending tables

  logic [ENTRIES-1:0][7:0] pending_a;
  logic [ENTRIES-1:0][7:0] pending_b;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pending
    logic       entry_clock_a;
    logic       entry_clock_b;
    logic [7:0] entry_a_q;
    logic [7:0] entry_b_q;

    clock_gate u_gate_a (
      .clk         (clk),
      .enable      (table_write && !table_select && table_index == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock_a)
    );

    clock_gate u_gate_b (
      .clk         (clk),
      .enable      (table_write && table_select && table_index == 6'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock_b)
    );

    always_ff @(posedge entry_clock_a) begin
      entry_a_q <= table_wdata;
    end

    always_ff @(posedge entry_clock_b) begin
      entry_b_q <= table_wdata;
    end

    assign pending_a[entry] = entry_a_q;
    assign pending_b[entry] = entry_b_q;
  end

  // Register the table read, because the register port sits at the far side of the die and takes the data one
  // cycle after it sets the index.
  logic [7:0] read_data_q;

  always_ff @(posedge clk) begin
    read_data_q <= table_read_select ? pending_b[table_read_index] : pending_a[table_read_index];
  end

  assign table_read_data = read_data_q;

  // Copy both tables at commit

  logic                    active_clock_a;
  logic                    active_clock_b;
  logic [ENTRIES-1:0][7:0] active_a;
  logic [ENTRIES-1:0][7:0] active_b;

  clock_gate u_active_gate_a (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clock_a)
  );

  clock_gate u_active_gate_b (
    .clk         (clk),
    .enable      (commit_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clock_b)
  );

  always_ff @(posedge active_clock_a) begin
    active_a <= pending_a;
  end

  always_ff @(posedge active_clock_b) begin
    active_b <= pending_b;
  end

  // Pixel pairs arrive every second cycle, so long and short share one gain
  // multiplier, and both blends share the subtractor, the blend tree and the
  // blend adder, on alternate cycles. step_q[n] marks cycle n after a pair
  // arrives.

  logic       pair_ready;
  logic [8:1] step_q;

  assign pair_ready = estimate_valid && estimate_index[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[7:1], pair_ready};
    end
  end

  // Hold the kernel A estimate until its kernel B partner arrives

  logic        partner_clock;
  logic [11:0] estimate_a_q;

  clock_gate u_partner_gate (
    .clk         (clk),
    .enable      (estimate_valid && !estimate_index[0]),
    .test_enable (scan_en),
    .gated_clk   (partner_clock)
  );

  always_ff @(posedge partner_clock) begin
    estimate_a_q <= estimate;
  end

  // Sort own value and estimates into long, medium and short

  logic [1:0]  pixel;
  logic [11:0] own_value;
  logic [1:0]  own_exposure;
  logic [2:0][11:0] value;

  assign pixel = estimate_index[2:1];
  assign own_value = centre[12*pixel +: 12];
  assign own_exposure = modulo3({1'b0, centre_base} + 3'(pixel[0]) + 3'(pixel[1]));

  // kernel A estimates exposure e+1 and kernel B exposure e+2
  always_comb begin
    case (own_exposure)
      2'd0: begin
        value[0] = own_value;
        value[1] = estimate_a_q;
        value[2] = estimate;
      end
      2'd1: begin
        value[0] = estimate;
        value[1] = own_value;
        value[2] = estimate_a_q;
      end
      default: begin
        value[0] = estimate_a_q;
        value[1] = estimate;
        value[2] = own_value;
      end
    endcase
  end

  // Register the three values and the pixel number

  logic             value_clock;
  logic [2:0][11:0] value_q;
  logic [1:0]       value_pixel_q;
  logic [3:0][1:0]  pixel_tag;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (pair_ready),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value_q <= value;
    value_pixel_q <= pixel;
  end

  assign pixel_tag[0] = value_pixel_q;

  // Carry the pixel number along with its data

  for (genvar stage = 1; stage < 4; stage++) begin : g_pixel
    logic       pixel_clock;
    logic [1:0] pixel_q;

    clock_gate u_pixel_gate (
      .clk         (clk),
      .enable      (step_q[2*stage]),
      .test_enable (scan_en),
      .gated_clk   (pixel_clock)
    );

    always_ff @(posedge pixel_clock) begin
      pixel_q <= pixel_tag[stage-1];
    end

    assign pixel_tag[stage] = pixel_q;
  end

  // Load the shared gain operands

  logic        operand_clock;
  logic [11:0] operand_value_q;
  logic [11:0] operand_gain_q;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (pair_ready || step_q[1]),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_value_q <= step_q[1] ? value_q[2] : value[0];
    operand_gain_q <= step_q[1] ? gain_short : gain_long;
  end

  // Multiply by the gains

  logic [1:0][SCALED_WIDTH-1:0] scaled_sum;
  logic [1:0][SCALED_WIDTH-1:0] scaled_carry;

  for (genvar unit = 0; unit < 2; unit++) begin : g_gain
    logic [11:0]                   unit_value;
    logic [11:0]                   unit_gain;
    logic [12:0][SCALED_WIDTH-1:0] partial;

    assign unit_value = (unit == 0) ? operand_value_q : value_q[1];
    assign unit_gain = (unit == 0) ? operand_gain_q : gain_medium;

    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_row
      assign partial[bit_index] = (unit_gain[bit_index] ? SCALED_WIDTH'(unit_value) : '0) << bit_index;
    end

    // add half of the shift by four
    assign partial[12] = SCALED_WIDTH'(8);

    carry_save_tree #(
      .ROWS  (13),
      .WIDTH (SCALED_WIDTH)
    ) u_tree (
      .rows  (partial),
      .sum   (scaled_sum[unit]),
      .carry (scaled_carry[unit])
    );
  end

  // Read each table in two halves in step 1, because the table index fans
  // out to 256 select inputs and a whole 64:1 read leaves no margin at SS.

  logic [1:0][1:0][7:0] half_entry;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_entry[0][half] = active_a[{1'(half), value_q[0][10:6]}];
    assign half_entry[1][half] = active_b[{1'(half), value_q[1][10:6]}];
  end

  // Register gain rows and table halves

  logic                         scaled_clock;
  logic                         half_clock;
  logic [1:0][SCALED_WIDTH-1:0] scaled_sum_q;
  logic [1:0][SCALED_WIDTH-1:0] scaled_carry_q;
  logic [1:0][1:0][7:0]         half_entry_q;

  clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (step_q[1] || step_q[2]),
    .test_enable (scan_en),
    .gated_clk   (scaled_clock)
  );

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (step_q[1]),
    .test_enable (scan_en),
    .gated_clk   (half_clock)
  );

  always_ff @(posedge scaled_clock) begin
    scaled_sum_q <= scaled_sum;
    scaled_carry_q <= scaled_carry;
  end

  always_ff @(posedge half_clock) begin
    half_entry_q <= half_entry;
  end

  // Pick the half and saturate in step 2, while the values are still held

  logic            weight_clock;
  logic [1:0][7:0] weight_q;

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (step_q[2]),
    .test_enable (scan_en),
    .gated_clk   (weight_clock)
  );

  always_ff @(posedge weight_clock) begin
    weight_q[0] <= saturate_weight(half_entry_q[0][value_q[0][11]]);
    weight_q[1] <= saturate_weight(half_entry_q[1][value_q[1][11]]);
  end

  // Finish the linear values

  logic [1:0][SCALED_WIDTH-1:0] scaled_total;

  for (genvar unit = 0; unit < 2; unit++) begin : g_linear
    carry_select_adder #(
      .WIDTH (SCALED_WIDTH)
    ) u_adder (
      .a   (scaled_sum_q[unit]),
      .b   (scaled_carry_q[unit]),
      .sum (scaled_total[unit])
    );
  end

  // Register long and medium in step 2, short in step 3

  logic        linear_clock;
  logic        short_clock;
  logic [19:0] linear_long_q;
  logic [19:0] linear_medium_q;
  logic [19:0] linear_short_q;
  logic [7:0]  weight_b_q;

  clock_gate u_linear_gate (
    .clk         (clk),
    .enable      (step_q[2]),
    .test_enable (scan_en),
    .gated_clk   (linear_clock)
  );

  clock_gate u_short_gate (
    .clk         (clk),
    .enable      (step_q[3]),
    .test_enable (scan_en),
    .gated_clk   (short_clock)
  );

  always_ff @(posedge linear_clock) begin
    linear_long_q <= scaled_total[0][23:4];
    linear_medium_q <= scaled_total[1][23:4];
  end

  always_ff @(posedge short_clock) begin
    linear_short_q <= scaled_total[0][23:4];
    weight_b_q <= weight_q[1];
  end

  // Hold short and its weight until the second blend in step 6

  logic        hold_clock;
  logic [19:0] short_hold_q;
  logic [7:0]  weight_b_hold_q;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (step_q[5]),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    short_hold_q <= linear_short_q;
    weight_b_hold_q <= weight_b_q;
  end

  // Form x + ~y, which is x - y - 1, for long over medium in step 3 and for
  // the first blend over short in step 6. Each has its own adder, so the
  // select of the two comes after the carries and not before them.

  logic [19:0] middle_q;
  logic [20:0] first_difference;
  logic [20:0] second_difference;
  logic        second_blend;
  logic [20:0] difference;
  logic [19:0] lower;
  logic [7:0]  blend_weight;

  carry_select_adder #(
    .WIDTH (21)
  ) u_first_difference (
    .a   ({1'b0, linear_long_q}),
    .b   (~{1'b0, linear_medium_q}),
    .sum (first_difference)
  );

  carry_select_adder #(
    .WIDTH (21)
  ) u_second_difference (
    .a   ({1'b0, middle_q}),
    .b   (~{1'b0, short_hold_q}),
    .sum (second_difference)
  );

  assign second_blend = step_q[6];
  assign difference = second_blend ? second_difference : first_difference;
  assign lower = second_blend ? short_hold_q : linear_medium_q;
  assign blend_weight = second_blend ? weight_b_hold_q : weight_q[0];

  // Register the difference

  logic        difference_clock;
  logic [20:0] difference_q;
  logic [19:0] lower_q;
  logic [7:0]  blend_weight_q;

  clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (step_q[3] || step_q[6]),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference_q <= difference;
    lower_q <= lower;
    blend_weight_q <= blend_weight;
  end

  // Form the blend rows

  logic [10:0][BLEND_WIDTH-1:0] blend_rows;
  logic [BLEND_WIDTH-1:0]      blend_sum;
  logic [BLEND_WIDTH-1:0]      blend_carry;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_blend_row
    logic [20:0] row;

    assign row = blend_weight_q[bit_index] ? difference_q : 21'd0;
    assign blend_rows[bit_index] = BLEND_WIDTH'({~row[20], row[19:0]}) << bit_index;
  end

  // add back the one missing from x + ~y, once per unit of weight
  assign blend_rows[8] = BLEND_WIDTH'(blend_weight_q);
  assign blend_rows[9] = BLEND_WIDTH'(lower_q) << 7;
  assign blend_rows[10] = BLEND_CONSTANT;

  carry_save_tree #(
    .ROWS  (11),
    .WIDTH (BLEND_WIDTH)
  ) u_blend_tree (
    .rows  (blend_rows),
    .sum   (blend_sum),
    .carry (blend_carry)
  );

  logic                   blend_clock;
  logic [BLEND_WIDTH-1:0] blend_sum_q;
  logic [BLEND_WIDTH-1:0] blend_carry_q;

  clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (step_q[4] || step_q[7]),
    .test_enable (scan_en),
    .gated_clk   (blend_clock)
  );

  always_ff @(posedge blend_clock) begin
    blend_sum_q <= blend_sum;
    blend_carry_q <= blend_carry;
  end

  // Finish the blend in steps 5 and 8

  logic [BLEND_WIDTH-1:0] blend_total;

  carry_select_adder #(
    .WIDTH (BLEND_WIDTH)
  ) u_blend_adder (
    .a   (blend_sum_q),
    .b   (blend_carry_q),
    .sum (blend_total)
  );

  // Register the blend of long and medium

  logic        middle_clock;

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (step_q[5]),
    .test_enable (scan_en),
    .gated_clk   (middle_clock)
  );

  always_ff @(posedge middle_clock) begin
    middle_q <= blend_total[26:7];
  end

  // Collect the four pixels of the quad

  logic hdr_valid_q;

  for (genvar output_pixel = 0; output_pixel < 4; output_pixel++) begin : g_output
    logic        output_clock;
    logic [19:0] hdr_pixel_q;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (step_q[8] && pixel_tag[3] == 2'(output_pixel)),
      .test_enable (scan_en),
      .gated_clk   (output_clock)
    );

    always_ff @(posedge output_clock) begin
      hdr_pixel_q <= blend_total[26:7];
    end

    assign hdr_quad[20*output_pixel +: 20] = hdr_pixel_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_valid_q <= 1'b0;
    end else begin
      hdr_valid_q <= step_q[8] && pixel_tag[3] == 2'd3;
    end
  end

  assign hdr_valid = hdr_valid_q;

endmodule

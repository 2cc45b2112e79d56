// Kernel apply

module kernel_apply (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // neighbour quads and taps, held for 16 cycles from start
  input  logic         start,
  input  logic [431:0] neighbours,
  input  logic [17:0]  neighbour_base,
  input  logic [143:0] taps,

  // estimate n of a quad is valid 5 + n cycles after start
  output logic         estimate_valid,
  output logic [11:0]  estimate,
  output logic [2:0]   estimate_index
);

  localparam int NEIGHBOURS = 9;
  localparam int WIDTH = 24;

  // Sign correction of the nine inverted tap-sign rows plus half of the
  // final shift by six. Folding both into one row keeps the tree free of
  // sign extension and the final adder free of a rounding increment (Use of
  // multiple numeration systems for architecture and design of a high
  // performance FIR filter netlist generator, sections 4.4 and 5).
  localparam logic [WIDTH-1:0] TREE_CONSTANT = WIDTH'(NEIGHBOURS * (2**7 - 2**19) + 2**5);

  function automatic logic [1:0] modulo3(logic [2:0] value);
    return (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  // Count the eight estimates

  logic       issue;
  logic [2:0] issue_index;
  logic       issue_busy_q;
  logic [2:0] issue_count_q;

  assign issue = start | issue_busy_q;
  assign issue_index = start ? 3'd0 : issue_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_busy_q <= 1'b0;
      issue_count_q <= 3'd0;
    end else if (issue) begin
      issue_busy_q <= (issue_index != 3'd7);
      issue_count_q <= issue_index + 3'd1;
    end
  end

  // Find the target exposure

  logic [1:0] pixel;
  logic [1:0] centre_exposure;
  logic [1:0] target_exposure;

  assign pixel = issue_index[2:1];

  // pixels 0 to 3 carry b, b+1, b+1 and b+2
  assign centre_exposure = modulo3({1'b0, neighbour_base[9:8]} + 3'(pixel[0]) + 3'(pixel[1]));
  assign target_exposure = modulo3({1'b0, centre_exposure} + 3'd1 + 3'(issue_index[0]));

  // Choose each neighbour's sample one cycle ahead of the select

  logic [NEIGHBOURS-1:0][2:0] choice;

  for (genvar k = 0; k < NEIGHBOURS; k++) begin : g_choice
    logic [1:0] distance;

    assign distance = modulo3({1'b0, target_exposure} + 3'd3 - {1'b0, neighbour_base[2*k +: 2]});
    assign choice[k] = {distance == 2'd2, distance == 2'd1, distance == 2'd0};
  end

  // Register the choices

  logic       choice_clock;
  logic [NEIGHBOURS-1:0][2:0] choice_q;
  logic [2:0]                 choice_index_q;
  logic                       choice_valid_q;

  clock_gate u_choice_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    choice_q <= choice;
    choice_index_q <= issue_index;
  end

  // Select samples and taps
  // The neighbours come late through the edge multiplexers of the apply
  // window, so pixels 1 and 2 are registered on start and averaged from the
  // next cycle on, when the select first reads them.

  logic                        pair_clock;
  logic [NEIGHBOURS-1:0][11:0] sample;
  logic [NEIGHBOURS-1:0][7:0]  tap;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (pair_clock)
  );

  for (genvar k = 0; k < NEIGHBOURS; k++) begin : g_select
    logic [47:0] quad;
    logic [23:0] pair_q;
    logic [12:0] pair_sum;

    assign quad = neighbours[48*k +: 48];

    always_ff @(posedge pair_clock) begin
      pair_q <= quad[35:12];
    end

    assign pair_sum = {1'b0, pair_q[11:0]} + {1'b0, pair_q[23:12]} + 13'd1;

    assign sample[k] = ({12{choice_q[k][0]}} & quad[11:0])
                     | ({12{choice_q[k][1]}} & pair_sum[12:1])
                     | ({12{choice_q[k][2]}} & quad[47:36]);

    assign tap[k] = choice_index_q[0] ? taps[72 + 8*k +: 8] : taps[8*k +: 8];
  end

  // Register samples and taps

  logic                        select_clock;
  logic [NEIGHBOURS-1:0][11:0] sample_q;
  logic [NEIGHBOURS-1:0][7:0]  tap_q;
  logic [2:0]                  select_index_q;
  logic                        select_valid_q;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (choice_valid_q),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    sample_q <= sample;
    tap_q <= tap;
    select_index_q <= choice_index_q;
  end

  // Reduce each product to two rows

  logic [NEIGHBOURS-1:0][WIDTH-1:0] product_sum;
  logic [NEIGHBOURS-1:0][WIDTH-1:0] product_carry;

  for (genvar k = 0; k < NEIGHBOURS; k++) begin : g_product
    logic [7:0][WIDTH-1:0] partial;
    logic [11:0]           sign_row;

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_row
      assign partial[bit_index] = (tap_q[k][bit_index] ? WIDTH'(sample_q[k]) : '0) << bit_index;
    end

    // the tap sign row enters inverted, and TREE_CONSTANT completes the negation
    assign sign_row = ~(tap_q[k][7] ? sample_q[k] : 12'd0);
    assign partial[7] = WIDTH'(sign_row) << 7;

    carry_save_tree #(
      .ROWS  (8),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (partial),
      .sum   (product_sum[k]),
      .carry (product_carry[k])
    );
  end

  // Register product rows

  logic                             product_clock;
  logic [NEIGHBOURS-1:0][WIDTH-1:0] product_sum_q;
  logic [NEIGHBOURS-1:0][WIDTH-1:0] product_carry_q;
  logic [2:0]                       product_index_q;
  logic                             product_valid_q;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (select_valid_q),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    product_index_q <= select_index_q;
  end

  // Sum the nine products and the constant

  logic [2*NEIGHBOURS:0][WIDTH-1:0] kernel_rows;
  logic [WIDTH-1:0]                 kernel_sum;
  logic [WIDTH-1:0]                 kernel_carry;

  for (genvar k = 0; k < NEIGHBOURS; k++) begin : g_kernel_rows
    assign kernel_rows[2*k] = product_sum_q[k];
    assign kernel_rows[2*k+1] = product_carry_q[k];
  end

  assign kernel_rows[2*NEIGHBOURS] = TREE_CONSTANT;

  carry_save_tree #(
    .ROWS  (2 * NEIGHBOURS + 1),
    .WIDTH (WIDTH)
  ) u_kernel_tree (
    .rows  (kernel_rows),
    .sum   (kernel_sum),
    .carry (kernel_carry)
  );

  // Register the two kernel rows

  logic             kernel_clock;
  logic [WIDTH-1:0] kernel_sum_q;
  logic [WIDTH-1:0] kernel_carry_q;
  logic [2:0]       kernel_index_q;
  logic             kernel_valid_q;

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (product_valid_q),
    .test_enable (scan_en),
    .gated_clk   (kernel_clock)
  );

  always_ff @(posedge kernel_clock) begin
    kernel_sum_q <= kernel_sum;
    kernel_carry_q <= kernel_carry;
    kernel_index_q <= product_index_q;
  end

  // Add, shift by six and clamp

  logic [WIDTH-1:0] total;
  logic [11:0]      clamped;

  carry_select_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .a   (kernel_sum_q),
    .b   (kernel_carry_q),
    .sum (total)
  );

  always_comb begin
    if (total[WIDTH-1]) begin
      clamped = 12'd0;
    end else if (|total[WIDTH-2:18]) begin
      clamped = 12'hFFF;
    end else begin
      clamped = total[17:6];
    end
  end

  // Register the estimate

  logic        estimate_clock;
  logic [11:0] estimate_q;
  logic [2:0]  estimate_index_q;
  logic        estimate_valid_q;

  clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (kernel_valid_q),
    .test_enable (scan_en),
    .gated_clk   (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    estimate_q <= clamped;
    estimate_index_q <= kernel_index_q;
  end

  // Pass the valid bits along

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid_q <= 1'b0;
      select_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      kernel_valid_q <= 1'b0;
      estimate_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= issue;
      select_valid_q <= choice_valid_q;
      product_valid_q <= select_valid_q;
      kernel_valid_q <= product_valid_q;
      estimate_valid_q <= kernel_valid_q;
    end
  end

  assign estimate_valid = estimate_valid_q;
  assign estimate = estimate_q;
  assign estimate_index = estimate_index_q;

endmodule

// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        pipeline_enable,
  input  logic        accumulate_enable,
  input  logic        accumulate_first,
  input  logic [7:0]  weight_in,
  input  logic [7:0]  activation_in,
  output logic [15:0] product,
  output logic [23:0] accumulator
);

  logic        pipeline_clk;
  logic        accumulator_clk;
  logic [7:0]  weight_q;
  logic [7:0]  activation_q;
  logic [8:0][15:0] partial_rows;
  logic [15:0] partial_sum;
  logic [15:0] partial_carry;
  logic [15:0] partial_sum_q;
  logic [15:0] partial_carry_q;
  logic [15:0] product_sum;
  logic [15:0] product_q;
  logic        first_q;
  logic [23:0] addend;
  logic [23:0] accumulator_sum;
  logic [23:0] accumulator_next;
  logic [23:0] accumulator_q;

  // Clock gates
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  // Operand registers
  always_ff @(posedge pipeline_clk) begin
    weight_q <= weight_in;
    activation_q <= activation_in;
  end

  // Form the partial products of an unsigned activation and a signed
  // weight. The weight sign row is inverted, and its +1 and the sign
  // extension fold into the constant row 0x8080 (Use of multiple numeration
  // systems for architecture and design of a high performance FIR filter
  // netlist generator, section 4.4), so the sum is exact modulo 2^16.
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_row
    assign partial_rows[bit_index] = 16'({8'd0, activation_q & {8{weight_q[bit_index]}}} << bit_index);
  end

  assign partial_rows[7] = 16'({8'd0, ~(activation_q & {8{weight_q[7]}})} << 7);
  assign partial_rows[8] = 16'h8080;

  carry_save_tree #(
    .ROWS  (9),
    .WIDTH (16)
  ) u_product_tree (
    .rows  (partial_rows),
    .sum   (partial_sum),
    .carry (partial_carry)
  );

  always_ff @(posedge pipeline_clk) begin
    partial_sum_q <= partial_sum;
    partial_carry_q <= partial_carry;
  end

  // Resolve the product
  carry_select_adder #(
    .WIDTH (16)
  ) u_product_adder (
    .a   (partial_sum_q),
    .b   (partial_carry_q),
    .sum (product_sum)
  );

  always_ff @(posedge pipeline_clk) begin
    product_q <= product_sum;
    first_q <= accumulate_first;
  end

  assign product = product_q;

  // Accumulate in one cycle
  // The first product of a sum is selected after the adder rather than
  // clearing the addend, so the select leaves the carry chain.
  assign addend = {{8{product_q[15]}}, product_q};

  carry_select_adder #(
    .WIDTH (24)
  ) u_accumulator_adder (
    .a   (accumulator_q),
    .b   (addend),
    .sum (accumulator_sum)
  );

  assign accumulator_next = first_q ? addend : accumulator_sum;

  always_ff @(posedge accumulator_clk) begin
    accumulator_q <= accumulator_next;
  end

  assign accumulator = accumulator_q;

endmodule

// Square-root carry-select adder

module carry_select_adder #(
  parameter int WIDTH = 24
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // Blocks of 2, 2, 3, 4, 5, ... bits from the least significant end, so that
  // each block's two sums are ready when its carry arrives (High-speed
  // parallel multiplier with square-root carry-select adder, section 2.3).
  function automatic int block_start(int block);
    int position;
    position = 0;
    for (int index = 0; index < block; index++) begin
      position += (index == 0) ? 2 : index + 1;
    end
    return position;
  endfunction

  function automatic int block_count();
    int blocks;
    blocks = 0;
    while (block_start(blocks) < WIDTH) begin
      blocks++;
    end
    return blocks;
  endfunction

  localparam int BLOCKS = block_count();

  logic [BLOCKS:0] block_carry;

  assign block_carry[0] = 1'b0;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int LOW  = block_start(block);
    localparam int HIGH = (block_start(block + 1) < WIDTH) ? block_start(block + 1) - 1 : WIDTH - 1;
    localparam int SIZE = HIGH - LOW + 1;

    if (block == 0) begin : g_ripple
      assign {block_carry[1], sum[HIGH:LOW]} = {1'b0, a[HIGH:LOW]} + {1'b0, b[HIGH:LOW]};
    end else begin : g_select
      logic [SIZE:0] sum_zero;
      logic [SIZE:0] sum_one;

      // form both outcomes, then pick one by the incoming carry
      assign sum_zero = {1'b0, a[HIGH:LOW]} + {1'b0, b[HIGH:LOW]};
      assign sum_one = {1'b0, a[HIGH:LOW]} + {1'b0, b[HIGH:LOW]} + 1'b1;
      assign sum[HIGH:LOW] = block_carry[block] ? sum_one[SIZE-1:0] : sum_zero[SIZE-1:0];
      assign block_carry[block+1] = block_carry[block] ? sum_one[SIZE] : sum_zero[SIZE];
    end
  end

endmodule

// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  // load the input rows
  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  // compress each group of three rows into a sum row and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  // take the last two rows
  if (ROWS == 1) begin : g_single
    assign sum = level_rows[LEVELS][0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = level_rows[LEVELS][0];
    assign carry = level_rows[LEVELS][1];
  end

endmodule

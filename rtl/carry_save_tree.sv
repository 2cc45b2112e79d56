// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 24
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // count the rows left after some levels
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

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] level_rows;

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      // compress each group of three rows into a sum row and a carry row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].level_rows[3*group];
        assign b = g_level[level-1].level_rows[3*group+1];
        assign c = g_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // pass the rows left over
      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign level_rows[row - GROUPS] = g_level[level-1].level_rows[row];
      end
    end
  end

  // take the last two rows
  if (ROWS == 1) begin : g_single
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = g_level[LEVELS].level_rows[1];
  end

endmodule

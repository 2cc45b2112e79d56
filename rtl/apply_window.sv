// Kernel-apply window

module apply_window (
  input  logic         clk,
  input  logic         scan_en,

  // new column (rows r-4, r-2, r) and slot position
  input  logic         shift,
  input  logic [143:0] column,
  input  logic         left,
  input  logic         right,
  input  logic         top,
  input  logic         bottom,
  input  logic [1:0]   column_phase,
  input  logic [1:0]   row_phase,
  input  logic [1:0]   zigzag_phase,

  // towards kernel_apply and exposure_merge
  output logic [431:0] neighbours,
  output logic [17:0]  neighbour_base,
  output logic [47:0]  centre,
  output logic [1:0]   centre_base
);

  localparam int DEPTH = 10;

  // history[j] is the column read j slots ago. The quad applied in this slot
  // finds its columns x+2, x and x-2 at 6, 8 and 10.
  logic [143:0] history [DEPTH + 1];

  assign history[0] = column;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_column
    logic         entry_clk;
    logic [143:0] entry_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= history[entry];
    end

    assign history[entry + 1] = entry_q;
  end

  // Add two residues modulo three
  function automatic logic [1:0] add_mod3(logic [1:0] a, logic [1:0] b);
    logic [2:0] sum;

    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // Pick columns and their exposure terms. An outside neighbour takes the
  // centre's own column or row, which keeps the color of the quad.
  logic [143:0] column_west;
  logic [143:0] column_east;
  logic [1:0]   term_west;
  logic [1:0]   term_east;
  logic [1:0]   term_north;
  logic [1:0]   term_south;

  assign column_west = left ? history[8] : history[10];
  assign column_east = right ? history[8] : history[6];
  assign term_west = left ? column_phase : add_mod3(column_phase, 2'd2);
  assign term_east = right ? column_phase : add_mod3(column_phase, 2'd1);
  assign term_north = top ? row_phase : add_mod3(row_phase, 2'd2);
  assign term_south = bottom ? row_phase : add_mod3(row_phase, 2'd1);

  // Select rows of the nine neighbours
  logic [143:0] columns [3];
  logic [1:0]   column_terms [3];
  logic [1:0]   row_terms [3];

  assign columns[0] = column_west;
  assign columns[1] = history[8];
  assign columns[2] = column_east;
  assign column_terms[0] = term_west;
  assign column_terms[1] = column_phase;
  assign column_terms[2] = term_east;
  assign row_terms[0] = term_north;
  assign row_terms[1] = row_phase;
  assign row_terms[2] = term_south;

  for (genvar dy = 0; dy < 3; dy++) begin : g_row
    for (genvar dx = 0; dx < 3; dx++) begin : g_neighbour
      localparam int K = 3 * dy + dx;
      logic [47:0] selected;

      if (dy == 0) begin : g_north
        assign selected = top ? columns[dx][95:48] : columns[dx][143:96];
      end else if (dy == 1) begin : g_middle
        assign selected = columns[dx][95:48];
      end else begin : g_south
        assign selected = bottom ? columns[dx][95:48] : columns[dx][47:0];
      end

      assign neighbours[48*K +: 48] = selected;
      assign neighbour_base[2*K +: 2] = add_mod3(add_mod3(column_terms[dx], row_terms[dy]), zigzag_phase);
    end
  end

  assign centre = history[8][95:48];
  assign centre_base = add_mod3(add_mod3(column_phase, row_phase), zigzag_phase);

endmodule

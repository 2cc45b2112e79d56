// Layer-1 input window

module raw_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         raw_column_valid,
  input  logic [239:0] raw_column,
  input  logic         update,
  input  logic [8:0]   select,
  output logic [31:0]  activation
);

  logic              column_ready_q;
  logic              shift;
  logic              window_clk;
  logic [2:0][31:0]  new_column;
  logic [8:0][31:0]  window_q;

  // Hold the column notice until the window update
  always_ff @(posedge clk) begin
    if (reset) begin
      column_ready_q <= 1'b0;
    end else if (update) begin
      column_ready_q <= 1'b0;
    end else if (raw_column_valid) begin
      column_ready_q <= 1'b1;
    end
  end

  assign shift = update & (column_ready_q | raw_column_valid);

  // Convert rows r, r-1 and r-2 to UINT8. (v + 8) >> 4 reaches 256 only
  // when v[11:4] is already 255, so that case keeps 255.
  for (genvar row = 0; row < 3; row++) begin : g_row
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
      logic [11:0] value;

      assign value = raw_column[48*row + 12*pixel +: 12];
      assign new_column[row][8*pixel +: 8] = value[11:4] + {7'd0, value[3] & ~&value[11:4]};
    end
  end

  // Shift the window by one column, newest at positions 6 to 8
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q[2:0] <= window_q[5:3];
    window_q[5:3] <= window_q[8:6];
    window_q[8:6] <= new_column;
  end

  // Read one position, position = 3 * column + row
  always_comb begin
    activation = '0;
    for (int position = 0; position < 9; position++) begin
      activation |= window_q[position] & {32{select[position]}};
    end
  end

endmodule

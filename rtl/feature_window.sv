// Layer-2 input window and feature rows

module feature_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         update,
  input  logic [7:0]   column,
  input  logic         write_back,
  input  logic [63:0]  new_features,
  input  logic [35:0]  select,
  output logic [255:0] features,

  // feature-row memories, both at one address
  output logic         feature_rows_chip_enable,
  output logic         feature_rows_write_enable,
  output logic [7:0]   feature_rows_address,
  output logic [63:0]  feature_rows0_write_data,
  output logic [63:0]  feature_rows1_write_data,
  input  logic [63:0]  feature_rows0_read_data,
  input  logic [63:0]  feature_rows1_read_data
);

  logic             read_q;
  logic             shift_q;
  logic             write_q;
  logic             write_back_q;
  logic [7:0]       address_q;
  logic             window_clk;
  logic [8:0][63:0] window_q;

  // Read the column in the cycle after the update, shift in the next, and
  // write back in the one after that. The read data is valid for one cycle
  // only, so the shift must follow the read directly.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      shift_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= update;
      shift_q <= read_q;
      write_q <= shift_q & write_back_q;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      address_q <= column;
      write_back_q <= write_back;
    end
  end

  assign feature_rows_chip_enable = read_q | write_q;
  assign feature_rows_write_enable = write_q;
  assign feature_rows_address = address_q;

  // Shift in the new row on top of the two stored rows
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift_q),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_q[2:0] <= window_q[5:3];
    window_q[5:3] <= window_q[8:6];
    window_q[6] <= new_features;
    window_q[7] <= feature_rows0_read_data;
    window_q[8] <= feature_rows1_read_data;
  end

  // Move each row down by one in memory
  assign feature_rows0_write_data = window_q[6];
  assign feature_rows1_write_data = window_q[7];

  // Read one position per group
  for (genvar group = 0; group < 4; group++) begin : g_group
    always_comb begin
      features[64*group +: 64] = '0;
      for (int position = 0; position < 9; position++) begin
        features[64*group +: 64] |= window_q[position] & {64{select[9*group + position]}};
      end
    end
  end

endmodule

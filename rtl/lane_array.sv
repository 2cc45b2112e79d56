// Lane array

module lane_array (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] weight_word,
  input  logic [3:0]   group_busy,
  input  logic [7:0]   activation_source,
  input  logic [3:0]   accumulate_enable,
  input  logic [3:0]   accumulate_first,
  input  logic [31:0]  raw_activation,
  input  logic [255:0] feature_activation,
  input  logic [63:0]  layer2_activation,
  output logic [511:0] products,
  output logic [767:0] accumulators
);

  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 8;

  localparam logic [1:0] SOURCE_RAW = 2'd0;
  localparam logic [1:0] SOURCE_FEATURE = 2'd1;

  logic [63:0] distribution [GROUPS];

  // Distribution register at each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic        distribution_clk;
    logic [63:0] distribution_q;

    clock_gate u_distribution_gate (
      .clk         (clk),
      .enable      (group_busy[group]),
      .test_enable (scan_en),
      .gated_clk   (distribution_clk)
    );

    always_ff @(posedge distribution_clk) begin
      distribution_q <= weight_word[64*group +: 64];
    end

    assign distribution[group] = distribution_q;
  end

  // Lanes in bit order, lane L = 8g + j
  for (genvar lane = 0; lane < GROUPS * GROUP_LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;
    localparam int CHANNEL = lane % GROUP_LANES;

    logic [1:0] source;
    logic [7:0] activation;

    // Select the activation: input channel g, feature j, or layer-2 feature j
    assign source = activation_source[2*GROUP +: 2];

    always_comb begin
      case (source)
        SOURCE_RAW:     activation = raw_activation[8*GROUP +: 8];
        SOURCE_FEATURE: activation = feature_activation[64*GROUP + 8*CHANNEL +: 8];
        default:        activation = layer2_activation[8*CHANNEL +: 8];
      endcase
    end

    mac_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .pipeline_enable   (group_busy[GROUP]),
      .accumulate_enable (accumulate_enable[GROUP]),
      .accumulate_first  (accumulate_first[GROUP]),
      .weight_in         (distribution[GROUP][8*CHANNEL +: 8]),
      .activation_in     (activation),
      .product           (products[16*lane +: 16]),
      .accumulator       (accumulators[24*lane +: 24])
    );
  end

endmodule

// Ajloun-HDR top level

module ajloun_hdr #(
  parameter int LANES = 32
) (
  // clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  // weight stream
  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tlast,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,

  // raw input stream
  input  logic [47:0] raw_tdata,
  input  logic        raw_tlast,
  input  logic        raw_tuser,
  input  logic        raw_tvalid,
  output logic        raw_tready,

  // HDR output stream
  output logic [79:0] hdr_tdata,
  output logic        hdr_tlast,
  output logic        hdr_tuser,
  output logic        hdr_tvalid,
  input  logic        hdr_tready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Core reset pipeline
  logic core_reset_sync_n;
  logic core_reset_stage_q;
  logic core_reset_q;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage_q <= ~core_reset_sync_n;
    core_reset_q <= core_reset_stage_q;
  end

  // Configuration reset pipeline
  logic cfg_reset_sync_n;
  logic cfg_reset_stage_q;
  logic cfg_reset_q;

  reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .async_rst_n (cfg_rst_n),
    .sync_rst_n  (cfg_reset_sync_n)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_reset_stage_q <= ~cfg_reset_sync_n;
    cfg_reset_q <= cfg_reset_stage_q;
  end

  // Active frame registers
  logic [8:0]   frame_width;
  logic [11:0]  frame_height;
  logic [11:0]  black_level;
  logic [1:0]   zigzag_phase;
  logic [11:0]  gain_long;
  logic [11:0]  gain_medium;
  logic [11:0]  gain_short;
  logic         control_enable;
  logic         commit_pending;
  logic         commit_apply;

  // Status and events
  logic         frame_active;
  logic         frame_done;
  logic         active_bank;
  logic         active_valid;
  logic         set_pending;
  logic         set_loading;
  logic         event_set_loaded;
  logic         event_set_length_error;
  logic         event_raw_framing_error;
  logic         event_raw_discard;

  // Merge tables
  logic         table_write;
  logic         table_select;
  logic [5:0]   table_index;
  logic [7:0]   table_wdata;
  logic         table_read_select;
  logic [5:0]   table_read_index;
  logic [7:0]   table_read_data;

  // Register port
  logic         port_reg_ack;
  logic         port_reg_err;
  logic [31:0]  port_reg_rdata;
  logic         port_reg_irq;

  register_port u_register_port (
    .clk                     (clk),
    .reset                   (core_reset_q),
    .cfg_clk                 (cfg_clk),
    .cfg_reset               (cfg_reset_q),
    .scan_en                 (scan_en),
    .reg_req                 (reg_req),
    .reg_write               (reg_write),
    .reg_addr                (reg_addr),
    .reg_wdata               (reg_wdata),
    .reg_ack                 (port_reg_ack),
    .reg_err                 (port_reg_err),
    .reg_rdata               (port_reg_rdata),
    .reg_irq                 (port_reg_irq),
    .frame_width             (frame_width),
    .frame_height            (frame_height),
    .black_level             (black_level),
    .zigzag_phase            (zigzag_phase),
    .gain_long               (gain_long),
    .gain_medium             (gain_medium),
    .gain_short              (gain_short),
    .control_enable          (control_enable),
    .commit_pending          (commit_pending),
    .commit_apply            (commit_apply),
    .frame_active            (frame_active),
    .active_bank             (active_bank),
    .active_valid            (active_valid),
    .set_pending             (set_pending),
    .set_loading             (set_loading),
    .event_frame_done        (frame_done),
    .event_set_loaded        (event_set_loaded),
    .event_set_length_error  (event_set_length_error),
    .event_raw_framing_error (event_raw_framing_error),
    .event_raw_discard       (event_raw_discard),
    .table_write             (table_write),
    .table_select            (table_select),
    .table_index             (table_index),
    .table_wdata             (table_wdata),
    .table_read_select       (table_read_select),
    .table_read_index        (table_read_index),
    .table_read_data         (table_read_data)
  );

  // Stream front end
  logic         quad_valid;
  logic [47:0]  quad;
  logic         start_offered;
  logic         start_admit;
  logic         quad_take;
  logic         take_first;
  logic         take_last;
  logic         frame_start;
  logic         output_reserve;
  logic         output_room;
  logic         hdr_valid;
  logic [79:0]  hdr_quad;
  logic         frontend_raw_tready;
  logic         frontend_hdr_tvalid;

  stream_frontend u_stream_frontend (
    .clk                     (clk),
    .reset                   (core_reset_q),
    .scan_en                 (scan_en),
    .raw_tdata               (raw_tdata),
    .raw_tlast               (raw_tlast),
    .raw_tuser               (raw_tuser),
    .raw_tvalid              (raw_tvalid),
    .raw_tready              (frontend_raw_tready),
    .black_level             (black_level),
    .frame_width             (frame_width),
    .frame_height            (frame_height),
    .quad_valid              (quad_valid),
    .quad                    (quad),
    .quad_take               (quad_take),
    .take_first              (take_first),
    .take_last               (take_last),
    .frame_active            (frame_active),
    .frame_start             (frame_start),
    .start_offered           (start_offered),
    .start_admit             (start_admit),
    .output_reserve          (output_reserve),
    .output_room             (output_room),
    .hdr_valid               (hdr_valid),
    .hdr_quad                (hdr_quad),
    .frame_done              (frame_done),
    .hdr_tdata               (hdr_tdata),
    .hdr_tlast               (hdr_tlast),
    .hdr_tuser               (hdr_tuser),
    .hdr_tvalid              (frontend_hdr_tvalid),
    .hdr_tready              (hdr_tready),
    .event_raw_framing_error (event_raw_framing_error),
    .event_raw_discard       (event_raw_discard)
  );

  // Row sequencer and raw rows
  logic         swap_request;
  logic         parameter_copy_request;
  logic         parameter_copy_done;
  logic         slot_run;
  logic [3:0]   slot_cycle;
  logic [12:0]  slot_row;
  logic [8:0]   slot_col;
  logic         raw_enable;
  logic         raw_write_enable;
  logic [7:0]   raw_address;
  logic [191:0] raw_write_data;
  logic [191:0] raw_read_data;
  logic         raw_column_valid;
  logic [239:0] raw_column;
  logic         apply_start;
  logic         apply_shift;
  logic         apply_left;
  logic         apply_right;
  logic         apply_top;
  logic         apply_bottom;
  logic [1:0]   apply_column_phase;
  logic [1:0]   apply_row_phase;

  row_sequencer u_row_sequencer (
    .clk                    (clk),
    .reset                  (core_reset_q),
    .scan_en                (scan_en),
    .frame_width            (frame_width),
    .frame_height           (frame_height),
    .control_enable         (control_enable),
    .commit_pending         (commit_pending),
    .commit_apply           (commit_apply),
    .quad_valid             (quad_valid),
    .quad                   (quad),
    .start_offered          (start_offered),
    .start_admit            (start_admit),
    .quad_take              (quad_take),
    .take_first             (take_first),
    .take_last              (take_last),
    .output_room            (output_room),
    .output_reserve         (output_reserve),
    .frame_done             (frame_done),
    .swap_request           (swap_request),
    .active_valid           (active_valid),
    .parameter_copy_request (parameter_copy_request),
    .parameter_copy_done    (parameter_copy_done),
    .frame_start            (frame_start),
    .frame_active           (frame_active),
    .slot_run               (slot_run),
    .slot_cycle             (slot_cycle),
    .slot_row               (slot_row),
    .slot_col               (slot_col),
    .raw_enable             (raw_enable),
    .raw_write_enable       (raw_write_enable),
    .raw_address            (raw_address),
    .raw_write_data         (raw_write_data),
    .raw_read_data          (raw_read_data),
    .raw_column_valid       (raw_column_valid),
    .raw_column             (raw_column),
    .apply_start            (apply_start),
    .apply_shift            (apply_shift),
    .apply_left             (apply_left),
    .apply_right            (apply_right),
    .apply_top              (apply_top),
    .apply_bottom           (apply_bottom),
    .apply_column_phase     (apply_column_phase),
    .apply_row_phase        (apply_row_phase)
  );

  sram_256x64 u_raw_rows0 (
    .clk          (clk),
    .chip_enable  (raw_enable),
    .write_enable (raw_write_enable),
    .address      (raw_address),
    .write_data   (raw_write_data[63:0]),
    .read_data    (raw_read_data[63:0])
  );

  sram_256x64 u_raw_rows1 (
    .clk          (clk),
    .chip_enable  (raw_enable),
    .write_enable (raw_write_enable),
    .address      (raw_address),
    .write_data   (raw_write_data[127:64]),
    .read_data    (raw_read_data[127:64])
  );

  sram_256x64 u_raw_rows2 (
    .clk          (clk),
    .chip_enable  (raw_enable),
    .write_enable (raw_write_enable),
    .address      (raw_address),
    .write_data   (raw_write_data[191:128]),
    .read_data    (raw_read_data[191:128])
  );

  // Weight loader and banks
  logic          loader_wgt_tready;
  logic          bank0_chip_enable;
  logic          bank0_write_enable;
  logic [5:0]    bank0_address;
  logic          bank1_chip_enable;
  logic          bank1_write_enable;
  logic [5:0]    bank1_address;
  logic [255:0]  bank_write_data;
  logic [255:0]  bank0_read_data;
  logic [255:0]  bank1_read_data;
  logic [255:0]  weight_word;
  logic          parameter_load;
  logic [3:0]    parameter_index;

  weight_loader u_weight_loader (
    .clk                    (clk),
    .reset                  (core_reset_q),
    .scan_en                (scan_en),
    .wgt_tdata              (wgt_tdata),
    .wgt_tlast              (wgt_tlast),
    .wgt_tvalid             (wgt_tvalid),
    .wgt_tready             (loader_wgt_tready),
    .slot_run               (slot_run),
    .slot_cycle             (slot_cycle),
    .swap_request           (swap_request),
    .parameter_copy_request (parameter_copy_request),
    .parameter_copy_done    (parameter_copy_done),
    .set_pending            (set_pending),
    .active_bank            (active_bank),
    .active_valid           (active_valid),
    .set_loading            (set_loading),
    .event_set_loaded       (event_set_loaded),
    .event_set_length_error (event_set_length_error),
    .bank0_chip_enable      (bank0_chip_enable),
    .bank0_write_enable     (bank0_write_enable),
    .bank0_address          (bank0_address),
    .bank1_chip_enable      (bank1_chip_enable),
    .bank1_write_enable     (bank1_write_enable),
    .bank1_address          (bank1_address),
    .bank_write_data        (bank_write_data),
    .bank0_read_data        (bank0_read_data),
    .bank1_read_data        (bank1_read_data),
    .weight_word            (weight_word),
    .parameter_load         (parameter_load),
    .parameter_index        (parameter_index)
  );

  sram_64x256 u_weight_bank0 (
    .clk          (clk),
    .chip_enable  (bank0_chip_enable),
    .write_enable (bank0_write_enable),
    .address      (bank0_address),
    .write_data   (bank_write_data),
    .read_data    (bank0_read_data)
  );

  sram_64x256 u_weight_bank1 (
    .clk          (clk),
    .chip_enable  (bank1_chip_enable),
    .write_enable (bank1_write_enable),
    .address      (bank1_address),
    .write_data   (bank_write_data),
    .read_data    (bank1_read_data)
  );

  // Network schedule
  logic [3:0]    group_busy;
  logic [7:0]    activation_source;
  logic [3:0]    accumulate_enable;
  logic [3:0]    accumulate_first;
  logic [8:0]    raw_select;
  logic [35:0]   feature_select;
  logic          window_update;
  logic [7:0]    feature_column;
  logic          feature_write_back;
  logic [3:0]    reduce_valid;
  logic [3:0]    reduce_step;
  logic          taps_load;

  network_sequencer u_network_sequencer (
    .clk                (clk),
    .reset              (core_reset_q),
    .slot_run           (slot_run),
    .slot_cycle         (slot_cycle),
    .frame_start        (frame_start),
    .slot_row           (slot_row),
    .slot_col           (slot_col),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .group_busy         (group_busy),
    .activation_source  (activation_source),
    .accumulate_enable  (accumulate_enable),
    .accumulate_first   (accumulate_first),
    .raw_select         (raw_select),
    .feature_select     (feature_select),
    .window_update      (window_update),
    .feature_column     (feature_column),
    .feature_write_back (feature_write_back),
    .reduce_valid       (reduce_valid),
    .reduce_step        (reduce_step),
    .taps_load          (taps_load)
  );

  // Raw and feature windows
  logic [31:0]   raw_activation;
  logic [255:0]  feature_activation;
  logic [63:0]   layer1_features;
  logic [63:0]   layer2_features;
  logic          feature_rows_chip_enable;
  logic          feature_rows_write_enable;
  logic [7:0]    feature_rows_address;
  logic [63:0]   feature_rows0_write_data;
  logic [63:0]   feature_rows1_write_data;
  logic [63:0]   feature_rows0_read_data;
  logic [63:0]   feature_rows1_read_data;

  raw_window u_raw_window (
    .clk              (clk),
    .reset            (core_reset_q),
    .scan_en          (scan_en),
    .raw_column_valid (raw_column_valid),
    .raw_column       (raw_column),
    .update           (window_update),
    .select           (raw_select),
    .activation       (raw_activation)
  );

  feature_window u_feature_window (
    .clk                       (clk),
    .reset                     (core_reset_q),
    .scan_en                   (scan_en),
    .update                    (window_update),
    .column                    (feature_column),
    .write_back                (feature_write_back),
    .new_features              (layer1_features),
    .select                    (feature_select),
    .features                  (feature_activation),
    .feature_rows_chip_enable  (feature_rows_chip_enable),
    .feature_rows_write_enable (feature_rows_write_enable),
    .feature_rows_address      (feature_rows_address),
    .feature_rows0_write_data  (feature_rows0_write_data),
    .feature_rows1_write_data  (feature_rows1_write_data),
    .feature_rows0_read_data   (feature_rows0_read_data),
    .feature_rows1_read_data   (feature_rows1_read_data)
  );

  sram_256x64 u_feature_rows0 (
    .clk          (clk),
    .chip_enable  (feature_rows_chip_enable),
    .write_enable (feature_rows_write_enable),
    .address      (feature_rows_address),
    .write_data   (feature_rows0_write_data),
    .read_data    (feature_rows0_read_data)
  );

  sram_256x64 u_feature_rows1 (
    .clk          (clk),
    .chip_enable  (feature_rows_chip_enable),
    .write_enable (feature_rows_write_enable),
    .address      (feature_rows_address),
    .write_data   (feature_rows1_write_data),
    .read_data    (feature_rows1_read_data)
  );

  // Lanes and requantization
  logic [767:0]  accumulators;
  logic [511:0]  products;
  logic [143:0]  taps;

  lane_array u_lane_array (
    .clk                (clk),
    .scan_en            (scan_en),
    .weight_word        (weight_word),
    .group_busy         (group_busy),
    .activation_source  (activation_source),
    .accumulate_enable  (accumulate_enable),
    .accumulate_first   (accumulate_first),
    .raw_activation     (raw_activation),
    .feature_activation (feature_activation),
    .layer2_activation  (layer2_features),
    .accumulators       (accumulators),
    .products           (products)
  );

  requantizer u_requantizer (
    .clk             (clk),
    .reset           (core_reset_q),
    .scan_en         (scan_en),
    .accumulators    (accumulators),
    .products        (products),
    .reduce_valid    (reduce_valid),
    .reduce_step     (reduce_step),
    .parameter_load  (parameter_load),
    .parameter_index (parameter_index),
    .parameter_word  (weight_word),
    .taps_load       (taps_load),
    .layer1_features (layer1_features),
    .layer2_features (layer2_features),
    .taps            (taps)
  );

  // Apply window, kernel apply and merge
  logic [431:0]  neighbours;
  logic [17:0]   neighbour_base;
  logic [47:0]   centre;
  logic [1:0]    centre_base;
  logic          estimate_valid;
  logic [11:0]   estimate;
  logic [2:0]    estimate_index;

  apply_window u_apply_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .shift          (apply_shift),
    .column         ({raw_column[239:192], raw_column[143:96], raw_column[47:0]}),
    .left           (apply_left),
    .right          (apply_right),
    .top            (apply_top),
    .bottom         (apply_bottom),
    .column_phase   (apply_column_phase),
    .row_phase      (apply_row_phase),
    .zigzag_phase   (zigzag_phase),
    .neighbours     (neighbours),
    .neighbour_base (neighbour_base),
    .centre         (centre),
    .centre_base    (centre_base)
  );

  kernel_apply u_kernel_apply (
    .clk            (clk),
    .reset          (core_reset_q),
    .scan_en        (scan_en),
    .start          (apply_start),
    .neighbours     (neighbours),
    .neighbour_base (neighbour_base),
    .taps           (taps),
    .estimate_valid (estimate_valid),
    .estimate       (estimate),
    .estimate_index (estimate_index)
  );

  exposure_merge u_exposure_merge (
    .clk               (clk),
    .reset             (core_reset_q),
    .scan_en           (scan_en),
    .estimate_valid    (estimate_valid),
    .estimate          (estimate),
    .estimate_index    (estimate_index),
    .centre            (centre),
    .centre_base       (centre_base),
    .gain_long         (gain_long),
    .gain_medium       (gain_medium),
    .gain_short        (gain_short),
    .table_write       (table_write),
    .table_select      (table_select),
    .table_index       (table_index),
    .table_wdata       (table_wdata),
    .table_read_select (table_read_select),
    .table_read_index  (table_read_index),
    .table_read_data   (table_read_data),
    .commit_apply      (commit_apply),
    .hdr_valid         (hdr_valid),
    .hdr_quad          (hdr_quad)
  );

  // Close the handshakes on the edge that puts their domain into reset,
  // because the logic behind them clears only on the edge after.
  assign raw_tready = frontend_raw_tready & ~core_reset_q;
  assign wgt_tready = loader_wgt_tready & ~core_reset_q;
  assign hdr_tvalid = frontend_hdr_tvalid & ~core_reset_q;
  assign reg_ack = port_reg_ack & ~cfg_reset_q;
  assign reg_err = port_reg_err & ~cfg_reset_q;
  assign reg_rdata = port_reg_rdata & {32{~cfg_reset_q}};
  assign reg_irq = port_reg_irq & ~cfg_reset_q;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule

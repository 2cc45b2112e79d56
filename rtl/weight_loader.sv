// Weight stream loader and weight banks

module weight_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // weight stream pins
  input  logic [63:0]  wgt_tdata,
  input  logic         wgt_tlast,
  input  logic         wgt_tvalid,
  output logic         wgt_tready,

  // slot timing
  input  logic         slot_run,
  input  logic [3:0]   slot_cycle,

  // frame start handover
  input  logic         swap_request,
  input  logic         parameter_copy_request,
  output logic         parameter_copy_done,

  // status and events
  output logic         set_pending,
  output logic         active_bank,
  output logic         active_valid,
  output logic         set_loading,
  output logic         event_set_loaded,
  output logic         event_set_length_error,

  // weight banks
  output logic         bank0_chip_enable,
  output logic         bank0_write_enable,
  output logic [5:0]   bank0_address,
  output logic         bank1_chip_enable,
  output logic         bank1_write_enable,
  output logic [5:0]   bank1_address,
  output logic [255:0] bank_write_data,
  input  logic [255:0] bank0_read_data,
  input  logic [255:0] bank1_read_data,

  // read word for the lanes and the parameter registers
  output logic [255:0] weight_word,
  output logic         parameter_load,
  output logic [3:0]   parameter_index
);

  localparam int LAST_BEAT = 255;
  localparam int PARAMETER_WORD = 16;
  localparam int PARAMETER_WORDS = 9;

  // Pin registers
  logic        transfer;
  logic        beat_clk;
  logic        beat_q;
  logic [63:0] data_q;
  logic        last_q;
  logic        ready_q;

  assign transfer = wgt_tvalid & wgt_tready;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    data_q <= wgt_tdata;
    last_q <= wgt_tlast;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= transfer;
    end
  end

  // Set length and bank state
  logic       loading_q;
  logic [8:0] count_q;
  logic [8:0] beat_index;
  logic       in_range;
  logic       first_beat;
  logic       complete;
  logic       length_error;
  logic       swap;
  logic       pending_q;
  logic       active_bank_q;
  logic [1:0] bank_valid_q;

  assign first_beat = beat_q & ~loading_q;
  assign beat_index = loading_q ? count_q : 9'd0;
  assign in_range = ~beat_index[8];
  assign complete = beat_q & last_q & (beat_index == 9'(LAST_BEAT));
  assign length_error = beat_q & last_q & (beat_index != 9'(LAST_BEAT));

  // A first beat in the same cycle withdraws the pending set, so it must
  // not be swapped in
  assign swap = swap_request & pending_q & ~beat_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      loading_q <= 1'b0;
      count_q <= '0;
    end else if (beat_q) begin
      loading_q <= ~last_q;
      if (last_q) begin
        count_q <= '0;
      end else if (in_range) begin
        count_q <= beat_index + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      active_bank_q <= 1'b0;
      bank_valid_q <= '0;
    end else begin
      if (swap) begin
        active_bank_q <= ~active_bank_q;
        pending_q <= 1'b0;
      end else if (first_beat) begin
        pending_q <= 1'b0;
      end else if (complete) begin
        pending_q <= 1'b1;
      end

      if (first_beat) begin
        bank_valid_q[~active_bank_q] <= 1'b0;
      end else if (complete) begin
        bank_valid_q[~active_bank_q] <= 1'b1;
      end
    end
  end

  // Ready drops for the cycle after a swap
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b1;
      event_set_loaded <= 1'b0;
      event_set_length_error <= 1'b0;
    end else begin
      ready_q <= ~swap;
      event_set_loaded <= complete;
      event_set_length_error <= length_error;
    end
  end

  assign wgt_tready = ready_q;
  assign set_pending = pending_q;
  assign active_bank = active_bank_q;
  assign active_valid = bank_valid_q[active_bank_q];
  assign set_loading = loading_q;

  // Assemble four beats into one word and write it with the fourth
  logic [2:0][63:0] assembly;
  logic             write_strobe;
  logic [5:0]       write_address;

  for (genvar part = 0; part < 3; part++) begin : g_part
    logic        part_clk;
    logic [63:0] part_q;

    clock_gate u_part_gate (
      .clk         (clk),
      .enable      (beat_q & in_range & (beat_index[1:0] == 2'(part))),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_q <= data_q;
    end

    assign assembly[part] = part_q;
  end

  assign write_strobe = beat_q & in_range & (beat_index[1:0] == 2'd3);
  assign write_address = beat_index[7:2];
  assign bank_write_data = {data_q, assembly};

  // Parameter copy reads words 16 to 24 of the active bank
  logic       copy_read_q;
  logic [3:0] copy_index_q;
  logic [1:0] load_delay_q;
  logic [3:0] load_index_q [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_read_q <= 1'b0;
      copy_index_q <= '0;
      load_delay_q <= '0;
      parameter_copy_done <= 1'b0;
    end else begin
      if (parameter_copy_request) begin
        copy_read_q <= 1'b1;
        copy_index_q <= '0;
      end else if (copy_read_q) begin
        copy_read_q <= copy_index_q != 4'(PARAMETER_WORDS - 1);
        copy_index_q <= copy_index_q + 4'd1;
      end
      load_delay_q <= {load_delay_q[0], copy_read_q};
      parameter_copy_done <= load_delay_q[1] & (load_index_q[1] == 4'(PARAMETER_WORDS - 1));
    end
  end

  always_ff @(posedge clk) begin
    load_index_q[0] <= copy_index_q;
    load_index_q[1] <= load_index_q[0];
  end

  assign parameter_load = load_delay_q[1];
  assign parameter_index = load_index_q[1];

  // Read address at the bank. Word c is addressed in cycle c of a slot,
  // so the next slot cycle's word is loaded ahead.
  logic       read_enable;
  logic [5:0] read_address_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_q <= '0;
    end else if (parameter_copy_request) begin
      read_address_q <= 6'(PARAMETER_WORD);
    end else if (copy_read_q) begin
      read_address_q <= (copy_index_q == 4'(PARAMETER_WORDS - 1)) ? 6'd0 : read_address_q + 6'd1;
    end else if (slot_run) begin
      read_address_q <= {2'b00, slot_cycle + 4'd1};
    end
  end

  assign read_enable = slot_run | copy_read_q;

  // Bank ports, reads from the active bank and writes to the other
  assign bank0_chip_enable = active_bank_q ? write_strobe : read_enable;
  assign bank0_write_enable = active_bank_q & write_strobe;
  assign bank0_address = active_bank_q ? write_address : read_address_q;
  assign bank1_chip_enable = active_bank_q ? read_enable : write_strobe;
  assign bank1_write_enable = ~active_bank_q & write_strobe;
  assign bank1_address = active_bank_q ? read_address_q : write_address;

  // Read register beside the banks, loaded only in the cycle after a read
  logic         read_valid_q;
  logic         word_clk;
  logic [255:0] word_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= active_bank_q ? bank1_read_data : bank0_read_data;
  end

  assign weight_word = word_q;

endmodule

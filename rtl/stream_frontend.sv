// Stream front end

module stream_frontend (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // raw input pins
  input  logic [47:0] raw_tdata,
  input  logic        raw_tlast,
  input  logic        raw_tuser,
  input  logic        raw_tvalid,
  output logic        raw_tready,

  // active frame registers
  input  logic [11:0] black_level,
  input  logic [8:0]  frame_width,
  input  logic [11:0] frame_height,

  // quad queue head towards row_sequencer
  output logic        quad_valid,
  output logic [47:0] quad,
  input  logic        quad_take,
  input  logic        take_first,
  input  logic        take_last,
  input  logic        frame_active,
  input  logic        frame_start,
  output logic        start_offered,
  input  logic        start_admit,

  // output reservations
  input  logic        output_reserve,
  output logic        output_room,

  // merged quads
  input  logic        hdr_valid,
  input  logic [79:0] hdr_quad,
  output logic        frame_done,

  // HDR output pins
  output logic [79:0] hdr_tdata,
  output logic        hdr_tlast,
  output logic        hdr_tuser,
  output logic        hdr_tvalid,
  input  logic        hdr_tready,

  // events
  output logic        event_raw_framing_error,
  output logic        event_raw_discard
);

  localparam int QUEUE_DEPTH = 2;

  // Raw pin registers

  logic [47:0] pin_data_q;
  logic        pin_last_q;
  logic        pin_user_q;
  logic        pin_offer_q;
  logic        pin_valid_q;
  logic        raw_ready_q;

  // Capture the data pins on every edge so that nothing but a flop sits
  // behind them. pin_valid_q says whether the capture was a transfer, and
  // pin_offer_q shows a quad that is still waiting at the pins.
  always_ff @(posedge clk) begin
    pin_data_q <= raw_tdata;
    pin_last_q <= raw_tlast;
    pin_user_q <= raw_tuser;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_offer_q <= 1'b0;
      pin_valid_q <= 1'b0;
    end else begin
      pin_offer_q <= raw_tvalid;
      pin_valid_q <= raw_tvalid & raw_ready_q;
    end
  end

  // Skid queue

  logic [49:0] queue [QUEUE_DEPTH];
  logic        queue_write_pointer_q;
  logic        queue_read_pointer_q;
  logic [1:0]  queue_count_q;
  logic        queue_pop;
  logic        discard;
  logic [49:0] head;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic        entry_clk;
    logic        entry_load;
    logic [49:0] entry_q;

    assign entry_load = pin_valid_q & (queue_write_pointer_q == entry);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {pin_user_q, pin_last_q, pin_data_q};
    end

    assign queue[entry] = entry_q;
  end

  assign head = queue[queue_read_pointer_q];
  assign quad_valid = queue_count_q != 2'd0;

  // Drop a quad without raw_tuser while no frame runs
  assign discard = quad_valid & ~head[49] & ~frame_active;
  assign queue_pop = quad_take | discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer_q <= 1'b0;
      queue_read_pointer_q <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      if (pin_valid_q) begin
        queue_write_pointer_q <= ~queue_write_pointer_q;
      end
      if (queue_pop) begin
        queue_read_pointer_q <= ~queue_read_pointer_q;
      end
      queue_count_q <= queue_count_q + 2'(pin_valid_q) - 2'(queue_pop);
    end
  end

  // Count the quads of a frame as they leave the pin register. The frame's
  // first quad was taken in before the frame started.
  logic [8:0]  input_column_q;
  logic [11:0] input_row_q;
  logic        input_done_q;
  logic        input_count;
  logic        input_last_row;
  logic        input_at_last;
  logic        input_at_second_last;

  assign input_count = frame_active & pin_valid_q;
  assign input_last_row = input_row_q == frame_height - 12'd1;
  assign input_at_last = input_last_row & (input_column_q == frame_width - 9'd1);
  assign input_at_second_last = input_last_row & (input_column_q == frame_width - 9'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      input_column_q <= '0;
      input_row_q <= '0;
      input_done_q <= 1'b0;
    end else if (frame_start) begin
      input_column_q <= 9'd1;
      input_row_q <= '0;
      input_done_q <= 1'b0;
    end else if (input_count) begin
      if (input_column_q == frame_width - 9'd1) begin
        input_column_q <= '0;
        input_row_q <= input_row_q + 12'd1;
      end else begin
        input_column_q <= input_column_q + 9'd1;
      end
      input_done_q <= input_done_q | input_at_last;
    end
  end

  // Look at a quad that waits at the pins while no frame runs. A frame
  // start stays outside until the frame can start, so that a core reset
  // in between does not lose it, and any other quad is taken and dropped.
  logic [2:0] queue_held;
  logic       waiting;
  logic       stray_take;

  assign queue_held = {1'b0, queue_count_q} + 3'(pin_valid_q) + 3'(raw_ready_q);
  assign waiting = ~frame_active & pin_offer_q & ~pin_valid_q & (queue_held == 3'd0);
  assign start_offered = waiting & pin_user_q;
  assign stray_take = waiting & ~pin_user_q;

  // Ready for the next cycle only if a beat taken now still fits. A
  // transfer is assumed whenever ready is high, which keeps raw_tvalid out
  // of this flop, and a quad leaving the queue counts only from the next
  // cycle on. After the last quad of a frame no quad is taken until the
  // frame has drained.
  logic input_closing;

  assign input_closing = input_done_q
                       | (input_at_last & (pin_valid_q | raw_ready_q))
                       | (input_at_second_last & pin_valid_q & raw_ready_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      raw_ready_q <= 1'b0;
    end else if (frame_active) begin
      raw_ready_q <= (queue_held <= 3'd1) & ~input_closing;
    end else begin
      raw_ready_q <= start_admit | stray_take;
    end
  end

  assign raw_tready = raw_ready_q;

  // Subtract the black level
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_black
    logic [12:0] difference;

    assign difference = {1'b0, head[12*pixel +: 12]} - {1'b0, black_level};
    assign quad[12*pixel +: 12] = difference[12] ? 12'd0 : difference[11:0];
  end

  // Check framing and report discards
  always_ff @(posedge clk) begin
    if (reset) begin
      event_raw_framing_error <= 1'b0;
      event_raw_discard <= 1'b0;
    end else begin
      event_raw_framing_error <= quad_take & ((head[49] & ~take_first) | (head[48] ^ take_last));
      event_raw_discard <= discard;
    end
  end

  // Output position

  logic [8:0]  output_column_q;
  logic [11:0] output_row_q;
  logic        output_first_q;
  logic        output_row_end;
  logic        output_frame_end;

  assign output_row_end = output_column_q == frame_width - 9'd1;
  assign output_frame_end = output_row_end & (output_row_q == frame_height - 12'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_column_q <= '0;
      output_row_q <= '0;
      output_first_q <= 1'b1;
      frame_done <= 1'b0;
    end else begin
      if (frame_start) begin
        output_column_q <= '0;
        output_row_q <= '0;
        output_first_q <= 1'b1;
      end else if (hdr_valid) begin
        output_first_q <= 1'b0;
        if (output_row_end) begin
          output_column_q <= '0;
          output_row_q <= output_row_q + 12'd1;
        end else begin
          output_column_q <= output_column_q + 9'd1;
        end
      end
      frame_done <= hdr_valid & output_frame_end;
    end
  end

  // Spare entry

  logic        spare_clk;
  logic [81:0] spare_q;
  logic        spare_valid_q;
  logic        output_valid_q;
  logic        output_load;

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (hdr_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= {output_first_q, output_row_end, hdr_quad};
  end

  // hdr_tready reaches the load enable without a pin register, so a new
  // beat can follow in the cycle after a transfer.
  assign output_load = spare_valid_q & (~output_valid_q | hdr_tready);

  // A merged quad never finds the spare entry full unless the output
  // register takes it in the same cycle, because of the reservations below.
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid_q <= 1'b0;
    end else begin
      spare_valid_q <= hdr_valid | (spare_valid_q & ~output_load);
    end
  end

  // HDR output register

  logic        output_clk;
  logic [79:0] output_q;
  logic        output_last_q;
  logic        output_user_q;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_q <= spare_q[79:0];
  end

  // Keep the frame marks out of the gated group, so that they are known
  // from reset on
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid_q <= 1'b0;
      output_last_q <= 1'b0;
      output_user_q <= 1'b0;
    end else begin
      if (~output_valid_q | hdr_tready) begin
        output_valid_q <= spare_valid_q;
      end
      if (output_load) begin
        output_last_q <= spare_q[80];
        output_user_q <= spare_q[81];
      end
    end
  end

  assign hdr_tdata = output_q;
  assign hdr_tlast = output_last_q;
  assign hdr_tuser = output_user_q;
  assign hdr_tvalid = output_valid_q;

  // Reserve a place for every slot that will merge a quad, and free it when
  // the beat leaves the block. A quad reaches hdr_valid 21 cycles after
  // kernel_apply starts, and the next slot is decided 5 cycles before it
  // starts, so two places (spare entry and output register) keep slots back
  // to back with the output never blocked.
  logic [1:0] reserved_q;
  logic       output_sent;

  assign output_sent = output_valid_q & hdr_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_q <= 2'd0;
    end else begin
      reserved_q <= reserved_q + 2'(output_reserve) - 2'(output_sent);
    end
  end

  assign output_room = reserved_q != 2'd2;

endmodule

// Register port

module register_port (
  // clocks and resets
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_clk,
  input  logic        cfg_reset,
  input  logic        scan_en,

  // register port pins
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // active frame registers
  output logic [8:0]  frame_width,
  output logic [11:0] frame_height,
  output logic [11:0] black_level,
  output logic [1:0]  zigzag_phase,
  output logic [11:0] gain_long,
  output logic [11:0] gain_medium,
  output logic [11:0] gain_short,
  output logic        control_enable,
  output logic        commit_pending,
  input  logic        commit_apply,

  // status
  input  logic        frame_active,
  input  logic        active_bank,
  input  logic        active_valid,
  input  logic        set_pending,
  input  logic        set_loading,

  // events
  input  logic        event_frame_done,
  input  logic        event_set_loaded,
  input  logic        event_set_length_error,
  input  logic        event_raw_framing_error,
  input  logic        event_raw_discard,

  // merge tables
  output logic        table_write,
  output logic        table_select,
  output logic [5:0]  table_index,
  output logic [7:0]  table_wdata,
  output logic        table_read_select,
  output logic [5:0]  table_read_index,
  input  logic [7:0]  table_read_data
);

  localparam logic [31:0] VERSION = 32'h0001_0000;

  // frame registers 0x08 to 0x0E, field 0 in the low bits
  localparam int FIELDS = 7;
  localparam logic [32*FIELDS-1:0] FIELD_WIDTH = {32'd12, 32'd12, 32'd12, 32'd2, 32'd12, 32'd12, 32'd9};
  localparam logic [12*FIELDS-1:0] FIELD_RESET = {12'd16, 12'd16, 12'd16, 12'd0, 12'd0, 12'd1080, 12'd256};
  localparam logic [12*FIELDS-1:0] FIELD_MIN = {12'd0, 12'd0, 12'd0, 12'd0, 12'd0, 12'd2, 12'd2};
  localparam logic [12*FIELDS-1:0] FIELD_MAX = {12'd4095, 12'd4095, 12'd4095, 12'd2, 12'd4095, 12'd4095, 12'd256};

  // configuration domain
  logic        req_pin_q;
  logic        write_pin_q;
  logic [7:0]  address_pin_q;
  logic [11:0] wdata_pin_q;
  logic        request_q;
  logic        held_write_q;
  logic [7:0]  held_address_q;
  logic [11:0] held_wdata_q;
  logic        reg_ack_q;
  logic        reg_err_q;
  logic [31:0] reg_rdata_q;
  logic        ack_sync;
  logic        launch;
  logic        response;
  logic        release_ack;
  logic        held_clk;
  logic        response_clk;

  // core domain handshake
  logic        request_sync;
  logic        handshake_clear;
  logic        capture;
  logic        access;
  logic        busy_q;
  logic [1:0]  settle_q;
  logic        ack_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [11:0] wdata_q;
  logic [6:0]  table_address_q;
  logic [31:0] read_q;
  logic        error_q;
  logic        capture_clk;
  logic        result_clk;

  // core domain register file
  logic        enable_q;
  logic        commit_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic        irq_q;
  logic [15:0] frame_count_q;
  logic        frame_count_clk;
  logic        active_clk;
  logic [11:0] pending_value [FIELDS];
  logic [11:0] active_value [FIELDS];
  logic [FIELDS-1:0] field_hit;
  logic [FIELDS-1:0] field_range_error;
  logic [FIELDS-1:0] field_write;
  logic        table_hit;
  logic        known;
  logic        read_only;
  logic        error;
  logic [31:0] read_value;
  logic        write_access;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;

  // Register the pins
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      req_pin_q <= 1'b0;
    end else begin
      req_pin_q <= reg_req;
    end
  end

  // Register only bits 11:0 of the write data, because no register holds a higher bit.
  always_ff @(posedge cfg_clk) begin
    write_pin_q <= reg_write;
    address_pin_q <= reg_addr;
    wdata_pin_q <= reg_wdata[11:0];
  end

  // Synchronize the core acknowledge
  // The acknowledge synchronizer has no clear, so that after a configuration reset a new request still waits for
  // the core to drop the acknowledge of an abandoned access.
  sync_2ff u_ack_sync (
    .clk      (cfg_clk),
    .clear    (1'b0),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  // Handshake steps, configuration side
  assign launch = ~cfg_reset & req_pin_q & ~request_q & ~reg_ack_q & ~ack_sync;
  assign response = ~cfg_reset & request_q & ack_sync;
  assign release_ack = reg_ack_q & ~req_pin_q;

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      request_q <= 1'b0;
    end else if (launch) begin
      request_q <= 1'b1;
    end else if (response) begin
      request_q <= 1'b0;
    end
  end

  // Hold the access fields for the core
  clock_gate u_held_gate (
    .clk         (cfg_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q <= write_pin_q;
    held_address_q <= address_pin_q;
    held_wdata_q <= wdata_pin_q;
  end

  // Acknowledge the master
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset) begin
      reg_ack_q <= 1'b0;
    end else if (response) begin
      reg_ack_q <= 1'b1;
    end else if (release_ack) begin
      reg_ack_q <= 1'b0;
    end
  end

  // Take the result, clear it with the acknowledge
  clock_gate u_response_gate (
    .clk         (cfg_clk),
    .enable      (cfg_reset | response | release_ack),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (response) begin
      reg_rdata_q <= read_q;
      reg_err_q <= error_q;
    end else begin
      reg_rdata_q <= '0;
      reg_err_q <= 1'b0;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_err = reg_err_q;
  assign reg_rdata = reg_rdata_q;

  // Synchronize the request
  // The request synchronizer has no clear, so a core reset never hides a request in flight.
  sync_2ff u_request_sync (
    .clk      (clk),
    .clear    (1'b0),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  // Handshake steps, core side
  // The handshake clears only with the request low, so an access acknowledged before a core reset keeps its result
  // and one that arrives during the reset waits for its end.
  assign handshake_clear = reset & ~request_sync;
  assign capture = request_sync & ~busy_q & ~ack_q;
  assign access = ~reset & busy_q & settle_q[1];

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      busy_q <= 1'b0;
    end else if (capture) begin
      busy_q <= 1'b1;
    end else if (access) begin
      busy_q <= 1'b0;
    end
  end

  // Perform the access in the third cycle after the capture. The table index crosses the die to the merge in a
  // register of its own, and the merge returns the entry from a register one cycle later.
  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      settle_q <= '0;
    end else if (busy_q & ~access) begin
      settle_q <= {settle_q[0], 1'b1};
    end else begin
      settle_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (~request_sync) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end
  end

  // Capture the held fields
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= held_write_q;
    address_q <= held_address_q;
    wdata_q <= held_wdata_q;
  end

  // Decode the address
  assign table_hit = address_q[7] ^ address_q[6];

  for (genvar field = 0; field < FIELDS; field++) begin : g_hit
    assign field_hit[field] = address_q == 8'(8 + field);
  end

  always_comb begin
    known = 1'b0;
    read_only = 1'b0;
    read_value = '0;

    case (address_q)
      8'h00: begin
        known = 1'b1;
        read_only = 1'b1;
        read_value = VERSION;
      end
      8'h01: begin
        known = 1'b1;
        read_value[1:0] = {commit_q, enable_q};
      end
      8'h02: begin
        known = 1'b1;
        read_only = 1'b1;
        read_value[4:0] = {set_loading, set_pending, active_valid, active_bank, frame_active};
      end
      8'h03: begin
        known = 1'b1;
        read_value[4:0] = irq_status_q;
      end
      8'h04: begin
        known = 1'b1;
        read_value[4:0] = irq_enable_q;
      end
      8'h05: begin
        known = 1'b1;
        read_only = 1'b1;
        read_value[15:0] = frame_count_q;
      end
      default: begin
      end
    endcase

    for (int field = 0; field < FIELDS; field++) begin
      if (field_hit[field]) begin
        known = 1'b1;
        read_value[11:0] = pending_value[field];
      end
    end

    if (table_hit) begin
      known = 1'b1;
      read_value[7:0] = table_read_data;
    end
  end

  // Refuse unlisted addresses, read-only writes and values out of range
  assign error = ~known | (write_q & (read_only | |(field_hit & field_range_error)));

  // The write enables leave out the error term, because a writable register refuses a write only on its range.
  assign write_access = access & write_q;

  // Hold the result until the request falls
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (access | handshake_clear),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (access) begin
      read_q <= write_q ? '0 : read_value;
      error_q <= error;
    end else begin
      read_q <= '0;
      error_q <= 1'b0;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
    end else if (write_access && address_q == 8'h01) begin
      enable_q <= wdata_q[0];
    end
  end

  // A commit written in the cycle of a copy stays set, so it is applied at the next frame start.
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_q <= 1'b0;
    end else if (write_access && address_q == 8'h01 && wdata_q[1]) begin
      commit_q <= 1'b1;
    end else if (commit_apply) begin
      commit_q <= 1'b0;
    end
  end

  assign control_enable = enable_q;
  assign commit_pending = commit_q;

  // Interrupts
  assign irq_events = {event_raw_discard, event_raw_framing_error, event_set_length_error, event_set_loaded, event_frame_done};
  assign irq_clear = (write_access && address_q == 8'h03) ? wdata_q[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_enable_q <= '0;
    end else if (write_access && address_q == 8'h04) begin
      irq_enable_q <= wdata_q[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_enable_q);
    end
  end

  sync_2ff u_irq_sync (
    .clk      (cfg_clk),
    .clear    (cfg_reset),
    .async_in (irq_q),
    .sync_out (reg_irq)
  );

  // Frame count
  clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (reset | event_frame_done),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge frame_count_clk) begin
    if (reset) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // Pending and active frame registers
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (reset | commit_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar field = 0; field < FIELDS; field++) begin : g_field
    localparam int WIDTH = FIELD_WIDTH[32*field +: 32];

    logic [WIDTH-1:0] written_value;
    logic [WIDTH-1:0] pending_q;
    logic [WIDTH-1:0] active_q;
    logic             pending_clk;

    assign written_value = wdata_q[WIDTH-1:0];
    assign field_range_error[field] = 12'(written_value) < FIELD_MIN[12*field +: 12] || 12'(written_value) > FIELD_MAX[12*field +: 12];
    assign field_write[field] = write_access & field_hit[field] & ~field_range_error[field];

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (reset | field_write[field]),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (reset) begin
        pending_q <= FIELD_RESET[12*field +: WIDTH];
      end else begin
        pending_q <= written_value;
      end
    end

    always_ff @(posedge active_clk) begin
      if (reset) begin
        active_q <= FIELD_RESET[12*field +: WIDTH];
      end else begin
        active_q <= pending_q;
      end
    end

    assign pending_value[field] = 12'(pending_q);
    assign active_value[field] = 12'(active_q);
  end

  assign frame_width = active_value[0][8:0];
  assign frame_height = active_value[1];
  assign black_level = active_value[2];
  assign zigzag_phase = active_value[3][1:0];
  assign gain_long = active_value[4];
  assign gain_medium = active_value[5];
  assign gain_short = active_value[6];

  // Merge table ports
  // The table address is copied every cycle with no other load, so the placer can put it half way to the tables.
  always_ff @(posedge clk) begin
    table_address_q <= {address_q[7], address_q[5:0]};
  end

  assign table_write = write_access & table_hit;
  assign table_select = table_address_q[6];
  assign table_index = table_address_q[5:0];
  assign table_wdata = wdata_q[7:0];
  assign table_read_select = table_address_q[6];
  assign table_read_index = table_address_q[5:0];

endmodule

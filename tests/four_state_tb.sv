// Four-state reset check

`timescale 1ps/1ps

module four_state_tb;

  localparam int CLK_HALF = 470;
  localparam int CFG_HALF = 2000;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cfg_rst_n = 1'b1;

  logic [63:0] wgt_tdata;
  logic        wgt_tlast;
  logic        wgt_tvalid = 1'b0;
  logic        wgt_tready;
  logic [47:0] raw_tdata;
  logic        raw_tlast;
  logic        raw_tuser;
  logic        raw_tvalid = 1'b0;
  logic        raw_tready;
  logic [79:0] hdr_tdata;
  logic        hdr_tlast;
  logic        hdr_tuser;
  logic        hdr_tvalid;
  logic        hdr_tready = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ajloun_hdr dut (.*);

  // Clocks
  always #(CLK_HALF) clk = ~clk;
  always #(CFG_HALF) cfg_clk = ~cfg_clk;

  // Idle inputs
  // Data, user and last bits are driven unknown while their valid or request is low, as a source may do.
  initial begin
    wgt_tdata = 'x;
    wgt_tlast = 1'bx;
    raw_tdata = 'x;
    raw_tlast = 1'bx;
    raw_tuser = 1'bx;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  end

  // Count edges since each reset fell
  int core_edges_in_reset = 0;
  int cfg_edges_in_reset = 0;
  bit core_checking = 1'b0;
  bit cfg_checking = 1'b0;

  always @(posedge clk) begin
    core_edges_in_reset <= rst_n ? 0 : core_edges_in_reset + 1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges_in_reset <= cfg_rst_n ? 0 : cfg_edges_in_reset + 1;
  end

  // Check outputs between edges
  // Checking starts on the third edge after each reset first falls, where the domain is in reset, and never stops.
  int core_samples = 0;
  int cfg_samples = 0;
  int rdata_samples = 0;
  int hdr_data_samples = 0;
  int unknown_count = 0;

  task automatic report_unknown(input string name, input logic [79:0] value);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) begin
      $display("four_state: %0t ps %s is unknown (%b)", $time, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (core_edges_in_reset >= 3) begin
      core_checking = 1'b1;
    end
    if (core_checking) begin
      core_samples++;
      if ($isunknown(raw_tready)) report_unknown("raw_tready", raw_tready);
      if ($isunknown(wgt_tready)) report_unknown("wgt_tready", wgt_tready);
      if ($isunknown(hdr_tvalid)) report_unknown("hdr_tvalid", hdr_tvalid);
      if ($isunknown(hdr_tlast)) report_unknown("hdr_tlast", hdr_tlast);
      if ($isunknown(hdr_tuser)) report_unknown("hdr_tuser", hdr_tuser);
      if (hdr_tvalid === 1'b1) begin
        hdr_data_samples++;
        if ($isunknown(hdr_tdata)) report_unknown("hdr_tdata", hdr_tdata);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edges_in_reset >= 3) begin
      cfg_checking = 1'b1;
    end
    if (cfg_checking) begin
      cfg_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
      if ($isunknown(reg_err)) report_unknown("reg_err", reg_err);
      if ($isunknown(reg_irq)) report_unknown("reg_irq", reg_irq);
      if (reg_ack === 1'b1 || cfg_edges_in_reset >= 3) begin
        rdata_samples++;
        if ($isunknown(reg_rdata)) report_unknown("reg_rdata", reg_rdata);
      end
    end
  end

  // Register access, four-phase
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int wait_cycles;
    @(negedge cfg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge cfg_clk);
      wait_cycles++;
    end while (reg_ack !== 1'b1 && wait_cycles < 64);
    if (reg_ack !== 1'b1) begin
      $display("four_state: FAIL no acknowledge for address 0x%02h", address);
      $finish;
    end
    read_data = reg_rdata;
    error = reg_err;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    do begin
      @(negedge cfg_clk);
    end while (reg_ack !== 1'b0);
  endtask

  task automatic read_register(input string name, input logic [7:0] address);
    logic [31:0] data;
    logic error;
    access(1'b0, address, 'x, data, error);
    $display("four_state: read %s (0x%02h) = 0x%08h, reg_err %b", name, address, data, error);
  endtask

  task automatic write_register(input string name, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    logic error;
    access(1'b1, address, value, data, error);
    $display("four_state: wrote %s (0x%02h) = 0x%08h, reg_err %b", name, address, value, error);
  endtask

  // Offer one stray quad
  task automatic stray_quad;
    @(negedge clk);
    raw_tdata = 48'h0123_4567_89ab;
    raw_tlast = 1'b0;
    raw_tuser = 1'b0;
    raw_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (raw_tready !== 1'b1);
    @(negedge clk);
    raw_tvalid = 1'b0;
    raw_tdata = 'x;
    raw_tlast = 1'bx;
    raw_tuser = 1'bx;
  endtask

  // Watchdog
  initial begin
    #(10_000_000);
    $display("four_state: FAIL watchdog at %0t ps", $time);
    $finish;
  end

  // Reset sequence
  // A reset that is low from time zero has no falling edge, so both fall a little later.
  initial begin
    #(300);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    $display("four_state: %0t ps both resets low", $time);
    repeat (8) @(posedge cfg_clk);
    #(1234);
    rst_n = 1'b1;
    $display("four_state: %0t ps rst_n released", $time);
    repeat (3) @(posedge cfg_clk);
    #(777);
    cfg_rst_n = 1'b1;
    $display("four_state: %0t ps cfg_rst_n released", $time);
    repeat (400) @(posedge clk);

    // Access the port and raise an interrupt
    read_register("VERSION", 8'h00);
    read_register("STATUS", 8'h02);
    read_register("unlisted", 8'h07);
    write_register("IRQ_ENABLE", 8'h04, 32'h1f);
    stray_quad();
    repeat (64) @(posedge clk);
    read_register("IRQ_STATUS", 8'h03);
    $display("four_state: reg_irq %b after a stray quad", reg_irq);

    // Reset each domain alone
    @(negedge clk);
    rst_n = 1'b0;
    $display("four_state: %0t ps core reset alone", $time);
    repeat (20) @(posedge clk);
    #(313);
    rst_n = 1'b1;
    repeat (100) @(posedge clk);
    read_register("STATUS", 8'h02);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    $display("four_state: %0t ps configuration reset alone", $time);
    repeat (6) @(posedge cfg_clk);
    #(1111);
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    read_register("VERSION", 8'h00);
    repeat (100) @(posedge clk);

    // Summary
    $display("four_state: %0d core samples, %0d cfg samples, %0d reg_rdata samples, %0d hdr_tdata samples",
             core_samples, cfg_samples, rdata_samples, hdr_data_samples);
    if (hdr_data_samples == 0) begin
      $display("four_state: no HDR beat was sent, so hdr_tdata is held to no value");
    end
    if (core_samples == 0 || cfg_samples == 0 || rdata_samples == 0) begin
      $display("four_state: FAIL a domain was never sampled");
    end else if (unknown_count != 0) begin
      $display("four_state: FAIL %0d unknown output samples", unknown_count);
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule

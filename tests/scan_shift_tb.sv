// Scan shift through every chain

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PERIOD = 10_000;
  localparam int MAX_CYCLES = 16384;
  localparam int BURST_START = 8;
  localparam int BURST_LENGTH = 96;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic        hdr_tlast;
  logic        hdr_tuser;
  logic        hdr_tvalid;
  logic        raw_tready;
  logic        reg_ack;
  logic        reg_err;
  logic        reg_irq;
  logic        wgt_tready;
  logic [79:0] hdr_tdata;
  logic [31:0] reg_rdata;

  // Functional inputs stay idle, with both resets released
  ajloun_hdr dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (1'b1),
    .wgt_tdata  (64'd0),
    .wgt_tlast  (1'b0),
    .wgt_tvalid (1'b0),
    .wgt_tready (wgt_tready),
    .raw_tdata  (48'd0),
    .raw_tlast  (1'b0),
    .raw_tuser  (1'b0),
    .raw_tvalid (1'b0),
    .raw_tready (raw_tready),
    .hdr_tdata  (hdr_tdata),
    .hdr_tlast  (hdr_tlast),
    .hdr_tuser  (hdr_tuser),
    .hdr_tvalid (hdr_tvalid),
    .hdr_tready (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at 100 MHz, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) cfg_clk = ~cfg_clk;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0]       lfsr [CHAINS];

  int cycles;
  int flops;
  int total;
  int failures;

  // Find the delay and polarity that explain a chain's output
  task automatic measure(input int chain, output int length, output int inverted);
    logic polarity;
    logic match;
    length = -1;
    inverted = 0;
    for (int delay = 0; delay < cycles - BURST_START - BURST_LENGTH && length < 0; delay++) begin
      polarity = seen[delay][chain] ^ sent[0][chain];
      match = !$isunknown(polarity);
      for (int step = delay; step < cycles && match; step++) begin
        if (seen[step][chain] !== (sent[step - delay][chain] ^ polarity)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        length = delay;
        inverted = polarity;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("flops=%d", flops)) begin
      $display("scan_shift: FAIL +cycles and +flops are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: %0d scan flops, %0d shift cycles at 100 MHz", flops, cycles);

    // Seed one sequence per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end

    // Shift a random burst between zeros, with inputs changing on the falling edge
    // Zeros around the burst leave the chains static between its bits, which keeps the run short.
    scan_en = 1'b1;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      seen[step] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = (step >= BURST_START && step < BURST_START + BURST_LENGTH) ? lfsr[chain][0] : 1'b0;
      end
      sent[step] = scan_in;
      if (step % 500 == 0) begin
        $display("scan_shift: cycle %0d", step);
      end
    end
    @(negedge clk);

    // Output at step t is compared with the input driven in step t - length, so each chain's delay is its length.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      measure(chain, length, inverted);
      if (length < 0) begin
        $display("scan_shift: chain %0d FAIL no delay up to %0d cycles reproduces scan_in at scan_out", chain,
                 cycles - BURST_START - BURST_LENGTH);
        failures++;
      end else if (inverted != (length % 2)) begin
        $display("scan_shift: chain %0d FAIL length %0d, %0s, but %0d inverting stages give %0s", chain, length,
                 inverted ? "inverted" : "true", length, (length % 2) ? "inverted" : "true");
        failures++;
      end else begin
        $display("scan_shift: chain %0d length %0d, %0s", chain, length, inverted ? "inverted" : "true");
        total += length;
      end
    end

    if (failures == 0 && total != flops) begin
      $display("scan_shift: FAIL chains hold %0d flops, the netlist has %0d", total, flops);
    end else if (failures != 0) begin
      $display("scan_shift: FAIL %0d chains", failures);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule

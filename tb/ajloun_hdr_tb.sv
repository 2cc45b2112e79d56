// Ajloun-HDR top-level testbench

module ajloun_hdr_tb;

  // Case file limits
  localparam int MAX_FRAMES = 20;
  localparam int MAX_SETS = 20;
  localparam int MAX_QUADS = 4096;
  localparam int INDEX_WORDS = 4 + 16 * MAX_FRAMES;
  localparam int SET_BEATS = 256;

  // Register map
  localparam logic [7:0] ADDR_VERSION = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h05;
  localparam logic [7:0] ADDR_FRAME_WIDTH = 8'h08;
  localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h09;
  localparam logic [7:0] ADDR_BLACK_LEVEL = 8'h0A;
  localparam logic [7:0] ADDR_ZIGZAG_PHASE = 8'h0B;
  localparam logic [7:0] ADDR_GAIN_LONG = 8'h0C;
  localparam logic [7:0] ADDR_GAIN_MEDIUM = 8'h0D;
  localparam logic [7:0] ADDR_GAIN_SHORT = 8'h0E;
  localparam logic [7:0] ADDR_TABLE_A = 8'h40;
  localparam logic [7:0] ADDR_TABLE_B = 8'h80;

  // CONTROL, STATUS and IRQ bits
  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_COMMIT = 32'h2;
  localparam logic [31:0] STATUS_FRAME_ACTIVE = 32'h01;
  localparam logic [31:0] STATUS_ACTIVE_BANK = 32'h02;
  localparam logic [31:0] STATUS_ACTIVE_VALID = 32'h04;
  localparam logic [31:0] STATUS_SET_PENDING = 32'h08;
  localparam logic [31:0] STATUS_SET_LOADING = 32'h10;
  localparam logic [31:0] IRQ_FRAME_DONE = 32'h01;
  localparam logic [31:0] IRQ_SET_LOADED = 32'h02;
  localparam logic [31:0] IRQ_SET_LENGTH_ERROR = 32'h04;
  localparam logic [31:0] IRQ_RAW_FRAMING_ERROR = 32'h08;
  localparam logic [31:0] IRQ_RAW_DISCARD = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  // Output ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSES = 2;
  localparam int READY_HOLDS = 3;
  localparam int READY_MIXED = 4;
  localparam int READY_LOW = 5;

  // Register values that share no bit with the reset value
  localparam logic [31:0] HEIGHT_BEFORE = 32'hBC7;
  localparam logic [31:0] HEIGHT_RESET = 32'h438;

  // DUT ports
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [63:0] wgt_tdata;
  logic        wgt_tlast;
  logic        wgt_tvalid;
  logic        wgt_tready;
  logic [47:0] raw_tdata;
  logic        raw_tlast;
  logic        raw_tuser;
  logic        raw_tvalid;
  logic        raw_tready;
  logic [79:0] hdr_tdata;
  logic        hdr_tlast;
  logic        hdr_tuser;
  logic        hdr_tvalid;
  logic        hdr_tready;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ajloun_hdr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .wgt_tdata  (wgt_tdata),
    .wgt_tlast  (wgt_tlast),
    .wgt_tvalid (wgt_tvalid),
    .wgt_tready (wgt_tready),
    .raw_tdata  (raw_tdata),
    .raw_tlast  (raw_tlast),
    .raw_tuser  (raw_tuser),
    .raw_tvalid (raw_tvalid),
    .raw_tready (raw_tready),
    .hdr_tdata  (hdr_tdata),
    .hdr_tlast  (hdr_tlast),
    .hdr_tuser  (hdr_tuser),
    .hdr_tvalid (hdr_tvalid),
    .hdr_tready (hdr_tready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  string test_name;
  int    seed;
  real   period_ns;
  int    clk_high_ps;
  int    clk_low_ps;
  int    error_count;
  bit    checks_on;
  longint cycle_count;
  longint watchdog_cycles;
  int unsigned random_state;

  // Case data, one bit wider than the files so that a missing line shows
  logic [32:0] case_index [0:INDEX_WORDS-1];
  logic [64:0] case_weights [0:MAX_SETS*SET_BEATS-1];
  logic [8:0]  case_tables [0:MAX_FRAMES*128-1];
  logic [48:0] case_raw [0:MAX_QUADS-1];
  logic [80:0] case_hdr [0:MAX_QUADS-1];
  int    case_frames;
  int    case_sets;
  int    frame_width [MAX_FRAMES];
  int    frame_height [MAX_FRAMES];
  int    frame_black [MAX_FRAMES];
  int    frame_phase [MAX_FRAMES];
  int    frame_gain_long [MAX_FRAMES];
  int    frame_gain_medium [MAX_FRAMES];
  int    frame_gain_short [MAX_FRAMES];
  int    frame_set [MAX_FRAMES];
  int    frame_first [MAX_FRAMES];

  // Stream queues
  typedef struct packed {
    logic        user;
    logic        last;
    logic [47:0] data;
  } raw_beat_t;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } weight_beat_t;

  typedef struct packed {
    logic [79:0] data;
    logic [79:0] alternate;
    logic        has_alternate;
    logic        user;
    logic        last;
    logic        frame_end;
    logic [15:0] frame;
    logic [15:0] x;
    logic [15:0] y;
  } expected_beat_t;

  raw_beat_t      raw_queue [$];
  raw_beat_t      raw_next;
  bit             raw_valid_next;
  weight_beat_t   weight_next;
  bit             weight_valid_next;
  bit             ready_next;
  weight_beat_t   weight_queue [$];
  expected_beat_t expected_queue [$];

  // Stream driver settings and counters
  int     raw_gap_percent;
  int     raw_gap_max;
  int     raw_gap_count;
  int     weight_gap_percent;
  int     weight_gap_max;
  int     weight_gap_count;
  int     ready_mode;
  int     ready_percent;
  int     ready_count;
  int     ready_sub_mode;
  int     ready_mode_count;
  longint raw_accepted;
  longint weight_accepted;
  longint hdr_received;
  int     frames_received;
  int     frames_queued;

  // Output frame measurement
  longint frame_last_beat_cycle;
  realtime frame_first_beat_time;
  realtime frame_last_beat_time;
  longint frame_first_raw_cycle;
  longint last_beat_cycle;
  longint frame_beat_gap_max;
  int     frame_beats;
  bit     match_primary;
  bit     match_alternate;
  bit     last_frame_on_alternate;

  // Weight port closings outside reset
  int     weight_closed_cycles;
  int     weight_swaps;
  int     weight_beats_at_swap;

  // Reset windows
  int     core_low_edges;
  int     core_high_edges;
  bit     core_closed;
  int     core_close_edge;
  bit     core_weight_open;
  int     config_low_edges;
  int     config_high_edges;
  bit     config_closed;

  // Output handshake history
  bit          hdr_held;
  bit          hdr_unexpected;
  logic [79:0] hdr_held_data;
  logic        hdr_held_last;
  logic        hdr_held_user;

  // Register handshake history
  bit          reg_req_seen;
  bit          reg_ack_seen;
  logic [31:0] reg_rdata_seen;
  logic        reg_err_seen;
  realtime     register_request_time;
  realtime     register_ack_time;
  bit          config_reset_done;
  realtime     fall_time;
  realtime     rise_time;

  // Pending register copy as written
  logic [31:0] pending_value [0:255];
  bit          pending_known [0:255];

  //--------------------------------------------------------------------------
  // Utilities
  //--------------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 25) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (error_count == 25) $display("ERROR further errors are not printed");
    if (error_count == 200) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  // Keep an own generator so that gate runs, which reseed $urandom, repeat exactly
  function automatic int next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state & 32'h7FFF_FFFF);
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + (next_random() % (high - low + 1));
  endfunction

  function automatic bit random_bit();
    return next_random() % 2 == 1;
  endfunction

  function automatic bit random_percent(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic string reset_edge_text();
    if (!rst_n) return $sformatf("clk edge %0d after rst_n fell", core_low_edges);
    return $sformatf("clk edge %0d after rst_n rose", core_high_edges);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_config_cycles(input int count);
    repeat (count) @(posedge cfg_clk);
  endtask

  // Wait for a condition on the core clock, failing after a limit
  task automatic wait_raw_drained(input int limit, input string what);
    int count;
    count = 0;
    while (raw_queue.size() != 0 && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (raw_queue.size() != 0) fail($sformatf("%s: %0d raw quads not accepted after %0d cycles", what, raw_queue.size(), limit));
  endtask

  task automatic wait_weights_drained(input int limit, input string what);
    int count;
    count = 0;
    while (weight_queue.size() != 0 && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (weight_queue.size() != 0) fail($sformatf("%s: %0d weight beats not accepted after %0d cycles", what, weight_queue.size(), limit));
  endtask

  task automatic wait_output_done(input int limit, input string what);
    int count;
    count = 0;
    while (expected_queue.size() != 0 && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (expected_queue.size() != 0) fail($sformatf("%s: %0d output quads missing after %0d cycles", what, expected_queue.size(), limit));
  endtask

  task automatic wait_hdr_beats(input longint target, input int limit, input string what);
    int count;
    count = 0;
    while (hdr_received < target && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (hdr_received < target) fail($sformatf("%s: output beat %0d not seen after %0d cycles", what, target, limit));
  endtask

  //--------------------------------------------------------------------------
  // Case files
  //--------------------------------------------------------------------------

  task automatic load_case(input string name);
    string directory;
    int    total;
    directory = {"tests/cases/", name};

    // Fill with marks that no file line can hold
    for (int i = 0; i < INDEX_WORDS; i++) case_index[i] = {1'b1, 32'h0};
    for (int i = 0; i < MAX_SETS * SET_BEATS; i++) case_weights[i] = {1'b1, 64'h0};
    for (int i = 0; i < MAX_FRAMES * 128; i++) case_tables[i] = {1'b1, 8'h0};
    for (int i = 0; i < MAX_QUADS; i++) case_raw[i] = {1'b1, 48'h0};
    for (int i = 0; i < MAX_QUADS; i++) case_hdr[i] = {1'b1, 80'h0};

    $readmemh({directory, "/index.hex"}, case_index);
    $readmemh({directory, "/weights.hex"}, case_weights);
    $readmemh({directory, "/tables.hex"}, case_tables);
    $readmemh({directory, "/raw.hex"}, case_raw);
    $readmemh({directory, "/hdr.hex"}, case_hdr);

    // Check the index
    case_frames = int'(case_index[0][31:0]);
    case_sets = int'(case_index[1][31:0]);
    if (case_index[0][32] || case_index[1][32] || case_frames < 1 || case_frames > MAX_FRAMES || case_sets < 1 || case_sets > MAX_SETS) begin
      fail($sformatf("case %s: index missing or out of range (frames %0d, sets %0d)", name, case_frames, case_sets));
      case_frames = 0;
      return;
    end
    total = 0;
    for (int f = 0; f < case_frames; f++) begin
      int base;
      base = 4 + 16 * f;
      if (case_index[base + 8][32]) fail($sformatf("case %s: index ends inside frame %0d", name, f));
      frame_width[f] = int'(case_index[base][31:0]);
      frame_height[f] = int'(case_index[base + 1][31:0]);
      frame_black[f] = int'(case_index[base + 2][31:0]);
      frame_phase[f] = int'(case_index[base + 3][31:0]);
      frame_gain_long[f] = int'(case_index[base + 4][31:0]);
      frame_gain_medium[f] = int'(case_index[base + 5][31:0]);
      frame_gain_short[f] = int'(case_index[base + 6][31:0]);
      frame_set[f] = int'(case_index[base + 7][31:0]);
      frame_first[f] = int'(case_index[base + 8][31:0]);
      if (frame_width[f] < 2 || frame_width[f] > 256 || frame_height[f] < 2 || frame_height[f] > 4095 || frame_set[f] >= case_sets || frame_phase[f] > 2)
        fail($sformatf("case %s: frame %0d parameters out of range", name, f));
      if (frame_first[f] + frame_width[f] * frame_height[f] > MAX_QUADS)
        fail($sformatf("case %s: frame %0d exceeds %0d quads", name, f, MAX_QUADS));
      else if (frame_first[f] + frame_width[f] * frame_height[f] > total)
        total = frame_first[f] + frame_width[f] * frame_height[f];
    end

    // Check that every file is long enough
    if (case_weights[case_sets * SET_BEATS - 1][64]) fail($sformatf("case %s: weights.hex shorter than %0d sets", name, case_sets));
    if (case_tables[case_frames * 128 - 1][8]) fail($sformatf("case %s: tables.hex shorter than %0d frames", name, case_frames));
    if (total > 0 && case_raw[total - 1][48]) fail($sformatf("case %s: raw.hex shorter than %0d quads", name, total));
    if (total > 0 && case_hdr[total - 1][80]) fail($sformatf("case %s: hdr.hex shorter than %0d quads", name, total));
    note($sformatf("case %s: %0d frames, %0d weight sets, %0d quads", name, case_frames, case_sets, total));
  endtask

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0);
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Start the configuration clock off the core edges, since the two are asynchronous
  initial begin
    cfg_clk = 1'b0;
    #1.377;
    forever begin
      #2.0;
      cfg_clk = ~cfg_clk;
    end
  end

  //--------------------------------------------------------------------------
  // Raw stream source
  //--------------------------------------------------------------------------

  // Present the queue head until it is taken, since a test may replace the queue during a reset
  function automatic void step_raw_source();
    bit accepted;
    accepted = raw_tvalid && raw_tready;
    if (accepted) begin
      if (checks_on && core_closed) fail($sformatf("raw quad accepted while the core is in reset (%s)", reset_edge_text()));
      if (raw_tuser) frame_first_raw_cycle = cycle_count;
      void'(raw_queue.pop_front());
      raw_accepted++;
    end
    if (raw_tvalid && !accepted && raw_queue.size() != 0) begin
      raw_next = raw_queue[0];
      raw_valid_next = 1'b1;
    end else if (raw_gap_count > 0) begin
      raw_gap_count--;
      raw_valid_next = 1'b0;
    end else if (raw_queue.size() != 0 && raw_gap_percent > 0 && random_percent(raw_gap_percent)) begin
      raw_gap_count = random_range(0, raw_gap_max - 1);
      raw_valid_next = 1'b0;
    end else if (raw_queue.size() != 0) begin
      raw_next = raw_queue[0];
      raw_valid_next = 1'b1;
    end else begin
      raw_next = {random_bit(), random_bit(), 16'(next_random()), 32'(next_random())};
      raw_valid_next = 1'b0;
    end
  endfunction

  // Drive every DUT input on the falling edge, away from the edge that samples it
  always @(negedge clk) begin
    raw_tvalid = raw_valid_next;
    raw_tuser = raw_next.user;
    raw_tlast = raw_next.last;
    raw_tdata = raw_next.data;
  end

  //--------------------------------------------------------------------------
  // Weight stream source
  //--------------------------------------------------------------------------

  function automatic void step_weight_source();
    bit accepted;
    accepted = wgt_tvalid && wgt_tready;
    if (accepted) begin
      if (checks_on && core_closed) fail($sformatf("weight beat accepted while the core is in reset (%s)", reset_edge_text()));
      void'(weight_queue.pop_front());
      weight_accepted++;
    end
    if (wgt_tvalid && !accepted && weight_queue.size() != 0) begin
      weight_next = weight_queue[0];
      weight_valid_next = 1'b1;
    end else if (weight_gap_count > 0) begin
      weight_gap_count--;
      weight_valid_next = 1'b0;
    end else if (weight_queue.size() != 0 && weight_gap_percent > 0 && random_percent(weight_gap_percent)) begin
      weight_gap_count = random_range(0, weight_gap_max - 1);
      weight_valid_next = 1'b0;
    end else if (weight_queue.size() != 0) begin
      weight_next = weight_queue[0];
      weight_valid_next = 1'b1;
    end else begin
      weight_next = {random_bit(), 32'(next_random()), 32'(next_random())};
      weight_valid_next = 1'b0;
    end
  endfunction

  always @(negedge clk) begin
    wgt_tvalid = weight_valid_next;
    wgt_tlast = weight_next.last;
    wgt_tdata = weight_next.data;
  end

  //--------------------------------------------------------------------------
  // HDR output sink and checker
  //--------------------------------------------------------------------------

  // Drive the ready pattern
  function automatic void step_ready();
    int mode;
    if (ready_mode == READY_MIXED) begin
      if (ready_mode_count <= 0) begin
        ready_sub_mode = random_range(READY_ALWAYS, READY_HOLDS);
        ready_mode_count = random_range(200, 800);
        ready_count = 0;
      end
      ready_mode_count--;
      mode = ready_sub_mode;
    end else begin
      mode = ready_mode;
    end
    case (mode)
      READY_ALWAYS: ready_next = 1'b1;
      READY_LOW: ready_next = 1'b0;
      READY_RANDOM: ready_next = random_percent(ready_percent);
      READY_PULSES: begin
        if (ready_count <= 0) begin
          ready_next = 1'b1;
          ready_count = random_range(1, 40);
        end else begin
          ready_next = 1'b0;
          ready_count--;
        end
      end
      READY_HOLDS: begin
        if (ready_count == 0) ready_count = -random_range(50, 400);
        if (ready_count < 0) begin
          ready_next = 1'b0;
          ready_count++;
          if (ready_count == 0) ready_count = random_range(1, 60);
        end else begin
          ready_next = 1'b1;
          ready_count--;
        end
      end
      default: ready_next = 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    hdr_tready = ready_next;
  end

  // Count clk edges since rst_n last changed
  function automatic void track_core_reset();
    if (!rst_n) begin
      if (core_high_edges != 0) begin
        core_low_edges = 0;
        core_close_edge = 0;
      end
      core_high_edges = 0;
      core_low_edges++;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end

    // Take the edge on which the weight port closes as the one on which the domain entered reset
    if (!rst_n && core_low_edges == 1) core_weight_open = wgt_tready;
    if (!rst_n && core_low_edges >= 2 && core_low_edges <= 4 && core_weight_open && !wgt_tready && core_close_edge == 0)
      core_close_edge = core_low_edges;

    core_closed = rst_n ? (core_low_edges >= 4 && core_high_edges <= 4)
                        : (core_low_edges >= 4 || (core_close_edge != 0 && core_low_edges >= core_close_edge));
  endfunction

  // Count bank swaps, the single cycles in which the weight port closes outside reset
  function automatic void track_weight_port();
    if (!checks_on || !rst_n || core_high_edges <= 6) begin
      weight_closed_cycles = 0;
    end else if (!wgt_tready) begin
      weight_closed_cycles++;
      if (weight_closed_cycles == 1) weight_swaps++;
      if (weight_closed_cycles == 2) fail("wgt_tready is 0 for a second cycle outside reset");
      if (wgt_tvalid) weight_beats_at_swap++;
    end else begin
      weight_closed_cycles = 0;
    end
  endfunction

  // Check every output beat against the expected queue
  function automatic void check_output();
    expected_beat_t expected;

    if (checks_on && core_closed && (hdr_tvalid || raw_tready || wgt_tready))
      fail($sformatf("stream ports not closed in the core reset: hdr_tvalid %0d raw_tready %0d wgt_tready %0d (%s)",
                     hdr_tvalid, raw_tready, wgt_tready, reset_edge_text()));

    // A beat may only be offered as part of an expected frame
    if (checks_on && hdr_tvalid && !core_closed && expected_queue.size() == 0 && !hdr_unexpected) begin
      fail($sformatf("hdr_tvalid is 1 with no output expected (data %h)", hdr_tdata));
      hdr_unexpected = 1'b1;
    end
    if (!hdr_tvalid) hdr_unexpected = 1'b0;

    // The weight port opens in the first cycle after reset and stays open
    if (checks_on && rst_n && core_low_edges >= 4 && core_high_edges == 6 && !wgt_tready)
      fail("wgt_tready is still 0 in the first cycle after the core reset ends");

    // Drop what the reset loses, on the edge where the ports close
    if (!rst_n && core_low_edges == 4) begin
      expected_queue.delete();
      hdr_held = 1'b0;
    end

    // Hold rule on the output
    if (checks_on && hdr_held && rst_n && core_high_edges > 5) begin
      if (!hdr_tvalid) fail("hdr_tvalid fell before its beat was accepted");
      else if (hdr_tdata != hdr_held_data || hdr_tlast != hdr_held_last || hdr_tuser != hdr_held_user)
        fail($sformatf("HDR beat changed while waiting for ready: %h became %h", hdr_held_data, hdr_tdata));
    end
    hdr_held = hdr_tvalid && !hdr_tready;
    hdr_held_data = hdr_tdata;
    hdr_held_last = hdr_tlast;
    hdr_held_user = hdr_tuser;

    if (checks_on && hdr_tvalid && hdr_tready) begin
      hdr_received++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("HDR beat %h (user %0d, last %0d) arrived with none expected", hdr_tdata, hdr_tuser, hdr_tlast));
      end else begin
        expected = expected_queue.pop_front();

        // Measure the frame
        if (expected.user) begin
          frame_first_beat_time = $realtime;
          frame_beat_gap_max = 0;
          frame_beats = 0;
          match_primary = 1'b1;
          match_alternate = 1'b1;
        end else if (cycle_count - last_beat_cycle > frame_beat_gap_max) begin
          frame_beat_gap_max = cycle_count - last_beat_cycle;
        end
        last_beat_cycle = cycle_count;
        frame_beats++;

        // Compare flags and data
        if (hdr_tuser != expected.user || hdr_tlast != expected.last)
          fail($sformatf("frame %0d quad (x %0d, y %0d): user/last %0d/%0d, expected %0d/%0d",
                         expected.frame, expected.x, expected.y, hdr_tuser, hdr_tlast, expected.user, expected.last));
        if (expected.has_alternate) begin
          if (hdr_tdata != expected.data) match_primary = 1'b0;
          if (hdr_tdata != expected.alternate) match_alternate = 1'b0;
          if (!match_primary && !match_alternate)
            fail($sformatf("frame %0d quad (x %0d, y %0d): %h matches neither weight set (%h or %h)",
                           expected.frame, expected.x, expected.y, hdr_tdata, expected.data, expected.alternate));
          if (expected.frame_end) last_frame_on_alternate = !match_primary;
        end else if (hdr_tdata != expected.data) begin
          fail($sformatf("frame %0d quad (x %0d, y %0d): got %05h %05h %05h %05h, expected %05h %05h %05h %05h",
                         expected.frame, expected.x, expected.y,
                         hdr_tdata[19:0], hdr_tdata[39:20], hdr_tdata[59:40], hdr_tdata[79:60],
                         expected.data[19:0], expected.data[39:20], expected.data[59:40], expected.data[79:60]));
        end
        if (expected.frame_end) begin
          frame_last_beat_cycle = cycle_count;
          frame_last_beat_time = $realtime;
          frames_received++;
        end
      end
    end

  endfunction

  // Run every rising-edge step in one process, in a fixed order, so that each sees this edge's reset window
  always @(posedge clk) begin
    cycle_count++;
    track_core_reset();
    track_weight_port();
    step_raw_source();
    step_weight_source();
    step_ready();
    check_output();
    if (checks_on && cycle_count > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Register port checker
  //--------------------------------------------------------------------------

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (config_high_edges != 0) config_low_edges = 0;
      config_high_edges = 0;
      config_low_edges++;
    end else if (config_high_edges < 1000000) begin
      config_high_edges++;
    end
    config_closed = cfg_rst_n ? (config_low_edges >= 4 && config_high_edges <= 4) : (config_low_edges >= 4);

    if (checks_on && config_closed && (reg_ack || reg_err || reg_rdata != 0 || reg_irq))
      fail($sformatf("register outputs not 0 in the configuration reset (ack %0d err %0d rdata %h irq %0d)", reg_ack, reg_err, reg_rdata, reg_irq));

    // Four-phase rules, away from a configuration reset
    if (checks_on && cfg_rst_n && config_high_edges > 5) begin
      if (reg_ack && !reg_ack_seen && !reg_req_seen) fail("reg_ack rose without a request");
      if (!reg_ack && reg_ack_seen && reg_req_seen) fail("reg_ack fell while reg_req was still 1");
      if (reg_ack && reg_ack_seen && (reg_rdata != reg_rdata_seen || reg_err != reg_err_seen))
        fail("reg_rdata or reg_err changed while reg_ack was 1");
    end
    reg_req_seen = reg_req;
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    reg_err_seen = reg_err;
  end

  //--------------------------------------------------------------------------
  // Register access
  //--------------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic error, input int hold = 0);
    int count;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    register_request_time = $realtime;

    // Wait for the acknowledge
    count = 0;
    do begin
      @(negedge cfg_clk);
      count++;
    end while (!reg_ack && count < 500);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of 0x%02h after %0d cycles", write ? "write" : "read", address, count));
      read_data = 32'h0;
      error = 1'b1;
      reg_req = 1'b0;
      return;
    end
    read_data = reg_rdata;
    error = reg_err;
    register_ack_time = $realtime;

    // Hold the request for some cycles after the acknowledge
    repeat (hold) begin
      @(negedge cfg_clk);
      if (!reg_ack) fail($sformatf("reg_ack fell with reg_req held after the access to 0x%02h", address));
    end
    reg_req = 1'b0;

    // Finish the handshake
    count = 0;
    do begin
      @(negedge cfg_clk);
      count++;
    end while (reg_ack && count < 500);
    if (reg_ack) fail($sformatf("reg_ack stuck at 1 after the access to 0x%02h", address));
    reg_write = random_bit();
    reg_addr = 8'(next_random());
    reg_wdata = next_random();
  endtask

  function automatic void remember_write(input logic [7:0] address, input logic [31:0] data);
    if (address >= ADDR_FRAME_WIDTH && address <= ADDR_GAIN_SHORT || address >= ADDR_TABLE_A) begin
      pending_value[address] = data;
      pending_known[address] = 1'b1;
    end
  endfunction

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    register_access(1'b1, address, data, read_data, error);
    if (error) fail($sformatf("write of %h to 0x%02h refused", data, address));
    else remember_write(address, data);
    if (read_data != 0) fail($sformatf("reg_rdata %h on the acknowledge of a write to 0x%02h, expected 0", read_data, address));
  endtask

  task automatic write_refused(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    register_access(1'b1, address, data, read_data, error);
    if (!error) fail($sformatf("write of %h to 0x%02h accepted, expected reg_err", data, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic error;
    register_access(1'b0, address, 32'h0, value, error);
    if (error) fail($sformatf("read of 0x%02h refused", address));
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h reads %h, expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic check_refused_read(input logic [7:0] address);
    logic [31:0] value;
    logic        error;
    register_access(1'b0, address, 32'h0, value, error);
    if (!error || value != 0) fail($sformatf("read of unlisted 0x%02h gave err %0d data %h, expected err 1 data 0", address, error, value));
  endtask

  task automatic clear_irq(input logic [31:0] bits);
    write_register(ADDR_IRQ_STATUS, bits);
  endtask

  task automatic check_irq_line(input logic expected);
    wait_config_cycles(6);
    @(negedge cfg_clk);
    if (reg_irq !== expected) fail($sformatf("reg_irq is %0d, expected %0d", reg_irq, expected));
  endtask

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------

  function automatic void forget_pending();
    for (int i = 0; i < 256; i++) pending_known[i] = 1'b0;
    pending_value[ADDR_FRAME_WIDTH] = 256;
    pending_value[ADDR_FRAME_HEIGHT] = 1080;
    pending_value[ADDR_BLACK_LEVEL] = 0;
    pending_value[ADDR_ZIGZAG_PHASE] = 0;
    pending_value[ADDR_GAIN_LONG] = 16;
    pending_value[ADDR_GAIN_MEDIUM] = 16;
    pending_value[ADDR_GAIN_SHORT] = 16;
    for (int a = 32'(ADDR_FRAME_WIDTH); a <= 32'(ADDR_GAIN_SHORT); a++) pending_known[a] = 1'b1;
  endfunction

  task automatic write_if_changed(input logic [7:0] address, input int value);
    if (!pending_known[address] || pending_value[address] != value) write_register(address, value);
  endtask

  // Write the frame's registers and tables where they differ, then enable and commit
  task automatic program_frame(input int f, input bit commit = 1'b1);
    write_if_changed(ADDR_FRAME_WIDTH, frame_width[f]);
    write_if_changed(ADDR_FRAME_HEIGHT, frame_height[f]);
    write_if_changed(ADDR_BLACK_LEVEL, frame_black[f]);
    write_if_changed(ADDR_ZIGZAG_PHASE, frame_phase[f]);
    write_if_changed(ADDR_GAIN_LONG, frame_gain_long[f]);
    write_if_changed(ADDR_GAIN_MEDIUM, frame_gain_medium[f]);
    write_if_changed(ADDR_GAIN_SHORT, frame_gain_short[f]);
    for (int n = 0; n < 64; n++) write_if_changed(ADDR_TABLE_A + 8'(n), 32'(case_tables[128 * f + n][7:0]));
    for (int n = 0; n < 64; n++) write_if_changed(ADDR_TABLE_B + 8'(n), 32'(case_tables[128 * f + 64 + n][7:0]));
    if (commit) write_register(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_COMMIT);
  endtask

  // Send a whole set and wait until the block has taken it, so that the next frame start swaps it in
  task automatic load_set(input int set);
    push_weight_set(set);
    wait_weights_drained(20 * SET_BEATS, "weight set");
    wait_cycles(4);
  endtask

  // Queue a weight set, cut short or run long with the last flag at beat last_beat
  function automatic void push_weight_set(input int set, input int beats = SET_BEATS, input int last_beat = -1);
    weight_beat_t beat;
    if (last_beat < 0) last_beat = beats - 1;
    for (int n = 0; n < beats; n++) begin
      beat.data = case_weights[set * SET_BEATS + (n % SET_BEATS)][63:0];
      if (n >= SET_BEATS) beat.data = ~beat.data;
      beat.last = (n == last_beat);
      weight_queue.push_back(beat);
    end
  endfunction

  function automatic void push_weight_beats(input int set, input int first, input int count, input bit last_on_final);
    weight_beat_t beat;
    for (int n = first; n < first + count; n++) begin
      beat.data = case_weights[set * SET_BEATS + n][63:0];
      beat.last = last_on_final && (n == first + count - 1);
      weight_queue.push_back(beat);
    end
  endfunction

  function automatic void push_raw_frame(input int f);
    raw_beat_t beat;
    int        width;
    width = frame_width[f];
    for (int q = 0; q < frame_width[f] * frame_height[f]; q++) begin
      beat.data = case_raw[frame_first[f] + q][47:0];
      beat.user = (q == 0);
      beat.last = (q % width == width - 1);
      raw_queue.push_back(beat);
    end
  endfunction

  // Expect frame f, or either f or alternate where the weight set is free to be either
  function automatic void push_expected_frame(input int f, input int alternate = -1);
    expected_beat_t expected;
    int             width;
    int             quads;
    width = frame_width[f];
    quads = frame_width[f] * frame_height[f];
    for (int q = 0; q < quads; q++) begin
      expected.data = case_hdr[frame_first[f] + q][79:0];
      expected.has_alternate = (alternate >= 0);
      expected.alternate = (alternate >= 0) ? case_hdr[frame_first[alternate] + q][79:0] : 80'h0;
      expected.user = (q == 0);
      expected.last = (q % width == width - 1);
      expected.frame_end = (q == quads - 1);
      expected.frame = 16'(frames_queued);
      expected.x = 16'(q % width);
      expected.y = 16'(q / width);
      expected_queue.push_back(expected);
    end
    frames_queued++;
  endfunction

  function automatic void push_frame(input int f, input int alternate = -1);
    push_raw_frame(f);
    push_expected_frame(f, alternate);
  endfunction

  // Queue raw quads that carry no frame start, which the block must discard
  function automatic void push_stray_quads(input int count);
    raw_beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat.data = {16'(next_random()), 32'(next_random())};
      beat.user = 1'b0;
      beat.last = (n == count - 1);
      raw_queue.push_back(beat);
    end
  endfunction

  function automatic int frame_cycles(input int f);
    return 16 * (frame_width[f] * (frame_height[f] + 2) + 40) + 200;
  endfunction

  // Poll STATUS until the frame has started
  task automatic wait_frame_active(input string what);
    logic [31:0] status;
    int          count;
    count = 0;
    do begin
      read_register(ADDR_STATUS, status);
      count++;
    end while (!status[0] && count < 200);
    if (!status[0]) fail($sformatf("%s: FRAME_ACTIVE never set", what));
  endtask

  // Check that no raw quad is taken and no output appears for a while
  task automatic check_held(input int cycles, input string what);
    longint raw_before;
    longint hdr_before;
    raw_before = raw_accepted;
    hdr_before = hdr_received;
    wait_cycles(cycles);
    if (raw_accepted != raw_before) fail($sformatf("%s: %0d raw quads accepted while the frame must wait", what, raw_accepted - raw_before));
    if (hdr_received != hdr_before) fail($sformatf("%s: output appeared while the frame must wait", what));
  endtask

  // Pulse a reset asynchronously, part way into a clock period
  task automatic pulse_core_reset(input int low_cycles);
    @(posedge clk);
    #(random_range(50, 850) * period_ns / 1000.0);
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    #(random_range(50, 850) * period_ns / 1000.0);
    rst_n = 1'b1;
    forget_pending();
  endtask

  task automatic pulse_config_reset(input int low_cycles);
    @(posedge cfg_clk);
    #(random_range(1, 3) * 0.9);
    cfg_rst_n = 1'b0;
    wait_config_cycles(low_cycles);
    #(random_range(1, 3) * 0.9);
    cfg_rst_n = 1'b1;
  endtask

  task automatic start_run();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    raw_tvalid = 1'b0;
    raw_tdata = 48'h0;
    raw_tlast = 1'b0;
    raw_tuser = 1'b0;
    wgt_tvalid = 1'b0;
    wgt_tdata = 64'h0;
    wgt_tlast = 1'b0;
    hdr_tready = 1'b0;
    raw_next = '0;
    raw_valid_next = 1'b0;
    weight_next = '0;
    weight_valid_next = 1'b0;
    ready_next = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    forget_pending();

    wait_cycles(12);
    #0.3;
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(8);
    checks_on = 1'b1;
    note("out of reset");
  endtask

  task automatic finish_run();
    wait_cycles(50);
    if (expected_queue.size() != 0) fail($sformatf("%0d output quads still expected at the end", expected_queue.size()));
    if (raw_queue.size() != 0) fail($sformatf("%0d raw quads never accepted", raw_queue.size()));
    if (weight_queue.size() != 0) fail($sformatf("%0d weight beats never accepted", weight_queue.size()));
    note($sformatf("%0d cycles, %0d output quads, %0d errors", cycle_count, hdr_received, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  // Sustained workload at full rate
  task automatic test_workload();
    real pixels_per_ns;
    load_case("workload");
    program_frame(0);
    push_weight_set(frame_set[0]);
    wait_weights_drained(2000, "weight set");
    push_frame(0);
    note("frame queued at full rate");
    wait_output_done(frame_cycles(0), "workload frame");
    if (frames_received != 1) return;

    // Measure the output rate
    pixels_per_ns = 4.0 * (frame_beats - 1) / (frame_last_beat_time - frame_first_beat_time);
    $display("FIGURE mpixel_per_s %0.1f", pixels_per_ns * 1000.0);
    $display("FIGURE cycles %0d", frame_last_beat_cycle - frame_first_raw_cycle);
    note($sformatf("%0d output quads, largest gap %0d cycles", frame_beats, frame_beat_gap_max));
    if (frame_beat_gap_max > 16) fail($sformatf("output beats %0d cycles apart at full rate, expected 16", frame_beat_gap_max));
    check_register(ADDR_FRAME_COUNT, 1);
  endtask

  // Random ready, ready pulses, long holds and gaps in both input streams
  task automatic test_back_pressure();
    raw_gap_percent = 30;
    raw_gap_max = 40;
    weight_gap_percent = 20;
    weight_gap_max = 30;
    ready_mode = READY_MIXED;
    ready_percent = 50;

    // Run the phase frames with a commit between each
    load_case("phases");
    load_set(frame_set[0]);
    for (int f = 0; f < case_frames; f++) begin
      program_frame(f);
      push_frame(f);
      note($sformatf("phase frame %0d queued", f));
      wait_output_done(20 * frame_cycles(f), "phases frame");
    end

    // Load a second set while the first frame runs
    load_case("three_frames");
    program_frame(0);
    push_weight_set(frame_set[0]);
    wait_weights_drained(4000, "first set");
    push_frame(0);
    wait_frame_active("three_frames frame 0");
    load_set(frame_set[1]);
    program_frame(1);
    push_frame(1);
    program_frame(2);
    push_frame(2);
    note("three frames queued under back-pressure");
    wait_output_done(20 * (frame_cycles(0) + frame_cycles(1) + frame_cycles(2)), "three frames");
  endtask

  // Back-to-back frames with a new set, new parameters and new tables
  task automatic test_back_to_back();
    logic [31:0] status;
    load_case("back_to_back");
    program_frame(0);
    push_weight_set(frame_set[0]);
    wait_weights_drained(2000, "first set");
    push_frame(0);
    wait_frame_active("frame 0");
    note("frame 0 started, loading the next set and parameters");
    push_weight_set(frame_set[1]);
    program_frame(1);
    check_register(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_COMMIT);
    read_register(ADDR_STATUS, status);
    if (!status[0]) fail("frame 0 ended before the next frame could be queued behind it");
    if (!status[3]) fail($sformatf("STATUS %h: SET_PENDING not set after the second set", status));
    push_frame(1);
    note("frame 1 queued behind frame 0");
    wait_output_done(frame_cycles(0) + frame_cycles(1), "back-to-back frames");
    check_register(ADDR_FRAME_COUNT, 2);
    check_register(ADDR_CONTROL, CONTROL_ENABLE);
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME_DONE | IRQ_SET_LOADED, IRQ_ALL);
  endtask

  // Second set loaded after the first frame, used by frames 1 and 2
  task automatic test_weight_swap();
    logic [31:0] status;
    load_case("three_frames");
    program_frame(0);
    push_weight_set(frame_set[0]);
    wait_weights_drained(2000, "set A");
    check_register(ADDR_STATUS, STATUS_SET_PENDING);
    push_frame(0);
    wait_frame_active("frame 0");
    push_weight_set(frame_set[1]);
    wait_weights_drained(2000, "set B");
    wait_cycles(4);
    read_register(ADDR_STATUS, status);
    note($sformatf("STATUS %h with set B loaded during frame 0", status));
    if (status != (STATUS_FRAME_ACTIVE | STATUS_ACTIVE_BANK | STATUS_ACTIVE_VALID | STATUS_SET_PENDING))
      fail($sformatf("STATUS %h during frame 0 with set B pending, expected 0f", status));
    program_frame(1);
    push_frame(1);
    program_frame(2);
    push_frame(2);
    wait_output_done(frame_cycles(0) + frame_cycles(1) + frame_cycles(2), "three frames");
    wait_cycles(20);
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID);
    check_register(ADDR_FRAME_COUNT, 3);
  endtask

  // Run every frame of a case in turn, loading each new set before its frame
  task automatic run_case(input string name);
    load_case(name);
    for (int f = 0; f < case_frames; f++) begin
      if (f == 0 || frame_set[f] != frame_set[f - 1]) load_set(frame_set[f]);
      program_frame(f);
      push_frame(f);
      wait_output_done(frame_cycles(f) + 8000, name);
      note($sformatf("%s frame %0d done", name, f));
    end
  endtask

  // Poll CONTROL until the frame start has applied the commit
  task automatic wait_commit_applied(input string what);
    logic [31:0] control;
    int          count;
    count = 0;
    do begin
      read_register(ADDR_CONTROL, control);
      count++;
    end while (control[1] && count < 200);
    if (control[1]) fail($sformatf("%s: COMMIT never applied", what));
  endtask

  // Run every frame of a case with each frame queued behind the one before
  task automatic run_queued(input string name);
    logic [31:0] status;
    int          cycles;
    load_case(name);
    load_set(frame_set[0]);
    cycles = 8000;
    for (int f = 0; f < case_frames; f++) begin
      if (f > 0) begin
        wait_commit_applied($sformatf("%s frame %0d", name, f - 1));
        if (frame_set[f] != frame_set[f - 1]) push_weight_set(frame_set[f]);
      end
      program_frame(f);
      push_frame(f);
      cycles += frame_cycles(f);
      if (f > 0) begin
        read_register(ADDR_STATUS, status);
        if (!status[0]) fail($sformatf("%s: frame %0d ended before frame %0d was queued behind it", name, f - 1, f));
      end
    end
    note($sformatf("%s: %0d frames queued", name, case_frames));
    wait_output_done(cycles, name);
  endtask

  // Narrow stripe, two-row frame, edge colours, every zigzag phase and odd sizes
  task automatic test_edges();
    run_case("narrow");
    run_case("two_rows");
    run_case("edge_colors");
    run_case("phases");
    run_queued("odd");
  endtask

  // Black level, saturation, random data at the limits of every layer, gains over their range, the negative
  // limit of every tap and small shifts on every parameter entry
  task automatic test_levels();
    run_case("levels");
    run_case("noise");
    run_case("gains");
    run_case("clamp");
    run_case("shifts");
  endtask

  // Core reset alone in mid-frame, with every port offered a transfer throughout
  task automatic test_core_reset();
    logic [31:0] value;
    load_case("small");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    weight_gap_percent = 50;
    weight_gap_max = 8;

    // Start a frame and a second set
    program_frame(0);
    push_weight_set(0);
    wait_weights_drained(4000, "set 0");
    push_frame(0);
    wait_frame_active("frame 0");
    push_weight_set(1);
    wait (hdr_received >= 1);
    wait_cycles(random_range(0, 12));

    // Block the output so that a beat is held when the reset arrives
    weight_gap_percent = 0;
    ready_mode = READY_LOW;
    wait_cycles(20);
    push_stray_quads(3);
    note($sformatf("core reset with %0d raw quads and %0d weight beats waiting", raw_queue.size(), weight_queue.size()));
    fork
      pulse_core_reset(14);
      begin
        wait (!rst_n);
        if (!hdr_tvalid) fail("bench: no output beat held when rst_n fell");
        wait (core_closed);
        weight_queue.delete();
        push_weight_set(0);
        read_register(ADDR_FRAME_WIDTH, value);
        if (value != 256) fail($sformatf("read issued in the core reset returned %0d, expected the reset value 256", value));
      end
    join

    // Keep the output blocked a while after reset, so that a stale beat would show
    wait_cycles(12);
    ready_mode = READY_ALWAYS;

    // The rest of the old frame has no frame start and is discarded
    wait_raw_drained(2000, "old frame after reset");
    wait_weights_drained(2000, "set 0 after reset");
    wait_cycles(30);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD | IRQ_SET_LOADED);
    check_register(ADDR_STATUS, STATUS_SET_PENDING);
    check_register(ADDR_CONTROL, 0);
    check_register(ADDR_FRAME_COUNT, 0);

    // Run a whole frame on the set whose first beat met the first cycle after reset
    note("frame after the reset");
    program_frame(0);
    push_frame(0);
    wait_output_done(frame_cycles(0), "frame after reset");
    check_register(ADDR_FRAME_COUNT, 1);

    // Hold a frame start through a second reset, then run it
    write_register(ADDR_CONTROL, 0);
    push_raw_frame(0);
    check_held(300, "frame start with ENABLE 0");
    note("second core reset with a frame start waiting");
    pulse_core_reset(10);
    check_held(300, "frame start after reset with no weights");
    push_weight_set(0);
    push_expected_frame(0);
    program_frame(0);
    wait_output_done(frame_cycles(0) + 2000, "frame held through reset");
    check_register(ADDR_FRAME_COUNT, 1);
  endtask

  // Configuration reset alone in mid-frame and in every phase of an access
  task automatic test_config_reset();
    logic [31:0] value;
    int          reads_after;
    load_case("small");
    program_frame(0);
    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    push_weight_set(0);
    wait_weights_drained(2000, "set 0");
    push_frame(0);
    wait_frame_active("frame 0");
    push_weight_set(1);
    push_frame(1);

    // Reset the configuration side during reads while the core runs
    config_reset_done = 1'b0;
    fork
      begin
        wait (hdr_received >= 2);
        wait (reg_req);
        wait_config_cycles(2);
        note("configuration reset during a read");
        pulse_config_reset(6);
        config_reset_done = 1'b1;
      end
      begin
        reads_after = 0;
        while (reads_after < 2) begin
          read_register(ADDR_FRAME_WIDTH, value);
          if (value != frame_width[0]) fail($sformatf("FRAME_WIDTH read %0d around the configuration reset", value));
          if (config_reset_done) reads_after++;
        end
      end
    join
    wait_output_done(2 * frame_cycles(0), "frames through the configuration reset");

    // Check that the core registers kept their values
    check_register(ADDR_FRAME_HEIGHT, frame_height[0]);
    check_register(ADDR_BLACK_LEVEL, frame_black[0]);
    check_register(ADDR_GAIN_SHORT, frame_gain_short[0]);
    check_register(ADDR_TABLE_B + 7, 32'(case_tables[64 + 7][7:0]));
    check_register(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    check_register(ADDR_FRAME_COUNT, 2);
    check_irq_line(1'b1);

    // Hold a write through a reset, served in the first cycle after it
    fork
      pulse_config_reset(8);
      begin
        wait_config_cycles(2);
        write_register(ADDR_IRQ_ENABLE, IRQ_ALL);
      end
    join
    check_register(ADDR_IRQ_ENABLE, IRQ_ALL);

    // Sweep the reset over the phases of a read and a write
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] height;
      height = 100 + offset;
      fork
        begin
          wait_config_cycles(1 + offset);
          pulse_config_reset(5);
        end
        begin
          if (offset % 2 == 1) begin
            read_register(ADDR_FRAME_HEIGHT, value);
            if (value != height - 1) fail($sformatf("FRAME_HEIGHT read %0d around a configuration reset, expected %0d", value, height - 1));
          end
          write_register(ADDR_FRAME_HEIGHT, height);
        end
      join
      check_register(ADDR_FRAME_HEIGHT, height);
    end
    note("configuration reset sweep done");
    check_irq_line(1'b1);
  endtask

  // Core reset in each phase of a register read and write
  task automatic test_handshake_reset();
    string   timing;
    realtime request_time;
    realtime ack_time;
    int      before_count;
    int      after_count;
    before_count = 0;
    after_count = 0;

    for (int step = 0; step < 40; step++) begin
      bit          write;
      real         offset_ns;
      logic [31:0] value;
      logic        error;
      write = (step % 2 == 1);
      offset_ns = -8.0 + 4.7 * (step / 2);

      // Set the starting value
      if (!write) write_register(ADDR_FRAME_HEIGHT, HEIGHT_BEFORE);
      wait_config_cycles(3);

      // Start the access and the reset at a set distance
      fork
        begin
          if (offset_ns < 0) begin
            wait_config_cycles(3);
          end
          register_access(write, ADDR_FRAME_HEIGHT, HEIGHT_BEFORE, value, error);
        end
        begin
          if (offset_ns >= 0) begin
            wait (reg_req);
            #(offset_ns);
          end else begin
            @(posedge cfg_clk);
            #(12.0 + offset_ns);
          end
          fall_time = $realtime;
          rst_n = 1'b0;
          wait_cycles(20);
          #(0.3);
          rst_n = 1'b1;
          rise_time = $realtime;
        end
      join
      forget_pending();
      wait_cycles(10);
      if (error) fail($sformatf("access refused around a core reset (step %0d)", step));
      request_time = register_request_time;
      ack_time = register_ack_time;
      timing = $sformatf("step %0d: request %0.1f ns, acknowledge %0.1f ns, rst_n low %0.1f to %0.1f ns",
                         step, request_time, ack_time, fall_time, rise_time);

      // Judge the outcome
      if (!write) begin
        if (value != HEIGHT_BEFORE && value != HEIGHT_RESET)
          fail($sformatf("read around a core reset returned %h, expected %h or %h (%s)", value, HEIGHT_BEFORE, HEIGHT_RESET, timing));
        else if (ack_time < fall_time && value != HEIGHT_BEFORE)
          fail($sformatf("read acknowledged before the core reset returned %h (%s)", value, timing));
        else if (request_time > fall_time + 4 * period_ns && value != HEIGHT_RESET)
          fail($sformatf("read issued during the core reset returned %h (%s)", value, timing));
      end else begin
        read_register(ADDR_FRAME_HEIGHT, value);
        if (value != HEIGHT_BEFORE && value != HEIGHT_RESET)
          fail($sformatf("register holds %h after a write around a core reset (%s)", value, timing));
        else if (ack_time < fall_time && value != HEIGHT_RESET)
          fail($sformatf("write acknowledged before the core reset survived it (%s)", timing));
        else if (request_time > fall_time + 4 * period_ns && value != HEIGHT_BEFORE)
          fail($sformatf("write issued during the core reset was lost (%s)", timing));
      end
      if (request_time > fall_time + 4 * period_ns && ack_time < rise_time)
        fail($sformatf("access issued during the core reset was acknowledged before it ended (%s)", timing));
      if (value == (write ? HEIGHT_RESET : HEIGHT_BEFORE)) before_count++;
      else after_count++;
    end
    note($sformatf("%0d accesses served before the reset, %0d after", before_count, after_count));
    if (before_count == 0 || after_count == 0) fail("the sweep did not reach both outcomes");
    test_both_resets();

    // Check that the core still runs frames
    load_case("small");
    program_frame(0);
    push_weight_set(0);
    push_frame(0);
    wait_output_done(frame_cycles(0) + 2000, "frame after the handshake resets");
  endtask

  // Both resets around one access, with rst_n still low at the sixth cfg_clk edge after cfg_rst_n falls
  task automatic test_both_resets();
    int acknowledged;
    acknowledged = 0;
    for (int step = 0; step < 42; step++) begin
      bit          write;
      bit          core_first;
      int          request_cycles;
      real         core_delay_ns;
      bit          ack_late;
      logic [31:0] value;
      write = (step % 2 == 1);
      core_first = (step < 12);
      request_cycles = core_first ? step / 2 : (step - 12) / 10;
      core_delay_ns = 0.4 + 1.3 * (((step - 12) / 2) % 5);
      write_register(ADDR_FRAME_HEIGHT, HEIGHT_BEFORE);
      wait_config_cycles(2);

      // Put the core into reset first, or let it follow the configuration reset
      @(negedge cfg_clk);
      if (core_first) begin
        #0.3;
        rst_n = 1'b0;
        @(negedge cfg_clk);
      end
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = ADDR_FRAME_HEIGHT;
      reg_wdata = 32'h123;
      ack_late = 1'b0;
      fork
        begin
          repeat (request_cycles) @(negedge cfg_clk);
          #0.2;
          cfg_rst_n = 1'b0;
          if (!core_first) begin
            #(core_delay_ns);
            rst_n = 1'b0;
          end
          repeat (6) @(posedge cfg_clk);
          #0.3;
          rst_n = 1'b1;
          if (!core_first) wait_config_cycles(2);
          #0.2;
          cfg_rst_n = 1'b1;
        end

        // Lower the request during the configuration reset
        begin
          wait (!cfg_rst_n);
          @(negedge cfg_clk);
          if (reg_ack) acknowledged++;
          reg_req = 1'b0;
        end

        // No acknowledge once the configuration side has entered reset
        begin
          wait (!cfg_rst_n);
          repeat (4) @(posedge cfg_clk);
          repeat (30) begin
            @(posedge cfg_clk);
            if (reg_ack) ack_late = 1'b1;
          end
        end
      join
      forget_pending();
      if (ack_late) fail($sformatf("step %0d: reg_ack rose for an access abandoned by the configuration reset", step));
      check_register(ADDR_FRAME_HEIGHT, HEIGHT_RESET);
      check_register(ADDR_CONTROL, 0);
    end
    note($sformatf("both resets: 42 accesses abandoned, %0d acknowledged before the configuration reset", acknowledged));
  endtask

  // Short, long and overlapping weight sets, and a set meeting a frame start
  task automatic test_weight_rules();
    int          active;
    int          on_new;
    int          on_old;
    load_case("small");
    program_frame(0);

    // Short set, with its loading flag seen part way
    push_weight_beats(1, 0, 50, 1'b0);
    wait_weights_drained(500, "short set start");
    wait_cycles(4);
    check_register(ADDR_STATUS, STATUS_SET_LOADING);
    push_weight_beats(1, 50, 50, 1'b1);
    wait_weights_drained(500, "short set");
    wait_cycles(4);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LENGTH_ERROR, IRQ_ALL);
    check_register(ADDR_STATUS, 0);
    clear_irq(IRQ_ALL);

    // No complete set, so the frame waits
    push_frame(0);
    check_held(1500, "frame with only a short set");

    // Long set
    push_weight_set(1, 300, 299);
    wait_weights_drained(1000, "long set");
    wait_cycles(4);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LENGTH_ERROR, IRQ_ALL);
    check_register(ADDR_STATUS, 0);
    check_held(500, "frame with only a long set");
    clear_irq(IRQ_ALL);

    // Complete set releases the frame
    note("complete set 0");
    push_weight_set(0);
    wait_output_done(frame_cycles(0) + 1000, "frame on set 0");
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID | STATUS_ACTIVE_BANK);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LOADED | IRQ_FRAME_DONE, IRQ_ALL);

    // First beat of a new set clears the pending flag
    push_weight_set(1);
    wait_weights_drained(1000, "set 1");
    wait_cycles(4);
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID | STATUS_ACTIVE_BANK | STATUS_SET_PENDING);
    push_weight_beats(0, 0, 60, 1'b1);
    wait_weights_drained(1000, "cut set");
    wait_cycles(4);
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID | STATUS_ACTIVE_BANK);
    push_frame(0);
    wait_output_done(frame_cycles(0) + 1000, "frame after a cut set");
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID | STATUS_ACTIVE_BANK);

    // New set overwrites a pending one
    push_weight_set(0);
    push_weight_set(1);
    wait_weights_drained(2000, "two sets");
    push_frame(1);
    wait_output_done(frame_cycles(1) + 1000, "frame on the overwriting set");
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID);

    // Second set started before the first frame holds that frame
    note("core reset, then set 0 followed by half of set 1");
    pulse_core_reset(10);
    wait_cycles(10);
    program_frame(0);
    push_weight_set(0);
    push_weight_beats(1, 0, 128, 1'b0);
    wait_weights_drained(2000, "set 0 and half of set 1");
    push_frame(1);
    check_held(1500, "frame while its set is incomplete");
    push_weight_beats(1, 128, 128, 1'b1);
    wait_output_done(frame_cycles(1) + 1000, "frame on the completed set");
    active = 1;

    // Sweep the last beat of the next set across the frame start
    on_new = 0;
    on_old = 0;
    for (int step = 0; step < 10; step++) begin
      int     delay;
      int     next;
      longint anchor;
      next = 1 - active;
      delay = step * 9;
      anchor = hdr_received + frame_width[0] * frame_height[0] - 3;
      push_frame(active);
      push_frame(active, next);
      push_weight_beats(next, 0, SET_BEATS - 1, 1'b0);
      wait_hdr_beats(anchor, frame_cycles(0) + 1000, "frame before the swap");
      wait_cycles(delay);
      push_weight_beats(next, SET_BEATS - 1, 1, 1'b1);
      push_frame(next);
      wait_output_done(3 * frame_cycles(0) + 1000, "frames around the swap");
      if (last_frame_on_alternate) on_new++;
      else on_old++;
      active = next;
    end
    note($sformatf("set completion against frame start: %0d frames took the new set, %0d the old", on_new, on_old));

    // Sweep the first beat of a new set across a frame start that swaps in a pending set
    on_new = 0;
    on_old = 0;
    weight_beats_at_swap = 0;
    for (int step = 0; step < 14; step++) begin
      int pending;
      int swaps_before;
      pending = 1 - active;
      load_set(pending);
      wait_cycles(20);
      swaps_before = weight_swaps;
      push_frame(pending, active);
      wait_cycles(step);
      push_weight_set(active);
      wait_output_done(frame_cycles(0) + 1000, "frame around the first beat of a set");
      wait_weights_drained(1000, "set after the swap");

      // A swap closes the weight port for one cycle, and only a swapped frame runs on the pending set
      if (weight_swaps - swaps_before > 1) fail($sformatf("step %0d: %0d bank swaps for one frame", step, weight_swaps - swaps_before));
      if (last_frame_on_alternate && weight_swaps != swaps_before)
        fail($sformatf("step %0d: the weight port closed for a swap, but the frame ran on the active set", step));
      if (!last_frame_on_alternate && weight_swaps == swaps_before)
        fail($sformatf("step %0d: the frame ran on the pending set with no cycle of wgt_tready at 0", step));
      if (last_frame_on_alternate) begin
        on_old++;
      end else begin
        on_new++;
        active = pending;
      end
      wait_cycles(4);
      check_register(ADDR_STATUS, STATUS_ACTIVE_VALID | STATUS_SET_PENDING, STATUS_ACTIVE_VALID | STATUS_SET_PENDING | STATUS_SET_LOADING);
      check_register(ADDR_IRQ_STATUS, 0, IRQ_SET_LENGTH_ERROR);
    end
    note($sformatf("first beat against a swap: %0d frames swapped, %0d kept the active set, %0d beats met the swap cycle",
                   on_new, on_old, weight_beats_at_swap));
    if (on_new == 0 || on_old == 0) fail("the first-beat sweep did not reach both outcomes");
    if (weight_beats_at_swap == 0) fail("no first beat was offered in the cycle of a swap");
  endtask

  // Reset values, fields, refused accesses, interrupts and commit
  task automatic test_registers();
    logic [7:0]  unlisted [8];

    // Reset values
    check_register(ADDR_VERSION, 32'h0001_0000);
    check_register(ADDR_CONTROL, 0);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_IRQ_STATUS, 0);
    check_register(ADDR_IRQ_ENABLE, 0);
    check_register(ADDR_FRAME_COUNT, 0);
    check_register(ADDR_FRAME_WIDTH, 256);
    check_register(ADDR_FRAME_HEIGHT, 1080);
    check_register(ADDR_BLACK_LEVEL, 0);
    check_register(ADDR_ZIGZAG_PHASE, 0);
    check_register(ADDR_GAIN_LONG, 16);
    check_register(ADDR_GAIN_MEDIUM, 16);
    check_register(ADDR_GAIN_SHORT, 16);
    if (reg_irq) fail("reg_irq is 1 after reset");
    note("reset values checked");

    // Unlisted addresses
    unlisted = '{8'h06, 8'h07, 8'h0F, 8'h10, 8'h3F, 8'hC0, 8'hE5, 8'hFF};
    foreach (unlisted[i]) begin
      check_refused_read(unlisted[i]);
      write_refused(unlisted[i], 32'hFFFF_FFFF);
    end

    // Read-only registers
    write_refused(ADDR_VERSION, 32'h0);
    write_refused(ADDR_STATUS, 32'h1F);
    write_refused(ADDR_FRAME_COUNT, 32'h1234);
    check_register(ADDR_VERSION, 32'h0001_0000);
    check_register(ADDR_STATUS, 0);
    check_register(ADDR_FRAME_COUNT, 0);

    // Field ranges
    write_register(ADDR_FRAME_WIDTH, 2);
    check_register(ADDR_FRAME_WIDTH, 2);
    write_register(ADDR_FRAME_WIDTH, 256);
    write_refused(ADDR_FRAME_WIDTH, 0);
    write_refused(ADDR_FRAME_WIDTH, 1);
    write_refused(ADDR_FRAME_WIDTH, 257);
    write_refused(ADDR_FRAME_WIDTH, 511);
    check_register(ADDR_FRAME_WIDTH, 256);
    write_register(ADDR_FRAME_HEIGHT, 4095);
    check_register(ADDR_FRAME_HEIGHT, 4095);
    write_register(ADDR_FRAME_HEIGHT, 2);
    write_refused(ADDR_FRAME_HEIGHT, 1);
    write_refused(ADDR_FRAME_HEIGHT, 0);
    check_register(ADDR_FRAME_HEIGHT, 2);
    write_register(ADDR_ZIGZAG_PHASE, 2);
    write_refused(ADDR_ZIGZAG_PHASE, 3);
    check_register(ADDR_ZIGZAG_PHASE, 2);

    // Range is checked on the listed bits alone
    write_register(ADDR_FRAME_WIDTH, 32'h300);
    check_register(ADDR_FRAME_WIDTH, 256);
    write_refused(ADDR_FRAME_WIDTH, 32'hFFFF_FE01);
    write_register(ADDR_FRAME_HEIGHT, 32'h1002);
    check_register(ADDR_FRAME_HEIGHT, 2);
    write_refused(ADDR_FRAME_HEIGHT, 32'h1000);
    write_register(ADDR_ZIGZAG_PHASE, 32'hFFFF_FFFD);
    check_register(ADDR_ZIGZAG_PHASE, 1);
    write_refused(ADDR_ZIGZAG_PHASE, 32'h7);
    check_register(ADDR_ZIGZAG_PHASE, 1);

    // Hold reg_req for up to three cycles after reg_ack
    for (int hold = 0; hold < 4; hold++) begin
      logic [31:0] value;
      logic        error;
      register_access(1'b1, ADDR_BLACK_LEVEL, 32'h5A0 + hold, value, error, hold);
      if (error || value != 0) fail($sformatf("write with reg_req held %0d cycles gave err %0d data %h", hold, error, value));
      register_access(1'b0, ADDR_BLACK_LEVEL, 32'h0, value, error, hold);
      if (error || value != 32'h5A0 + hold)
        fail($sformatf("read with reg_req held %0d cycles gave err %0d data %h, expected %h", hold, error, value, 32'h5A0 + hold));
    end
    remember_write(ADDR_BLACK_LEVEL, 32'h5A3);

    // Unlisted bits read 0 and ignore writes
    write_register(ADDR_BLACK_LEVEL, 32'hFFFF_FABC);
    check_register(ADDR_BLACK_LEVEL, 32'hABC);
    write_register(ADDR_GAIN_LONG, 32'h1234_5FFF);
    check_register(ADDR_GAIN_LONG, 32'hFFF);
    write_register(ADDR_GAIN_MEDIUM, 32'h0000_0123);
    check_register(ADDR_GAIN_MEDIUM, 32'h123);
    write_register(ADDR_GAIN_SHORT, 32'hFFFF_F001);
    check_register(ADDR_GAIN_SHORT, 32'h001);
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_register(ADDR_IRQ_ENABLE, IRQ_ALL);
    write_register(ADDR_IRQ_ENABLE, 0);
    write_register(ADDR_TABLE_A + 3, 32'h0000_01A5);
    check_register(ADDR_TABLE_A + 3, 32'hA5);

    // Every table entry holds its own value
    for (int n = 0; n < 64; n++) write_register(ADDR_TABLE_A + 8'(n), (n * 37 + 11) & 32'hFF);
    for (int n = 0; n < 64; n++) write_register(ADDR_TABLE_B + 8'(n), (n * 91 + 200) & 32'hFF);
    for (int n = 0; n < 64; n++) check_register(ADDR_TABLE_A + 8'(n), (n * 37 + 11) & 32'hFF);
    for (int n = 0; n < 64; n++) check_register(ADDR_TABLE_B + 8'(n), (n * 91 + 200) & 32'hFF);
    note("fields and tables checked");

    // Discard interrupt, masked and then enabled
    push_stray_quads(3);
    wait_raw_drained(500, "stray quads");
    wait_cycles(10);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD);
    check_irq_line(1'b0);
    write_register(ADDR_IRQ_ENABLE, IRQ_RAW_DISCARD);
    check_irq_line(1'b1);
    clear_irq(IRQ_ALL & ~IRQ_RAW_DISCARD);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD);
    clear_irq(IRQ_RAW_DISCARD);
    check_register(ADDR_IRQ_STATUS, 0);
    check_irq_line(1'b0);

    // Event against clear on one bit, with quads discarded all the time
    push_stray_quads(150);
    wait_cycles(20);
    clear_irq(IRQ_RAW_DISCARD);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD);
    wait_raw_drained(4000, "stream of stray quads");
    clear_irq(IRQ_RAW_DISCARD);

    // Commit requested while disabled, frame held until enabled
    load_case("small");
    program_frame(0, 1'b0);
    write_register(ADDR_CONTROL, CONTROL_COMMIT);
    check_register(ADDR_CONTROL, CONTROL_COMMIT);
    write_register(ADDR_IRQ_ENABLE, IRQ_SET_LOADED | IRQ_SET_LENGTH_ERROR);
    push_weight_beats(0, 0, 10, 1'b1);
    wait_weights_drained(500, "short set");
    wait_cycles(10);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LENGTH_ERROR);
    check_irq_line(1'b1);
    clear_irq(IRQ_ALL);
    check_irq_line(1'b0);
    push_weight_set(0);
    wait_weights_drained(500, "set 0");
    wait_cycles(10);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LOADED);
    check_irq_line(1'b1);
    check_register(ADDR_STATUS, STATUS_SET_PENDING);
    push_frame(0);
    check_held(800, "frame with ENABLE 0");
    check_register(ADDR_CONTROL, CONTROL_COMMIT);

    // Writing 0 to COMMIT leaves the request standing
    write_register(ADDR_CONTROL, CONTROL_ENABLE);
    wait_output_done(frame_cycles(0), "frame after enable");
    check_register(ADDR_CONTROL, CONTROL_ENABLE);
    check_register(ADDR_FRAME_COUNT, 1);
    check_register(ADDR_IRQ_STATUS, IRQ_SET_LOADED | IRQ_FRAME_DONE);
    write_register(ADDR_IRQ_ENABLE, IRQ_FRAME_DONE);
    check_irq_line(1'b1);
    clear_irq(IRQ_FRAME_DONE);
    check_irq_line(1'b0);

    // Updates without commit leave the frame alone
    write_register(ADDR_GAIN_LONG, frame_gain_long[0] ^ 32'h5A5);
    write_register(ADDR_BLACK_LEVEL, frame_black[0] ^ 32'h0F0);
    for (int n = 0; n < 64; n += 7) write_register(ADDR_TABLE_A + 8'(n), 32'(~case_tables[n][7:0]));
    push_frame(0);
    wait_output_done(frame_cycles(0), "frame with uncommitted updates");
    check_register(ADDR_GAIN_LONG, frame_gain_long[0] ^ 32'h5A5);
    check_register(ADDR_FRAME_COUNT, 2);

    // Updates written while idle apply at the next frame
    load_case("phases");
    load_set(frame_set[0]);
    program_frame(0);
    push_frame(0);
    wait_output_done(frame_cycles(0) + 2000, "phase frame 0");
    wait_cycles(30);
    check_register(ADDR_STATUS, STATUS_ACTIVE_VALID, STATUS_FRAME_ACTIVE | STATUS_ACTIVE_VALID);
    program_frame(1);
    check_register(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_COMMIT);
    push_frame(1);
    wait_output_done(frame_cycles(1), "phase frame 1 after an idle commit");
    check_register(ADDR_CONTROL, CONTROL_ENABLE);
    check_register(ADDR_FRAME_COUNT, 4);
    test_commit_sweep();
  endtask

  // Sweep an idle frame start over a COMMIT write, one clk cycle a step
  task automatic test_commit_sweep();
    logic [31:0] control;
    int          active;
    int          on_new;
    int          on_old;
    load_case("commit");
    load_set(frame_set[0]);
    program_frame(0);
    push_frame(0);
    wait_output_done(frame_cycles(0) + 2000, "commit frame 0");
    active = 0;
    on_new = 0;
    on_old = 0;
    for (int step = 0; step < 32; step++) begin
      int next;
      next = 1 - active;
      program_frame(next, 1'b0);
      wait_cycles(20);
      fork
        write_register(ADDR_CONTROL, CONTROL_ENABLE | CONTROL_COMMIT);
        begin
          wait (reg_req);
          wait_cycles(step);
          push_frame(active, next);
        end
      join
      wait_output_done(frame_cycles(0) + 1000, "frame around a commit");
      read_register(ADDR_CONTROL, control);

      // A frame on the new values must have taken the commit with it
      if (last_frame_on_alternate) begin
        on_new++;
        if (control[1]) fail($sformatf("step %0d: the frame ran on the committed values, but COMMIT still reads 1", step));
      end else begin
        on_old++;
        if (!control[1]) fail($sformatf("step %0d: the frame ran on the old values, but COMMIT reads 0", step));
        push_frame(next);
        wait_output_done(frame_cycles(0) + 1000, "frame after a late commit");
        check_register(ADDR_CONTROL, CONTROL_ENABLE);
      end
      active = next;
    end
    note($sformatf("frame start against COMMIT: %0d frames on the new values, %0d on the old", on_new, on_old));
    if (on_new == 0 || on_old == 0) fail("the commit sweep did not reach both outcomes");
  endtask

  // Misplaced frame flags and quads outside a frame
  task automatic test_stream_errors();
    raw_beat_t beat;
    int        quads;
    load_case("small");
    quads = frame_width[0] * frame_height[0];
    program_frame(0);
    push_weight_set(0);
    wait_weights_drained(1000, "set 0");

    // Stray quads before any frame
    push_stray_quads(5);
    wait_raw_drained(500, "stray quads");
    wait_cycles(10);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD | IRQ_SET_LOADED);
    check_register(ADDR_STATUS, STATUS_SET_PENDING);
    clear_irq(IRQ_ALL);

    // Frame start flag inside a frame
    push_frame(0);
    beat = raw_queue[5];
    beat.user = 1'b1;
    raw_queue[5] = beat;
    wait_output_done(frame_cycles(0), "frame with a second start flag");
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_FRAMING_ERROR | IRQ_FRAME_DONE);
    clear_irq(IRQ_ALL);

    // Row end flag on the wrong column
    push_frame(0);
    beat = raw_queue[1];
    beat.last = 1'b1;
    raw_queue[1] = beat;
    wait_output_done(frame_cycles(0), "frame with an early row end");
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_FRAMING_ERROR | IRQ_FRAME_DONE);
    clear_irq(IRQ_ALL);

    // Row end flag missing
    push_frame(0);
    beat = raw_queue[frame_width[0] - 1];
    beat.last = 1'b0;
    raw_queue[frame_width[0] - 1] = beat;
    wait_output_done(frame_cycles(0), "frame without a row end");
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_FRAMING_ERROR | IRQ_FRAME_DONE);
    clear_irq(IRQ_ALL);

    // Last flag missing on the final quad
    push_frame(0);
    beat = raw_queue[quads - 1];
    beat.last = 1'b0;
    raw_queue[quads - 1] = beat;
    wait_output_done(frame_cycles(0), "frame without its last row end");
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_FRAMING_ERROR | IRQ_FRAME_DONE);
    clear_irq(IRQ_ALL);

    // Stray quads between frames, then a clean frame
    wait_cycles(50);
    push_stray_quads(4);
    wait_raw_drained(500, "stray quads between frames");
    wait_cycles(10);
    check_register(ADDR_IRQ_STATUS, IRQ_RAW_DISCARD);
    clear_irq(IRQ_ALL);
    push_frame(0);
    wait_output_done(frame_cycles(0), "clean frame");
    check_register(ADDR_IRQ_STATUS, IRQ_FRAME_DONE);
    check_register(ADDR_FRAME_COUNT, 5);
  endtask

  //--------------------------------------------------------------------------
  // Run selection
  //--------------------------------------------------------------------------

  initial begin
    error_count = 0;
    checks_on = 1'b0;
    cycle_count = 0;
    watchdog_cycles = 400000;
    raw_gap_percent = 0;
    raw_gap_max = 1;
    raw_gap_count = 0;
    weight_gap_percent = 0;
    weight_gap_max = 1;
    weight_gap_count = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_count = 0;
    ready_sub_mode = READY_ALWAYS;
    ready_mode_count = 0;
    raw_accepted = 0;
    weight_accepted = 0;
    hdr_received = 0;
    frames_received = 0;
    frames_queued = 0;
    frame_beats = 0;
    frame_beat_gap_max = 0;
    frame_first_raw_cycle = 0;
    last_beat_cycle = 0;
    last_frame_on_alternate = 1'b0;
    weight_closed_cycles = 0;
    weight_swaps = 0;
    weight_beats_at_swap = 0;
    core_low_edges = 0;
    core_high_edges = 1000000;
    core_closed = 1'b0;
    core_close_edge = 0;
    core_weight_open = 1'b0;
    config_low_edges = 0;
    config_high_edges = 1000000;
    config_closed = 1'b0;
    hdr_held = 1'b0;
    hdr_unexpected = 1'b0;
    reg_req_seen = 1'b0;
    reg_ack_seen = 1'b0;
    raw_queue.delete();
    weight_queue.delete();
    expected_queue.delete();

    test_name = "none";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    note($sformatf("seed %0d, clk period %0.3f ns", seed, period_ns));

    start_run();
    case (test_name)
      "workload": test_workload();
      "back_pressure": test_back_pressure();
      "back_to_back": test_back_to_back();
      "weight_swap": test_weight_swap();
      "edges": test_edges();
      "levels": test_levels();
      "core_reset": test_core_reset();
      "config_reset": test_config_reset();
      "handshake_reset": test_handshake_reset();
      "weight_rules": test_weight_rules();
      "registers": test_registers();
      "stream_errors": test_stream_errors();
      "case": begin
        string names;
        int    first;
        names = "small";
        void'($value$plusargs("case=%s", names));
        first = 0;
        for (int i = 0; i <= names.len(); i++) begin
          if (i == names.len() || names[i] == ",") begin
            run_case(names.substr(first, i - 1));
            first = i + 1;
          end
        end
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule

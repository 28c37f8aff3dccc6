// Self-checking top-level testbench of iora_pue, played from the reference model's vector sets.
`timescale 1ns/1ps

module iora_pue_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_ENABLE      = 12'h004;
  localparam logic [11:0] REG_BLOCKS      = 12'h008;
  localparam logic [11:0] REG_STEP        = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT     = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_MISSED      = 12'h018;
  localparam logic [11:0] REG_ERR_SHORT   = 12'h01C;
  localparam logic [11:0] REG_ERR_LONG    = 12'h020;
  localparam logic [11:0] REG_ERR_REPEAT  = 12'h024;
  localparam logic [11:0] REG_PASS_COUNT  = 12'h028;
  localparam logic [11:0] REG_MODEL_FAULT = 12'h02C;

  localparam logic [31:0] ID_VALUE        = 32'h5055_4531;
  localparam logic [31:0] ENABLE_RESET    = 32'h0000_00FF;
  localparam logic [31:0] STEP_RESET      = 32'h0008_0004;
  localparam logic [31:0] STEP_MASK       = 32'h000F_0F0F;
  localparam logic [31:0] ALL             = 32'hFFFF_FFFF;

  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // SIZES AND TIMING
  localparam int CARRIERS         = 8;
  localparam int BINS             = 256;
  localparam int TAPS_PER_PASS    = CARRIERS * BINS;
  localparam int MAX_BEATS        = 65536;
  localparam int MAX_PASSES       = 16;
  localparam int MAX_BLOCKS       = 64;
  localparam int MAX_WORDS        = 64;
  localparam int CYCLE0_DELAY     = 200;
  localparam int SWEEP_CYCLES     = 128;
  localparam int INIT_EDGES       = 131; // rst_n sampled high to INIT_DONE and the first beat
  localparam int AXI_OPEN_EDGES   = 2;   // axi_clk edges from INIT_DONE to the first address
  localparam int AXI_RESET_EDGES  = 3;   // axi_clk edges from axi_rst_n sampled high to the first address
  localparam int PASS_START_DELAY = 8;
  localparam int LOOP_CYCLES      = 20;
  localparam int HOLD_OFF         = 288;
  localparam int WRITE_WINDOW     = 32;  // cycles from a timed write to its response
  localparam int CORE_RESET_MIN   = 4;   // clk edges
  localparam int AXI_RESET_MIN    = 4;   // axi_clk edges
  localparam int POWER_ON_EDGES   = 16;
  localparam int RANDOM_BEATS     = 100; // edges after release that still carry random beats
  localparam int AXI_TIMEOUT      = 1000;
  localparam int MAX_ERRORS       = 10;

  // Synchronizer plus the spine and partition stages: taps and monitor words may still leave
  // at the first three edges after rst_n falls, and must stop from the fourth.
  localparam int CORE_RESET_DEPTH = 3;

  // Both resets reach the AXI slave through two-flop synchronizers on axi_clk. Counted from
  // the first rising axi_clk edge that samples a reset low, the three ready signals must be low
  // from the second edge after it and BVALID and RVALID from the third.
  localparam int READY_RESET_EDGES    = 2;
  localparam int RESPONSE_RESET_EDGES = 3;

  // MONITOR WORD NORM
  localparam longint NORM_ONE       = 64'd1 << 28;
  localparam longint NORM_TOLERANCE = 64'd1 << 17;

  localparam logic [191:0] BEAT_END = '1;
  localparam logic [95:0]  TAP_END  = '1;
  localparam logic [63:0]  MON_END  = '1;
  localparam logic [47:0]  REGS_END = '1;
  localparam logic [79:0]  WRITES_END = '1;
  localparam logic [95:0]  CHECK_END = '1;
  localparam logic [31:0]  META_END = '1;

  // RUN SETTINGS
  string test_name = "workload";
  string phase = "start";
  real   period_ns = 1.0;
  int    seed = 1;
  int    main_seed = 1;
  bit    arguments_ready = 1'b0;
  int    errors = 0;
  bit    finished = 1'b0;
  int    watchdog_limit = 40000;

  // CLOCKS AND RESETS
  logic    clk = 1'b1;
  logic    axi_clk = 1'b1;         // first clk edge is a falling axi_clk edge
  logic    rst_n = 1'b0;
  logic    axi_rst_n = 1'b0;
  int      edge_count = 0;         // number of the last rising clk edge
  realtime negedge_time = 0.0;

  // DESIGN PORTS
  logic [127:0] grad_data  [CARRIERS];
  logic [6:0]   grad_bin   [CARRIERS];
  logic         grad_start [CARRIERS];
  logic         grad_valid [CARRIERS];
  logic [95:0]  tap_data   [CARRIERS];
  logic [7:0]   tap_addr   [CARRIERS];
  logic         tap_valid  [CARRIERS];
  logic [63:0]  mon_data;
  logic         mon_valid;
  logic         mon_first;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // VECTOR SET
  logic [191:0] beats       [MAX_BEATS];
  logic [95:0]  tap_expected [MAX_PASSES * TAPS_PER_PASS];
  logic [63:0]  mon_expected [MAX_PASSES * BINS];
  logic [47:0]  regs_words  [MAX_WORDS];
  logic [79:0]  writes_words [MAX_WORDS];
  logic [95:0]  check_words [MAX_WORDS];
  logic [31:0]  meta_words  [MAX_PASSES + 3];
  int           pass_cycle0 [MAX_PASSES];
  int           set_passes = 0;
  int           set_last_cycle = 0;
  int           beat_total = 0;

  // Pass schedule of a set in which every pass starts on all carriers ready.
  int block_start [CARRIERS][MAX_BLOCKS];
  int block_end   [CARRIERS][MAX_BLOCKS];
  int pass_trigger [MAX_PASSES];     // cycle X of the beat that completes the last needed block
  int next_block   [MAX_PASSES];     // first block start after the pass

  // STIMULUS STATE
  bit play_on = 1'b0;
  bit random_beats = 1'b0;
  int beat_pointer = 0;
  int core_release_edge = -1000000;  // first edge that samples rst_n high
  int cycle0_edge = 1000000000;
  int axi_release_edge = -1000000;

  // CHECKER STATE
  bit window_open = 1'b0;
  int window_start = 0;
  int window_pass = 0;
  int passes_started = 0;
  int passes_done = 0;
  int expected_passes = 0;
  int first_tap_edge [MAX_PASSES];
  bit output_checks_on = 1'b0;
  bit axi_checks_on = 1'b0;
  bit write_open = 1'b0;
  bit read_open = 1'b0;
  int last_address_edge = 0;
  int last_tap_edge = 0;
  int taps_checked = 0;
  int monitor_checked = 0;
  int reads_checked = 0;

  // DESIGN
  iora_pue dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .grad_c0_data  (grad_data[0]),
    .grad_c0_bin   (grad_bin[0]),
    .grad_c0_start (grad_start[0]),
    .grad_c0_valid (grad_valid[0]),
    .grad_c1_data  (grad_data[1]),
    .grad_c1_bin   (grad_bin[1]),
    .grad_c1_start (grad_start[1]),
    .grad_c1_valid (grad_valid[1]),
    .grad_c2_data  (grad_data[2]),
    .grad_c2_bin   (grad_bin[2]),
    .grad_c2_start (grad_start[2]),
    .grad_c2_valid (grad_valid[2]),
    .grad_c3_data  (grad_data[3]),
    .grad_c3_bin   (grad_bin[3]),
    .grad_c3_start (grad_start[3]),
    .grad_c3_valid (grad_valid[3]),
    .grad_c4_data  (grad_data[4]),
    .grad_c4_bin   (grad_bin[4]),
    .grad_c4_start (grad_start[4]),
    .grad_c4_valid (grad_valid[4]),
    .grad_c5_data  (grad_data[5]),
    .grad_c5_bin   (grad_bin[5]),
    .grad_c5_start (grad_start[5]),
    .grad_c5_valid (grad_valid[5]),
    .grad_c6_data  (grad_data[6]),
    .grad_c6_bin   (grad_bin[6]),
    .grad_c6_start (grad_start[6]),
    .grad_c6_valid (grad_valid[6]),
    .grad_c7_data  (grad_data[7]),
    .grad_c7_bin   (grad_bin[7]),
    .grad_c7_start (grad_start[7]),
    .grad_c7_valid (grad_valid[7]),
    .tap_c0_data   (tap_data[0]),
    .tap_c0_addr   (tap_addr[0]),
    .tap_c0_valid  (tap_valid[0]),
    .tap_c1_data   (tap_data[1]),
    .tap_c1_addr   (tap_addr[1]),
    .tap_c1_valid  (tap_valid[1]),
    .tap_c2_data   (tap_data[2]),
    .tap_c2_addr   (tap_addr[2]),
    .tap_c2_valid  (tap_valid[2]),
    .tap_c3_data   (tap_data[3]),
    .tap_c3_addr   (tap_addr[3]),
    .tap_c3_valid  (tap_valid[3]),
    .tap_c4_data   (tap_data[4]),
    .tap_c4_addr   (tap_addr[4]),
    .tap_c4_valid  (tap_valid[4]),
    .tap_c5_data   (tap_data[5]),
    .tap_c5_addr   (tap_addr[5]),
    .tap_c5_valid  (tap_valid[5]),
    .tap_c6_data   (tap_data[6]),
    .tap_c6_addr   (tap_addr[6]),
    .tap_c6_valid  (tap_valid[6]),
    .tap_c7_data   (tap_data[7]),
    .tap_c7_addr   (tap_addr[7]),
    .tap_c7_valid  (tap_valid[7]),
    .mon_data      (mon_data),
    .mon_valid     (mon_valid),
    .mon_first     (mon_first),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  function automatic int set_cycle(input int edge_number);
    return edge_number - cycle0_edge;
  endfunction

  // On a falling edge the values checked are those of the next rising edge.
  function automatic int report_edge();
    if ($realtime == negedge_time && clk == 1'b0) begin
      return edge_count + 1;
    end
    return edge_count;
  endfunction

  // Where a message happened, with the set cycle once cycle 0 is known.
  function automatic string place();
    if (cycle0_edge < 1000000000) begin
      return $sformatf("edge %0d (cycle %0d)", report_edge(), set_cycle(report_edge()));
    end
    return $sformatf("edge %0d", report_edge());
  endfunction

  task automatic finish_fail();
    finished = 1'b1;
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors = errors + 1;
    $display("ERROR [%s] %s: %s", phase, place(), message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_fail();
    end
  endtask

  task automatic fatal(input string message);
    if (finished) begin
      return;
    end
    $display("ERROR [%s] %s: %s", phase, place(), message);
    finish_fail();
  endtask

  // AXI EDGE SAMPLES
  // Taken by the clock process just before each rising axi_clk edge, so they are exactly what
  // the slave samples there. The bench never changes a reset at a rising axi_clk edge.
  realtime    axi_edge_time = -1.0;
  logic [4:0] edge_handshake = '0;      // AW, W, AR, B and R taken at the last edge
  int         core_low_axi_edges = 0;   // edges in a row, up to the last, that sampled rst_n low
  int         core_reset_axi_edge = 0;  // first of them
  int         axi_low_axi_edges = 0;    // the same for axi_rst_n
  bit         axi_reset_seen = 1'b0;

  task automatic sample_axi_edge();
    axi_edge_time = $realtime;
    edge_handshake = {s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready,
                      s_axi_arvalid && s_axi_arready, s_axi_bvalid && s_axi_bready,
                      s_axi_rvalid && s_axi_rready};
    if (!rst_n && core_low_axi_edges == 0) begin
      core_reset_axi_edge = edge_count;
    end
    core_low_axi_edges = rst_n ? 0 : core_low_axi_edges + 1;
    axi_low_axi_edges = axi_rst_n ? 0 : axi_low_axi_edges + 1;
    if (!axi_rst_n) begin
      axi_reset_seen = 1'b1;
    end
  endtask

  // CLOCKS
  // axi_clk toggles on every rising clk edge, so it rises on the even edges. The clock starts
  // high and falls first, so that the checkers also see the inputs of the first rising edge.
  initial begin
    wait (arguments_ready);
    #(period_ns / 4.0);
    negedge_time = $realtime;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      edge_count = edge_count + 1;
      if (!axi_clk) begin
        sample_axi_edge();
      end
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      negedge_time = $realtime;
      clk = 1'b0;
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count > watchdog_limit) begin
      fatal($sformatf("watchdog: run still going after %0d clk cycles", watchdog_limit));
    end
  end

  // GRADIENT DRIVER
  // Inputs change on the falling clk edge, so the beat of cycle c is sampled at edge cycle0_edge + c.
  // Cycles may be negative, down to the edge at which rst_n is sampled high.
  bit driver_seeded = 1'b0;
  int driver_seed = 0;

  always @(negedge clk) begin : gradient_driver
    int next_edge;
    int cycle;
    int carrier;
    logic [191:0] word;

    if (!driver_seeded) begin
      driver_seed = seed + 17;
      void'($urandom(driver_seed));
      driver_seeded = 1'b1;
    end
    next_edge = edge_count + 1;
    if (rst_n && next_edge == core_release_edge) begin
      beat_pointer = 0;
    end

    for (int k = 0; k < CARRIERS; k++) begin
      grad_data[k] = '0;
      grad_bin[k] = '0;
      grad_start[k] = 1'b0;
      grad_valid[k] = 1'b0;
    end

    if (random_beats && (!rst_n || next_edge < core_release_edge + RANDOM_BEATS)) begin
      for (int k = 0; k < CARRIERS; k++) begin
        grad_data[k] = {$urandom, $urandom, $urandom, $urandom};
        grad_bin[k] = 7'($urandom);
        grad_start[k] = 1'($urandom);
        grad_valid[k] = 1'($urandom);
        if (rst_n && next_edge == core_release_edge) begin
          grad_start[k] = 1'b1;
          grad_valid[k] = 1'b1;
        end
      end
    end else if (play_on && rst_n && next_edge >= core_release_edge) begin
      cycle = set_cycle(next_edge);
      while (beat_pointer < MAX_BEATS && beats[beat_pointer] != BEAT_END && int'(beats[beat_pointer][191:160]) <= cycle) begin
        word = beats[beat_pointer];
        carrier = int'(word[159:152]);
        if (int'(word[191:160]) < cycle || carrier >= CARRIERS) begin
          fail($sformatf("beats.hex word %0d is out of order or names carrier %0d", beat_pointer, carrier));
        end else begin
          grad_data[carrier] = word[127:0];
          grad_bin[carrier] = word[134:128];
          grad_start[carrier] = word[144];
          grad_valid[carrier] = 1'b1;
        end
        beat_pointer = beat_pointer + 1;
      end
    end
  end

  // OUTPUT CHECKER
  // Outputs are sampled on the falling edge, where they hold the value of the next rising edge.
  int output_low_edges = 0;
  int output_high_edges = 0;
  bit output_reset_seen = 1'b0;

  always @(negedge clk) begin : output_checker
    int next_edge;
    int bin;
    int index;
    bit any_valid;
    bit quiet;
    bit grace;
    longint norm;

    next_edge = edge_count + 1;
    bin = -1;
    if (!rst_n) begin
      output_low_edges = output_low_edges + 1;
      output_high_edges = 0;
    end else begin
      output_low_edges = 0;
      output_high_edges = output_high_edges + 1;
    end

    // A reset from time 0 has no falling edge, so the synchronizer only clears on the first
    // clock edge. Checks start one edge later than the depth, or when the reset ends.
    if (output_low_edges > CORE_RESET_DEPTH + 1 || (rst_n && output_reset_seen)) begin
      output_checks_on = 1'b1;
    end

    // a new segment once the reset has reached the output registers
    if (output_low_edges == CORE_RESET_DEPTH + 1) begin
      output_reset_seen = 1'b1;
      window_open = 1'b0;
      passes_started = 0;
      passes_done = 0;
    end

    if (output_checks_on) begin
      grace = !rst_n && output_low_edges <= CORE_RESET_DEPTH;
      quiet = (!rst_n && !grace) || (rst_n && output_reset_seen && output_high_edges <= SWEEP_CYCLES);
      any_valid = mon_valid;
      for (int k = 0; k < CARRIERS; k++) begin
        any_valid = any_valid | tap_valid[k];
      end

      // unknown values
      if ($isunknown(mon_valid)) begin
        fail("mon_valid is unknown");
      end
      if (mon_valid && ($isunknown(mon_data) || $isunknown(mon_first))) begin
        fail($sformatf("mon_data %h or mon_first %b is unknown while valid", mon_data, mon_first));
      end
      for (int k = 0; k < CARRIERS; k++) begin
        if ($isunknown(tap_valid[k])) begin
          fail($sformatf("tap_c%0d_valid is unknown", k));
        end
        if (tap_valid[k] && ($isunknown(tap_data[k]) || $isunknown(tap_addr[k]))) begin
          fail($sformatf("tap_c%0d data %h or address %h is unknown while valid", k, tap_data[k], tap_addr[k]));
        end
      end

      if (quiet) begin
        if (any_valid) begin
          fail("tap or monitor output valid during a reset or the initialization sweep");
        end
        window_open = 1'b0;
      end else begin
        if (!window_open && any_valid && !grace) begin
          window_open = 1'b1;
          window_start = next_edge;
          window_pass = passes_started;
          passes_started = passes_started + 1;
          if (window_pass < MAX_PASSES) begin
            first_tap_edge[window_pass] = next_edge;
          end
          if (window_pass >= expected_passes) begin
            fail($sformatf("tap writes of an unexpected pass %0d (expected %0d passes)", window_pass, expected_passes));
          end
        end

        if (window_open) begin
          bin = next_edge - window_start;
          for (int k = 0; k < CARRIERS; k++) begin
            index = (window_pass * CARRIERS + k) * BINS + bin;
            if (!tap_valid[k]) begin
              if (!grace) begin
                fail($sformatf("pass %0d carrier %0d bin %0d: tap_valid low inside the pass", window_pass, k, bin));
              end
            end else if (tap_addr[k] != 8'(bin)) begin
              fail($sformatf("pass %0d carrier %0d bin %0d: tap_addr %0d", window_pass, k, bin, tap_addr[k]));
            end else if (window_pass < expected_passes) begin
              taps_checked = taps_checked + 1;
              if (tap_data[k] !== tap_expected[index]) begin
                fail($sformatf("pass %0d carrier %0d bin %0d: tap expected %h got %h", window_pass, k, bin, tap_expected[index], tap_data[k]));
              end
            end
          end

          index = window_pass * BINS + bin;
          if (!mon_valid) begin
            if (!grace) begin
              fail($sformatf("pass %0d bin %0d: mon_valid low inside the pass", window_pass, bin));
            end
          end else if (mon_first != (bin == 0)) begin
            fail($sformatf("pass %0d bin %0d: mon_first is %0d", window_pass, bin, mon_first));
          end else if (window_pass < expected_passes) begin
            monitor_checked = monitor_checked + 1;
            if (mon_data !== mon_expected[index]) begin
              fail($sformatf("pass %0d bin %0d: monitor expected %h got %h", window_pass, bin, mon_expected[index], mon_data));
            end
          end

          if (bin == BINS - 1) begin
            window_open = 1'b0;
            passes_done = passes_done + 1;
            last_tap_edge = next_edge;
          end
        end
      end

      // unit norm of every monitor word, the identity after a fault included
      if (mon_valid && !$isunknown(mon_data)) begin
        norm = 0;
        for (int i = 0; i < 4; i++) begin
          norm = norm + longint'($signed(mon_data[16 * i +: 16])) * longint'($signed(mon_data[16 * i +: 16]));
        end
        if (norm - NORM_ONE > NORM_TOLERANCE || NORM_ONE - norm > NORM_TOLERANCE) begin
          fail($sformatf("%s: monitor word %h has norm %0d, more than 2^17 from 2^28", bin < 0 ? "outside a pass" : $sformatf("pass %0d bin %0d", window_pass, bin), mon_data, norm));
        end
      end
    end
  end

  // AXI CHECKER
  // Acts on the falling clk edge before each rising axi_clk edge, with the resets as sampled up
  // to the axi_clk edge before.
  always @(negedge clk) begin : axi_checker
    int next_edge;
    bit hold_ready;
    bit hold_address;
    bit hold_response;

    next_edge = edge_count + 1;
    if (!axi_clk) begin
      if (axi_low_axi_edges >= RESPONSE_RESET_EDGES || (axi_rst_n && axi_reset_seen)) begin
        axi_checks_on = 1'b1;
      end

      if (axi_checks_on) begin
        if ($isunknown(s_axi_awready) || $isunknown(s_axi_wready) || $isunknown(s_axi_bvalid) || $isunknown(s_axi_arready) || $isunknown(s_axi_rvalid)) begin
          fail($sformatf("AXI ready or valid output is unknown (%b)", {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}));
        end
        if (s_axi_bvalid && $isunknown(s_axi_bresp)) begin
          fail("BRESP is unknown while BVALID");
        end
        if (s_axi_rvalid && ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp))) begin
          fail($sformatf("RDATA %h or RRESP %b is unknown while RVALID", s_axi_rdata, s_axi_rresp));
        end

        // WREADY stays low until the sweep ends, the address ready signals until the first
        // address edge after it.
        hold_ready = core_low_axi_edges >= READY_RESET_EDGES || axi_low_axi_edges >= READY_RESET_EDGES;
        hold_ready = hold_ready || (next_edge >= core_release_edge && next_edge < core_release_edge + INIT_EDGES);
        hold_ready = hold_ready || (next_edge >= axi_release_edge && next_edge < axi_first_address());
        hold_address = hold_ready || (next_edge >= core_release_edge && next_edge < core_first_address());
        hold_response = axi_low_axi_edges >= RESPONSE_RESET_EDGES;
        if (hold_address && (s_axi_awready || s_axi_arready)) begin
          fail($sformatf("address ready high during a reset or the sweep (awready %0d arready %0d)", s_axi_awready, s_axi_arready));
        end
        if (hold_ready && s_axi_wready) begin
          fail("WREADY high during a reset or the sweep");
        end
        if (hold_response && (s_axi_bvalid || s_axi_rvalid)) begin
          fail($sformatf("BVALID or RVALID high during the AXI reset (bvalid %0d rvalid %0d)", s_axi_bvalid, s_axi_rvalid));
        end
        if (axi_rst_n && s_axi_bvalid && !write_open) begin
          fail("BVALID with no write outstanding");
        end
        if (axi_rst_n && s_axi_rvalid && !read_open) begin
          fail("RVALID with no read outstanding");
        end
      end
    end
  end

  // The slave's ready and response valid outputs change only at a rising axi_clk edge.
  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if ($realtime > 0.0 && $realtime != axi_edge_time) begin
      fail($sformatf("AXI ready or valid output changed %0.3f ns after the last rising axi_clk edge (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)", $realtime - axi_edge_time, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
  end

  // AXI MASTER
  function automatic bit at_drive_point();
    return ($realtime == negedge_time) && (clk == 1'b0) && (axi_clk == 1'b1);
  endfunction

  // The falling clk edge after a rising axi_clk edge, where the master changes its outputs.
  task automatic align_drive();
    if (!at_drive_point()) begin
      do begin
        @(negedge clk);
      end while (!axi_clk);
    end
  endtask

  // The master takes its handshakes from the values before the edge, and the slave must have
  // seen the same at the edge.
  task automatic check_edge_view(input logic [4:0] taken);
    if (taken != edge_handshake) begin
      fail($sformatf("handshakes at edge %0d (AW W AR B R): master saw %b, slave sampled %b", edge_count, taken, edge_handshake));
    end
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // One write, one read or both at once. Delays count axi_clk cycles. A response waits
  // response_delay cycles for its ready, to check that the slave holds it.
  task automatic axi_transfer(
    input  bit          do_write,
    input  logic [11:0] write_address,
    input  logic [31:0] write_value,
    input  logic [3:0]  write_strobe,
    input  bit          do_read,
    input  logic [11:0] read_address,
    input  int          aw_delay,
    input  int          w_delay,
    input  int          response_delay,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_value,
    output bit          aborted,
    output int          cycles
  );
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    bit b_waiting;
    bit r_waiting;
    int b_seen;
    int r_seen;
    logic [1:0]  held_bresp;
    logic [33:0] held_read;

    aw_done = !do_write;
    w_done = !do_write;
    b_done = !do_write;
    ar_done = !do_read;
    r_done = !do_read;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_seen = 0;
    r_seen = 0;
    held_bresp = '0;
    held_read = '0;
    write_response = '0;
    read_response = '0;
    read_value = '0;
    aborted = 1'b0;
    cycles = 0;

    align_drive();
    write_open = do_write;
    read_open = do_read;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_value;
    s_axi_wstrb = write_strobe;
    s_axi_araddr = read_address;

    forever begin
      // drive point
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      s_axi_awvalid = !aw_done && cycles >= aw_delay;
      s_axi_wvalid = !w_done && cycles >= w_delay;
      s_axi_arvalid = !ar_done;
      s_axi_bready = !b_done && b_seen >= response_delay;
      s_axi_rready = !r_done && r_seen >= response_delay;

      // sample point, the values of the coming axi_clk edge
      @(negedge clk);
      if (!axi_rst_n) begin
        aborted = 1'b1;
        break;
      end
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      ar_take = s_axi_arvalid && s_axi_arready;
      b_take = s_axi_bvalid && s_axi_bready;
      r_take = s_axi_rvalid && s_axi_rready;

      if (!b_done) begin
        if (s_axi_bvalid && !(aw_done && w_done)) begin
          fail($sformatf("BVALID before the write to %h was accepted", write_address));
        end
        if (b_waiting && !s_axi_bvalid) begin
          fail("BVALID dropped before BREADY");
        end
        if (b_waiting && s_axi_bvalid && s_axi_bresp != held_bresp) begin
          fail("BRESP changed while waiting for BREADY");
        end
        if (s_axi_bvalid && !b_take) begin
          b_waiting = 1'b1;
          held_bresp = s_axi_bresp;
          b_seen = b_seen + 1;
        end
      end
      if (!r_done) begin
        if (s_axi_rvalid && !ar_done) begin
          fail($sformatf("RVALID before the read of %h was accepted", read_address));
        end
        if (r_waiting && !s_axi_rvalid) begin
          fail("RVALID dropped before RREADY");
        end
        if (r_waiting && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != held_read) begin
          fail("RDATA or RRESP changed while waiting for RREADY");
        end
        if (s_axi_rvalid && !r_take) begin
          r_waiting = 1'b1;
          held_read = {s_axi_rresp, s_axi_rdata};
          r_seen = r_seen + 1;
        end
      end

      if (aw_take || ar_take) begin
        last_address_edge = edge_count + 1;
      end
      if (aw_take) begin
        aw_done = 1'b1;
      end
      if (w_take) begin
        w_done = 1'b1;
      end
      if (ar_take) begin
        ar_done = 1'b1;
      end
      if (b_take) begin
        b_done = 1'b1;
        write_response = s_axi_bresp;
      end
      if (r_take) begin
        r_done = 1'b1;
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
      end

      cycles = cycles + 1;
      if (cycles > AXI_TIMEOUT) begin
        fatal($sformatf("AXI transfer (write %0d to %h, read %0d of %h) not finished after %0d axi_clk cycles", do_write, write_address, do_read, read_address, AXI_TIMEOUT));
      end

      // drive point after the handshake edge
      @(negedge clk);
      check_edge_view({aw_take, w_take, ar_take, b_take, r_take});
      if (aw_done && w_done && b_done && ar_done && r_done) begin
        break;
      end
    end

    axi_idle();
    write_open = 1'b0;
    read_open = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    bit          aborted;
    int          cycles;

    axi_transfer(1'b1, address, value, strobe, 1'b0, '0, 0, 0, 0, write_response, read_response, read_value, aborted, cycles);
    if (aborted) begin
      fail($sformatf("write of %h to %h aborted by a reset", value, address));
    end else if (write_response != expected_response) begin
      fail($sformatf("write of %h to %h: BRESP %0d, expected %0d", value, address, write_response, expected_response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value, input logic [1:0] expected_response);
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit         aborted;
    int         cycles;

    axi_transfer(1'b0, '0, '0, '0, 1'b1, address, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    if (aborted) begin
      fail($sformatf("read of %h aborted by a reset", address));
    end else if (read_response != expected_response) begin
      fail($sformatf("read of %h: RRESP %0d, expected %0d", address, read_response, expected_response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;

    axi_read(address, value, OKAY);
    reads_checked = reads_checked + 1;
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %h: expected %h (mask %h) got %h", address, expected, mask, value));
    end
  endtask

  // WRITE DATA AHEAD OF A READ
  // The master sends write data, then a read, and holds the write address back until the read
  // has been answered. AXI lets the slave leave the data waiting or take it, but the read must
  // be answered either way. Responses wait response_delay cycles for their ready.
  localparam int READ_WAIT = 100;  // axi_clk cycles from ARVALID to RVALID

  task automatic write_behind_read(
    input  logic [11:0] write_address,
    input  logic [31:0] write_value,
    input  logic [3:0]  write_strobe,
    input  logic [11:0] read_address,
    input  int          read_lead,
    input  int          response_delay,
    output logic [1:0]  write_response,
    output logic [1:0]  read_response,
    output logic [31:0] read_value,
    output bit          read_first
  );
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    bit aw_take;
    bit w_take;
    bit ar_take;
    bit b_take;
    bit r_take;
    bit b_waiting;
    bit r_waiting;
    bit gave_up;
    int b_seen;
    int r_seen;
    int read_cycles;
    int cycles;
    logic [1:0]  held_bresp;
    logic [33:0] held_read;

    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    ar_done = 1'b0;
    r_done = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    gave_up = 1'b0;
    b_seen = 0;
    r_seen = 0;
    read_cycles = 0;
    cycles = 0;
    held_bresp = '0;
    held_read = '0;
    write_response = '0;
    read_response = '0;
    read_value = '0;
    read_first = 1'b0;

    align_drive();
    write_open = 1'b1;
    read_open = 1'b1;
    s_axi_awaddr = write_address;
    s_axi_wdata = write_value;
    s_axi_wstrb = write_strobe;
    s_axi_araddr = read_address;

    forever begin
      // drive point
      s_axi_wvalid = !w_done;
      s_axi_arvalid = !ar_done && cycles >= read_lead;
      s_axi_awvalid = !aw_done && (r_done || gave_up);
      s_axi_rready = !r_done && r_seen >= response_delay;
      s_axi_bready = !b_done && b_seen >= response_delay;

      // sample point
      @(negedge clk);
      aw_take = s_axi_awvalid && s_axi_awready;
      w_take = s_axi_wvalid && s_axi_wready;
      ar_take = s_axi_arvalid && s_axi_arready;
      b_take = s_axi_bvalid && s_axi_bready;
      r_take = s_axi_rvalid && s_axi_rready;

      if (!b_done) begin
        if (s_axi_bvalid && !(aw_done && w_done)) begin
          fail($sformatf("BVALID before the write to %h was accepted (address %0d, data %0d)", write_address, aw_done, w_done));
        end
        if (b_waiting && !s_axi_bvalid) begin
          fail("BVALID dropped before BREADY");
        end
        if (b_waiting && s_axi_bvalid && s_axi_bresp != held_bresp) begin
          fail("BRESP changed while waiting for BREADY");
        end
        if (s_axi_bvalid && !b_take) begin
          b_waiting = 1'b1;
          held_bresp = s_axi_bresp;
          b_seen = b_seen + 1;
        end
      end
      if (!r_done) begin
        if (s_axi_rvalid && !ar_done) begin
          fail($sformatf("RVALID before the read of %h was accepted", read_address));
        end
        if (r_waiting && !s_axi_rvalid) begin
          fail("RVALID dropped before RREADY");
        end
        if (r_waiting && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != held_read) begin
          fail("RDATA or RRESP changed while waiting for RREADY");
        end
        if (s_axi_rvalid && !r_take) begin
          r_waiting = 1'b1;
          held_read = {s_axi_rresp, s_axi_rdata};
          r_seen = r_seen + 1;
        end
      end

      if (aw_take || ar_take) begin
        last_address_edge = edge_count + 1;
      end
      if (aw_take) begin
        aw_done = 1'b1;
      end
      if (w_take) begin
        w_done = 1'b1;
      end
      if (ar_take) begin
        ar_done = 1'b1;
      end
      if (b_take) begin
        b_done = 1'b1;
        write_response = s_axi_bresp;
      end
      if (r_take) begin
        r_done = 1'b1;
        read_first = !gave_up;
        read_response = s_axi_rresp;
        read_value = s_axi_rdata;
      end

      // The address is sent anyway after the time-out, so that a slave that waits for it
      // ends the run with a failure rather than at the watchdog.
      if (s_axi_arvalid && !r_done && !gave_up) begin
        read_cycles = read_cycles + 1;
        if (read_cycles >= READ_WAIT) begin
          gave_up = 1'b1;
          fail($sformatf("read of %h not answered %0d axi_clk cycles after ARVALID while write data for %h waits for its address (data %s)", read_address, READ_WAIT, write_address, w_done ? "taken" : "held"));
        end
      end

      cycles = cycles + 1;
      if (cycles > AXI_TIMEOUT) begin
        fatal($sformatf("write to %h behind a read of %h not finished after %0d axi_clk cycles", write_address, read_address, AXI_TIMEOUT));
      end

      // drive point after the handshake edge
      @(negedge clk);
      check_edge_view({aw_take, w_take, ar_take, b_take, r_take});
      if (aw_done && w_done && b_done && ar_done && r_done) begin
        break;
      end
    end

    axi_idle();
    write_open = 1'b0;
    read_open = 1'b0;
  endtask

  // RESETS
  task automatic to_quarter_after(input int edge_number);
    do begin
      @(posedge clk);
    end while (edge_count < edge_number);
    #(period_ns / 4.0);
  endtask

  // Asserts the chosen resets now and releases each after its minimum number of sampling edges,
  // at a quarter period after a rising axi_clk edge so that the next access starts in its first cycle.
  task automatic reset_pulse(input bit core, input bit axi, input int core_edges, input int axi_edges, input bit random_inputs);
    int core_low;
    int axi_low;

    if (core) begin
      rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    core_low = 0;
    axi_low = 0;
    while (!rst_n || !axi_rst_n) begin
      if (random_inputs && !axi_rst_n) begin
        s_axi_awaddr = 12'($urandom);
        s_axi_awvalid = 1'($urandom);
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'($urandom);
        s_axi_wvalid = 1'($urandom);
        s_axi_bready = 1'($urandom);
        s_axi_araddr = 12'($urandom);
        s_axi_arvalid = 1'($urandom);
        s_axi_rready = 1'($urandom);
        scan_in = {4'($urandom), $urandom};
      end
      @(posedge clk);
      if (!rst_n) begin
        core_low = core_low + 1;
      end
      if (!axi_rst_n && axi_clk) begin
        axi_low = axi_low + 1;
      end
      #(period_ns / 4.0);
      if (!rst_n && core_low >= core_edges && axi_clk) begin
        rst_n = 1'b1;
        core_release_edge = edge_count + 1;
        cycle0_edge = core_release_edge + CYCLE0_DELAY;
      end
      if (!axi_rst_n && axi_low >= axi_edges && axi_clk) begin
        axi_idle();
        scan_in = '0;
        axi_rst_n = 1'b1;
        axi_release_edge = edge_count + 1;
      end
    end
  endtask

  // VECTOR SETS
  task automatic load_set(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = BEAT_END;
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      regs_words[i] = REGS_END;
      writes_words[i] = WRITES_END;
      check_words[i] = CHECK_END;
    end
    for (int i = 0; i < MAX_PASSES + 3; i++) begin
      meta_words[i] = META_END;
    end
    $readmemh({folder, "meta.hex"}, meta_words);
    $readmemh({folder, "regs.hex"}, regs_words);
    $readmemh({folder, "writes.hex"}, writes_words);
    $readmemh({folder, "check.hex"}, check_words);
    $readmemh({folder, "beats.hex"}, beats);
    $readmemh({folder, "tap.hex"}, tap_expected);
    $readmemh({folder, "mon.hex"}, mon_expected);

    if (meta_words[0] == META_END || meta_words[1] == META_END) begin
      fatal({folder, "meta.hex is missing or malformed"});
    end
    set_passes = int'(meta_words[0]);
    set_last_cycle = int'(meta_words[1]);
    if (set_passes < 1 || set_passes >= MAX_PASSES) begin
      fatal($sformatf("%s holds %0d passes, the bench takes 1 to %0d", name, set_passes, MAX_PASSES - 1));
    end
    for (int p = 0; p < set_passes; p++) begin
      if (meta_words[2 + p] == META_END) begin
        fatal($sformatf("%smeta.hex gives no pass cycle 0 for pass %0d", folder, p));
      end
      pass_cycle0[p] = int'(meta_words[2 + p]);
    end
    if (meta_words[2 + set_passes] != META_END) begin
      fatal({folder, "meta.hex holds more pass starts than passes"});
    end
    if (writes_words[MAX_WORDS - 1] != WRITES_END) begin
      fatal($sformatf("%swrites.hex holds more than %0d writes", folder, MAX_WORDS - 1));
    end
    if (tap_expected[set_passes * TAPS_PER_PASS] != TAP_END) begin
      fatal($sformatf("%stap.hex does not hold exactly %0d passes", folder, set_passes));
    end
    if (mon_expected[set_passes * BINS] != MON_END) begin
      fatal($sformatf("%smon.hex does not hold exactly %0d passes", folder, set_passes));
    end
    beat_total = 0;
    while (beat_total < MAX_BEATS && beats[beat_total] != BEAT_END) begin
      beat_total = beat_total + 1;
    end
    if (beat_total == 0 || beat_total >= MAX_BEATS) begin
      fatal($sformatf("%sbeats.hex is empty or longer than %0d beats", folder, MAX_BEATS - 1));
    end
    if (finished) begin
      return;
    end
    expected_passes = set_passes;
    watchdog_limit = edge_count + 3 * (set_last_cycle + 4000) + 20000;
    $display("set %s: %0d passes, %0d beats, last cycle %0d", name, set_passes, beat_total, set_last_cycle);
  endtask

  function automatic int register_setting(input logic [11:0] address, input int reset_value);
    int value;

    value = reset_value;
    for (int i = 0; i < MAX_WORDS && regs_words[i] != REGS_END; i++) begin
      if (regs_words[i][43:32] == address) begin
        value = int'(regs_words[i][31:0]);
      end
    end
    return value;
  endfunction

  // Finds the beat X that completes the last block of each pass, valid for sets in which every
  // pass starts on all carriers ready with no block ignored, as in the workload set.
  task automatic compute_schedule();
    int blocks;
    int count [CARRIERS];
    int length [CARRIERS];
    int carrier;
    int cycle;
    int needed;

    blocks = (register_setting(REG_BLOCKS, 0) & 7) + 1;
    for (int k = 0; k < CARRIERS; k++) begin
      count[k] = 0;
      length[k] = 0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        block_start[k][b] = -1;
        block_end[k][b] = -1;
      end
    end
    for (int i = 0; i < beat_total; i++) begin
      carrier = int'(beats[i][159:152]);
      cycle = int'(beats[i][191:160]);
      if (carrier >= CARRIERS) begin
        continue;
      end
      if (beats[i][144]) begin
        count[carrier] = count[carrier] + 1;
        length[carrier] = 0;
        if (count[carrier] <= MAX_BLOCKS) begin
          block_start[carrier][count[carrier] - 1] = cycle;
        end
      end
      length[carrier] = length[carrier] + 1;
      if (length[carrier] == 128 && count[carrier] >= 1 && count[carrier] <= MAX_BLOCKS) begin
        block_end[carrier][count[carrier] - 1] = cycle;
      end
    end
    for (int p = 0; p < set_passes; p++) begin
      needed = blocks * (p + 1);
      pass_trigger[p] = -1;
      next_block[p] = -1;
      for (int k = 0; k < CARRIERS; k++) begin
        if (needed > MAX_BLOCKS || block_end[k][needed - 1] < 0) begin
          fatal($sformatf("carrier %0d has no complete block %0d for pass %0d", k, needed, p));
        end
        if (block_end[k][needed - 1] > pass_trigger[p]) begin
          pass_trigger[p] = block_end[k][needed - 1];
        end
        if (needed < MAX_BLOCKS && block_start[k][needed] >= 0 && (next_block[p] < 0 || block_start[k][needed] < next_block[p])) begin
          next_block[p] = block_start[k][needed];
        end
      end
    end
  endtask

  // Each pass must write its first tap 20 cycles after pass cycle 0 = X + 8.
  task automatic check_loop_cycles(input bit print_figures);
    int loop_cycles;
    int pass_cycles;

    for (int p = 0; p < set_passes; p++) begin
      loop_cycles = first_tap_edge[p] - (cycle0_edge + pass_trigger[p] + PASS_START_DELAY);
      if (loop_cycles != LOOP_CYCLES) begin
        fail($sformatf("pass %0d: first tap write %0d cycles after pass cycle 0, expected %0d", p, loop_cycles, LOOP_CYCLES));
      end
    end
    if (print_figures) begin
      loop_cycles = first_tap_edge[0] - (cycle0_edge + pass_trigger[0] + PASS_START_DELAY);
      pass_cycles = next_block[0] - (pass_trigger[0] + PASS_START_DELAY);
      if (next_block[0] < 0) begin
        fail("the set has no block after its first pass");
      end
      $display("FIGURE loop_cycles %0d", loop_cycles);
      $display("FIGURE pass_cycles %0d", pass_cycles);
    end
  endtask

  // EXACT RESET LATENCIES
  // axi_clk rises on the even clk edges.
  function automatic int axi_edge_after(input int edge_number, input int axi_edges);
    int next;

    next = edge_number + 1 + (edge_number + 1) % 2;
    return next + 2 * (axi_edges - 1);
  endfunction

  // An address held from release is taken at the second axi_clk edge after INIT_DONE rises.
  function automatic int core_first_address();
    return axi_edge_after(core_release_edge + INIT_EDGES, AXI_OPEN_EDGES);
  endfunction

  // The first axi_clk edge that samples axi_rst_n high counts as edge 0.
  function automatic int axi_first_address();
    return axi_edge_after(axi_release_edge - 1, 1) + 2 * AXI_RESET_EDGES;
  endfunction

  // regs.hex goes in from the first AXI cycle after the reset and must be complete before cycle 0.
  task automatic apply_registers();
    logic [31:0] value;
    int first_address;

    phase = "registers";
    first_address = -1;
    for (int i = 0; i < MAX_WORDS && regs_words[i] != REGS_END; i++) begin
      axi_write(regs_words[i][43:32], regs_words[i][31:0], 4'hF, OKAY);
      if (first_address < 0) begin
        first_address = last_address_edge;
      end
    end
    if (edge_count >= cycle0_edge) begin
      fail($sformatf("regs.hex writes finished at cycle %0d, not before cycle 0", set_cycle(edge_count)));
    end
    if (first_address >= 0 && first_address != core_first_address()) begin
      fail($sformatf("first register write accepted %0d cycles after rst_n was sampled high, expected %0d", first_address - core_release_edge, core_first_address() - core_release_edge));
    end
    axi_read(REG_STATUS, value, OKAY);
    if (!value[0]) begin
      fail("STATUS.INIT_DONE low after the first register access");
    end
  endtask

  task automatic check_registers();
    phase = "check";
    for (int i = 0; i < MAX_WORDS && check_words[i] != CHECK_END; i++) begin
      expect_register(check_words[i][91:80], check_words[i][31:0], check_words[i][63:32]);
    end
  endtask

  task automatic check_passes(input int expected);
    if (window_open || passes_done != expected) begin
      fail($sformatf("%0d complete passes seen (one still open: %0d), expected %0d", passes_done, window_open, expected));
    end
  endtask

  // A timed write starts in the AXI cycle that follows its set cycle and must be answered
  // within the window, while the set plays on.
  task automatic play_writes();
    int cycle;

    for (int i = 0; i < MAX_WORDS && writes_words[i] != WRITES_END; i++) begin
      cycle = int'(writes_words[i][79:48]);
      to_quarter_after(cycle0_edge + cycle);
      axi_write(writes_words[i][47:32], writes_words[i][31:0], 4'hF, OKAY);
      if (edge_count > cycle0_edge + cycle + WRITE_WINDOW) begin
        fail($sformatf("timed write %0d answered at cycle %0d, later than cycle %0d", i, set_cycle(edge_count), cycle + WRITE_WINDOW));
      end
    end
  endtask

  // Pass cycle 0 of every pass lies exactly where the model puts it.
  task automatic check_pass_starts();
    int cycle0;

    for (int p = 0; p < set_passes && p < passes_done; p++) begin
      cycle0 = set_cycle(first_tap_edge[p]) - LOOP_CYCLES;
      if (cycle0 != pass_cycle0[p]) begin
        fail($sformatf("pass %0d: pass cycle 0 at cycle %0d, expected %0d", p, cycle0, pass_cycle0[p]));
      end
    end
  endtask

  // Plays the loaded set from the current cycle 0 and checks it to the end.
  task automatic finish_set(input bit print_figures, input bit timed);
    phase = "play";
    fork
      play_writes();
      to_quarter_after(cycle0_edge + set_last_cycle + 300);
    join
    check_passes(set_passes);
    check_pass_starts();
    if (set_cycle(last_tap_edge) != set_last_cycle) begin
      fail($sformatf("last tap write at cycle %0d, the set ends at cycle %0d", set_cycle(last_tap_edge), set_last_cycle));
    end
    check_registers();
    if (timed) begin
      check_loop_cycles(print_figures);
    end
  endtask

  task automatic power_on(input int core_edges, input int axi_edges, input bit random_inputs);
    phase = "power-on";
    reset_pulse(1'b1, 1'b1, core_edges, axi_edges, random_inputs);
  endtask

  // RESET SWEEPS OVER A TRANSFER
  // Asserts the chosen resets at every clk cycle of a register write and then of a read. The
  // register must hold the old, new or reset value, and the next transfers must be correct.
  task automatic reset_transfer_sweep(input bit core, input bit axi);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] fresh;
    bit          aborted;
    int          write_cycles;
    int          read_cycles;
    int          offset;

    phase = "reset sweep";
    play_on = 1'b0;
    if (core) begin
      expected_passes = 0;
    end
    known = 32'h0003_0201;
    axi_write(REG_STEP, known, 4'hF, OKAY);
    axi_transfer(1'b1, REG_STEP, 32'h0001_0203, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, read_value, aborted, write_cycles);
    known = 32'h0001_0203;
    axi_transfer(1'b0, '0, '0, '0, 1'b1, REG_STEP, 0, 0, 0, write_response, read_response, read_value, aborted, read_cycles);
    if (read_value != known) begin
      fail($sformatf("STEP read %h, expected %h", read_value, known));
    end
    $display("reset sweep over a write of %0d and a read of %0d axi_clk cycles", write_cycles, read_cycles);

    for (int write_phase = 0; write_phase < 2; write_phase++) begin
      for (offset = 0; offset <= 2 * (write_phase == 0 ? write_cycles : read_cycles) + 1; offset++) begin
        if (write_phase == 0) begin
          phase = $sformatf("reset sweep write offset %0d", offset);
        end else begin
          phase = $sformatf("reset sweep read offset %0d", offset);
        end
        value = (32'h0001_0101 * 32'(offset + 1)) & STEP_MASK;
        if (value == known || value == STEP_RESET) begin
          value = value ^ 32'h0000_0001;
        end
        align_drive();
        fork
          begin
            if (write_phase == 0) begin
              axi_transfer(1'b1, REG_STEP, value, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, read_value, aborted, write_cycles);
            end else begin
              axi_transfer(1'b0, '0, '0, '0, 1'b1, REG_STEP, 0, 0, 0, write_response, read_response, read_value, aborted, read_cycles);
            end
          end
          begin
            #(period_ns * (real'(offset) + 0.75));
            reset_pulse(core, axi, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
          end
        join

        if (aborted && !axi) begin
          fail("transfer aborted by a core reset");
        end
        if (!aborted && write_phase == 0 && write_response != OKAY) begin
          fail($sformatf("BRESP %0d across the reset", write_response));
        end
        if (!aborted && write_phase == 1) begin
          if (read_response != OKAY) begin
            fail($sformatf("RRESP %0d across the reset", read_response));
          end else if (read_value != known && !(core && read_value == STEP_RESET)) begin
            fail($sformatf("STEP read %h across the reset, expected %h or, after a core reset, %h", read_value, known, STEP_RESET));
          end
        end

        // the first access after the reset
        axi_read(REG_STEP, read_value, OKAY);
        if (write_phase == 0) begin
          if (read_value != value && read_value != (core ? STEP_RESET : known)) begin
            fail($sformatf("STEP holds %h after a write of %h across the reset (before %h)", read_value, value, known));
          end
        end else if (read_value != (core ? STEP_RESET : known)) begin
          fail($sformatf("STEP holds %h after a read across the reset, expected %h", read_value, core ? STEP_RESET : known));
        end
        fresh = (value ^ 32'h000A_0505) & STEP_MASK;
        axi_write(REG_STEP, fresh, 4'hF, OKAY);
        expect_register(REG_STEP, fresh, ALL);
        expect_register(REG_ID, ID_VALUE, ALL);
        known = fresh;
      end
    end
  endtask

  // RUNS
  task automatic run_set(input string name, input bit workload);
    load_set(name);
    if (workload) begin
      compute_schedule();
    end
    play_on = 1'b1;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
    apply_registers();
    finish_set(workload, workload);
  endtask

  // Several sets in one run, named as in holdoff+cut, each after a core reset of its own.
  task automatic run_sets(input string names);
    string name;
    int    from;
    int    count;

    from = 0;
    count = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i < names.len() && names[i] != "+") begin
        continue;
      end
      name = names.substr(from, i - 1);
      from = i + 1;
      play_on = 1'b0;
      load_set(name);
      if (count == 0) begin
        play_on = 1'b1;
        power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
      end else begin
        phase = {"reset before ", name};
        to_quarter_after(edge_count + 1);
        if (!axi_clk) begin
          #(period_ns);
        end
        reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
        play_on = 1'b1;
      end
      apply_registers();
      finish_set(1'b0, 1'b0);
      if (name == "holdoff" && passes_done >= 2 && first_tap_edge[1] - first_tap_edge[0] != HOLD_OFF) begin
        fail($sformatf("holdoff: second pass %0d cycles after the first, expected %0d", first_tap_edge[1] - first_tap_edge[0], HOLD_OFF));
      end
      count = count + 1;
    end
  endtask

  function automatic int pass_edge(input int pass, input int pass_cycle);
    return cycle0_edge + pass_trigger[pass] + PASS_START_DELAY + pass_cycle;
  endfunction

  task automatic run_reset_core();
    int reset_edge;

    load_set("workload");
    compute_schedule();
    random_beats = 1'b1;
    play_on = 1'b1;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
    apply_registers();

    // pass cycle 265 of pass 1, with bin 245 leaving and the next blocks arriving
    phase = "core reset";
    reset_edge = pass_edge(1, 265);
    to_quarter_after(reset_edge);
    if (!axi_clk) begin
      #(period_ns);
    end
    if (passes_done != 1 || !window_open) begin
      fail($sformatf("pass 1 not running at the core reset (%0d passes done)", passes_done));
    end
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
    apply_registers();
    finish_set(1'b0, 1'b1);

    reset_transfer_sweep(1'b1, 1'b0);
    expected_passes = 0;
  endtask

  task automatic run_reset_axi();
    int          reset_edge;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    bit          aborted;
    int          cycles;

    load_set("workload");
    compute_schedule();
    play_on = 1'b1;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
    apply_registers();

    // mid-pass and mid-traffic, with a read of PASS_COUNT in flight
    phase = "axi reset";
    reset_edge = pass_edge(1, 265);
    to_quarter_after(reset_edge - 3);
    fork
      begin
        axi_transfer(1'b0, '0, '0, '0, 1'b1, REG_PASS_COUNT, 0, 0, 0, write_response, read_response, read_value, aborted, cycles);
        if (!aborted && (read_response != OKAY || read_value != 32'd2)) begin
          fail($sformatf("PASS_COUNT read across the AXI reset: RRESP %0d value %0d, expected 2", read_response, read_value));
        end
        if (aborted) begin
          $display("PASS_COUNT read across the AXI reset was dropped");
        end else begin
          $display("PASS_COUNT read across the AXI reset completed");
        end
      end
      begin
        to_quarter_after(reset_edge);
        if (!axi_clk) begin
          #(period_ns);
        end
        reset_pulse(1'b0, 1'b1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
      end
    join

    // the register file is untouched, and the first address is taken exactly on time
    expect_register(REG_ID, ID_VALUE, ALL);
    if (last_address_edge != axi_first_address()) begin
      fail($sformatf("first address after the AXI reset taken at edge %0d, expected %0d", last_address_edge, axi_first_address()));
    end
    for (int i = 0; i < MAX_WORDS && regs_words[i] != REGS_END; i++) begin
      expect_register(regs_words[i][43:32], regs_words[i][31:0], ALL);
    end
    finish_set(1'b0, 1'b1);

    reset_transfer_sweep(1'b0, 1'b1);
  endtask

  task automatic run_reset_both();
    int reset_edge;

    load_set("workload");
    compute_schedule();
    random_beats = 1'b1;
    play_on = 1'b1;

    // random inputs from time 0 under both resets at their minimum length
    power_on(CORE_RESET_MIN, AXI_RESET_MIN, 1'b1);
    apply_registers();

    phase = "both resets";
    reset_edge = pass_edge(1, 200 + int'($urandom % 76));
    to_quarter_after(reset_edge);
    if (!axi_clk) begin
      #(period_ns);
    end
    if (passes_done != 1 || !window_open) begin
      fail($sformatf("pass 1 not running at the reset (%0d passes done)", passes_done));
    end
    reset_pulse(1'b1, 1'b1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1);
    apply_registers();
    finish_set(1'b0, 1'b1);

    reset_transfer_sweep(1'b1, 1'b1);
    expected_passes = 0;
  endtask

  // CORE RESET AGAINST A HANDSHAKE
  // The master offers a read of STATUS, or a write of TIMEOUT with its data, to the idle slave
  // and rst_n falls between two axi_clk edges. Edge A is the first rising axi_clk edge that
  // samples rst_n low. The slave may take the address at A or A + 1, and otherwise takes it at
  // the first address edge after the sweep. A transfer that the core served before the reset
  // reached the register file may be answered early, with the old value or with a write that
  // the reset undoes. Every other one is answered after the sweep, against the reset values.
  // axi_clk cycles from the address handshake to the answer, idle core
  localparam int READ_ANSWER_CYCLES  = 2;
  localparam int WRITE_ANSWER_CYCLES = 3;

  task automatic handshake_across_reset(input bit do_write, input real lead, input int late);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    logic [31:0] value;
    logic [31:0] expected;
    bit          aborted;
    bit          swept;
    int          cycles;
    int          start;
    int          edge_a;
    int          taken;
    int          answer_edge;
    string       kind;

    kind = do_write ? "write" : "read";
    phase = $sformatf("%s offered at A + %0d, rst_n %0.1f clk cycles before A", kind, late, lead);
    value = 32'h0000_0100 + 32'(int'(lead * 10.0)) * 32'h10 + 32'(late);

    // Carrier 0 alone is made ready, so STATUS before the reset differs from its reset value.
    if (!do_write) begin
      beat_total = 0;
      beats[0] = BEAT_END;
      start = set_cycle(edge_count) + 4;
      for (int i = 0; i < 128; i++) begin
        add_beat(start + i, 0, i == 0, i, '0);
      end
      to_quarter_after(cycle0_edge + start + 136);
      expect_register(REG_STATUS, 32'h0000_0101, ALL);
      beat_total = 0;
      beats[0] = BEAT_END;
    end

    align_drive();
    if (!s_axi_awready || !s_axi_arready || s_axi_wready || s_axi_bvalid || s_axi_rvalid) begin
      fatal("slave not idle before the reset");
    end
    edge_a = edge_count + 4;
    fork
      begin
        repeat (2 * late + 2) begin
          @(negedge clk);
        end
        axi_transfer(do_write, REG_TIMEOUT, value, 4'hF, !do_write, REG_STATUS, 0, 0, 0, write_response, read_response, read_value, aborted, cycles);
        answer_edge = edge_count;
      end
      begin
        #(period_ns * (3.5 - lead));
        reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
      end
    join

    if (core_reset_axi_edge != edge_a) begin
      fatal($sformatf("rst_n first sampled low at edge %0d, not at edge A %0d", core_reset_axi_edge, edge_a));
    end
    taken = (last_address_edge - edge_a) / 2;
    swept = answer_edge >= core_release_edge + INIT_EDGES;
    if (swept) begin
      $display("%s: taken at A + %0d, answered %0d clk cycles after INIT_DONE", phase, taken, answer_edge - core_release_edge - INIT_EDGES);
    end else begin
      $display("%s: taken at A + %0d, answered at A + %0d, before the sweep", phase, taken, (answer_edge - edge_a) / 2);
    end
    if (aborted) begin
      fail("transfer aborted by a core reset");
    end
    if (last_address_edge < edge_a || (taken > 1 && last_address_edge != core_first_address())) begin
      fail($sformatf("address taken at A + %0d, expected A, A + 1 or the first address edge after the sweep (A + %0d)", taken, (core_first_address() - edge_a) / 2));
    end
    if (!swept && answer_edge - last_address_edge > 2 * (do_write ? WRITE_ANSWER_CYCLES : READ_ANSWER_CYCLES)) begin
      fail($sformatf("answered during the reset or the sweep %0d axi_clk cycles after the address, later than an idle core answers", (answer_edge - last_address_edge) / 2));
    end
    if (do_write) begin
      if (write_response != OKAY) begin
        fail($sformatf("BRESP %0d", write_response));
      end
      expect_register(REG_TIMEOUT, swept ? value : 32'h0, ALL);
    end else begin
      expected = swept ? 32'h0000_0001 : 32'h0000_0101;
      reads_checked = reads_checked + 1;
      if (read_response != OKAY || read_value != expected) begin
        fail($sformatf("STATUS read: RRESP %0d value %h, expected OKAY and %h", read_response, read_value, expected));
      end
      expect_register(REG_STATUS, 32'h0000_0001, ALL);
    end
  endtask

  // Leads in clk cycles before edge A, in both halves of both clk cycles of the axi_clk cycle
  // and on the clk edge between them.
  task automatic run_reset_handshake();
    real leads [5] = '{0.3, 0.7, 1.0, 1.2, 1.7};

    beat_total = 0;
    beats[0] = BEAT_END;
    play_on = 1'b1;
    expected_passes = 0;
    watchdog_limit = 30000;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
    expect_register(REG_STATUS, 32'h1, ALL);
    for (int write = 0; write < 2; write++) begin
      foreach (leads[i]) begin
        for (int late = 0; late < 3; late++) begin
          handshake_across_reset(write == 1, leads[i], late);
        end
      end
    end
  endtask

  // REGISTER RUN
  // Tap word with the real parts of taps xx and yy set, the others zero.
  function automatic logic [95:0] tap_word(input int xx_real, input int yy_real);
    logic [95:0] word;

    word = '0;
    word[11:0] = 12'(xx_real);
    word[83:72] = 12'(yy_real);
    return word;
  endfunction

  task automatic add_beat(input int cycle, input int carrier, input bit start, input int index, input logic [127:0] data);
    beats[beat_total] = {32'(cycle), 8'(carrier), 7'd0, start, 9'd0, 7'(index), data};
    beat_total = beat_total + 1;
    beats[beat_total] = BEAT_END;
  endtask

  task automatic wait_passes(input int count, input int limit_edges);
    int limit;

    limit = edge_count + limit_edges;
    while ((passes_done < count || window_open) && edge_count < limit) begin
      @(posedge clk);
    end
    if (passes_done != count) begin
      fail($sformatf("%0d passes done, expected %0d", passes_done, count));
    end
  endtask

  task automatic run_regs();
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] value;
    bit          aborted;
    int          cycles;
    int          start;
    int          trigger;
    logic [127:0] xx_beat;
    logic [127:0] yy_beat;

    // Pass 0 runs on zero gradients and keeps the identity model. Pass 1 drives S_xx and S_yy
    // to exactly 16384 with S_m = 0, so the projection norm is zero and MODEL_FAULT is set.
    for (int k = 0; k < CARRIERS; k++) begin
      for (int b = 0; b < BINS; b++) begin
        tap_expected[k * BINS + b] = tap_word(1024, 1024);
        tap_expected[(CARRIERS + k) * BINS + b] = k < 4 ? tap_word(1008, 1024) : tap_word(1024, 1008);
      end
    end
    for (int b = 0; b < BINS; b++) begin
      mon_expected[b] = 64'h0000_0000_0000_4000;
      mon_expected[BINS + b] = 64'h0000_0000_0000_4000;
    end
    expected_passes = 2;
    beat_total = 0;
    beats[0] = BEAT_END;
    watchdog_limit = 30000;
    play_on = 1'b1;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);

    // reset values
    phase = "reset values";
    expect_register(REG_ID, ID_VALUE, ALL);
    expect_register(REG_ENABLE, ENABLE_RESET, ALL);
    expect_register(REG_BLOCKS, 32'h0, ALL);
    expect_register(REG_STEP, STEP_RESET, ALL);
    expect_register(REG_TIMEOUT, 32'h0, ALL);
    expect_register(REG_STATUS, 32'h1, ALL);
    expect_register(REG_MISSED, 32'h0, ALL);
    expect_register(REG_ERR_SHORT, 32'h0, ALL);
    expect_register(REG_ERR_LONG, 32'h0, ALL);
    expect_register(REG_ERR_REPEAT, 32'h0, ALL);
    expect_register(REG_PASS_COUNT, 32'h0, ALL);
    expect_register(REG_MODEL_FAULT, 32'h0, ALL);

    // read and write, reserved bits and byte strobes
    phase = "read and write";
    axi_write(REG_ENABLE, 32'hFFFF_FF5A, 4'hF, OKAY);
    expect_register(REG_ENABLE, 32'h0000_005A, ALL);
    axi_write(REG_ENABLE, 32'h0000_00A5, 4'hE, OKAY);
    expect_register(REG_ENABLE, 32'h0000_005A, ALL);
    axi_write(REG_ENABLE, 32'h0000_00A5, 4'h1, OKAY);
    expect_register(REG_ENABLE, 32'h0000_00A5, ALL);
    axi_write(REG_BLOCKS, ALL, 4'hF, OKAY);
    expect_register(REG_BLOCKS, 32'h7, ALL);
    axi_write(REG_BLOCKS, 32'h2, 4'h0, OKAY);
    expect_register(REG_BLOCKS, 32'h7, ALL);
    axi_write(REG_BLOCKS, 32'h2, 4'h1, OKAY);
    expect_register(REG_BLOCKS, 32'h2, ALL);
    axi_write(REG_STEP, ALL, 4'hF, OKAY);
    expect_register(REG_STEP, STEP_MASK, ALL);
    axi_write(REG_STEP, 32'h0000_0000, 4'h2, OKAY);
    expect_register(REG_STEP, 32'h000F_000F, ALL);
    axi_write(REG_STEP, 32'h0003_0000, 4'h4, OKAY);
    expect_register(REG_STEP, 32'h0003_000F, ALL);
    axi_write(REG_STEP, 32'h0000_0001, 4'h1, OKAY);
    expect_register(REG_STEP, 32'h0003_0001, ALL);
    axi_write(REG_TIMEOUT, ALL, 4'hF, OKAY);
    expect_register(REG_TIMEOUT, 32'h0000_FFFF, ALL);
    axi_write(REG_TIMEOUT, 32'h0000_1234, 4'h1, OKAY);
    expect_register(REG_TIMEOUT, 32'h0000_FF34, ALL);
    axi_write(REG_TIMEOUT, 32'h0000_5600, 4'h2, OKAY);
    expect_register(REG_TIMEOUT, 32'h0000_5634, ALL);
    axi_write(REG_TIMEOUT, 32'h0000_0000, 4'hC, OKAY);
    expect_register(REG_TIMEOUT, 32'h0000_5634, ALL);

    // address and data in either order, and a held response
    phase = "channel order";
    axi_transfer(1'b1, REG_TIMEOUT, 32'h0000_0777, 4'hF, 1'b0, '0, 0, 3, 0, write_response, read_response, value, aborted, cycles);
    if (write_response != OKAY) begin
      fail("BRESP of a write with late data");
    end
    expect_register(REG_TIMEOUT, 32'h0000_0777, ALL);
    axi_transfer(1'b1, REG_TIMEOUT, 32'h0000_0888, 4'hF, 1'b0, '0, 3, 0, 2, write_response, read_response, value, aborted, cycles);
    if (write_response != OKAY) begin
      fail("BRESP of a write with a late address");
    end
    axi_transfer(1'b0, '0, '0, '0, 1'b1, REG_TIMEOUT, 0, 0, 2, write_response, read_response, value, aborted, cycles);
    if (read_response != OKAY || value != 32'h0000_0888) begin
      fail($sformatf("held read of TIMEOUT: RRESP %0d value %h", read_response, value));
    end

    // write and read in the same cycle
    phase = "write and read together";
    axi_transfer(1'b1, REG_TIMEOUT, 32'h0000_0ABC, 4'hF, 1'b1, REG_TIMEOUT, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    if (write_response != OKAY || read_response != OKAY || value != 32'h0000_0ABC) begin
      fail($sformatf("write and read of TIMEOUT together: BRESP %0d RRESP %0d read %h, expected 00000abc", write_response, read_response, value));
    end
    axi_transfer(1'b1, REG_ENABLE, 32'h0000_0033, 4'h1, 1'b1, REG_ENABLE, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    if (write_response != OKAY || read_response != OKAY || value != 32'h0000_0033) begin
      fail($sformatf("write and read of ENABLE together: BRESP %0d RRESP %0d read %h, expected 00000033", write_response, read_response, value));
    end

    // read-only registers keep their value, whatever the response
    phase = "read-only";
    axi_transfer(1'b1, REG_ID, ALL, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    axi_transfer(1'b1, REG_STATUS, ALL, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    axi_transfer(1'b1, REG_PASS_COUNT, ALL, 4'hF, 1'b0, '0, 0, 0, 0, write_response, read_response, value, aborted, cycles);
    expect_register(REG_ID, ID_VALUE, ALL);
    expect_register(REG_STATUS, 32'h1, ALL);
    expect_register(REG_PASS_COUNT, 32'h0, ALL);

    // unmapped addresses, and bits 1:0 that are not decoded
    phase = "decode";
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h030 : i == 1 ? 12'h03C : i == 2 ? 12'h100 : i == 3 ? 12'h404 : i == 4 ? 12'h814 : 12'hFFC;
      axi_read(address, value, SLVERR);
      if (value != 32'h0) begin
        fail($sformatf("unmapped address %h reads %h", address, value));
      end
      axi_write(address, 32'h0000_0000, 4'hF, SLVERR);
    end
    expect_register(REG_ENABLE, 32'h0000_0033, ALL);
    expect_register(REG_STATUS, 32'h1, ALL);
    expect_register(12'h002, ID_VALUE, ALL);
    axi_write(12'h013, 32'h0000_0190, 4'hF, OKAY);
    expect_register(REG_TIMEOUT, 32'h0000_0190, ALL);

    // Block errors on carriers 1, 2 and 4 with zero data and N = 1, then a timeout pass.
    phase = "block errors";
    axi_write(REG_ENABLE, ENABLE_RESET, 4'hF, OKAY);
    axi_write(REG_BLOCKS, 32'h0, 4'hF, OKAY);
    axi_write(REG_STEP, STEP_RESET, 4'hF, OKAY);
    start = set_cycle(edge_count) + 20;
    if (start < 0) begin
      start = 0;
    end
    for (int i = 0; i < 131; i++) begin
      if (i <= 10) begin
        add_beat(start + i, 1, i == 0 || i == 10, i == 10 ? 0 : i, '0);
      end
      add_beat(start + i, 2, i == 0, i < 128 ? i : i - 128, '0);
      if (i < 128) begin
        add_beat(start + i, 4, i == 0, i == 127 ? 5 : i, '0);
      end
    end
    to_quarter_after(cycle0_edge + start + 150);
    expect_register(REG_STATUS, 32'h0000_1601, ALL);
    expect_register(REG_ERR_SHORT, 32'h02, ALL);
    expect_register(REG_ERR_LONG, 32'h04, ALL);
    expect_register(REG_ERR_REPEAT, 32'h10, ALL);
    expect_register(REG_PASS_COUNT, 32'h0, ALL);
    while (passes_started < 1 && edge_count < cycle0_edge + start + 1000) begin
      @(posedge clk);
    end
    if (passes_started != 1) begin
      fatal("no timeout pass with carriers 1, 2 and 4 ready");
    end
    expect_register(REG_STATUS, 32'h0000_0003, ALL);
    wait_passes(1, 400);
    to_quarter_after(edge_count + 40);
    expect_register(REG_STATUS, 32'h0000_0001, ALL);
    expect_register(REG_PASS_COUNT, 32'h1, ALL);
    expect_register(REG_MISSED, 32'hE9, ALL);
    expect_register(REG_MODEL_FAULT, 32'h0, ALL);

    // write-one-to-clear
    phase = "W1C";
    axi_write(REG_MISSED, 32'h0, 4'hF, OKAY);
    expect_register(REG_MISSED, 32'hE9, ALL);
    axi_write(REG_MISSED, ALL, 4'h0, OKAY);
    expect_register(REG_MISSED, 32'hE9, ALL);
    axi_write(REG_MISSED, 32'h09, 4'hF, OKAY);
    expect_register(REG_MISSED, 32'hE0, ALL);
    axi_write(REG_MISSED, ALL, 4'hF, OKAY);
    expect_register(REG_MISSED, 32'h0, ALL);
    axi_write(REG_ERR_SHORT, 32'h01, 4'hF, OKAY);
    expect_register(REG_ERR_SHORT, 32'h02, ALL);
    axi_write(REG_ERR_SHORT, 32'h02, 4'hF, OKAY);
    expect_register(REG_ERR_SHORT, 32'h0, ALL);
    axi_write(REG_ERR_LONG, 32'hFB, 4'hF, OKAY);
    expect_register(REG_ERR_LONG, 32'h04, ALL);
    axi_write(REG_ERR_LONG, 32'hFF, 4'hF, OKAY);
    expect_register(REG_ERR_LONG, 32'h0, ALL);
    axi_write(REG_ERR_REPEAT, 32'h0000_1010, 4'h2, OKAY);
    expect_register(REG_ERR_REPEAT, 32'h10, ALL);
    axi_write(REG_ERR_REPEAT, 32'h0000_1010, 4'h1, OKAY);
    expect_register(REG_ERR_REPEAT, 32'h0, ALL);

    // model fault from full-scale xx on carriers 0 to 3 and yy on 4 to 7
    phase = "model fault";
    axi_write(REG_TIMEOUT, 32'h0, 4'hF, OKAY);
    axi_write(REG_STEP, 32'h0000_0004, 4'hF, OKAY);
    xx_beat = {2{64'h0000_8080_0000_8080}};
    yy_beat = {2{64'h8080_0000_8080_0000}};
    start = set_cycle(edge_count) + 20;
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        add_beat(start + i, k, i == 0, i, k < 4 ? xx_beat : yy_beat);
      end
    end
    trigger = cycle0_edge + start + 127;
    wait_passes(2, 1000);
    if (first_tap_edge[1] != trigger + PASS_START_DELAY + LOOP_CYCLES) begin
      fail($sformatf("model fault pass: first tap %0d cycles after pass cycle 0", first_tap_edge[1] - trigger - PASS_START_DELAY));
    end
    to_quarter_after(edge_count + 40);
    expect_register(REG_MODEL_FAULT, 32'h1, ALL);
    expect_register(REG_PASS_COUNT, 32'h2, ALL);
    expect_register(REG_MISSED, 32'h0, ALL);
    axi_write(REG_MODEL_FAULT, 32'h0, 4'hF, OKAY);
    expect_register(REG_MODEL_FAULT, 32'h1, ALL);
    axi_write(REG_MODEL_FAULT, 32'h1, 4'hF, OKAY);
    expect_register(REG_MODEL_FAULT, 32'h0, ALL);
    check_passes(2);

    // the register file follows rst_n, not axi_rst_n
    phase = "register reset";
    play_on = 1'b0;
    axi_write(REG_ENABLE, 32'h3C, 4'hF, OKAY);
    axi_write(REG_BLOCKS, 32'h5, 4'hF, OKAY);
    axi_write(REG_TIMEOUT, 32'h1234, 4'hF, OKAY);
    to_quarter_after(edge_count + 1);
    if (!axi_clk) begin
      #(period_ns);
    end
    reset_pulse(1'b0, 1'b1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);
    expect_register(REG_ENABLE, 32'h3C, ALL);
    expect_register(REG_BLOCKS, 32'h5, ALL);
    expect_register(REG_TIMEOUT, 32'h1234, ALL);
    expect_register(REG_STEP, 32'h4, ALL);
    expect_register(REG_PASS_COUNT, 32'h2, ALL);
    to_quarter_after(edge_count + 1);
    if (!axi_clk) begin
      #(period_ns);
    end
    beat_total = 0;
    beats[0] = BEAT_END;
    reset_pulse(1'b1, 1'b0, CORE_RESET_MIN, AXI_RESET_MIN, 1'b0);

    // The first block that can count starts at the edge INIT_DONE rises. A start one edge
    // earlier must be ignored, or the block would be short and the pass early. Carrier 0 ends
    // its block on beat index 7 again, its only repeat, so ERR_REPEAT shows that one compare.
    start = core_release_edge + INIT_EDGES - cycle0_edge;
    for (int k = 0; k < CARRIERS; k++) begin
      add_beat(start - 1, k, 1'b1, 0, '0);
    end
    for (int i = 0; i < 128; i++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        add_beat(start + i, k, i == 0, k == 0 && i == 127 ? 7 : i, '0);
      end
    end
    play_on = 1'b1;
    expected_passes = 1;
    trigger = cycle0_edge + start + 127;

    expect_register(REG_ID, ID_VALUE, ALL);
    if (last_address_edge != core_first_address()) begin
      fail($sformatf("first address after the core reset taken %0d edges after release, expected %0d", last_address_edge - core_release_edge, core_first_address() - core_release_edge));
    end
    expect_register(REG_ENABLE, ENABLE_RESET, ALL);
    expect_register(REG_BLOCKS, 32'h0, ALL);
    expect_register(REG_STEP, STEP_RESET, ALL);
    expect_register(REG_TIMEOUT, 32'h0, ALL);
    expect_register(REG_STATUS, 32'h1, ALL);
    expect_register(REG_PASS_COUNT, 32'h0, ALL);
    expect_register(REG_MODEL_FAULT, 32'h0, ALL);

    phase = "first block";
    wait_passes(1, 1000);
    if (first_tap_edge[0] != trigger + PASS_START_DELAY + LOOP_CYCLES) begin
      fail($sformatf("first block after the core reset: first tap %0d cycles after rst_n was sampled high, expected %0d", first_tap_edge[0] - core_release_edge, trigger + PASS_START_DELAY + LOOP_CYCLES - core_release_edge));
    end
    to_quarter_after(edge_count + 40);
    expect_register(REG_ERR_SHORT, 32'h0, ALL);
    expect_register(REG_ERR_LONG, 32'h0, ALL);
    expect_register(REG_ERR_REPEAT, 32'h01, ALL);
    expect_register(REG_PASS_COUNT, 32'h1, ALL);
  endtask

  // REGISTER MODEL
  // Contents of the read-write registers after reset and writes, with no pass running.
  logic [31:0] register_model [12];

  function automatic bit register_mapped(input logic [11:0] address);
    return address[11:2] < 10'd12;
  endfunction

  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_ENABLE:  return 32'h0000_00FF;
      REG_BLOCKS:  return 32'h0000_0007;
      REG_STEP:    return STEP_MASK;
      REG_TIMEOUT: return 32'h0000_FFFF;
      default:     return 32'h0;
    endcase
  endfunction

  task automatic model_reset();
    for (int i = 0; i < 12; i++) begin
      register_model[i] = 32'h0;
    end
    register_model[REG_ID[11:2]] = ID_VALUE;
    register_model[REG_ENABLE[11:2]] = ENABLE_RESET;
    register_model[REG_STEP[11:2]] = STEP_RESET;
    register_model[REG_STATUS[11:2]] = 32'h1;
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    logic [31:0] bits;

    if (!register_mapped(address)) begin
      return;
    end
    bits = writable_bits(address) & {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    register_model[address[5:2]] = (register_model[address[5:2]] & ~bits) | (value & bits);
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    return register_mapped(address) ? register_model[address[5:2]] : 32'h0;
  endfunction

  function automatic logic [1:0] model_response(input logic [11:0] address);
    return register_mapped(address) ? OKAY : SLVERR;
  endfunction

  task automatic expect_model(input logic [11:0] address);
    logic [31:0] value;

    axi_read(address, value, model_response(address));
    reads_checked = reads_checked + 1;
    if (value != model_read(address)) begin
      fail($sformatf("register %h: expected %h got %h", address, model_read(address), value));
    end
  endtask

  // AXI ORDER RUN
  // Write data, then a read that the master waits for before it sends the write address.
  task automatic order_case(
    input logic [11:0] write_address,
    input logic [31:0] write_value,
    input logic [3:0]  write_strobe,
    input logic [11:0] read_address,
    input int          read_lead,
    input int          response_delay
  );
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_value;
    bit          read_first;

    phase = $sformatf("write data to %h, then a read of %h", write_address, read_address);
    write_behind_read(write_address, write_value, write_strobe, read_address, read_lead, response_delay,
                      write_response, read_response, read_value, read_first);

    // The write has no address before the read is answered, so the read sees the old value.
    if (read_first) begin
      reads_checked = reads_checked + 1;
      if (read_response != model_response(read_address) || read_value != model_read(read_address)) begin
        fail($sformatf("read of %h: RRESP %0d value %h, expected RRESP %0d value %h", read_address, read_response, read_value, model_response(read_address), model_read(read_address)));
      end
    end
    if (write_response != model_response(write_address)) begin
      fail($sformatf("write of %h to %h: BRESP %0d, expected %0d", write_value, write_address, write_response, model_response(write_address)));
    end

    model_write(write_address, write_value, write_strobe);
    expect_model(write_address);
    expect_model(read_address);
  endtask

  task automatic run_axi_order();
    play_on = 1'b0;
    expected_passes = 0;
    watchdog_limit = 20000;
    power_on(POWER_ON_EDGES, POWER_ON_EDGES / 2, 1'b0);
    model_reset();

    phase = "open";
    expect_model(REG_ID);
    expect_model(REG_STEP);

    // the register it reads, another register, an unmapped read and an unmapped write
    order_case(REG_STEP, 32'h0005_0302, 4'hF, REG_STEP, 1, 0);
    order_case(REG_TIMEOUT, 32'h0000_1234, 4'h1, REG_ENABLE, 3, 2);
    order_case(REG_ENABLE, 32'h0000_005A, 4'hF, 12'h030, 2, 0);
    order_case(12'h100, ALL, 4'hF, REG_TIMEOUT, 1, 3);

    // ordinary traffic afterwards
    phase = "after";
    axi_write(REG_BLOCKS, 32'h0000_0003, 4'hF, OKAY);
    model_write(REG_BLOCKS, 32'h0000_0003, 4'hF);
    for (int i = 0; i < 12; i++) begin
      expect_model(12'(4 * i));
    end
  endtask

  // MAIN
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.0;
      end
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    main_seed = seed;
    void'($urandom(main_seed));
    arguments_ready = 1'b1;
    $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

    if (test_name == "workload") begin
      run_set("workload", 1'b1);
    end else if (test_name == "disabled" || test_name == "timeout" || test_name == "blockerr" || test_name == "edge256" || test_name == "fullscale" || test_name == "projection_range" || test_name == "model_fault") begin
      run_set(test_name, 1'b0);
    end else if (test_name == "holdoff+cut" || test_name == "blockerr+model_fault" || test_name == "terms+forward" || test_name == "fullscale+saturation" || test_name == "disabled+timeout" || test_name == "edge256+projection_range") begin
      run_sets(test_name);
    end else if (test_name == "reset_core") begin
      run_reset_core();
    end else if (test_name == "reset_axi") begin
      run_reset_axi();
    end else if (test_name == "reset_both") begin
      run_reset_both();
    end else if (test_name == "regs") begin
      run_regs();
    end else if (test_name == "axi_order") begin
      run_axi_order();
    end else if (test_name == "reset_handshake") begin
      run_reset_handshake();
    end else if (test_name == "axi_order+reset_handshake") begin
      run_axi_order();
      run_reset_handshake();
    end else begin
      fatal({"unknown test ", test_name});
    end

    phase = "end";
    to_quarter_after(edge_count + 20);
    check_passes(expected_passes);
    if (!output_checks_on || !axi_checks_on) begin
      fail("the output or AXI checker never started");
    end
    finished = 1'b1;
    $display("checked %0d tap words, %0d monitor words and %0d register reads in %0d cycles", taps_checked, monitor_checked, reads_checked, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

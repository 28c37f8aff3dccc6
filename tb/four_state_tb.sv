// Four-state testbench that holds every output of iora_pue known after a minimum reset.
`timescale 1ns/1ps

module four_state_tb;

  // SIZES AND TIMING
  localparam int CARRIERS        = 8;
  localparam int BEATS_PER_BLOCK = 128;
  localparam int BINS            = 256;
  localparam int PASSES          = 2;
  localparam int POWER_ON_EDGES  = 3;   // clocks run with both resets high and every flop unknown
  localparam int CORE_RESET_MIN  = 4;   // clk edges
  localparam int AXI_RESET_MIN   = 4;   // axi_clk edges
  localparam int INIT_EDGES      = 131; // edge R to INIT_DONE
  localparam int AXI_TIMEOUT     = 400; // axi_clk edges
  localparam int PASS_TIMEOUT    = 600; // clk edges from the last beat to the last tap write
  localparam int WATCHDOG_EDGES  = 3000;

  localparam logic [11:0] REG_STEP       = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_PASS_COUNT = 12'h028;
  localparam int          REG_LAST       = 'h02C;
  localparam logic [31:0] STEP_VALUE     = 32'h0005_0402;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  int   edge_count = 0;                 // number of the last rising clk edge
  int   release_edge = 0;               // edge R, the first that samples rst_n high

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
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;

  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  initial begin
    for (int k = 0; k < CARRIERS; k++) begin
      grad_data[k] = '0;
      grad_bin[k] = '0;
      grad_start[k] = 1'b0;
      grad_valid[k] = 1'b0;
    end
  end

  // DESIGN
  // UNDRIVEN_GRAD_DATA and UNDRIVEN_AXI_RESET leave one input open, and the run must then fail.
  iora_pue dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
`ifdef UNDRIVEN_AXI_RESET
    .axi_rst_n     (),
`else
    .axi_rst_n     (axi_rst_n),
`endif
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
`ifdef UNDRIVEN_GRAD_DATA
    .grad_c3_data  (),
`else
    .grad_c3_data  (grad_data[3]),
`endif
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

  // CLOCKS
  // axi_clk rises on every other rising clk edge. Inputs change and outputs are sampled on the
  // falling clk edge.
  initial begin
    forever begin
      #0.5;
      edge_count = edge_count + 1;
      axi_clk = ~axi_clk;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // RESULTS
  int  control_edges = 0;
  longint control_bits = 0;
  int  tap_words = 0;
  int  monitor_words = 0;
  int  read_words = 0;
  longint data_bits = 0;
  int  unknown_bits = 0;
  int  first_unknown_edge = 0;
  int  last_checked_edge = 0;
  int  first_monitor_edge [PASSES];
  int  passes_seen = 0;
  int  monitor_in_pass = 0;
  int  pass_count_read = -1;
  bit  workload_done = 1'b0;
  bit  power_on_unknown = 1'b0;
  string failure = "";

  task automatic finish_run();
    bit passed;

    passed = unknown_bits == 0 && failure == "" && workload_done && control_edges > 0
             && tap_words == PASSES * CARRIERS * BINS && monitor_words == PASSES * BINS
             && read_words > 0;
    $display("four-state: macro words, control flops and outputs unknown before the reset: %0s",
             power_on_unknown ? "yes" : "no");
    $display("four-state: control outputs checked on %0d edges (R + 0 to R + %0d), %0d bits",
             control_edges, last_checked_edge - release_edge, control_bits);
    $display("four-state: data under valid: %0d tap words, %0d monitor words, %0d read words, %0d bits",
             tap_words, monitor_words, read_words, data_bits);
    for (int pass = 0; pass < PASSES && pass < passes_seen; pass++) begin
      $display("four-state: pass %0d, monitor word of bin 0 at edge R + %0d", pass,
               first_monitor_edge[pass] - release_edge);
    end
    $display("four-state: passes seen %0d, PASS_COUNT %0d, unknown bits %0d", passes_seen,
             pass_count_read, unknown_bits);
    if (failure != "") begin
      $display("four-state: %s", failure);
    end
    if (passed) begin
      $display("FOUR-STATE PASS");
      $finish;
    end else begin
      $display("FOUR-STATE FAIL");
      $fatal(1, "four-state run failed");
    end
  endtask

  // UNKNOWN CHECK
  function automatic void check_known(input string name, input logic [127:0] value, input int width,
                                     input bit data);
    int count;

    if (data) begin
      data_bits = data_bits + width;
    end else begin
      control_bits = control_bits + width;
    end
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        count = count + 1;
      end
    end
    if (count > 0) begin
      if (unknown_bits == 0) begin
        first_unknown_edge = edge_count;
      end
      unknown_bits = unknown_bits + count;
      $display("UNKNOWN edge R + %0d (edge %0d): %0d bits of %s, value %0h", edge_count - release_edge,
               edge_count, count, name, value);
    end
  endfunction

  // OUTPUT CHECKER
  // Checks start at edge R, the first edge that samples rst_n high. The core reset reaches the
  // tap and monitor registers at its third edge (synchronizer, spine stage, partition stage), so
  // the four-edge minimum has reset them before R. The AXI ready signals fall with their
  // synchronizers and the responses are reset at the first axi_clk edge of axi_rst_n.
  always @(negedge clk) begin : output_checker
    if (release_edge > 0 && edge_count >= release_edge) begin
      control_edges = control_edges + 1;
      last_checked_edge = edge_count;

      for (int k = 0; k < CARRIERS; k++) begin
        check_known($sformatf("tap_c%0d_valid", k), tap_valid[k], 1, 1'b0);
      end
      check_known("mon_valid", mon_valid, 1, 1'b0);
      check_known("mon_first", mon_first, 1, 1'b0);
      check_known("s_axi_awready", s_axi_awready, 1, 1'b0);
      check_known("s_axi_wready", s_axi_wready, 1, 1'b0);
      check_known("s_axi_bvalid", s_axi_bvalid, 1, 1'b0);
      check_known("s_axi_bresp", s_axi_bresp, 2, 1'b0);
      check_known("s_axi_arready", s_axi_arready, 1, 1'b0);
      check_known("s_axi_rvalid", s_axi_rvalid, 1, 1'b0);
      check_known("s_axi_rresp", s_axi_rresp, 2, 1'b0);
      check_known("scan_out", scan_out, 36, 1'b0);

      for (int k = 0; k < CARRIERS; k++) begin
        if (tap_valid[k] === 1'b1) begin
          check_known($sformatf("tap_c%0d_addr", k), tap_addr[k], 8, 1'b1);
          check_known($sformatf("tap_c%0d_data", k), tap_data[k], 96, 1'b1);
          tap_words = tap_words + 1;
        end
      end
      if (mon_valid === 1'b1) begin
        check_known("mon_data", mon_data, 64, 1'b1);
        monitor_words = monitor_words + 1;
      end
      // A read word stays on the port for the two clk cycles of one axi_clk cycle.
      if (s_axi_rvalid === 1'b1) begin
        check_known("s_axi_rdata", s_axi_rdata, 32, 1'b1);
        if (axi_clk == 1'b0) begin
          read_words = read_words + 1;
        end
      end

      // pass bookkeeping
      if (mon_valid === 1'b1) begin
        if (mon_first === 1'b1) begin
          if (passes_seen < PASSES) begin
            first_monitor_edge[passes_seen] = edge_count;
          end
          passes_seen = passes_seen + 1;
          monitor_in_pass = 0;
        end
        monitor_in_pass = monitor_in_pass + 1;
      end

      // The first edge with an unknown output is reported in full, then the run stops.
      if (unknown_bits > 0) begin
        failure = $sformatf("first unknown output at edge R + %0d", first_unknown_edge - release_edge);
        finish_run();
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_EDGES) begin
      failure = $sformatf("watchdog: still running after %0d edges", WATCHDOG_EDGES);
      finish_run();
    end
  end

  // AXI MASTER
  // Each step ends on the falling clk edge before a rising axi_clk edge, where the handshakes
  // of that edge can be read.
  task automatic axi_step();
    do begin
      @(negedge clk);
    end while (axi_clk == 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    int waited;
    bit address_taken;
    bit data_taken;

    axi_step();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_TIMEOUT) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      waited = waited + 1;
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_step();
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      failure = $sformatf("AXI write to %h not answered", address);
      finish_run();
    end
    if (s_axi_bresp !== 2'b00) begin
      failure = $sformatf("AXI write to %h answered %b", address, s_axi_bresp);
    end
    axi_step();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    int waited;
    bit address_taken;

    axi_step();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < AXI_TIMEOUT) begin
      address_taken = s_axi_arready === 1'b1;
      axi_step();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
      end
      waited = waited + 1;
    end
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      axi_step();
      waited = waited + 1;
    end
    if (waited >= AXI_TIMEOUT) begin
      failure = $sformatf("AXI read of %h not answered", address);
      finish_run();
    end
    value = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) begin
      failure = $sformatf("AXI read of %h answered %b", address, s_axi_rresp);
    end
    axi_step();
  endtask

  // GRADIENT BLOCK
  // One block on every carrier, bins in order, from the falling edge on.
  int data_seed = 5;

  task automatic send_block();
    for (int beat = 0; beat < BEATS_PER_BLOCK; beat++) begin
      for (int k = 0; k < CARRIERS; k++) begin
        grad_data[k] = {$random(data_seed), $random(data_seed), $random(data_seed), $random(data_seed)};
        grad_bin[k] = 7'(beat);
        grad_start[k] = beat == 0;
        grad_valid[k] = 1'b1;
      end
      @(negedge clk);
    end
    for (int k = 0; k < CARRIERS; k++) begin
      grad_data[k] = '0;
      grad_bin[k] = '0;
      grad_start[k] = 1'b0;
      grad_valid[k] = 1'b0;
    end
  endtask

  task automatic wait_pass(input int pass);
    int waited;

    waited = 0;
    while (!(passes_seen > pass && monitor_in_pass == BINS && mon_valid === 1'b0)
           && waited < PASS_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (waited >= PASS_TIMEOUT) begin
      failure = $sformatf("pass %0d did not complete", pass);
      finish_run();
    end
  endtask

  // SEQUENCE
  logic [31:0] read_value;

  initial begin
    // power-on with every flop unknown
    repeat (POWER_ON_EDGES) @(negedge clk);
    power_on_unknown = $isunknown(dut.u_model_update.u_model_even.u_macro.memory[0])
                       && $isunknown(dut.u_carrier0.u_residual.g_bank[0].u_low.u_macro.memory[0])
                       && $isunknown(dut.u_carrier0.u_accum.g_pair[0].u_low.u_macro.memory[0])
                       && $isunknown(dut.u_carrier0.u_ctrl.ready)
                       && $isunknown(dut.u_sequencer.pass_start)
                       && $isunknown(tap_valid[0]) && $isunknown(mon_valid);
    if (!power_on_unknown) begin
      failure = "the design was already known before the reset";
    end

    // both resets at their minimum length, asserted together between two axi_clk edges
    while (axi_clk == 1'b1) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_count + 1;
    repeat (2 * AXI_RESET_MIN - CORE_RESET_MIN) @(negedge clk);
    axi_rst_n = 1'b1;

    // The slave takes no address before the sweep ends, so this read returns INIT_DONE set.
    axi_read(REG_STATUS, read_value);
    if (read_value[0] !== 1'b1 || edge_count < release_edge + INIT_EDGES) begin
      failure = $sformatf("STATUS %h read at edge R + %0d", read_value, edge_count - release_edge);
    end
    axi_write(REG_STEP, STEP_VALUE);

    // one block a carrier and its pass, twice
    for (int pass = 0; pass < PASSES; pass++) begin
      send_block();
      wait_pass(pass);
    end

    // every register once, so that the status and error bits are read out as well
    for (int offset = 0; offset <= REG_LAST; offset += 4) begin
      axi_read(12'(offset), read_value);
      if (offset == REG_PASS_COUNT) begin
        pass_count_read = int'(read_value);
      end
    end
    if (pass_count_read != PASSES) begin
      failure = $sformatf("PASS_COUNT reads %0d", pass_count_read);
    end
    repeat (16) @(negedge clk);
    workload_done = 1'b1;
    finish_run();
  end

endmodule

// Scan shift test of a placed or routed netlist, every chain loaded and unloaded once.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // CLOCKS
  // axi_clk runs at a period of its own, so a chain that is clocked by the wrong clock is seen.
  localparam realtime CLK_PERIOD     = 10.0;
  localparam realtime AXI_CLK_PERIOD = 7.0;
  localparam int      RESET_CYCLES   = 4;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  wire  [SCAN_PORTS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(AXI_CLK_PERIOD / 2) axi_clk = ~axi_clk;

  // DESIGN
  // Functional inputs are held low. Shifting ignores them, since every scan flop takes SI.
`ifdef SCAN_TOP
  iora_pue dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .grad_c0_data  ('0), .grad_c0_bin ('0), .grad_c0_start (1'b0), .grad_c0_valid (1'b0),
    .grad_c1_data  ('0), .grad_c1_bin ('0), .grad_c1_start (1'b0), .grad_c1_valid (1'b0),
    .grad_c2_data  ('0), .grad_c2_bin ('0), .grad_c2_start (1'b0), .grad_c2_valid (1'b0),
    .grad_c3_data  ('0), .grad_c3_bin ('0), .grad_c3_start (1'b0), .grad_c3_valid (1'b0),
    .grad_c4_data  ('0), .grad_c4_bin ('0), .grad_c4_start (1'b0), .grad_c4_valid (1'b0),
    .grad_c5_data  ('0), .grad_c5_bin ('0), .grad_c5_start (1'b0), .grad_c5_valid (1'b0),
    .grad_c6_data  ('0), .grad_c6_bin ('0), .grad_c6_start (1'b0), .grad_c6_valid (1'b0),
    .grad_c7_data  ('0), .grad_c7_bin ('0), .grad_c7_start (1'b0), .grad_c7_valid (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pue_carrier dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .grad_data      ('0),
    .grad_bin       ('0),
    .grad_start     (1'b0),
    .grad_valid     (1'b0),
    .shared_data    ('0),
    .shared_bin     ('0),
    .shared_valid   (1'b0),
    .pass_start     (1'b0),
    .pass_member    (1'b0),
    .cfg_enable     (1'b0),
    .cfg_blocks     ('0),
    .cfg_res_shift  ('0),
    .cfg_leak_shift ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // CHECK STATE
  logic sent [CHAINS][MAX_LENGTH];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];

  // SHIFT
  // Each chain takes one random bit a cycle for its length and is then unloaded for as long
  // again, so every bit that is read back has passed through every stage. A bit comes out
  // LENGTH cycles after it went in, inverted once per stage because the scan flop has only QN.
  // Inputs change and outputs are sampled on the falling edge, half a cycle from any capture.
  task automatic shift(input int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && 2 * CHAIN_LENGTH[chain] > cycles) begin
        cycles = 2 * CHAIN_LENGTH[chain];
      end
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (clock == 0) begin
        @(negedge clk);
      end else begin
        @(negedge axi_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int port;
        logic expected;
        logic bit_in;
        if (CHAIN_CLOCK[chain] != clock) begin
          continue;
        end
        length = CHAIN_LENGTH[chain];
        port = CHAIN_PORT[chain];
        if (cycle >= length && cycle < 2 * length) begin
          expected = sent[chain][cycle - length] ^ logic'(length % 2);
          compared[chain]++;
          if (scan_out[port] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle - length;
            end
            mismatches[chain]++;
          end
        end
        bit_in = logic'($urandom % 2);
        if (cycle < length) begin
          sent[chain][cycle] = bit_in;
        end
        scan_in[port] = bit_in;
      end
    end
  endtask

  // SEQUENCE
  // Reset is released before shifting and held inactive throughout, so the reset
  // synchronizers (off the chains) are settled.
  initial begin
    int failed = 0;
    int total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    scan_en = 1'b1;

    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic passed;
      passed = compared[chain] > 0 && mismatches[chain] == 0;
      $display("chain %0d clock %0s length %0d compared %0d mismatches %0d %0s",
               CHAIN_PORT[chain], CHAIN_CLOCK[chain] == 0 ? "clk" : "axi_clk", CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain], passed ? "PASS" : "FAIL");
      if (mismatches[chain] > 0) begin
        $display("chain %0d first mismatch at unload bit %0d", CHAIN_PORT[chain], first_mismatch[chain]);
      end
      failed += passed ? 0 : 1;
      total += compared[chain];
    end
    if (failed > 0 || total == 0) begin
      $display("scan shift FAIL: %0d of %0d chains, %0d bits compared", failed, CHAINS, total);
      $fatal(1, "scan shift failed");
    end
    $display("scan shift PASS: %0d chains, %0d bits compared", CHAINS, total);
    $finish;
  end

  // TIMEOUT
  initial begin
    #((2 * MAX_LENGTH + 4 * RESET_CYCLES + 10) * CLK_PERIOD);
    $display("scan shift FAIL: timeout");
    $fatal(1, "scan shift timed out");
  end

endmodule

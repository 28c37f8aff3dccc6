// Top of the polarization update engine with its eight carrier partitions.
module iora_pue (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // GRADIENT INPUTS
  input  logic [127:0] grad_c0_data,
  input  logic [6:0]   grad_c0_bin,
  input  logic         grad_c0_start,
  input  logic         grad_c0_valid,
  input  logic [127:0] grad_c1_data,
  input  logic [6:0]   grad_c1_bin,
  input  logic         grad_c1_start,
  input  logic         grad_c1_valid,
  input  logic [127:0] grad_c2_data,
  input  logic [6:0]   grad_c2_bin,
  input  logic         grad_c2_start,
  input  logic         grad_c2_valid,
  input  logic [127:0] grad_c3_data,
  input  logic [6:0]   grad_c3_bin,
  input  logic         grad_c3_start,
  input  logic         grad_c3_valid,
  input  logic [127:0] grad_c4_data,
  input  logic [6:0]   grad_c4_bin,
  input  logic         grad_c4_start,
  input  logic         grad_c4_valid,
  input  logic [127:0] grad_c5_data,
  input  logic [6:0]   grad_c5_bin,
  input  logic         grad_c5_start,
  input  logic         grad_c5_valid,
  input  logic [127:0] grad_c6_data,
  input  logic [6:0]   grad_c6_bin,
  input  logic         grad_c6_start,
  input  logic         grad_c6_valid,
  input  logic [127:0] grad_c7_data,
  input  logic [6:0]   grad_c7_bin,
  input  logic         grad_c7_start,
  input  logic         grad_c7_valid,

  // TAP WRITES
  output logic [95:0]  tap_c0_data,
  output logic [7:0]   tap_c0_addr,
  output logic         tap_c0_valid,
  output logic [95:0]  tap_c1_data,
  output logic [7:0]   tap_c1_addr,
  output logic         tap_c1_valid,
  output logic [95:0]  tap_c2_data,
  output logic [7:0]   tap_c2_addr,
  output logic         tap_c2_valid,
  output logic [95:0]  tap_c3_data,
  output logic [7:0]   tap_c3_addr,
  output logic         tap_c3_valid,
  output logic [95:0]  tap_c4_data,
  output logic [7:0]   tap_c4_addr,
  output logic         tap_c4_valid,
  output logic [95:0]  tap_c5_data,
  output logic [7:0]   tap_c5_addr,
  output logic         tap_c5_valid,
  output logic [95:0]  tap_c6_data,
  output logic [7:0]   tap_c6_addr,
  output logic         tap_c6_valid,
  output logic [95:0]  tap_c7_data,
  output logic [7:0]   tap_c7_addr,
  output logic         tap_c7_valid,

  // MONITOR
  output logic [63:0]  mon_data,
  output logic         mon_valid,
  output logic         mon_first,

  // AXI4-LITE
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,         // chains 32 to 35 are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // RESETS
  logic                 core_reset_sync_n;
  logic                 core_reset_stage_n;
  logic                 core_reset_sequencer_n;   // unit resets, two stages after the synchronizer
  logic                 core_reset_model_n;
  logic                 core_reset_projection_n;
  logic                 core_reset_gate_n;
  logic                 core_reset_regs_n;
  logic                 spine_reset_n;
  logic                 broadcast_reset_n;
  logic                 monitor_reset_n;
  logic [3:0]           column_reset_n;       // partitions, one stage here and one inside
  logic                 axi_reset_sync_n;
  logic                 core_reset_axi_sync_n;  // closes the AXI slave

  // PARTITION OUTPUTS
  logic [7:0][127:0]    drain_data;
  logic [7:0]           drain_valid;
  logic [7:0]           carrier_ready;
  logic [7:0]           carrier_short;
  logic [7:0]           carrier_long;
  logic [7:0]           carrier_repeat;

  // SPINE CONTROL REGISTERS
  logic [7:0]           ready_seen;
  logic [7:0]           error_short;
  logic [7:0]           error_long;
  logic [7:0]           error_repeat;
  logic [3:0]           column_pass_start;
  logic [7:0]           carrier_pass_member;
  logic [7:0]           carrier_enable;
  logic [3:0][2:0]      column_blocks;
  logic [3:0][3:0]      column_res_shift;
  logic [3:0][3:0]      column_leak_shift;

  // SEQUENCER
  logic                 pass_start;
  logic [7:0]           pass_member;
  logic [7:0]           missed;
  logic                 pass_active;
  logic                 read_valid;
  logic [7:0]           read_bin;

  // REGISTER FILE
  logic                 request;
  logic                 request_write;
  logic [9:0]           request_address;
  logic [31:0]          request_data;
  logic [3:0]           request_strobe;
  logic                 acknowledge;
  logic [31:0]          response_data;
  logic                 response_error;
  logic [7:0]           cfg_enable;
  logic [2:0]           cfg_blocks;
  logic [3:0]           cfg_res_shift;
  logic [3:0]           cfg_leak_shift;
  logic [3:0]           cfg_model_shift;
  logic [15:0]          cfg_timeout;

  // UPDATE PIPELINE
  logic                 pipeline_enable;
  logic                 pipeline_clk;
  logic [7:0][18:0]     sum;
  logic                 init_done;
  logic                 matrix_valid;
  logic [7:0]           matrix_bin;
  logic [7:0][19:0]     matrix;
  logic                 result_valid;
  logic [7:0]           result_bin;
  logic [63:0]          result;
  logic                 model_fault;
  logic [3:0]           broadcast_valid;
  logic [3:0][7:0]      broadcast_bin;
  logic [3:0][63:0]     broadcast_data;

  // RESET PIPELINE
  // The partitions add one register stage behind their rst_n pin, so every unit of the top takes
  // its reset two stages after the synchronizer and both leave reset on the same edge.
  pue_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_sync_n)
  );

  always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_sync_n;
    column_reset_n <= {4{core_reset_sync_n}};
  end

  // UNIT RESETS
  // One register per unit, so that each can be placed beside its loads. The copies are equal
  // on purpose, and synthesis keeps them apart (SYNTH_KEEP_REGISTERS). The top's placement puts
  // registers named core_reset_* in the west strip, so only the west units' copies carry that
  // prefix and the spine's, broadcast's and monitor's are placed freely. The adder tree has no
  // reset.
  always_ff @(posedge clk) begin
    core_reset_sequencer_n <= core_reset_stage_n;
    core_reset_model_n <= core_reset_stage_n;
    core_reset_projection_n <= core_reset_stage_n;
    core_reset_gate_n <= core_reset_stage_n;
    core_reset_regs_n <= core_reset_stage_n;
    spine_reset_n <= core_reset_stage_n;
    broadcast_reset_n <= core_reset_stage_n;
    monitor_reset_n <= core_reset_stage_n;
  end

  // AXI RESETS
  // Both resets of the AXI slave are asserted and released at axi_clk edges, two flops after the
  // pin. A reset asserted between edges would otherwise reach the ready outputs and the
  // handshake registers within the cycle, and master and slave could disagree on a transfer.
  pue_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_axi_reset_sync (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .rst_out_n (axi_reset_sync_n)
  );

  // The AXI slave takes no address while the core is in reset.
  pue_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_core_reset_axi_sync (
    .clk       (axi_clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_reset_axi_sync_n)
  );

  // CARRIER PARTITIONS
  // Carriers 0 to 3 form the south row and 4 to 7 the north row, so carriers k and k + 4 sit in
  // column k of the spine.
  pue_carrier u_carrier0 (
    .clk            (clk),
    .rst_n          (column_reset_n[0]),
    .grad_data      (grad_c0_data),
    .grad_bin       (grad_c0_bin),
    .grad_start     (grad_c0_start),
    .grad_valid     (grad_c0_valid),
    .tap_data       (tap_c0_data),
    .tap_addr       (tap_c0_addr),
    .tap_valid      (tap_c0_valid),
    .drain_data     (drain_data[0]),
    .drain_valid    (drain_valid[0]),
    .shared_data    (broadcast_data[0]),
    .shared_bin     (broadcast_bin[0]),
    .shared_valid   (broadcast_valid[0]),
    .pass_start     (column_pass_start[0]),
    .pass_member    (carrier_pass_member[0]),
    .cfg_enable     (carrier_enable[0]),
    .cfg_blocks     (column_blocks[0]),
    .cfg_res_shift  (column_res_shift[0]),
    .cfg_leak_shift (column_leak_shift[0]),
    .ready          (carrier_ready[0]),
    .status_short   (carrier_short[0]),
    .status_long    (carrier_long[0]),
    .status_repeat  (carrier_repeat[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  pue_carrier u_carrier1 (
    .clk            (clk),
    .rst_n          (column_reset_n[1]),
    .grad_data      (grad_c1_data),
    .grad_bin       (grad_c1_bin),
    .grad_start     (grad_c1_start),
    .grad_valid     (grad_c1_valid),
    .tap_data       (tap_c1_data),
    .tap_addr       (tap_c1_addr),
    .tap_valid      (tap_c1_valid),
    .drain_data     (drain_data[1]),
    .drain_valid    (drain_valid[1]),
    .shared_data    (broadcast_data[1]),
    .shared_bin     (broadcast_bin[1]),
    .shared_valid   (broadcast_valid[1]),
    .pass_start     (column_pass_start[1]),
    .pass_member    (carrier_pass_member[1]),
    .cfg_enable     (carrier_enable[1]),
    .cfg_blocks     (column_blocks[1]),
    .cfg_res_shift  (column_res_shift[1]),
    .cfg_leak_shift (column_leak_shift[1]),
    .ready          (carrier_ready[1]),
    .status_short   (carrier_short[1]),
    .status_long    (carrier_long[1]),
    .status_repeat  (carrier_repeat[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  pue_carrier u_carrier2 (
    .clk            (clk),
    .rst_n          (column_reset_n[2]),
    .grad_data      (grad_c2_data),
    .grad_bin       (grad_c2_bin),
    .grad_start     (grad_c2_start),
    .grad_valid     (grad_c2_valid),
    .tap_data       (tap_c2_data),
    .tap_addr       (tap_c2_addr),
    .tap_valid      (tap_c2_valid),
    .drain_data     (drain_data[2]),
    .drain_valid    (drain_valid[2]),
    .shared_data    (broadcast_data[2]),
    .shared_bin     (broadcast_bin[2]),
    .shared_valid   (broadcast_valid[2]),
    .pass_start     (column_pass_start[2]),
    .pass_member    (carrier_pass_member[2]),
    .cfg_enable     (carrier_enable[2]),
    .cfg_blocks     (column_blocks[2]),
    .cfg_res_shift  (column_res_shift[2]),
    .cfg_leak_shift (column_leak_shift[2]),
    .ready          (carrier_ready[2]),
    .status_short   (carrier_short[2]),
    .status_long    (carrier_long[2]),
    .status_repeat  (carrier_repeat[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  pue_carrier u_carrier3 (
    .clk            (clk),
    .rst_n          (column_reset_n[3]),
    .grad_data      (grad_c3_data),
    .grad_bin       (grad_c3_bin),
    .grad_start     (grad_c3_start),
    .grad_valid     (grad_c3_valid),
    .tap_data       (tap_c3_data),
    .tap_addr       (tap_c3_addr),
    .tap_valid      (tap_c3_valid),
    .drain_data     (drain_data[3]),
    .drain_valid    (drain_valid[3]),
    .shared_data    (broadcast_data[3]),
    .shared_bin     (broadcast_bin[3]),
    .shared_valid   (broadcast_valid[3]),
    .pass_start     (column_pass_start[3]),
    .pass_member    (carrier_pass_member[3]),
    .cfg_enable     (carrier_enable[3]),
    .cfg_blocks     (column_blocks[3]),
    .cfg_res_shift  (column_res_shift[3]),
    .cfg_leak_shift (column_leak_shift[3]),
    .ready          (carrier_ready[3]),
    .status_short   (carrier_short[3]),
    .status_long    (carrier_long[3]),
    .status_repeat  (carrier_repeat[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  pue_carrier u_carrier4 (
    .clk            (clk),
    .rst_n          (column_reset_n[0]),
    .grad_data      (grad_c4_data),
    .grad_bin       (grad_c4_bin),
    .grad_start     (grad_c4_start),
    .grad_valid     (grad_c4_valid),
    .tap_data       (tap_c4_data),
    .tap_addr       (tap_c4_addr),
    .tap_valid      (tap_c4_valid),
    .drain_data     (drain_data[4]),
    .drain_valid    (drain_valid[4]),
    .shared_data    (broadcast_data[0]),
    .shared_bin     (broadcast_bin[0]),
    .shared_valid   (broadcast_valid[0]),
    .pass_start     (column_pass_start[0]),
    .pass_member    (carrier_pass_member[4]),
    .cfg_enable     (carrier_enable[4]),
    .cfg_blocks     (column_blocks[0]),
    .cfg_res_shift  (column_res_shift[0]),
    .cfg_leak_shift (column_leak_shift[0]),
    .ready          (carrier_ready[4]),
    .status_short   (carrier_short[4]),
    .status_long    (carrier_long[4]),
    .status_repeat  (carrier_repeat[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  pue_carrier u_carrier5 (
    .clk            (clk),
    .rst_n          (column_reset_n[1]),
    .grad_data      (grad_c5_data),
    .grad_bin       (grad_c5_bin),
    .grad_start     (grad_c5_start),
    .grad_valid     (grad_c5_valid),
    .tap_data       (tap_c5_data),
    .tap_addr       (tap_c5_addr),
    .tap_valid      (tap_c5_valid),
    .drain_data     (drain_data[5]),
    .drain_valid    (drain_valid[5]),
    .shared_data    (broadcast_data[1]),
    .shared_bin     (broadcast_bin[1]),
    .shared_valid   (broadcast_valid[1]),
    .pass_start     (column_pass_start[1]),
    .pass_member    (carrier_pass_member[5]),
    .cfg_enable     (carrier_enable[5]),
    .cfg_blocks     (column_blocks[1]),
    .cfg_res_shift  (column_res_shift[1]),
    .cfg_leak_shift (column_leak_shift[1]),
    .ready          (carrier_ready[5]),
    .status_short   (carrier_short[5]),
    .status_long    (carrier_long[5]),
    .status_repeat  (carrier_repeat[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  pue_carrier u_carrier6 (
    .clk            (clk),
    .rst_n          (column_reset_n[2]),
    .grad_data      (grad_c6_data),
    .grad_bin       (grad_c6_bin),
    .grad_start     (grad_c6_start),
    .grad_valid     (grad_c6_valid),
    .tap_data       (tap_c6_data),
    .tap_addr       (tap_c6_addr),
    .tap_valid      (tap_c6_valid),
    .drain_data     (drain_data[6]),
    .drain_valid    (drain_valid[6]),
    .shared_data    (broadcast_data[2]),
    .shared_bin     (broadcast_bin[2]),
    .shared_valid   (broadcast_valid[2]),
    .pass_start     (column_pass_start[2]),
    .pass_member    (carrier_pass_member[6]),
    .cfg_enable     (carrier_enable[6]),
    .cfg_blocks     (column_blocks[2]),
    .cfg_res_shift  (column_res_shift[2]),
    .cfg_leak_shift (column_leak_shift[2]),
    .ready          (carrier_ready[6]),
    .status_short   (carrier_short[6]),
    .status_long    (carrier_long[6]),
    .status_repeat  (carrier_repeat[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  pue_carrier u_carrier7 (
    .clk            (clk),
    .rst_n          (column_reset_n[3]),
    .grad_data      (grad_c7_data),
    .grad_bin       (grad_c7_bin),
    .grad_start     (grad_c7_start),
    .grad_valid     (grad_c7_valid),
    .tap_data       (tap_c7_data),
    .tap_addr       (tap_c7_addr),
    .tap_valid      (tap_c7_valid),
    .drain_data     (drain_data[7]),
    .drain_valid    (drain_valid[7]),
    .shared_data    (broadcast_data[3]),
    .shared_bin     (broadcast_bin[3]),
    .shared_valid   (broadcast_valid[3]),
    .pass_start     (column_pass_start[3]),
    .pass_member    (carrier_pass_member[7]),
    .cfg_enable     (carrier_enable[7]),
    .cfg_blocks     (column_blocks[3]),
    .cfg_res_shift  (column_res_shift[3]),
    .cfg_leak_shift (column_leak_shift[3]),
    .ready          (carrier_ready[7]),
    .status_short   (carrier_short[7]),
    .status_long    (carrier_long[7]),
    .status_repeat  (carrier_repeat[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  assign scan_out[35:32] = 4'd0;

  // SPINE CONTROL
  always_ff @(posedge clk) begin
    if (!spine_reset_n) begin
      ready_seen <= 8'd0;
      error_short <= 8'd0;
      error_long <= 8'd0;
      error_repeat <= 8'd0;
      column_pass_start <= 4'd0;
      carrier_pass_member <= 8'd0;
      carrier_enable <= 8'd0;
      column_blocks <= '0;
      column_res_shift <= '0;
      column_leak_shift <= '0;
    end else begin
      ready_seen <= carrier_ready;
      error_short <= carrier_short;
      error_long <= carrier_long;
      error_repeat <= carrier_repeat;
      column_pass_start <= {4{pass_start}};
      carrier_pass_member <= pass_member;
      carrier_enable <= cfg_enable;
      column_blocks <= {4{cfg_blocks}};
      column_res_shift <= {4{cfg_res_shift}};
      column_leak_shift <= {4{cfg_leak_shift}};
    end
  end

  // SEQUENCER
  pue_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (core_reset_sequencer_n),
    .init_done   (init_done),
    .ready       (ready_seen),
    .cfg_enable  (cfg_enable),
    .cfg_timeout (cfg_timeout),
    .pass_start  (pass_start),
    .pass_member (pass_member),
    .missed      (missed),
    .pass_active (pass_active),
    .read_valid  (read_valid),
    .read_bin    (read_bin)
  );

  // ADDER TREE
  pue_adder_tree u_adder_tree (
    .clk         (clk),
    .drain_data  (drain_data),
    .drain_valid (drain_valid),
    .sum         (sum)
  );

  // PIPELINE CLOCK GATE
  // The model update and projection only run in a pass. The gate is held open during reset so
  // that their synchronous reset acts, by a reset copy that leaves reset on their edge.
  assign pipeline_enable = pass_active || !core_reset_gate_n;

  pue_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // MODEL UPDATE
  pue_model_update u_model_update (
    .clk             (clk),
    .pipeline_clk    (pipeline_clk),
    .rst_n           (core_reset_model_n),
    .pass_start      (pass_start),
    .cfg_model_shift (cfg_model_shift),
    .read_valid      (read_valid),
    .read_bin        (read_bin),
    .sum             (sum),
    .write_valid     (result_valid),
    .write_bin       (result_bin),
    .write_data      (result),
    .init_done       (init_done),
    .matrix_valid    (matrix_valid),
    .matrix_bin      (matrix_bin),
    .matrix          (matrix)
  );

  // PROJECTION
  pue_projection u_projection (
    .clk          (pipeline_clk),
    .rst_n        (core_reset_projection_n),
    .matrix_valid (matrix_valid),
    .matrix_bin   (matrix_bin),
    .matrix       (matrix),
    .result_valid (result_valid),
    .result_bin   (result_bin),
    .result       (result),
    .fault        (model_fault)
  );

  // BROADCAST
  pue_broadcast u_broadcast (
    .clk          (clk),
    .rst_n        (broadcast_reset_n),
    .result_valid (result_valid),
    .result_bin   (result_bin),
    .result       (result),
    .column_valid (broadcast_valid),
    .column_bin   (broadcast_bin),
    .column_data  (broadcast_data)
  );

  // MONITOR
  pue_monitor u_monitor (
    .clk          (clk),
    .rst_n        (monitor_reset_n),
    .result_valid (result_valid),
    .result_bin   (result_bin),
    .result       (result),
    .mon_data     (mon_data),
    .mon_valid    (mon_valid),
    .mon_first    (mon_first)
  );

  // AXI SLAVE AND REGISTER FILE
  pue_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_rst_n       (axi_reset_sync_n),
    .core_reset_n    (core_reset_axi_sync_n),
    .core_init_done  (init_done),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  pue_axi_regs u_axi_regs (
    .clk             (clk),
    .rst_n           (core_reset_regs_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .request_strobe  (request_strobe),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .init_done       (init_done),
    .pass_active     (pass_active),
    .ready           (ready_seen),
    .pass_start      (pass_start),
    .missed          (missed),
    .error_short     (error_short),
    .error_long      (error_long),
    .error_repeat    (error_repeat),
    .model_fault     (model_fault),
    .cfg_enable      (cfg_enable),
    .cfg_blocks      (cfg_blocks),
    .cfg_res_shift   (cfg_res_shift),
    .cfg_leak_shift  (cfg_leak_shift),
    .cfg_model_shift (cfg_model_shift),
    .cfg_timeout     (cfg_timeout)
  );

endmodule

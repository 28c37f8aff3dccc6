// Carrier partition: gradient lanes, accumulators, residual and tap combiner of one carrier.
module pue_carrier #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] grad_data,
  input  logic [6:0]   grad_bin,
  input  logic         grad_start,
  input  logic         grad_valid,
  output logic [95:0]  tap_data,
  output logic [7:0]   tap_addr,
  output logic         tap_valid,
  output logic [127:0] drain_data,
  output logic         drain_valid,
  input  logic [63:0]  shared_data,
  input  logic [7:0]   shared_bin,
  input  logic         shared_valid,
  input  logic         pass_start,
  input  logic         pass_member,
  input  logic         cfg_enable,
  input  logic [2:0]   cfg_blocks,
  input  logic [3:0]   cfg_res_shift,
  input  logic [3:0]   cfg_leak_shift,
  output logic         ready,
  output logic         status_short,
  output logic         status_long,
  output logic         status_repeat,
  input  logic         scan_en,
  // The chains are stitched in layout, so the RTL leaves scan_in open and scan_out low.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // RESET REGISTER
  // rst_n is already synchronous, so one register stage next to the pin is all it gets.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // PORT REGISTERS
  logic [127:0] grad_data_q;
  logic [6:0]   grad_bin_q;
  logic         grad_start_q;
  logic         grad_valid_q;
  logic [63:0]  shared_data_q;
  logic [7:0]   shared_bin_q;
  logic         shared_valid_q;
  logic         pass_start_q;
  logic         pass_member_q;
  logic         cfg_enable_q;
  logic [2:0]   cfg_blocks_q;
  logic [3:0]   cfg_res_shift_q;
  logic [3:0]   cfg_leak_shift_q;

  always_ff @(posedge clk) begin
    grad_data_q <= grad_data;
    grad_bin_q <= grad_bin;
    grad_start_q <= grad_start;
    shared_data_q <= shared_data;
    shared_bin_q <= shared_bin;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grad_valid_q <= 1'b0;
      shared_valid_q <= 1'b0;
      pass_start_q <= 1'b0;
      pass_member_q <= 1'b0;
      cfg_enable_q <= 1'b0;
      cfg_blocks_q <= '0;
      cfg_res_shift_q <= '0;
      cfg_leak_shift_q <= '0;
    end else begin
      grad_valid_q <= grad_valid;
      shared_valid_q <= shared_valid;
      pass_start_q <= pass_start;
      pass_member_q <= pass_member;
      cfg_enable_q <= cfg_enable;
      cfg_blocks_q <= cfg_blocks;
      cfg_res_shift_q <= cfg_res_shift;
      cfg_leak_shift_q <= cfg_leak_shift;
    end
  end

  // CONTROL
  logic       init_write;
  logic [6:0] init_address;
  logic       select_odd;
  logic       beat_valid;
  logic [6:0] beat_address;
  logic       beat_odd;
  logic       drain_read;
  logic [7:0] drain_bin;
  logic       residual_read;
  logic [7:0] residual_bin;
  logic       member;
  logic [3:0] res_shift;
  logic [3:0] leak_shift;
  logic       lane_enable;
  logic       pass_enable;

  pue_carrier_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk            (clk),
    .rst_n          (reset_n),
    .grad_valid     (grad_valid_q),
    .grad_start     (grad_start_q),
    .grad_bin       (grad_bin_q),
    .pass_start     (pass_start_q),
    .pass_member    (pass_member_q),
    .cfg_enable     (cfg_enable_q),
    .cfg_blocks     (cfg_blocks_q),
    .cfg_res_shift  (cfg_res_shift_q),
    .cfg_leak_shift (cfg_leak_shift_q),
    .init_write     (init_write),
    .init_address   (init_address),
    .select_odd     (select_odd),
    .beat_valid     (beat_valid),
    .beat_address   (beat_address),
    .beat_odd       (beat_odd),
    .drain_read     (drain_read),
    .drain_bin      (drain_bin),
    .residual_read  (residual_read),
    .residual_bin   (residual_bin),
    .member         (member),
    .res_shift      (res_shift),
    .leak_shift     (leak_shift),
    .lane_enable    (lane_enable),
    .pass_enable    (pass_enable),
    .ready          (ready),
    .status_short   (status_short),
    .status_long    (status_long),
    .status_repeat  (status_repeat)
  );

  // CLOCK GATES
  logic lane_clk;
  logic pass_clk;

  pue_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  pue_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_enable),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // GRADIENT LANES
  // Lane 0 takes the even bin of a beat and lane 1 the odd bin. A single lane takes the half
  // that the block parity selects.
  logic [LANES-1:0][7:0][13:0] product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        odd;
    logic [63:0] bin_data;

    assign odd = (LANES == 1) ? select_odd : 1'(lane);
    assign bin_data = odd ? grad_data_q[127:64] : grad_data_q[63:0];

    pue_grad_lane u_lane (
      .clk      (lane_clk),
      .bin_data (bin_data),
      .product  (product[lane])
    );
  end

  // ACCUMULATORS
  pue_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk          (clk),
    .rst_n        (reset_n),
    .init_write   (init_write),
    .init_address (init_address),
    .beat_valid   (beat_valid),
    .beat_address (beat_address),
    .beat_odd     (beat_odd),
    .drain_read   (drain_read),
    .drain_bin    (drain_bin),
    .product      (product),
    .drain_data   (drain_data),
    .drain_valid  (drain_valid)
  );

  // RESIDUAL
  logic [7:0][15:0] residual;
  logic             residual_valid;
  logic [7:0]       residual_out_bin;

  pue_residual u_residual (
    .clk            (clk),
    .pass_clk       (pass_clk),
    .rst_n          (reset_n),
    .init_write     (init_write),
    .init_address   (init_address),
    .member         (member),
    .res_shift      (res_shift),
    .leak_shift     (leak_shift),
    .drain_data     (drain_data),
    .read_request   (residual_read),
    .read_bin       (residual_bin),
    .residual       (residual),
    .residual_valid (residual_valid),
    .residual_bin   (residual_out_bin)
  );

  // TAP COMBINER
  pue_tap_combiner u_combiner (
    .clk            (clk),
    .rst_n          (reset_n),
    .shared_data    (shared_data_q),
    .shared_bin     (shared_bin_q),
    .shared_valid   (shared_valid_q),
    .residual       (residual),
    .residual_valid (residual_valid),
    .residual_bin   (residual_out_bin),
    .tap_data       (tap_data),
    .tap_addr       (tap_addr),
    .tap_valid      (tap_valid)
  );

  assign scan_out = '0;

endmodule

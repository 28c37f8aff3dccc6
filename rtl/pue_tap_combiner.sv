// Broadcast model taps plus the residual, saturated into the tap-write register.
module pue_tap_combiner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [63:0]      shared_data,
  input  logic [7:0]       shared_bin,
  input  logic             shared_valid,
  input  logic [7:0][15:0] residual,
  input  logic             residual_valid,
  input  logic [7:0]       residual_bin,
  output logic [95:0]      tap_data,
  output logic [7:0]       tap_addr,
  output logic             tap_valid
);

  // MODEL TAPS
  // T_xx = a, T_xy = -conj(b), T_yx = b, T_yy = conj(a), formed at 17 bits so that -(-32768) fits.
  logic signed [15:0]      a_real;
  logic signed [15:0]      a_imag;
  logic signed [15:0]      b_real;
  logic signed [15:0]      b_imag;
  logic signed [7:0][16:0] model_taps;

  assign a_real = shared_data[15:0];
  assign a_imag = shared_data[31:16];
  assign b_real = shared_data[47:32];
  assign b_imag = shared_data[63:48];

  assign model_taps[0] = 17'(a_real);
  assign model_taps[1] = 17'(a_imag);
  assign model_taps[2] = -17'(b_real);
  assign model_taps[3] = 17'(b_imag);
  assign model_taps[4] = 17'(b_real);
  assign model_taps[5] = 17'(b_imag);
  assign model_taps[6] = 17'(a_real);
  assign model_taps[7] = -17'(a_imag);

  // SUM STAGE
  logic [7:0][17:0] combined;
  logic             combined_valid;
  logic [7:0]       combined_bin;

  always_ff @(posedge clk) begin
    for (int term = 0; term < 8; term++) begin
      combined[term] <= 18'(signed'(model_taps[term])) + 18'(signed'(residual[term]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combined_valid <= 1'b0;
      combined_bin <= '0;
    end else begin
      combined_valid <= shared_valid;
      combined_bin <= shared_bin;
    end
  end

  // TAP REGISTER
  logic [7:0][11:0] taps;

  always_comb begin
    for (int term = 0; term < 8; term++) begin
      logic signed [13:0] scaled;
      scaled = 14'(signed'(combined[term]) >>> 4);
      if (scaled[13:11] != 3'b000 && scaled[13:11] != 3'b111) begin
        taps[term] = {scaled[13], {11{!scaled[13]}}};
      end else begin
        taps[term] = scaled[11:0];
      end
    end
  end

  // The port stays at zero between passes, whatever the sum stage holds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_data <= '0;
      tap_addr <= '0;
      tap_valid <= 1'b0;
    end else begin
      tap_data <= combined_valid ? taps : '0;
      tap_addr <= combined_valid ? combined_bin : '0;
      tap_valid <= combined_valid;
    end
  end

  // CHECKS
  // The broadcast word and the residual are paired by the pass schedule alone, so a broadcast that
  // arrives a cycle early or late is caught here.
  // A random start in gate simulation is judged only once the reset has acted.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed && shared_valid) begin
      assert (residual_valid && residual_bin == shared_bin) else $error("pue_tap_combiner: broadcast word of bin %0d out of step with the residual", shared_bin);
    end
  end

endmodule

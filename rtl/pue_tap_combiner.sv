// Shared-model taps plus the residual, saturated into the tap-write register.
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

  // SHARED TAPS
  // T_xx = a, T_xy = -conj(b), T_yx = b, T_yy = conj(a), formed at 17 bits so that -(-32768) fits.
  logic signed [15:0]      a_real;
  logic signed [15:0]      a_imag;
  logic signed [15:0]      b_real;
  logic signed [15:0]      b_imag;
  logic signed [7:0][16:0] shared;

  assign a_real = shared_data[15:0];
  assign a_imag = shared_data[31:16];
  assign b_real = shared_data[47:32];
  assign b_imag = shared_data[63:48];

  assign shared[0] = 17'(a_real);
  assign shared[1] = 17'(a_imag);
  assign shared[2] = -17'(b_real);
  assign shared[3] = 17'(b_imag);
  assign shared[4] = 17'(b_real);
  assign shared[5] = 17'(b_imag);
  assign shared[6] = 17'(a_real);
  assign shared[7] = -17'(a_imag);

  // SUM STAGE
  logic [7:0][17:0] combined;
  logic             combined_valid;
  logic [7:0]       combined_bin;

  always_ff @(posedge clk) begin
    for (int term = 0; term < 8; term++) begin
      combined[term] <= 18'(signed'(shared[term])) + 18'(signed'(residual[term]));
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
      if (scaled > 14'sd2047) begin
        taps[term] = 12'h7ff;
      end else if (scaled < -14'sd2048) begin
        taps[term] = 12'h800;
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
  // The shared word and the residual are paired by the pass schedule alone, so a broadcast that
  // arrives a cycle early or late is caught here.
  always_ff @(posedge clk) begin
    if (rst_n && shared_valid) begin
      assert (residual_valid && residual_bin == shared_bin) else $error("pue_tap_combiner: shared word of bin %0d out of step with the residual", shared_bin);
    end
  end

endmodule

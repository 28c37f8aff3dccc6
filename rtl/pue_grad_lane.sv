// Outer product of one bin's error spectra and conjugate input spectra, scaled by 1/8.
module pue_grad_lane (
  input  logic             clk,          // gated, open while a beat is in the lane
  input  logic [63:0]      bin_data,
  output logic [7:0][13:0] product
);

  // INPUT STAGE
  logic [63:0] spectra;

  always_ff @(posedge clk) begin
    spectra <= bin_data;
  end

  // TERMS
  // Term t pairs error polarization t / 2 with input polarization t % 2 (xx, xy, yx, yy).
  for (genvar term = 0; term < 4; term++) begin : g_term
    localparam int ERROR = 32 + 16 * (term / 2);
    localparam int INPUT = 16 * (term % 2);

    logic signed [7:0]  error_real;
    logic signed [7:0]  error_imag;
    logic signed [7:0]  input_real;
    logic signed [7:0]  input_imag;
    logic signed [15:0] real_first;
    logic signed [15:0] real_second;
    logic signed [15:0] imag_first;
    logic signed [15:0] imag_second;
    logic signed [16:0] real_sum;
    logic signed [16:0] imag_sum;

    assign error_real = spectra[ERROR+7:ERROR];
    assign error_imag = spectra[ERROR+15:ERROR+8];
    assign input_real = spectra[INPUT+7:INPUT];
    assign input_imag = spectra[INPUT+15:INPUT+8];

    // MULTIPLY STAGE
    always_ff @(posedge clk) begin
      real_first <= error_real * input_real;
      real_second <= error_imag * input_imag;
      imag_first <= error_imag * input_real;
      imag_second <= error_real * input_imag;
    end

    // SUM STAGE
    assign real_sum = 17'(real_first) + 17'(real_second);
    assign imag_sum = 17'(imag_first) - 17'(imag_second);

    always_ff @(posedge clk) begin
      product[2*term] <= 14'(real_sum >>> 3);
      product[2*term+1] <= 14'(imag_sum >>> 3);
    end
  end

endmodule

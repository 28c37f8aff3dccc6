// Projection of the updated model back to a unitary matrix, in seven pipeline stages.
module pue_projection (
  input  logic             clk,             // gated pipeline clock
  input  logic             rst_n,
  input  logic             matrix_valid,
  input  logic [7:0]       matrix_bin,
  input  logic [7:0][19:0] matrix,
  output logic             result_valid,
  output logic [7:0]       result_bin,
  output logic [63:0]      result,          // a.re, a.im, b.re, b.im from bit 0 up, at b + 14
  output logic             fault            // norm below 0.5, one cycle with result_valid
);

  localparam int STAGES = 7;
  localparam logic signed [34:0] THREE = 35'sd805306368;          // 3.0 in the norm format
  localparam logic [32:0]        NORM_FLOOR = 33'd67108864;       // 2^26
  localparam logic signed [31:0] ROUNDING = 32'sd8192;            // 2^13
  localparam logic [15:0]        ONE = 16'sd16384;

  // A multiply of 16 by 16 bits does not fit one cycle at the slow corner, so each one is split
  // into a high and a low partial product in one stage and added in the next.
  logic [STAGES-1:0]      valid;
  logic [7:0]             bin [STAGES];
  logic signed [20:0]     average_sum [4];
  logic signed [15:0]     component [4];    // b + 8
  logic signed [15:0]     square_component [4];
  logic signed [23:0]     square_high [4];  // b + 9
  logic signed [24:0]     square_low [4];
  logic signed [15:0]     norm_component [4];
  logic signed [33:0]     norm_sum;
  logic [32:0]            norm;             // b + 10, 1.0 is 2^28
  logic signed [15:0]     scale_component [4];
  logic signed [34:0]     scale_difference;
  logic signed [19:0]     scale_shifted;
  logic [14:0]            scale;            // b + 11, 1.0 is 2^14
  logic                   scale_identity;   // b + 11
  logic                   partial_identity;
  logic                   product_identity;
  logic signed [23:0]     product_high [4]; // b + 12
  logic signed [24:0]     product_low [4];
  logic signed [31:0]     product [4];      // b + 13

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], matrix_valid};
    end
  end

  // BIN
  // From here to the result the registers carry no reset. Each is read only under its valid bit.
  always_ff @(posedge clk) begin
    bin[0] <= matrix_bin;
    for (int stage = 1; stage < STAGES; stage++) begin
      bin[stage] <= bin[stage-1];
    end
  end

  // CONJUGATE-PAIR AVERAGE
  always_comb begin
    average_sum[0] = 21'(signed'(matrix[0])) + 21'(signed'(matrix[6]));
    average_sum[1] = 21'(signed'(matrix[1])) - 21'(signed'(matrix[7]));
    average_sum[2] = 21'(signed'(matrix[4])) - 21'(signed'(matrix[2]));
    average_sum[3] = 21'(signed'(matrix[5])) + 21'(signed'(matrix[3]));
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      component[part] <= saturate16(32'(average_sum[part] >>> 1));
    end
  end

  // SQUARES
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      square_high[part] <= 24'(component[part]) * 24'(signed'(component[part][15:8]));
      square_low[part] <= 25'(component[part]) * 25'(signed'({1'b0, component[part][7:0]}));
      square_component[part] <= component[part];
    end
  end

  // NORM
  always_comb begin
    norm_sum = 34'sd0;
    for (int part = 0; part < 4; part++) begin
      norm_sum = norm_sum + (34'(square_high[part]) <<< 8) + 34'(square_low[part]);
    end
  end

  always_ff @(posedge clk) begin
    norm <= norm_sum[32:0];
    for (int part = 0; part < 4; part++) begin
      norm_component[part] <= square_component[part];
    end
  end

  // RECIPROCAL SQUARE ROOT
  // First-order expansion around a norm of 1, clamped to the Q2.14 range.
  always_comb begin
    scale_difference = THREE - signed'({2'b00, norm});
    scale_shifted = 20'(scale_difference >>> 15);
  end

  always_ff @(posedge clk) begin
    if (scale_shifted < 20'sd0) begin
      scale <= 15'd0;
    end else if (scale_shifted > 20'sd32767) begin
      scale <= 15'h7FFF;
    end else begin
      scale <= scale_shifted[14:0];
    end
    scale_identity <= norm < NORM_FLOOR;
    for (int part = 0; part < 4; part++) begin
      scale_component[part] <= norm_component[part];
    end
  end

  // SCALING
  always_ff @(posedge clk) begin
    partial_identity <= scale_identity;
    for (int part = 0; part < 4; part++) begin
      product_high[part] <= 24'(scale_component[part]) * 24'(signed'({1'b0, scale[14:8]}));
      product_low[part] <= 25'(scale_component[part]) * 25'(signed'({1'b0, scale[7:0]}));
    end
  end

  always_ff @(posedge clk) begin
    product_identity <= partial_identity;
    for (int part = 0; part < 4; part++) begin
      product[part] <= (32'(product_high[part]) <<< 8) + 32'(product_low[part]) + ROUNDING;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (product_identity) begin
      result <= {48'd0, ONE};
    end else begin
      for (int part = 0; part < 4; part++) begin
        result[16*part +: 16] <= saturate16(product[part] >>> 14);
      end
    end
  end

  // FAULT
  // The fault is status for the register file and keeps its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault <= 1'b0;
    end else begin
      fault <= valid[STAGES-2] && product_identity;
    end
  end

  assign result_valid = valid[STAGES-1];
  assign result_bin = bin[STAGES-1];

endmodule

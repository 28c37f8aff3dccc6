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
  localparam logic [32:0] NORM_FLOOR = 33'd67108864;  // 2^26
  localparam logic [15:0] ONE = 16'sd16384;

  // 1/sqrt of node i, 1 + i/32 below 32 and 2 + (i - 32)/16 from 32 on, times 2^16, and its
  // step to the next node. They are flat vectors with node 63 first, because Icarus, which runs
  // the four-state simulation, reads no array parameter.
  localparam logic [64*17-1:0] RSQRT_TABLE = {
    17'd33027, 17'd33292, 17'd33564, 17'd33843, 17'd34128, 17'd34421, 17'd34722, 17'd35030,
    17'd35347, 17'd35673, 17'd36008, 17'd36353, 17'd36708, 17'd37073, 17'd37449, 17'd37837,
    17'd38238, 17'd38651, 17'd39078, 17'd39520, 17'd39977, 17'd40450, 17'd40940, 17'd41449,
    17'd41977, 17'd42525, 17'd43096, 17'd43691, 17'd44310, 17'd44957, 17'd45633, 17'd46341,
    17'd46707, 17'd47082, 17'd47467, 17'd47861, 17'd48265, 17'd48679, 17'd49104, 17'd49541,
    17'd49989, 17'd50450, 17'd50923, 17'd51411, 17'd51912, 17'd52429, 17'd52961, 17'd53510,
    17'd54076, 17'd54661, 17'd55265, 17'd55889, 17'd56535, 17'd57205, 17'd57898, 17'd58617,
    17'd59364, 17'd60140, 17'd60947, 17'd61788, 17'd62664, 17'd63579, 17'd64535, 17'd65536
  };

  localparam logic [64*10-1:0] RSQRT_SLOPE = {
    10'd259, 10'd265, 10'd272, 10'd279, 10'd285, 10'd293, 10'd301, 10'd308,
    10'd317, 10'd326, 10'd335, 10'd345, 10'd355, 10'd365, 10'd376, 10'd388,
    10'd401, 10'd413, 10'd427, 10'd442, 10'd457, 10'd473, 10'd490, 10'd509,
    10'd528, 10'd548, 10'd571, 10'd595, 10'd619, 10'd647, 10'd676, 10'd708,
    10'd366, 10'd375, 10'd385, 10'd394, 10'd404, 10'd414, 10'd425, 10'd437,
    10'd448, 10'd461, 10'd473, 10'd488, 10'd501, 10'd517, 10'd532, 10'd549,
    10'd566, 10'd585, 10'd604, 10'd624, 10'd646, 10'd670, 10'd693, 10'd719,
    10'd747, 10'd776, 10'd807, 10'd841, 10'd876, 10'd915, 10'd956, 10'd1001
  };

  function automatic logic signed [15:0] saturate16(input logic signed [31:0] value);
    if (value > 32'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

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
  logic [1:0]             range_code;       // exponent + 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0]            reduced;          // norm times 4^-exponent, in [2^28, 2^30)
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0]             node;
  logic signed [15:0]     lookup_component [4];
  logic [16:0]            lookup_base;      // b + 11
  logic [9:0]             lookup_slope;
  logic [9:0]             lookup_fraction;
  logic [1:0]             lookup_range;
  logic                   lookup_identity;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0]            step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [15:0]     scale_component [4];
  logic [16:0]            scale;            // b + 12, 1.0 is 2^16
  logic [1:0]             scale_range;
  logic                   scale_identity;
  logic signed [25:0]     product_high [4]; // b + 13
  logic signed [24:0]     product_low [4];
  logic [1:0]             product_range;
  logic                   product_identity;
  logic signed [33:0]     product [4];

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

  // RANGE AND TABLE
  // The norm is brought into [1, 4) by an even power of two, which the result's shift undoes.
  always_comb begin
    if (norm[32]) begin
      range_code = 2'd3;
      reduced = {1'b0, norm[32:4]};
    end else if (norm[31:30] != 2'b00) begin
      range_code = 2'd2;
      reduced = norm[31:2];
    end else if (norm[29:28] != 2'b00) begin
      range_code = 2'd1;
      reduced = norm[29:0];
    end else begin
      range_code = 2'd0;
      reduced = {norm[27:0], 2'b00};
    end
    node = reduced[29] ? reduced[29:24] : {1'b0, reduced[27:23]};
  end

  always_ff @(posedge clk) begin
    lookup_base <= RSQRT_TABLE[17*node +: 17];
    lookup_slope <= RSQRT_SLOPE[10*node +: 10];
    lookup_fraction <= reduced[29] ? reduced[23:14] : reduced[22:13];
    lookup_range <= range_code;
    lookup_identity <= norm < NORM_FLOOR;
    for (int part = 0; part < 4; part++) begin
      lookup_component[part] <= norm_component[part];
    end
  end

  // INTERPOLATION
  assign step = 20'(lookup_slope) * 20'(lookup_fraction);

  always_ff @(posedge clk) begin
    scale <= lookup_base - 17'(step[19:10]);
    scale_range <= lookup_range;
    scale_identity <= lookup_identity;
    for (int part = 0; part < 4; part++) begin
      scale_component[part] <= lookup_component[part];
    end
  end

  // SCALING
  always_ff @(posedge clk) begin
    product_range <= scale_range;
    product_identity <= scale_identity;
    for (int part = 0; part < 4; part++) begin
      product_high[part] <= 26'(scale_component[part]) * 26'(signed'({1'b0, scale[16:8]}));
      product_low[part] <= 25'(scale_component[part]) * 25'(signed'({1'b0, scale[7:0]}));
    end
  end

  // RESULT
  // The scaled norm is within 2^-12 of 1, so no part can leave the 16-bit range.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      product[part] = (34'(product_high[part]) <<< 8) + 34'(product_low[part])
                    + (34'sd16384 <<< product_range);
    end
  end

  always_ff @(posedge clk) begin
    if (product_identity) begin
      result <= {48'd0, ONE};
    end else begin
      for (int part = 0; part < 4; part++) begin
        result[16*part +: 16] <= 16'(product[part] >>> (5'd15 + 5'(product_range)));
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

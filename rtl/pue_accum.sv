// Read-modify-write accumulators of the bin gradients, drained and cleared once a pass.
module pue_accum #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        init_write,
  input  logic [6:0]                  init_address,
  input  logic                        beat_valid,
  input  logic [6:0]                  beat_address,
  input  logic                        beat_odd,      // bin parity of the beat when LANES = 1
  input  logic                        drain_read,
  input  logic [7:0]                  drain_bin,
  input  logic [LANES-1:0][7:0][13:0] product,
  output logic [127:0]                drain_data,
  output logic                        drain_valid
);

  // SATURATION
  // Overflow shows as a difference between the two top bits, which is quicker than a compare.
  function automatic logic [15:0] saturate(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{!value[16]}}};
    end
    return value[15:0];
  endfunction

  // LANE PIPELINES
  // A bin is {address, parity}. Every pipeline compares whole bins, so with LANES = 1 the
  // single lane can address both macro pairs, and with LANES = 2 the parity bit is constant.
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0]       request_drain;
  logic [7:0]             request_bin [LANES];

  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0]       read_drain;
  logic [7:0]             read_bin [LANES];
  logic [LANES-1:0]       hit_next;      // the op now entering the sum stage has the same bin
  logic [LANES-1:0]       hit_last;      // the op written at this edge has the same bin

  logic [LANES-1:0]       operand_valid;
  logic [LANES-1:0]       operand_drain;
  logic [7:0]             operand_bin [LANES];
  logic [7:0][15:0]       operand [LANES];
  logic [LANES-1:0]       hit_bypass;    // the op in the sum stage has the same bin
  logic [7:0][15:0]       base [LANES];

  logic [LANES-1:0]       sum_valid;
  logic [7:0]             sum_bin [LANES];
  logic [7:0][15:0]       sum [LANES];
  logic [7:0][15:0]       written [LANES];

  logic [127:0]           read_data [2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // REQUEST
    // A member pauses its beats during the drain, so a lane never gets a beat and a drain read together.
    always_comb begin
      request_drain[lane] = drain_read && (LANES == 1 || drain_bin[0] == 1'(lane));
      request_valid[lane] = request_drain[lane] || beat_valid;
      request_bin[lane] = {beat_address, (LANES == 1) ? beat_odd : 1'(lane)};
      if (request_drain[lane]) begin
        request_bin[lane] = drain_bin;
      end
    end

    // VALID BITS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_valid[lane] <= 1'b0;
        operand_valid[lane] <= 1'b0;
        sum_valid[lane] <= 1'b0;
      end else begin
        read_valid[lane] <= request_valid[lane];
        operand_valid[lane] <= read_valid[lane];
        sum_valid[lane] <= operand_valid[lane];
      end
    end

    // READ STAGE
    // The macro returns the old word when a bin is read on the edge that writes it, and misses the
    // two writes after that, so the three ops ahead are compared here and forwarded later.
    always_ff @(posedge clk) begin
      read_drain[lane] <= request_drain[lane];
      read_bin[lane] <= request_bin[lane];
      hit_next[lane] <= operand_valid[lane] && operand_bin[lane] == request_bin[lane];
      hit_last[lane] <= sum_valid[lane] && sum_bin[lane] == request_bin[lane];
    end

    // OPERAND STAGE
    always_ff @(posedge clk) begin
      operand_drain[lane] <= read_drain[lane];
      operand_bin[lane] <= read_bin[lane];
      hit_bypass[lane] <= operand_valid[lane] && operand_bin[lane] == read_bin[lane];
      if (hit_next[lane]) begin
        operand[lane] <= sum[lane];
      end else if (hit_last[lane]) begin
        operand[lane] <= written[lane];
      end else begin
        operand[lane] <= read_data[read_bin[lane][0]];
      end
    end

    assign base[lane] = hit_bypass[lane] ? sum[lane] : operand[lane];

    // SUM STAGE
    // A drain op and an empty stage both leave zero here, which is what the drain and the
    // initialization sweep write.
    always_ff @(posedge clk) begin
      sum_bin[lane] <= operand_bin[lane];
      for (int term = 0; term < 8; term++) begin
        if (operand_valid[lane] && !operand_drain[lane]) begin
          sum[lane][term] <= saturate(17'(signed'(base[lane][term])) + 17'(signed'(product[lane][term])));
        end else begin
          sum[lane][term] <= '0;
        end
      end
      written[lane] <= sum[lane];
    end

  end

  // MACRO PAIRS
  // Pair 0 holds the even bins and pair 1 the odd bins, bits 63:0 in the low macro.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    localparam int LANE = (LANES == 2) ? pair : 0;

    logic       read_enable;
    logic       write_enable;
    logic [6:0] write_address;

    assign read_enable = request_valid[LANE] && request_bin[LANE][0] == 1'(pair);
    assign write_enable = init_write || (sum_valid[LANE] && sum_bin[LANE][0] == 1'(pair));
    assign write_address = init_write ? init_address : sum_bin[LANE][7:1];

    pue_sram_1r1w_128x64 u_low (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (request_bin[LANE][7:1]),
      .rdata (read_data[pair][63:0]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (sum[LANE][3:0])
    );

    pue_sram_1r1w_128x64 u_high (
      .clk   (clk),
      .ren   (read_enable),
      .raddr (request_bin[LANE][7:1]),
      .rdata (read_data[pair][127:64]),
      .wen   (write_enable),
      .waddr (write_address),
      .wdata (sum[LANE][7:4])
    );
  end

  // DRAIN REGISTER
  logic [127:0] drain_next;
  logic         drain_next_valid;

  always_comb begin
    drain_next = '0;
    drain_next_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (operand_valid[lane] && operand_drain[lane]) begin
        drain_next = base[lane];
        drain_next_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_data <= '0;
      drain_valid <= 1'b0;
    end else begin
      drain_data <= drain_next;
      drain_valid <= drain_next_valid;
    end
  end

  // CHECKS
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
    if (rst_n && checks_armed) begin
      assert (!(drain_read && beat_valid)) else $error("pue_accum: gradient beat during the drain");
    end
  end

endmodule

// Monitor stream of the projected model words, pipelined along the spine to the east edge.
module pue_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [7:0]  result_bin,
  input  logic [63:0] result,
  output logic [63:0] mon_data,
  output logic        mon_valid,
  output logic        mon_first
);

  // The first register sits beside the result in the west strip and the last one, at b + 19,
  // at the east edge. The three between them divide the spine.
  localparam int STAGES = 5;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] first;
  logic [63:0]       data [STAGES-1];   // stages before the output register, not reset

  // VALID AND FIRST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], result_valid};
      first <= {first[STAGES-2:0], result_valid && (result_bin == 8'd0)};
    end
  end

  // DATA PIPELINE
  // The port is quiet between passes and after a reset, so the output register keeps its reset.
  // The stages before it load zero from the second reset edge on and are clear before the output
  // register leaves reset.
  always_ff @(posedge clk) begin
    data[0] <= result_valid ? result : 64'd0;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      data[stage] <= data[stage-1];
    end
  end

  // EAST EDGE OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_data <= 64'd0;
    end else begin
      mon_data <= data[STAGES-2];
    end
  end

  assign mon_valid = valid[STAGES-1];
  assign mon_first = first[STAGES-1];

endmodule

// Reset synchronizer with asynchronous assertion and synchronous release.
module pue_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;  // first stage, may go metastable on release

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage_n <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      rst_out_n <= stage_n;
    end
  end

endmodule

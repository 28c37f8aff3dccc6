// Reset synchronizer, asserted at once or, with ASYNC_ASSERT clear, at a clock edge.
module pue_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic stage_n;  // first stage, may go metastable

  if (ASYNC_ASSERT) begin : g_async
    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        stage_n <= 1'b0;
        rst_out_n <= 1'b0;
      end else begin
        stage_n <= 1'b1;
        rst_out_n <= stage_n;
      end
    end
  end else begin : g_sync
    // Assertion passes both flops as well as release, so the output only changes at an edge.
    always_ff @(posedge clk) begin
      stage_n <= rst_in_n;
      rst_out_n <= stage_n;
    end
  end

endmodule

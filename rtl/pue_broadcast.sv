// Broadcast of the projected model word along the spine to the partitions.
module pue_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             result_valid,
  input  logic [7:0]       result_bin,
  input  logic [63:0]      result,
  output logic [3:0]       column_valid,     // one register per column, at b + 16
  output logic [3:0][7:0]  column_bin,
  output logic [3:0][63:0] column_data
);

  logic        west_valid;                  // west strip, at b + 15
  logic [7:0]  west_bin;
  logic [63:0] west_data;

  // WEST STRIP REGISTER
  // The word is cleared between passes, so the broadcast bus stays quiet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_bin <= 8'd0;
      west_data <= 64'd0;
    end else begin
      west_valid <= result_valid;
      west_bin <= result_valid ? result_bin : 8'd0;
      west_data <= result_valid ? result : 64'd0;
    end
  end

  // COLUMN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 4'd0;
      column_bin <= '0;
      column_data <= '0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        column_valid[column] <= west_valid;
        column_bin[column] <= west_bin;
        column_data[column] <= west_data;
      end
    end
  end

endmodule

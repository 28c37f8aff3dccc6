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
  // The word is cleared between passes, so the broadcast bus stays quiet. Only the valid bits
  // are reset. result_valid is low from the first reset edge, so bin and word are clear two edges
  // later, long before the partitions leave reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_bin <= result_valid ? result_bin : 8'd0;
    west_data <= result_valid ? result : 64'd0;
  end

  // COLUMN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 4'd0;
    end else begin
      for (int column = 0; column < 4; column++) begin
        column_valid[column] <= west_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      column_bin[column] <= west_bin;
      column_data[column] <= west_data;
    end
  end

endmodule

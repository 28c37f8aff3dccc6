// Behavioral model of the fakeram7_128x64 single-port SRAM macro.
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] memory [128];

  // WRITE PORT
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // READ PORT
  // The output register only loads on a read, so rd_out keeps its word through writes and idle cycles.
  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule

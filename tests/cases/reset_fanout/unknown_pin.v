module iora_pue(clk, rst_n, core_reset_n);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output core_reset_n;
  wire core_reset_n;
  wire _00_;
  wire _01_;
  DFFASRHQNx1_ASAP7_75t_L core_reset_sync_n_reg (
    .CLK(clk),
    .D(_00_),
    .QN(_01_),
    .RESETN(rst_n),
    .SETN(_00_)
  );
  TIEHIx1_ASAP7_75t_L _10_ (
    .H(_00_)
  );
  DFFHQNx1_ASAP7_75t_L core_reset_stage_n_reg (
    .CLK(clk),
    .CLR(rst_n),
    .D(_01_),
    .QN(core_reset_n)
  );
endmodule

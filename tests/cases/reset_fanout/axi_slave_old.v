module iora_pue(axi_clk, axi_rst_n, s_axi_awvalid, s_axi_awready);
  input axi_clk;
  wire axi_clk;
  input axi_rst_n;
  wire axi_rst_n;
  input s_axi_awvalid;
  wire s_axi_awvalid;
  output s_axi_awready;
  wire s_axi_awready;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire \u_axi_reset_sync.stage_n ;
  wire axi_reset_n;
  wire aw_taken;
  TIEHIx1_ASAP7_75t_L _10_ (
    .H(_00_)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_axi_reset_sync.stage_n_reg  (
    .CLK(axi_clk),
    .D(_00_),
    .QN(_01_),
    .RESETN(axi_rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_01_),
    .Y(\u_axi_reset_sync.stage_n )
  );
  DFFASRHQNx1_ASAP7_75t_L axi_reset_n_reg (
    .CLK(axi_clk),
    .D(\u_axi_reset_sync.stage_n ),
    .QN(_02_),
    .RESETN(axi_rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_02_),
    .Y(axi_reset_n)
  );
  AND2x2_ASAP7_75t_R _13_ (
    .A(axi_reset_n),
    .B(_05_),
    .Y(s_axi_awready)
  );
  NAND2x1_ASAP7_75t_R _14_ (
    .A(s_axi_awvalid),
    .B(axi_reset_n),
    .Y(_03_)
  );
  DFFHQNx1_ASAP7_75t_R aw_taken_reg (
    .CLK(axi_clk),
    .D(_03_),
    .QN(_04_)
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(_04_),
    .Y(aw_taken)
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(aw_taken),
    .Y(_05_)
  );
endmodule

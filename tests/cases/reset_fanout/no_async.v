module iora_pue(axi_clk, axi_rst_n, s_axi_awready);
  input axi_clk;
  wire axi_clk;
  input axi_rst_n;
  wire axi_rst_n;
  output s_axi_awready;
  wire s_axi_awready;
  wire _00_;
  wire _01_;
  wire _02_;
  wire \u_axi_reset_sync.stage_n ;
  DFFHQNx1_ASAP7_75t_L \u_axi_reset_sync.stage_n_reg  (
    .CLK(axi_clk),
    .D(axi_rst_n),
    .QN(_00_)
  );
  INVx1_ASAP7_75t_R _10_ (
    .A(_00_),
    .Y(\u_axi_reset_sync.stage_n )
  );
  DFFHQNx1_ASAP7_75t_L axi_reset_n_reg (
    .CLK(axi_clk),
    .D(\u_axi_reset_sync.stage_n ),
    .QN(_01_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_01_),
    .Y(s_axi_awready)
  );
endmodule

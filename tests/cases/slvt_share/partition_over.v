module pue_carrier (clk,
    rst_n,
    grad_valid,
    tap_valid);
 input clk;
 input rst_n;
 input grad_valid;
 output tap_valid;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire \u_ctrl.state[0] ;
 wire \u_ctrl.state[1] ;

 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_1 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Right_2 ();
 FILLERxp5_ASAP7_75t_R FILLER_0_10 ();
 BUFx2_ASAP7_75t_L input1 (.A(grad_valid),
    .Y(net1));
 DFFHQNx1_ASAP7_75t_L \u_ctrl.state_reg[0]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(\u_ctrl.state[0] ));
 DFFHQNx1_ASAP7_75t_L \u_ctrl.state_reg[1]$_DFF_P_  (.CLK(clk),
    .D(net3),
    .QN(\u_ctrl.state[1] ));
 INVx1_ASAP7_75t_SL _101_ (.A(\u_ctrl.state[0] ),
    .Y(net2));
 NAND2xp5_ASAP7_75t_SL _102_ (.A(net1),
    .B(rst_n),
    .Y(net3));
 OR3x1_ASAP7_75t_SL _103_ (.A(net1),
    .B(\u_ctrl.state[0] ),
    .C(\u_ctrl.state[1] ),
    .Y(net4));
 AO21x1_ASAP7_75t_R _104_ (.A1(net4),
    .A2(rst_n),
    .B(net1),
    .Y(tap_valid));
 XOR2xp5_ASAP7_75t_R _105_ (.A(net2),
    .B(net3));
 NOR2xp33_ASAP7_75t_R _106_ (.A(net3),
    .B(net4));
 NAND2x1_ASAP7_75t_SL _107_ (.A(net1),
    .B(net4));
 fakeram7_128x64 \u_residual.g_bank[0].u_low.u_macro  (.clk(clk),
    .ce_in(net1));
endmodule

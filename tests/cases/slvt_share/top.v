module pue_lane(clk, a, y);
  input clk;
  wire clk;
  input a;
  wire a;
  output y;
  wire y;
  wire _0_;
  BUFx2_ASAP7_75t_SL _1_ (
    .A(a),
    .Y(_0_)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(_0_),
    .Y(y)
  );
endmodule

module iora_pue(clk, rst_n, sum_valid, model_valid);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  output sum_valid;
  wire sum_valid;
  output model_valid;
  wire model_valid;
  wire [7:0] _00_;
  wire [3:0] ready;
  wire [1:0] lane;
  wire \u_update.model[0] ;
  DFFHQNx1_ASAP7_75t_L \u_update.model_reg[0]  (
    .CLK(clk),
    .D(_00_[0]),
    .QN(_00_[4])
  );
  DFFHQNx1_ASAP7_75t_L \u_update.model_reg[1]  (
    .CLK(clk),
    .D(_00_[1]),
    .QN(_00_[5])
  );
  DFFHQNx1_ASAP7_75t_L \u_update.model_reg[2]  (
    .CLK(clk),
    .D(_00_[2]),
    .QN(_00_[6])
  );
  DFFHQNx1_ASAP7_75t_L \u_update.model_reg[3]  (
    .CLK(clk),
    .D(_00_[3]),
    .QN(_00_[7])
  );
  NAND2xp5_ASAP7_75t_R _10_ (
    .A(_00_[0]),
    .B(rst_n),
    .Y(_00_[1])
  );
  NAND2xp5_ASAP7_75t_R _11_ (
    .A(_00_[1]),
    .B(rst_n),
    .Y(_00_[2])
  );
  NAND2xp5_ASAP7_75t_R _12_ (
    .A(_00_[2]),
    .B(rst_n),
    .Y(_00_[3])
  );
  NAND2xp5_ASAP7_75t_R _13_ (
    .A(_00_[3]),
    .B(rst_n),
    .Y(_00_[4])
  );
  NAND2xp5_ASAP7_75t_R _14_ (
    .A(_00_[4]),
    .B(rst_n),
    .Y(_00_[5])
  );
  NAND2xp5_ASAP7_75t_R _15_ (
    .A(_00_[5]),
    .B(rst_n),
    .Y(_00_[6])
  );
  NAND2xp5_ASAP7_75t_R _16_ (
    .A(_00_[6]),
    .B(rst_n),
    .Y(_00_[7])
  );
  NAND2xp5_ASAP7_75t_R _17_ (
    .A(_00_[7]),
    .B(rst_n),
    .Y(_00_[0])
  );
  AND2x2_ASAP7_75t_SL _20_ (
    .A(ready[0]),
    .B(rst_n),
    .Y(_00_[0])
  );
  AND2x2_ASAP7_75t_SL _21_ (
    .A(ready[1]),
    .B(rst_n),
    .Y(_00_[1])
  );
  AND2x2_ASAP7_75t_SL _22_ (
    .A(ready[2]),
    .B(rst_n),
    .Y(_00_[2])
  );
  AND2x2_ASAP7_75t_SL _23_ (
    .A(ready[3]),
    .B(rst_n),
    .Y(_00_[3])
  );
  pue_lane u_lane0 (
    .clk(clk),
    .a(_00_[0]),
    .y(lane[0])
  );
  pue_lane u_lane1 (
    .clk(clk),
    .a(_00_[1]),
    .y(lane[1])
  );
  pue_carrier u_carrier0 (
    .clk(clk),
    .rst_n(rst_n),
    .grad_valid(lane[0]),
    .tap_valid(ready[0])
  );
  pue_carrier u_carrier1 (
    .clk(clk),
    .rst_n(rst_n),
    .grad_valid(lane[0]),
    .tap_valid(ready[1])
  );
  pue_carrier u_carrier2 (
    .clk(clk),
    .rst_n(rst_n),
    .grad_valid(lane[0]),
    .tap_valid(ready[2])
  );
  pue_carrier u_carrier3 (
    .clk(clk),
    .rst_n(rst_n),
    .grad_valid(lane[0]),
    .tap_valid(ready[3])
  );
  fakeram7_128x64 \u_model.u_macro  (
    .clk(clk),
    .ce_in(lane[1])
  );
  assign sum_valid = ready[0];
  assign model_valid = \u_update.model[0] ;
endmodule

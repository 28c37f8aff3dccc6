module iora_pue(clk, rst_n, scan_en, scan_in, carrier_ready, tap_data);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input scan_en;
  wire scan_en;
  input [1:0] scan_in;
  wire [1:0] scan_in;
  output carrier_ready;
  wire carrier_ready;
  output [3:0] tap_data;
  wire [3:0] tap_data;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire core_reset_sync_n;
  wire \u_core_reset_sync.stage_n ;
  wire [1:0] column_reset_n;
  wire \carrier_ready[0] ;
  TIEHIx1_ASAP7_75t_L _10_ (
    .H(_00_)
  );
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.stage_n_reg  (
    .CLK(clk),
    .D(_00_),
    .QN(_01_),
    .RESETN(rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_01_),
    .Y(\u_core_reset_sync.stage_n )
  );
  DFFASRHQNx1_ASAP7_75t_L core_reset_sync_n_reg (
    .CLK(clk),
    .D(\u_core_reset_sync.stage_n ),
    .QN(_02_),
    .RESETN(rst_n),
    .SETN(_00_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_02_),
    .Y(core_reset_sync_n)
  );
  BUFx2_ASAP7_75t_R _13_ (
    .A(core_reset_sync_n),
    .Y(_03_)
  );
  DFFHQNx1_ASAP7_75t_L core_reset_stage_n_reg (
    .CLK(clk),
    .D(core_reset_sync_n),
    .QN(_04_)
  );
  DFFHQNx1_ASAP7_75t_L \column_reset_n[0]_reg  (
    .CLK(clk),
    .D(_03_),
    .QN(_05_)
  );
  SDFHx1_ASAP7_75t_L \column_reset_n[1]_reg  (
    .CLK(clk),
    .D(_03_),
    .QN(_06_),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  INVx1_ASAP7_75t_R _14_ (
    .A(_05_),
    .Y(column_reset_n[0])
  );
  INVx1_ASAP7_75t_R _15_ (
    .A(_06_),
    .Y(column_reset_n[1])
  );
  pue_carrier u_carrier0 (
    .clk(clk),
    .ready(\carrier_ready[0] ),
    .rst_n(column_reset_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[1]),
    .tap_data({ tap_data[3:2], tap_data[1], tap_data[0] })
  );
  assign carrier_ready = \carrier_ready[0] ;
endmodule

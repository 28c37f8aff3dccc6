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
  wire unused;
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
  assign model_valid = ready[1];
endmodule

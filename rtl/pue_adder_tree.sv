// Eight-way sum of the drained gradient words, one register per level of the tree.
module pue_adder_tree (
  input  logic              clk,
  input  logic [7:0][127:0] drain_data,
  input  logic [7:0]        drain_valid,
  output logic [7:0][18:0]  sum             // eight terms in gradient word order, at b + 5
);

  logic [127:0]       drain_word [8];
  logic signed [16:0] column_sum [4][8];    // spine, carriers k and k + 4, at b + 3
  logic signed [17:0] pair_sum [2][8];      // spine, columns 0 + 1 and 2 + 3, at b + 4

  // QUALIFY DRAINS
  always_comb begin
    for (int carrier = 0; carrier < 8; carrier++) begin
      drain_word[carrier] = drain_valid[carrier] ? drain_data[carrier] : 128'd0;
    end
  end

  // COLUMN SUMS
  // No level of the tree is reset. An invalid drain adds zero, so every level is clear three
  // edges after the drains fall, and the model update reads the sum only under its valid bits.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      for (int term = 0; term < 8; term++) begin
        column_sum[column][term] <= 17'(signed'(drain_word[column][16*term +: 16]))
                                  + 17'(signed'(drain_word[column + 4][16*term +: 16]));
      end
    end
  end

  // COLUMN-PAIR SUMS
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int term = 0; term < 8; term++) begin
        pair_sum[pair][term] <= 18'(column_sum[2*pair][term]) + 18'(column_sum[2*pair + 1][term]);
      end
    end
  end

  // HALVES IN THE WEST STRIP
  always_ff @(posedge clk) begin
    for (int term = 0; term < 8; term++) begin
      sum[term] <= 19'(pair_sum[0][term]) + 19'(pair_sum[1][term]);
    end
  end

endmodule

// Per-bin residual taps, updated once a pass with the own drained gradient.
module pue_residual (
  input  logic             clk,
  input  logic             pass_clk,       // gated, open during a pass
  input  logic             rst_n,
  input  logic             init_write,
  input  logic [6:0]       init_address,
  input  logic             member,
  input  logic [3:0]       res_shift,
  input  logic [3:0]       leak_shift,
  input  logic [127:0]     drain_data,
  input  logic             read_request,
  input  logic [7:0]       read_bin,
  output logic [7:0][15:0] residual,
  output logic             residual_valid,
  output logic [7:0]       residual_bin
);

  localparam int DELAY = 13;

  // SATURATION
  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] != 3'b000 && value[17:15] != 3'b111) begin
      return {value[17], {15{!value[17]}}};
    end
    return value[15:0];
  endfunction

  // GRADIENT DELAY
  // The gradient of bin b leaves the drain register at pass cycle b + 2, but the residual of b
  // is read at b + 15 so that it meets the broadcast word at b + 17. The word is held here and
  // never read again from the accumulators, which are already taking new blocks.
  logic [127:0]     delay [DELAY];
  logic [7:0][15:0] step;

  always_ff @(posedge pass_clk) begin
    delay[0] <= drain_data;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay[stage] <= delay[stage-1];
    end
    for (int term = 0; term < 8; term++) begin
      step[term] <= signed'(delay[DELAY-1][16*term+:16]) >>> res_shift;
    end
  end

  // PIPELINE VALID BITS
  logic       fetch_valid;
  logic [7:0] fetch_bin;
  logic       current_valid;
  logic [7:0] current_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      current_valid <= 1'b0;
      residual_valid <= 1'b0;
    end else begin
      fetch_valid <= read_request;
      current_valid <= fetch_valid;
      residual_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bin <= read_bin;
    current_bin <= fetch_bin;
    residual_bin <= current_bin;
  end

  // BANKS
  // Bank p holds the bins of parity p. The read-to-write distance is three cycles, odd, so in
  // every cycle of a pass one bank is read and the other written.
  logic [127:0] bank_data [2];
  logic [1:0]   read_here;
  logic [1:0]   write_here;

  // A random start in gate simulation is judged only once the reset has acted.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic       enable;
    logic [6:0] address;
    logic [7:0][15:0] write_data;

    assign read_here[bank] = read_request && read_bin[0] == 1'(bank);
    assign write_here[bank] = init_write || (residual_valid && residual_bin[0] == 1'(bank));
    assign enable = read_here[bank] || write_here[bank];
    assign write_data = init_write ? '0 : residual;

    always_comb begin
      address = read_bin[7:1];
      if (init_write) begin
        address = init_address;
      end else if (write_here[bank]) begin
        address = residual_bin[7:1];
      end
    end

    pue_sram_sp_128x64 u_low (
      .clk   (clk),
      .ce    (enable),
      .we    (write_here[bank]),
      .addr  (address),
      .wdata (write_data[3:0]),
      .rdata (bank_data[bank][63:0])
    );

    pue_sram_sp_128x64 u_high (
      .clk   (clk),
      .ce    (enable),
      .we    (write_here[bank]),
      .addr  (address),
      .wdata (write_data[7:4]),
      .rdata (bank_data[bank][127:64])
    );

    always_ff @(posedge clk) begin
      if (rst_n && checks_armed) begin
        assert (!(read_here[bank] && write_here[bank])) else $error("pue_residual: read and write on one single-port bank");
      end
    end
  end

  // READ REGISTER
  // The leakage shift is taken from the macro output here, so that the update stage holds
  // only the three-input add and its saturation.
  logic [7:0][15:0] fetched;
  logic [7:0][15:0] current;
  logic [7:0][15:0] leak;

  assign fetched = bank_data[fetch_bin[0]];

  always_ff @(posedge pass_clk) begin
    current <= fetched;
    for (int term = 0; term < 8; term++) begin
      if (leak_shift == 4'd0) begin
        leak[term] <= '0;
      end else begin
        leak[term] <= signed'(fetched[term]) >>> leak_shift;
      end
    end
  end

  // UPDATE
  // A non-member writes its residual back unchanged, which keeps one read and one write a bin.
  always_ff @(posedge pass_clk) begin
    for (int term = 0; term < 8; term++) begin
      logic signed [17:0] total;
      total = 18'(signed'(current[term])) - 18'(signed'(leak[term])) - 18'(signed'(step[term]));
      if (member) begin
        residual[term] <= saturate(total);
      end else begin
        residual[term] <= current[term];
      end
    end
  end

endmodule

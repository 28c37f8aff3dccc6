// Polarization model store and its update by the summed gradient.
module pue_model_update (
  input  logic             clk,
  input  logic             pipeline_clk,    // gated copy of clk, open during passes and reset
  input  logic             rst_n,
  input  logic             pass_start,
  input  logic [3:0]       cfg_model_shift,
  input  logic             read_valid,
  input  logic [7:0]       read_bin,
  input  logic [7:0][18:0] sum,
  input  logic             write_valid,
  input  logic [7:0]       write_bin,
  input  logic [63:0]      write_data,
  output logic             init_done,
  output logic             matrix_valid,
  output logic [7:0]       matrix_bin,
  output logic [7:0][19:0] matrix           // m11, m12, m21, m22, real then imaginary, at b + 7
);

  localparam logic [63:0] IDENTITY = 64'h0000_0000_0000_4000;

  logic              sweep_active;
  logic [6:0]        sweep_address;
  logic [3:0]        model_shift;
  logic [1:0]        read_request;
  logic [1:0]        write_request;
  logic [1:0]        macro_enable;
  logic [1:0][6:0]   macro_address;
  logic [63:0]       macro_write_data;
  logic [1:0][63:0]  macro_read_data;
  logic              read_stage_valid;      // b + 4
  logic [7:0]        read_stage_bin;
  logic              word_valid;            // b + 5
  logic [7:0]        word_bin;
  logic [63:0]       model_word;
  logic              shift_valid;           // b + 6
  logic [7:0]        shift_bin;
  logic [63:0]       shift_word;
  logic [7:0][18:0]  shifted_sum;
  logic [7:0][19:0]  entry;

  // INITIALIZATION SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= 7'd0;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 7'd1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // STEP LATCH
  // No reset, since every pass start loads it before the pass reads its first bin.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      model_shift <= cfg_model_shift;
    end
  end

  // MODEL MACROS
  // Bank 0 holds the even bins and bank 1 the odd ones. The read of bin b + 11 and the write of
  // bin b fall in one cycle, always on opposite banks.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_request[bank] = read_valid && (read_bin[0] == bank[0]);
      write_request[bank] = sweep_active || (write_valid && (write_bin[0] == bank[0]));
      macro_enable[bank] = read_request[bank] || write_request[bank];
      if (sweep_active) begin
        macro_address[bank] = sweep_address;
      end else if (write_request[bank]) begin
        macro_address[bank] = write_bin[7:1];
      end else begin
        macro_address[bank] = read_bin[7:1];
      end
    end
    macro_write_data = sweep_active ? IDENTITY : write_data;
  end

  pue_sram_sp_128x64 u_model_even (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (write_request[0]),
    .addr  (macro_address[0]),
    .wdata (macro_write_data),
    .rdata (macro_read_data[0])
  );

  pue_sram_sp_128x64 u_model_odd (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (write_request[1]),
    .addr  (macro_address[1]),
    .wdata (macro_write_data),
    .rdata (macro_read_data[1])
  );

  // MACRO ACCESS CHECK
  // A random start in gate simulation is judged only once the reset has acted.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      for (int bank = 0; bank < 2; bank++) begin
        assert (!(read_request[bank] && write_request[bank]))
          else $error("model bank %0d asked for a read and a write in one cycle", bank);
      end
    end
  end

  // VALID PIPELINE
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      word_valid <= 1'b0;
      shift_valid <= 1'b0;
      matrix_valid <= 1'b0;
    end else begin
      read_stage_valid <= read_valid;
      word_valid <= read_stage_valid;
      shift_valid <= word_valid;
      matrix_valid <= shift_valid;
    end
  end

  // READ DATA
  // The bins and words below carry no reset. Each is read only under its valid bit and loaded
  // again for every bin of a pass.
  always_ff @(posedge pipeline_clk) begin
    read_stage_bin <= read_bin;
    word_bin <= read_stage_bin;
    model_word <= macro_read_data[read_stage_bin[0]];
  end

  // SCALED GRADIENT
  always_ff @(posedge pipeline_clk) begin
    shift_bin <= word_bin;
    shift_word <= model_word;
    for (int term = 0; term < 8; term++) begin
      shifted_sum[term] <= signed'(sum[term]) >>> model_shift;
    end
  end

  // MODEL MINUS GRADIENT
  always_comb begin
    entry[0] = 20'(signed'(shift_word[15:0]));
    entry[1] = 20'(signed'(shift_word[31:16]));
    entry[2] = -20'(signed'(shift_word[47:32]));
    entry[3] = 20'(signed'(shift_word[63:48]));
    entry[4] = 20'(signed'(shift_word[47:32]));
    entry[5] = 20'(signed'(shift_word[63:48]));
    entry[6] = 20'(signed'(shift_word[15:0]));
    entry[7] = -20'(signed'(shift_word[31:16]));
  end

  always_ff @(posedge pipeline_clk) begin
    matrix_bin <= shift_bin;
    for (int term = 0; term < 8; term++) begin
      matrix[term] <= entry[term] - 20'(signed'(shifted_sum[term]));
    end
  end

endmodule

// Block counting, pass schedule, initialization sweep and clock-gate enables of one carrier.
module pue_carrier_ctrl #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       grad_valid,
  input  logic       grad_start,
  input  logic [6:0] grad_bin,
  input  logic       pass_start,
  input  logic       pass_member,
  input  logic       cfg_enable,
  input  logic [2:0] cfg_blocks,
  input  logic [3:0] cfg_res_shift,
  input  logic [3:0] cfg_leak_shift,
  output logic       init_write,
  output logic [6:0] init_address,
  output logic       select_odd,       // odd bin of the beat goes to the lane, LANES = 1
  output logic       beat_valid,
  output logic [6:0] beat_address,
  output logic       beat_odd,
  output logic       drain_read,
  output logic [7:0] drain_bin,
  output logic       residual_read,
  output logic [7:0] residual_bin,
  output logic       member,
  output logic [3:0] res_shift,
  output logic [3:0] leak_shift,
  output logic       lane_enable,
  output logic       pass_enable,
  output logic       ready,
  output logic       status_short,
  output logic       status_long,
  output logic       status_repeat
);

  // Pass cycle c is the edge at which the accumulators sample the drain address of bin c, and
  // pass_cycle holds c in the cycle that ends at that edge. The last residual write is at 273.
  localparam logic [8:0] RESUME_CYCLE = 9'd256;
  localparam logic [8:0] RESIDUAL_FIRST = 9'd15;
  localparam logic [8:0] RESIDUAL_LAST = 9'd270;
  localparam logic [8:0] LAST_CYCLE = 9'd273;

  // INITIALIZATION SWEEP
  logic init_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_address <= '0;
    end else if (init_active) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_write = init_active;

  // PASS SCHEDULE
  logic       pass_active;
  logic [8:0] pass_cycle;
  logic       pass_begin;

  assign pass_begin = pass_start && !init_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_cycle <= '0;
      member <= 1'b0;
      res_shift <= '0;
      leak_shift <= '0;
    end else if (pass_begin) begin
      pass_active <= 1'b1;
      pass_cycle <= '0;
      member <= pass_member;
      res_shift <= cfg_res_shift;
      leak_shift <= cfg_leak_shift;
    end else if (pass_active) begin
      pass_cycle <= pass_cycle + 9'd1;
      if (pass_cycle == LAST_CYCLE) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign drain_read = pass_active && member && !pass_cycle[8];
  assign drain_bin = pass_cycle[7:0];
  assign residual_read = pass_active && pass_cycle >= RESIDUAL_FIRST && pass_cycle <= RESIDUAL_LAST;
  assign residual_bin = 8'(pass_cycle - RESIDUAL_FIRST);

  // BEAT CLASSIFICATION
  // A member pauses from the beat sampled with pass_start up to the beat sampled at pass cycle
  // 255. Framing goes on through the pause so that a block started in it is still one block,
  // but nothing is counted or reported. A disabled carrier drops its beats and holds its state.
  logic [4:0]   quota;
  logic [4:0]   started;
  logic         in_block;
  logic         block_counted;
  logic         block_odd;
  logic [6:0]   block_beats;
  logic         long_armed;
  logic [127:0] seen;
  logic         paused;
  logic         framing;
  logic         counted_start;
  logic         accept;
  logic [127:0] bin_mask;

  always_comb begin
    quota = (5'(cfg_blocks) + 5'd1) << ((LANES == 1) ? 1 : 0);
    paused = (pass_begin && pass_member) || (member && pass_active && pass_cycle <= RESUME_CYCLE);
    framing = grad_valid && cfg_enable && !init_active;
    counted_start = framing && grad_start && !paused && started < quota;
    accept = counted_start || (framing && !grad_start && in_block && block_counted && !paused);
    select_odd = grad_start ? started[0] : block_odd;
    bin_mask = 128'(1) << grad_bin;
  end

  // BLOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= '0;
      in_block <= 1'b0;
      block_counted <= 1'b0;
      block_odd <= 1'b0;
      block_beats <= '0;
      long_armed <= 1'b0;
    end else begin
      if (framing && grad_start) begin
        in_block <= 1'b1;
        block_counted <= counted_start;
        block_beats <= 7'd1;
        long_armed <= 1'b0;
      end else if (framing && in_block) begin
        block_beats <= block_beats + 7'd1;
        if (block_beats == 7'd127) begin
          in_block <= 1'b0;
          block_counted <= 1'b0;
          long_armed <= 1'b1;
        end
      end

      if (pass_begin && pass_member) begin
        started <= '0;
      end else if (counted_start) begin
        started <= started + 5'd1;
        block_odd <= started[0];
      end
    end
  end

  // The mask is only read inside a counted block, which always begins by loading it.
  always_ff @(posedge clk) begin
    if (counted_start) begin
      seen <= bin_mask;
    end else if (accept) begin
      seen <= seen | bin_mask;
    end
  end

  // ACCEPTED BEAT
  logic product_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      product_pending <= 1'b0;
    end else begin
      beat_valid <= accept;
      product_pending <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_address <= grad_bin;
    beat_odd <= select_odd;
  end

  // CLOCK-GATE ENABLES
  // Both gates stay open during reset so that every register behind them takes a known value.
  assign lane_enable = !rst_n || accept || beat_valid || product_pending;
  assign pass_enable = !rst_n || pass_active;

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      status_short <= 1'b0;
      status_long <= 1'b0;
      status_repeat <= 1'b0;
    end else begin
      ready <= started >= quota && !block_counted;
      status_short <= framing && grad_start && in_block && !paused;
      status_long <= framing && !grad_start && !in_block && long_armed && !paused;
      status_repeat <= accept && !grad_start && (seen & bin_mask) != '0;
    end
  end

endmodule

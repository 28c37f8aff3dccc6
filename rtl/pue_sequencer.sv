// Update sequencer that starts passes and places the top's own pass schedule.
module pue_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  input  logic [7:0]  ready,          // partition ready bits as registered in the spine
  input  logic [7:0]  cfg_enable,
  input  logic [15:0] cfg_timeout,
  output logic        pass_start,     // start decision, one cycle
  output logic [7:0]  pass_member,    // member set, valid with pass_start and held
  output logic [7:0]  missed,         // enabled carriers left out, one cycle with pass_start
  output logic        pass_active,
  output logic        read_valid,     // model read, sampled by the macro at the next edge
  output logic [7:0]  read_bin
);

  localparam logic [8:0]  HOLDOFF_CYCLES = 9'd287;
  localparam logic [8:0]  ACTIVE_LAST = 9'd287;
  localparam logic [15:0] TIMEOUT_LIMIT = 16'hFFFF;

  logic [7:0]  enabled_ready;
  logic        all_ready;
  logic        timeout_reached;
  logic        start_next;
  logic [15:0] timeout_count;
  logic [8:0]  holdoff_count;
  logic [5:0]  start_delay;           // bit n is the decision delayed by n + 1 cycles
  logic [8:0]  active_count;

  // START DECISION
  always_comb begin
    enabled_ready = ready & cfg_enable;
    all_ready = (cfg_enable != 8'd0) && (enabled_ready == cfg_enable);
    timeout_reached = (cfg_timeout != 16'd0) && (timeout_count >= cfg_timeout)
                      && (enabled_ready != 8'd0);
    start_next = init_done && (holdoff_count == 9'd0) && (all_ready || timeout_reached);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_member <= 8'd0;
      missed <= 8'd0;
    end else begin
      pass_start <= start_next;
      missed <= 8'd0;
      if (start_next) begin
        pass_member <= enabled_ready;
        missed <= cfg_enable & ~enabled_ready;
      end
    end
  end

  // TIMEOUT COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count <= 16'd0;
    end else if (enabled_ready == 8'd0) begin
      timeout_count <= 16'd0;
    end else if (timeout_count != TIMEOUT_LIMIT) begin
      timeout_count <= timeout_count + 16'd1;
    end
  end

  // HOLD-OFF
  // The count starts at the decision, so the next decision is at least 288 edges later and both
  // passes keep the same distance between their pass cycles 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_count <= 9'd0;
    end else if (start_next) begin
      holdoff_count <= HOLDOFF_CYCLES;
    end else if (holdoff_count != 9'd0) begin
      holdoff_count <= holdoff_count - 9'd1;
    end
  end

  // PASS SCHEDULE
  // The decision is 4 edges ahead of pass cycle 0, as at the partitions (spine, input register,
  // drain address register).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= 6'd0;
    end else begin
      start_delay <= {start_delay[4:0], pass_start};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      active_count <= 9'd0;
    end else if (start_delay[2]) begin
      pass_active <= 1'b1;
      active_count <= 9'd0;
    end else if (pass_active) begin
      active_count <= active_count + 9'd1;
      if (active_count == ACTIVE_LAST) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Bin b is read from the model at edge b + 4, so its address register loads at b + 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bin <= 8'd0;
    end else if (start_delay[5]) begin
      read_valid <= 1'b1;
      read_bin <= 8'd0;
    end else if (read_valid) begin
      read_bin <= read_bin + 8'd1;
      if (read_bin == 8'd255) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule

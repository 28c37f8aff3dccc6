// Register file in the core clock domain, served by requests from the AXI slave.
module pue_axi_regs (
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST FROM THE AXI SLAVE
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  // No field lies above bit 19, so the top byte and its strobe are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,

  // STATUS
  input  logic        init_done,
  input  logic        pass_active,
  input  logic [7:0]  ready,
  input  logic        pass_start,
  input  logic [7:0]  missed,
  input  logic [7:0]  error_short,
  input  logic [7:0]  error_long,
  input  logic [7:0]  error_repeat,
  input  logic        model_fault,

  // SETTINGS
  output logic [7:0]  cfg_enable,
  output logic [2:0]  cfg_blocks,
  output logic [3:0]  cfg_res_shift,
  output logic [3:0]  cfg_leak_shift,
  output logic [3:0]  cfg_model_shift,
  output logic [15:0] cfg_timeout
);

  // REGISTER MAP
  localparam logic [9:0]  ID = 10'd0;
  localparam logic [9:0]  ENABLE = 10'd1;
  localparam logic [9:0]  BLOCKS = 10'd2;
  localparam logic [9:0]  STEP = 10'd3;
  localparam logic [9:0]  TIMEOUT = 10'd4;
  localparam logic [9:0]  STATUS = 10'd5;
  localparam logic [9:0]  MISSED = 10'd6;
  localparam logic [9:0]  ERR_SHORT = 10'd7;
  localparam logic [9:0]  ERR_LONG = 10'd8;
  localparam logic [9:0]  ERR_REPEAT = 10'd9;
  localparam logic [9:0]  PASS_COUNT = 10'd10;
  localparam logic [9:0]  MODEL_FAULT = 10'd11;
  localparam logic [31:0] BLOCK_ID = 32'h5055_4531;

  logic [7:0]  missed_bits;
  logic [7:0]  short_bits;
  logic [7:0]  long_bits;
  logic [7:0]  repeat_bits;
  logic        fault_bit;
  logic [31:0] pass_count;
  logic        serve;
  logic        write;
  logic [31:0] read_value;
  logic        mapped;
  logic [7:0]  clear_bits;
  logic [7:0]  missed_clear;
  logic [7:0]  short_clear;
  logic [7:0]  long_clear;
  logic [7:0]  repeat_clear;
  logic        fault_clear;

  // DECODE
  // The core serves no request while it is in reset or initializing, so a request handed over
  // before a core reset completes after the sweep.
  always_comb begin
    serve = request && !acknowledge && init_done;
    write = serve && request_write;
    clear_bits = request_strobe[0] ? request_data[7:0] : 8'd0;
    missed_clear = (write && request_address == MISSED) ? clear_bits : 8'd0;
    short_clear = (write && request_address == ERR_SHORT) ? clear_bits : 8'd0;
    long_clear = (write && request_address == ERR_LONG) ? clear_bits : 8'd0;
    repeat_clear = (write && request_address == ERR_REPEAT) ? clear_bits : 8'd0;
    fault_clear = write && request_address == MODEL_FAULT && clear_bits[0];
    mapped = 1'b1;
    read_value = 32'd0;
    case (request_address)
      ID:          read_value = BLOCK_ID;
      ENABLE:      read_value[7:0] = cfg_enable;
      BLOCKS:      read_value[2:0] = cfg_blocks;
      STEP:        read_value = {12'd0, cfg_model_shift, 4'd0, cfg_leak_shift, 4'd0, cfg_res_shift};
      TIMEOUT:     read_value[15:0] = cfg_timeout;
      STATUS:      read_value = {16'd0, ready, 6'd0, pass_active, init_done};
      MISSED:      read_value[7:0] = missed_bits;
      ERR_SHORT:   read_value[7:0] = short_bits;
      ERR_LONG:    read_value[7:0] = long_bits;
      ERR_REPEAT:  read_value[7:0] = repeat_bits;
      PASS_COUNT:  read_value = pass_count;
      MODEL_FAULT: read_value[0] = fault_bit;
      default:     mapped = 1'b0;
    endcase
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      response_data <= 32'd0;
      response_error <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
      response_data <= request_write ? 32'd0 : read_value;
      response_error <= !mapped;
    end else if (!request) begin
      acknowledge <= 1'b0;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 8'hFF;
      cfg_blocks <= 3'd0;
      cfg_res_shift <= 4'd4;
      cfg_leak_shift <= 4'd0;
      cfg_model_shift <= 4'd8;
      cfg_timeout <= 16'd0;
    end else if (write) begin
      if (request_address == ENABLE && request_strobe[0]) begin
        cfg_enable <= request_data[7:0];
      end
      if (request_address == BLOCKS && request_strobe[0]) begin
        cfg_blocks <= request_data[2:0];
      end
      if (request_address == STEP && request_strobe[0]) begin
        cfg_res_shift <= request_data[3:0];
      end
      if (request_address == STEP && request_strobe[1]) begin
        cfg_leak_shift <= request_data[11:8];
      end
      if (request_address == STEP && request_strobe[2]) begin
        cfg_model_shift <= request_data[19:16];
      end
      if (request_address == TIMEOUT && request_strobe[0]) begin
        cfg_timeout[7:0] <= request_data[7:0];
      end
      if (request_address == TIMEOUT && request_strobe[1]) begin
        cfg_timeout[15:8] <= request_data[15:8];
      end
    end
  end

  // STICKY STATUS
  // An event sets its bit even when a clear of the same bit lands in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed_bits <= 8'd0;
      short_bits <= 8'd0;
      long_bits <= 8'd0;
      repeat_bits <= 8'd0;
      fault_bit <= 1'b0;
    end else begin
      missed_bits <= (missed_bits & ~missed_clear) | missed;
      short_bits <= (short_bits & ~short_clear) | error_short;
      long_bits <= (long_bits & ~long_clear) | error_long;
      repeat_bits <= (repeat_bits & ~repeat_clear) | error_repeat;
      fault_bit <= (fault_bit && !fault_clear) || model_fault;
    end
  end

  // PASS COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= 32'd0;
    end else if (pass_start) begin
      pass_count <= pass_count + 32'd1;
    end
  end

endmodule

// AXI4-Lite slave that hands one transfer at a time to the core register file.
module pue_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,          // synchronized AXI reset
  input  logic        core_reset_n,       // core reset synchronized to axi_clk
  input  logic        core_init_done,     // clk domain

  // AXI4-LITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_awaddr,       // bits 1:0 are not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // CORE REQUEST
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,    // register index, address bits 11:2
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       address_held;               // write address taken, waiting for the write
  logic       data_held;
  logic       read_held;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       core_open;                  // core out of reset and initialization, acknowledge low
  logic       slave_open;
  logic       busy;
  logic       idle;
  logic       write_address_taken;
  logic       write_data_taken;
  logic       read_address_taken;
  logic       write_complete;
  logic       read_pending;
  logic       request_free;

  // CORE STATE
  // The ready signals are driven from axi_clk registers only. A clk register launched one clk
  // cycle before an AXI edge would leave no time for the output delay.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_init_done && !acknowledge;
    end
  end

  // HANDSHAKES
  // The AXI input and output delays leave no time for a path from a valid to a ready either.
  // A read that arrives with a write address is therefore taken and held until the write has
  // been answered.
  // Write data is taken only after its address. A master may send write data and then wait for
  // a read response before it sends the address, and data held here would block that read.
  always_comb begin
    slave_open = axi_rst_n && core_reset_n && core_open;
    busy = request || s_axi_bvalid || s_axi_rvalid;
    idle = !address_held && !read_held && !busy;
    s_axi_awready = slave_open && idle;
    s_axi_wready = slave_open && address_held && !data_held && !busy;
    s_axi_arready = slave_open && idle;
    write_address_taken = s_axi_awvalid && s_axi_awready;
    write_data_taken = s_axi_wvalid && s_axi_wready;
    read_address_taken = s_axi_arvalid && s_axi_arready;
    write_complete = address_held && (data_held || write_data_taken);
    read_pending = (read_held || read_address_taken) && !address_held && !write_address_taken;
    request_free = !busy && !acknowledge;
  end

  // ADDRESS AND DATA
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      write_address <= 10'd0;
      read_address <= 10'd0;
      request_data <= 32'd0;
      request_strobe <= 4'd0;
    end else begin
      if (write_address_taken) begin
        write_address <= s_axi_awaddr[11:2];
      end
      if (read_address_taken) begin
        read_address <= s_axi_araddr[11:2];
      end
      if (write_data_taken) begin
        request_data <= s_axi_wdata;
        request_strobe <= s_axi_wstrb;
      end
    end
  end

  // REQUEST TO THE CORE
  // The request and everything that goes with it are registers that stay unchanged until the
  // core acknowledges, because the core samples them on its own clock.
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      request <= 1'b0;
      request_write <= 1'b0;
      request_address <= 10'd0;
    end else begin
      if (write_address_taken) begin
        address_held <= 1'b1;
      end
      if (write_data_taken) begin
        data_held <= 1'b1;
      end
      if (read_address_taken) begin
        read_held <= 1'b1;
      end

      if (request && acknowledge) begin
        request <= 1'b0;
        if (request_write) begin
          address_held <= 1'b0;
          data_held <= 1'b0;
        end else begin
          read_held <= 1'b0;
        end
      end else if (request_free && write_complete) begin
        request <= 1'b1;
        request_write <= 1'b1;
        request_address <= write_address;
      end else if (request_free && read_pending) begin
        request <= 1'b1;
        request_write <= 1'b0;
        request_address <= read_address_taken ? s_axi_araddr[11:2] : read_address;
      end
    end
  end

  // RESPONSES
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (request && acknowledge && request_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response_error ? SLVERR : OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (request && acknowledge && !request_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response_error ? SLVERR : OKAY;
        s_axi_rdata <= response_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule

// AXI4-Lite register file

module axi_regs
  import dslash_pkg::LANES;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_reset_n,
  input  logic        port_live,
  input  logic        port_enable,
  input  logic        response_open,

  // AXI4-Lite slave
  // Byte offset bits and all but byte 0 of the data select no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [7:0]  axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Core side
  output logic        start_request,
  output logic [7:0]  sweep_planes,
  output logic [7:0]  sweep_count,
  input  logic        busy,
  input  logic        link_up,
  input  logic [3:0]  events,
  input  logic [23:0] sites_done,
  input  logic [31:0] run_cycles
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [5:0] ID_INDEX = 6'd0;
  localparam logic [5:0] CTRL_INDEX = 6'd1;
  localparam logic [5:0] STATUS_INDEX = 6'd2;
  localparam logic [5:0] PLANES_INDEX = 6'd3;
  localparam logic [5:0] COUNT_INDEX = 6'd4;
  localparam logic [5:0] SITES_INDEX = 6'd5;
  localparam logic [5:0] CYCLES_INDEX = 6'd6;

  localparam logic [31:0] ID_VALUE = {24'h44534C, 8'(LANES)};

  logic        aw_full;
  logic [5:0]  write_index;
  logic        w_full;
  logic [7:0]  write_data;
  logic        write_strobe;
  logic        bvalid;
  logic        rvalid;
  logic [3:0]  status_events;
  logic        write_now;
  logic        byte0_write;
  logic [31:0] status_value;
  logic [5:0]  read_index;
  logic [31:0] read_value;

  // Handshake outputs
  assign axi_awready = !aw_full && !bvalid && port_enable;
  assign axi_wready = !w_full && !bvalid && port_enable;
  assign axi_bvalid = bvalid && port_live && response_open;
  assign axi_arready = !rvalid && port_enable;
  assign axi_rvalid = rvalid && port_live && response_open;

  // Capture the write address
  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      aw_full <= 1'b0;
    else if (write_now)
      aw_full <= 1'b0;
    else if (axi_awvalid && axi_awready)
      aw_full <= 1'b1;

  always_ff @(posedge ctrl_clk)
    if (axi_awvalid && axi_awready)
      write_index <= axi_awaddr[7:2];

  // Capture the write data, of which only byte 0 holds writable fields
  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      w_full <= 1'b0;
    else if (write_now)
      w_full <= 1'b0;
    else if (axi_wvalid && axi_wready)
      w_full <= 1'b1;

  always_ff @(posedge ctrl_clk)
    if (axi_wvalid && axi_wready) begin
      write_data <= axi_wdata[7:0];
      write_strobe <= axi_wstrb[0];
    end

  // Perform the write in the cycle after both channels are taken
  assign write_now = aw_full && w_full;
  assign byte0_write = write_now && write_strobe;

  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n) begin
      bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else if (write_now) begin
      bvalid <= 1'b1;
      axi_bresp <= (write_index > CYCLES_INDEX) ? SLVERR : OKAY;
    end else if (axi_bvalid && axi_bready) begin
      bvalid <= 1'b0;
    end

  // Start pulse, one control cycle long
  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      start_request <= 1'b0;
    else
      start_request <= byte0_write && (write_index == CTRL_INDEX) && write_data[0];

  // Run settings
  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n) begin
      sweep_planes <= 8'd16;
      sweep_count <= 8'd1;
    end else if (byte0_write) begin
      if (write_index == PLANES_INDEX)
        sweep_planes <= (write_data < 8'd8) ? 8'd8 : write_data;
      if (write_index == COUNT_INDEX)
        sweep_count <= (write_data == 8'd0) ? 8'd1 : write_data;
    end

  // Status bits: a clear loses to an event in the same cycle
  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      status_events <= '0;
    else if (byte0_write && (write_index == STATUS_INDEX))
      status_events <= (status_events & ~write_data[4:1]) | events;
    else
      status_events <= status_events | events;

  // Events still held in the core read as set, so BUSY and DONE never both read 0 at a run's end.
  assign status_value = {26'd0, link_up, status_events | events, busy};

  // Read data
  assign read_index = axi_araddr[7:2];

  always_comb
    case (read_index)
      ID_INDEX:     read_value = ID_VALUE;
      STATUS_INDEX: read_value = status_value;
      PLANES_INDEX: read_value = {24'd0, sweep_planes};
      COUNT_INDEX:  read_value = {24'd0, sweep_count};
      SITES_INDEX:  read_value = {8'd0, sites_done};
      CYCLES_INDEX: read_value = run_cycles;
      default:      read_value = 32'd0;
    endcase

  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      rvalid <= 1'b0;
    else if (axi_arvalid && axi_arready)
      rvalid <= 1'b1;
    else if (axi_rvalid && axi_rready)
      rvalid <= 1'b0;

  always_ff @(posedge ctrl_clk)
    if (!ctrl_reset_n)
      axi_rresp <= OKAY;
    else if (axi_arvalid && axi_arready)
      axi_rresp <= (read_index > CYCLES_INDEX) ? SLVERR : OKAY;

  always_ff @(posedge ctrl_clk)
    if (axi_arvalid && axi_arready)
      axi_rdata <= read_value;

endmodule

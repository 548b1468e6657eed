// Dslash partition for one right-hand side

module dslash_rhs
  import dslash_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    site_go,
  output logic                    site_ready,
  input  logic                    sweep_start,
  input  logic                    plane_filled,
  output logic                    plane_read_done,
  input  logic [BCAST_WIDTH-1:0]  bcast_data,
  input  logic                    fill_valid,
  input  logic [2:0]              fill_bank,
  input  logic [7:0]              fill_addr,
  input  logic [VECTOR_WIDTH-1:0] fill_data,
  output logic                    result_valid,
  output logic [VECTOR_WIDTH-1:0] result_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [1:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]              scan_out
);

  // Port registers
  logic                    go_in;
  logic                    sweep_start_in;
  logic                    plane_filled_in;
  logic [BCAST_WIDTH-1:0]  bcast_in;
  logic                    fill_valid_in;
  logic [2:0]              fill_bank_in;
  logic [7:0]              fill_addr_in;
  logic [VECTOR_WIDTH-1:0] fill_data_in;

  // Window
  logic [7:0]                read_enable;
  logic [7:0]                read_address;
  logic [OPERANDS-1:0]       read_lane;
  logic                      read_lookahead;
  logic [8*VECTOR_WIDTH-1:0] bank_data;
  logic [VECTOR_WIDTH-1:0]   mux_data;
  logic [OPERANDS-1:0]       mux_lane;
  logic                      mux_lookahead;
  logic [7:0]                reference_exponent;
  logic [7:0]                site_exponent;
  logic [LANES-1:0]          lane_start;

  // Lanes
  logic [7:0]                             exponent_gap;
  logic [5:0]                             gap_shift;
  logic [95:0]                            operand [0:OPERANDS-1];
  logic [5:0]                             operand_shift [0:OPERANDS-1];
  logic [LANES*LANE_ROWS*2*ACC_WIDTH-1:0] accumulator;
  logic [LANES-1:0]                       sum_valid;

  assign scan_out = 2'b0;

  // Register the inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      go_in <= 1'b0;
      sweep_start_in <= 1'b0;
      plane_filled_in <= 1'b0;
      fill_valid_in <= 1'b0;
    end else begin
      go_in <= site_go;
      sweep_start_in <= sweep_start;
      plane_filled_in <= plane_filled;
      fill_valid_in <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bcast_in <= bcast_data;
    fill_bank_in <= fill_bank;
    fill_addr_in <= fill_addr;
    fill_data_in <= fill_data;
  end

  window_sequencer u_sequencer (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .site_go            (go_in),
    .sweep_start        (sweep_start_in),
    .plane_filled       (plane_filled_in),
    .lookahead_valid    (mux_lookahead),
    .lookahead_exponent (mux_data[103:96]),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_lane          (read_lane),
    .read_lookahead     (read_lookahead),
    .reference_exponent (reference_exponent),
    .site_exponent      (site_exponent),
    .lane_start         (lane_start),
    .site_ready         (site_ready),
    .plane_read_done    (plane_read_done)
  );

  // Banks on one write bus and one read bus
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    window_bank u_bank (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .read_enable   (read_enable[bank]),
      .read_address  (read_address),
      .write_enable  (fill_valid_in && (fill_bank_in == 3'(bank))),
      .write_address (fill_addr_in),
      .write_data    (fill_data_in),
      .read_data     (bank_data[bank*VECTOR_WIDTH +: VECTOR_WIDTH])
    );
  end

  read_mux u_read_mux (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .read_enable    (read_enable),
    .read_lane      (read_lane),
    .read_lookahead (read_lookahead),
    .bank_data      (bank_data),
    .data           (mux_data),
    .data_lane      (mux_lane),
    .data_lookahead (mux_lookahead)
  );

  // Compute the alignment shift, min(E - e, 39)
  assign exponent_gap = reference_exponent - mux_data[103:96];
  assign gap_shift = (exponent_gap > 8'd39) ? 6'd39 : exponent_gap[5:0];

  // Hold the checks until a reset has been seen
  // The checks read registers that start at random in a gate-level run, before reset has acted. The
  // flag has an initial value for simulation, and synthesis drops it with the checks.
  logic reset_seen = 1'b0;

  always @(posedge core_clk)
    reset_seen <= reset_seen || !core_rst_n;

  // Operand registers
  for (genvar index = 0; index < OPERANDS; index++) begin : g_operand
    always_ff @(posedge core_clk) begin
      if (mux_lane[index]) begin
        operand[index] <= mux_data[95:0];
        operand_shift[index] <= gap_shift;
      end
    end

    // The read made at site_go must reach the operand register as its lane starts, four register
    // stages after the address.
    always @(posedge core_clk) begin
      if (reset_seen && core_rst_n && lane_start[index]) begin
        assert (mux_lane[index]);
      end
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] link_element;

    // Lane 1 of two runs a cycle late, so its link element waits a cycle
    if (LANES == 2 && lane == 1) begin : g_late
      always_ff @(posedge core_clk) begin
        link_element <= bcast_in[32*lane +: 32];
      end
    end else begin : g_direct
      assign link_element = bcast_in[32*lane +: 32];
    end

    mac_lane u_lane (
      .core_clk      (core_clk),
      .core_rst_n    (core_rst_n),
      .start         (lane_start[lane]),
      .operand       (operand[(OPERANDS == 1) ? 0 : lane]),
      .operand_shift (operand_shift[(OPERANDS == 1) ? 0 : lane]),
      .link_element  (link_element),
      .accumulator   (accumulator[lane*LANE_ROWS*2*ACC_WIDTH +: LANE_ROWS*2*ACC_WIDTH]),
      .sum_valid     (sum_valid[lane])
    );
  end

  renorm u_renorm (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .accumulator   (accumulator),
    .sum_valid     (sum_valid),
    .site_exponent (site_exponent),
    .result_valid  (result_valid),
    .result_data   (result_data)
  );

endmodule

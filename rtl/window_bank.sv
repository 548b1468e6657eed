// Window bank

module window_bank
  import dslash_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    read_enable,
  input  logic [7:0]              read_address,
  input  logic                    write_enable,
  input  logic [7:0]              write_address,
  input  logic [VECTOR_WIDTH-1:0] write_data,
  output logic [VECTOR_WIDTH-1:0] read_data
);

  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] macro_read;
  // verilator lint_on UNUSEDSIGNAL

  // Steer the shared buses onto the single port
  fakeram_256x128 u_macro (
    .rd_out  (macro_read),
    .addr_in (write_enable ? write_address : read_address),
    .we_in   (write_enable),
    .wd_in   ({{(128 - VECTOR_WIDTH){1'b0}}, write_data}),
    .clk     (core_clk),
    .ce_in   (read_enable | write_enable)
  );

  assign read_data = macro_read[VECTOR_WIDTH-1:0];

  // Hold the checks until a reset has been seen
  // The checks read registers that start at random in a gate-level run, before reset has acted. The
  // flag has an initial value for simulation, and synthesis drops it with the checks.
  logic reset_seen = 1'b0;

  // Check port use
  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n) begin
      assert (!(read_enable && write_enable));
    end
    reset_seen <= reset_seen || !core_rst_n;
  end

endmodule

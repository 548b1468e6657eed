// Clocks and resets

module clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  input  logic scan_mode,
  output logic ctrl_clk,
  output logic ctrl_phase,
  output logic core_reset_n,
  output logic ctrl_reset_n,
  output logic ctrl_port_live,
  output logic ctrl_port_enable,
  output logic ctrl_response_open
);

  logic ctrl_sync_n;
  logic ctrl_stopped;
  logic ctrl_hold;
  logic ctrl_edge_seen;
  logic port_live;
  logic core_reset_seen = 1'b0;
  logic stopped_previous;
  logic open_previous;

  // Reset synchronizers
  reset_sync u_core_sync (
    .clk        (core_clk),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_n    (core_reset_n)
  );

  reset_sync u_ctrl_sync (
    .clk        (core_clk),
    .reset_in_n (ctrl_rst_n),
    .scan_mode  (scan_mode),
    .reset_n    (ctrl_sync_n)
  );

  // Divider enable
  always_ff @(posedge core_clk)
    if (!core_reset_n)
      ctrl_phase <= 1'b0;
    else
      ctrl_phase <= !ctrl_phase;

  clock_gate u_ctrl_gate (
    .clk         (core_clk),
    .enable      (ctrl_phase),
    .test_enable (scan_mode),
    .gated_clk   (ctrl_clk)
  );

  // Mark ctrl_clk stopped from the edge after the last control edge of a core reset
  // to the first control edge after it
  always_ff @(posedge core_clk)
    if (!ctrl_phase)
      ctrl_stopped <= ctrl_stopped || !core_reset_n;
    else
      ctrl_stopped <= 1'b0;

  // Count control edges after the control synchronizer releases
  always_ff @(posedge core_clk)
    if (!ctrl_sync_n)
      ctrl_edge_seen <= 1'b0;
    else if (ctrl_hold && ctrl_phase)
      ctrl_edge_seen <= 1'b1;

  // Stretch the control reset over two control edges after release
  // The count starts at release because ctrl_clk may have been stopped by a core reset for
  // the whole time the pin was low.
  always_ff @(posedge core_clk)
    if (!ctrl_sync_n)
      ctrl_hold <= 1'b1;
    else if (ctrl_phase && ctrl_edge_seen)
      ctrl_hold <= 1'b0;

  assign ctrl_reset_n = ctrl_sync_n && !ctrl_hold;

  // Open the AXI port at the control edge that ends the control reset
  // The gate is a ctrl_clk register so that the AXI outputs move only on control edges. It samples
  // ctrl_edge_seen rather than ctrl_reset_n because ctrl_hold falls at this same edge.
  always_ff @(posedge ctrl_clk)
    port_live <= ctrl_sync_n && ctrl_edge_seen;

  // Close the AXI valid outputs while ctrl_clk is stopped with the control domain in reset
  // The valid registers and port_live are ctrl_clk registers, so while a core reset stops ctrl_clk
  // they keep whatever they held, at power-up a random value. At each core edge of a core reset that
  // is not a control edge the flag takes the control reset: with the control domain in reset it
  // closes the valid outputs, and out of reset it leaves a waiting response valid. Every control
  // edge opens it again, since at a control edge in reset the valid registers take their reset.
  always_ff @(posedge core_clk)
    if (ctrl_phase)
      ctrl_response_open <= 1'b1;
    else if (!core_reset_n)
      ctrl_response_open <= ctrl_reset_n;

  // Gate the AXI handshakes
  // The valid outputs are held by ctrl_response_open only, so a response stays valid across a core
  // reset until its handshake. The ready outputs are also held at 0 while ctrl_clk is stopped.
  // ctrl_stopped and ctrl_response_open stay on core_clk because they must act while ctrl_clk has no
  // edges. Each changes only at core edges after which ctrl_phase is 0, so its path to the AXI
  // outputs has two core cycles.
  assign ctrl_port_live = port_live;
  assign ctrl_port_enable = port_live && !ctrl_stopped;

  // Check the two-cycle paths from ctrl_stopped and ctrl_response_open to the AXI outputs
  always @(posedge core_clk) begin
    if (core_reset_seen) begin
      assert (ctrl_stopped == stopped_previous || !ctrl_phase);
      assert (ctrl_response_open == open_previous || !ctrl_phase);
    end
    stopped_previous <= ctrl_stopped;
    open_previous <= ctrl_response_open;
    core_reset_seen <= core_reset_seen || !core_reset_n;
  end

endmodule

// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCAN_TILE
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_BITS = 16384;
  localparam int REPORT_CYCLES = 512;
  localparam int SEARCH_RANGE = 4;

  // Shift clock at 10 ns
  logic core_clk = 1'b0;

  initial
    forever begin
      #5;
      core_clk = ~core_clk;
    end

  // Shift mode with the functional inputs held low and the resets released
  // The scan controls are set at time zero, not declared constant, so that the simulator keeps the
  // functional logic and the clock gates' enables live.
  logic              core_rst_n = 1'b1;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TILE
  logic ctrl_rst_n = 1'b1;

  dslash_tile u_dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .ctrl_phase  (),
    .lnk_valid   (1'b0),
    .lnk_data    ('0),
    .crd_valid   (),
    .crd_link_up (),
    .vec_valid   (1'b0),
    .vec_ready   (),
    .vec_data    ('0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  ('0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dslash_rhs u_dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .site_go         (1'b0),
    .site_ready      (),
    .sweep_start     (1'b0),
    .plane_filled    (1'b0),
    .plane_read_done (),
    .bcast_data      ('0),
    .fill_valid      (1'b0),
    .fill_bank       (3'd0),
    .fill_addr       (8'd0),
    .fill_data       ('0),
    .result_valid    (),
    .result_data     (),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  int  lengths [CHAINS];
  bit  inverted [CHAINS];
  bit  stream [CHAINS][MAX_BITS];
  bit  strobe_known [CHAINS][MAX_BITS];
  bit  strobe_value [CHAINS][MAX_BITS];
  int  longest;
  int  pattern_bits;
  int  total_cycles;
  int  failures;
  bit [31:0] state;

  // Name a polarity
  function automatic string polarity(bit invert);
    if (invert)
      return "inverted";
    return "not inverted";
  endfunction

  // Count the strobes that differ from the stream delayed by a given length
  function automatic int mismatches(int chain, int length, bit invert);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
      if (bit_index + length >= total_cycles)
        count++;
      else if (!strobe_known[chain][bit_index + length])
        count++;
      else if (strobe_value[chain][bit_index + length] != (stream[chain][bit_index] ^ invert))
        count++;
    end
    return count;
  endfunction

  initial begin
    string summary;
    int chain_count;

    scan_en = 1'b1;
    scan_mode = 1'b1;

    // Read the expected chains
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("scan-shift: FAIL the trace gives %0d chains, the testbench drives %0d", chain_count, CHAINS);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_key;
      string invert_key;
      int length_value;
      int invert_value;
      length_key = $sformatf("length%0d=%%d", chain);
      invert_key = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(length_key, length_value) || !$value$plusargs(invert_key, invert_value)) begin
        $display("scan-shift: FAIL no length or polarity given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length_value;
      inverted[chain] = invert_value[0];
      if (lengths[chain] > longest)
        longest = lengths[chain];
    end
    pattern_bits = 2 * longest + 16;
    total_cycles = pattern_bits + longest + 1;
    if (longest < 1 || total_cycles > MAX_BITS) begin
      $display("scan-shift: FAIL chain length %0d is outside 1 to %0d", longest, (MAX_BITS - 17) / 3);
      $finish;
    end

    // Fill the streams from a 32-bit xorshift generator
    state = 32'h6d2b_79f5;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][cycle] = state[31];
      end
    $display("scan-shift: shifting %0d pattern bits into %0d chains over %0d cycles", pattern_bits, CHAINS,
             total_cycles);

    // Shift and strobe
    // Inputs change and outputs are strobed at the falling edge, so the strobe of cycle N shows the
    // state after N rising edges and a bit driven in cycle N is seen at scan_out in cycle N + length.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        strobe_known[chain][cycle] = !$isunknown(scan_out[chain]);
        strobe_value[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      if (cycle % REPORT_CYCLES == 0)
        $display("scan-shift: cycle %0d of %0d", cycle, total_cycles);
    end

    // Compare each chain
    failures = 0;
    summary = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, lengths[chain], inverted[chain]);
      if (wrong == 0) begin
        $display("scan-shift: chain %0d returned all %0d bits after %0d cycles, %s", chain, pattern_bits,
                 lengths[chain], polarity(inverted[chain]));
        summary = {summary, $sformatf(", chain %0d %0d flops %s", chain, lengths[chain],
                                      polarity(inverted[chain]))};
      end
      else begin
        int first;
        int best_length;
        int best_invert;
        int best_wrong;
        first = -1;
        for (int bit_index = 0; bit_index < pattern_bits && first < 0; bit_index++)
          if (!strobe_known[chain][bit_index + lengths[chain]]
              || strobe_value[chain][bit_index + lengths[chain]] != (stream[chain][bit_index] ^ inverted[chain]))
            first = bit_index;

        // Find the delay and polarity that the output follows instead
        best_wrong = pattern_bits + 1;
        best_length = 0;
        best_invert = 0;
        for (int length = lengths[chain] - SEARCH_RANGE; length <= lengths[chain] + SEARCH_RANGE; length++)
          for (int invert = 0; invert < 2; invert++)
            if (length >= 1 && mismatches(chain, length, invert[0]) < best_wrong) begin
              best_wrong = mismatches(chain, length, invert[0]);
              best_length = length;
              best_invert = invert;
            end

        $display("scan-shift: FAIL chain %0d, %0d of %0d bits wrong after %0d cycles %s, first at bit %0d",
                 chain, wrong, pattern_bits, lengths[chain], polarity(inverted[chain]), first);
        if (best_wrong == 0)
          $display("scan-shift: chain %0d output follows a length of %0d, %s", chain, best_length,
                   polarity(best_invert[0]));
        else
          $display("scan-shift: chain %0d output follows no length within %0d of %0d", chain, SEARCH_RANGE,
                   lengths[chain]);
        failures++;
      end
    end

    if (failures == 0)
      $display("scan-shift: PASS%s", summary);
    $finish;
  end
endmodule

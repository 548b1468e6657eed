// Tile top-level testbench

module dslash_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SITES_PER_PLANE = 256;
  localparam int WORDS_PER_PLANE = 1024;
  localparam int FLITS_PER_SITE = 18;
  localparam int SITE_CYCLES = 144 / dslash_pkg::LANES;
  localparam int EDGE_PLANES = 6;
  localparam int FIRST_OUTPUT_PLANE = 3;
  localparam int BANKS = 8;
  localparam int ORDER_BOUND_SITE = 248;
  localparam int RELEASE_LEAD = 20;
  localparam int SWEEP_RELEASE_LEAD = 18;
  localparam int RESTART_LIMIT = 121;
  localparam int RESET_CYCLES = 4;
  localparam int CREDITS = 256;
  localparam real GOAL_CYCLES_PER_RESULT = (dslash_pkg::LANES == 3) ? 50.53 : ((dslash_pkg::LANES == 1) ? 151.58 : 75.78);
  localparam int RUN_CYCLES_TOLERANCE = 4;
  localparam int STARVED_PLANE = 9;
  localparam int STARVED_CYCLES = 25000;
  localparam int RUN_END_HOLD = 600;
  localparam int START_WINDOW = 40;
  localparam int RESPONSE_HOLD_EDGES = 4;
  localparam int POWER_UP_LOW_CYCLES = 10;
  localparam int POWER_UP_CORE_LAG = 157;
  localparam int POWER_UP_CHECK_EDGE = 4;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SWEEP_PLANES = 8'h0C;
  localparam logic [7:0] REG_SWEEP_COUNT = 8'h10;
  localparam logic [7:0] REG_SITES_DONE = 8'h14;
  localparam logic [7:0] REG_RUN_CYCLES = 8'h18;
  localparam logic [31:0] ID_VALUE = {24'h44534C, 8'(dslash_pkg::LANES)};

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int LINK_CREDIT_ERR = 2;
  localparam int LINK_RATE_ERR = 3;
  localparam int VEC_ORDER_ERR = 4;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clock and cycle count
  real    period_ns = 0.909;
  real    high_ns;
  logic   core_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Tile ports
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         lnk_valid;
  logic [255:0] lnk_data;
  logic         crd_valid;
  logic         crd_link_up;
  logic         vec_valid;
  logic         vec_ready;
  logic [127:0] vec_data;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         ctrl_phase;
  logic [9:0]   scan_out;

  dslash_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ctrl_rst_n  (ctrl_rst_n),
    .lnk_valid   (lnk_valid),
    .lnk_data    (lnk_data),
    .crd_valid   (crd_valid),
    .crd_link_up (crd_link_up),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .ctrl_phase  (ctrl_phase),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (10'h000),
    .scan_out    (scan_out)
  );

  // Response readies held at 1 by the power_up test
  logic         readies_high = 1'b0;

  // Random inputs before the first reset
  logic         scramble = 1'b0;
  logic [31:0]  scramble_state = 32'h9e3779b9;
  logic         scramble_lnk_valid;
  logic [255:0] scramble_lnk_data;
  logic         scramble_vec_valid;
  logic [127:0] scramble_vec_data;
  logic         scramble_res_ready;
  logic [7:0]   scramble_axi_valid;
  logic [31:0]  scramble_axi_word;

  function automatic logic [31:0] scramble_random();
    scramble_state = scramble_state ^ (scramble_state << 13);
    scramble_state = scramble_state ^ (scramble_state >> 17);
    scramble_state = scramble_state ^ (scramble_state << 5);
    return scramble_state;
  endfunction

  always @(posedge core_clk) begin
    scramble_lnk_valid <= scramble_random() % 3 == 0;
    for (int part = 0; part < 8; part++) scramble_lnk_data[32 * part +: 32] <= scramble_random();
    scramble_vec_valid <= scramble_random() % 2 == 0;
    for (int part = 0; part < 4; part++) scramble_vec_data[32 * part +: 32] <= scramble_random();
    scramble_res_ready <= scramble_random() % 2 == 0;
    scramble_axi_valid <= 8'(scramble_random());
    scramble_axi_word <= scramble_random();
  end

  // Bench drivers
  logic         source_lnk_valid;
  logic [255:0] source_lnk_data;
  logic         source_vec_valid;
  logic [127:0] source_vec_data;
  logic         sink_res_ready;
  logic         master_awvalid;
  logic [7:0]   master_awaddr;
  logic         master_wvalid;
  logic [31:0]  master_wdata;
  logic [3:0]   master_wstrb;
  logic         master_bready;
  logic         master_arvalid;
  logic [7:0]   master_araddr;
  logic         master_rready;

  assign lnk_valid = scramble ? scramble_lnk_valid : source_lnk_valid;
  assign lnk_data = scramble ? scramble_lnk_data : source_lnk_data;
  assign vec_valid = scramble ? scramble_vec_valid : source_vec_valid;
  assign vec_data = scramble ? scramble_vec_data : source_vec_data;
  assign res_ready = scramble ? scramble_res_ready : sink_res_ready;
  assign axi_awvalid = scramble ? scramble_axi_valid[0] : master_awvalid;
  assign axi_awaddr = scramble ? {1'b0, scramble_axi_word[4:0], 2'b00} : master_awaddr;
  assign axi_wvalid = scramble ? scramble_axi_valid[1] : master_wvalid;
  assign axi_wdata = scramble ? scramble_axi_word : master_wdata;
  assign axi_wstrb = scramble ? scramble_axi_valid[7:4] : master_wstrb;
  assign axi_bready = scramble ? scramble_axi_valid[2] : (master_bready || readies_high);
  assign axi_arvalid = scramble ? scramble_axi_valid[3] : master_arvalid;
  assign axi_araddr = scramble ? {1'b0, scramble_axi_word[12:8], 2'b00} : master_araddr;
  assign axi_rready = scramble ? scramble_axi_valid[5] : (master_rready || readies_high);

  logic checks_on = 1'b1;
  logic exact_timing = 1'b1;
  logic drivers_on;
  assign drivers_on = !scramble;

  int failures = 0;
  int axi_failures;
  int vector_failures;
  int link_failures;
  int sink_failures;
  int checker_failures;
  int total_failures;
  assign total_failures = failures + axi_failures + vector_failures + link_failures + sink_failures +
                          checker_failures;

  int     words_taken;
  int     words_left;
  int     words_discarded;
  int     flits_sent;
  int     raw_sent;
  int     router_credits;
  int     results_received;
  longint first_result_cycle;
  longint last_result_cycle;
  logic   tile_live;
  longint core_release_cycle;
  int     initial_credits;

  axi_lite_master u_axi (
    .core_clk    (core_clk),
    .ctrl_rst_n  (ctrl_rst_n),
    .ctrl_phase  (ctrl_phase),
    .cycle       (cycle),
    .axi_awvalid (master_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (master_awaddr),
    .axi_wvalid  (master_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (master_wdata),
    .axi_wstrb   (master_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (master_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (master_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (master_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (master_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .failures    (axi_failures)
  );

  vector_source u_vec (
    .core_clk        (core_clk),
    .cycle           (cycle),
    .enable          (drivers_on),
    .crd_link_up     (crd_link_up),
    .vec_valid       (source_vec_valid),
    .vec_ready       (vec_ready),
    .vec_data        (source_vec_data),
    .failures        (vector_failures),
    .words_taken     (words_taken),
    .words_left      (words_left),
    .words_discarded (words_discarded)
  );

  link_source u_link (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .enable      (drivers_on),
    .crd_valid   (crd_valid),
    .crd_link_up (crd_link_up),
    .lnk_valid   (source_lnk_valid),
    .lnk_data    (source_lnk_data),
    .failures    (link_failures),
    .flits_sent  (flits_sent),
    .raw_sent    (raw_sent),
    .credits     (router_credits)
  );

  result_sink u_sink (
    .core_clk    (core_clk),
    .cycle       (cycle),
    .enable      (drivers_on && tile_live),
    .res_valid   (res_valid),
    .res_ready   (sink_res_ready),
    .res_data    (res_data),
    .failures    (sink_failures),
    .received    (results_received),
    .first_cycle (first_result_cycle),
    .last_cycle  (last_result_cycle)
  );

  port_checker u_check (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .cycle              (cycle),
    .enable             (checks_on && !scramble),
    .lnk_valid          (lnk_valid),
    .crd_valid          (crd_valid),
    .crd_link_up        (crd_link_up),
    .vec_valid          (vec_valid),
    .vec_ready          (vec_ready),
    .vec_data           (vec_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .ctrl_phase         (ctrl_phase),
    .failures           (checker_failures),
    .live               (tile_live),
    .core_release_cycle (core_release_cycle),
    .initial_credits    (initial_credits)
  );

  // Case data
  string  case_name = "";
  int     case_planes;
  int     case_words;
  int     case_flits;
  int     case_results;
  int     case_sites;
  longint start_cycle;
  int     seed = 1;
  longint watchdog_limit = 200000;
  longint watchdog_base = 0;
  logic   concluded = 1'b0;
  int     final_failures;

  function automatic void fail(string message);
    $display("[%0d] FAIL dslash_tile_tb: %s", cycle, message);
    failures = failures + 1;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // End the run with the verdict
  task automatic conclude();
    if (concluded) return;
    concluded = 1'b1;

    // Count the failures directly, since one may have been counted in this time step
    final_failures = failures + axi_failures + vector_failures + link_failures + sink_failures + checker_failures;
    if (final_failures == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
      $finish;
    end else begin
      note($sformatf("%0d checks failed", final_failures));
      $display("BENCH FAIL");
      $error("%0d checks failed", final_failures);
      $finish;
    end
  endtask

  // Stop soon after the first failure
  initial begin
    wait (total_failures != 0);
    repeat (16) @(posedge core_clk);
    conclude();
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle >= watchdog_base + watchdog_limit) begin
        fail($sformatf("watchdog: the test did not finish in %0d cycles", watchdog_limit));
        conclude();
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_control_edge();
    do @(posedge core_clk); while (!ctrl_phase);
  endtask

  // Register access
  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (u_axi.lost) fail($sformatf("write of %h to 0x%02h lost", data, address));
    else if (response !== OKAY) fail($sformatf("write of %h to 0x%02h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (u_axi.lost) fail($sformatf("read of 0x%02h lost", address));
    else if (response !== OKAY) fail($sformatf("read of 0x%02h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, data, expected, mask));
  endtask

  function automatic logic [31:0] status_value(input logic busy, input logic done, input logic credit_error,
                                               input logic rate_error, input logic order_error);
    return 32'({crd_link_up, order_error, rate_error, credit_error, done, busy});
  endfunction

  task automatic expect_status(input logic busy, input logic done, input logic credit_error,
                               input logic rate_error, input logic order_error, input string what);
    expect_register(REG_STATUS, status_value(busy, done, credit_error, rate_error, order_error),
                    32'h0000_003f, what);
  endtask

  task automatic wait_status_bit(input int position, input logic value, input int reads, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < reads; attempt++) begin
      read_register(REG_STATUS, data);
      if (data[position] === value) return;
      wait_cycles(32);
    end
    fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", what, position, value, reads));
  endtask

  // Case files
  task automatic load_case(input string name);
    logic [31:0] meta [4];
    for (int index = 0; index < 4; index++) meta[index] = '1;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    case_name = name;
    case_planes = int'(meta[0]);
    case_words = int'(meta[1]);
    case_flits = int'(meta[2]);
    case_results = int'(meta[3]);
    case_sites = case_results / 4;
    if (meta[3] === '1 || case_planes < EDGE_PLANES + 1 || case_planes > 255 ||
        case_words != case_planes * WORDS_PER_PLANE ||
        case_flits != (case_planes - EDGE_PLANES) * SITES_PER_PLANE * FLITS_PER_SITE ||
        case_results != (case_planes - EDGE_PLANES) * SITES_PER_PLANE * 4) begin
      fail($sformatf("tests/cases/%s/meta.hex is not consistent: %0d planes, %0d words, %0d flits, %0d results",
                     name, case_planes, case_words, case_flits, case_results));
      return;
    end
    u_vec.load(name, case_words);
    u_link.load(name, case_flits);
    u_sink.load(name, case_results);
    note($sformatf("case %s: %0d planes, %0d vector words, %0d flits, %0d results",
                   name, case_planes, case_words, case_flits, case_results));
  endtask

  // Resets
  task automatic pulse_resets(input logic core, input logic control, input int low_cycles);
    @(posedge core_clk);
    #(0.3);
    if (core) core_rst_n = 1'b0;
    if (control) ctrl_rst_n = 1'b0;
    #(low_cycles * period_ns);
    if (core) core_rst_n = 1'b1;
    if (control) ctrl_rst_n = 1'b1;
  endtask

  task automatic wait_link_up();
    for (int waited = 0; !crd_link_up; waited++) begin
      if (waited > 1400) begin
        fail("crd_link_up did not rise");
        return;
      end
      @(posedge core_clk);
    end
    note("link up");
    @(posedge core_clk);
    for (int waited = 0; initial_credits < CREDITS; waited++) begin
      if (waited > CREDITS + 16) begin
        fail($sformatf("only %0d credits returned after link-up", initial_credits));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  // Credits reach the router one round trip after they leave the tile
  task automatic wait_router_credits(input int count);
    for (int waited = 0; router_credits < count; waited++) begin
      if (waited > 1200) begin
        fail($sformatf("the router holds %0d credits, not %0d", router_credits, count));
        return;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic bring_up();
    // Reset both domains again after an earlier test of the same run, with the drivers at rest
    if (core_rst_n || ctrl_rst_n) begin
      @(posedge core_clk);
      #(0.3);
      core_rst_n = 1'b0;
      ctrl_rst_n = 1'b0;
      u_sink.stop();
      u_sink.configure(100, 32'(seed));
      u_sink.check_spacing(0);
      u_vec.configure(0, 32'(seed));
      u_axi.configure(100, 32'(seed));
      exact_timing = 1'b1;
      note("both resets asserted for the next test");
    end
    wait_cycles(6);
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    note("resets released");
    wait_link_up();
  endtask

  // Runs
  task automatic wait_alignment(input int alignment);
    // Return right after a control edge, so that the next control edge, where the master
    // launches, lies at the given half of a four-cycle period counted from the core reset.
    do wait_control_edge(); while (((cycle + 2 - core_release_cycle) % 4) / 2 != longint'(alignment));
  endtask

  task automatic write_start();
    write_register(REG_CTRL, 32'h1, 4'hf);
    start_cycle = u_axi.b_first_cycle - 2;
  endtask

  task automatic start_run(input int sweeps, input int alignment);
    write_register(REG_SWEEP_PLANES, case_planes, 4'hf);
    write_register(REG_SWEEP_COUNT, sweeps, 4'hf);
    u_sink.start(sweeps * case_results);
    if (alignment >= 0) wait_alignment(alignment);
    write_start();
    note($sformatf("START written (%s, %0d sweeps, alignment %0d)", case_name, sweeps,
                   ((start_cycle - core_release_cycle) % 4) / 2));
    u_vec.start(sweeps);
    u_link.start(sweeps);
    wait_status_bit(BUSY, 1'b1, 4, "after START");
  endtask

  task automatic wait_results(input int count, input int limit);
    for (int waited = 0; results_received < count; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%0d of %0d results after %0d cycles", results_received, count, limit));
        return;
      end
      @(posedge core_clk);
      if (waited % 10000 == 9999) note($sformatf("%0d results", results_received));
    end
  endtask

  // Check that no plane was taken before its bank was free
  // Plane p >= 8 overwrites the bank that output plane p - 5 reads last, and the first plane of a
  // later sweep waits for the last output plane of the sweep before. A word taken before the
  // result of site 248 of that output plane has left came at least seven site times before the
  // plane's last site was issued, far more than any port latency.
  // With the sink at full rate the bound is exact. plane_read_done leaves a partition 20 cycles
  // ahead of the result of the same site (66 and 86 cycles after its site_go). The hub turns
  // either into a port event in three cycles (return stage, plane count and ready register, or
  // return stage, FIFO and output register), and sweep_start adds two more at a sweep boundary.
  task automatic check_fill_order(input int sweeps);
    int     sweep;
    int     plane;
    int     output_sweep;
    int     output_plane;
    int     bound_index;
    int     release_lead;
    longint taken;
    longint bound;
    longint last_read;
    for (int stream_plane = 1; stream_plane < sweeps * case_planes; stream_plane++) begin
      sweep = stream_plane / case_planes;
      plane = stream_plane % case_planes;
      if (plane >= BANKS) begin
        output_sweep = sweep;
        output_plane = plane - 5;
        release_lead = RELEASE_LEAD;
      end else if (plane == 0) begin
        output_sweep = sweep - 1;
        output_plane = case_planes - 4;
        release_lead = SWEEP_RELEASE_LEAD;
      end else begin
        continue;
      end
      bound_index = output_sweep * case_results +
                    ((output_plane - FIRST_OUTPUT_PLANE) * SITES_PER_PLANE + ORDER_BOUND_SITE) * 4;
      taken = u_vec.plane_first_cycle[stream_plane];
      bound = u_sink.result_cycles[bound_index];
      last_read = u_sink.result_cycles[bound_index + (SITES_PER_PLANE - 1 - ORDER_BOUND_SITE) * 4] -
                  longint'(release_lead);
      note($sformatf("sweep %0d plane %0d: first word taken at %0d, site %0d of output plane %0d left at %0d, bank free at %0d",
                     sweep, plane, taken, ORDER_BOUND_SITE, output_plane, bound, last_read));
      if (taken < 0) fail($sformatf("no word of sweep %0d plane %0d was taken", sweep, plane));
      else if (taken <= bound)
        fail($sformatf("sweep %0d plane %0d was taken at %0d, before output plane %0d was read",
                       sweep, plane, taken, output_plane));
      else if (exact_timing && taken < last_read)
        fail($sformatf("sweep %0d plane %0d was taken at %0d, %0d cycles before its bank was free",
                       sweep, plane, taken, last_read - taken));
    end
  endtask

  // Check that no output plane started before its last plane was in
  // The first site of output plane t may be issued only once plane t + 3 is complete in every
  // partition, and its result leaves at least RESULT_LATENCY cycles after the issue.
  // A plane whose first site waited for that plane must also start without delay. The last word
  // reaches the partitions as plane_filled 4 cycles after it is taken, and their site_ready is
  // back at the sequencer 22 cycles later (16 look-ahead reads, read latency, return stage). A
  // site issued then has its first result at the port RESULT_LATENCY + 6 cycles later, 118 cycles
  // in all, and the wait for an issue slot adds up to 3.
  task automatic check_window_fill(input int sweeps);
    int     stream_plane;
    int     first_index;
    int     checked;
    int     restarts;
    logic   waited;
    longint filled;
    longint first_result;
    longint margin;
    longint least_margin;
    longint most_restart;
    checked = 0;
    restarts = 0;
    least_margin = -1;
    most_restart = -1;
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      for (int plane = FIRST_OUTPUT_PLANE; plane <= case_planes - 4; plane++) begin
        stream_plane = sweep * case_planes + plane + 3;
        first_index = sweep * case_results + (plane - FIRST_OUTPUT_PLANE) * SITES_PER_PLANE * 4;
        filled = u_vec.plane_last_cycle[stream_plane];
        first_result = u_sink.result_cycles[first_index];
        margin = first_result - filled;
        if (filled < 0) begin
          fail($sformatf("sweep %0d plane %0d was never completed", sweep, plane + 3));
          continue;
        end
        if (margin <= longint'(dslash_pkg::RESULT_LATENCY))
          fail($sformatf("sweep %0d output plane %0d: first result at %0d, only %0d cycles after plane %0d was complete",
                         sweep, plane, first_result, margin, plane + 3));
        if (least_margin < 0 || margin < least_margin) least_margin = margin;
        checked = checked + 1;

        // Check the restart of a plane that waited for its window
        waited = plane == FIRST_OUTPUT_PLANE ||
                 first_result - u_sink.result_cycles[first_index - 4] > longint'(SITE_CYCLES);
        if (exact_timing && waited) begin
          note($sformatf("sweep %0d output plane %0d waited for plane %0d: first result %0d cycles after its last word",
                         sweep, plane, plane + 3, margin));
          if (margin > longint'(RESTART_LIMIT))
            fail($sformatf("sweep %0d output plane %0d: first result %0d cycles after plane %0d was complete, more than %0d",
                           sweep, plane, margin, plane + 3, RESTART_LIMIT));
          if (margin > most_restart) most_restart = margin;
          restarts = restarts + 1;
        end
      end
    end
    note($sformatf("%0d output planes checked against the completion of their last plane, least margin %0d cycles",
                   checked, least_margin));
    if (exact_timing)
      note($sformatf("%0d restarts after a wait for the window, the slowest %0d cycles", restarts, most_restart));
  endtask

  task automatic finish_run(input int sweeps, input logic check_done);
    logic [31:0] data;
    longint      measured;
    int          reads;
    wait_results(sweeps * case_results, sweeps * (case_planes * 2 * WORDS_PER_PLANE + case_sites * 2 * SITE_CYCLES));
    note($sformatf("%0d results match", results_received));
    check_fill_order(sweeps);
    check_window_fill(sweeps);

    // Wait for BUSY to fall, with DONE set in the same read
    for (reads = 1; reads <= 8; reads++) begin
      read_register(REG_STATUS, data);
      if (!data[BUSY]) break;
      wait_cycles(32);
    end
    note($sformatf("STATUS reads %h in read %0d after the last result", data, reads));
    if (data[BUSY]) fail("STATUS.BUSY is still 1 after the last result");
    else if (check_done && !data[DONE]) fail("STATUS.DONE is 0 in the first read with BUSY 0");
    read_register(REG_STATUS, data);
    if (check_done && !data[DONE]) fail("STATUS.DONE is 0 after the run");
    expect_register(REG_SITES_DONE, sweeps * case_sites, '1, "SITES_DONE after the run");
    read_register(REG_RUN_CYCLES, data);
    measured = last_result_cycle - start_cycle;
    note($sformatf("RUN_CYCLES %0d, measured %0d from the START write to the last result", data, measured));
    if (longint'(data) > measured + longint'(RUN_CYCLES_TOLERANCE) || longint'(data) + longint'(RUN_CYCLES_TOLERANCE) < measured)
      fail($sformatf("RUN_CYCLES %0d differs from %0d by more than %0d", data, measured, RUN_CYCLES_TOLERANCE));
    if (check_done) begin
      write_register(REG_STATUS, 32'h1 << DONE, 4'h1);
      expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after DONE was cleared");
    end
  endtask

  // workload: one sweep at full rate, and the throughput figure
  task automatic test_workload();
    real window;
    real figure;
    watchdog_limit = 100000;
    load_case("random");
    u_sink.check_spacing(SITE_CYCLES);
    bring_up();
    start_run(1, -1);
    wait_results(case_results, 90000);
    window = real'(last_result_cycle - first_result_cycle + longint'(dslash_pkg::RESULT_LATENCY));
    figure = window / real'(case_sites);
    note($sformatf("first result at %0d, first site issued at %0d (latency %0d), last result at %0d",
                   first_result_cycle, first_result_cycle - longint'(dslash_pkg::RESULT_LATENCY),
                   dslash_pkg::RESULT_LATENCY, last_result_cycle));
    note($sformatf("%0.0f cycles for %0d sites of %0d output planes, goal %0.2f cycles per result",
                   window, case_sites, case_sites / SITES_PER_PLANE, GOAL_CYCLES_PER_RESULT));
    $display("FIGURE cycles_per_result %0.2f", figure);
    finish_run(1, 1'b1);
  endtask

  // stalls: a long link stall and a burst, vector stalls and result backpressure
  task automatic test_stalls();
    longint pause_end;
    int     flits_before;
    watchdog_limit = 120000;

    // Skip the exact timing checks, which need a sink at full rate
    exact_timing = 1'b0;

    load_case("random");
    u_vec.configure(30, 32'(seed) * 7 + 1);
    u_sink.configure(70, 32'(seed) * 11 + 3);
    bring_up();
    start_run(1, -1);
    wait_results(1200, 60000);
    pause_end = cycle + 1000;
    u_link.pause(cycle + 2, 1000);
    note("link stalled for 1000 cycles");
    while (cycle < pause_end) @(posedge core_clk);
    flits_before = flits_sent;
    wait_cycles(200);
    note($sformatf("%0d flits in the 200 cycles after the stall", flits_sent - flits_before));
    if (flits_sent - flits_before < 140) fail("the stall did not end in a burst at the rate limit");
    u_sink.hold(cycle + 2, 3000);
    note("res_ready held low for 3000 cycles");
    finish_run(1, 1'b1);
  endtask

  // link_errors: rate and credit errors, W1C clearing
  task automatic test_link_errors();
    watchdog_limit = 10000;
    load_case("random");
    bring_up();
    u_vec.start(1);
    wait_router_credits(CREDITS);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after reset");
    note($sformatf("%0d vector words taken with the link up and no run", words_taken));
    if (words_taken != 0) fail("vector words were taken with no run active");

    // Flits within the rules
    u_link.send_raw(12, 1'b0, 1'b0, cycle + 4);
    wait_cycles(60);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after 12 flits at the rate limit");

    // Four flits in four cycles
    u_link.send_raw(4, 1'b1, 1'b0, cycle + 4);
    wait_cycles(60);
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after four flits in four cycles");
    write_register(REG_STATUS, 32'h0, 4'hf);
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after writing 0 to STATUS");
    write_register(REG_STATUS, 32'h1 << LINK_RATE_ERR, 4'h0);
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after a W1C write with no byte strobe");
    write_register(REG_STATUS, 32'h1 << LINK_CREDIT_ERR, 4'h1);
    expect_status(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, "after a W1C write of the other bit");
    write_register(REG_STATUS, 32'h1 << LINK_RATE_ERR, 4'h1);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after clearing LINK_RATE_ERR");

    // The rest of the credits, then flits without one
    u_link.send_raw(CREDITS - 16, 1'b0, 1'b0, cycle + 4);
    while (router_credits > 0 || raw_sent < CREDITS) @(posedge core_clk);
    wait_cycles(60);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after 256 flits, all within credits");
    u_link.send_raw(4, 1'b0, 1'b1, cycle + 4);
    wait_cycles(60);
    expect_status(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, "after four flits without credits");
    write_register(REG_STATUS, 32'h1 << LINK_CREDIT_ERR, 4'h1);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after clearing LINK_CREDIT_ERR");
  endtask

  // core_reset: a core reset alone in mid-traffic, then a new sweep
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  response;
    watchdog_limit = 110000;
    load_case("random");
    u_vec.configure(50, 32'(seed) * 13 + 5);
    bring_up();
    start_run(1, -1);
    wait_results(8, 40000);
    note($sformatf("%0d results out, %0d vector words still to send", results_received, words_left));
    if (words_left == 0) fail("the vector stream had ended before the reset");

    // Core reset with a read in flight
    wait_control_edge();
    fork
      u_axi.read(REG_SWEEP_PLANES, data, response);
      begin
        wait_control_edge();
        #(0.15);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
    join
    note($sformatf("core reset of %0d cycles; the read in flight was taken at %0d and answered at %0d",
                   RESET_CYCLES, u_axi.ar_cycle, u_axi.r_cycle));
    if (response !== OKAY || data[7:0] !== 8'(case_planes))
      fail($sformatf("read across the core reset returned %h (%b)", data, response));
    u_sink.stop();

    // Access in the first control cycle after the reset
    expect_register(REG_SWEEP_PLANES, case_planes, 32'hff, "first access after the core reset");
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after the core reset");
    wait_link_up();
    note($sformatf("%0d old vector words were taken and discarded", words_discarded));
    if (words_discarded == 0) fail("no old vector word was offered after the reset");
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after link-up");

    // New sweep
    u_vec.configure(0, 1);
    start_run(1, -1);
    finish_run(1, 1'b1);
  endtask

  // ctrl_reset: control resets alone, inside a core reset, and at a pending write response
  task automatic test_ctrl_reset();
    logic [1:0]  response;
    logic        scenario_seen;
    longint      fall_cycle;
    watchdog_limit = 100000;
    load_case("random");
    bring_up();
    start_run(1, -1);
    wait_results(200, 40000);

    // Control reset alone, mid-run
    pulse_resets(1'b0, 1'b1, RESET_CYCLES);
    note("control reset alone");
    expect_register(REG_SWEEP_PLANES, 16, 32'hff, "first access after the control reset");
    expect_register(REG_SWEEP_COUNT, 1, 32'hff, "SWEEP_COUNT after the control reset");
    expect_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, "after the control reset");
    wait_results(case_results, 60000);
    note($sformatf("all %0d results of the run match after the control reset", results_received));
    wait_status_bit(BUSY, 1'b0, 8, "after the last result");
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after a run whose DONE a control reset has lost");

    // Control reset inside a core reset
    write_register(REG_SWEEP_PLANES, 9, 4'hf);
    u_sink.stop();
    @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    #(2 * period_ns);
    ctrl_rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    ctrl_rst_n = 1'b1;
    #(2 * period_ns);
    core_rst_n = 1'b1;
    note("control reset inside a core reset");
    expect_register(REG_SWEEP_PLANES, 16, 32'hff, "first access after the control reset inside a core reset");
    wait_link_up();

    // Core reset 50 ps before the control edge of a write response
    scenario_seen = 1'b0;
    fork
      u_axi.write(REG_SWEEP_COUNT, 3, 4'hf, response);
      begin
        do @(posedge core_clk); while (!(axi_bvalid && !ctrl_phase));
        #(period_ns - 0.05);
        scenario_seen = axi_bvalid && axi_bready;
        fall_cycle = cycle + 1;
        core_rst_n = 1'b0;
        #(RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;
      end
    join
    if (!scenario_seen) fail("the core reset did not fall while a write response was pending");
    if (response !== OKAY) fail($sformatf("write response %b across the core reset", response));
    note($sformatf("core_rst_n fell 50 ps before the control edge of cycle %0d; the write response was taken at %0d",
                   fall_cycle, u_axi.b_cycle));
    wait_cycles(200);
    expect_register(REG_SWEEP_COUNT, 3, 32'hff, "SWEEP_COUNT written across the core reset");
    wait_link_up();
  endtask

  // power_up: the response valid outputs from power-up until the first request
  // Both resets are low together from time zero, then ctrl_rst_n rises and core_rst_n stays low
  // POWER_UP_CORE_LAG cycles longer. Both readies are held at 1, which AXI4 allows before any VALID,
  // and no request is made until the link is up. Both resets act at the second edge, and the valid
  // outputs are closed at the third, so axi_bvalid and axi_rvalid must be 0 at every edge from the
  // fourth until the first request: a 1 would complete a response that was never asked for. The
  // registers start at 0 in the plain bench, so this test sees a left-over valid only from a random
  // start state, as in the gate-level runs and in make power-up.
  task automatic test_power_up();
    int          edges;
    int          misses;
    logic        watching;
    watchdog_limit = 20000;
    readies_high = 1'b1;
    edges = 0;
    misses = 0;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge core_clk);
        edges++;
        if (watching && edges >= POWER_UP_CHECK_EDGE && (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)) begin
          if (misses == 0)
            fail($sformatf("response valid at power-up edge %0d with no request: axi_bvalid %b, axi_rvalid %b, axi_rdata %h",
                           edges, axi_bvalid, axi_rvalid, axi_rdata));
          misses++;
        end
      end
      begin
        repeat (POWER_UP_LOW_CYCLES) @(posedge core_clk);
        #(0.3);
        ctrl_rst_n = 1'b1;
        note($sformatf("ctrl_rst_n released, core_rst_n low for %0d more cycles", POWER_UP_CORE_LAG));
        repeat (POWER_UP_CORE_LAG) @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b1;
        note("core_rst_n released");
        wait_link_up();
        wait_cycles(8);
        watching = 1'b0;
      end
    join
    note($sformatf("response valid outputs checked at %0d edges from power-up: %0d at 1 or unknown", edges, misses));
    readies_high = 1'b0;

    // The first requests are answered
    expect_register(REG_ID, ID_VALUE, '1, "ID after power-up");
    write_register(REG_SWEEP_PLANES, 8, 4'hf);
    expect_register(REG_SWEEP_PLANES, 8, 32'hff, "SWEEP_PLANES after power-up");
  endtask

  // both_resets: random start, both resets, resets around a START
  task automatic test_both_resets();
    logic [31:0] data;
    logic [1:0]  response;
    int          scramble_cycles;
    int          offset;
    realtime     fall_time;
    longint      handshake;
    logic        lost;
    watchdog_limit = 150000;
    scramble_state = 32'(seed) * 32'h9e3779b9 + 32'h7f4a7c15;
    scramble_cycles = 40 + int'(scramble_random() % 200);
    note($sformatf("seed %0d: random inputs for %0d cycles", seed, scramble_cycles));
    wait_cycles(scramble_cycles);

    // Both resets together at their minimum length
    @(posedge core_clk);
    #(0.3);
    fall_time = $realtime;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(2);
    scramble = 1'b0;
    wait_cycles(1);
    checks_on = 1'b1;
    #(fall_time + RESET_CYCLES * period_ns - $realtime);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    note("both resets released");
    wait_link_up();
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, 0, '1, "CTRL after reset");
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after reset");
    expect_register(REG_SWEEP_PLANES, 16, 32'hff, "SWEEP_PLANES after reset");
    expect_register(REG_SWEEP_COUNT, 1, 32'hff, "SWEEP_COUNT after reset");
    expect_register(REG_SITES_DONE, 0, '1, "SITES_DONE after reset");
    expect_register(REG_RUN_CYCLES, 0, '1, "RUN_CYCLES after reset");

    // Resets at each core cycle around a START
    for (int kind = 0; kind < 2; kind++) begin
      for (int alignment = 0; alignment < 2; alignment++) begin
        for (offset = -2; offset <= 3; offset++) begin
          write_register(REG_SWEEP_PLANES, 8, 4'hf);
          wait_alignment(alignment);
          handshake = cycle + 4;
          fork
            u_axi.write(REG_CTRL, 1, 4'hf, response);
            begin
              while (cycle < handshake + longint'(offset)) @(posedge core_clk);
              #(0.3);
              if (kind == 0) core_rst_n = 1'b0;
              ctrl_rst_n = 1'b0;
              #(RESET_CYCLES * period_ns);
              core_rst_n = 1'b1;
              ctrl_rst_n = 1'b1;
            end
          join
          lost = u_axi.lost;
          if (!lost && response !== OKAY) fail($sformatf("START answered %b", response));
          if (u_axi.aw_cycle >= 0 && u_axi.aw_cycle != handshake)
            fail($sformatf("START taken at %0d, planned for %0d", u_axi.aw_cycle, handshake));
          wait_cycles(8);
          if (kind == 0) wait_link_up();
          read_register(REG_STATUS, data);
          note($sformatf("%s reset %0d cycles after the START handshake (alignment %0d): write %s, BUSY %0d",
                         kind == 0 ? "both" : "control", offset, alignment,
                         lost ? "lost" : "answered", data[BUSY]));
          if (kind == 0 && data[BUSY]) fail("BUSY after both resets");
          expect_register(REG_SWEEP_PLANES, 16, 32'hff, "SWEEP_PLANES after the control reset");
          if (data[BUSY]) begin
            pulse_resets(1'b1, 1'b0, RESET_CYCLES);
            wait_link_up();
            expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after the core reset that ends the run");
          end
        end
      end
    end

    // A run afterwards
    load_case("random");
    start_run(1, -1);
    finish_run(1, 1'b1);
  endtask

  // pointsource and extremes: one case each
  task automatic test_case(input string name);
    watchdog_limit = 100000;
    load_case(name);
    u_sink.check_spacing(SITE_CYCLES);
    bring_up();
    start_run(1, -1);
    finish_run(1, 1'b1);
  endtask

  // Run two sweeps, the second offered as early as the stream allows
  task automatic run_two_sweeps();
    logic [31:0] data;
    start_run(2, -1);
    wait_results(case_results, case_planes * 2 * WORDS_PER_PLANE + case_sites * 2 * SITE_CYCLES);
    note($sformatf("first sweep done, %0d words of the second sweep taken", words_taken - case_words));

    // Check that the run goes on between the sweeps
    read_register(REG_STATUS, data);
    if (!data[BUSY] || data[DONE])
      fail($sformatf("STATUS reads BUSY %0d and DONE %0d between the sweeps", data[BUSY], data[DONE]));
    expect_register(REG_SITES_DONE, case_sites, '1, "SITES_DONE after the first sweep");

    finish_run(2, 1'b1);
  endtask

  // two_sweeps: eight planes a sweep
  task automatic test_two_sweeps();
    watchdog_limit = 160000;
    load_case("random");
    bring_up();
    run_two_sweeps();
  endtask

  // long: thirteen planes a sweep and a starved vector source
  // Output planes 8 and 9 read banks 0 and 1 after the bank index wraps. The source stops
  // after the first words of plane 9 for longer than output plane 5 takes, and the first site
  // of output plane 6 must then wait for the window. The spacing check stays on because it
  // skips the first site of every plane.
  task automatic test_long();
    int     waiting_index;
    longint last_before;
    longint first_after;
    watchdog_limit = 340000;
    load_case("long");
    u_sink.check_spacing(SITE_CYCLES);
    u_vec.pause_at(STARVED_PLANE * WORDS_PER_PLANE + 16, STARVED_CYCLES);
    bring_up();
    run_two_sweeps();

    // Check that the pause held up the site issue at the plane boundary
    waiting_index = (STARVED_PLANE - 3 - FIRST_OUTPUT_PLANE) * SITES_PER_PLANE * 4;
    last_before = u_sink.result_cycles[waiting_index - 1];
    first_after = u_sink.result_cycles[waiting_index];
    note($sformatf("vector source paused from %0d to %0d, output plane %0d ended at %0d, plane %0d began at %0d",
                   u_vec.pause_first_cycle, u_vec.pause_end_cycle, STARVED_PLANE - 4, last_before,
                   STARVED_PLANE - 3, first_after));
    if (u_vec.pause_first_cycle < 0)
      fail("the vector source never paused");
    else if (u_vec.pause_end_cycle <= last_before)
      fail($sformatf("the pause ended before output plane %0d was finished, so the window never ran dry",
                     STARVED_PLANE - 4));
  endtask

  // run_end: the last site issued behind a full result buffer
  // With three sites left, res_ready is held at 0 until both entries of every result FIFO are full
  // and the last site waits for room. res_ready then rises in each of the four cycles of the issue
  // period in turn. BUSY and DONE are read until the last word has left, and START is written
  // between the drain of the buffered sites and the last site's results, where it must be ignored.
  task automatic test_run_end();
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      drain_cycle;
    longint      last_site_cycle;
    longint      read_cycles [$];
    logic [31:0] read_values [$];
    longint      start_cycles [$];
    watchdog_limit = 240000;
    load_case("random");
    bring_up();
    for (int release_slot = 0; release_slot < 4; release_slot++) begin
      read_cycles.delete();
      read_values.delete();
      start_cycles.delete();
      start_run(1, -1);

      // Hold the sink with three sites left
      wait_results(case_results - 12, 60000);
      release_cycle = cycle + 2 + longint'(RUN_END_HOLD);
      release_cycle = release_cycle + (4 + longint'(release_slot) - (release_cycle - core_release_cycle) % 4) % 4;
      u_sink.hold(cycle + 2, int'(release_cycle - cycle - 2));
      note($sformatf("res_ready held low until cycle %0d, slot %0d of the issue period", release_cycle, release_slot));
      while (cycle < release_cycle - 16) begin
        u_axi.read(REG_STATUS, data, response);
        read_cycles.push_back(u_axi.ar_cycle);
        read_values.push_back(data);
        wait_cycles(40);
      end

      // Write START while only the last site is still to come
      wait_results(case_results - 4, RUN_END_HOLD);
      drain_cycle = cycle;
      while (results_received == case_results - 4 && cycle < drain_cycle + longint'(START_WINDOW)) begin
        u_axi.write(REG_CTRL, 32'h1, 4'hf, response);
        start_cycles.push_back(u_axi.b_first_cycle);
        u_axi.read(REG_STATUS, data, response);
        read_cycles.push_back(u_axi.ar_cycle);
        read_values.push_back(data);
      end

      // Read STATUS until the last word has left
      while (results_received < case_results) begin
        u_axi.read(REG_STATUS, data, response);
        read_cycles.push_back(u_axi.ar_cycle);
        read_values.push_back(data);
      end
      last_site_cycle = u_sink.result_cycles[case_results - 4];
      note($sformatf("buffered sites drained at %0d, last site's first word at %0d, last word at %0d, %0d STATUS reads, %0d START writes",
                     drain_cycle, last_site_cycle, last_result_cycle, read_cycles.size(), start_cycles.size()));

      // Check the scenario and every read before the last word
      if (last_site_cycle < release_cycle + 40)
        fail($sformatf("the last site's first word left at %0d, too soon after the release at %0d to have waited for room",
                       last_site_cycle, release_cycle));
      if (start_cycles.size() == 0) fail("no START was written before the last site's results");
      foreach (start_cycles[index])
        if (start_cycles[index] + 4 >= last_site_cycle)
          fail($sformatf("a START write answered at %0d came too late to be judged", start_cycles[index]));
      foreach (read_cycles[index])
        if (read_cycles[index] < last_result_cycle && (read_values[index][BUSY] !== 1'b1 || read_values[index][DONE] !== 1'b0))
          fail($sformatf("STATUS read at %0d gives BUSY %b and DONE %b, %0d cycles before the run's last result word",
                         read_cycles[index], read_values[index][BUSY], read_values[index][DONE],
                         last_result_cycle - read_cycles[index]));
      finish_run(1, 1'b1);
    end
  endtask

  // core_reset_response: write and read responses left waiting across a core reset alone
  task automatic test_core_reset_response();
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    logic [31:0] held_rdata;
    logic [1:0]  held_rresp;
    logic [1:0]  held_bresp;
    int          edges;
    watchdog_limit = 20000;
    bring_up();
    u_axi.configure(0, 32'(seed));
    fork
      u_axi.transfer(1'b1, REG_SWEEP_PLANES, 32'd9, 4'hf, 1'b1, REG_ID, 0, 0, 0,
                     write_response, read_data, read_response);
      begin
        // Wait for both responses at a control edge
        do wait_control_edge(); while (!(axi_bvalid && axi_rvalid));
        held_rdata = axi_rdata;
        held_rresp = axi_rresp;
        held_bresp = axi_bresp;
        note("both responses wait; core reset alone");
        #(0.15);
        core_rst_n = 1'b0;
        #(RESET_CYCLES * period_ns);
        core_rst_n = 1'b1;

        // Check the responses at every control edge until the handshake
        for (edges = 0; edges < RESPONSE_HOLD_EDGES; edges++) begin
          wait_control_edge();
          if (axi_bvalid !== 1'b1 || axi_rvalid !== 1'b1 || axi_rdata !== held_rdata ||
              axi_rresp !== held_rresp || axi_bresp !== held_bresp)
            fail($sformatf("control edge %0d after the core reset: bvalid %b rvalid %b bresp %b rresp %b rdata %h, before it 1 1 %b %b %h",
                           edges + 1, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp, axi_rdata,
                           held_bresp, held_rresp, held_rdata));
        end
        u_axi.configure(100, 32'(seed));
      end
    join
    note($sformatf("write answered %b at %0d, read answered %b with %h at %0d", write_response, u_axi.b_cycle,
                   read_response, read_data, u_axi.r_cycle));
    if (u_axi.lost) fail("the transfer was lost");
    if (write_response !== OKAY) fail($sformatf("write response %b after the core reset", write_response));
    if (read_response !== OKAY || read_data !== ID_VALUE)
      fail($sformatf("read response %b with %h after the core reset, expected OKAY with %h", read_response, read_data, ID_VALUE));
    expect_register(REG_SWEEP_PLANES, 9, 32'hff, "SWEEP_PLANES written across the core reset");
  endtask

  // Wait for a cycle in which ctrl_phase is 1, and return just after the edge that begins it
  task automatic wait_phase_cycle();
    do begin
      @(posedge core_clk);
      #(0.2);
    end while (ctrl_phase !== 1'b1);
  endtask

  // Assert core_rst_n from the cycle two before the reset edge, for RESET_CYCLES cycles
  task automatic core_reset_at(input longint reset_edge);
    while (cycle < reset_edge - 2) begin
      @(posedge core_clk);
      #(0.2);
    end
    #(0.1);
    core_rst_n = 1'b0;
    #(RESET_CYCLES * period_ns);
    core_rst_n = 1'b1;
  endtask

  // reset_events: core events of the last cycles before a core reset alone
  // The core reset takes effect at edge A, the end of cycle A - 1, with ctrl_phase 1 or 0 in that
  // cycle, so that A is or is not the last control edge. The run's last result word leaves in cycle
  // A - 1, and a flit without a credit comes in one of cycles A - 4 to A - 1. Either must set its
  // STATUS bit, read after the reset.
  task automatic test_reset_events();
    longint reset_edge;
    int     raw_before;
    watchdog_limit = 150000;
    load_case("random");
    bring_up();

    // End of a run
    for (int phase = 0; phase < 2; phase++) begin
      start_run(1, -1);
      wait_results(case_results - 4, 60000);
      u_sink.hold(cycle + 2, 100000);
      wait_results(case_results - 4, 0);
      wait_cycles(200);
      if (results_received != case_results - 4) fail("the last site's words were taken during the hold");
      wait_phase_cycle();
      reset_edge = cycle + 7 + longint'(phase);
      u_sink.hold(cycle + 2, int'(reset_edge - 3 - cycle - 2));
      core_reset_at(reset_edge);
      note($sformatf("last word in cycle %0d, core reset at edge %0d, ctrl_phase %0d before it",
                     last_result_cycle, reset_edge, 1 - phase));
      if (results_received != case_results || last_result_cycle != reset_edge - 1)
        fail($sformatf("the run's last word left in cycle %0d, not %0d", last_result_cycle, reset_edge - 1));
      u_sink.stop();
      wait_link_up();
      expect_status(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, "DONE of a run that ended just before a core reset");
      write_register(REG_STATUS, 32'h1 << DONE, 4'h1);
      u_vec.configure(0, 1);
    end

    // Flit without a credit
    for (int phase = 0; phase < 2; phase++) begin
      for (int lead = 1; lead <= 4; lead++) begin
        wait_router_credits(CREDITS);
        raw_before = raw_sent;
        u_link.send_raw(CREDITS, 1'b0, 1'b0, cycle + 4);
        while (router_credits > 0 || raw_sent < raw_before + CREDITS) @(posedge core_clk);
        wait_cycles(40);
        expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after 256 flits within their credits");
        wait_phase_cycle();
        reset_edge = cycle + 7 + longint'(phase);
        u_link.send_raw(1, 1'b0, 1'b1, reset_edge - longint'(lead));
        core_reset_at(reset_edge);
        note($sformatf("flit without a credit in cycle A - %0d, core reset at edge A = %0d, ctrl_phase %0d before it",
                       lead, reset_edge, 1 - phase));
        wait_link_up();
        expect_status(1'b0, 1'b0, 1'b1, 1'b0, 1'b0, $sformatf("flit without a credit in cycle A - %0d", lead));
        write_register(REG_STATUS, 32'h1 << LINK_CREDIT_ERR, 4'h1);
      end
    end
  endtask

  // registers: map, strobes, errors, ordering rules, START, plane order
  task automatic w1c_meets_event();
    localparam int FIRST = -14;
    localparam int LAST = 3;
    localparam int LEAD = 10;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic        read_bit [FIRST:LAST];
    logic        after_bit [FIRST:LAST];
    longint      handshake;
    string       table_line;

    wait_router_credits(4 * (LAST - FIRST + 1));
    for (int offset = FIRST; offset <= LAST; offset++) begin
      wait_control_edge();
      handshake = cycle + 2 * LEAD + 2;
      u_link.send_raw(4, 1'b1, 1'b0, handshake + longint'(offset) - 3);
      u_axi.transfer(1'b1, REG_STATUS, 32'h1 << LINK_RATE_ERR, 4'h1, 1'b1, REG_STATUS,
                     LEAD - 1, LEAD - 1, LEAD - 1, write_response, data, read_response);
      if (u_axi.aw_cycle != handshake || u_axi.w_cycle != handshake || u_axi.ar_cycle != handshake)
        fail($sformatf("W1C and read taken at %0d, %0d and %0d, planned for %0d",
                       u_axi.aw_cycle, u_axi.w_cycle, u_axi.ar_cycle, handshake));
      if (write_response !== OKAY || read_response !== OKAY)
        fail($sformatf("W1C write answered %b, read answered %b", write_response, read_response));
      read_bit[offset] = data[LINK_RATE_ERR];
      wait_cycles(40);
      read_register(REG_STATUS, data);
      after_bit[offset] = data[LINK_RATE_ERR];
      if (data[LINK_RATE_ERR]) write_register(REG_STATUS, 32'h1 << LINK_RATE_ERR, 4'h1);
    end

    // Check that the read and the write split the events
    // A read and a W1C write taken at one control edge share one control cycle. The read shows
    // the events that came before that cycle and the write clears exactly those, so an event of
    // the write's own cycle or later must survive. Each offset must therefore show the event in
    // exactly one of the two reads.
    table_line = "";
    for (int offset = FIRST; offset <= LAST; offset++) begin
      table_line = {table_line, $sformatf(" %0d:%0d%0d", offset, read_bit[offset], after_bit[offset])};
      if (read_bit[offset] == after_bit[offset])
        fail($sformatf("rate error flit at offset %0d: seen by the read %0d, after the W1C write %0d",
                       offset, read_bit[offset], after_bit[offset]));
    end
    note($sformatf("flit offset:read,after%s", table_line));
    if (!(read_bit[FIRST] && !after_bit[FIRST]) || !(!read_bit[LAST] && after_bit[LAST]))
      fail("the offsets do not cover the control cycle of the W1C write");
  endtask

  // Two writes with the data ahead of the addresses and held responses
  task automatic write_pair_case(input int address_delay, input int response_hold,
                                 input logic [31:0] planes, input logic [31:0] sweeps);
    u_axi.write_pair(REG_SWEEP_PLANES, planes, REG_SWEEP_COUNT, sweeps, address_delay, response_hold);
    note($sformatf("write pair: data beats at %0d and %0d, addresses at %0d and %0d, responses %0d to %0d and %0d to %0d",
                   u_axi.pair_w_cycle[0], u_axi.pair_w_cycle[1], u_axi.pair_aw_cycle[0], u_axi.pair_aw_cycle[1],
                   u_axi.pair_b_first_cycle[0], u_axi.pair_b_cycle[0], u_axi.pair_b_first_cycle[1], u_axi.pair_b_cycle[1]));
    if (u_axi.lost) begin
      fail("write pair lost");
      return;
    end
    if (u_axi.pair_response[0] !== OKAY || u_axi.pair_response[1] !== OKAY)
      fail($sformatf("write pair answered %b and %b", u_axi.pair_response[0], u_axi.pair_response[1]));
    if (address_delay > 0 && u_axi.pair_w_cycle[0] >= u_axi.pair_aw_cycle[0])
      fail("the first data beat was not taken ahead of its address");
    if (u_axi.pair_w_cycle[1] <= u_axi.pair_aw_cycle[0])
      fail("a second data beat was taken while the first one waited for its address");
    else if (u_axi.pair_w_cycle[1] <= u_axi.pair_b_cycle[0])
      fail("the second data beat was taken while the first write response waited");
    if (u_axi.pair_aw_cycle[1] <= u_axi.pair_b_cycle[0])
      fail("the second address was taken while the first write response waited");
    for (int index = 0; index < 2; index++)
      if (u_axi.pair_b_cycle[index] - u_axi.pair_b_first_cycle[index] != 2 * longint'(response_hold))
        fail($sformatf("write response %0d was not held for %0d control cycles", index, response_hold));
    expect_register(REG_SWEEP_PLANES, planes, 32'hff, "SWEEP_PLANES, first of a write pair");
    expect_register(REG_SWEEP_COUNT, sweeps, 32'hff, "SWEEP_COUNT, second of a write pair");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    watchdog_limit = 130000;
    bring_up();

    // Identity and reset values
    expect_register(REG_ID, ID_VALUE, '1, "ID");
    expect_register(REG_CTRL, 0, '1, "CTRL");
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after reset");
    expect_register(REG_SWEEP_PLANES, 16, 32'hff, "SWEEP_PLANES after reset");
    expect_register(REG_SWEEP_COUNT, 1, 32'hff, "SWEEP_COUNT after reset");
    expect_register(REG_SITES_DONE, 0, '1, "SITES_DONE after reset");
    expect_register(REG_RUN_CYCLES, 0, '1, "RUN_CYCLES after reset");
    note("ID and reset values checked");

    // Writable fields and byte strobes
    write_register(REG_SWEEP_PLANES, 32'h23, 4'hf);
    expect_register(REG_SWEEP_PLANES, 32'h23, 32'hff, "SWEEP_PLANES written");
    write_register(REG_SWEEP_PLANES, 32'hffff_ff05, 4'he);
    expect_register(REG_SWEEP_PLANES, 32'h23, 32'hff, "SWEEP_PLANES after a write without byte 0");
    write_register(REG_SWEEP_PLANES, 32'h0000_0041, 4'h0);
    expect_register(REG_SWEEP_PLANES, 32'h23, 32'hff, "SWEEP_PLANES after a write with no strobe");
    write_register(REG_SWEEP_PLANES, 32'h5, 4'h1);
    expect_register(REG_SWEEP_PLANES, 8, 32'hff, "SWEEP_PLANES after writing 5");
    write_register(REG_SWEEP_PLANES, 32'hff, 4'h1);
    expect_register(REG_SWEEP_PLANES, 32'hff, 32'hff, "SWEEP_PLANES after writing 255");
    write_register(REG_SWEEP_COUNT, 32'h7, 4'h1);
    expect_register(REG_SWEEP_COUNT, 7, 32'hff, "SWEEP_COUNT written");
    write_register(REG_SWEEP_COUNT, 32'h0000_0300, 4'he);
    expect_register(REG_SWEEP_COUNT, 7, 32'hff, "SWEEP_COUNT after a write without byte 0");
    write_register(REG_SWEEP_COUNT, 32'h0, 4'hf);
    expect_register(REG_SWEEP_COUNT, 1, 32'hff, "SWEEP_COUNT after writing 0");
    note("writable fields and byte strobes checked");

    // Write address and data in either order
    u_axi.transfer(1'b1, REG_SWEEP_COUNT, 32'h5, 4'hf, 1'b0, 8'h00, 0, 3, 0, write_response, data, read_response);
    if (write_response !== OKAY || u_axi.w_cycle <= u_axi.aw_cycle) fail("write with data after address");
    expect_register(REG_SWEEP_COUNT, 5, 32'hff, "SWEEP_COUNT, data after address");
    u_axi.transfer(1'b1, REG_SWEEP_COUNT, 32'h6, 4'hf, 1'b0, 8'h00, 3, 0, 0, write_response, data, read_response);
    if (write_response !== OKAY || u_axi.aw_cycle <= u_axi.w_cycle) fail("write with address after data");
    expect_register(REG_SWEEP_COUNT, 6, 32'hff, "SWEEP_COUNT, address after data");

    // Second write offered while the first one waits
    write_pair_case(4, 5, 32'h21, 32'h09);
    write_pair_case(0, 3, 32'h1a, 32'h04);
    note("writes held behind a waiting response checked");

    // Addresses beyond the map
    for (int address = 'h1c; address <= 'hfc; address += 4) begin
      if (address > 'h40 && address != 'hfc) continue;
      u_axi.read(8'(address), data, read_response);
      if (read_response !== SLVERR) fail($sformatf("read of 0x%02h answered %b, not SLVERR", address, read_response));
      u_axi.write(8'(address), 32'hffff_ffff, 4'hf, write_response);
      if (write_response !== SLVERR) fail($sformatf("write of 0x%02h answered %b, not SLVERR", address, write_response));
    end
    note("SLVERR beyond 0x18 checked");

    // Read-only registers ignore writes
    write_register(REG_ID, 32'h0, 4'hf);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    write_register(REG_SITES_DONE, 32'hffff_ffff, 4'hf);
    expect_register(REG_SITES_DONE, 0, '1, "SITES_DONE after a write");
    write_register(REG_RUN_CYCLES, 32'hffff_ffff, 4'hf);
    expect_register(REG_RUN_CYCLES, 0, '1, "RUN_CYCLES after a write");
    write_register(REG_STATUS, 32'hffff_ffff, 4'hf);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after writing ones to STATUS");
    write_register(REG_CTRL, 32'h0, 4'hf);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after writing 0 to CTRL");
    note("read-only registers checked");

    // Read and write of one register in one control cycle
    write_register(REG_SWEEP_PLANES, 32'h0c, 4'hf);
    u_axi.transfer(1'b1, REG_SWEEP_PLANES, 32'h0d, 4'hf, 1'b1, REG_SWEEP_PLANES, 0, 0, 0,
                   write_response, data, read_response);
    if (u_axi.aw_cycle != u_axi.ar_cycle || u_axi.w_cycle != u_axi.ar_cycle)
      fail($sformatf("read and write taken at %0d, %0d and %0d", u_axi.aw_cycle, u_axi.w_cycle, u_axi.ar_cycle));
    if (data[7:0] !== 8'h0c) fail($sformatf("read in the cycle of a write returned %h, not the old 0c", data));
    expect_register(REG_SWEEP_PLANES, 32'h0d, 32'hff, "SWEEP_PLANES after the write");
    note("read and write in one control cycle checked");

    // START at the first alignment; a second START and new settings during the run are ignored
    load_case("random");
    start_run(1, 0);
    wait_results(400, 40000);
    write_register(REG_SWEEP_PLANES, 32'h0c, 4'hf);
    write_register(REG_CTRL, 32'h1, 4'hf);
    note("START and SWEEP_PLANES written during the run");
    finish_run(1, 1'b1);
    expect_register(REG_SWEEP_PLANES, 32'h0c, 32'hff, "SWEEP_PLANES written during the run");

    // START at the other alignment
    start_run(1, 1);
    finish_run(1, 1'b1);

    // Plane order error
    write_register(REG_SWEEP_PLANES, case_planes, 4'hf);
    write_register(REG_SWEEP_COUNT, 1, 4'hf);
    write_start();
    u_vec.start_one_rhs(0, SITES_PER_PLANE + 1);
    for (int waited = 0; words_taken < SITES_PER_PLANE && waited < 4000; waited++) @(posedge core_clk);
    wait_cycles(300);
    note($sformatf("%0d words of rhs 0 taken", words_taken));
    if (words_taken != SITES_PER_PLANE || !vec_valid || vec_ready)
      fail("the first plane-1 word of rhs 0 was taken before the other RHS finished plane 0");
    expect_status(1'b1, 1'b0, 1'b0, 1'b0, 1'b1, "after a plane-1 word came early");
    pulse_resets(1'b1, 1'b0, RESET_CYCLES);
    wait_link_up();
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, "after the core reset");
    write_register(REG_STATUS, 32'h1 << VEC_ORDER_ERR, 4'h1);
    expect_status(1'b0, 1'b0, 1'b0, 1'b0, 1'b0, "after clearing VEC_ORDER_ERR");

    // W1C write meeting a hardware event
    w1c_meets_event();
    note("W1C write meeting an event checked");
  endtask

  // Test selection
  initial begin
    string tests;
    string test;
    string names [$];
    int    from;
    if (!$value$plusargs("test=%s", tests)) tests = "workload";
    void'($value$plusargs("seed=%d", seed));

    // Split a list of tests, which run one after the other
    from = 0;
    for (int index = 0; index <= tests.len(); index++)
      if (index == tests.len() || tests[index] == ",") begin
        names.push_back(tests.substr(from, index - 1));
        from = index + 1;
      end

    foreach (names[position]) begin
      test = names[position];
      note($sformatf("test %s, seed %0d, core_clk %0.3f ns, LANES %0d", test, seed, period_ns, dslash_pkg::LANES));
      watchdog_base = cycle;
      if (test == "both_resets" && position == 0) begin
        checks_on = 1'b0;
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        scramble = 1'b1;
      end else if (test == "both_resets") begin
        fail("both_resets must be the first test of a run");
      end
      if (test == "power_up" && position != 0)
        fail("power_up must be the first test of a run");
      case (test)
        "workload":    test_workload();
        "stalls":      test_stalls();
        "link_errors": test_link_errors();
        "core_reset":  test_core_reset();
        "ctrl_reset":  test_ctrl_reset();
        "both_resets": test_both_resets();
        "pointsource": test_case("pointsource");
        "extremes":    test_case("extremes");
        "two_sweeps":  test_two_sweeps();
        "long":        test_long();
        "registers":   test_registers();
        "run_end":     test_run_end();
        "core_reset_response": test_core_reset_response();
        "power_up":    test_power_up();
        "reset_events": test_reset_events();
        default:       fail($sformatf("no test named %s", test));
      endcase
      wait_cycles(20);
    end
    conclude();
  end

endmodule

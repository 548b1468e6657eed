// Dslash tile top

module dslash_tile
  import dslash_pkg::LANES;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_rst_n,
  output logic         ctrl_phase,

  // Credit link
  input  logic         lnk_valid,
  input  logic [255:0] lnk_data,
  output logic         crd_valid,
  output logic         crd_link_up,

  // Vector stream
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [127:0] vec_data,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  localparam int BCAST_BITS = 32 * LANES;

  logic                  ctrl_clk;
  logic                  core_reset_n;
  logic                  ctrl_reset_n;
  logic                  ctrl_port_live;
  logic                  ctrl_port_enable;
  logic                  ctrl_response_open;

  logic                  start_request;
  logic [7:0]            sweep_planes;
  logic [7:0]            sweep_count;
  logic [3:0]            events;
  logic [3:0]            events_held;

  logic                  busy;
  logic                  run_start;
  logic                  run_done;
  logic [7:0]            planes;
  logic [7:0]            planes_read;
  logic [31:0]           run_cycles;
  logic [23:0]           sites_done;

  logic                  link_up;
  logic                  issue_slot;
  logic                  site_available;
  logic                  rate_error;
  logic                  credit_error;
  logic                  order_error;
  logic                  result_room;
  logic                  last_transfer;

  logic [BCAST_BITS-1:0] bcast;
  logic                  site_go;
  logic                  sweep_start;
  logic [3:0]            fill_valid;
  logic [3:0]            plane_filled;
  logic [2:0]            fill_bank;
  logic [7:0]            fill_addr;
  logic [103:0]          fill_data;

  logic [BCAST_BITS-1:0] mid_bcast;
  logic                  mid_site_go;
  logic                  mid_sweep_start;
  logic [3:0]            mid_fill_valid;
  logic [3:0]            mid_plane_filled;
  logic [2:0]            mid_fill_bank;
  logic [7:0]            mid_fill_addr;
  logic [103:0]          mid_fill_data;

  logic [BCAST_BITS-1:0] left_bcast;
  logic                  left_site_go;
  logic                  left_sweep_start;
  logic [1:0]            left_fill_valid;
  logic [1:0]            left_plane_filled;
  logic [2:0]            left_fill_bank;
  logic [7:0]            left_fill_addr;
  logic [103:0]          left_fill_data;

  logic [BCAST_BITS-1:0] right_bcast;
  logic                  right_site_go;
  logic                  right_sweep_start;
  logic [1:0]            right_fill_valid;
  logic [1:0]            right_plane_filled;
  logic [2:0]            right_fill_bank;
  logic [7:0]            right_fill_addr;
  logic [103:0]          right_fill_data;

  logic [3:0]            rhs_site_ready;
  logic [3:0]            rhs_plane_read_done;
  logic [3:0]            rhs_result_valid;
  logic [103:0]          rhs_result_data [4];
  logic [1:0]            left_site_ready;
  logic [1:0]            left_plane_read_done;
  logic [1:0]            left_result_valid;
  logic [207:0]          left_result_data;
  logic [1:0]            right_site_ready;
  logic [1:0]            right_plane_read_done;
  logic [1:0]            right_result_valid;
  logic [207:0]          right_result_data;
  logic [3:0]            site_ready;
  logic [3:0]            plane_read_done;
  logic [3:0]            result_valid;
  logic [415:0]          result_data;

  // Clocks and resets
  clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ctrl_rst_n         (ctrl_rst_n),
    .scan_mode          (scan_mode),
    .ctrl_clk           (ctrl_clk),
    .ctrl_phase         (ctrl_phase),
    .core_reset_n       (core_reset_n),
    .ctrl_reset_n       (ctrl_reset_n),
    .ctrl_port_live     (ctrl_port_live),
    .ctrl_port_enable   (ctrl_port_enable),
    .ctrl_response_open (ctrl_response_open)
  );

  // Register file
  axi_regs u_axi_regs (
    .ctrl_clk      (ctrl_clk),
    .ctrl_reset_n  (ctrl_reset_n),
    .port_live     (ctrl_port_live),
    .port_enable   (ctrl_port_enable),
    .response_open (ctrl_response_open),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .start_request (start_request),
    .sweep_planes  (sweep_planes),
    .sweep_count   (sweep_count),
    .busy          (busy),
    .link_up       (link_up),
    .events        (events_held),
    .sites_done    (sites_done),
    .run_cycles    (run_cycles)
  );

  // Core events for the control domain
  // The held events are cleared by the control reset only. A core reset stops ctrl_clk, so an event
  // of the last cycles before it is sampled only after it.
  assign events = {order_error, rate_error, credit_error, run_done};

  event_hold #(
    .WIDTH (4)
  ) u_event_hold (
    .clk         (core_clk),
    .rst_n       (ctrl_reset_n),
    .ctrl_phase  (ctrl_phase),
    .event_pulse (events),
    .held        (events_held)
  );

  // Link buffer
  link_prefetch u_link_prefetch (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .lnk_valid      (lnk_valid),
    .lnk_data       (lnk_data),
    .crd_valid      (crd_valid),
    .crd_link_up    (crd_link_up),
    .site_go        (site_go),
    .issue_slot     (issue_slot),
    .site_available (site_available),
    .link_up        (link_up),
    .bcast_data     (bcast),
    .rate_error     (rate_error),
    .credit_error   (credit_error)
  );

  // Vector distribution
  vector_distribution u_vector_distribution (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .vec_valid    (vec_valid),
    .vec_ready    (vec_ready),
    .vec_data     (vec_data),
    .link_up      (link_up),
    .busy         (busy),
    .sweep_start  (sweep_start),
    .sweep_planes (planes),
    .planes_read  (planes_read),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_addr    (fill_addr),
    .fill_data    (fill_data),
    .plane_filled (plane_filled),
    .order_error  (order_error)
  );

  // Sweep sequencer
  sweep_sequencer u_sweep_sequencer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .start_request   (start_request),
    .ctrl_phase      (ctrl_phase),
    .ctrl_reset_n    (ctrl_reset_n),
    .sweep_planes    (sweep_planes),
    .sweep_count     (sweep_count),
    .issue_slot      (issue_slot),
    .site_available  (site_available),
    .result_room     (result_room),
    .site_ready      (site_ready),
    .plane_read_done (plane_read_done),
    .last_transfer   (last_transfer),
    .site_go         (site_go),
    .sweep_start     (sweep_start),
    .busy            (busy),
    .run_start       (run_start),
    .run_done        (run_done),
    .planes          (planes),
    .planes_read     (planes_read),
    .run_cycles      (run_cycles)
  );

  // Result collection
  result_collection u_result_collection (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .site_go       (site_go),
    .run_start     (run_start),
    .result_room   (result_room),
    .last_transfer (last_transfer),
    .sites_done    (sites_done),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // Middle of the hub
  feed_stage #(
    .PARTS      (4),
    .BCAST_BITS (BCAST_BITS)
  ) u_mid_stage (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .bcast_in         (bcast),
    .site_go_in       (site_go),
    .sweep_start_in   (sweep_start),
    .fill_valid_in    (fill_valid),
    .plane_filled_in  (plane_filled),
    .fill_bank_in     (fill_bank),
    .fill_addr_in     (fill_addr),
    .fill_data_in     (fill_data),
    .bcast_out        (mid_bcast),
    .site_go_out      (mid_site_go),
    .sweep_start_out  (mid_sweep_start),
    .fill_valid_out   (mid_fill_valid),
    .plane_filled_out (mid_plane_filled),
    .fill_bank_out    (mid_fill_bank),
    .fill_addr_out    (mid_fill_addr),
    .fill_data_out    (mid_fill_data)
  );

  // Left junction: u_rhs0 and u_rhs3
  feed_stage #(
    .PARTS      (2),
    .BCAST_BITS (BCAST_BITS)
  ) u_left_stage (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .bcast_in         (mid_bcast),
    .site_go_in       (mid_site_go),
    .sweep_start_in   (mid_sweep_start),
    .fill_valid_in    ({mid_fill_valid[3], mid_fill_valid[0]}),
    .plane_filled_in  ({mid_plane_filled[3], mid_plane_filled[0]}),
    .fill_bank_in     (mid_fill_bank),
    .fill_addr_in     (mid_fill_addr),
    .fill_data_in     (mid_fill_data),
    .bcast_out        (left_bcast),
    .site_go_out      (left_site_go),
    .sweep_start_out  (left_sweep_start),
    .fill_valid_out   (left_fill_valid),
    .plane_filled_out (left_plane_filled),
    .fill_bank_out    (left_fill_bank),
    .fill_addr_out    (left_fill_addr),
    .fill_data_out    (left_fill_data)
  );

  return_stage u_left_return (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .site_ready_in       ({rhs_site_ready[3], rhs_site_ready[0]}),
    .plane_read_done_in  ({rhs_plane_read_done[3], rhs_plane_read_done[0]}),
    .result_valid_in     ({rhs_result_valid[3], rhs_result_valid[0]}),
    .result_data_in      ({rhs_result_data[3], rhs_result_data[0]}),
    .site_ready_out      (left_site_ready),
    .plane_read_done_out (left_plane_read_done),
    .result_valid_out    (left_result_valid),
    .result_data_out     (left_result_data)
  );

  // Right junction: u_rhs1 and u_rhs2
  feed_stage #(
    .PARTS      (2),
    .BCAST_BITS (BCAST_BITS)
  ) u_right_stage (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .bcast_in         (mid_bcast),
    .site_go_in       (mid_site_go),
    .sweep_start_in   (mid_sweep_start),
    .fill_valid_in    (mid_fill_valid[2:1]),
    .plane_filled_in  (mid_plane_filled[2:1]),
    .fill_bank_in     (mid_fill_bank),
    .fill_addr_in     (mid_fill_addr),
    .fill_data_in     (mid_fill_data),
    .bcast_out        (right_bcast),
    .site_go_out      (right_site_go),
    .sweep_start_out  (right_sweep_start),
    .fill_valid_out   (right_fill_valid),
    .plane_filled_out (right_plane_filled),
    .fill_bank_out    (right_fill_bank),
    .fill_addr_out    (right_fill_addr),
    .fill_data_out    (right_fill_data)
  );

  return_stage u_right_return (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .site_ready_in       (rhs_site_ready[2:1]),
    .plane_read_done_in  (rhs_plane_read_done[2:1]),
    .result_valid_in     (rhs_result_valid[2:1]),
    .result_data_in      ({rhs_result_data[2], rhs_result_data[1]}),
    .site_ready_out      (right_site_ready),
    .plane_read_done_out (right_plane_read_done),
    .result_valid_out    (right_result_valid),
    .result_data_out     (right_result_data)
  );

  // Partition returns in RHS order
  assign site_ready = {left_site_ready[1], right_site_ready, left_site_ready[0]};
  assign plane_read_done = {left_plane_read_done[1], right_plane_read_done, left_plane_read_done[0]};
  assign result_valid = {left_result_valid[1], right_result_valid, left_result_valid[0]};
  assign result_data = {left_result_data[207:104], right_result_data, left_result_data[103:0]};

  // Partitions
  dslash_rhs u_rhs0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .site_go         (left_site_go),
    .site_ready      (rhs_site_ready[0]),
    .sweep_start     (left_sweep_start),
    .plane_filled    (left_plane_filled[0]),
    .plane_read_done (rhs_plane_read_done[0]),
    .bcast_data      (left_bcast),
    .fill_valid      (left_fill_valid[0]),
    .fill_bank       (left_fill_bank),
    .fill_addr       (left_fill_addr),
    .fill_data       (left_fill_data),
    .result_valid    (rhs_result_valid[0]),
    .result_data     (rhs_result_data[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  dslash_rhs u_rhs1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .site_go         (right_site_go),
    .site_ready      (rhs_site_ready[1]),
    .sweep_start     (right_sweep_start),
    .plane_filled    (right_plane_filled[0]),
    .plane_read_done (rhs_plane_read_done[1]),
    .bcast_data      (right_bcast),
    .fill_valid      (right_fill_valid[0]),
    .fill_bank       (right_fill_bank),
    .fill_addr       (right_fill_addr),
    .fill_data       (right_fill_data),
    .result_valid    (rhs_result_valid[1]),
    .result_data     (rhs_result_data[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  dslash_rhs u_rhs2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .site_go         (right_site_go),
    .site_ready      (rhs_site_ready[2]),
    .sweep_start     (right_sweep_start),
    .plane_filled    (right_plane_filled[1]),
    .plane_read_done (rhs_plane_read_done[2]),
    .bcast_data      (right_bcast),
    .fill_valid      (right_fill_valid[1]),
    .fill_bank       (right_fill_bank),
    .fill_addr       (right_fill_addr),
    .fill_data       (right_fill_data),
    .result_valid    (rhs_result_valid[2]),
    .result_data     (rhs_result_data[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  dslash_rhs u_rhs3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .site_go         (left_site_go),
    .site_ready      (rhs_site_ready[3]),
    .sweep_start     (left_sweep_start),
    .plane_filled    (left_plane_filled[1]),
    .plane_read_done (rhs_plane_read_done[3]),
    .bcast_data      (left_bcast),
    .fill_valid      (left_fill_valid[1]),
    .fill_bank       (left_fill_bank),
    .fill_addr       (left_fill_addr),
    .fill_data       (left_fill_data),
    .result_valid    (rhs_result_valid[3]),
    .result_data     (rhs_result_data[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // The flow stitches the hub's own chains
  assign scan_out[9:8] = 2'b00;

endmodule

// Window sequencer

module window_sequencer
  import dslash_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                site_go,
  input  logic                sweep_start,
  input  logic                plane_filled,
  input  logic                lookahead_valid,
  input  logic [7:0]          lookahead_exponent,
  output logic [7:0]          read_enable,
  output logic [7:0]          read_address,
  output logic [OPERANDS-1:0] read_lane,
  output logic                read_lookahead,
  output logic [7:0]          reference_exponent,
  output logic [7:0]          site_exponent,
  output logic [LANES-1:0]    lane_start,
  output logic                site_ready,
  output logic                plane_read_done
);

  localparam logic [3:0] LAST_PHASE = 4'(HOP_CYCLES - 1);
  localparam logic [3:0] LAST_HOP = 4'(LANE_HOPS - 1);
  localparam logic [3:0] LAST_LANE_PHASE = (LANES == 2) ? 4'd1 : 4'd0;
  localparam int GO_DELAY = (LANES == 2) ? 4 : 3;

  // The margin counts planes filled beyond those the next look-ahead needs. Output plane 3
  // needs planes 0 to 6, so a sweep starts at minus seven.
  localparam logic [3:0] MARGIN_START = 4'b1001;

  // Neighbor {bank, address} of an even site for a hop
  function automatic logic [10:0] neighbor(input logic [2:0] plane, input logic [7:0] site, input logic [3:0] hop);
    logic [2:0]  step;
    logic [2:0]  x;
    logic [10:0] result;

    step = hop[3] ? 3'd3 : 3'd1;
    if (hop[0]) begin
      step = 3'd0 - step;
    end
    x = {site[1:0], site[2] ^ site[5] ^ plane[0]};
    x = x + step;
    case (hop[2:1])
      2'd0: result = {plane, site[7:2], x[2:1]};
      2'd1: result = {plane, site[7:5], site[4:2] + step, site[1:0]};
      2'd2: result = {plane, site[7:5] + step, site[4:0]};
      default: result = {plane + step, site};
    endcase
    return result;
  endfunction

  logic                reading;
  logic [3:0]          phase;
  logic [3:0]          hop;
  logic                slot_active;
  logic                lane_read;
  logic                lane_last;
  logic [3:0]          lane_hop;
  logic [OPERANDS-1:0] lane_select;
  logic [2:0]          current_plane;
  logic [7:0]          current_site;
  logic [2:0]          next_plane;
  logic [7:0]          next_site;
  logic [3:0]          fill_margin;
  logic                lookahead_read;
  logic [4:0]          lookahead_issued;
  logic [4:0]          lookahead_received;
  logic [7:0]          lookahead_max;
  logic                lookahead_done;
  logic [2:0]          read_plane;
  logic [7:0]          read_site;
  logic [3:0]          read_hop;
  logic [10:0]         target;
  logic [GO_DELAY-1:0] go_delay;

  // Decode the lane read slots
  assign slot_active = site_go | reading;
  assign lane_read = slot_active && (phase <= LAST_LANE_PHASE);
  assign lane_last = lane_read && (hop == LAST_HOP) && (phase == LAST_LANE_PHASE);

  if (LANES == 2) begin : g_two_lanes
    assign lane_hop = {phase[0], hop[2:0]};
    assign lane_select = {phase[0], ~phase[0]};
  end else begin : g_shared_slot
    assign lane_hop = hop;
    assign lane_select = '1;
  end

  // Issue a look-ahead read in any slot free of lane reads once its planes are filled
  assign lookahead_read = !lane_read && !lookahead_issued[4] && ((next_site != 8'd0) || !fill_margin[3]) && !sweep_start;

  // Form the read address. The first lane read of a site takes the coordinates before they move.
  assign read_plane = (lane_read && !site_go) ? current_plane : next_plane;
  assign read_site = (lane_read && !site_go) ? current_site : next_site;
  assign read_hop = lane_read ? lane_hop : lookahead_issued[3:0];
  assign target = neighbor(read_plane, read_site, read_hop);

  // Address stage
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_enable <= 8'b0;
      read_lane <= '0;
      read_lookahead <= 1'b0;
    end else begin
      read_enable <= (lane_read || lookahead_read) ? (8'b1 << target[10:8]) : 8'b0;
      read_lane <= lane_read ? lane_select : '0;
      read_lookahead <= lookahead_read;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= target[7:0];
  end

  // Step through the hops of a site
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reading <= 1'b0;
      phase <= 4'd0;
      hop <= 4'd0;
    end else if (slot_active) begin
      if (phase == LAST_PHASE) begin
        phase <= 4'd0;
        if (hop == LAST_HOP) begin
          hop <= 4'd0;
          reading <= 1'b0;
        end else begin
          hop <= hop + 4'd1;
          reading <= 1'b1;
        end
      end else begin
        phase <= phase + 4'd1;
        reading <= 1'b1;
      end
    end
  end

  // Take the next site at site_go
  always_ff @(posedge core_clk) begin
    if (site_go) begin
      current_plane <= next_plane;
      current_site <= next_site;
      reference_exponent <= lookahead_max;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || sweep_start) begin
      next_plane <= 3'd3;
      next_site <= 8'd0;
    end else if (site_go) begin
      next_site <= next_site + 8'd1;
      if (next_site == 8'd255) begin
        next_plane <= next_plane + 3'd1;
      end
    end
  end

  // Count planes filled against the planes the look-ahead needs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_margin <= MARGIN_START;
    end else if (sweep_start) begin
      fill_margin <= MARGIN_START + {3'b0, plane_filled};
    end else begin
      fill_margin <= fill_margin + {3'b0, plane_filled} - {3'b0, site_go && (next_site == 8'd255)};
    end
  end

  // Gather the largest neighbor exponent of the next site
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || sweep_start || site_go) begin
      lookahead_issued <= 5'd0;
      lookahead_received <= 5'd0;
      lookahead_max <= 8'd0;
    end else begin
      if (lookahead_read) begin
        lookahead_issued <= lookahead_issued + 5'd1;
      end
      if (lookahead_valid) begin
        lookahead_received <= lookahead_received + 5'd1;
        if (lookahead_exponent > lookahead_max) begin
          lookahead_max <= lookahead_exponent;
        end
      end
    end
  end

  assign lookahead_done = (lookahead_received == 5'd16) || ((lookahead_received == 5'd15) && lookahead_valid);

  // Hold the checks until a reset has been seen
  // The checks read registers that start at random in a gate-level run, before reset has acted. The
  // flag has an initial value for simulation, and synthesis drops it with the checks.
  logic reset_seen = 1'b0;

  // Check that a site starts only with its reference known
  always @(posedge core_clk) begin
    if (reset_seen && core_rst_n && site_go) begin
      assert (lookahead_received == 5'd16);
    end
    reset_seen <= reset_seen || !core_rst_n;
  end

  // Registered handshakes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      site_ready <= 1'b0;
      plane_read_done <= 1'b0;
    end else begin
      site_ready <= lookahead_done && !site_go && !sweep_start;
      plane_read_done <= lane_last && (read_site == 8'd255);
    end
  end

  // Keep the reference for renorm until the next site has made its reads
  always_ff @(posedge core_clk) begin
    if (lane_last) begin
      site_exponent <= reference_exponent;
    end
  end

  // Start each lane as its first operand arrives
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      go_delay <= '0;
    end else begin
      go_delay <= {go_delay[GO_DELAY-2:0], site_go};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_start
    assign lane_start[lane] = go_delay[(LANES == 2) ? (2 + lane) : 2];
  end

endmodule

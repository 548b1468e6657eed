// Vector distribution

module vector_distribution (
  input  logic         clk,
  input  logic         rst_n,

  // Vector stream
  input  logic         vec_valid,
  output logic         vec_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] vec_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Run state
  input  logic         link_up,
  input  logic         busy,
  input  logic         sweep_start,
  input  logic [7:0]   sweep_planes,
  input  logic [7:0]   planes_read,

  // Partition fill
  output logic [3:0]   fill_valid,
  output logic [2:0]   fill_bank,
  output logic [7:0]   fill_addr,
  output logic [103:0] fill_data,
  output logic [3:0]   plane_filled,

  output logic         order_error
);

  logic            ready;
  logic            word_taken;
  logic            word_stored;
  logic [1:0]      word_rhs;
  logic            fill_open;
  logic [7:0]      plane;
  logic [3:0]      completed;
  logic [3:0]      completed_next;
  logic [3:0][7:0] site;
  logic [3:0][7:0] site_next;
  logic            plane_allowed;
  logic [3:0]      rhs_allowed;
  logic            order_stuck;

  assign word_rhs = vec_data[105:104];

  // Take and drop every word while the link is down
  assign vec_ready = (ready || !link_up) && rst_n;
  assign word_taken = vec_valid && vec_ready;
  assign word_stored = word_taken && link_up;

  // Fill permission
  // Plane p overwrites plane p - 8, so it waits for the reads of output plane p - 5.
  assign plane_allowed = fill_open && busy && ({1'b0, plane} < {1'b0, planes_read} + 9'd8);
  assign rhs_allowed = {4{plane_allowed}} & ~completed;

  // Ready for the word on the port
  // Ready is decided from the held word's own tag, so it rises one cycle after the word is
  // presented and drops for a cycle after each transfer.
  always_ff @(posedge clk)
    if (!rst_n)
      ready <= 1'b0;
    else if (!link_up || word_taken || sweep_start)
      ready <= 1'b0;
    else
      ready <= vec_valid && rhs_allowed[word_rhs] && !order_stuck;

  // Plane order check
  always_ff @(posedge clk)
    if (!rst_n) begin
      order_stuck <= 1'b0;
      order_error <= 1'b0;
    end else begin
      order_error <= 1'b0;
      if (vec_valid && link_up && completed[word_rhs] && !order_stuck) begin
        order_stuck <= 1'b1;
        order_error <= 1'b1;
      end
    end

  // Fill counters
  // Each RHS's counter has its own incrementer, and the word's tag selects only which counter takes
  // its sum, so the tag from the port passes one decode, not a multiplexer and an adder.
  always_comb
    for (int rhs = 0; rhs < 4; rhs++) begin
      site_next[rhs] = site[rhs] + 1'b1;
      completed_next[rhs] = (word_rhs == 2'(rhs)) ? (site[rhs] == 8'd255) : completed[rhs];
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      fill_open <= 1'b0;
      plane <= '0;
      completed <= '0;
      site <= '0;
    end else if (sweep_start) begin
      fill_open <= 1'b1;
      plane <= '0;
      completed <= '0;
      site <= '0;
    end else if (word_stored) begin
      for (int rhs = 0; rhs < 4; rhs++)
        if (word_rhs == 2'(rhs))
          site[rhs] <= site_next[rhs];
      if (&completed_next) begin
        completed <= '0;
        plane <= plane + 1'b1;
        if (plane + 1'b1 == sweep_planes)
          fill_open <= 1'b0;
      end else begin
        completed <= completed_next;
      end
    end

  // Write the partition's filling bank
  always_ff @(posedge clk)
    if (!rst_n)
      fill_valid <= '0;
    else
      fill_valid <= {4{word_stored}} & (4'b0001 << word_rhs);

  always_ff @(posedge clk)
    if (word_stored) begin
      fill_bank <= plane[2:0];
      fill_addr <= site[word_rhs];
      fill_data <= vec_data[103:0];
    end

  // Mark a plane filled one cycle after its last write
  always_ff @(posedge clk)
    if (!rst_n)
      plane_filled <= '0;
    else
      plane_filled <= fill_valid & {4{fill_addr == 8'd255}};

endmodule

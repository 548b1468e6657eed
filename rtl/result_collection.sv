// Result collection

module result_collection (
  input  logic         clk,
  input  logic         rst_n,

  // Partitions
  input  logic [3:0]   result_valid,
  input  logic [415:0] result_data,

  // Sweep sequencer
  input  logic         site_go,
  input  logic         run_start,
  output logic         result_room,
  output logic         last_transfer,
  output logic [23:0]  sites_done,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data
);

  // A site's results arrive within two site times of its site_go, so one site is in flight
  // when the next is issued. Two entries hold it and the new one.
  localparam int DEPTH = 2;
  localparam logic [1:0] DEPTH_COUNT = 2'(DEPTH);

  logic [103:0] head [4];
  logic [3:0]   empty;
  logic [3:0]   pop;
  logic [1:0]   reserved [4];
  logic [3:0]   reserved_full;
  logic [3:0]   reserved_zero;
  logic [1:0]   next_rhs;
  logic         out_valid;
  logic [1:0]   out_rhs;
  logic [103:0] out_word;
  logic         transfer;
  logic         load;

  // Per-partition FIFOs
  for (genvar rhs = 0; rhs < 4; rhs++) begin : g_fifo
    sync_fifo #(
      .WIDTH (104),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (result_valid[rhs]),
      .push_data (result_data[104*rhs +: 104]),
      .pop       (pop[rhs]),
      .head      (head[rhs]),
      .empty     (empty[rhs])
    );

    // Reserve an entry at site_go, release it when the word leaves the FIFO
    always_ff @(posedge clk)
      if (!rst_n)
        reserved[rhs] <= '0;
      else
        reserved[rhs] <= reserved[rhs] + {1'b0, site_go} - {1'b0, pop[rhs]};

    assign reserved_full[rhs] = (reserved[rhs] == DEPTH_COUNT);
    assign reserved_zero[rhs] = (reserved[rhs] == 2'd0);
  end

  always_ff @(posedge clk)
    if (!rst_n)
      result_room <= 1'b0;
    else
      result_room <= !(|reserved_full);

  // Merge in RHS order
  assign res_valid = out_valid && rst_n;
  assign transfer = res_valid && res_ready;
  assign load = (!out_valid || res_ready) && !empty[next_rhs];
  assign pop = {4{load}} & (4'b0001 << next_rhs);

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid <= 1'b0;
      next_rhs <= '0;
    end else if (load) begin
      out_valid <= 1'b1;
      next_rhs <= next_rhs + 1'b1;
    end else if (transfer) begin
      out_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (load) begin
      out_rhs <= next_rhs;
      out_word <= head[next_rhs];
    end

  assign res_data = {22'd0, out_rhs, out_word};

  // The last word of a run leaves with nothing reserved behind it
  // A site_go reserves its entries only at the next edge, so in its own cycle a transfer can find
  // every count at 0 while the site just issued is still to come. That cycle is excluded.
  assign last_transfer = transfer && (&reserved_zero) && !site_go;

  // Results of RHS 0 sent since START
  // The count's increment is formed from the count alone and kept as a net of its own, so that
  // res_ready, which arrives late from the port, only selects between the count and its increment.
  // Merged into the increment, it ran through the carry to every bit.
  (* keep *) logic [23:0] sites_done_next;
  assign sites_done_next = sites_done + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n || run_start)
      sites_done <= '0;
    else if (transfer && (out_rhs == 2'd0))
      sites_done <= sites_done_next;

endmodule

// Miss arbiter
module tbu_miss_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,

  // Column nodes
  input  logic [3:0]      column_valid,
  input  logic [3:0]      column_more,
  input  logic [3:0][52:0] column_data,
  output logic [3:0]      column_pop,

  // Invalidation acknowledgments
  input  logic            ack_valid,
  input  logic [7:0]      ack_tag,
  output logic            ack_pop,

  // Walker
  output logic            walk_req_valid,
  input  logic            walk_req_ready,
  output logic [63:0]     walk_req_data
);

  logic [3:0]       offer_valid;
  logic [3:0]       offer_more;
  logic [3:0][52:0] offer;
  logic [3:0]       column_grant;
  logic [3:0]       column_granted;
  logic             ack_grant;
  logic [3:0]       column_eligible;
  logic             ack_eligible;
  logic [3:0]       column_choice;
  logic [1:0]       last_column;
  logic [1:0]       queued;
  logic             queue_space;
  logic             room;
  logic             push;
  logic [52:0]      granted_walk;
  logic [63:0]      push_data;

  // Register the column offers as they arrive
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= '0;
      offer_more <= '0;
    end else begin
      offer_valid <= column_valid;
      offer_more <= column_more;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_offer
    tbu_hold_register #(
      .WIDTH (53)
    ) u_offer (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (column_valid[c]),
      .d           (column_data[c]),
      .q           (offer[c])
    );
  end

  // A column pops in the cycle of its grant, and the registered offer shows
  // the pop two cycles later. A column granted last cycle is not eligible,
  // and one granted the cycle before only if it held a second request.
  // column_more is also high in reset, so it counts only with column_valid.
  assign column_eligible = offer_valid & ~column_grant & (~column_granted | offer_more);
  assign ack_eligible = ack_valid & ~ack_grant;

  // Reserve a queue place for the grant in flight
  assign push = ack_grant | (|column_grant);
  assign room = push ? (queued < 2'd2) : queue_space;

  // Rotate priority over the columns, starting after the last one granted
  always_comb begin
    column_choice = '0;
    for (int k = 1; k <= 4; k++) begin
      logic [1:0] index;
      index = last_column + 2'(k);
      if (column_choice == '0 && column_eligible[index]) begin
        column_choice[index] = 1'b1;
      end
    end
  end

  // Acknowledgments go ahead of walks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_grant <= '0;
      column_granted <= '0;
      ack_grant <= 1'b0;
      last_column <= '0;
    end else begin
      ack_grant <= room & ack_eligible;
      column_grant <= (room & ~ack_eligible) ? column_choice : 4'd0;
      column_granted <= column_grant;
      if (room && !ack_eligible && column_choice != '0) begin
        for (int c = 0; c < 4; c++) begin
          if (column_choice[c]) begin
            last_column <= 2'(c);
          end
        end
      end
    end
  end

  // Take the granted request from the registered offer
  always_comb begin
    granted_walk = '0;
    for (int c = 0; c < 4; c++) begin
      if (column_grant[c]) begin
        granted_walk = granted_walk | offer[c];
      end
    end
  end

  assign push_data = ack_grant ? {1'b1, 55'd0, ack_tag} : {11'd0, granted_walk};
  assign column_pop = column_grant;
  assign ack_pop = ack_grant;

  // Output queue, so walk_req_ready reaches only local registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      queued <= queued + 2'(push) - 2'(walk_req_valid & walk_req_ready);
    end
  end

  tbu_fifo #(
    .WIDTH (64),
    .DEPTH (3)
  ) u_request_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (push),
    .in_ready    (queue_space),
    .in_data     (push_data),
    .out_valid   (walk_req_valid),
    .out_ready   (walk_req_ready),
    .out_data    (walk_req_data)
  );

endmodule

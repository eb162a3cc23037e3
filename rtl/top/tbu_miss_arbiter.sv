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

  logic [3:0]  column_grant;
  logic        ack_grant;
  logic [3:0]  column_eligible;
  logic        ack_eligible;
  logic [3:0]  column_choice;
  logic [1:0]  last_column;
  logic [1:0]  queued;
  logic        queue_space;
  logic        room;
  logic        push;
  logic [52:0] granted_walk;
  logic [63:0] push_data;

  // A grant is registered and its data taken one cycle later, so a source
  // granted last cycle is eligible again only if it holds a second request.
  assign column_eligible = (column_grant & column_more) | (~column_grant & column_valid);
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
      ack_grant <= 1'b0;
      last_column <= '0;
    end else begin
      ack_grant <= room & ack_eligible;
      column_grant <= (room & ~ack_eligible) ? column_choice : 4'd0;
      if (room && !ack_eligible && column_choice != '0) begin
        for (int c = 0; c < 4; c++) begin
          if (column_choice[c]) begin
            last_column <= 2'(c);
          end
        end
      end
    end
  end

  // Take the granted request
  always_comb begin
    granted_walk = '0;
    for (int c = 0; c < 4; c++) begin
      if (column_grant[c]) begin
        granted_walk = granted_walk | column_data[c];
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

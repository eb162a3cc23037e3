// Fill and invalidation distribution
module tbu_fill_distribution (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,

  // Walker fills and invalidations
  input  logic            walk_fill_valid,
  output logic            walk_fill_ready,
  // Bits 125:91 are zero in every kind
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]    walk_fill_data,
  // verilator lint_on UNUSEDSIGNAL

  // Table writes and BIST starts
  input  logic            table_request,
  input  logic [71:0]     table_write,
  output logic            table_accept,
  input  logic            bist_request,
  output logic            bist_accept,

  // Column nodes
  input  logic [7:0]      message_space,
  output logic [7:0]      message_push,
  output logic [93:0]     message,
  input  logic [7:0]      invalidate_pulse,

  // Acknowledgments to the miss arbiter
  output logic            ack_valid,
  output logic [7:0]      ack_tag,
  input  logic            ack_pop
);

  localparam logic [2:0] OpFill = 3'd0;
  localparam logic [2:0] OpInvalidate = 3'd1;
  localparam logic [2:0] OpTableWrite = 3'd2;
  localparam logic [2:0] OpBistStart = 3'd3;

  logic        fill_valid;
  logic [92:0] fill_head;
  logic        fill_pop;
  logic [1:0]  fill_kind;
  logic        fill_is_fill;
  logic        fill_is_invalidate;
  logic        fill_is_reserved;
  logic        fill_can_send;

  logic        message_valid;
  logic        message_broadcast;
  logic [2:0]  message_port;
  logic        accept;
  logic        load;
  logic        take_bist;
  logic        take_table;
  logic        take_fill;
  logic [93:0] message_next;

  logic        tag_space;
  logic        tag_valid;
  logic [7:0][2:0] done_count;
  logic [7:0]  done_seen;

  // Input queue, so walk_fill_ready comes from a register
  tbu_fifo #(
    .WIDTH (93),
    .DEPTH (2)
  ) u_fill_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (walk_fill_valid),
    .in_ready    (walk_fill_ready),
    .in_data     ({walk_fill_data[127:126], walk_fill_data[90:0]}),
    .out_valid   (fill_valid),
    .out_ready   (fill_pop),
    .out_data    (fill_head)
  );

  assign fill_kind = fill_head[92:91];
  assign fill_is_fill = fill_kind == 2'd0;
  assign fill_is_invalidate = fill_kind == 2'd1;
  assign fill_is_reserved = fill_kind[1];
  assign fill_can_send = fill_valid & (fill_is_fill | (fill_is_invalidate & tag_space));

  // Hand the held message to the addressed column queues
  assign accept = message_valid & (message_broadcast ? (&message_space) : message_space[message_port]);
  assign load = ~message_valid | accept;

  always_comb begin
    message_push = '0;
    if (accept) begin
      if (message_broadcast) begin
        message_push = 8'hff;
      end else begin
        message_push[message_port] = 1'b1;
      end
    end
  end

  // Merge ring operations ahead of walker messages into one ordered stream
  assign take_bist = load & bist_request;
  assign take_table = load & ~bist_request & table_request;
  assign take_fill = load & ~bist_request & ~table_request & fill_can_send;
  assign bist_accept = take_bist;
  assign table_accept = take_table;

  // Drop reserved kinds at once
  assign fill_pop = take_fill | (fill_valid & fill_is_reserved);

  always_comb begin
    if (take_bist) begin
      message_next = {OpBistStart, 91'd0};
    end else if (take_table) begin
      message_next = {OpTableWrite, 19'd0, table_write};
    end else if (fill_is_invalidate) begin
      message_next = {OpInvalidate, 41'd0, fill_head[49:8], 6'd0, fill_head[1:0]};
    end else begin
      message_next = {OpFill, fill_head[90:3], 3'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
      message_broadcast <= 1'b0;
      message_port <= '0;
    end else if (load) begin
      message_valid <= take_bist | take_table | take_fill;
      message_broadcast <= ~take_fill | fill_is_invalidate;
      message_port <= fill_head[2:0];
    end
  end

  tbu_hold_register #(
    .WIDTH (94)
  ) u_message (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (take_bist | take_table | take_fill),
    .d           (message_next),
    .q           (message)
  );

  // Tags of the invalidations sent and not yet acknowledged
  tbu_fifo #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_tag_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (take_fill & fill_is_invalidate),
    .in_ready    (tag_space),
    .in_data     (fill_head[57:50]),
    .out_valid   (tag_valid),
    .out_ready   (ack_pop),
    .out_data    (ack_tag)
  );

  // Count invalidate_done pulses per partition; the oldest tag is
  // acknowledged once every partition has pulsed for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        done_count[p] <= done_count[p] + 3'(invalidate_pulse[p]) - 3'(ack_pop);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      done_seen[p] = done_count[p] != 3'd0;
    end
  end

  assign ack_valid = tag_valid & (&done_seen);

endmodule

// Column node
module tbu_column #(
  parameter int COLUMN = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_enable,
  output logic            port_rst_n,

  // Partitions, 0 at the bottom (port 2c) and 1 at the top (port 2c+1)
  input  logic [1:0]      miss_valid,
  output logic [1:0]      miss_ready,
  input  logic [1:0][49:0] miss_data,
  input  logic [1:0]      fault_valid,
  output logic [1:0]      fault_ready,
  input  logic [1:0][72:0] fault_data,
  output logic [1:0]      dn_valid,
  input  logic [1:0]      dn_ready,
  output logic [1:0][95:0] dn_data,
  input  logic [1:0]      update_done,
  input  logic [1:0]      invalidate_done,
  input  logic [1:0]      bist_done,
  input  logic [1:0][4:0] bist_fail,

  // Walk requests to the miss arbiter
  output logic            walk_valid,
  output logic            walk_more,
  output logic [52:0]     walk_data,
  input  logic            walk_pop,

  // Fault records to the fault log
  output logic [1:0]      record_valid,
  output logic [1:0][79:0] record_data,
  input  logic [1:0]      record_pop,

  // Messages from the fill distribution
  input  logic [1:0]      message_push,
  input  logic [93:0]     message,
  output logic [1:0]      message_space,

  // Completions to the hub
  output logic [1:0]      update_pulse,
  output logic [1:0]      invalidate_pulse,
  output logic [1:0]      bist_start_pulse,
  output logic [1:0]      bist_done_pulse,
  output logic [1:0][4:0] bist_fail_held
);

  logic [1:0]       miss_head_valid;
  logic [1:0][49:0] miss_head;
  logic [1:0]       miss_pop;
  logic [1:0]       miss_push;
  logic             select_top;
  logic             selected_valid;
  logic             selected_push;
  logic             other_waiting;
  logic [2:0]       walk_port;
  logic [49:0]      selected_miss;

  logic [1:0]       fault_in_valid;
  logic [1:0][72:0] fault_in_data;
  logic [1:0]       queue_push;
  logic [1:0]       queue_space;
  logic [1:0]       queue_valid;
  logic [1:0][68:0] queue_head;
  logic [1:0]       queue_pop;
  logic [1:0][7:0]  pending_lost;
  logic [1:0][8:0]  pending_sum;
  logic [1:0][7:0]  pending_kept;
  logic [1:0][4:0]  arriving_lost;
  logic [1:0]       offered_queue;
  logic [1:0][7:0]  offered_lost;
  logic [1:0][7:0]  remaining_lost;
  logic [1:0][3:0]  partition_lost;
  logic [1:0]       queue_drop;

  logic [1:0][93:0] dn_head;
  logic [1:0]       bist_start_taken;

  // Hold both partitions and this node in reset one cycle behind the synchronizer
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
  end

  // Walk requests: a two-entry skid per partition, so miss_ready comes from a register
  for (genvar p = 0; p < 2; p++) begin : g_miss
    tbu_fifo #(
      .WIDTH (50),
      .DEPTH (2)
    ) u_miss_fifo (
      .clk         (clk),
      .rst_n       (port_rst_n),
      .scan_enable (scan_enable),
      .in_valid    (miss_valid[p]),
      .in_ready    (miss_ready[p]),
      .in_data     (miss_data[p]),
      .out_valid   (miss_head_valid[p]),
      .out_ready   (miss_pop[p]),
      .out_data    (miss_head[p])
    );
  end

  // Pick the partition from a register. The hub takes the request from its
  // registered copy of this offer, so the choice holds while a request is
  // offered and moves only after a pop or while nothing is offered.
  assign miss_push = miss_valid & miss_ready;
  assign selected_valid = select_top ? miss_head_valid[1] : miss_head_valid[0];
  assign selected_push = select_top ? miss_push[1] : miss_push[0];
  assign other_waiting = select_top ? (miss_head_valid[0] | miss_push[0]) : (miss_head_valid[1] | miss_push[1]);
  assign miss_pop[0] = walk_pop & ~select_top;
  assign miss_pop[1] = walk_pop & select_top;

  // Alternate after a pop when the other partition waits
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      select_top <= 1'b0;
    end else if (walk_pop || !(selected_valid || selected_push)) begin
      select_top <= select_top ^ other_waiting;
    end
  end

  // Add the port number to the walk request. A full skid, seen as
  // miss_ready low, also means a second request behind the first.
  assign walk_port = select_top ? 3'(2 * COLUMN + 1) : 3'(2 * COLUMN);
  assign walk_valid = selected_valid;
  assign walk_more = (&miss_head_valid) | ~miss_ready[0] | ~miss_ready[1];
  assign selected_miss = select_top ? miss_head[1] : miss_head[0];
  assign walk_data = {selected_miss[49:42], walk_port, selected_miss[41:0]};

  // Fault records: never held back, so each takes an input register first
  assign fault_ready = {2{port_rst_n}};

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      fault_in_valid <= '0;
    end else begin
      fault_in_valid <= fault_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_fault
    tbu_hold_register #(
      .WIDTH (73)
    ) u_fault_in (
      .clk         (clk),
      .scan_enable (scan_enable),
      .enable      (fault_valid[p]),
      .d           (fault_data[p]),
      .q           (fault_in_data[p])
    );

    // Queue records with a fault code, drop them when the queue is full
    assign queue_push[p] = fault_in_valid[p] & (fault_in_data[p][68:65] != 4'd0);

    tbu_fifo #(
      .WIDTH (69),
      .DEPTH (2)
    ) u_fault_queue (
      .clk         (clk),
      .rst_n       (port_rst_n),
      .scan_enable (scan_enable),
      .in_valid    (queue_push[p]),
      .in_ready    (queue_space[p]),
      .in_data     (fault_in_data[p][68:0]),
      .out_valid   (queue_valid[p]),
      .out_ready   (queue_pop[p]),
      .out_data    (queue_head[p])
    );

    // Count the partition's losses and this node's drops until a record leaves
    assign partition_lost[p] = fault_in_valid[p] ? fault_in_data[p][72:69] : 4'd0;
    assign queue_drop[p] = queue_push[p] & ~queue_space[p];
    assign arriving_lost[p] = 5'(partition_lost[p]) + 5'(queue_drop[p]);
    assign pending_sum[p] = {1'b0, pending_lost[p]} + 9'(arriving_lost[p]);
    assign pending_kept[p] = pending_sum[p][8] ? 8'hff : pending_sum[p][7:0];

    // Mirror the offer as the hub registers it. The hub logs its copy,
    // which is one cycle old, so a pop removes the record and the count of
    // that copy and keeps whatever arrived since.
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        offered_queue[p] <= 1'b0;
        offered_lost[p] <= '0;
      end else begin
        offered_queue[p] <= queue_valid[p];
        offered_lost[p] <= pending_lost[p];
      end
    end

    // At most one cycle of losses lies between the copy and the pop, so the
    // remainder stays far below saturation.
    assign remaining_lost[p] = pending_lost[p] - offered_lost[p] + 8'(arriving_lost[p]);

    // record_pop comes from a hub register across the die, so it only
    // selects between two counts that are ready early in the cycle.
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        pending_lost[p] <= '0;
      end else if (record_pop[p]) begin
        pending_lost[p] <= remaining_lost[p];
      end else begin
        pending_lost[p] <= pending_kept[p];
      end
    end

    // Offer the oldest record, or a count-only record when the queue is empty
    assign queue_pop[p] = record_pop[p] & offered_queue[p];
    assign record_valid[p] = queue_valid[p] | (pending_lost[p] != 8'd0);
    assign record_data[p] = {pending_lost[p], 3'(2 * COLUMN + p), queue_valid[p] ? queue_head[p] : 69'd0};
  end

  // Messages: a two-entry queue per partition, so dn_valid and dn_data come from registers
  for (genvar p = 0; p < 2; p++) begin : g_message
    tbu_fifo #(
      .WIDTH (94),
      .DEPTH (2)
    ) u_message_fifo (
      .clk         (clk),
      .rst_n       (port_rst_n),
      .scan_enable (scan_enable),
      .in_valid    (message_push[p]),
      .in_ready    (message_space[p]),
      .in_data     (message),
      .out_valid   (dn_valid[p]),
      .out_ready   (dn_ready[p]),
      .out_data    (dn_head[p])
    );

    assign dn_data[p] = {dn_head[p][93:91], 2'b00, dn_head[p][90:0]};
    assign bist_start_taken[p] = dn_valid[p] & dn_ready[p] & (dn_head[p][93:91] == 3'd3);
  end

  // Register completions on their way to the hub
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      update_pulse <= '0;
      invalidate_pulse <= '0;
      bist_start_pulse <= '0;
      bist_done_pulse <= '0;
      bist_fail_held <= '0;
    end else begin
      update_pulse <= update_done;
      invalidate_pulse <= invalidate_done;
      bist_done_pulse <= bist_done;
      bist_fail_held <= bist_fail;
      bist_start_pulse <= bist_start_taken;
    end
  end

endmodule

// Register ring node
module tbu_ring_node
  import tbu_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_enable,

  // Ring
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [95:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [95:0] ring_out_data,

  // Crossing to the clk domain
  output logic        request,
  output logic [3:0]  command_operation,
  output logic [7:0]  command_address,
  output logic [63:0] command_data,
  input  logic        acknowledge,
  input  logic        busy,
  input  logic        closed,
  input  logic        result_busy,
  input  logic [63:0] result_data
);

  localparam logic [2:0] StatusDone = 3'd0;
  localparam logic [2:0] StatusBusy = 3'd1;
  localparam logic [2:0] StatusError = 3'd2;
  localparam logic [31:0] Identity = 32'h4B54_4255;

  logic        head_valid;
  logic [95:0] head;
  logic        head_pop;
  logic [3:0]  head_hop;
  logic        head_is_response;
  logic [3:0]  head_command;
  logic [15:0] head_address;
  logic        head_local;
  logic        is_read;
  logic        is_write;
  logic        identity_read;
  logic        status_read;
  logic        clk_command;
  logic [3:0]  operation;

  logic        acknowledge_sync;
  logic        busy_sync;
  logic        closed_sync;
  logic        releasing;
  logic        crossing_idle;
  logic        pending;
  logic        result_ready;
  logic        abandon;
  logic        finish;
  logic        stall;
  logic        issue;
  logic        answer;
  logic        pass;
  logic        out_free;
  logic        out_load;
  logic [2:0]  answer_status;
  logic [63:0] answer_data;
  logic [95:0] out_next;
  logic [3:0]  held_command;
  logic [15:0] held_address;

  // Input queue, so ring_in_ready comes from a register
  tbu_fifo #(
    .WIDTH (96),
    .DEPTH (2)
  ) u_input_queue (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .scan_enable (scan_enable),
    .in_valid    (ring_in_valid),
    .in_ready    (ring_in_ready),
    .in_data     (ring_in_data),
    .out_valid   (head_valid),
    .out_ready   (head_pop),
    .out_data    (head)
  );

  assign head_hop = head[95:92];
  assign head_is_response = head[91];
  assign head_command = head[87:84];
  assign head_address = head[79:64];
  assign head_local = ~head_is_response & (head_hop == 4'd0);
  assign is_read = head_command == 4'd1;
  assign is_write = head_command == 4'd2;

  // Decode the register map
  always_comb begin
    identity_read = 1'b0;
    status_read = 1'b0;
    clk_command = 1'b0;
    operation = OpTableWrite;
    case (head_address)
      16'h0000: identity_read = is_read;
      16'h0001: status_read = is_read;
      16'h0200: begin
        operation = OpFaultHeadLow;
        clk_command = is_read;
      end
      16'h0201: begin
        operation = OpFaultHeadHigh;
        clk_command = is_read;
      end
      16'h0202: begin
        operation = OpFaultPop;
        clk_command = is_write;
      end
      16'h0203: begin
        operation = is_write ? OpOverflowClear : OpOverflowRead;
        clk_command = is_read | is_write;
      end
      16'h0204: begin
        operation = OpFaultCount;
        clk_command = is_read;
      end
      16'h0300: begin
        operation = OpBistStart;
        clk_command = is_write;
      end
      16'h0301: begin
        operation = OpBistResult;
        clk_command = is_read;
      end
      default: begin
        clk_command = (head_address[15:8] == 8'h01) & is_write;
      end
    endcase
  end

  // Synchronize the clk side levels. Busy and closed reset to 1, so that
  // after a ring reset no command is sent before the clk side reports idle.
  tbu_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  tbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (busy),
    .q     (busy_sync)
  );

  tbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_closed_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (closed),
    .q     (closed_sync)
  );

  assign crossing_idle = ~request & ~releasing & ~acknowledge_sync & ~busy_sync & ~closed_sync;
  assign pending = request | busy_sync;

  // Own responses go ahead of everything else
  assign out_free = ~ring_out_valid | ring_out_ready;
  assign result_ready = request & acknowledge_sync;
  assign abandon = request & ~acknowledge_sync & closed_sync;
  assign finish = out_free & (result_ready | abandon);

  // Hold a clk command for the few cycles in which the previous handshake
  // returns to zero, rather than answering it busy
  assign stall = releasing & ~closed_sync;
  assign issue = head_valid & head_local & clk_command & crossing_idle;
  assign answer = head_valid & head_local & ~(clk_command & (crossing_idle | stall)) & out_free & ~finish;
  assign pass = head_valid & ~head_local & out_free & ~finish;
  assign head_pop = issue | answer | pass;
  assign out_load = finish | answer | pass;

  // Answer the registers of this domain, errors and busy commands at once
  always_comb begin
    answer_status = StatusError;
    answer_data = '0;
    if (identity_read) begin
      answer_status = StatusDone;
      answer_data = {32'd0, Identity};
    end else if (status_read) begin
      answer_status = StatusDone;
      answer_data = {62'd0, pending, closed_sync};
    end else if (clk_command) begin
      answer_status = StatusBusy;
    end
  end

  always_comb begin
    if (finish) begin
      out_next = {4'd0, 1'b1, (abandon | result_busy) ? StatusBusy : StatusDone, held_command, 4'd0, held_address, abandon ? 64'd0 : result_data};
    end else if (answer) begin
      out_next = {head_hop, 1'b1, answer_status, head_command, 4'd0, head_address, answer_data};
    end else if (head_is_response) begin
      out_next = head;
    end else begin
      out_next = {head_hop - 4'd1, head[91:0]};
    end
  end

  tbu_hold_register #(
    .WIDTH (96)
  ) u_out (
    .clk         (ring_clk),
    .scan_enable (scan_enable),
    .enable      (out_load),
    .d           (out_next),
    .q           (ring_out_data)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else if (out_load) begin
      ring_out_valid <= 1'b1;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

  // Hold the command for the clk side; these registers change only while
  // the clk side is idle, so they need no reset
  tbu_hold_register #(
    .WIDTH (88)
  ) u_command (
    .clk         (ring_clk),
    .scan_enable (scan_enable),
    .enable      (issue),
    .d           ({operation, head_command, head_address, head[63:0]}),
    .q           ({command_operation, held_command, held_address, command_data})
  );

  assign command_address = held_address[7:0];

  // Handshake: request until acknowledged or abandoned, then release until
  // the clk side is idle again
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (issue) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
        releasing <= 1'b1;
      end else if (releasing && !acknowledge_sync && !busy_sync && !closed_sync) begin
        releasing <= 1'b0;
      end
    end
  end

endmodule

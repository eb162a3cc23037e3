// Ring command bridge, clk side
module tbu_command_bridge
  import tbu_ring_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // Ring side of the crossing
  input  logic        request,
  input  logic [3:0]  command_operation,
  input  logic [7:0]  command_address,
  input  logic [63:0] command_data,
  output logic        acknowledge,
  output logic        busy,
  output logic        closed,
  output logic        result_busy,
  output logic [63:0] result_data,

  // Update sequencer
  output logic        table_start,
  output logic [71:0] table_write,
  input  logic        sequencer_busy,
  input  logic        sequencer_done,

  // Fault log
  output logic        fault_pop,
  output logic        overflow_clear,
  input  logic [63:0] head_low,
  input  logic [63:0] head_high,
  input  logic [15:0] overflow,
  input  logic [3:0]  count,

  // BIST control
  output logic        bist_start,
  input  logic        bist_start_done,
  input  logic        bist_running,
  input  logic [63:0] bist_result
);

  logic        request_sync;
  logic        capture;
  logic        launch;
  logic        waiting;
  logic        refuse;
  logic        immediate;
  logic        complete;
  logic        complete_busy;
  logic [63:0] read_data;
  logic [3:0]  operation;
  logic [7:0]  address;
  logic [63:0] data;

  // Reset to 1, so that a request still high after a reset of this side
  // is not mistaken for a new one
  tbu_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Take the held command on a synchronized request
  assign capture = ~closed & ~busy & request_sync;

  tbu_hold_register #(
    .WIDTH (76)
  ) u_command (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (capture),
    .d           ({command_operation, command_address, command_data}),
    .q           ({operation, address, data})
  );

  // Refuse a table write while BIST runs, and a BIST start while either runs
  assign refuse = ((operation == OpTableWrite) & bist_running) | ((operation == OpBistStart) & (bist_running | sequencer_busy));
  assign immediate = refuse | ((operation != OpTableWrite) & (operation != OpBistStart));

  assign table_start = launch & (operation == OpTableWrite) & ~refuse;
  assign bist_start = launch & (operation == OpBistStart) & ~refuse;
  assign fault_pop = launch & (operation == OpFaultPop);
  assign overflow_clear = launch & (operation == OpOverflowClear);
  assign table_write = {address, data};

  // Read the addressed register
  always_comb begin
    case (operation)
      OpFaultHeadLow: read_data = head_low;
      OpFaultHeadHigh: read_data = head_high;
      OpOverflowRead: read_data = {48'd0, overflow};
      OpFaultCount: read_data = {60'd0, count};
      OpBistResult: read_data = bist_result;
      default: read_data = '0;
    endcase
  end

  assign complete = (launch & immediate) | (waiting & ((operation == OpTableWrite) ? sequencer_done : bist_start_done));
  assign complete_busy = launch & refuse;

  tbu_hold_register #(
    .WIDTH (65)
  ) u_result (
    .clk         (clk),
    .scan_enable (scan_enable),
    .enable      (complete),
    .d           ({complete_busy, complete_busy ? 64'd0 : read_data}),
    .q           ({result_busy, result_data})
  );

  // Handshake: closed after reset until the request is seen low, busy from
  // capture until the request is seen low again. A result found with the
  // request already low belongs to a ring that was reset, and is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= 1'b1;
      busy <= 1'b0;
      acknowledge <= 1'b0;
      launch <= 1'b0;
      waiting <= 1'b0;
    end else begin
      launch <= capture;
      if (closed && !request_sync) begin
        closed <= 1'b0;
      end
      if (capture) begin
        busy <= 1'b1;
      end
      if (launch && !immediate) begin
        waiting <= 1'b1;
      end
      if (complete) begin
        waiting <= 1'b0;
        if (request_sync) begin
          acknowledge <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end
      if (acknowledge && !request_sync) begin
        acknowledge <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

endmodule

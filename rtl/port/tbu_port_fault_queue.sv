// Fault record queue
module tbu_port_fault_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        push,
  input  logic [68:0] push_entry,
  output logic        fault_valid,
  output logic [72:0] fault_data,
  input  logic        fault_ready
);

  logic [1:0]       valid;
  logic [1:0]       unused_valid_next;
  logic [1:0][72:0] records;
  logic             room;
  logic             count_only;
  logic             enqueue;
  logic [72:0]      record;
  logic [3:0]       lost;
  logic             unused_records;

  // Carry the drops since the last record on the next one
  // With drops counted and nothing queued, a record with fault code 0 takes
  // the count alone.
  assign room = ~valid[1];
  assign count_only = ~push & (lost != 4'd0) & ~valid[0];
  assign enqueue = (push & room) | count_only;
  assign record = {lost, push ? push_entry : 69'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost <= 4'd0;
    end else if (push && !room) begin
      lost <= (lost == 4'd15) ? lost : lost + 4'd1;
    end else if (enqueue) begin
      lost <= 4'd0;
    end
  end

  tbu_port_queue #(
    .WIDTH (73),
    .DEPTH (2)
  ) u_records (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push        (enqueue),
    .push_data   (record),
    .pop         (fault_valid & fault_ready),
    .flush       (1'b0),
    .valid       (valid),
    .valid_next  (unused_valid_next),
    .data        (records)
  );

  assign fault_valid = valid[0];
  assign fault_data = records[0];
  assign unused_records = ^{records[1], unused_valid_next};

endmodule

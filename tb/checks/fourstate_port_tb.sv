// Four-state run of the partition after reset
`timescale 1ns/1ps

module fourstate_port_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 160;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [71:0]  req_data = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b1;
  logic [55:0]  rsp_data;
  logic         miss_valid;
  logic         miss_ready = 1'b1;
  logic [49:0]  miss_data;
  logic         fault_valid;
  logic         fault_ready = 1'b1;
  logic [72:0]  fault_data;
  logic         dn_valid = 1'b0;
  logic         dn_ready;
  logic [95:0]  dn_data = '0;
  logic         update_done;
  logic         invalidate_done;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic [3:0]   scan_out;

  always #0.4715 clk = ~clk;

  tbu_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_data       (miss_data),
    .fault_valid     (fault_valid),
    .fault_ready     (fault_ready),
    .fault_data      (fault_data),
    .dn_valid        (dn_valid),
    .dn_ready        (dn_ready),
    .dn_data         (dn_data),
    .update_done     (update_done),
    .invalidate_done (invalidate_done),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_in         (4'b0000),
    .scan_out        (scan_out),
    .scan_enable     (1'b0),
    .test_mode       (1'b0)
  );

  // Control outputs, judged after the second edge of reset
  wire [12:0] control = {req_ready, rsp_valid, miss_valid, fault_valid, dn_ready, update_done, invalidate_done,
                         bist_done, bist_fail};
  localparam string NAMES = "req_ready rsp_valid miss_valid fault_valid dn_ready update_done invalidate_done bist_done bist_fail[4:0]";

  int cycle = 0;
  int unknown = 0;
  int responses = 0;
  int misses = 0;
  int records = 0;
  int updates = 0;
  int invalidations = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= 2 && ^control === 1'bx) begin
      unknown++;
      if (unknown <= 10) $display("fourstate: cycle %0d: unknown control output %b (%s)", cycle, control, NAMES);
    end
    if (rsp_valid === 1'b1) responses++;
    if (miss_valid === 1'b1) misses++;
    if (fault_valid === 1'b1) records++;
    if (update_done === 1'b1) updates++;
    if (invalidate_done === 1'b1) invalidations++;
  end

  // Send one dn message and wait for its transfer
  task automatic send_message(logic [95:0] message);
    dn_data <= message;
    dn_valid <= 1'b1;
    do @(posedge clk); while (dn_ready !== 1'b1);
    dn_valid <= 1'b0;
  endtask

  // Send one request and wait for its transfer
  task automatic send_request(logic [47:0] va, logic [5:0] ctx, logic [7:0] id);
    req_data <= {6'd0, 1'b0, 1'b1, 2'd0, id, ctx, va};
    req_valid <= 1'b1;
    do @(posedge clk); while (req_ready !== 1'b1);
    req_valid <= 1'b0;
  endtask

  initial begin
    $display("fourstate: partition reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Requests to a disabled context answer with the context fault
    $display("fourstate: requests, a table write and an invalidation");
    for (int i = 0; i < 4; i++) send_request(48'h1234_5678_9000 + 48'(i) * 48'h1000, 6'd1, 8'(i));

    // Enable context 2 on VM 0 and miss in the empty TLB
    send_message({3'd2, 21'd0, 2'd3, 6'd2, 64'h40});
    send_request(48'h0000_0042_0000, 6'd2, 8'd9);

    // Invalidate everything
    send_message({3'd1, 92'd0, 1'b0});
    repeat (RUN_CYCLES) @(posedge clk);

    $display("fourstate: %0d cycles, %0d responses, %0d walk requests, %0d fault records, %0d update and %0d invalidate pulses",
             cycle, responses, misses, records, updates, invalidations);
    if (unknown == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

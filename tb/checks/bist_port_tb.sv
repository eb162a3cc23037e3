// BIST of the partition's five macros
`timescale 1ns/1ps

module bist_port_tb;

  localparam int LIMIT_CYCLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_ready;
  logic         rsp_valid;
  logic [55:0]  rsp_data;
  logic         miss_valid;
  logic [49:0]  miss_data;
  logic         fault_valid;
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
    .req_valid       (1'b0),
    .req_ready       (req_ready),
    .req_data        (72'd0),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (1'b1),
    .rsp_data        (rsp_data),
    .miss_valid      (miss_valid),
    .miss_ready      (1'b1),
    .miss_data       (miss_data),
    .fault_valid     (fault_valid),
    .fault_ready     (1'b1),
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

  int cycle = 0;
  int done_cycle = -1;
  logic [4:0] fail_seen;

  always @(posedge clk) cycle++;

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Start BIST with dn operation 3
    $display("bist: start at cycle %0d", cycle);
    dn_data <= {3'd3, 93'd0};
    dn_valid <= 1'b1;
    do @(posedge clk); while (dn_ready !== 1'b1);
    dn_valid <= 1'b0;

    // Wait for the done pulse
    while (done_cycle < 0 && cycle < LIMIT_CYCLES) begin
      @(negedge clk);
      if (bist_done === 1'b1) begin
        done_cycle = cycle;
        fail_seen = bist_fail;
      end
      if (cycle % 1000 == 0) $display("bist: cycle %0d, running", cycle);
    end
    if (done_cycle < 0) begin
      $display("BIST FAIL no bist_done within %0d cycles", LIMIT_CYCLES);
    end else begin
      $display("bist: done at cycle %0d", done_cycle);
      @(negedge clk);
      $display("BIST RESULT fail %b, held %b", fail_seen, bist_fail);
    end
    $finish;
  end

endmodule

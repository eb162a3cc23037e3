// BIST of all 40 macros from the register ring
`timescale 1ns/1ps

module bist_top_tb;

  localparam int LIMIT_RING_CYCLES = 20000;
  localparam logic [15:0] BIST_START = 16'h0300;
  localparam logic [15:0] BIST_RESULT = 16'h0301;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] WRITE = 4'd2;
  localparam logic [2:0] DONE = 3'd0;
  localparam logic [2:0] BUSY = 3'd1;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic [7:0]       req_ready;
  logic [7:0]       rsp_valid;
  logic [7:0][55:0] rsp_data;
  logic             walk_req_valid;
  logic [63:0]      walk_req_data;
  logic             walk_fill_ready;
  logic             ring_in_valid = 1'b0;
  logic             ring_in_ready;
  logic [95:0]      ring_in_data = '0;
  logic             ring_out_valid;
  logic [95:0]      ring_out_data;
  logic [35:0]      scan_out;

  always #0.4715 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  khamsin_tbu dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .p0_req_valid (1'b0),
    .p0_req_ready (req_ready[0]),
    .p0_req_data  (72'd0),
    .p0_rsp_valid (rsp_valid[0]),
    .p0_rsp_ready (1'b1),
    .p0_rsp_data  (rsp_data[0]),
    .p1_req_valid (1'b0),
    .p1_req_ready (req_ready[1]),
    .p1_req_data  (72'd0),
    .p1_rsp_valid (rsp_valid[1]),
    .p1_rsp_ready (1'b1),
    .p1_rsp_data  (rsp_data[1]),
    .p2_req_valid (1'b0),
    .p2_req_ready (req_ready[2]),
    .p2_req_data  (72'd0),
    .p2_rsp_valid (rsp_valid[2]),
    .p2_rsp_ready (1'b1),
    .p2_rsp_data  (rsp_data[2]),
    .p3_req_valid (1'b0),
    .p3_req_ready (req_ready[3]),
    .p3_req_data  (72'd0),
    .p3_rsp_valid (rsp_valid[3]),
    .p3_rsp_ready (1'b1),
    .p3_rsp_data  (rsp_data[3]),
    .p4_req_valid (1'b0),
    .p4_req_ready (req_ready[4]),
    .p4_req_data  (72'd0),
    .p4_rsp_valid (rsp_valid[4]),
    .p4_rsp_ready (1'b1),
    .p4_rsp_data  (rsp_data[4]),
    .p5_req_valid (1'b0),
    .p5_req_ready (req_ready[5]),
    .p5_req_data  (72'd0),
    .p5_rsp_valid (rsp_valid[5]),
    .p5_rsp_ready (1'b1),
    .p5_rsp_data  (rsp_data[5]),
    .p6_req_valid (1'b0),
    .p6_req_ready (req_ready[6]),
    .p6_req_data  (72'd0),
    .p6_rsp_valid (rsp_valid[6]),
    .p6_rsp_ready (1'b1),
    .p6_rsp_data  (rsp_data[6]),
    .p7_req_valid (1'b0),
    .p7_req_ready (req_ready[7]),
    .p7_req_data  (72'd0),
    .p7_rsp_valid (rsp_valid[7]),
    .p7_rsp_ready (1'b1),
    .p7_rsp_data  (rsp_data[7]),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (1'b1),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (1'b0),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (128'd0),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (1'b1),
    .ring_out_data   (ring_out_data),
    .scan_in         (36'd0),
    .scan_out        (scan_out),
    .scan_enable     (1'b0),
    .test_mode       (1'b0)
  );

  int ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle++;

  // Send one command to this node and wait for its response
  task automatic ring_command(logic [3:0] cmd, logic [15:0] addr, logic [63:0] data, output logic [2:0] status,
                              output logic [63:0] rdata);
    int waited;
    ring_in_data <= {4'd0, 1'b0, 3'd0, cmd, 4'd0, addr, data};
    ring_in_valid <= 1'b1;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    ring_in_valid <= 1'b0;
    status = 3'bxxx;
    rdata = 'x;
    waited = 0;
    while (status === 3'bxxx && waited < 200) begin
      @(posedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1 && ring_out_data[91] === 1'b1 && ring_out_data[79:64] === addr) begin
        status = ring_out_data[90:88];
        rdata = ring_out_data[63:0];
      end
    end
  endtask

  logic [2:0]  status;
  logic [63:0] result;
  int tries;

  initial begin
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (40) @(posedge clk);

    // Start BIST, retrying while the clk side is busy
    tries = 0;
    do begin
      ring_command(WRITE, BIST_START, 64'd1, status, result);
      tries++;
    end while (status === BUSY && tries < 100);
    $display("bist: BIST_START answered status %0d after %0d tries, ring cycle %0d", status, tries, ring_cycle);
    if (status !== DONE) begin
      $display("BIST FAIL BIST_START answered status %b", status);
      $finish;
    end

    // Poll BIST_RESULT until done
    result = '0;
    while (result[63] !== 1'b1 && ring_cycle < LIMIT_RING_CYCLES) begin
      repeat (50) @(posedge ring_clk);
      ring_command(READ, BIST_RESULT, 64'd0, status, result);
      if (status !== DONE && status !== BUSY) begin
        $display("BIST FAIL BIST_RESULT answered status %b", status);
        $finish;
      end
      if (status !== DONE) result = '0;
      $display("bist: ring cycle %0d, BIST_RESULT %h", ring_cycle, result);
    end
    if (result[63] !== 1'b1) begin
      $display("BIST FAIL not done within %0d ring cycles", LIMIT_RING_CYCLES);
    end else begin
      $display("BIST RESULT fail %b, running %b", result[39:0], result[62]);
    end
    $finish;
  end

endmodule

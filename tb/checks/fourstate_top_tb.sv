// Four-state run of the top after reset
`timescale 1ns/1ps

module fourstate_top_tb;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic [7:0]       req_valid = '0;
  logic [7:0]       req_ready;
  logic [7:0][71:0] req_data = '0;
  logic [7:0]       rsp_valid;
  logic [7:0]       rsp_ready = '1;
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
    .p0_req_valid (req_valid[0]),
    .p0_req_ready (req_ready[0]),
    .p0_req_data  (req_data[0]),
    .p0_rsp_valid (rsp_valid[0]),
    .p0_rsp_ready (rsp_ready[0]),
    .p0_rsp_data  (rsp_data[0]),
    .p1_req_valid (req_valid[1]),
    .p1_req_ready (req_ready[1]),
    .p1_req_data  (req_data[1]),
    .p1_rsp_valid (rsp_valid[1]),
    .p1_rsp_ready (rsp_ready[1]),
    .p1_rsp_data  (rsp_data[1]),
    .p2_req_valid (req_valid[2]),
    .p2_req_ready (req_ready[2]),
    .p2_req_data  (req_data[2]),
    .p2_rsp_valid (rsp_valid[2]),
    .p2_rsp_ready (rsp_ready[2]),
    .p2_rsp_data  (rsp_data[2]),
    .p3_req_valid (req_valid[3]),
    .p3_req_ready (req_ready[3]),
    .p3_req_data  (req_data[3]),
    .p3_rsp_valid (rsp_valid[3]),
    .p3_rsp_ready (rsp_ready[3]),
    .p3_rsp_data  (rsp_data[3]),
    .p4_req_valid (req_valid[4]),
    .p4_req_ready (req_ready[4]),
    .p4_req_data  (req_data[4]),
    .p4_rsp_valid (rsp_valid[4]),
    .p4_rsp_ready (rsp_ready[4]),
    .p4_rsp_data  (rsp_data[4]),
    .p5_req_valid (req_valid[5]),
    .p5_req_ready (req_ready[5]),
    .p5_req_data  (req_data[5]),
    .p5_rsp_valid (rsp_valid[5]),
    .p5_rsp_ready (rsp_ready[5]),
    .p5_rsp_data  (rsp_data[5]),
    .p6_req_valid (req_valid[6]),
    .p6_req_ready (req_ready[6]),
    .p6_req_data  (req_data[6]),
    .p6_rsp_valid (rsp_valid[6]),
    .p6_rsp_ready (rsp_ready[6]),
    .p6_rsp_data  (rsp_data[6]),
    .p7_req_valid (req_valid[7]),
    .p7_req_ready (req_ready[7]),
    .p7_req_data  (req_data[7]),
    .p7_rsp_valid (rsp_valid[7]),
    .p7_rsp_ready (rsp_ready[7]),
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

  // Control outputs, judged from the twelfth clk edge of reset on, after three
  // ring_clk edges, when both domains have taken their reset
  wire [19:0] control = {req_ready, rsp_valid, walk_req_valid, walk_fill_ready, ring_in_ready, ring_out_valid};
  localparam string NAMES = "p7..p0_req_ready p7..p0_rsp_valid walk_req_valid walk_fill_ready ring_in_ready ring_out_valid";

  int cycle = 0;
  int unknown = 0;
  int responses = 0;
  int walks = 0;
  int ring_answers = 0;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= 12 && ^control === 1'bx) begin
      unknown++;
      if (unknown <= 10) $display("fourstate: cycle %0d: unknown control output %b (%s)", cycle, control, NAMES);
    end
    for (int p = 0; p < 8; p++) if (rsp_valid[p] === 1'b1) responses++;
    if (walk_req_valid === 1'b1) walks++;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) ring_answers++;
  end

  initial begin
    $display("fourstate: top reset for %0d cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (20) @(posedge clk);

    // Requests to a disabled context on every port answer with the context fault
    $display("fourstate: requests on every port and a ring read of ID");
    for (int p = 0; p < 8; p++) begin
      req_data[p] <= {6'd0, 1'b0, 1'b1, 2'd0, 8'(p), 6'd1, 48'h1234_5678_9000};
    end
    req_valid <= '1;
    repeat (40) begin
      @(posedge clk);
      req_valid <= req_valid & ~req_ready;
    end
    req_valid <= '0;

    // Read ID from the ring node
    @(posedge ring_clk);
    ring_in_data <= {4'd0, 1'b0, 3'd0, 4'd1, 4'd0, 16'h0000, 64'd0};
    ring_in_valid <= 1'b1;
    do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    ring_in_valid <= 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);

    $display("fourstate: %0d cycles, %0d responses, %0d walker request cycles, %0d ring packets out",
             cycle, responses, walks, ring_answers);
    if (unknown == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

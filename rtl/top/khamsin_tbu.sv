// khamsin-tbu top level
module khamsin_tbu (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  // DMA port 0
  input  logic         p0_req_valid,
  output logic         p0_req_ready,
  input  logic [71:0]  p0_req_data,
  output logic         p0_rsp_valid,
  input  logic         p0_rsp_ready,
  output logic [55:0]  p0_rsp_data,

  // DMA port 1
  input  logic         p1_req_valid,
  output logic         p1_req_ready,
  input  logic [71:0]  p1_req_data,
  output logic         p1_rsp_valid,
  input  logic         p1_rsp_ready,
  output logic [55:0]  p1_rsp_data,

  // DMA port 2
  input  logic         p2_req_valid,
  output logic         p2_req_ready,
  input  logic [71:0]  p2_req_data,
  output logic         p2_rsp_valid,
  input  logic         p2_rsp_ready,
  output logic [55:0]  p2_rsp_data,

  // DMA port 3
  input  logic         p3_req_valid,
  output logic         p3_req_ready,
  input  logic [71:0]  p3_req_data,
  output logic         p3_rsp_valid,
  input  logic         p3_rsp_ready,
  output logic [55:0]  p3_rsp_data,

  // DMA port 4
  input  logic         p4_req_valid,
  output logic         p4_req_ready,
  input  logic [71:0]  p4_req_data,
  output logic         p4_rsp_valid,
  input  logic         p4_rsp_ready,
  output logic [55:0]  p4_rsp_data,

  // DMA port 5
  input  logic         p5_req_valid,
  output logic         p5_req_ready,
  input  logic [71:0]  p5_req_data,
  output logic         p5_rsp_valid,
  input  logic         p5_rsp_ready,
  output logic [55:0]  p5_rsp_data,

  // DMA port 6
  input  logic         p6_req_valid,
  output logic         p6_req_ready,
  input  logic [71:0]  p6_req_data,
  output logic         p6_rsp_valid,
  input  logic         p6_rsp_ready,
  output logic [55:0]  p6_rsp_data,

  // DMA port 7
  input  logic         p7_req_valid,
  output logic         p7_req_ready,
  input  logic [71:0]  p7_req_data,
  output logic         p7_rsp_valid,
  input  logic         p7_rsp_ready,
  output logic [55:0]  p7_rsp_data,

  // Walker
  output logic         walk_req_valid,
  input  logic         walk_req_ready,
  output logic [63:0]  walk_req_data,
  input  logic         walk_fill_valid,
  output logic         walk_fill_ready,
  input  logic [127:0] walk_fill_data,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [95:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [95:0]  ring_out_data,

  // Test; chains 32 to 35 of the top are stitched in the layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]  scan_out,
  input  logic         scan_enable,
  input  logic         test_mode
);

  logic                 clk_reset_n;
  logic                 ring_reset_n;
  logic                 hub_reset_n;
  logic [3:0]           port_reset_n;
  logic                 walk_request_valid;
  logic                 walk_fill_space;
  logic                 ring_in_space;
  logic                 ring_out_pending;
  logic [7:0]           partition_req_ready;
  logic [7:0]           partition_rsp_valid;

  logic [7:0]           miss_valid;
  logic [7:0]           miss_ready;
  logic [7:0][49:0]     miss_data;
  logic [7:0]           fault_valid;
  logic [7:0]           fault_ready;
  logic [7:0][72:0]     fault_data;
  logic [7:0]           dn_valid;
  logic [7:0]           dn_ready;
  logic [7:0][95:0]     dn_data;
  logic [7:0]           update_done;
  logic [7:0]           invalidate_done;
  logic [7:0]           bist_done;
  logic [7:0][4:0]      bist_fail;
  logic [7:0][3:0]      port_scan_out;

  logic [3:0]           walk_valid;
  logic [3:0]           walk_more;
  logic [3:0][52:0]     walk_data;
  logic [3:0]           walk_pop;
  logic [7:0]           record_valid;
  logic [7:0][79:0]     record_data;
  logic [7:0]           record_pop;
  logic [7:0]           message_push;
  logic [93:0]          message;
  logic [7:0]           message_space;
  logic [7:0]           update_pulse;
  logic [7:0]           invalidate_pulse;
  logic [7:0]           bist_start_pulse;
  logic [7:0]           bist_done_pulse;
  logic [7:0][4:0]      bist_fail_held;

  logic                 ack_valid;
  logic [7:0]           ack_tag;
  logic                 ack_pop;
  logic                 table_request;
  logic                 table_accept;
  logic [71:0]          table_write;
  logic                 table_start;
  logic                 sequencer_busy;
  logic                 sequencer_done;
  logic                 bist_request;
  logic                 bist_accept;
  logic                 bist_start;
  logic                 bist_start_done;
  logic                 bist_running;
  logic [63:0]          bist_result;
  logic                 fault_pop;
  logic                 overflow_clear;
  logic [63:0]          head_low;
  logic [63:0]          head_high;
  logic [15:0]          overflow;
  logic [3:0]           fault_count;

  logic                 ring_request;
  logic [3:0]           command_operation;
  logic [7:0]           command_address;
  logic [63:0]          command_data;
  logic                 clk_acknowledge;
  logic                 clk_busy;
  logic                 clk_closed;
  logic                 result_busy;
  logic [63:0]          result_data;

  // Synchronize the resets
  tbu_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (clk_reset_n)
  );

  tbu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (ring_reset_n)
  );

  // Reset the hub one register stage behind the synchronizer, like the partitions
  always_ff @(posedge clk) begin
    hub_reset_n <= clk_reset_n;
  end

  // Close the DMA, walker and ring handshakes as soon as their reset is
  // asserted, because the synchronous resets act one to three clock edges later
  assign walk_req_valid = walk_request_valid & clk_reset_n;
  assign walk_fill_ready = walk_fill_space & clk_reset_n;
  assign ring_in_ready = ring_in_space & ring_reset_n;
  assign ring_out_valid = ring_out_pending & ring_reset_n;

  assign p0_req_ready = partition_req_ready[0] & clk_reset_n;
  assign p1_req_ready = partition_req_ready[1] & clk_reset_n;
  assign p2_req_ready = partition_req_ready[2] & clk_reset_n;
  assign p3_req_ready = partition_req_ready[3] & clk_reset_n;
  assign p4_req_ready = partition_req_ready[4] & clk_reset_n;
  assign p5_req_ready = partition_req_ready[5] & clk_reset_n;
  assign p6_req_ready = partition_req_ready[6] & clk_reset_n;
  assign p7_req_ready = partition_req_ready[7] & clk_reset_n;

  assign p0_rsp_valid = partition_rsp_valid[0] & clk_reset_n;
  assign p1_rsp_valid = partition_rsp_valid[1] & clk_reset_n;
  assign p2_rsp_valid = partition_rsp_valid[2] & clk_reset_n;
  assign p3_rsp_valid = partition_rsp_valid[3] & clk_reset_n;
  assign p4_rsp_valid = partition_rsp_valid[4] & clk_reset_n;
  assign p5_rsp_valid = partition_rsp_valid[5] & clk_reset_n;
  assign p6_rsp_valid = partition_rsp_valid[6] & clk_reset_n;
  assign p7_rsp_valid = partition_rsp_valid[7] & clk_reset_n;

  // Partition 0
  tbu_port u_port0 (
    .clk             (clk),
    .rst_n           (port_reset_n[0]),
    .req_valid       (p0_req_valid),
    .req_ready       (partition_req_ready[0]),
    .req_data        (p0_req_data),
    .rsp_valid       (partition_rsp_valid[0]),
    .rsp_ready       (p0_rsp_ready),
    .rsp_data        (p0_rsp_data),
    .miss_valid      (miss_valid[0]),
    .miss_ready      (miss_ready[0]),
    .miss_data       (miss_data[0]),
    .fault_valid     (fault_valid[0]),
    .fault_ready     (fault_ready[0]),
    .fault_data      (fault_data[0]),
    .dn_valid        (dn_valid[0]),
    .dn_ready        (dn_ready[0]),
    .dn_data         (dn_data[0]),
    .update_done     (update_done[0]),
    .invalidate_done (invalidate_done[0]),
    .bist_done       (bist_done[0]),
    .bist_fail       (bist_fail[0]),
    .scan_in         (scan_in[3:0]),
    .scan_out        (port_scan_out[0]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 1
  tbu_port u_port1 (
    .clk             (clk),
    .rst_n           (port_reset_n[0]),
    .req_valid       (p1_req_valid),
    .req_ready       (partition_req_ready[1]),
    .req_data        (p1_req_data),
    .rsp_valid       (partition_rsp_valid[1]),
    .rsp_ready       (p1_rsp_ready),
    .rsp_data        (p1_rsp_data),
    .miss_valid      (miss_valid[1]),
    .miss_ready      (miss_ready[1]),
    .miss_data       (miss_data[1]),
    .fault_valid     (fault_valid[1]),
    .fault_ready     (fault_ready[1]),
    .fault_data      (fault_data[1]),
    .dn_valid        (dn_valid[1]),
    .dn_ready        (dn_ready[1]),
    .dn_data         (dn_data[1]),
    .update_done     (update_done[1]),
    .invalidate_done (invalidate_done[1]),
    .bist_done       (bist_done[1]),
    .bist_fail       (bist_fail[1]),
    .scan_in         (scan_in[7:4]),
    .scan_out        (port_scan_out[1]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 2
  tbu_port u_port2 (
    .clk             (clk),
    .rst_n           (port_reset_n[1]),
    .req_valid       (p2_req_valid),
    .req_ready       (partition_req_ready[2]),
    .req_data        (p2_req_data),
    .rsp_valid       (partition_rsp_valid[2]),
    .rsp_ready       (p2_rsp_ready),
    .rsp_data        (p2_rsp_data),
    .miss_valid      (miss_valid[2]),
    .miss_ready      (miss_ready[2]),
    .miss_data       (miss_data[2]),
    .fault_valid     (fault_valid[2]),
    .fault_ready     (fault_ready[2]),
    .fault_data      (fault_data[2]),
    .dn_valid        (dn_valid[2]),
    .dn_ready        (dn_ready[2]),
    .dn_data         (dn_data[2]),
    .update_done     (update_done[2]),
    .invalidate_done (invalidate_done[2]),
    .bist_done       (bist_done[2]),
    .bist_fail       (bist_fail[2]),
    .scan_in         (scan_in[11:8]),
    .scan_out        (port_scan_out[2]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 3
  tbu_port u_port3 (
    .clk             (clk),
    .rst_n           (port_reset_n[1]),
    .req_valid       (p3_req_valid),
    .req_ready       (partition_req_ready[3]),
    .req_data        (p3_req_data),
    .rsp_valid       (partition_rsp_valid[3]),
    .rsp_ready       (p3_rsp_ready),
    .rsp_data        (p3_rsp_data),
    .miss_valid      (miss_valid[3]),
    .miss_ready      (miss_ready[3]),
    .miss_data       (miss_data[3]),
    .fault_valid     (fault_valid[3]),
    .fault_ready     (fault_ready[3]),
    .fault_data      (fault_data[3]),
    .dn_valid        (dn_valid[3]),
    .dn_ready        (dn_ready[3]),
    .dn_data         (dn_data[3]),
    .update_done     (update_done[3]),
    .invalidate_done (invalidate_done[3]),
    .bist_done       (bist_done[3]),
    .bist_fail       (bist_fail[3]),
    .scan_in         (scan_in[15:12]),
    .scan_out        (port_scan_out[3]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 4
  tbu_port u_port4 (
    .clk             (clk),
    .rst_n           (port_reset_n[2]),
    .req_valid       (p4_req_valid),
    .req_ready       (partition_req_ready[4]),
    .req_data        (p4_req_data),
    .rsp_valid       (partition_rsp_valid[4]),
    .rsp_ready       (p4_rsp_ready),
    .rsp_data        (p4_rsp_data),
    .miss_valid      (miss_valid[4]),
    .miss_ready      (miss_ready[4]),
    .miss_data       (miss_data[4]),
    .fault_valid     (fault_valid[4]),
    .fault_ready     (fault_ready[4]),
    .fault_data      (fault_data[4]),
    .dn_valid        (dn_valid[4]),
    .dn_ready        (dn_ready[4]),
    .dn_data         (dn_data[4]),
    .update_done     (update_done[4]),
    .invalidate_done (invalidate_done[4]),
    .bist_done       (bist_done[4]),
    .bist_fail       (bist_fail[4]),
    .scan_in         (scan_in[19:16]),
    .scan_out        (port_scan_out[4]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 5
  tbu_port u_port5 (
    .clk             (clk),
    .rst_n           (port_reset_n[2]),
    .req_valid       (p5_req_valid),
    .req_ready       (partition_req_ready[5]),
    .req_data        (p5_req_data),
    .rsp_valid       (partition_rsp_valid[5]),
    .rsp_ready       (p5_rsp_ready),
    .rsp_data        (p5_rsp_data),
    .miss_valid      (miss_valid[5]),
    .miss_ready      (miss_ready[5]),
    .miss_data       (miss_data[5]),
    .fault_valid     (fault_valid[5]),
    .fault_ready     (fault_ready[5]),
    .fault_data      (fault_data[5]),
    .dn_valid        (dn_valid[5]),
    .dn_ready        (dn_ready[5]),
    .dn_data         (dn_data[5]),
    .update_done     (update_done[5]),
    .invalidate_done (invalidate_done[5]),
    .bist_done       (bist_done[5]),
    .bist_fail       (bist_fail[5]),
    .scan_in         (scan_in[23:20]),
    .scan_out        (port_scan_out[5]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 6
  tbu_port u_port6 (
    .clk             (clk),
    .rst_n           (port_reset_n[3]),
    .req_valid       (p6_req_valid),
    .req_ready       (partition_req_ready[6]),
    .req_data        (p6_req_data),
    .rsp_valid       (partition_rsp_valid[6]),
    .rsp_ready       (p6_rsp_ready),
    .rsp_data        (p6_rsp_data),
    .miss_valid      (miss_valid[6]),
    .miss_ready      (miss_ready[6]),
    .miss_data       (miss_data[6]),
    .fault_valid     (fault_valid[6]),
    .fault_ready     (fault_ready[6]),
    .fault_data      (fault_data[6]),
    .dn_valid        (dn_valid[6]),
    .dn_ready        (dn_ready[6]),
    .dn_data         (dn_data[6]),
    .update_done     (update_done[6]),
    .invalidate_done (invalidate_done[6]),
    .bist_done       (bist_done[6]),
    .bist_fail       (bist_fail[6]),
    .scan_in         (scan_in[27:24]),
    .scan_out        (port_scan_out[6]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Partition 7
  tbu_port u_port7 (
    .clk             (clk),
    .rst_n           (port_reset_n[3]),
    .req_valid       (p7_req_valid),
    .req_ready       (partition_req_ready[7]),
    .req_data        (p7_req_data),
    .rsp_valid       (partition_rsp_valid[7]),
    .rsp_ready       (p7_rsp_ready),
    .rsp_data        (p7_rsp_data),
    .miss_valid      (miss_valid[7]),
    .miss_ready      (miss_ready[7]),
    .miss_data       (miss_data[7]),
    .fault_valid     (fault_valid[7]),
    .fault_ready     (fault_ready[7]),
    .fault_data      (fault_data[7]),
    .dn_valid        (dn_valid[7]),
    .dn_ready        (dn_ready[7]),
    .dn_data         (dn_data[7]),
    .update_done     (update_done[7]),
    .invalidate_done (invalidate_done[7]),
    .bist_done       (bist_done[7]),
    .bist_fail       (bist_fail[7]),
    .scan_in         (scan_in[31:28]),
    .scan_out        (port_scan_out[7]),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  // Tie the chains of the top until they are stitched
  assign scan_out = {4'd0, port_scan_out};

  // Column 0, ports 0 and 1
  tbu_column #(
    .COLUMN (0)
  ) u_column0 (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .scan_enable      (scan_enable),
    .port_rst_n       (port_reset_n[0]),
    .miss_valid       (miss_valid[1:0]),
    .miss_ready       (miss_ready[1:0]),
    .miss_data        (miss_data[1:0]),
    .fault_valid      (fault_valid[1:0]),
    .fault_ready      (fault_ready[1:0]),
    .fault_data       (fault_data[1:0]),
    .dn_valid         (dn_valid[1:0]),
    .dn_ready         (dn_ready[1:0]),
    .dn_data          (dn_data[1:0]),
    .update_done      (update_done[1:0]),
    .invalidate_done  (invalidate_done[1:0]),
    .bist_done        (bist_done[1:0]),
    .bist_fail        (bist_fail[1:0]),
    .walk_valid       (walk_valid[0]),
    .walk_more        (walk_more[0]),
    .walk_data        (walk_data[0]),
    .walk_pop         (walk_pop[0]),
    .record_valid     (record_valid[1:0]),
    .record_data      (record_data[1:0]),
    .record_pop       (record_pop[1:0]),
    .message_push     (message_push[1:0]),
    .message          (message),
    .message_space    (message_space[1:0]),
    .update_pulse     (update_pulse[1:0]),
    .invalidate_pulse (invalidate_pulse[1:0]),
    .bist_start_pulse (bist_start_pulse[1:0]),
    .bist_done_pulse  (bist_done_pulse[1:0]),
    .bist_fail_held   (bist_fail_held[1:0])
  );

  // Column 1, ports 2 and 3
  tbu_column #(
    .COLUMN (1)
  ) u_column1 (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .scan_enable      (scan_enable),
    .port_rst_n       (port_reset_n[1]),
    .miss_valid       (miss_valid[3:2]),
    .miss_ready       (miss_ready[3:2]),
    .miss_data        (miss_data[3:2]),
    .fault_valid      (fault_valid[3:2]),
    .fault_ready      (fault_ready[3:2]),
    .fault_data       (fault_data[3:2]),
    .dn_valid         (dn_valid[3:2]),
    .dn_ready         (dn_ready[3:2]),
    .dn_data          (dn_data[3:2]),
    .update_done      (update_done[3:2]),
    .invalidate_done  (invalidate_done[3:2]),
    .bist_done        (bist_done[3:2]),
    .bist_fail        (bist_fail[3:2]),
    .walk_valid       (walk_valid[1]),
    .walk_more        (walk_more[1]),
    .walk_data        (walk_data[1]),
    .walk_pop         (walk_pop[1]),
    .record_valid     (record_valid[3:2]),
    .record_data      (record_data[3:2]),
    .record_pop       (record_pop[3:2]),
    .message_push     (message_push[3:2]),
    .message          (message),
    .message_space    (message_space[3:2]),
    .update_pulse     (update_pulse[3:2]),
    .invalidate_pulse (invalidate_pulse[3:2]),
    .bist_start_pulse (bist_start_pulse[3:2]),
    .bist_done_pulse  (bist_done_pulse[3:2]),
    .bist_fail_held   (bist_fail_held[3:2])
  );

  // Column 2, ports 4 and 5
  tbu_column #(
    .COLUMN (2)
  ) u_column2 (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .scan_enable      (scan_enable),
    .port_rst_n       (port_reset_n[2]),
    .miss_valid       (miss_valid[5:4]),
    .miss_ready       (miss_ready[5:4]),
    .miss_data        (miss_data[5:4]),
    .fault_valid      (fault_valid[5:4]),
    .fault_ready      (fault_ready[5:4]),
    .fault_data       (fault_data[5:4]),
    .dn_valid         (dn_valid[5:4]),
    .dn_ready         (dn_ready[5:4]),
    .dn_data          (dn_data[5:4]),
    .update_done      (update_done[5:4]),
    .invalidate_done  (invalidate_done[5:4]),
    .bist_done        (bist_done[5:4]),
    .bist_fail        (bist_fail[5:4]),
    .walk_valid       (walk_valid[2]),
    .walk_more        (walk_more[2]),
    .walk_data        (walk_data[2]),
    .walk_pop         (walk_pop[2]),
    .record_valid     (record_valid[5:4]),
    .record_data      (record_data[5:4]),
    .record_pop       (record_pop[5:4]),
    .message_push     (message_push[5:4]),
    .message          (message),
    .message_space    (message_space[5:4]),
    .update_pulse     (update_pulse[5:4]),
    .invalidate_pulse (invalidate_pulse[5:4]),
    .bist_start_pulse (bist_start_pulse[5:4]),
    .bist_done_pulse  (bist_done_pulse[5:4]),
    .bist_fail_held   (bist_fail_held[5:4])
  );

  // Column 3, ports 6 and 7
  tbu_column #(
    .COLUMN (3)
  ) u_column3 (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .scan_enable      (scan_enable),
    .port_rst_n       (port_reset_n[3]),
    .miss_valid       (miss_valid[7:6]),
    .miss_ready       (miss_ready[7:6]),
    .miss_data        (miss_data[7:6]),
    .fault_valid      (fault_valid[7:6]),
    .fault_ready      (fault_ready[7:6]),
    .fault_data       (fault_data[7:6]),
    .dn_valid         (dn_valid[7:6]),
    .dn_ready         (dn_ready[7:6]),
    .dn_data          (dn_data[7:6]),
    .update_done      (update_done[7:6]),
    .invalidate_done  (invalidate_done[7:6]),
    .bist_done        (bist_done[7:6]),
    .bist_fail        (bist_fail[7:6]),
    .walk_valid       (walk_valid[3]),
    .walk_more        (walk_more[3]),
    .walk_data        (walk_data[3]),
    .walk_pop         (walk_pop[3]),
    .record_valid     (record_valid[7:6]),
    .record_data      (record_data[7:6]),
    .record_pop       (record_pop[7:6]),
    .message_push     (message_push[7:6]),
    .message          (message),
    .message_space    (message_space[7:6]),
    .update_pulse     (update_pulse[7:6]),
    .invalidate_pulse (invalidate_pulse[7:6]),
    .bist_start_pulse (bist_start_pulse[7:6]),
    .bist_done_pulse  (bist_done_pulse[7:6]),
    .bist_fail_held   (bist_fail_held[7:6])
  );

  // Hub
  tbu_miss_arbiter u_miss_arbiter (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .scan_enable       (scan_enable),
    .column_valid      (walk_valid),
    .column_more       (walk_more),
    .column_data       (walk_data),
    .column_pop        (walk_pop),
    .ack_valid         (ack_valid),
    .ack_tag           (ack_tag),
    .ack_pop           (ack_pop),
    .walk_req_valid    (walk_request_valid),
    .walk_req_ready    (walk_req_ready),
    .walk_req_data     (walk_req_data)
  );

  tbu_fill_distribution u_fill_distribution (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .scan_enable       (scan_enable),
    .walk_fill_valid   (walk_fill_valid),
    .walk_fill_ready   (walk_fill_space),
    .walk_fill_data    (walk_fill_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_accept      (table_accept),
    .bist_request      (bist_request),
    .bist_accept       (bist_accept),
    .message_space     (message_space),
    .message_push      (message_push),
    .message           (message),
    .invalidate_pulse  (invalidate_pulse),
    .ack_valid         (ack_valid),
    .ack_tag           (ack_tag),
    .ack_pop           (ack_pop)
  );

  tbu_update_sequencer u_update_sequencer (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .start             (table_start),
    .busy              (sequencer_busy),
    .done              (sequencer_done),
    .table_request     (table_request),
    .table_accept      (table_accept),
    .update_pulse      (update_pulse)
  );

  tbu_fault_log u_fault_log (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .scan_enable       (scan_enable),
    .record_valid      (record_valid),
    .record_data       (record_data),
    .record_pop        (record_pop),
    .pop               (fault_pop),
    .overflow_clear    (overflow_clear),
    .head_low          (head_low),
    .head_high         (head_high),
    .overflow          (overflow),
    .count             (fault_count)
  );

  tbu_bist_control u_bist_control (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .start             (bist_start),
    .start_done        (bist_start_done),
    .running           (bist_running),
    .result            (bist_result),
    .bist_request      (bist_request),
    .bist_accept       (bist_accept),
    .start_pulse       (bist_start_pulse),
    .done_pulse        (bist_done_pulse),
    .fail_held         (bist_fail_held)
  );

  tbu_command_bridge u_command_bridge (
    .clk               (clk),
    .rst_n             (hub_reset_n),
    .scan_enable       (scan_enable),
    .request           (ring_request),
    .command_operation (command_operation),
    .command_address   (command_address),
    .command_data      (command_data),
    .acknowledge       (clk_acknowledge),
    .busy              (clk_busy),
    .closed            (clk_closed),
    .result_busy       (result_busy),
    .result_data       (result_data),
    .table_start       (table_start),
    .table_write       (table_write),
    .sequencer_busy    (sequencer_busy),
    .sequencer_done    (sequencer_done),
    .fault_pop         (fault_pop),
    .overflow_clear    (overflow_clear),
    .head_low          (head_low),
    .head_high         (head_high),
    .overflow          (overflow),
    .count             (fault_count),
    .bist_start        (bist_start),
    .bist_start_done   (bist_start_done),
    .bist_running      (bist_running),
    .bist_result       (bist_result)
  );

  // Ring node on ring_clk
  tbu_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .scan_enable       (scan_enable),
    .ring_in_valid     (ring_in_valid),
    .ring_in_ready     (ring_in_space),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_pending),
    .ring_out_ready    (ring_out_ready),
    .ring_out_data     (ring_out_data),
    .request           (ring_request),
    .command_operation (command_operation),
    .command_address   (command_address),
    .command_data      (command_data),
    .acknowledge       (clk_acknowledge),
    .busy              (clk_busy),
    .closed            (clk_closed),
    .result_busy       (result_busy),
    .result_data       (result_data)
  );
endmodule

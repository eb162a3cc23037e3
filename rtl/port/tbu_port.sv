// Translation partition of one DMA port
module tbu_port #(
  parameter int MISS_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [71:0] req_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [55:0] rsp_data,
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [49:0] miss_data,
  output logic        fault_valid,
  input  logic        fault_ready,
  output logic [72:0] fault_data,
  input  logic        dn_valid,
  output logic        dn_ready,
  input  logic [95:0] dn_data,
  output logic        update_done,
  output logic        invalidate_done,
  output logic        bist_done,
  output logic [4:0]  bist_fail,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_enable,
  input  logic        test_mode
);

  // Register the reset, which arrives late in the cycle from the column node
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Requests that can reach P4 after req_ready is decided: one in the skid,
  // the one being accepted and three in P2 to P4.
  localparam int RESERVE = 5;

  // One place for each drain mark, so that page invalidations never overflow it
  localparam int PAGE_DEPTH = 6;

  // dn register
  logic        dn_take;
  logic        dn_q_valid;
  logic [2:0]  dn_q_op;
  logic [90:0] dn_q_body;
  logic [2:0]  dn_q_mark;
  logic        f_fill;
  logic        f_inval;
  logic        f_page;
  logic        f_scope;
  logic        f_scope_all;
  logic        f_write;
  logic        f_bist;
  logic [41:0] f_key;
  logic [40:0] f_trans;

  // Page invalidations waiting for their slot
  logic [PAGE_DEPTH-1:0]       page_queued;
  logic [PAGE_DEPTH-1:0]       page_queued_next;
  logic [PAGE_DEPTH-1:0][44:0] page_queue_data;
  logic [44:0]                 page_entry;

  // Request skid
  logic [1:0]       skid_valid;
  logic [1:0]       skid_valid_next;
  logic [1:0][66:0] skid_data;
  logic             req_ready_next;
  logic             bist_block;

  // Arbiter
  logic        grant_write;
  logic        grant_fill;
  logic        grant_page;
  logic        grant_replay;
  logic        grant_request;
  logic        install_blocked;
  logic        install_pending;
  logic        page_offer;
  logic        page_pop;
  logic        p1_valid;
  logic [1:0]  p1_kind;
  logic [65:0] p1_req;
  logic        p1_malformed;
  logic [40:0] p1_trans;
  logic [3:0]  p1_match;
  logic [3:0]  p1_valid_ways;
  logic [3:0]  p1_plru_victim;
  logic [3:0]  p1_invalid_first;
  logic [3:0]  p1_victim;
  logic        p1_ctx_enable;
  logic [5:0]  p1_vm;
  logic [5:0]  p1_set;
  logic [5:0]  p1_ctx;

  // Lookup pipeline
  logic            write_pending;
  logic [5:0]      write_set;
  logic [3:0]      write_way;
  logic [5:0]      write_ctx;
  logic [255:0]    tag_wdata;
  logic [255:0]    data_wdata;
  logic            page_clear;
  logic [5:0]      page_set;
  logic [3:0]      page_way;
  logic            plru_update;
  logic [5:0]      plru_set;
  logic [3:0]      plru_way;
  logic [41:0]     p3_key;
  logic            p4_response;
  logic            p4_miss;
  logic            p4_page;
  logic [65:0]     p4_req;
  logic [55:0]     p4_rsp;
  logic [68:0]     p4_fault_entry;
  logic            p4_fault_record;
  logic [2:0]      p4_epoch;
  logic [2:0]      pipe_inflight_valid;
  logic [2:0][2:0] pipe_inflight_epoch;
  logic            pipe_busy;
  logic            page_busy;

  // Output buffer
  logic [5:0]       buffer_valid;
  logic [5:0]       unused_buffer_next;
  logic [5:0][58:0] buffer_data;
  logic             response_taken;

  // Miss queue
  logic        install_waiting;
  logic        replay_waiting;
  logic [65:0] queue_req;
  logic [40:0] queue_trans;
  logic        reserve_ok;
  logic        miss_empty;

  // Drain marks
  logic            mark_alloc;
  logic [2:0]      mark_index;
  logic            record_a;
  logic [8:0]      inflight_valid;
  logic [8:0][2:0] inflight_epoch;
  logic [2:0]      open_epoch;
  logic            drain_empty;

  // Macros
  logic         tag_ce;
  logic         data_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [255:0] tag_rdata;
  logic [255:0] data_rdata;
  logic         table_ren;
  logic [63:0]  s1_rdata;
  logic [63:0]  key_rdata;
  logic [63:0]  s2_rdata;
  logic         table_write;
  logic [1:0]   table_select;
  logic [5:0]   table_row;
  logic [63:0]  table_data;

  // BIST
  logic         bist_start;
  logic         bist_busy;
  logic         bist_engine_done;
  logic         bist_active;
  logic         bist_read;
  logic         bist_write;
  logic [5:0]   bist_addr;
  logic         bist_wbit;
  logic         bist_hold;
  logic         bist_running;
  logic         bist_clear;
  logic         idle;

  logic         unused_inputs;
  logic         unused_queues;

  // Take a dn message when a drain mark is free
  assign dn_take = dn_valid & dn_ready;
  assign mark_alloc = dn_take & ((dn_data[95:93] == 3'd1) | (dn_data[95:93] == 3'd2));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dn_q_valid <= 1'b0;
    end else begin
      dn_q_valid <= dn_take;
    end
  end

  always_ff @(posedge clk) begin
    if (dn_take) begin
      dn_q_op <= dn_data[95:93];
      dn_q_body <= dn_data[90:0];
      dn_q_mark <= mark_index;
    end
  end

  // Decode the message
  assign f_fill = dn_q_valid & (dn_q_op == 3'd0);
  assign f_inval = dn_q_valid & (dn_q_op == 3'd1);
  assign f_write = dn_q_valid & (dn_q_op == 3'd2);
  assign f_bist = dn_q_valid & (dn_q_op == 3'd3);
  assign f_page = f_inval & (dn_q_body[1:0] == 2'd2);
  assign f_scope = f_inval & (dn_q_body[1:0] != 2'd2);
  assign f_scope_all = dn_q_body[1:0] != 2'd1;
  assign f_key = dn_q_body[49:8];
  assign f_trans = {dn_q_body[90:89], dn_q_body[77:50], dn_q_body[81:78], dn_q_body[85:82], dn_q_body[88:86]};

  // Queue page invalidations for their slot
  tbu_port_queue #(
    .WIDTH (45),
    .DEPTH (PAGE_DEPTH)
  ) u_page_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .push        (f_page & ~bist_running),
    .push_data   ({dn_q_mark, f_key}),
    .pop         (page_pop),
    .flush       (1'b0),
    .valid       (page_queued),
    .valid_next  (page_queued_next),
    .data        (page_queue_data)
  );

  assign page_entry = page_queue_data[0];

  // Write the permission tables
  assign table_write = f_write;
  assign table_select = dn_q_body[71:70];
  assign table_row = dn_q_body[69:64];
  assign table_data = dn_q_body[63:0];

  // Take requests into the skid
  tbu_port_queue #(
    .WIDTH (67),
    .DEPTH (2)
  ) u_skid (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .push        (req_valid & req_ready),
    .push_data   ({|req_data[71:66], req_data[65:0]}),
    .pop         (grant_request),
    .flush       (1'b0),
    .valid       (skid_valid),
    .valid_next  (skid_valid_next),
    .data        (skid_data)
  );

  // Drive req_ready from a register
  assign bist_block = bist_hold | f_bist | (dn_take & (dn_data[95:93] == 3'd3));
  assign req_ready_next = ~skid_valid_next[1] & reserve_ok & ~bist_block;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= req_ready_next;
    end
  end

  // Hold page invalidations back while an install waits
  // A page invalidation keeps installs out of P1 from its slot to its P4, so a
  // dense stream of them would starve every install. The hold comes from a
  // register, so one page invalidation can still go ahead of a new install.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      page_offer <= 1'b0;
    end else begin
      page_offer <= page_queued_next[0] & ~install_pending;
    end
  end

  // Pop the queue from registers alone, so that its load stays off the grants.
  // An offered page invalidation blocks the read slot, so this equals grant_page.
  assign page_pop = page_offer & ~write_pending;

  // Arbitrate the P1 slot
  // No read slot is granted in the dn cycle of a context or all-scope clear,
  // so that the clear never falls between the read and write slots of one
  // fill. A page invalidation on offer or in P2 to P4 holds installs back
  // until it has cancelled the ones it covers at P4.
  assign install_blocked = f_scope | page_offer | page_busy | bist_running;

  tbu_port_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (reset_n),
    .write_pending   (write_pending),
    .fill_waiting    (install_waiting),
    .page_waiting    (page_offer),
    .page_entry      (page_entry),
    .replay_waiting  (replay_waiting),
    .queue_req       (queue_req),
    .queue_trans     (queue_trans),
    .request_waiting (skid_valid[0]),
    .request_entry   (skid_data[0]),
    .miss_return     (p4_miss),
    .response_taken  (response_taken),
    .grant_write     (grant_write),
    .grant_fill      (grant_fill),
    .grant_page      (grant_page),
    .grant_replay    (grant_replay),
    .grant_request   (grant_request),
    .p1_valid        (p1_valid),
    .p1_kind         (p1_kind),
    .p1_req          (p1_req),
    .p1_malformed    (p1_malformed),
    .p1_trans        (p1_trans)
  );

  assign p1_set = p1_req[17:12];
  assign p1_ctx = p1_req[53:48];

  // Read valid and context flops of the set
  tbu_port_valid_array u_valid_array (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .read_set    (p1_set),
    .read_ctx    (p1_ctx),
    .read_match  (p1_match),
    .read_valid  (p1_valid_ways),
    .install     (grant_write),
    .install_set (write_set),
    .install_way (write_way),
    .install_ctx (write_ctx),
    .page_clear  (page_clear),
    .page_set    (page_set),
    .page_way    (page_way),
    .scope_clear (f_scope),
    .scope_all   (f_scope_all),
    .scope_ctx   (dn_q_body[49:44]),
    .clear_all   (bist_clear)
  );

  tbu_port_plru u_plru (
    .clk        (clk),
    .rst_n      (reset_n),
    .read_set   (p1_set),
    .victim     (p1_plru_victim),
    .update     (plru_update),
    .update_set (plru_set),
    .update_way (plru_way),
    .clear_all  (bist_clear)
  );

  // Take an invalid way first, else the PLRU victim
  assign p1_invalid_first[0] = ~p1_valid_ways[0];
  assign p1_invalid_first[1] = p1_valid_ways[0] & ~p1_valid_ways[1];
  assign p1_invalid_first[2] = &p1_valid_ways[1:0] & ~p1_valid_ways[2];
  assign p1_invalid_first[3] = &p1_valid_ways[2:0] & ~p1_valid_ways[3];
  assign p1_victim = (&p1_valid_ways) ? p1_plru_victim : p1_invalid_first;

  // Read the context table
  tbu_port_context_table u_context_table (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .write       (table_write & (table_select == 2'd3)),
    .write_row   (table_row),
    .write_data  (table_data[6:0]),
    .read_ctx    (p1_ctx),
    .read_enable (p1_ctx_enable),
    .read_vm     (p1_vm)
  );

  // Drive the SRAMs
  // The write slot writes the merged set of the fill read that is in P2.
  assign tag_ce = grant_write | grant_fill | grant_page | (grant_request & ~p1_malformed);
  assign data_ce = grant_write | grant_fill | (grant_request & ~p1_malformed);
  assign sram_we = grant_write;
  assign sram_addr = grant_write ? write_set : p1_set;
  assign table_ren = grant_replay | (grant_request & ~p1_malformed);

  tbu_sram_64x256 u_tag_ram (
    .clk         (clk),
    .ce          (tag_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (tag_wdata),
    .rdata       (tag_rdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_sram_64x256 u_data_ram (
    .clk         (clk),
    .ce          (data_ce),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (data_wdata),
    .rdata       (data_rdata),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_s1_table (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (p1_ctx),
    .rdata       (s1_rdata),
    .wen         (table_write & (table_select == 2'd0)),
    .waddr       (table_row),
    .wdata       (table_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_key_table (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (p1_ctx),
    .rdata       (key_rdata),
    .wen         (table_write & (table_select == 2'd1)),
    .waddr       (table_row),
    .wdata       (table_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  tbu_regfile_64x64 u_s2_table (
    .clk         (clk),
    .ren         (table_ren),
    .raddr       (p1_vm),
    .rdata       (s2_rdata),
    .wen         (table_write & (table_select == 2'd2)),
    .waddr       (table_row),
    .wdata       (table_data),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit)
  );

  // Run P2 to P4
  tbu_port_lookup u_lookup (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_enable     (scan_enable),
    .p1_valid        (p1_valid),
    .p1_kind         (p1_kind),
    .p1_req          (p1_req),
    .p1_malformed    (p1_malformed),
    .p1_trans        (p1_trans),
    .p1_match        (p1_match),
    .p1_victim       (p1_victim),
    .p1_ctx_enable   (p1_ctx_enable),
    .p1_epoch        (open_epoch),
    .tag_rdata       (tag_rdata),
    .data_rdata      (data_rdata),
    .s1_rdata        (s1_rdata),
    .key_rdata       (key_rdata),
    .s2_rdata        (s2_rdata),
    .write_pending   (write_pending),
    .write_set       (write_set),
    .write_way       (write_way),
    .write_ctx       (write_ctx),
    .tag_wdata       (tag_wdata),
    .data_wdata      (data_wdata),
    .page_clear      (page_clear),
    .page_set        (page_set),
    .page_way        (page_way),
    .plru_update     (plru_update),
    .plru_set        (plru_set),
    .plru_way        (plru_way),
    .p3_key          (p3_key),
    .p4_response     (p4_response),
    .p4_miss         (p4_miss),
    .p4_page         (p4_page),
    .p4_req          (p4_req),
    .p4_rsp          (p4_rsp),
    .p4_fault_entry  (p4_fault_entry),
    .p4_fault_record (p4_fault_record),
    .p4_epoch        (p4_epoch),
    .inflight_valid  (pipe_inflight_valid),
    .inflight_epoch  (pipe_inflight_epoch),
    .busy            (pipe_busy),
    .page_busy       (page_busy)
  );

  // Buffer responses, each with its epoch
  assign response_taken = rsp_valid & rsp_ready;

  tbu_port_queue #(
    .WIDTH (59),
    .DEPTH (6)
  ) u_output_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .push        (p4_response),
    .push_data   ({p4_epoch, p4_rsp}),
    .pop         (response_taken),
    .flush       (1'b0),
    .valid       (buffer_valid),
    .valid_next  (unused_buffer_next),
    .data        (buffer_data)
  );

  assign rsp_valid = buffer_valid[0];
  assign rsp_data = buffer_data[0][55:0];

  // Queue misses and send walks
  tbu_port_miss_queue #(
    .MISS_DEPTH (MISS_DEPTH),
    .RESERVE    (RESERVE)
  ) u_miss_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_enable     (scan_enable),
    .compare_key     (p3_key),
    .alloc           (p4_miss),
    .alloc_req       (p4_req),
    .page            (p4_page),
    .fill            (f_fill),
    .fill_slot       (dn_q_body[7:3]),
    .fill_key        (f_key),
    .fill_trans      (f_trans),
    .scope_clear     (f_scope),
    .scope_all       (f_scope_all),
    .scope_ctx       (dn_q_body[49:44]),
    .install_blocked (install_blocked),
    .install_pending (install_pending),
    .install_waiting (install_waiting),
    .replay_waiting  (replay_waiting),
    .pick_req        (queue_req),
    .pick_trans      (queue_trans),
    .install_grant   (grant_fill),
    .replay_grant    (grant_replay),
    .miss_valid      (miss_valid),
    .miss_data       (miss_data),
    .miss_ready      (miss_ready),
    .reserve_ok      (reserve_ok),
    .empty           (miss_empty)
  );

  // Log faults of non-speculative responses
  tbu_port_fault_queue u_fault_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_enable (scan_enable),
    .push        (p4_fault_record),
    .push_entry  (p4_fault_entry),
    .fault_valid (fault_valid),
    .fault_data  (fault_data),
    .fault_ready (fault_ready)
  );

  // Record drain marks
  // Table writes and context or all-scope clears take effect in the cycle
  // after their dn transfer, page invalidations at P4. While the March test
  // runs no lookup is in flight, so a page invalidation is recorded at once.
  assign record_a = f_write | f_scope | (f_page & bist_running);
  assign inflight_valid = {buffer_valid, pipe_inflight_valid};

  for (genvar i = 0; i < 6; i++) begin : g_buffer_epoch
    assign inflight_epoch[3+i] = buffer_data[i][58:56];
  end

  assign inflight_epoch[2:0] = pipe_inflight_epoch;

  tbu_port_drain u_drain (
    .clk             (clk),
    .rst_n           (reset_n),
    .alloc           (mark_alloc),
    .alloc_update    (dn_data[94]),
    .alloc_index     (mark_index),
    .record_a        (record_a),
    .record_a_index  (dn_q_mark),
    .record_b        (p4_page),
    .record_b_index  (p4_req[56:54]),
    .inflight_valid  (inflight_valid),
    .inflight_epoch  (inflight_epoch),
    .open_epoch      (open_epoch),
    .dn_ready        (dn_ready),
    .update_done     (update_done),
    .invalidate_done (invalidate_done),
    .empty           (drain_empty)
  );

  // Run BIST once the partition is idle
  assign idle = ~skid_valid[0] & ~pipe_busy & ~buffer_valid[0] & miss_empty & drain_empty & ~page_queued[0];

  tbu_port_bist_control u_bist_control (
    .clk           (clk),
    .rst_n         (reset_n),
    .start_request (f_bist),
    .idle          (idle),
    .engine_done   (bist_engine_done),
    .engine_start  (bist_start),
    .hold          (bist_hold),
    .running       (bist_running),
    .clear         (bist_clear),
    .bist_done     (bist_done)
  );

  tbu_bist u_bist (
    .clk         (clk),
    .rst_n       (reset_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_engine_done),
    .fail        (bist_fail),
    .bist_active (bist_active),
    .bist_read   (bist_read),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .tag_rdata   (tag_rdata),
    .data_rdata  (data_rdata),
    .s1_rdata    (s1_rdata),
    .key_rdata   (key_rdata),
    .s2_rdata    (s2_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 4'd0;
  assign unused_inputs = ^{scan_in, test_mode, bist_busy, dn_data[92:91]};
  assign unused_queues = ^{skid_valid[1], skid_valid_next[0], skid_data[1], page_queued[PAGE_DEPTH-1:1],
                           page_queued_next[PAGE_DEPTH-1:1], page_queue_data[PAGE_DEPTH-1:1]};

endmodule

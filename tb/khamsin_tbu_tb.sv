// Top-level testbench
`timescale 1ns / 1ps

module khamsin_tbu_tb;
  import khamsin_tbu_model_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_DIRECTED = 1;
  localparam int MODE_VIRUS = 2;
  localparam int MODE_RANDOM = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;

  localparam logic [2:0] STATUS_LOST = 3'd7;

  // After rst_n rises the domain leaves reset in five cycles (two of
  // synchronizer, one top register, two in the partition), and req_ready,
  // from a register, is first 1 one edge later
  localparam int RELEASE_CYCLES = 5;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  real  period_ns = 0.943;
  real  clk_high_ns;
  real  clk_low_ns;

  // DMA ports
  logic [7:0]  req_valid;
  logic [7:0]  req_ready;
  logic [71:0] req_data [8];
  logic [7:0]  rsp_valid;
  logic [7:0]  rsp_ready;
  logic [55:0] rsp_data [8];

  // Walker
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [63:0]  walk_req_data;
  logic         walk_fill_valid;
  logic         walk_fill_ready;
  logic [127:0] walk_fill_data;

  // Ring
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [95:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [95:0] ring_out_data;

  // Test controls
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic        scan_enable;
  logic        test_mode;

  khamsin_tbu dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .p0_req_valid    (req_valid[0]),
    .p0_req_ready    (req_ready[0]),
    .p0_req_data     (req_data[0]),
    .p0_rsp_valid    (rsp_valid[0]),
    .p0_rsp_ready    (rsp_ready[0]),
    .p0_rsp_data     (rsp_data[0]),
    .p1_req_valid    (req_valid[1]),
    .p1_req_ready    (req_ready[1]),
    .p1_req_data     (req_data[1]),
    .p1_rsp_valid    (rsp_valid[1]),
    .p1_rsp_ready    (rsp_ready[1]),
    .p1_rsp_data     (rsp_data[1]),
    .p2_req_valid    (req_valid[2]),
    .p2_req_ready    (req_ready[2]),
    .p2_req_data     (req_data[2]),
    .p2_rsp_valid    (rsp_valid[2]),
    .p2_rsp_ready    (rsp_ready[2]),
    .p2_rsp_data     (rsp_data[2]),
    .p3_req_valid    (req_valid[3]),
    .p3_req_ready    (req_ready[3]),
    .p3_req_data     (req_data[3]),
    .p3_rsp_valid    (rsp_valid[3]),
    .p3_rsp_ready    (rsp_ready[3]),
    .p3_rsp_data     (rsp_data[3]),
    .p4_req_valid    (req_valid[4]),
    .p4_req_ready    (req_ready[4]),
    .p4_req_data     (req_data[4]),
    .p4_rsp_valid    (rsp_valid[4]),
    .p4_rsp_ready    (rsp_ready[4]),
    .p4_rsp_data     (rsp_data[4]),
    .p5_req_valid    (req_valid[5]),
    .p5_req_ready    (req_ready[5]),
    .p5_req_data     (req_data[5]),
    .p5_rsp_valid    (rsp_valid[5]),
    .p5_rsp_ready    (rsp_ready[5]),
    .p5_rsp_data     (rsp_data[5]),
    .p6_req_valid    (req_valid[6]),
    .p6_req_ready    (req_ready[6]),
    .p6_req_data     (req_data[6]),
    .p6_rsp_valid    (rsp_valid[6]),
    .p6_rsp_ready    (rsp_ready[6]),
    .p6_rsp_data     (rsp_data[6]),
    .p7_req_valid    (req_valid[7]),
    .p7_req_ready    (req_ready[7]),
    .p7_req_data     (req_data[7]),
    .p7_rsp_valid    (rsp_valid[7]),
    .p7_rsp_ready    (rsp_ready[7]),
    .p7_rsp_data     (rsp_data[7]),
    .walk_req_valid  (walk_req_valid),
    .walk_req_ready  (walk_req_ready),
    .walk_req_data   (walk_req_data),
    .walk_fill_valid (walk_fill_valid),
    .walk_fill_ready (walk_fill_ready),
    .walk_fill_data  (walk_fill_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  khamsin_tbu_model model;
  tbu_random random;

  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit judge = 0;
  int trace_port = -1;

  // Report a mismatch and keep going
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR: %0.3f ns cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  function automatic void check(string message);
    if (message != "") begin
      fail(message);
    end
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // Run the ring clock at 4.0 ns with an odd phase against clk
  initial begin
    #1.237;
    forever begin
      ring_clk = 1'b1;
      #2.0;
      ring_clk = 1'b0;
      #2.0;
    end
  end

  // DMA port drivers and response checks

  typedef struct {
    logic [71:0] request;
    logic [55:0] response;
    longint      cycle;
  } answer_t;

  int          port_mode [8];
  logic [71:0] directed [8][$];
  int          ready_mode [8];
  int          ready_percent [8];
  int          valid_percent [8];
  logic [7:0]  next_id [8];
  bit          head_seen [8];
  longint      head_cycle [8];
  logic [55:0] head_data [8];
  answer_t     answers [8][$];
  bit          keep_answers = 0;
  longint      last_response_cycle [8];
  longint      accepted_count [8];
  longint      answered_count [8];
  longint      last_accept_cycle [8];

  // Virus and random traffic
  logic [47:0] virus_va [8][4];
  int          virus_step [8];
  logic [5:0]  random_ctx [8][$];
  logic [5:0]  random_contexts [$];
  logic [5:0]  random_vms [$];
  logic [5:0]  vm_pick;
  logic [35:0] random_vpn [$];
  int          malformed_percent = 0;
  int          spec_percent = 0;

  // Throughput window
  bit     window_open = 0;
  longint window_start = 0;
  longint window_end = 0;
  longint window_responses = 0;
  longint window_bubbles = 0;
  longint window_misses = 0;
  longint window_latency = 0;
  real    window_start_ns = 0.0;
  real    window_end_ns = 0.0;

  // Flags shared with forked threads, which copy automatic variables
  bit writing = 0;
  bit writer_done = 0;
  int writes = 0;
  bit done_flag = 0;
  longint done_flag_cycle = 0;

  // Reset release, and the edge before rst_n fell
  longint rst_rise_cycle = -1;
  longint rst_fall_cycle = -1;
  bit     ports_live;
  longint first_ready_cycle [8];
  longint first_accept_cycle [8];

  // Walker
  int           walk_ready_mode = READY_ALWAYS;
  int           walk_ready_percent = 100;
  int           fill_delay_min = 4;
  int           fill_delay_max = 40;
  bit           hold_new_walks = 0;
  int           reserved_fill_percent = 0;
  int           invalidation_first_percent = 50;
  logic         fill_is_invalidation;
  walk_t        walk_log [$];
  bit           chase_armed = 0;
  logic [35:0]  chase_vpn;
  int           chase_gap;
  longint       chase_release = 0;
  bit           walk_head_seen = 0;
  int           fill_stall = 0;
  logic [63:0]  walk_head_data;
  longint       acknowledgment_cycle [logic [7:0]];

  function automatic logic [71:0] pick_random_request(int p);
    logic [47:0] va;
    logic [5:0]  ctx;
    logic [5:0]  reserved;
    ctx = random_ctx[p][random.below(random_ctx[p].size())];
    va = {random_vpn[random.below(random_vpn.size())], 12'(random.next())};
    reserved = 6'd0;
    if (random.chance(malformed_percent)) begin
      reserved = 6'(random.range(1, 63));
    end
    return make_request(va, ctx, 8'd0, 2'(random.below(4)), 1'(random.below(2)),
                        1'(random.chance(spec_percent)), reserved);
  endfunction

  function automatic logic [71:0] pick_virus_request(int p);
    int step;
    logic [47:0] va;
    step = virus_step[p];
    virus_step[p]++;
    va = virus_va[p][step % 4];
    if (step % 2 == 1) begin
      va[11:0] = ~va[11:0];
    end
    return make_request(va, 6'(p), 8'd0, (step % 2 == 0) ? 2'd0 : 2'd3, 1'(step % 3 == 0), 1'b0, 6'd0);
  endfunction

  // Choose the next request of a port, with an ID that is not in flight
  function automatic bit next_request(int p, ref logic [71:0] request);
    logic [7:0] id;
    bit found;
    case (port_mode[p])
      MODE_DIRECTED: begin
        if (directed[p].size() == 0) begin
          return 0;
        end
        request = directed[p][0];
      end
      MODE_VIRUS: begin
        request = pick_virus_request(p);
      end
      MODE_RANDOM: begin
        if (!random.chance(valid_percent[p])) begin
          return 0;
        end
        request = pick_random_request(p);
      end
      default: begin
        return 0;
      end
    endcase
    found = 0;
    for (int i = 0; i < 256 && !found; i++) begin
      id = next_id[p];
      next_id[p]++;
      if (model.ports[p].id_free(id)) begin
        found = 1;
      end
    end
    if (!found) begin
      return 0;
    end
    if (port_mode[p] == MODE_DIRECTED) begin
      void'(directed[p].pop_front());
    end
    request[61:54] = id;
    return 1;
  endfunction

  function automatic bit next_ready(int mode, int percent);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_HOLD: return 1'b0;
      default: return random.chance(percent);
    endcase
  endfunction

  // Check the outputs that must be quiet while the clk domain is in reset
  function automatic void check_reset_outputs(bit ports_down, bit walker_down);
    for (int p = 0; p < 8; p++) begin
      if (ports_down && (req_ready[p] !== 1'b0 || rsp_valid[p] !== 1'b0)) begin
        fail($sformatf("port %0d: req_ready %b rsp_valid %b %0s", p, req_ready[p], rsp_valid[p],
                       rst_n ? "before the clk domain left reset" : "while rst_n is low"));
      end
    end
    if (walker_down && (walk_req_valid !== 1'b0 || walk_fill_ready !== 1'b0)) begin
      fail($sformatf("walk_req_valid %b walk_fill_ready %b %0s", walk_req_valid, walk_fill_ready,
                     rst_n ? "before the clk domain left reset" : "while rst_n is low"));
    end
  endfunction

  always @(posedge clk) begin
    logic [71:0] request;
    logic [55:0] response;
    longint latency;
    answer_t answer;
    walk_t walk;
    string message;
    int delay;
    cycle++;

    // Record the window's edges for the power window
    if (window_open && cycle == window_start) begin
      window_start_ns = $realtime;
    end
    if (window_open && cycle == window_end) begin
      window_end_ns = $realtime;
    end

    // Ports and walker stop as soon as rst_n falls. After the rise no transfer
    // may happen before the edge at which the domain leaves reset.
    ports_live = judge && rst_n;
    if (judge && !rst_n) begin
      check_reset_outputs(1'b1, 1'b1);
    end else if (judge && rst_rise_cycle >= 0 && cycle <= rst_rise_cycle + RELEASE_CYCLES) begin
      check_reset_outputs(1'b1, cycle < rst_rise_cycle + RELEASE_CYCLES);
    end

    for (int p = 0; p < 8; p++) begin

      // Take a request transfer
      if (ports_live && req_valid[p] && req_ready[p] === 1'b1) begin
        check(model.request(p, req_data[p], cycle));
        if (p == trace_port) begin
          $display("trace %0d: request %s", cycle, request_text(req_data[p]));
        end
        accepted_count[p]++;
        last_accept_cycle[p] = cycle;
        if (rst_rise_cycle >= 0 && first_accept_cycle[p] < 0) begin
          first_accept_cycle[p] = cycle;
        end
        req_valid[p] <= 1'b0;
      end
      if (judge && rst_n && rst_rise_cycle >= 0 && first_ready_cycle[p] < 0 && req_ready[p] === 1'b1) begin
        first_ready_cycle[p] = cycle;
      end

      // Present the next one
      if (!req_valid[p] || (ports_live && req_ready[p] === 1'b1)) begin
        if (next_request(p, request)) begin
          req_valid[p] <= 1'b1;
          req_data[p] <= request;
        end
      end

      // Check the response head and its transfer
      if (ports_live && rsp_valid[p] === 1'b1) begin
        if (!head_seen[p]) begin
          head_seen[p] = 1;
          head_cycle[p] = cycle - 1;
          head_data[p] = rsp_data[p];
        end else if (rsp_data[p] !== head_data[p]) begin
          fail($sformatf("port %0d: rsp_data changed from %h to %h before its transfer", p, head_data[p], rsp_data[p]));
          head_data[p] = rsp_data[p];
        end
        if (rsp_ready[p]) begin
          response = rsp_data[p];
          check(model.response(p, response, cycle, head_cycle[p], request, latency));
          if (p == trace_port) begin
            $display("trace %0d: response %s to va %h ctx %0d", cycle, response_text(response), request[47:0], request[53:48]);
          end
          answered_count[p]++;
          if (keep_answers) begin
            answer.request = request;
            answer.response = response;
            answer.cycle = cycle;
            answers[p].push_back(answer);
          end
          if (window_open && cycle > window_start && cycle <= window_end) begin
            window_responses++;
            if (last_response_cycle[p] != cycle - 1) begin
              window_bubbles += cycle - 1 - last_response_cycle[p];
            end
            if (response[55]) begin
              window_misses++;
            end else if (latency > window_latency) begin
              window_latency = latency;
            end
          end
          last_response_cycle[p] = cycle;
          head_seen[p] = 0;
        end
      end else begin
        if (ports_live && head_seen[p]) begin
          fail($sformatf("port %0d: rsp_valid fell before the transfer of %s", p, response_text(head_data[p])));
        end
        head_seen[p] = 0;
      end
      rsp_ready[p] <= next_ready(ready_mode[p], ready_percent[p]);
    end

    // Requests in flight are lost with the reset
    if (judge && !rst_n && cycle == rst_fall_cycle + 1) begin
      model.reset_partitions(cycle);
      for (int p = 0; p < 8; p++) begin
        head_seen[p] = 0;
      end
    end

    // Walk requests and acknowledgments
    if (judge && rst_n && walk_req_valid === 1'b1) begin
      if (walk_head_seen && walk_req_data !== walk_head_data) begin
        fail($sformatf("walk_req_data changed from %h to %h before its transfer", walk_head_data, walk_req_data));
      end
      walk_head_seen = 1;
      walk_head_data = walk_req_data;
      if (walk_req_ready) begin
        walk_head_seen = 0;
        if (walk_req_data[63]) begin
          check(model.acknowledged(walk_req_data, cycle));
          if (trace_port >= 0) begin
            $display("trace %0d: acknowledgment %0d", cycle, walk_req_data[7:0]);
          end
          acknowledgment_cycle[walk_req_data[7:0]] = cycle;
        end else begin
          delay = random.range(fill_delay_min, fill_delay_max);
          message = model.walker.take_walk(walk_req_data, cycle, delay, walk);
          check(message);
          model.walk_taken(walk_req_data, cycle);
          if (walk_req_data[44:42] == trace_port) begin
            $display("trace %0d: walk slot %0d ctx %0d vpn %h", cycle, walk_req_data[49:45], walk_req_data[41:36], walk_req_data[35:0]);
          end
          if (message == "") begin
            if (hold_new_walks) begin
              model.walker.walks[model.walker.walks.size() - 1].held = 1;
            end
            walk_log.push_back(walk);
          end
        end
      end
    end else begin
      if (judge && rst_n && walk_head_seen) begin
        fail("walk_req_valid fell before its transfer");
      end
      walk_head_seen = 0;
    end
    walk_req_ready <= next_ready(walk_ready_mode, walk_ready_percent);

    // Fills need no credit, so no held response may stall the walker channel
    if (judge && rst_n && walk_fill_valid && walk_fill_ready !== 1'b1) begin
      fill_stall++;
      if (fill_stall == 64) begin
        fail("walk_fill_ready low for 64 cycles with a fill or invalidation presented");
      end
    end else begin
      fill_stall = 0;
    end

    // Fills and invalidations, at most four invalidations unacknowledged
    if (judge && rst_n && walk_fill_valid && walk_fill_ready === 1'b1) begin
      if (!fill_is_invalidation && walk_fill_data[127:126] == 2'd0) begin
        model.walker.fills_sent++;
      end
      model.fill_taken(walk_fill_data, cycle);
      if (chase_armed && !fill_is_invalidation && walk_fill_data[127:126] == 2'd0 && walk_fill_data[43:8] == chase_vpn) begin
        chase_armed = 0;
        chase_release = cycle + chase_gap;
      end
      if (trace_port >= 0 && (walk_fill_data[127:126] != 0 || walk_fill_data[2:0] == trace_port)) begin
        $display("trace %0d: walk_fill %h", cycle, walk_fill_data);
      end
      walk_fill_valid <= 1'b0;
    end
    if (!walk_fill_valid || (judge && rst_n && walk_fill_ready === 1'b1)) begin
      walker_present();
    end
  end

  // Put the next fill or invalidation on walk_fill
  task automatic walker_present();
    int due;
    bit invalidate;
    due = -1;
    foreach (model.walker.walks[i]) begin
      if (!model.walker.walks[i].held && model.walker.walks[i].due_cycle <= cycle && due < 0) begin
        due = i;
      end
    end
    invalidate = model.walker.waiting.size() != 0 && model.walker.unacknowledged.size() < MAX_INVALIDATIONS
                 && !chase_armed && cycle >= chase_release;
    if (invalidate && due >= 0 && chase_release == 0) begin
      invalidate = random.chance(invalidation_first_percent);
    end
    if (invalidate) begin
      walk_fill_valid <= 1'b1;
      walk_fill_data <= make_invalidation(model.walker.waiting[0].scope, model.walker.waiting[0].ctx,
                                          model.walker.waiting[0].vpn, model.walker.waiting[0].tag);
      fill_is_invalidation = 1;
      model.walker.invalidation_sent(0, cycle);
    end else if (due >= 0) begin
      walk_fill_valid <= 1'b1;
      walk_fill_data <= make_fill(model.walker.walks[due].port, model.walker.walks[due].slot,
                                  model.walker.walks[due].vpn, model.walker.walks[due].ctx,
                                  model.walker.walks[due].value);
      fill_is_invalidation = 0;
      model.walker.walks.delete(due);
    end else if (random.chance(reserved_fill_percent)) begin
      walk_fill_valid <= 1'b1;
      walk_fill_data <= {2'(random.range(2, 3)), 30'(random.next()), random.next(), random.next(), random.next()};
      fill_is_invalidation = 1;
    end
  endtask

  // Ring master

  typedef struct {
    logic [95:0] command;
    logic [95:0] response;
    int          epoch;
    longint      cycle;
  } ring_result_t;

  logic [95:0]  ring_queue [$];
  ring_result_t ring_results [$];
  int           ring_out_mode = READY_ALWAYS;
  int           ring_out_percent = 100;
  int           ring_epoch = 0;
  bit           ring_judge = 0;
  bit           ring_head_seen = 0;
  logic [95:0]  ring_head_data;
  semaphore     ring_key = new(1);
  bit           busy_allowed = 0;
  longint       ring_sent_cycle = 0;
  longint       ring_answer_cycle = 0;

  always @(posedge ring_clk) begin
    bit own;
    logic [95:0] command;
    ring_result_t result;
    ring_cycle++;

    // Quiet outputs while the ring domain is in reset
    if (ring_judge && !ring_rst_n) begin
      if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_in_ready %b ring_out_valid %b while ring_rst_n is low", ring_in_ready, ring_out_valid));
      end
    end

    // Send packets in order
    if (ring_judge && ring_rst_n && ring_in_valid && ring_in_ready === 1'b1) begin
      model.ring.sent(ring_in_data);
      ring_sent_cycle = ring_cycle;
      void'(ring_queue.pop_front());
      ring_in_valid <= 1'b0;
    end
    if (!ring_in_valid || (ring_judge && ring_rst_n && ring_in_ready === 1'b1)) begin
      if (ring_queue.size() != 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_queue[0];
      end
    end

    // Take packets out of the node
    if (ring_judge && ring_rst_n && ring_out_valid === 1'b1) begin
      if (ring_head_seen && ring_out_data !== ring_head_data) begin
        fail($sformatf("ring_out_data changed from %h to %h before its transfer", ring_head_data, ring_out_data));
      end
      ring_head_seen = 1;
      ring_head_data = ring_out_data;
      if (ring_out_ready) begin
        ring_head_seen = 0;
        check(model.ring.received(ring_out_data, own, command));
        if (own) begin
          result.command = command;
          result.response = ring_out_data;
          result.epoch = ring_epoch;
          result.cycle = ring_cycle;
          ring_results.push_back(result);
        end
      end
    end else begin
      if (ring_judge && ring_rst_n && ring_head_seen) begin
        fail("ring_out_valid fell before its transfer");
      end
      ring_head_seen = 0;
    end
    ring_out_ready <= next_ready(ring_out_mode, ring_out_percent);
  end

  // Send a packet without waiting for anything
  task automatic ring_send(logic [95:0] packet);
    ring_queue.push_back(packet);
  endtask

  // Wait for the answer to an own command; STATUS_LOST after a ring reset
  task automatic ring_wait(logic [95:0] command, int start_epoch, int limit, output logic [2:0] status,
                           output logic [63:0] data);
    int waited;
    bit found;
    waited = 0;
    found = 0;
    status = STATUS_LOST;
    data = '0;
    while (!found) begin
      foreach (ring_results[i]) begin
        if (!found && ring_results[i].command == command) begin
          status = ring_results[i].response[90:88];
          data = ring_results[i].response[63:0];
          ring_answer_cycle = ring_results[i].cycle;
          if (ring_results[i].response[95:92] != 0) begin
            fail($sformatf("ring response %h carries hop %0d", ring_results[i].response, ring_results[i].response[95:92]));
          end
          if ((command[87:84] != CMD_READ || status != STATUS_DONE) && data != 0) begin
            fail($sformatf("ring response %h to command %h carries nonzero data", ring_results[i].response, command));
          end
          ring_results.delete(i);
          found = 1;
        end
      end
      if (!found) begin
        if (ring_epoch != start_epoch) begin
          return;
        end
        if (waited >= limit) begin
          fail($sformatf("no ring response to command %h within %0d ring cycles", command, limit));
          return;
        end
        @(posedge ring_clk);
        waited++;
      end
    end
  endtask

  // One command to this node and its answer
  task automatic ring_access(logic [3:0] cmd, logic [15:0] addr, logic [63:0] data, output logic [2:0] status,
                             output logic [63:0] rdata);
    logic [95:0] command;
    int epoch;
    ring_key.get(1);
    command = make_packet(4'd0, 1'b0, 3'd0, cmd, addr, data);
    epoch = ring_epoch;
    ring_send(command);
    ring_wait(command, epoch, 4000, status, rdata);
    ring_key.put(1);
  endtask

  // Busy is legal only in the windows that a test opens with busy_allowed
  function automatic void check_busy(logic [2:0] status, logic [15:0] addr);
    if (status == STATUS_BUSY && !busy_allowed) begin
      fail($sformatf("command to %h answered busy with no other clk command outstanding", addr));
    end
  endfunction

  task automatic ring_read(logic [15:0] addr, output logic [63:0] rdata);
    logic [2:0] status;
    int tries;
    tries = 0;
    do begin
      ring_access(CMD_READ, addr, 64'd0, status, rdata);
      check_busy(status, addr);
      tries++;
    end while (status == STATUS_BUSY && tries < 200);
    if (status != STATUS_DONE) begin
      fail($sformatf("ring read of %h answered status %0d", addr, status));
    end
  endtask

  task automatic ring_write(logic [15:0] addr, logic [63:0] data);
    logic [2:0] status;
    logic [63:0] rdata;
    int tries;
    tries = 0;
    do begin
      ring_access(CMD_WRITE, addr, data, status, rdata);
      check_busy(status, addr);
      tries++;
    end while (status == STATUS_BUSY && tries < 200);
    if (status != STATUS_DONE) begin
      fail($sformatf("ring write of %h answered status %0d", addr, status));
    end
  endtask

  // Write one table row; lookups may see either value until the answer
  task automatic table_write(int t, int r, logic [63:0] data);
    logic [2:0] status;
    logic [63:0] rdata;
    int tries;
    tries = 0;
    do begin
      int index;
      index = model.table_write_sent(t, r, data, cycle);
      ring_access(CMD_WRITE, ADDR_TABLE + 16'(64 * t + r), data, status, rdata);
      model.table_write_answered(t, r, index, status == STATUS_DONE, cycle);
      check_busy(status, ADDR_TABLE + 16'(64 * t + r));
      tries++;
    end while (status == STATUS_BUSY && tries < 200);
    if (status != STATUS_DONE) begin
      fail($sformatf("TABLE write of table %0d row %0d answered status %0d", t, r, status));
    end
  endtask

  task automatic expect_status(logic [3:0] cmd, logic [15:0] addr, logic [63:0] data, logic [2:0] expected,
                               string what);
    logic [2:0] status;
    logic [63:0] rdata;
    ring_access(cmd, addr, data, status, rdata);
    if (status != expected) begin
      fail($sformatf("%s: cmd %0d addr %h answered status %0d, expected %0d", what, cmd, addr, status, expected));
    end
  endtask

  // Common steps

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  function automatic bit port_idle(int p);
    return directed[p].size() == 0 && !req_valid[p] && model.ports[p].in_flight() == 0;
  endfunction

  // Wait until the named ports have no request left
  task automatic wait_idle(logic [7:0] mask, int limit, string what);
    int waited;
    bit idle;
    waited = 0;
    do begin
      idle = 1;
      for (int p = 0; p < 8; p++) begin
        if (mask[p] && !port_idle(p)) begin
          idle = 0;
        end
      end
      if (!idle) begin
        @(posedge clk);
        waited++;
      end
    end while (!idle && waited < limit);
    if (!idle) begin
      for (int p = 0; p < 8; p++) begin
        if (mask[p] && !port_idle(p)) begin
          fail($sformatf("%s: port %0d still has %0d requests unanswered and %0d unsent after %0d cycles", what, p,
                         model.ports[p].in_flight(), directed[p].size() + req_valid[p], limit));
        end
      end
    end
  endtask

  task automatic send(int p, logic [47:0] va, logic [5:0] ctx, logic [1:0] access, logic priv, logic spec = 1'b0,
                      logic [5:0] reserved = 6'd0);
    directed[p].push_back(make_request(va, ctx, 8'd0, access, priv, spec, reserved));
    port_mode[p] = MODE_DIRECTED;
  endtask

  function automatic logic [47:0] page_va(logic [35:0] vpn, logic [11:0] offset);
    return {vpn, offset};
  endfunction

  // Stop generating and let every port drain
  task automatic stop_traffic(int limit);
    for (int p = 0; p < 8; p++) begin
      if (port_mode[p] != MODE_DIRECTED) begin
        port_mode[p] = MODE_IDLE;
      end
      ready_mode[p] = READY_ALWAYS;
    end
    walk_ready_mode = READY_ALWAYS;
    wait_idle(8'hFF, limit, "drain");
  endtask

  function automatic int walks_for(int p, logic [5:0] ctx, logic [35:0] vpn, longint since);
    int count;
    count = 0;
    foreach (walk_log[i]) begin
      if (walk_log[i].port == p && walk_log[i].ctx == ctx && walk_log[i].vpn == vpn && walk_log[i].accept_cycle >= since) begin
        count++;
      end
    end
    return count;
  endfunction

  // Page k of shared context 3 + c: one tag, set 4k + c
  function automatic logic [35:0] shared_page(int c, int k);
    return {24'h0AB_CD0 + 24'(c), 6'd0, 6'(4 * k + c)};
  endfunction

  // Answers on a page since a cycle, for directed checks (walked_rule 1: must walk, 2: must hit)
  function automatic int answers_for(int p, logic [5:0] ctx, logic [35:0] vpn, longint since, int walked_rule,
                                     logic [27:0] ppn, bit check_ppn, ref int wrong);
    int count;
    count = 0;
    wrong = 0;
    foreach (answers[p][i]) begin
      if (answers[p][i].cycle >= since && request_ctx(answers[p][i].request) == ctx
          && request_vpn(answers[p][i].request) == vpn) begin
        count++;
        if ((walked_rule == 1 && !answers[p][i].response[55]) || (walked_rule == 2 && answers[p][i].response[55])) begin
          wrong++;
        end
        if (check_ppn && answers[p][i].response[39:12] != ppn) begin
          wrong++;
        end
      end
    end
    return count;
  endfunction

  // Context entry and fully permissive rows for a context
  task automatic open_context(logic [5:0] ctx, logic [5:0] vm);
    table_write(TABLE_S1, ctx, {64{1'b1}});
    table_write(TABLE_KEY, ctx, {64{1'b1}});
    table_write(TABLE_S2, vm, {64{1'b1}});
    table_write(TABLE_CONTEXT, ctx, {57'd0, 1'b1, vm});
  endtask

  // Random rows, mostly permissive so that hits dominate
  task automatic random_context(logic [5:0] ctx, logic [5:0] vm, bit enable);
    logic [63:0] s1;
    logic [63:0] key;
    logic [63:0] s2;
    s1 = {random.next(), random.next()} | {random.next(), random.next()} | {random.next(), random.next()};
    key = {random.next(), random.next()} | {random.next(), random.next()} | {random.next(), random.next()};
    s2 = {random.next(), random.next()} | {random.next(), random.next()} | {random.next(), random.next()};
    table_write(TABLE_S1, ctx, s1);
    table_write(TABLE_KEY, ctx, key);
    table_write(TABLE_S2, vm, s2);
    table_write(TABLE_CONTEXT, ctx, {57'd0, enable, vm});
  endtask

  // A translation unlike the page's current one
  function automatic translation_t fresh_translation(logic [5:0] ctx, logic [35:0] vpn);
    translation_t t;
    t = model.pages.lookup(ctx, vpn);
    t.ppn = t.ppn ^ 28'(random.range(1, 28'hFFFFFFF));
    t.walk_fault = 2'd0;
    return t;
  endfunction

  // Remap pages, then queue the invalidation that covers them
  function automatic logic [7:0] remap_and_invalidate(int scope, logic [5:0] ctx, logic [35:0] vpn,
                                                      logic [5:0] remap_ctx [$], logic [35:0] remap_vpn [$]);
    logic [7:0] tag;
    tag = model.walker.allocate_tag();
    foreach (remap_ctx[i]) begin
      model.pages.remap(remap_ctx[i], remap_vpn[i], fresh_translation(remap_ctx[i], remap_vpn[i]), tag);
    end
    model.walker.queue_invalidation(scope, ctx, vpn, tag);
    return tag;
  endfunction

  task automatic wait_acknowledgment(logic [7:0] tag, int limit, string what);
    int waited;
    waited = 0;
    while (!acknowledgment_cycle.exists(tag) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!acknowledgment_cycle.exists(tag)) begin
      fail($sformatf("%s: invalidation tag %0d not acknowledged within %0d cycles", what, tag, limit));
    end
  endtask

  // Read and pop the whole fault log, then check the overflow count
  task automatic drain_fault_log(bit clear_overflow);
    logic [63:0] head0;
    logic [63:0] head1;
    logic [63:0] count;
    logic [63:0] overflow;
    int popped;
    int empty_reads;
    popped = 0;
    empty_reads = 0;
    while (empty_reads < 2 && popped < 4096) begin
      ring_read(ADDR_FAULT_COUNT, count);
      ring_read(ADDR_FAULT_HEAD1, head1);
      ring_read(ADDR_FAULT_HEAD0, head0);
      if (!head1[63]) begin
        if (head0 != 0) begin
          fail($sformatf("FAULT_HEAD0 %h with the log empty", head0));
        end
        if (count[3:0] != 0) begin
          fail($sformatf("FAULT_COUNT %0d with FAULT_HEAD1 saying empty", count[3:0]));
        end
        empty_reads++;
        wait_cycles(200);
        continue;
      end
      empty_reads = 0;
      if (count[3:0] == 0 || count[3:0] > 8) begin
        fail($sformatf("FAULT_COUNT %0d with an entry at the head", count[3:0]));
      end
      check(model.fault_log.check_entry({head1[7:0], head0}));
      ring_write(ADDR_FAULT_POP, 64'd0);
      popped++;
    end
    ring_read(ADDR_FAULT_OVERFLOW, overflow);
    $display("fault log: %0d entries read, overflow %0d, %0d records made since reset", popped, overflow[15:0],
             model.fault_log.generated());
    check(model.fault_log.check_overflow(overflow[15:0]));
    if (clear_overflow) begin
      ring_write(ADDR_FAULT_OVERFLOW, 64'd0);
      model.fault_log.cleared += overflow[15:0];
      ring_read(ADDR_FAULT_OVERFLOW, overflow);
      if (overflow[15:0] != 0) begin
        fail($sformatf("FAULT_OVERFLOW %0d after a clearing write", overflow[15:0]));
      end
    end
  endtask

  // Both domains through reset at the start
  task automatic start_block();
    for (int p = 0; p < 8; p++) begin
      req_valid[p] = 1'b0;
      req_data[p] = '0;
      rsp_ready[p] = 1'b0;
      port_mode[p] = MODE_IDLE;
      ready_mode[p] = READY_ALWAYS;
      ready_percent[p] = 100;
      valid_percent[p] = 100;
      next_id[p] = 8'(p * 37);
      head_seen[p] = 0;
      last_response_cycle[p] = 0;
      accepted_count[p] = 0;
      answered_count[p] = 0;
      first_ready_cycle[p] = -1;
      virus_step[p] = 0;
    end
    walk_req_ready = 1'b0;
    walk_fill_valid = 1'b0;
    walk_fill_data = '0;
    fill_is_invalidation = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    scan_in = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(12);
    judge = 1;
    wait_ring_cycles(6);
    ring_judge = 1;
    wait_cycles(4);
    #0.3;
    rst_n = 1'b1;
    wait_ring_cycles(2);
    #0.7;
    ring_rst_n = 1'b1;
    wait_cycles(12);
    $display("reset done at %0.3f ns", $realtime);
  endtask

  // Tests

  // Rows and context entries of ports' own contexts, ctx p on VM p
  task automatic open_port_contexts();
    for (int p = 0; p < 8; p++) begin
      open_context(6'(p), 6'(p));
    end
  endtask

  // Four pages per port in four sets, with addresses that toggle most bits
  task automatic warm_virus_pages();
    logic [29:0] pattern;
    logic [35:0] vpn;
    for (int p = 0; p < 8; p++) begin
      pattern = 30'h15555555 ^ (30'(p) << 7);
      vpn = {pattern, 6'h15};
      virus_va[p][0] = {vpn, 12'h5A5};
      virus_va[p][1] = {~vpn, 12'h5A5};
      vpn = {pattern ^ 30'h0F0F0F0F, 6'h0C};
      virus_va[p][2] = {vpn, 12'h5A5};
      virus_va[p][3] = {~vpn, 12'h5A5};
      for (int k = 0; k < 4; k++) begin
        send(p, virus_va[p][k], 6'(p), 2'd0, 1'b1);
      end
    end
    wait_idle(8'hFF, 4000, "warm-up");
  endtask

  // Write random data to rows that no port uses
  task automatic write_unused_row();
    table_write(random.below(4), random.range(48, 63), {random.next(), random.next()});
  endtask

  task automatic test_virus();
    real window_ns;
    real glookups;
    open_port_contexts();
    $display("warming the TLBs");
    warm_virus_pages();
    for (int p = 0; p < 8; p++) begin
      if (walks_for(p, 6'(p), virus_va[p][0][47:12], 0) != 1) begin
        fail($sformatf("port %0d: warm-up page walked %0d times", p, walks_for(p, 6'(p), virus_va[p][0][47:12], 0)));
      end
    end

    // Stream table writes from the ring throughout
    writing = 1;
    writer_done = 0;
    writes = 0;
    fork
      begin
        while (writing) begin
          if (random.chance(30)) begin
            int p;
            p = random.below(8);
            table_write(random.below(3), p, {64{1'b1}});
          end else begin
            write_unused_row();
          end
          writes++;
        end
        writer_done = 1;
      end
    join_none

    $display("all eight ports hitting every cycle");
    for (int p = 0; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
      port_mode[p] = MODE_VIRUS;
    end
    wait_cycles(400);
    window_responses = 0;
    window_bubbles = 0;
    window_misses = 0;
    window_latency = 0;
    window_start = cycle + 2;
    window_end = window_start + 3000;
    for (int p = 0; p < 8; p++) begin
      last_response_cycle[p] = window_start;
    end
    window_open = 1;
    while (cycle <= window_end + 2) begin
      @(posedge clk);
    end
    window_open = 0;
    for (int p = 0; p < 8; p++) begin
      if (last_response_cycle[p] < window_end) begin
        window_bubbles += window_end - last_response_cycle[p];
      end
    end
    wait_cycles(400);
    writing = 0;
    stop_traffic(3000);
    while (!writer_done) begin
      @(posedge clk);
    end

    window_ns = real'(window_end - window_start) * period_ns;
    glookups = real'(window_responses) / window_ns;
    $display("window of %0d cycles: %0d responses, %0d empty port cycles, %0d walked answers, %0d table writes",
             window_end - window_start, window_responses, window_bubbles, window_misses, writes);
    $display("FIGURE virus_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE virus_window_end_ns %0.1f", window_end_ns);
    $display("FIGURE glookups_per_s %0.3f", glookups);
    $display("FIGURE hit_latency_cycles %0d", window_latency);
    if (window_bubbles != 0) begin
      fail($sformatf("%0d port cycles without a response in the steady window", window_bubbles));
    end
    if (window_misses != 0) begin
      fail($sformatf("%0d answers in the steady window came from walks after warm-up", window_misses));
    end
    if (window_latency > 6 || window_latency < 1) begin
      fail($sformatf("hit latency %0d cycles, the specification allows at most 6", window_latency));
    end
    if (writes < 4) begin
      fail($sformatf("only %0d table writes during the workload", writes));
    end
  endtask

  // Joins, fills in the cycle of a join, invalidations and stale walks
  task automatic test_walks();
    logic [35:0] vpn;
    logic [35:0] page [8];
    logic [5:0]  remap_ctx [$];
    logic [35:0] remap_vpn [$];
    logic [7:0]  tag;
    longint since;
    longint release_cycle;
    int wrong;
    int count;
    translation_t fresh;
    keep_answers = 1;
    for (int c = 0; c < 8; c++) begin
      open_context(6'(c), 6'(c));
    end

    // Joins on every port, one walk per port
    $display("joins: six misses on one page per port");
    fill_delay_min = 150;
    fill_delay_max = 150;
    vpn = 36'h1234_5670_3;
    since = cycle + 1;
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 6; j++) begin
        send(p, page_va(vpn, 12'(j * 12'h111)), 6'd1, 2'(j % 4), 1'b1);
      end
    end
    wait_idle(8'hFF, 4000, "joins");
    for (int p = 0; p < 8; p++) begin
      count = walks_for(p, 6'd1, vpn, since);
      if (count != 1) begin
        fail($sformatf("port %0d: %0d walks for six misses on one page, expected one", p, count));
      end
      count = answers_for(p, 6'd1, vpn, since, 1, '0, 0, wrong);
      if (count != 6 || wrong != 0) begin
        fail($sformatf("port %0d: %0d answers to the joined misses, %0d not marked walked", p, count, wrong));
      end
    end

    // A second and third miss meeting the fill at every offset
    $display("joins around the fill's cycle");
    fill_delay_min = 30;
    fill_delay_max = 30;
    for (int offset = 16; offset < 56; offset++) begin
      for (int p = 0; p < 8; p++) begin
        page[p] = {16'h0F00 + 16'(offset), 14'(p), 6'(offset)};
        send(p, page_va(page[p], 12'h010), 6'd2, 2'd0, 1'b1);
      end
      wait_cycles(offset);
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(page[p], 12'h020), 6'd2, 2'd1, 1'b0);
      end
      @(posedge clk);
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(page[p], 12'h030), 6'd2, 2'd2, 1'b1);
      end
      wait_idle(8'hFF, 3000, "fill-cycle joins");
    end

    // Each scope with one port holding hits on a covered entry
    fill_delay_min = 8;
    fill_delay_max = 40;
    for (int scope = SCOPE_PAGE; scope >= SCOPE_ALL; scope--) begin
      int held;
      logic [5:0] ctx;
      logic [5:0] kept_ctx [$];
      logic [35:0] kept_vpn [$];
      held = (scope == SCOPE_PAGE) ? 5 : (scope == SCOPE_CONTEXT) ? 1 : 6;
      ctx = (scope == SCOPE_PAGE) ? 6'd3 : (scope == SCOPE_CONTEXT) ? 6'd4 : 6'd5;

      // Warm sixteen pages of one tag in each of ctx 3, 4 and 5, one page per set
      for (int p = 0; p < 8; p++) begin
        for (int c = 0; c < 3; c++) begin
          for (int k = 0; k < 16; k++) begin
            send(p, page_va(shared_page(c, k), 12'h100), 6'(3 + c), 2'd0, 1'b1);
          end
        end
      end
      wait_idle(8'hFF, 6000, "warm shared pages");

      $display("scope %0d invalidation with port %0d holding its responses", scope, held);
      ready_mode[held] = READY_HOLD;
      for (int j = 0; j < 10; j++) begin
        send(held, page_va(shared_page(ctx - 3, j % 2), 12'(j)), ctx, 2'd0, 1'b1);
      end
      wait_cycles(40);
      remap_ctx.delete();
      remap_vpn.delete();
      kept_ctx.delete();
      kept_vpn.delete();
      for (int c = 0; c < 3; c++) begin
        for (int k = 0; k < 16; k++) begin
          if ((scope == SCOPE_PAGE && c == 0 && k == 0) || (scope == SCOPE_CONTEXT && c == 1) || scope == SCOPE_ALL) begin
            if (scope != SCOPE_ALL || c == 2 || k % 4 == 0) begin
              remap_ctx.push_back(6'(3 + c));
              remap_vpn.push_back(shared_page(c, k));
            end
          end else begin
            kept_ctx.push_back(6'(3 + c));
            kept_vpn.push_back(shared_page(c, k));
          end
        end
      end

      // An all-scope invalidation carries unrelated ctx and vpn fields
      if (scope == SCOPE_ALL) begin
        tag = remap_and_invalidate(scope, 6'd63, 36'h0_0000_0ABC, remap_ctx, remap_vpn);
      end else begin
        tag = remap_and_invalidate(scope, ctx, remap_vpn[0], remap_ctx, remap_vpn);
      end
      wait_cycles(400);
      if (acknowledgment_cycle.exists(tag)) begin
        fail($sformatf("scope %0d invalidation acknowledged while port %0d held answers of covered hits", scope, held));
      end
      release_cycle = cycle;
      ready_mode[held] = READY_ALWAYS;
      wait_acknowledgment(tag, 2000, "drained invalidation");
      wait_idle(8'hFF, 3000, "held port after invalidation");

      // Covered pages walk to their new frames, the others still hit
      since = cycle + 1;
      for (int p = 0; p < 8; p++) begin
        foreach (remap_vpn[i]) begin
          send(p, page_va(remap_vpn[i], 12'h0F0), remap_ctx[i], 2'd0, 1'b1);
        end
        foreach (kept_vpn[i]) begin
          send(p, page_va(kept_vpn[i], 12'h0F8), kept_ctx[i], 2'd0, 1'b1);
        end
      end
      wait_idle(8'hFF, 6000, "accesses after invalidation");
      for (int p = 0; p < 8; p++) begin
        foreach (remap_vpn[i]) begin
          fresh = model.pages.lookup(remap_ctx[i], remap_vpn[i]);
          count = answers_for(p, remap_ctx[i], remap_vpn[i], since, (p != held) ? 1 : 0, fresh.ppn, 1, wrong);
          if (count != 1 || wrong != 0) begin
            fail($sformatf("port %0d: first access to ctx %0d vpn %h after the scope %0d invalidation did not walk to the new page",
                           p, remap_ctx[i], remap_vpn[i], scope));
          end
        end
        foreach (kept_vpn[i]) begin
          count = answers_for(p, kept_ctx[i], kept_vpn[i], since, 2, '0, 0, wrong);
          if (count != 1 || wrong != 0) begin
            fail($sformatf("port %0d: ctx %0d vpn %h, not covered by the scope %0d invalidation, no longer hits", p,
                           kept_ctx[i], kept_vpn[i], scope));
          end
        end
      end
    end

    // Invalidations of every scope in mid-traffic
    $display("invalidations in mid-traffic");
    for (int p = 0; p < 8; p++) begin
      random_ctx[p].delete();
      random_ctx[p].push_back(6'd3);
      random_ctx[p].push_back(6'd4);
      random_ctx[p].push_back(6'(p));
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 60 + 5 * p;
      valid_percent[p] = 80;
    end
    random_vpn.delete();
    for (int k = 0; k < 12; k++) begin
      random_vpn.push_back({28'h00A_BCDE, 8'(k)});
    end
    walk_ready_mode = READY_RANDOM;
    walk_ready_percent = 70;
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_RANDOM;
    end
    for (int i = 0; i < 24; i++) begin
      int scope;
      logic [5:0] ctx;
      scope = random.below(4);
      ctx = random.chance(50) ? 6'd3 : 6'd4;
      vpn = random_vpn[random.below(random_vpn.size())];
      remap_ctx.delete();
      remap_vpn.delete();
      remap_ctx.push_back(ctx);
      remap_vpn.push_back(vpn);
      void'(remap_and_invalidate(scope, ctx, vpn, remap_ctx, remap_vpn));
      wait_cycles(random.range(20, 150));
    end
    stop_traffic(6000);
    count = 0;
    while ((model.walker.unacknowledged.size() != 0 || model.walker.waiting.size() != 0) && count < 500) begin
      wait_cycles(10);
      count++;
    end
    if (model.walker.unacknowledged.size() != 0 || model.walker.waiting.size() != 0) begin
      fail($sformatf("%0d invalidations never acknowledged", model.walker.unacknowledged.size()));
    end

    // A page invalidated during its walk, then a new miss to it
    $display("page invalidation during an outstanding walk");
    vpn = 36'h7_7777_7707;
    hold_new_walks = 1;
    since = cycle + 1;
    send(2, page_va(vpn, 12'h001), 6'd5, 2'd0, 1'b1);
    count = 0;
    while (walks_for(2, 6'd5, vpn, since) == 0 && count < 500) begin
      @(posedge clk);
      count++;
    end
    hold_new_walks = 0;
    if (count >= 500) begin
      fail("no walk for the first miss");
    end
    remap_ctx.delete();
    remap_vpn.delete();
    remap_ctx.push_back(6'd5);
    remap_vpn.push_back(vpn);
    tag = remap_and_invalidate(SCOPE_PAGE, 6'd5, vpn, remap_ctx, remap_vpn);
    fresh = model.pages.lookup(6'd5, vpn);
    wait_acknowledgment(tag, 1500, "an acknowledgment never waits for a walk");
    send(2, page_va(vpn, 12'h002), 6'd5, 2'd0, 1'b1);
    count = 0;
    while (walks_for(2, 6'd5, vpn, since) < 2 && count < 500) begin
      @(posedge clk);
      count++;
    end
    if (count >= 500) begin
      fail("a miss to a page invalidated during its walk joined the stale walk instead of walking again");
    end
    wait_cycles(60);
    foreach (model.walker.walks[i]) begin
      if (model.walker.walks[i].held) begin
        model.walker.walks[i].held = 0;
        model.walker.walks[i].due_cycle = cycle;
      end
    end
    wait_idle(8'hFF, 3000, "stale walk");
    count = answers_for(2, 6'd5, vpn, since, 1, fresh.ppn, 1, wrong);
    if (count != 2 || wrong != 0) begin
      fail($sformatf("stale walk: %0d answers, %0d not from the new translation", count, wrong));
    end

    // A context invalidation right behind a fill, at several gaps
    for (int gap = 0; gap < 4; gap++) begin
      int p;
      walk_t held_walk;
      p = 4 + gap;
      $display("context invalidation %0d cycles behind a fill on port %0d", gap, p);
      vpn = {28'h0D0_0000, 8'(gap)};
      hold_new_walks = 1;
      since = cycle + 1;
      send(p, page_va(vpn, 12'h004), 6'd6, 2'd0, 1'b1);
      count = 0;
      while (walks_for(p, 6'd6, vpn, since) == 0 && count < 500) begin
        @(posedge clk);
        count++;
      end
      hold_new_walks = 0;
      remap_ctx.delete();
      remap_vpn.delete();
      remap_ctx.push_back(6'd6);
      remap_vpn.push_back(vpn);
      chase_vpn = vpn;
      chase_gap = gap;
      chase_armed = 1;
      tag = remap_and_invalidate(SCOPE_CONTEXT, 6'd6, vpn, remap_ctx, remap_vpn);
      fresh = model.pages.lookup(6'd6, vpn);
      foreach (model.walker.walks[i]) begin
        if (model.walker.walks[i].held) begin
          model.walker.walks[i].held = 0;
          model.walker.walks[i].due_cycle = cycle;
        end
      end
      wait_acknowledgment(tag, 1500, "context invalidation behind a fill");
      wait_idle(8'hFF, 3000, "fill before invalidation");
      since = cycle + 1;
      send(p, page_va(vpn, 12'h008), 6'd6, 2'd0, 1'b1);
      wait_idle(8'hFF, 3000, "access after context invalidation");
      count = answers_for(p, 6'd6, vpn, since, 0, fresh.ppn, 1, wrong);
      if (count != 1 || wrong != 0) begin
        fail($sformatf("port %0d: access after the context invalidation hit the translation installed before it", p));
      end
    end
    miss_queue_flow_control(28'h0E7_0000);
  endtask

  // Misses with every walk blocked fill the queue up to its reserve, then the port stops.
  // Ports 0 and 1 share a column, so their walks wait in the top side by side.
  task automatic miss_queue_flow_control(logic [27:0] base);
    longint accepted [2];
    longint since;
    int miss_depth;

    // MISS_DEPTH is 8 unless +miss_depth names another legal depth
    if (!$value$plusargs("miss_depth=%d", miss_depth)) begin
      miss_depth = 8;
    end
    $display("miss queue flow control with walk_req_ready low");
    walk_ready_mode = READY_HOLD;
    wait_cycles(4);
    since = cycle + 1;
    for (int p = 0; p < 2; p++) begin
      accepted[p] = accepted_count[p];
      for (int k = 0; k < 24; k++) begin
        send(p, page_va({base + 28'(k), 8'(k)}, 12'h000), 6'(p), 2'd0, 1'b1);
      end
    end
    send(0, page_va({28'h00A_BCDE, 8'd0}, 12'h000), 6'd3, 2'd0, 1'b1);
    wait_cycles(300);
    for (int p = 0; p < 2; p++) begin
      accepted[p] = accepted_count[p] - accepted[p];
      $display("port %0d took %0d of %0d requests with every walk blocked", p, accepted[p], (p == 0) ? 25 : 24);
      if (accepted[p] < miss_depth - 4 || accepted[p] > miss_depth) begin
        fail($sformatf("port %0d took %0d misses with every walk blocked; with MISS_DEPTH %0d it must take new requests while at most %0d entries are in use, and no more than the queue holds",
                       p, accepted[p], miss_depth, miss_depth - 5));
      end
    end
    walk_ready_mode = READY_ALWAYS;
    wait_idle(8'h03, 4000, "blocked misses");
    for (int p = 0; p < 2; p++) begin
      check_walk_order(p, 6'(p), base, int'(accepted[p]), since);
    end
  endtask

  // Check that a port's walks left on walk_req in the order it sent them. The port took
  // misses to pages base + k in k order with its queue empty and no walk answered, so it
  // allocated them entries in that order and sent their walks lowest entry first.
  function automatic void check_walk_order(int p, logic [5:0] ctx, logic [27:0] base, int expected, longint since);
    string order;
    int seen;
    int k;
    order = "";
    seen = 0;
    foreach (walk_log[i]) begin
      if (walk_log[i].port == p && walk_log[i].ctx == ctx && walk_log[i].accept_cycle >= since
          && walk_log[i].vpn[35:8] - base < 28'(expected)) begin
        k = int'(walk_log[i].vpn[35:8] - base);
        order = {order, $sformatf(" %0d", k)};
        if (k != seen) begin
          fail($sformatf("port %0d: walk for page %0d left on walk_req as walk %0d of the port; the port sent it as walk %0d",
                         p, k, seen, k));
        end
        seen++;
      end
    end
    $display("port %0d: walks of the blocked misses left in the order%s", p, order);
    if (seen != expected) begin
      fail($sformatf("port %0d: %0d walks left for %0d misses taken with every walk blocked", p, seen, expected));
    end
  endfunction

  // Table writes and invalidations that wait for held responses
  task automatic test_drain();
    logic [7:0] tag;
    logic [5:0] remap_ctx [$];
    logic [35:0] remap_vpn [$];
    logic [35:0] shared [4];
    longint release_cycle;
    longint done_cycle;
    for (int c = 0; c < 9; c++) begin
      open_context(6'(c), 6'(c));
    end
    for (int k = 0; k < 4; k++) begin
      shared[k] = {28'h0E0_1234, 8'(k * 3)};
    end
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        send(p, page_va(shared[k], 12'h020), 6'd8, 2'd0, 1'b0);
      end
    end
    wait_idle(8'hFF, 4000, "warm shared pages");
    random_vpn.delete();
    for (int k = 0; k < 4; k++) begin
      random_vpn.push_back(shared[k]);
    end
    for (int p = 0; p < 8; p++) begin
      random_ctx[p].delete();
      random_ctx[p].push_back(6'd8);
      valid_percent[p] = 90;
    end

    // Table write with ports 3 and 5 holding responses
    $display("TABLE write while ports 3 and 5 hold their responses");
    for (int p = 0; p < 8; p++) begin
      if (p != 3 && p != 5) begin
        port_mode[p] = MODE_RANDOM;
      end
    end
    ready_mode[3] = READY_HOLD;
    ready_mode[5] = READY_HOLD;
    for (int j = 0; j < 12; j++) begin
      send(3, page_va(shared[j % 4], 12'(j)), 6'd8, 2'd0, 1'b0);
      send(5, page_va(shared[j % 4], 12'(j)), 6'd8, 2'd0, 1'b0);
    end
    wait_cycles(60);
    done_flag = 0;
    fork
      begin
        table_write(TABLE_S1, 8, {16{4'h7}});
        done_flag = 1;
      end
    join_none
    wait_cycles(500);
    if (done_flag) begin
      fail("TABLE write answered while ports 3 and 5 held answers of lookups that read the old row");
    end
    ready_mode[3] = READY_ALWAYS;
    wait_cycles(400);
    if (done_flag) begin
      fail("TABLE write answered while port 5 held answers of lookups that read the old row");
    end
    release_cycle = cycle;
    ready_mode[5] = READY_ALWAYS;
    while (!done_flag && cycle < release_cycle + 3000) begin
      @(posedge clk);
    end
    if (!done_flag) begin
      fail("TABLE write not answered after every port drained");
    end
    stop_traffic(3000);

    // Unprivileged accesses now fault on every port
    for (int p = 0; p < 8; p++) begin
      send(p, page_va(shared[p % 4], 12'h0AA), 6'd8, 2'd0, 1'b0);
    end
    wait_idle(8'hFF, 3000, "after the TABLE write");

    // Table write overlapping an invalidation, port 0 holding
    $display("TABLE write overlapping an invalidation while port 0 holds");
    for (int round = 0; round < 2; round++) begin
      ready_mode[0] = READY_HOLD;
      for (int j = 0; j < 10; j++) begin
        send(0, page_va(shared[round], 12'(j)), 6'd8, 2'd0, 1'b1);
      end
      wait_cycles(50);
      done_flag = 0;
      remap_ctx.delete();
      remap_vpn.delete();
      remap_ctx.push_back(6'd8);
      remap_vpn.push_back(shared[round]);
      if (round == 0) begin
        fork
          begin
            table_write(TABLE_S2, 8, {16'd0, {16{3'b011}}});
            done_flag = 1;
          end
        join_none
        wait_cycles(20);
        tag = remap_and_invalidate(SCOPE_PAGE, 6'd8, shared[round], remap_ctx, remap_vpn);
      end else begin
        tag = remap_and_invalidate(SCOPE_PAGE, 6'd8, shared[round], remap_ctx, remap_vpn);
        wait_cycles(20);
        fork
          begin
            table_write(TABLE_KEY, 8, {64{1'b1}} ^ {8{6'b000100, 2'b00}});
            done_flag = 1;
          end
        join_none
      end
      wait_cycles(500);
      if (done_flag || acknowledgment_cycle.exists(tag)) begin
        fail($sformatf("round %0d: TABLE answered %0d, acknowledged %0d while port 0 held lookups that read the old state",
                       round, done_flag, acknowledgment_cycle.exists(tag)));
      end
      release_cycle = cycle;
      ready_mode[0] = READY_ALWAYS;
      wait_acknowledgment(tag, 3000, "invalidation overlapping a TABLE write");
      while (!done_flag && cycle < release_cycle + 3000) begin
        @(posedge clk);
      end
      if (!done_flag) begin
        fail("TABLE write overlapping an invalidation never answered");
      end
      wait_idle(8'hFF, 3000, "overlap");
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(shared[round], 12'h0BB), 6'd8, 2'd3, 1'b1);
      end
      wait_idle(8'hFF, 3000, "after the overlap");
    end

    // Table write drained, then an invalidation behind a second held batch
    $display("TABLE write drain pulse followed by an invalidation with lookups in flight");
    ready_mode[0] = READY_HOLD;
    for (int j = 0; j < 10; j++) begin
      send(0, page_va(shared[2], 12'(j)), 6'd8, 2'd0, 1'b1);
    end
    wait_cycles(50);
    done_flag = 0;
    fork
      begin
        table_write(TABLE_S1, 8, {64{1'b1}});
        done_flag = 1;
      end
    join_none
    wait_cycles(300);
    ready_mode[0] = READY_ALWAYS;
    while (!done_flag) begin
      @(posedge clk);
    end
    wait_idle(8'h01, 3000, "first batch");
    ready_mode[0] = READY_HOLD;
    for (int j = 0; j < 10; j++) begin
      send(0, page_va(shared[3], 12'(j)), 6'd8, 2'd0, 1'b1);
    end
    wait_cycles(50);
    remap_ctx.delete();
    remap_vpn.delete();
    remap_ctx.push_back(6'd8);
    remap_vpn.push_back(shared[3]);
    tag = remap_and_invalidate(SCOPE_PAGE, 6'd8, shared[3], remap_ctx, remap_vpn);
    wait_cycles(400);
    if (acknowledgment_cycle.exists(tag)) begin
      fail("invalidation acknowledged while port 0 held hits on the invalidated page");
    end
    ready_mode[0] = READY_ALWAYS;
    wait_acknowledgment(tag, 3000, "second batch");
    wait_idle(8'hFF, 3000, "second batch");
    marks_with_port_held(shared);
    table_write_behind_fills(6);
  endtask

  function automatic int held_walks();
    int count;
    count = 0;
    foreach (model.walker.walks[i]) begin
      if (model.walker.walks[i].held) begin
        count++;
      end
    end
    return count;
  endfunction

  // One TABLE write per round, so that the rounds put it in every drain mark
  // in turn. Every port holds hits that read the old row, and the fills of
  // held walks reach every partition behind the write.
  task automatic table_write_behind_fills(int rounds);
    logic [35:0] warm [8];
    longint      release_cycle;
    int          count;
    int          held_answers [8];
    $display("TABLE writes held by every port while fills arrive behind them");
    for (int p = 0; p < 8; p++) begin
      warm[p] = {28'h0E6_0000, 2'(p), 6'(20 + p)};
      send(p, page_va(warm[p], 12'h000), 6'd8, 2'd0, 1'b1);
    end
    wait_idle(8'hFF, 3000, "warm pages");
    for (int round = 0; round < rounds; round++) begin

      // One held walk and three held hits on every port
      for (int p = 0; p < 8; p++) begin
        ready_mode[p] = READY_HOLD;
      end
      hold_new_walks = 1;
      for (int p = 0; p < 8; p++) begin
        send(p, page_va({28'h0E7_0000 + 28'(round), 2'(p), 6'(30 + p)}, 12'h000), 6'd8, 2'd0, 1'b1);
      end
      count = 0;
      while (held_walks() < 8 && count < 500) begin
        @(posedge clk);
        count++;
      end
      hold_new_walks = 0;
      if (count >= 500) begin
        fail($sformatf("round %0d: only %0d of eight misses walked", round, held_walks()));
      end
      for (int j = 0; j < 3; j++) begin
        for (int p = 0; p < 8; p++) begin
          send(p, page_va(warm[p], 12'hD00 + 12'(j)), 6'd8, 2'd0, 1'b1);
        end
      end
      wait_cycles(40);

      // The write, then the fills
      done_flag = 0;
      fork
        begin
          table_write(TABLE_S1, 62, {16{4'(round + 1)}});
          done_flag = 1;
          done_flag_cycle = cycle;
        end
      join_none
      wait_cycles(150);
      foreach (model.walker.walks[i]) begin
        if (model.walker.walks[i].held) begin
          model.walker.walks[i].held = 0;
          model.walker.walks[i].due_cycle = cycle;
        end
      end
      wait_cycles(250);
      if (model.walker.walks.size() != 0) begin
        fail($sformatf("round %0d: %0d fills not taken with a TABLE write outstanding", round,
                       model.walker.walks.size()));
      end
      if (done_flag) begin
        fail($sformatf("round %0d: TABLE write answered while every port held hits that read the old row", round));
      end

      // Release: the write is answered after every held hit
      release_cycle = cycle;
      for (int p = 0; p < 8; p++) begin
        ready_mode[p] = READY_ALWAYS;
      end
      while (!done_flag && cycle < release_cycle + 3000) begin
        @(posedge clk);
      end
      if (!done_flag) begin
        fail($sformatf("round %0d: TABLE write never answered after the ports drained", round));
      end
      wait_idle(8'hFF, 3000, "ports after the TABLE write");
      for (int p = 0; p < 8; p++) begin
        held_answers[p] = 0;
        foreach (answers[p][i]) begin
          if (answers[p][i].cycle > release_cycle && answers[p][i].request[11:8] == 4'hD) begin
            held_answers[p]++;
            if (done_flag && done_flag_cycle <= answers[p][i].cycle) begin
              fail($sformatf("round %0d: TABLE write answered at %0d, before port %0d answered a held hit at %0d", round,
                             done_flag_cycle, p, answers[p][i].cycle));
            end
          end
        end
        if (held_answers[p] != 3) begin
          fail($sformatf("round %0d: port %0d answered %0d of its three held hits after the release", round, p,
                         held_answers[p]));
        end
      end
    end
  endtask

  // Four invalidations and a TABLE write outstanding while port 0 holds its
  // responses: partition 0 keeps taking messages, so fills and lookups of the
  // other ports flow, and nothing completes before port 0 drains
  task automatic marks_with_port_held(logic [35:0] shared [4]);
    logic [7:0]  tags [4];
    logic [5:0]  remap_ctx [$];
    logic [35:0] remap_vpn [$];
    logic [35:0] miss_page [3];
    longint      fills_before;
    longint      answered_before [8];
    longint      release_cycle;
    int          count;
    int          held_answers;
    keep_answers = 1;
    $display("four invalidations and a TABLE write with port 0 holding its responses");

    // Three walks of port 0 held at the walker, then four hits waiting in its output buffer
    ready_mode[0] = READY_HOLD;
    hold_new_walks = 1;
    for (int k = 0; k < 3; k++) begin
      miss_page[k] = {28'h0E3_0000 + 28'(k), 8'(16 * k + 9)};
      send(0, page_va(miss_page[k], 12'h0D0), 6'd8, 2'd0, 1'b1);
    end
    count = 0;
    while ((walks_for(0, 6'd8, miss_page[0], 0) + walks_for(0, 6'd8, miss_page[1], 0)
            + walks_for(0, 6'd8, miss_page[2], 0)) < 3 && count < 500) begin
      @(posedge clk);
      count++;
    end
    hold_new_walks = 0;
    if (count >= 500) begin
      fail("port 0: three misses did not all walk");
    end
    for (int j = 0; j < 4; j++) begin
      send(0, page_va(shared[j], 12'hC00 + 12'(j)), 6'd8, 2'd0, 1'b1);
    end
    wait_cycles(40);
    if (rsp_valid[0] !== 1'b1) begin
      fail("port 0: no response waiting with rsp_ready held low");
    end

    // Misses and hits on the other ports
    random_vpn.delete();
    for (int k = 0; k < 4; k++) begin
      random_vpn.push_back(shared[k]);
    end
    for (int k = 0; k < 60; k++) begin
      random_vpn.push_back({28'h0E4_0000 + 28'(k), 8'(k)});
    end
    for (int p = 1; p < 8; p++) begin
      ready_mode[p] = READY_ALWAYS;
      valid_percent[p] = 90;
      port_mode[p] = MODE_RANDOM;
    end
    walk_ready_mode = READY_ALWAYS;
    fill_delay_min = 4;
    fill_delay_max = 30;
    wait_cycles(50);

    // Four page invalidations, the walker's limit, and one TABLE write
    for (int k = 0; k < 4; k++) begin
      remap_ctx.delete();
      remap_vpn.delete();
      remap_ctx.push_back(6'd8);
      remap_vpn.push_back(shared[k]);
      tags[k] = remap_and_invalidate(SCOPE_PAGE, 6'd8, shared[k], remap_ctx, remap_vpn);
    end
    done_flag = 0;
    fork
      begin
        table_write(TABLE_S2, 8, {16'd0, {16{3'b111}}});
        done_flag = 1;
        done_flag_cycle = cycle;
      end
    join_none

    // Give the write time to cross from the ring and reach every partition
    count = 0;
    while (model.walker.waiting.size() != 0 && count < 500) begin
      @(posedge clk);
      count++;
    end
    wait_cycles(150);

    // Let the held walks return: their fills must reach partition 0 behind the five marks
    fills_before = model.walker.fills_sent;
    for (int p = 1; p < 8; p++) begin
      answered_before[p] = answered_count[p];
    end
    foreach (model.walker.walks[i]) begin
      if (model.walker.walks[i].held) begin
        model.walker.walks[i].held = 0;
        model.walker.walks[i].due_cycle = cycle;
      end
    end
    wait_cycles(400);
    count = 0;
    for (int p = 1; p < 8; p++) begin
      count += int'(answered_count[p] - answered_before[p]);
    end
    $display("%0d fills taken and %0d answers on ports 1 to 7 in 400 cycles with five operations waiting for port 0",
             model.walker.fills_sent - fills_before, count);
    foreach (model.walker.walks[i]) begin
      if (model.walker.walks[i].port == 0) begin
        fail($sformatf("port 0: fill of slot %0d not taken with five operations outstanding in partition 0",
                       model.walker.walks[i].slot));
      end
    end
    if (model.walker.fills_sent - fills_before < 20) begin
      fail($sformatf("only %0d fills taken in 400 cycles while port 0 held its responses",
                     model.walker.fills_sent - fills_before));
    end
    for (int p = 1; p < 8; p++) begin
      if (answered_count[p] - answered_before[p] < 100) begin
        fail($sformatf("port %0d: only %0d answers in 400 cycles while port 0 held its responses", p,
                       answered_count[p] - answered_before[p]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (acknowledgment_cycle.exists(tags[k])) begin
        fail($sformatf("invalidation tag %0d acknowledged while port 0 held lookups older than it", tags[k]));
      end
    end
    if (done_flag) begin
      fail("TABLE write answered while port 0 held lookups that read the old row");
    end

    // Release port 0: every completion comes after its four held hits are answered
    release_cycle = cycle;
    ready_mode[0] = READY_ALWAYS;
    for (int k = 0; k < 4; k++) begin
      wait_acknowledgment(tags[k], 3000, "invalidation behind port 0");
    end
    while (!done_flag && cycle < release_cycle + 3000) begin
      @(posedge clk);
    end
    if (!done_flag) begin
      fail("TABLE write never answered after port 0 drained");
    end
    held_answers = 0;
    foreach (answers[0][i]) begin
      if (answers[0][i].cycle > release_cycle && answers[0][i].request[11:8] == 4'hC) begin
        held_answers++;
        for (int k = 0; k < 4; k++) begin
          if (acknowledgment_cycle.exists(tags[k]) && acknowledgment_cycle[tags[k]] <= answers[0][i].cycle) begin
            fail($sformatf("invalidation tag %0d acknowledged at %0d, before the held hit answered at %0d", tags[k],
                           acknowledgment_cycle[tags[k]], answers[0][i].cycle));
          end
        end
        if (done_flag && done_flag_cycle <= answers[0][i].cycle) begin
          fail($sformatf("TABLE write answered at %0d, before the held hit answered at %0d", done_flag_cycle,
                         answers[0][i].cycle));
        end
      end
    end
    if (held_answers != 4) begin
      fail($sformatf("port 0: %0d of the four held hits answered after the release", held_answers));
    end
    stop_traffic(3000);
  endtask

  // Fault storm with walks blocked and the log full
  task automatic test_faults();
    logic [63:0] count;
    logic [35:0] page;
    int kind;
    open_port_contexts();
    table_write(TABLE_S1, 9, {16{4'hD}});
    table_write(TABLE_KEY, 9, {64{1'b1}});
    table_write(TABLE_S2, 9, {64{1'b1}});
    table_write(TABLE_CONTEXT, 9, {57'd0, 1'b1, 6'd9});
    table_write(TABLE_CONTEXT, 40, 64'd0);
    for (int p = 0; p < 8; p++) begin
      send(p, page_va({28'h0F0_0000, 8'(p)}, 12'h000), 6'd9, 2'd0, 1'b1);
    end
    wait_idle(8'hFF, 3000, "warm");

    for (int round = 0; round < 2; round++) begin
      $display("fault storm %0d: walk_req_ready low, %0s", round, round == 0 ? "log never read" : "responses stalled");
      walk_ready_mode = READY_HOLD;
      for (int p = 0; p < 8; p++) begin
        send(p, page_va({28'h0F1_0000 + 28'(round), 8'(p)}, 12'h000), 6'(p), 2'd0, 1'b1);
        send(p, page_va({28'h0F2_0000 + 28'(round), 8'(p)}, 12'h000), 6'(p), 2'd1, 1'b0);
      end
      wait_cycles(30);
      for (int p = 0; p < 8; p++) begin
        ready_mode[p] = (round == 0) ? READY_ALWAYS : READY_RANDOM;
        ready_percent[p] = 50;
        for (int j = 0; j < 120; j++) begin
          kind = random.below(6);
          page = {28'h0F0_0000, 8'(p)};
          case (kind)
            0: send(p, page_va(page, 12'(j)), 6'd9, 2'd0, 1'b1, 1'b0, 6'(random.range(1, 63)));
            1: send(p, page_va(page, 12'(j)), 6'd40, 2'(random.below(4)), 1'b1);
            2: send(p, page_va(page, 12'(j)), 6'd9, 2'd1, 1'b0);
            3: send(p, page_va(page, 12'(j)), 6'd9, 2'd3, 1'b1, 1'b1);
            4: send(p, page_va(page, 12'(j)), 6'd40, 2'd0, 1'b0, 1'b1);
            default: send(p, page_va(page, 12'(j)), 6'd9, 2'd0, 1'b1);
          endcase
        end
      end

      // Faults and hits must finish while the walks stay blocked
      count = 0;
      while (count < 6000) begin
        bit finished;
        finished = 1;
        for (int p = 0; p < 8; p++) begin
          if (directed[p].size() != 0 || req_valid[p] || model.ports[p].in_flight() != 2) begin
            finished = 0;
          end
        end
        if (finished) begin
          break;
        end
        @(posedge clk);
        count++;
      end
      if (count >= 6000) begin
        fail("fault storm not answered while walk_req_ready was low");
      end
      for (int p = 0; p < 8; p++) begin
        ready_mode[p] = READY_ALWAYS;
      end
      wait_cycles(300);
      ring_read(ADDR_FAULT_COUNT, count);
      $display("FAULT_COUNT %0d after the storm", count[3:0]);
      if (count[3:0] != 8) begin
        fail($sformatf("FAULT_COUNT %0d after a storm of %0d records, expected a full log of 8", count[3:0],
                       model.fault_log.generated()));
      end
      drain_fault_log(1);
      walk_ready_mode = READY_ALWAYS;
      wait_idle(8'hFF, 3000, "blocked walks");
    end
    drain_fault_log(0);

    // Back-to-back faults from one partition per column fill its column queue,
    // so the log takes the queue's second entry too
    for (int half = 0; half < 2; half++) begin
      $display("fault bursts on ports %0d, %0d, %0d and %0d with the log empty", half, half + 2, half + 4, half + 6);
      for (int c = 0; c < 4; c++) begin
        for (int j = 0; j < 12; j++) begin
          send(2 * c + half, page_va({28'h0F3_0000, 8'(j)}, 12'(j)), 6'(2 * c + half), 2'(j % 4), 1'(j % 2), 1'b0,
               6'(j + 1));
        end
      end
      wait_idle(8'hFF, 2000, "fault burst");
      wait_cycles(20);
      drain_fault_log(1);
    end

    // A lone record must enter the log exactly once. A second grant before
    // the column's pop reaches the hub would log it twice.
    for (int p = 0; p < 8; p++) begin
      $display("lone fault record on port %0d with the log empty", p);
      send(p, page_va({28'h0F4_0000, 8'(p)}, 12'h000), 6'd40, 2'd0, 1'b1);
      wait_idle(8'hFF, 500, "lone fault");
      wait_cycles(20);
      ring_read(ADDR_FAULT_COUNT, count);
      if (count[3:0] != 1) begin
        fail($sformatf("FAULT_COUNT %0d after one record from port %0d, expected 1", count[3:0], p));
      end
      drain_fault_log(0);
    end
  endtask

  // Every register, statuses, busy and pass-through
  task automatic test_ring();
    logic [63:0] data;
    logic [2:0]  status;
    logic [95:0] command;
    logic [95:0] second;
    logic [95:0] packet;
    logic [95:0] own [$];
    int epoch;
    int write_index;

    // Registers of the ring domain
    $display("ring registers");
    ring_read(ADDR_ID, data);
    if (data[31:0] != ID_VALUE) begin
      fail($sformatf("ID reads %h, expected %h", data[31:0], ID_VALUE));
    end
    ring_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads %b with the clk domain idle and out of reset", data[1:0]));
    end

    // Registers of the clk domain
    open_port_contexts();
    ring_read(ADDR_FAULT_COUNT, data);
    if (data[3:0] != 0) begin
      fail($sformatf("FAULT_COUNT %0d after reset", data[3:0]));
    end
    ring_read(ADDR_FAULT_HEAD1, data);
    if (data[63] != 0) begin
      fail("FAULT_HEAD1 says not empty after reset");
    end
    ring_read(ADDR_FAULT_HEAD0, data);
    if (data != 0) begin
      fail($sformatf("FAULT_HEAD0 %h with the log empty", data));
    end
    ring_read(ADDR_FAULT_OVERFLOW, data);
    if (data[15:0] != 0) begin
      fail($sformatf("FAULT_OVERFLOW %0d after reset", data[15:0]));
    end
    ring_write(ADDR_FAULT_POP, 64'd0);
    ring_write(ADDR_FAULT_OVERFLOW, 64'd0);
    ring_read(ADDR_BIST_RESULT, data);

    // Faults fill the log through the registers
    table_write(TABLE_CONTEXT, 41, 64'd0);
    for (int j = 0; j < 5; j++) begin
      send(j, page_va(36'h1_0000_0000 + 36'(j), 12'(j)), 6'd41, 2'(j % 4), 1'(j % 2));
    end
    wait_idle(8'hFF, 2000, "context faults");
    wait_cycles(100);
    ring_read(ADDR_FAULT_COUNT, data);
    if (data[3:0] != 5) begin
      fail($sformatf("FAULT_COUNT %0d after five context faults", data[3:0]));
    end
    drain_fault_log(1);

    // Error statuses for direction, address and command
    $display("ring error statuses");
    expect_status(CMD_WRITE, ADDR_ID, 64'd1, STATUS_ERROR, "write of ID");
    expect_status(CMD_WRITE, ADDR_STATUS, 64'd1, STATUS_ERROR, "write of STATUS");
    expect_status(CMD_READ, ADDR_TABLE + 16'd5, 64'd0, STATUS_ERROR, "read of TABLE");
    expect_status(CMD_READ, ADDR_TABLE + 16'd255, 64'd0, STATUS_ERROR, "read of TABLE");
    expect_status(CMD_WRITE, ADDR_FAULT_HEAD0, 64'd1, STATUS_ERROR, "write of FAULT_HEAD0");
    expect_status(CMD_WRITE, ADDR_FAULT_HEAD1, 64'd1, STATUS_ERROR, "write of FAULT_HEAD1");
    expect_status(CMD_READ, ADDR_FAULT_POP, 64'd0, STATUS_ERROR, "read of FAULT_POP");
    expect_status(CMD_WRITE, ADDR_FAULT_COUNT, 64'd1, STATUS_ERROR, "write of FAULT_COUNT");
    expect_status(CMD_READ, ADDR_BIST_START, 64'd0, STATUS_ERROR, "read of BIST_START");
    expect_status(CMD_WRITE, ADDR_BIST_RESULT, 64'd1, STATUS_ERROR, "write of BIST_RESULT");
    expect_status(CMD_READ, 16'h0002, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(CMD_READ, 16'h00FF, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(CMD_WRITE, 16'h0200 + 16'd5, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(CMD_READ, 16'h0302, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(CMD_WRITE, 16'h0400, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(CMD_READ, 16'hFFFF, 64'd0, STATUS_ERROR, "unmapped address");
    expect_status(4'd0, ADDR_ID, 64'd0, STATUS_ERROR, "command 0");
    expect_status(4'd3, ADDR_FAULT_COUNT, 64'd0, STATUS_ERROR, "command 3");
    expect_status(4'd7, ADDR_TABLE, 64'd0, STATUS_ERROR, "command 7");
    expect_status(4'd15, ADDR_STATUS, 64'd0, STATUS_ERROR, "command 15");

    // Busy while a clk command is pending
    $display("busy while a TABLE write waits for port 0");
    for (int k = 0; k < 4; k++) begin
      send(0, page_va({28'h0A0_0000, 8'(k)}, 12'h000), 6'd0, 2'd0, 1'b1);
    end
    wait_idle(8'h01, 2000, "warm port 0");
    ready_mode[0] = READY_HOLD;
    for (int j = 0; j < 12; j++) begin
      send(0, page_va({28'h0A0_0000, 8'(j % 4)}, 12'(j)), 6'd0, 2'd0, 1'b1);
    end
    wait_cycles(60);
    ring_key.get(1);
    epoch = ring_epoch;
    write_index = model.table_write_sent(TABLE_S1, 0, {16{4'hB}}, cycle);
    command = make_packet(4'd0, 1'b0, 3'd0, CMD_WRITE, ADDR_TABLE + 16'd0, {16{4'hB}});
    ring_send(command);
    wait_ring_cycles(40);
    second = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_STATUS, 64'd0);
    ring_send(second);
    ring_wait(second, epoch, 400, status, data);
    if (status != STATUS_DONE || data[1] != 1'b1) begin
      fail($sformatf("STATUS answered %0d with %b while a TABLE write was pending", status, data[1:0]));
    end
    second = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_FAULT_COUNT, 64'd0);
    ring_send(second);
    ring_wait(second, epoch, 400, status, data);
    if (status != STATUS_BUSY) begin
      fail($sformatf("FAULT_COUNT answered %0d while a TABLE write was pending, expected busy", status));
    end
    second = make_packet(4'd0, 1'b0, 3'd0, CMD_WRITE, ADDR_TABLE + 16'd1, 64'd0);
    ring_send(second);
    ring_wait(second, epoch, 400, status, data);
    if (status != STATUS_BUSY) begin
      fail($sformatf("second TABLE write answered %0d while one was pending, expected busy", status));
    end
    second = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_ID, 64'd0);
    ring_send(second);
    ring_wait(second, epoch, 400, status, data);
    if (status != STATUS_DONE || data[31:0] != ID_VALUE) begin
      fail($sformatf("ID answered %0d %h while a TABLE write was pending", status, data[31:0]));
    end
    if (ring_results.size() != 0) begin
      fail("TABLE write answered while port 0 held answers of lookups that read the old row");
    end
    ready_mode[0] = READY_ALWAYS;
    ring_wait(command, epoch, 2000, status, data);
    model.table_write_answered(TABLE_S1, 0, write_index, status == STATUS_DONE, cycle);
    if (status != STATUS_DONE) begin
      fail($sformatf("pending TABLE write answered %0d", status));
    end
    ring_key.put(1);
    ring_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b00) begin
      fail($sformatf("STATUS reads %b after the TABLE write finished", data[1:0]));
    end
    send(0, page_va({28'h0A0_0000, 8'd1}, 12'h000), 6'd0, 2'd1, 1'b1);
    wait_idle(8'h01, 2000, "after busy");
    ring_commands_back_to_back(24);

    // Packets for other nodes and responses passing through
    $display("pass-through with ring_out_ready toggling");
    ring_out_mode = READY_RANDOM;
    ring_out_percent = 50;
    ring_key.get(1);
    epoch = ring_epoch;
    for (int i = 0; i < 60; i++) begin
      case (random.below(4))
        0: packet = make_packet(4'(random.range(1, 15)), 1'b0, 3'(random.below(8)), 4'(random.below(16)),
                                16'(random.next()), {random.next(), random.next()});
        1: packet = make_packet(4'(random.range(1, 15)), 1'b0, 3'd0, CMD_WRITE, ADDR_TABLE, {random.next(), random.next()});
        2: packet = make_packet(4'(random.below(16)), 1'b1, 3'(random.below(8)), 4'(random.below(16)),
                                16'(random.next()), {random.next(), random.next()});
        default: begin
          packet = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, random.chance(50) ? ADDR_ID : ADDR_STATUS, 64'd0);
          own.push_back(packet);
        end
      endcase
      packet[83:80] = 4'(random.next());
      if (packet[91] || packet[95:92] != 0) begin
        ring_send(packet);
      end else begin
        packet[83:80] = 4'd0;
        ring_send(packet);
      end
      if (random.chance(30)) begin
        wait_ring_cycles(random.range(1, 6));
      end
    end
    foreach (own[i]) begin
      ring_wait(own[i], epoch, 2000, status, data);
      if (status != STATUS_DONE) begin
        fail($sformatf("own read %h answered %0d among passing packets", own[i], status));
      end
      if (own[i][79:64] == ADDR_ID && data[31:0] != ID_VALUE) begin
        fail($sformatf("ID read among passing packets gave %h", data[31:0]));
      end
    end
    wait_ring_cycles(200);
    ring_key.put(1);
    if (model.ring.passing.size() != 0) begin
      fail($sformatf("%0d packets for other nodes never left the node", model.ring.passing.size()));
    end
    $display("%0d packets passed through", model.ring.passed);
    ring_out_mode = READY_ALWAYS;
    ring_read(ADDR_ID, data);
  endtask

  // A clk command that reaches the node at or after the edge at which the
  // previous answer leaves must be taken, even while the previous handshake
  // is still returning to zero
  task automatic ring_commands_back_to_back(int gaps);
    logic [95:0] first;
    logic [95:0] second;
    logic [63:0] data;
    logic [2:0]  status;
    longint      answered;
    int          epoch;
    int          after;
    $display("clk commands sent 0 to %0d ring cycles after the previous one", gaps - 1);
    after = 0;
    ring_key.get(1);
    for (int gap = 0; gap < gaps; gap++) begin
      epoch = ring_epoch;
      first = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_FAULT_COUNT, 64'd0);
      second = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_FAULT_HEAD1, 64'd0);
      ring_send(first);
      wait_ring_cycles(gap);
      ring_send(second);
      ring_wait(first, epoch, 400, status, data);
      answered = ring_answer_cycle;
      if (status != STATUS_DONE) begin
        fail($sformatf("FAULT_COUNT read answered %0d", status));
      end
      ring_wait(second, epoch, 400, status, data);
      if (ring_sent_cycle >= answered) begin
        after++;
        if (status != STATUS_DONE) begin
          fail($sformatf("FAULT_HEAD1 read sent %0d ring cycles after the previous answer left, answered %0d",
                         ring_sent_cycle - answered, status));
        end
      end else if (status != STATUS_DONE && status != STATUS_BUSY) begin
        fail($sformatf("FAULT_HEAD1 read behind a pending command answered %0d", status));
      end
      wait_ring_cycles(12);
    end
    ring_key.put(1);
    $display("%0d of %0d second commands arrived once the first was answered", after, gaps);
    if (after < 4) begin
      fail("too few commands arrived right after an answer to judge the release");
    end
  endtask

  // rst_n alone in mid-traffic, a fill held across it
  task automatic test_reset();
    logic [63:0] data;
    logic [2:0]  status;
    logic [127:0] held_fill;
    int count;
    bit found;
    walk_t held;
    keep_answers = 1;
    open_port_contexts();
    for (int p = 0; p < 8; p++) begin
      random_ctx[p].delete();
      random_ctx[p].push_back(6'(p));
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = 80;
      valid_percent[p] = 70;
    end
    random_vpn.delete();
    for (int k = 0; k < 40; k++) begin
      random_vpn.push_back({28'h0C0_0000 + 28'(k * 77), 8'(k % 6)});
    end
    fill_delay_min = 10;
    fill_delay_max = 90;
    for (int round = 0; round < 2; round++) begin
      $display("rst_n alone in mid-traffic, round %0d", round);
      for (int p = 0; p < 8; p++) begin
        port_mode[p] = MODE_RANDOM;
      end
      wait_cycles(1500);

      // Hold one walk and queue an invalidation that the reset will discard
      hold_new_walks = 1;
      count = 0;
      while (count < 2000) begin
        bit any;
        any = 0;
        foreach (model.walker.walks[i]) begin
          if (model.walker.walks[i].held) begin
            any = 1;
          end
        end
        if (any) begin
          break;
        end
        @(posedge clk);
        count++;
      end
      hold_new_walks = 0;
      if (count >= 2000) begin
        fail("no walk to hold across the reset");
      end
      model.walker.queue_invalidation(SCOPE_PAGE, 6'd0, random_vpn[0], model.walker.allocate_tag());
      wait_cycles(5);
      #0.2;
      foreach (model.walker.walks[i]) begin
        if (model.walker.walks[i].held) begin
          held = model.walker.walks[i];
          model.walker.walks[i].held = 0;
          model.walker.walks[i].due_cycle = 0;
        end
      end
      held_fill = make_fill(held.port, held.slot, held.vpn, held.ctx, held.value);

      // Reset right after the held fill goes onto walk_fill
      count = 0;
      found = 0;
      while (!found && count < 3000) begin
        @(posedge clk);
        #0.1;
        count++;
        found = walk_fill_valid && walk_fill_data == held_fill;
      end
      if (!found) begin
        fail($sformatf("the held fill never went onto walk_fill (%0d cycles)", count));
      end
      // Keep a request presented on every port through the reset, which no port may take
      for (int p = 0; p < 8; p++) begin
        directed[p].delete();
        for (int j = 0; j < 4; j++) begin
          directed[p].push_back(make_request(page_va(random_vpn[p], 12'(j)), 6'(p), 8'd0, 2'd0, 1'b1, 1'b0, 6'd0));
        end
        port_mode[p] = MODE_DIRECTED;
      end
      rst_fall_cycle = cycle;
      rst_n = 1'b0;
      model.reset_walker_channel();
      walk_head_seen = 0;
      $display("rst_n low at %0.3f ns with the fill for port %0d slot %0d held", $realtime, held.port, held.slot);

      // Ring commands that need the clk domain are busy meanwhile
      wait_cycles(10);
      ring_read(ADDR_STATUS, data);
      if (data[0] != 1'b1) begin
        fail($sformatf("STATUS bit 0 is %b while rst_n is low", data[0]));
      end
      ring_access(CMD_READ, ADDR_FAULT_COUNT, 64'd0, status, data);
      if (status != STATUS_BUSY) begin
        fail($sformatf("FAULT_COUNT answered %0d while the clk domain was in reset, expected busy", status));
      end
      ring_access(CMD_WRITE, ADDR_TABLE + 16'd3, 64'd0, status, data);
      if (status != STATUS_BUSY) begin
        fail($sformatf("TABLE write answered %0d while the clk domain was in reset, expected busy", status));
      end
      ring_read(ADDR_ID, data);
      if (!walk_fill_valid || walk_fill_data != held_fill) begin
        fail("the held fill left walk_fill during the reset");
      end

      // Release between edges and count edges to the first transfer
      @(posedge clk);
      #0.3;
      for (int p = 0; p < 8; p++) begin
        first_ready_cycle[p] = -1;
        first_accept_cycle[p] = -1;
      end
      rst_rise_cycle = cycle;
      rst_n = 1'b1;
      wait_cycles(30);
      for (int p = 0; p < 8; p++) begin
        if (first_ready_cycle[p] < 0) begin
          fail($sformatf("port %0d: req_ready still 0 30 cycles after rst_n rose", p));
        end else if (first_ready_cycle[p] != rst_rise_cycle + RELEASE_CYCLES + 1) begin
          fail($sformatf("port %0d: req_ready first 1 at edge %0d after rst_n rose, expected edge %0d", p,
                         first_ready_cycle[p] - rst_rise_cycle, RELEASE_CYCLES + 1));
        end
      end
      $display("first requests accepted %0d edges after rst_n rose", first_ready_cycle[0] - rst_rise_cycle);
      rst_rise_cycle = -1;
      for (int p = 0; p < 8; p++) begin
        if (first_accept_cycle[p] != first_ready_cycle[p]) begin
          fail($sformatf("port %0d: the request held across the reset was taken at edge %0d, req_ready first rose at %0d",
                         p, first_accept_cycle[p], first_ready_cycle[p]));
        end
      end
      wait_idle(8'hFF, 2000, "first requests after reset");
      if (walk_fill_valid && walk_fill_data == held_fill) begin
        fail("the fill held across the reset was never accepted");
      end
      ring_read(ADDR_STATUS, data);
      if (data[0] != 1'b0) begin
        fail("STATUS bit 0 still set after the clk domain left reset");
      end

      // Contexts again, then traffic on the held fill's port and slot
      for (int p = 0; p < 8; p++) begin
        table_write(TABLE_CONTEXT, p, {57'd0, 1'b1, 6'(p)});
      end
      for (int k = 0; k < 6; k++) begin
        send(held.port, page_va(random_vpn[(k * 5 + 3) % 40] ^ 36'h1_0000_0000, 12'h321), 6'(held.port), 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 3000, "misses after reset");
      drain_fault_log(1);
    end
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_RANDOM;
    end
    wait_cycles(1000);
    stop_traffic(5000);
    drain_fault_log(0);
  endtask

  // Pulse ring_rst_n between ring edges
  task automatic pulse_ring_reset(int length);
    @(posedge ring_clk);
    #1.3;
    ring_rst_n = 1'b0;
    ring_epoch++;
    model.ring.reset();
    ring_head_seen = 0;
    ring_results.delete();
    wait_ring_cycles(length);
    #0.9;
    ring_rst_n = 1'b1;
  endtask

  // ring_rst_n alone, with lookups going on and a TABLE write pending
  task automatic test_ring_reset();
    logic [63:0] data;
    logic [2:0]  status;
    logic [95:0] command;
    logic [95:0] packet;
    longint answered_before [8];
    longint start;
    int epoch;
    int tries;
    int write_index;
    int b_index;
    open_port_contexts();
    warm_virus_pages();

    // Ring reset with lookups and passing packets in flight
    $display("ring_rst_n alone with all ports hitting");
    for (int p = 1; p < 8; p++) begin
      port_mode[p] = MODE_VIRUS;
    end
    wait_cycles(100);
    ring_key.get(1);
    ring_out_mode = READY_HOLD;
    for (int i = 0; i < 3; i++) begin
      ring_send(make_packet(4'(i + 1), 1'b0, 3'd0, CMD_READ, 16'(i), 64'(i)));
    end
    wait_ring_cycles(12);
    start = cycle;
    for (int p = 0; p < 8; p++) begin
      answered_before[p] = answered_count[p];
    end
    command = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_ID, 64'd0);
    fork
      begin
        wait_ring_cycles(3);
        ring_queue.push_back(command);
      end
    join_none
    pulse_ring_reset(12);
    ring_out_mode = READY_ALWAYS;
    epoch = ring_epoch;
    ring_wait(command, epoch, 400, status, data);
    ring_key.put(1);
    if (status != STATUS_DONE || data[31:0] != ID_VALUE) begin
      fail($sformatf("ID read right after the ring reset answered %0d %h", status, data[31:0]));
    end
    for (int p = 1; p < 8; p++) begin
      if (answered_count[p] - answered_before[p] < (cycle - start) - 4) begin
        fail($sformatf("port %0d: %0d answers in %0d cycles around the ring reset", p, answered_count[p] - answered_before[p],
                       cycle - start));
      end
    end

    // TABLE write A pending at the ring reset, then B
    $display("TABLE write pending across a ring reset, then another");
    ready_mode[0] = READY_HOLD;
    for (int j = 0; j < 12; j++) begin
      send(0, virus_va[0][j % 4] ^ 48'(j), 6'd0, 2'd0, 1'b1);
    end
    wait_cycles(60);
    ring_key.get(1);
    epoch = ring_epoch;
    write_index = model.table_write_sent(TABLE_S1, 0, {16{4'hB}}, cycle);
    command = make_packet(4'd0, 1'b0, 3'd0, CMD_WRITE, ADDR_TABLE + 16'd0, {16{4'hB}});
    ring_send(command);
    wait_ring_cycles(30);
    packet = make_packet(4'd0, 1'b0, 3'd0, CMD_READ, ADDR_STATUS, 64'd0);
    ring_send(packet);
    ring_wait(packet, epoch, 400, status, data);
    if (status != STATUS_DONE || data[1] != 1'b1) begin
      fail("TABLE write A was not pending before the ring reset");
    end
    ring_key.put(1);
    pulse_ring_reset(10);

    // B right after the reset, busy while A cannot finish
    for (tries = 0; tries < 6; tries++) begin
      b_index = model.table_write_sent(TABLE_S1, 0, {16{4'h9}}, cycle);
      ring_access(CMD_WRITE, ADDR_TABLE + 16'd0, {16{4'h9}}, status, data);
      model.table_write_answered(TABLE_S1, 0, b_index, status == STATUS_DONE, cycle);
      if (status != STATUS_BUSY) begin
        fail($sformatf("TABLE write B answered %0d while write A was still draining on the clk side", status));
      end
      wait_ring_cycles(20);
    end
    ready_mode[0] = READY_ALWAYS;
    wait_idle(8'h01, 3000, "port 0 draining write A");
    model.table_write_finished(write_index, cycle);
    busy_allowed = 1;
    table_write(TABLE_S1, 0, {16{4'h9}});
    busy_allowed = 0;
    wait_idle(8'h01, 3000, "port 0 after B");
    for (int j = 0; j < 8; j++) begin
      send(0, virus_va[0][j % 4], 6'd0, 2'(j % 4), 1'b1);
    end
    wait_idle(8'h01, 3000, "lookups after B");

    // Another reset with nothing pending, and a write right behind it
    pulse_ring_reset(4);
    busy_allowed = 1;
    table_write(TABLE_S1, 0, {64{1'b1}});
    busy_allowed = 0;
    stop_traffic(3000);
    drain_fault_log(0);
  endtask

  // BIST of all 40 macros from the ring
  task automatic test_bist();
    logic [63:0] data;
    logic [2:0]  status;
    longint since;
    longint answered_before [8];
    int count;
    int wrong;
    keep_answers = 1;
    open_port_contexts();
    for (int p = 0; p < 8; p++) begin
      random_ctx[p].delete();
      random_ctx[p].push_back(6'(p));
      valid_percent[p] = 60;
    end
    random_vpn.delete();
    for (int k = 0; k < 16; k++) begin
      random_vpn.push_back({28'h0B0_0000 + 28'(k), 8'(k)});
    end
    fill_delay_min = 60;
    fill_delay_max = 200;

    for (int round = 0; round < 2; round++) begin
      $display("BIST round %0d with misses outstanding", round);
      for (int p = 0; p < 8; p++) begin
        port_mode[p] = MODE_RANDOM;
      end
      wait_cycles(800);
      for (int p = 0; p < 8; p++) begin
        port_mode[p] = MODE_IDLE;
      end
      wait_cycles(3);
      while (req_valid != 0) begin
        @(posedge clk);
      end
      ring_write(ADDR_BIST_START, 64'd0);
      model.bist_started(cycle);
      since = cycle + 1;

      // Malformed requests wait: a partition takes none while its March test runs
      for (int p = 0; p < 8; p++) begin
        answered_before[p] = accepted_count[p];
        send(p, page_va(random_vpn[p], 12'h0EE), 6'(p), 2'd0, 1'b1, 1'b0, 6'h20);
      end
      expect_status(CMD_WRITE, ADDR_TABLE + 16'd1, 64'd0, STATUS_BUSY, "TABLE write while BIST runs");
      expect_status(CMD_WRITE, ADDR_BIST_START, 64'd0, STATUS_BUSY, "BIST_START while BIST runs");
      expect_status(CMD_READ, ADDR_FAULT_COUNT, 64'd0, STATUS_DONE, "FAULT_COUNT while BIST runs");
      model.walker.queue_invalidation(SCOPE_ALL, 6'd0, 36'd0, model.walker.allocate_tag());
      while (cycle < since + 400) begin
        @(posedge clk);
      end
      for (int p = 0; p < 8; p++) begin
        if (accepted_count[p] != answered_before[p]) begin
          fail($sformatf("port %0d took a request within 400 cycles of the BIST start", p));
        end
      end
      count = 0;
      do begin
        wait_cycles(100);
        ring_access(CMD_READ, ADDR_BIST_RESULT, 64'd0, status, data);
        if (status != STATUS_DONE) begin
          fail($sformatf("BIST_RESULT read answered %0d while BIST runs", status));
        end
        count++;
      end while (!data[63] && count < 100);
      $display("BIST_RESULT %h after %0d cycles", data, cycle - since);
      if (!data[63] || data[62] || data[39:0] != 0) begin
        fail($sformatf("BIST_RESULT %h: expected done, not running, no failing macro", data));
      end
      wait_idle(8'hFF, 2000, "requests taken before BIST");
      if (model.walker.unacknowledged.size() != 0) begin
        fail("invalidation during BIST not acknowledged");
      end
      model.bist_finished(cycle);
      for (int p = 0; p < 8; p++) begin
        table_write(TABLE_S1, p, {64{1'b1}});
        table_write(TABLE_KEY, p, {64{1'b1}});
        table_write(TABLE_S2, p, {64{1'b1}});
      end

      // Every entry invalid: the first access to each page walks
      since = cycle + 1;
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(random_vpn[p], 12'h777), 6'(p), 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 3000, "after BIST");
      for (int p = 0; p < 8; p++) begin
        count = answers_for(p, 6'(p), random_vpn[p], since, 1, '0, 0, wrong);
        if (count != 1 || wrong != 0) begin
          fail($sformatf("port %0d: access after BIST hit a TLB entry from before it", p));
        end
      end
    end
    for (int p = 0; p < 8; p++) begin
      port_mode[p] = MODE_RANDOM;
    end
    wait_cycles(1000);
    stop_traffic(5000);
    drain_fault_log(0);
  endtask

  // Replacement, context clears and the context table through the TLB
  task automatic test_tlb();
    keep_answers = 1;
    open_port_contexts();
    context_clear_full_tlb();
    installs_into_full_sets(8);
    victim_order(8);
    context_vm_map(64);
    drain_fault_log(0);
  endtask

  // Way w of set s holds ctx 6 or 7 by the parity of s and w, so sets that
  // differ in one address bit hold opposite contexts in every way
  function automatic logic [35:0] full_tlb_page(int s, int w);
    return {28'h0D5_0000 + 28'(w), 2'(w), 6'(s)};
  endfunction

  function automatic logic [5:0] full_tlb_ctx(int s, int w);
    return ($countones(6'(s)) + w) % 2 == 0 ? 6'd6 : 6'd7;
  endfunction

  // Every way of every set valid, then a context invalidation of ctx 6 must
  // clear exactly the ways of ctx 6 on every port. The loops run over whole
  // index ranges rather than nested small ones, to keep the simulator from
  // unrolling them.
  task automatic context_clear_full_tlb();
    logic [7:0] tag;
    logic [5:0] remap_ctx [$];
    logic [35:0] remap_vpn [$];
    longint since;
    int p;
    int s;
    int w;
    int count;
    int wrong;
    int misses [8] = '{default: 0};
    $display("context invalidation over a full TLB on every port");
    fill_delay_min = 2;
    fill_delay_max = 8;

    // Empty the TLBs, then fill the four ways in turn so that every set is laid out alike
    tag = remap_and_invalidate(SCOPE_ALL, 6'd0, 36'd0, remap_ctx, remap_vpn);
    wait_acknowledgment(tag, 2000, "all-scope invalidation before the fill");
    for (int i = 0; i < 4 * 8 * 64; i++) begin
      w = i / 512;
      p = (i / 64) % 8;
      s = i % 64;
      send(p, page_va(full_tlb_page(s, w), 12'h040), full_tlb_ctx(s, w), 2'd0, 1'b1);
      if (i % 512 == 511) begin
        wait_idle(8'hFF, 8000, "full TLB fill");
      end
    end

    // Check that every way holds its own page and context
    since = cycle + 1;
    for (int i = 0; i < 8 * 64 * 4; i++) begin
      send(i / 256, page_va(full_tlb_page((i / 4) % 64, i % 4), 12'h060), full_tlb_ctx((i / 4) % 64, i % 4), 2'd0, 1'b1);
    end
    wait_idle(8'hFF, 8000, "full TLB check");
    for (int i = 0; i < 8 * 64 * 4; i++) begin
      p = i / 256;
      s = (i / 4) % 64;
      w = i % 4;
      count = answers_for(p, full_tlb_ctx(s, w), full_tlb_page(s, w), since, 2, '0, 0, wrong);
      if (count != 1 || wrong != 0) begin
        misses[p]++;
        if (misses[p] <= 4) begin
          fail($sformatf("port %0d: set %0d ctx %0d page %h walked with all four ways of the set filled", p, s,
                         full_tlb_ctx(s, w), full_tlb_page(s, w)));
        end
      end
    end

    tag = remap_and_invalidate(SCOPE_CONTEXT, 6'd6, 36'd0, remap_ctx, remap_vpn);
    wait_acknowledgment(tag, 2000, "context invalidation of a full TLB");
    since = cycle + 1;
    for (int i = 0; i < 8 * 64 * 4; i++) begin
      p = i / 256;
      s = (i / 4) % 64;
      w = i % 4;
      send(p, page_va(full_tlb_page(s, w), 12'h080), full_tlb_ctx(s, w), 2'd0, 1'b1);
    end
    wait_idle(8'hFF, 8000, "full TLB read back");
    for (int i = 0; i < 8 * 64 * 4; i++) begin
      p = i / 256;
      s = (i / 4) % 64;
      w = i % 4;
      count = answers_for(p, full_tlb_ctx(s, w), full_tlb_page(s, w), since, full_tlb_ctx(s, w) == 6'd6 ? 1 : 2, '0, 0,
                          wrong);
      if (count != 1 || wrong != 0) begin
        misses[p]++;
        if (misses[p] <= 4) begin
          fail($sformatf("port %0d: set %0d ctx %0d page %h %0s after the context invalidation of ctx 6", p, s,
                         full_tlb_ctx(s, w), full_tlb_page(s, w), full_tlb_ctx(s, w) == 6'd6 ? "hit" : "walked"));
        end
      end
    end
  endtask

  // A fill into a full set replaces a way: the next lookup of its page hits,
  // whichever way the replacement chose
  task automatic installs_into_full_sets(int rounds);
    longint since;
    $display("fills into full sets, each page looked up again after its install");
    for (int k = 0; k < rounds; k++) begin
      since = cycle + 1;
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(full_set_page(k, p), 12'h010), 6'd7, 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 2000, "fill into a full set");
      wait_cycles(8);
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(full_set_page(k, p), 12'h020), 6'd7, 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 2000, "lookup after the install");
      for (int p = 0; p < 8; p++) begin
        check_install_hit(p, full_set_page(k, p), since);
      end
    end
  endtask

  function automatic logic [35:0] full_set_page(int k, int p);
    return {28'h0D6_0000 + 28'(k), 2'(p), 6'(40 + p)};
  endfunction

  // Two answers for the page since the fill, the second from the TLB
  function automatic void check_install_hit(int p, logic [35:0] page, longint since);
    int count;
    int wrong;
    count = answers_for(p, 6'd7, page, since, 0, '0, 0, wrong);
    if (count != 2) begin
      fail($sformatf("port %0d: %0d answers for page %h in set %0d", p, count, page, page[5:0]));
    end
    foreach (answers[p][i]) begin
      if (answers[p][i].cycle >= since && request_vpn(answers[p][i].request) == page
          && answers[p][i].request[11:0] == 12'h020 && answers[p][i].response[55]) begin
        fail($sformatf("port %0d: page %h walked again right after its fill into a full set", p, page));
      end
    end
  endfunction

  // Orders in which the four ways of a full set are used before an eviction
  localparam int VICTIM_ORDERS[8][4] = '{'{0, 1, 2, 3}, '{0, 2, 3, 1}, '{3, 2, 1, 0}, '{1, 3, 0, 2},
                                         '{2, 0, 1, 3}, '{3, 1, 2, 0}, '{2, 3, 0, 1}, '{1, 0, 2, 3}};

  // Page w of a trial on one port; page 4 is the newcomer that evicts
  function automatic logic [35:0] victim_page(int trial, int p, int w);
    return {24'h0D7_000 + 24'(8 * trial + w), 6'(p), 6'(8 + trial)};
  endfunction

  // An emptied set fills its ways 0 to 3 in install order, and the tree pairs
  // ways 0 and 1 and ways 2 and 3: the victim is the earlier used way of the
  // pair that does not hold the way used last
  task automatic victim_order(int trials);
    logic [7:0] tag;
    logic [5:0] remap_ctx [$];
    logic [35:0] remap_vpn [$];
    longint since;
    int victim [8];
    int last;
    int order;
    int count;
    int wrong;
    $display("tree-PLRU victim after the ways of a set are used in a known order");
    tag = remap_and_invalidate(SCOPE_ALL, 6'd0, 36'd0, remap_ctx, remap_vpn);
    wait_acknowledgment(tag, 2000, "all-scope invalidation before the victim trials");
    for (int trial = 0; trial < trials; trial++) begin

      // Install ways 0 to 3 one at a time
      for (int w = 0; w < 4; w++) begin
        for (int p = 0; p < 8; p++) begin
          send(p, page_va(victim_page(trial, p, w), 12'h000), 6'(p), 2'd0, 1'b1);
        end
        wait_idle(8'hFF, 2000, "victim order install");
      end

      // Use the ways in each port's order, one lookup at a time
      since = cycle + 1;
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 8; p++) begin
          order = VICTIM_ORDERS[(trial + p) % 8][i];
          send(p, page_va(victim_page(trial, p, order), 12'(16 * i + 16)), 6'(p), 2'd0, 1'b1);
        end
        wait_idle(8'hFF, 2000, "victim order use");
      end
      for (int p = 0; p < 8; p++) begin
        last = VICTIM_ORDERS[(trial + p) % 8][3];
        victim[p] = -1;
        for (int i = 0; i < 3; i++) begin
          order = VICTIM_ORDERS[(trial + p) % 8][i];
          if ((order >> 1) != (last >> 1) && victim[p] < 0) begin
            victim[p] = order;
          end
        end
        for (int w = 0; w < 4; w++) begin
          count = answers_for(p, 6'(p), victim_page(trial, p, w), since, 2, '0, 0, wrong);
          if (count != 1 || wrong != 0) begin
            fail($sformatf("port %0d trial %0d: way %0d missed before the eviction", p, trial, w));
          end
        end
      end

      // The newcomer evicts, then the survivors and the newcomer hit
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(victim_page(trial, p, 4), 12'h100), 6'(p), 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 2000, "victim order newcomer");
      since = cycle + 1;
      for (int w = 0; w < 5; w++) begin
        for (int p = 0; p < 8; p++) begin
          if (w != victim[p]) begin
            send(p, page_va(victim_page(trial, p, w), 12'h200), 6'(p), 2'd0, 1'b1);
          end
        end
      end
      wait_idle(8'hFF, 2000, "victim order survivors");
      for (int p = 0; p < 8; p++) begin
        for (int w = 0; w < 5; w++) begin
          count = answers_for(p, 6'(p), victim_page(trial, p, w), since, 2, '0, 0, wrong);
          if (w != victim[p] && (count != 1 || wrong != 0)) begin
            fail($sformatf("port %0d trial %0d (use order %0d %0d %0d %0d): %0s %0d evicted, expected way %0d", p,
                           trial, VICTIM_ORDERS[(trial + p) % 8][0], VICTIM_ORDERS[(trial + p) % 8][1],
                           VICTIM_ORDERS[(trial + p) % 8][2], VICTIM_ORDERS[(trial + p) % 8][3],
                           w == 4 ? "newcomer" : "way", w, victim[p]));
          end
        end
      end

      // The victim walks
      since = cycle + 1;
      for (int p = 0; p < 8; p++) begin
        send(p, page_va(victim_page(trial, p, victim[p]), 12'h300), 6'(p), 2'd0, 1'b1);
      end
      wait_idle(8'hFF, 2000, "victim order victim");
      for (int p = 0; p < 8; p++) begin
        count = answers_for(p, 6'(p), victim_page(trial, p, victim[p]), since, 1, '0, 0, wrong);
        if (count != 1 || wrong != 0) begin
          fail($sformatf("port %0d trial %0d: way %0d stayed, expected it evicted", p, trial, victim[p]));
        end
      end
    end
  endtask

  // Page of a context whose translation uses S2 entry 0 or 1
  function automatic logic [35:0] vm_probe_page(int c, int entry);
    return {24'h0D8_000 + 24'(entry), 6'(c), 6'(c)};
  endfunction

  // Row v of S2 holds v[2:0] in entry 0 and v[5:3] in entry 1, so the rights of
  // the two probe pages of a context show every bit of the VM slot that the
  // context table gave. Every context is mapped twice, the second time to the
  // complement, so each stored VM bit is seen at 0 and 1.
  task automatic context_vm_map(int contexts);
    translation_t t;
    logic [5:0] vm;
    $display("context table: VM slot of every context through the S2 rights");
    for (int c = 0; c < contexts; c++) begin
      table_write(TABLE_S1, c, {64{1'b1}});
      table_write(TABLE_KEY, c, {64{1'b1}});
      table_write(TABLE_S2, c, 64'(c));
      for (int entry = 0; entry < 2; entry++) begin
        t = model.pages.lookup(6'(c), vm_probe_page(c, entry));
        t.s2_index = 4'(entry);
        t.walk_fault = 2'd0;
        model.pages.set(6'(c), vm_probe_page(c, entry), t);
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < contexts; c++) begin
        vm = 6'(c) ^ 6'h2A;
        table_write(TABLE_CONTEXT, c, {57'd0, 1'b1, pass == 0 ? vm : ~vm});
      end

      // Speculative reads on every port, so that rights without R fault unlogged
      for (int i = 0; i < 8 * contexts; i++) begin
        send(i % 8, page_va(vm_probe_page(i / 8, 0), 12'(16 * pass)), 6'(i / 8), 2'd0, 1'b1, 1'b1);
        send(i % 8, page_va(vm_probe_page(i / 8, 1), 12'(16 * pass + 8)), 6'(i / 8), 2'd0, 1'b1, 1'b1);
      end
      wait_idle(8'hFF, 12000, "VM slot probes");
    end
  endtask

  function automatic bit listed(logic [5:0] list [$], logic [5:0] value);
    foreach (list[i]) begin
      if (list[i] == value) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Long random mix of everything
  task automatic test_random();
    int cycles;
    logic [5:0] remap_ctx [$];
    logic [35:0] remap_vpn [$];
    logic [63:0] data;
    logic [5:0] ctx;
    logic [35:0] vpn;
    logic [5:0] contexts [$];
    logic [5:0] vms [$];
    longint finish;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 16000;
    end
    model.pages.fault_percent = 8;
    malformed_percent = 2;
    spec_percent = 20;
    reserved_fill_percent = 2;
    fill_delay_min = 2;
    fill_delay_max = 100;
    // Twelve contexts and six VMs at rows that change with the seed
    while (vms.size() < 6) begin
      vm_pick = 6'(random.below(64));
      if (!listed(vms, vm_pick)) begin
        vms.push_back(vm_pick);
      end
    end
    while (contexts.size() < 12) begin
      vm_pick = 6'(random.below(64));
      if (!listed(contexts, vm_pick)) begin
        contexts.push_back(vm_pick);
      end
    end
    random_vms = vms;
    random_contexts = contexts;
    foreach (contexts[c]) begin
      random_context(contexts[c], vms[c % 6], c != 10);
    end

    // Pages in four hot sets and spread over every set
    random_vpn.delete();
    for (int k = 0; k < 24; k++) begin
      random_vpn.push_back({30'(random.next()), 6'(random.below(4) * 16 + 5)});
    end
    for (int k = 0; k < 32; k++) begin
      random_vpn.push_back({30'(random.next()), 6'(random.below(64))});
    end
    for (int p = 0; p < 8; p++) begin
      random_ctx[p].delete();
      for (int k = 0; k < 4; k++) begin
        random_ctx[p].push_back(contexts[random.below(12)]);
      end
      ready_mode[p] = READY_RANDOM;
      ready_percent[p] = random.range(40, 100);
      valid_percent[p] = random.range(30, 100);
      port_mode[p] = MODE_RANDOM;
    end
    walk_ready_mode = READY_RANDOM;
    walk_ready_percent = 70;
    ring_out_mode = READY_RANDOM;
    ring_out_percent = 70;
    $display("random mix for %0d cycles", cycles);
    finish = cycle + cycles;
    while (cycle < finish) begin
      case (random.below(7))
        0, 1: begin
          int scope;
          scope = random.below(4);
          ctx = random_contexts[random.below(12)];
          vpn = random_vpn[random.below(random_vpn.size())];
          remap_ctx.delete();
          remap_vpn.delete();
          remap_ctx.push_back(ctx);
          remap_vpn.push_back(vpn);
          void'(remap_and_invalidate(scope, ctx, vpn, remap_ctx, remap_vpn));
        end
        2: begin
          ctx = random_contexts[random.below(12)];
          case (random.below(4))
            0: table_write(TABLE_S1, ctx, {random.next(), random.next()} | {random.next(), random.next()});
            1: table_write(TABLE_KEY, ctx, {random.next(), random.next()} | {random.next(), random.next()});
            2: table_write(TABLE_S2, random_vms[random.below(6)], {random.next(), random.next()} | {random.next(), random.next()});
            default: table_write(TABLE_CONTEXT, ctx, {57'd0, 1'(random.chance(85)), random_vms[random.below(6)]});
          endcase
        end
        3: begin
          int p;
          p = random.below(8);
          ready_mode[p] = READY_HOLD;
          wait_cycles(random.range(50, 400));
          ready_mode[p] = READY_RANDOM;
        end
        4: begin
          for (int i = 0; i < 4; i++) begin
            ring_send(make_packet(4'(random.range(1, 15)), 1'(random.below(2)), 3'(random.below(8)),
                                  4'(random.below(16)), 16'(random.next()), {random.next(), random.next()}));
          end
        end
        5: begin
          ring_read(random.chance(50) ? ADDR_STATUS : ADDR_BIST_RESULT, data);
        end
        default: begin
          walk_ready_mode = random.chance(20) ? READY_HOLD : READY_RANDOM;
          wait_cycles(random.range(20, 200));
          walk_ready_mode = READY_RANDOM;
        end
      endcase
      wait_cycles(random.range(10, 300));
    end
    stop_traffic(20000);
    while ((model.walker.unacknowledged.size() != 0 || model.walker.waiting.size() != 0) && cycle < finish + 40000) begin
      wait_cycles(10);
    end
    if (model.walker.unacknowledged.size() != 0 || model.walker.waiting.size() != 0) begin
      fail($sformatf("%0d invalidations never acknowledged", model.walker.unacknowledged.size()));
    end
    wait_ring_cycles(100);
    if (model.ring.passing.size() != 0) begin
      fail($sformatf("%0d packets for other nodes never left the node", model.ring.passing.size()));
    end
    drain_fault_log(0);
    $display("%0d walks, %0d fills, %0d acknowledgments, %0d packets passed", model.walker.walks_accepted,
             model.walker.fills_sent, model.walker.acknowledgments, model.ring.passed);
  endtask

  // Handshakes from the fall of rst_n to each port's first acceptance after the release
  bit          watch_reset = 0;
  bit          watch_released = 0;
  longint      watch_edge;
  longint      watch_rise_edge;
  int          reset_accepts [8];
  int          reset_answers [8];
  longint      restart_edge [8];

  always @(posedge clk) begin
    if (watch_reset) begin
      watch_edge++;
      for (int p = 0; p < 8; p++) begin
        if (restart_edge[p] < 0) begin
          if (rsp_valid[p] !== 1'b0 && rsp_ready[p]) begin
            reset_answers[p]++;
          end
          if (req_valid[p] && req_ready[p] !== 1'b0) begin
            if (watch_released && watch_edge - watch_rise_edge > RELEASE_CYCLES) begin
              restart_edge[p] = watch_edge - watch_rise_edge;
            end else begin
              reset_accepts[p]++;
            end
          end
        end
      end
    end
  end

  // rst_n falling at several phases of clk with every port busy both ways
  task automatic test_reset_handshakes();
    real phases [5] = '{0.05, 0.3, 0.55, 0.8, 0.97};
    int busy_ports;
    int accepts;
    int answers;
    bit restarted;
    open_port_contexts();
    fill_delay_min = 4;
    fill_delay_max = 40;
    foreach (phases[k]) begin
      $display("rst_n falling %0.3f ns after a clk edge with all ports busy", phases[k] * period_ns);
      warm_virus_pages();
      for (int p = 0; p < 8; p++) begin
        ready_mode[p] = READY_ALWAYS;
        port_mode[p] = MODE_VIRUS;
      end
      wait_cycles(60);

      // Fall with a request and an answer about to transfer on every port
      @(posedge clk);
      #(phases[k] * period_ns);
      busy_ports = 0;
      for (int p = 0; p < 8; p++) begin
        if (req_valid[p] && req_ready[p] && rsp_valid[p] && rsp_ready[p]) begin
          busy_ports++;
        end
        reset_accepts[p] = 0;
        reset_answers[p] = 0;
        restart_edge[p] = -1;
        port_mode[p] = MODE_IDLE;
      end
      if (busy_ports != 8) begin
        fail($sformatf("only %0d ports had a request and an answer both about to transfer when rst_n fell", busy_ports));
      end
      watch_edge = 0;
      watch_released = 0;
      watch_reset = 1;
      rst_fall_cycle = cycle;
      rst_n = 1'b0;
      model.reset_walker_channel();
      walk_head_seen = 0;
      wait_cycles(8);

      // Release at the same phase and wait for every port to take its held request
      #(phases[k] * period_ns);
      for (int p = 0; p < 8; p++) begin
        first_ready_cycle[p] = -1;
        first_accept_cycle[p] = -1;
      end
      watch_rise_edge = watch_edge;
      watch_released = 1;
      rst_rise_cycle = cycle;
      rst_n = 1'b1;
      for (int waited = 0; waited < 40; waited++) begin
        restarted = 1;
        for (int p = 0; p < 8; p++) begin
          if (restart_edge[p] < 0) begin
            restarted = 0;
          end
        end
        if (restarted) begin
          break;
        end
        @(posedge clk);
      end
      watch_reset = 0;
      rst_rise_cycle = -1;

      // Count what crossed the ports in between
      accepts = 0;
      answers = 0;
      for (int p = 0; p < 8; p++) begin
        accepts += reset_accepts[p];
        answers += reset_answers[p];
        if (reset_accepts[p] != 0 || reset_answers[p] != 0) begin
          fail($sformatf("port %0d: %0d requests accepted and %0d answers transferred between the fall of rst_n and the restart",
                         p, reset_accepts[p], reset_answers[p]));
        end
        if (restart_edge[p] != RELEASE_CYCLES + 1) begin
          fail($sformatf("port %0d: first request after the release accepted at edge %0d after the rise, expected %0d",
                         p, restart_edge[p], RELEASE_CYCLES + 1));
        end
      end
      $display("phase %0.3f ns: %0d requests accepted and %0d answers transferred with the ports in reset, restart at edge %0d",
               phases[k] * period_ns, accepts, answers, restart_edge[0]);

      // Enable the contexts again
      wait_idle(8'hFF, 2000, "held requests after the release");
      for (int p = 0; p < 8; p++) begin
        table_write(TABLE_CONTEXT, p, {57'd0, 1'b1, 6'(p)});
      end
    end
    stop_traffic(3000);
    drain_fault_log(0);
  endtask

  // Misses of every port beside a stream of page invalidations
  task automatic test_page_stream();
    // The first four invalidations go at staggered edges, so that their
    // acknowledgments come spread out and keep the stream dense
    localparam int STAGGER [4] = '{0, 4, 7, 11};
    localparam int STREAM_CYCLES = 3000;
    // Invalidations take at most four slots of walk_fill in every 15 cycles (the
    // acknowledgment's latency), so the 32 fills have passed it 50 cycles after
    // their release and reach the partitions within 10 more. A partition answers
    // its four misses within 40 cycles of its last fill, which leaves room for
    // one page invalidation, three installs and three replays ahead of the last.
    localparam int FILL_BOUND = 50 + 10 + 40;
    longint start;
    longint release_cycle;
    longint answered_cycle;
    longint answered_before;
    longint answered;
    int queued;
    int acknowledged_before;
    bit idle;
    open_context(6'd1, 6'd1);

    // Four misses on every port, their walks held by the walker
    $display("page stream: four misses on every port with their walks held");
    hold_new_walks = 1;
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 4; k++) begin
        send(p, page_va({24'h5EA_000 + 24'(p), 6'd0, 6'(16 * k + p)}, 12'h000), 6'd1, 2'd0, 1'b1);
      end
    end
    start = cycle;
    while (held_walks() < 32 && cycle < start + 2000) begin
      @(posedge clk);
    end
    hold_new_walks = 0;
    if (held_walks() != 32) begin
      fail($sformatf("page stream: %0d of 32 walks taken", held_walks()));
    end

    // Page invalidations of context 3, which holds nothing, as fast as the
    // walker's limit allows and ahead of the fills that follow 186 cycles later
    invalidation_first_percent = 100;
    $display("page stream: invalidations from cycle %0d", cycle);
    start = cycle;
    release_cycle = start + 186;
    answered_cycle = -1;
    answered_before = 0;
    for (int p = 0; p < 8; p++) begin
      answered_before += answered_count[p];
    end
    queued = 0;
    acknowledged_before = model.walker.acknowledgments;
    while (cycle < release_cycle + STREAM_CYCLES && answered_cycle < 0) begin
      if (queued < 4 ? cycle == start + STAGGER[queued] : model.walker.waiting.size() == 0) begin
        model.walker.queue_invalidation(SCOPE_PAGE, 6'd3, {24'h3C3_000, 6'd0, 6'(queued)}, model.walker.allocate_tag());
        queued++;
      end
      if (cycle == release_cycle) begin
        $display("page stream: fills released at cycle %0d", cycle);
        foreach (model.walker.walks[i]) begin
          model.walker.walks[i].held = 0;
          model.walker.walks[i].due_cycle = cycle;
        end
      end
      idle = cycle > release_cycle;
      for (int p = 0; p < 8; p++) begin
        idle = idle && port_idle(p);
      end
      if (idle) begin
        answered_cycle = cycle;
      end
      @(posedge clk);
    end

    // Stop the stream and let the rest drain
    model.walker.waiting.delete();
    invalidation_first_percent = 50;
    answered = -answered_before;
    for (int p = 0; p < 8; p++) begin
      answered += answered_count[p];
    end
    $display("page stream: %0d of 32 misses answered %0d cycles after the fills were released, %0d invalidations acknowledged",
             answered, (answered_cycle < 0) ? cycle - release_cycle : answered_cycle - release_cycle,
             model.walker.acknowledgments - acknowledged_before);
    if (answered_cycle < 0 || answered_cycle - release_cycle > FILL_BOUND) begin
      fail($sformatf("page stream: %0d of 32 misses answered within %0d cycles of the fills' release", answered, FILL_BOUND));
    end
    wait_idle(8'hFF, 3000, "page stream drain");
    while (model.walker.unacknowledged.size() != 0 && cycle < release_cycle + STREAM_CYCLES + 3000) begin
      @(posedge clk);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "virus": test_virus();
      "walks": test_walks();
      "drain": test_drain();
      "faults": test_faults();
      "ring": test_ring();
      "reset": begin
        test_reset();
        test_reset_handshakes();
      end
      "ring_reset": test_ring_reset();
      "bist": test_bist();
      "tlb": test_tlb();
      "random": test_random();
      "page_stream": test_page_stream();
      default: fail($sformatf("unknown test %s", name));
    endcase
    for (int p = 0; p < 8; p++) begin
      if (model.ports[p].in_flight() != 0) begin
        fail($sformatf("port %0d: %0d requests never answered", p, model.ports[p].in_flight()));
      end
    end
    if (model.walker.walks.size() != 0) begin
      fail($sformatf("%0d walks still unanswered by the bench", model.walker.walks.size()));
    end
    $display("%0d responses checked, %0d walks", model.ports[0].responses + model.ports[1].responses
             + model.ports[2].responses + model.ports[3].responses + model.ports[4].responses
             + model.ports[5].responses + model.ports[6].responses + model.ports[7].responses,
             model.walker.walks_accepted);
  endtask

  // Progress every 20000 cycles with +progress
  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        wait_cycles(20000);
        $display("progress: req_valid %b req_ready %b rsp_valid %b modes %0d %0d", req_valid, req_ready, rsp_valid, port_mode[0], port_mode[1]);
        $display("progress: cycle %0d, accepted %0d %0d %0d %0d %0d %0d %0d %0d, answered %0d, walks %0d, ring queue %0d",
                 cycle, accepted_count[0], accepted_count[1], accepted_count[2], accepted_count[3],
                 accepted_count[4], accepted_count[5], accepted_count[6], accepted_count[7],
                 answered_count[0] + answered_count[1] + answered_count[2] + answered_count[3] + answered_count[4]
                 + answered_count[5] + answered_count[6] + answered_count[7], model.walker.walks_accepted,
                 ring_queue.size());
      end
    end
  end

  // Watchdog
  initial begin
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 100;
    end
    #(limit_us * 1000.0);
    $display("ERROR: watchdog: the run did not finish within %0d us", limit_us);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  initial begin
    int depth;
    int name_start;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    void'($value$plusargs("trace_port=%d", trace_port));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random = new(64'(seed) * 64'h2545F4914F6CDD1D + 64'd7);
    if (!$value$plusargs("miss_depth=%d", depth)) begin
      depth = 8;
    end
    model = new(64'(seed) * 64'h9E3779B97F4A7C15 + 64'd11, depth);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_block();

    // Run each test of a comma-separated list
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        run_test(test_name.substr(name_start, i - 1));
        name_start = i + 1;
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (model.partitions[p].pending_operations() != 0) begin
        fail($sformatf("port %0d: %0d table writes or invalidations never completed", p,
                       model.partitions[p].pending_operations()));
      end
    end
    if (model.partition_errors() != 0) begin
      fail($sformatf("%0d errors from the partition models", model.partition_errors()));
    end
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule

// Partition testbench
`timescale 1ns/1ps

package tbu_port_tb_pkg;

  class tb_request;
    bit [71:0] data;
    int delay;
    bit [7:0] id;
    longint sent = -1;
    longint shown = -1;
    longint answered = -1;
    bit [55:0] response;
  endclass

  class tb_fill;
    bit [95:0] message;
    longint due;
  endclass

endpackage

module tbu_port_tb;
  import tbu_model_pkg::*;
  import tbu_port_tb_pkg::*;

  localparam int MISS_DEPTH = 8;
  localparam int RESERVE = 5;
  localparam int MARKS = 6;
  localparam int MARCH_CYCLES = 640;
  localparam longint WATCHDOG_CYCLES = 200000;

  // Ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_EVERY = 3;

  real period_ns;
  string test_name;
  int seed;

  logic         clk;
  logic         rst_n;
  logic         req_valid;
  logic         req_ready;
  logic [71:0]  req_data;
  logic         rsp_valid;
  logic         rsp_ready;
  logic [55:0]  rsp_data;
  logic         miss_valid;
  logic         miss_ready;
  logic [49:0]  miss_data;
  logic         fault_valid;
  logic         fault_ready;
  logic [72:0]  fault_data;
  logic         dn_valid;
  logic         dn_ready;
  logic [95:0]  dn_data;
  logic         update_done;
  logic         invalidate_done;
  logic         bist_done;
  logic [4:0]   bist_fail;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         scan_enable;
  logic         test_mode;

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
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_enable     (scan_enable),
    .test_mode       (test_mode)
  );

  tbu_port_model model;
  tbu_page_table pages;

  // Bench state
  longint cycle;
  bit started;
  bit in_reset;
  longint release_edge;
  logic rst_n_before;
  logic rst_n_before2;
  int bench_errors;
  int bench_messages;

  tb_request req_queue[$];
  tb_request req_current;
  bit req_presented;
  tb_request req_by_id[bit [7:0]];
  bit id_busy[256];
  int next_id;

  bit [95:0] top_queue[$];
  bit dn_busy;
  tb_fill walker_queue[$];
  bit walker_hold;
  bit hold_page_valid;
  bit [41:0] hold_page;
  int walk_delay_min;
  int walk_delay_max;
  int fill_priority;
  int invalidation_limit;

  int rsp_mode;
  int rsp_percent;
  int fault_mode;
  int fault_percent;
  int miss_mode;
  int miss_percent;
  int miss_period;

  bit rsp_waiting;
  bit [55:0] rsp_last;
  bit miss_waiting;
  bit [49:0] miss_last;
  bit fault_waiting;
  bit [72:0] fault_last;

  // Observations
  longint responses_total;
  longint hit_answers;
  longint walks_total;
  longint fills_total;
  longint update_pulses;
  longint invalidate_pulses;
  longint bist_pulses;
  longint last_update_pulse;
  longint last_invalidate_pulse;
  longint last_bist_pulse;
  longint records_total;
  int walks_for_page[bit [41:0]];
  longint max_latency_window;
  bit window_open;
  longint window_responses;
  longint window_cycles;
  longint window_gaps;
  longint window_walks;
  longint bist_start_edge;
  bit bist_seen_start;
  longint walk_edge[32];
  longint walk_fill_edge[32];
  bit [41:0] walk_page[32];
  bit [41:0] walk_sequence[$];

  // Random numbers (own generator, so runs repeat on any simulator)
  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // Bench errors
  function automatic void fail(string text);
    bench_errors++;
    if (bench_messages < 40) $display("BENCH ERROR cycle %0d: %s", cycle, text);
    bench_messages++;
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) fail(text);
  endfunction

  // Clock from the period plusarg, split in whole picoseconds so that the two halves add up to it exactly
  initial begin
    int period_ps;
    int high_ps;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH ERROR watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $fatal(1, "watchdog expired");
  end

  // Reset of the clk domain
  function automatic void on_reset();
    model.reset(cycle);
    req_by_id.delete();
    for (int i = 0; i < 256; i++) id_busy[i] = 0;
    if (req_presented) id_busy[req_current.id] = 1;
    walker_queue.delete();
    rsp_waiting = 0;
    miss_waiting = 0;
    fault_waiting = 0;
    for (int i = 0; i < 32; i++) walk_edge[i] = -1;
  endfunction

  // Entries that certainly held a walk after the previous edge
  // An entry is allocated at least two edges before its walk transfer and
  // replays no sooner than two edges after its fill, so it was in use after
  // edge t-1 if its walk left by edge t and its fill came at t-2 or later.
  function automatic int entries_waiting();
    int n = 0;
    for (int i = 0; i < 32; i++) begin
      if (walk_edge[i] >= 0 && walk_edge[i] <= cycle && (walk_fill_edge[i] < 0 || walk_fill_edge[i] >= cycle - 2)) n++;
    end
    return n;
  endfunction

  // Sample every port at the edge, before anything changes
  function automatic void monitor();
    bit rsp_take;
    bit miss_take;
    bit fault_take;

    // The partition registers rst_n once: its registers reset at the edge after
    // each edge with rst_n low, so its outputs show reset values one edge later
    if (rst_n_before2 !== 1'b1) begin
      check(req_ready === 1'b0, "req_ready high in reset");
      check(rsp_valid === 1'b0, "rsp_valid high in reset");
      check(miss_valid === 1'b0, "miss_valid high in reset");
      check(fault_valid === 1'b0, "fault_valid high in reset");
      check(dn_ready === 1'b0, "dn_ready high in reset");
      check(update_done === 1'b0 && invalidate_done === 1'b0 && bist_done === 1'b0, "done pulse in reset");
      check(bist_fail === 5'd0, "bist_fail not cleared by reset");
      rsp_waiting = 0;
      miss_waiting = 0;
      fault_waiting = 0;
      if (in_reset && rst_n_before === 1'b1) begin
        in_reset = 0;
        release_edge = cycle;
      end
      return;
    end

    // Out of reset one cycle after rst_n rises, with req_ready from a register
    if (cycle == release_edge + 1 && req_ready !== 1'b1) fail("req_ready not high two cycles after rst_n rose");
    if (dn_ready !== 1'b1 && model.pending_operations() < MARKS)
      fail($sformatf("dn_ready low with %0d drain marks pending", model.pending_operations()));

    // The miss queue keeps back one entry for each lookup that can follow a request
    if (req_ready === 1'b1 && entries_waiting() > MISS_DEPTH - RESERVE)
      fail($sformatf("req_ready high while %0d miss-queue entries wait for walks", entries_waiting()));

    // Outputs hold their transfer until it is taken
    if (rsp_waiting && (rsp_valid !== 1'b1 || rsp_data !== rsp_last)) fail("rsp_valid or rsp_data changed before the transfer");
    if (miss_waiting && (miss_valid !== 1'b1 || miss_data !== miss_last)) fail("miss_valid or miss_data changed before the transfer");
    if (fault_waiting && (fault_valid !== 1'b1 || fault_data !== fault_last)) fail("fault_valid or fault_data changed before the transfer");

    rsp_take = rsp_valid === 1'b1 && rsp_ready === 1'b1;
    miss_take = miss_valid === 1'b1 && miss_ready === 1'b1;
    fault_take = fault_valid === 1'b1 && fault_ready === 1'b1;

    // Responses
    if (rsp_valid === 1'b1 && !rsp_waiting && req_by_id.exists(rsp_data[47:40])) req_by_id[rsp_data[47:40]].shown = cycle;
    if (rsp_take) begin
      bit [7:0] id = rsp_data[47:40];
      if (req_by_id.exists(id)) begin
        tb_request item = req_by_id[id];
        item.answered = cycle;
        item.response = rsp_data;
        if (item.shown < 0) item.shown = cycle;
        if (window_open && rsp_data[55] == 1'b0 && item.shown - 1 - item.sent > max_latency_window)
          max_latency_window = item.shown - 1 - item.sent;
        req_by_id.delete(id);
        id_busy[id] = 0;
      end
      model.response(cycle, rsp_data);
      responses_total++;
      if (rsp_data[55] == 1'b0) hit_answers++;
      if (window_open) window_responses++;
    end else if (window_open) begin
      window_gaps++;
    end
    if (window_open) window_cycles++;
    rsp_waiting = rsp_valid === 1'b1 && !rsp_take;
    rsp_last = rsp_data;

    // Walk requests
    if (miss_take) begin
      tb_fill f = new();
      bit [41:0] page = {miss_data[41:36], miss_data[35:0]};
      model.walk_request(cycle, miss_data);
      walk_edge[miss_data[46:42]] = cycle;
      walk_fill_edge[miss_data[46:42]] = -1;
      walk_page[miss_data[46:42]] = page;
      walk_sequence.push_back(page);
      f.message = pages.fill_for(miss_data);
      if (chance(30)) f.message[2:0] = 3'(below(8));
      f.due = walker_hold || (hold_page_valid && hold_page == page) ? NEVER :
              cycle + longint'(walk_delay_min + below(walk_delay_max - walk_delay_min + 1));
      walker_queue.push_back(f);
      walks_total++;
      if (window_open) window_walks++;
      if (walks_for_page.exists(page)) walks_for_page[page]++;
      else walks_for_page[page] = 1;
    end
    miss_waiting = miss_valid === 1'b1 && !miss_take;
    miss_last = miss_data;

    // Messages taken on dn
    if (dn_valid === 1'b1 && dn_ready === 1'b1) begin
      model.dn_message(cycle, dn_data);
      if (dn_data[95:93] == 3'(OP_FILL)) begin
        fills_total++;
        if (walk_edge[dn_data[7:3]] >= 0 && walk_fill_edge[dn_data[7:3]] < 0 && walk_page[dn_data[7:3]] == dn_data[49:8])
          walk_fill_edge[dn_data[7:3]] = cycle;
      end
      if (dn_data[95:93] == 3'(OP_BIST)) begin
        bist_start_edge = cycle;
        bist_seen_start = 1;
      end
      dn_busy = 0;
    end

    // Fault records
    if (fault_take) begin
      model.fault_record(cycle, fault_data);
      records_total++;
    end
    fault_waiting = fault_valid === 1'b1 && !fault_take;
    fault_last = fault_data;

    // BIST end, before a request that the same edge may take
    if (bist_done === 1'b1) begin
      bist_pulses++;
      last_bist_pulse = cycle;
      check(bist_fail === 5'd0, $sformatf("bist_fail %b after BIST", bist_fail));
      // Ten March C- operations on each of the 64 rows, one each cycle
      check(cycle - bist_start_edge > MARCH_CYCLES,
            $sformatf("bist_done %0d cycles after the BIST start, shorter than a March C- of %0d cycles",
                      cycle - bist_start_edge, MARCH_CYCLES));
      model.bist_done(cycle);
    end

    // Requests
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      if (!req_presented) begin
        fail("request transfer with nothing presented");
      end else begin
        req_current.sent = cycle;
        req_by_id[req_current.id] = req_current;
        model.request(cycle, req_data);
        req_presented = 0;
      end
    end

    // Completion pulses
    if (update_done === 1'b1 && invalidate_done === 1'b1) fail("update_done and invalidate_done in one cycle");
    if (update_done === 1'b1) begin
      model.update_done(cycle);
      update_pulses++;
      last_update_pulse = cycle;
    end
    if (invalidate_done === 1'b1) begin
      model.invalidate_done(cycle);
      invalidate_pulses++;
      last_invalidate_pulse = cycle;
    end
    if (model.bist_running && bist_seen_start && cycle > bist_start_edge && req_ready === 1'b1)
      fail("req_ready high while BIST runs");
  endfunction

  // Pick a free id for the next request
  function automatic bit [7:0] free_id();
    for (int i = 0; i < 256; i++) begin
      int candidate = (next_id + i) % 256;
      if (!id_busy[candidate] && !model.is_outstanding(8'(candidate))) begin
        next_id = (candidate + 1) % 256;
        return 8'(candidate);
      end
    end
    fail($sformatf("no free request id (%0d outstanding in the model, %0d in the bench)", model.outstanding_requests(),
                   req_by_id.size()));
    return 8'd0;
  endfunction

  // Keep the top's limits: one table write and at most four invalidations outstanding
  function automatic bit top_allowed(bit [95:0] message);
    if (message[95:93] == 3'(OP_TABLE_WRITE)) return model.pending_table_writes() == 0;
    if (message[95:93] == 3'(OP_INVALIDATE)) return model.pending_invalidations() < invalidation_limit;
    return 1;
  endfunction

  function automatic bit ready_value(int mode, int percent, int period = 1);
    if (mode == READY_HIGH) return 1'b1;
    if (mode == READY_LOW) return 1'b0;
    if (mode == READY_EVERY) return cycle % period == 0;
    return chance(percent);
  endfunction

  // Drive inputs for the next cycle
  function automatic void drive();
    int pick = -1;
    longint earliest = NEVER;

    // Requests
    if (!req_presented && req_queue.size() > 0) begin
      if (req_queue[0].delay > 0) begin
        req_queue[0].delay--;
      end else begin
        req_current = req_queue.pop_front();
        req_presented = 1;
        req_current.id = free_id();
        req_current.data[61:54] = req_current.id;
        id_busy[req_current.id] = 1;
      end
    end
    if (req_presented) begin
      req_valid <= 1'b1;
      req_data <= req_current.data;
    end else begin
      req_valid <= 1'b0;
      req_data <= '0;
    end

    // dn: walker fills and the top's messages
    if (!dn_busy) begin
      foreach (walker_queue[i]) begin
        if (walker_queue[i].due <= cycle && walker_queue[i].due < earliest) begin
          earliest = walker_queue[i].due;
          pick = i;
        end
      end
      if (top_queue.size() > 0 && top_allowed(top_queue[0]) && (pick < 0 || !chance(fill_priority))) begin
        dn_data <= top_queue[0];
        void'(top_queue.pop_front());
        dn_busy = 1;
      end else if (pick >= 0) begin
        dn_data <= walker_queue[pick].message;
        walker_queue.delete(pick);
        dn_busy = 1;
      end
    end
    dn_valid <= dn_busy;

    rsp_ready <= ready_value(rsp_mode, rsp_percent);
    fault_ready <= ready_value(fault_mode, fault_percent);
    miss_ready <= ready_value(miss_mode, miss_percent, miss_period);
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (started) begin
      monitor();
      drive();
      // Take the reset after this edge's transfers, at the edge where the registers see it
      if (rst_n_before !== 1'b1 && !in_reset) begin
        in_reset = 1;
        on_reset();
      end
    end
    rst_n_before2 = rst_n_before;
    rst_n_before = rst_n;
  end

  // Test helpers
  task automatic tick(int n = 1);
    repeat (n) @(negedge clk);
  endtask

  function automatic tb_request send(bit [47:0] va, bit [5:0] ctx, bit [1:0] access, bit priv, bit spec = 1'b0,
                                     bit [5:0] reserved = 6'd0, int delay = 0);
    tb_request item = new();
    item.data = make_request(va, ctx, 8'd0, access, priv, spec, reserved);
    item.delay = delay;
    req_queue.push_back(item);
    return item;
  endfunction

  function automatic bit [47:0] page_va(bit [35:0] vpn, bit [11:0] offset = 12'h000);
    return {vpn, offset};
  endfunction

  function automatic void table_write(int table_id, int row, bit [63:0] data);
    top_queue.push_back(table_write_message(table_id, row, data));
  endfunction

  function automatic void invalidate(int scope, bit [5:0] ctx, bit [35:0] vpn);
    top_queue.push_back(invalidate_message(scope, ctx, vpn));
  endfunction

  function automatic void release_walks();
    foreach (walker_queue[i]) begin
      if (walker_queue[i].due == NEVER) walker_queue[i].due = cycle;
    end
  endfunction

  function automatic int held_walks();
    int n = 0;
    foreach (walker_queue[i]) if (walker_queue[i].due == NEVER) n++;
    return n;
  endfunction

  function automatic bit quiet();
    return req_queue.size() == 0 && !req_presented && model.outstanding_requests() == 0 && top_queue.size() == 0 &&
           !dn_busy && model.pending_operations() == 0 && walker_queue.size() == 0 && model.walks_outstanding() == 0 &&
           cycle > model.settled_at();
  endfunction

  task automatic wait_quiet(string what, int timeout = 20000);
    int waited = 0;
    while (!quiet() && waited < timeout) begin
      tick();
      waited++;
    end
    if (!quiet())
      fail($sformatf("%s: not quiet after %0d cycles (%0d queued, %0d outstanding, %0d ops queued, %0d pending, %0d fills, %0d walks)",
                     what, timeout, req_queue.size() + req_presented, model.outstanding_requests(), top_queue.size(),
                     model.pending_operations(), walker_queue.size(), model.walks_outstanding()));
    tick(4);
  endtask

  task automatic wait_answered(tb_request item, string what, int timeout = 5000);
    int waited = 0;
    while (item.answered < 0 && waited < timeout) begin
      tick();
      waited++;
    end
    if (item.answered < 0) fail({what, ": request never answered"});
  endtask

  task automatic wait_ops(string what, int timeout = 5000);
    int waited = 0;
    while ((top_queue.size() != 0 || dn_busy || model.pending_operations() != 0) && waited < timeout) begin
      tick();
      waited++;
    end
    if (model.pending_operations() != 0 || top_queue.size() != 0) fail({what, ": operations not completed"});
  endtask

  task automatic wait_walks(int count, string what, int timeout = 2000);
    int waited = 0;
    while (model.walks_outstanding() < count && waited < timeout) begin
      tick();
      waited++;
    end
    if (model.walks_outstanding() < count) fail($sformatf("%s: %0d walks expected, %0d seen", what, count, model.walks_outstanding()));
  endtask

  // Virtual machine slot of a context
  function automatic int vm_of(int ctx);
    return (ctx * 7 + 3) % 64;
  endfunction

  localparam bit [63:0] S1_ALL = 64'hffff_ffff_ffff_ffff;
  localparam bit [63:0] KEY_ALL = 64'h0000_ffff_ffff_ffff;
  localparam bit [63:0] S2_ALL = 64'h0000_ffff_ffff_ffff;

  function automatic bit [63:0] context_row(bit enable, int vm);
    return {57'd0, enable, 6'(vm)};
  endfunction

  // Give contexts 0 to count-1 every right
  task automatic setup_contexts(int count, string what = "tables");
    for (int c = 0; c < count; c++) begin
      table_write(TABLE_S1, c, S1_ALL);
      table_write(TABLE_KEY, c, KEY_ALL);
      table_write(TABLE_S2, vm_of(c), S2_ALL);
      table_write(TABLE_CONTEXT, c, context_row(1'b1, vm_of(c)));
    end
    wait_ops(what, 40 * count + 2000);
  endtask

  task automatic apply_reset(int cycles);
    rst_n = 1'b0;
    tick(cycles);
    rst_n = 1'b1;
  endtask

  // Ready controls
  function automatic void all_ready();
    rsp_mode = READY_HIGH;
    fault_mode = READY_HIGH;
    miss_mode = READY_HIGH;
  endfunction

  // Seed the generator from the seed and the test's name
  function automatic void reseed(string name);
    bit [63:0] seed64 = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 17) ^ 64'(name.len());
    foreach (name[i]) seed64 = (seed64 << 5) ^ (seed64 >> 59) ^ 64'(name[i]);
    random_state = seed64 == 0 ? 64'd1 : seed64;
  endfunction

  // Drain with every ready high
  task automatic settle(string what);
    all_ready();
    walker_hold = 0;
    release_walks();
    wait_quiet(what, 40000);
  endtask

  `include "tbu_port_tests.svh"

  // Run
  initial begin
    int name_start;
    string name;
    cycle = 0;
    started = 0;
    in_reset = 0;
    release_edge = -10;
    rst_n_before = 1'b0;
    rst_n_before2 = 1'b0;
    for (int i = 0; i < 32; i++) begin
      walk_edge[i] = -1;
      walk_fill_edge[i] = -1;
    end
    bench_errors = 0;
    bench_messages = 0;
    req_current = null;
    req_presented = 0;
    next_id = 0;
    dn_busy = 0;
    walker_hold = 0;
    hold_page_valid = 0;
    hold_page = '0;
    walk_delay_min = 4;
    walk_delay_max = 12;
    fill_priority = 50;
    invalidation_limit = 4;
    rsp_mode = READY_HIGH;
    rsp_percent = 100;
    fault_mode = READY_HIGH;
    fault_percent = 100;
    miss_mode = READY_HIGH;
    miss_percent = 100;
    miss_period = 1;
    rsp_waiting = 0;
    miss_waiting = 0;
    fault_waiting = 0;
    responses_total = 0;
    hit_answers = 0;
    walks_total = 0;
    fills_total = 0;
    update_pulses = 0;
    invalidate_pulses = 0;
    bist_pulses = 0;
    last_update_pulse = -1;
    last_invalidate_pulse = -1;
    last_bist_pulse = -1;
    records_total = 0;
    max_latency_window = 0;
    window_open = 0;
    window_responses = 0;
    window_cycles = 0;
    window_gaps = 0;
    window_walks = 0;
    bist_start_edge = 0;
    bist_seen_start = 0;
    for (int i = 0; i < 256; i++) id_busy[i] = 0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    model = new("tbu_port", MISS_DEPTH);
    if (!$value$plusargs("verbose=%d", model.verbose)) model.verbose = 0;
    pages = new();

    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b1;
    miss_ready = 1'b1;
    fault_ready = 1'b1;
    dn_valid = 1'b0;
    dn_data = '0;
    scan_in = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;

    $display("tbu_port_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    tick(2);
    started = 1;
    tick(4);
    rst_n = 1'b1;
    tick(4);

    // Run each test of a comma-separated list in turn
    // Sign-off allows twelve bench runs, so one run can hold several tests.
    // Each test is seeded from its own name, as if it ran alone.
    name_start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        name = test_name.substr(name_start, i - 1);
        if (name_start > 0) settle({"before ", name});
        $display("tbu_port_tb: running %s at cycle %0d", name, cycle);
        reseed(name);
        run_test(name);
        name_start = i + 1;
      end
    end

    settle("end of test");
    tick(30);
    model.final_check(cycle);
    model.summary();
    $display("bench: %0d responses, %0d walks, %0d fills, %0d update_done, %0d invalidate_done, %0d fault records, %0d cycles",
             responses_total, walks_total, fills_total, update_pulses, invalidate_pulses, records_total, cycle);
    if (model.errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d model errors, %0d bench errors", model.errors, bench_errors);
    end
  end

endmodule

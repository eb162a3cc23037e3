// Partition tests

  // Orders in which the four ways of a full set are used before an eviction
  localparam int VICTIM_ORDERS[8][4] = '{'{0, 1, 2, 3}, '{0, 2, 3, 1}, '{3, 2, 1, 0}, '{1, 3, 0, 2},
                                         '{2, 0, 1, 3}, '{3, 1, 2, 0}, '{2, 3, 0, 1}, '{1, 0, 2, 3}};

  // Misses beside a stream of page invalidations
  // A miss alone is answered 20 cycles after its transfer. Each of the other
  // misses in the queue can take four P1 slots ahead of it (lookup, read,
  // write, replay). One page invalidation at most holds its install back (slot
  // and P2 to P4), and up to four queued ones take a slot ahead of its lookup
  // and of its replay. Requests are taken while fewer than four entries are in
  // use, so at least four misses are answered in every MISS_BOUND + 4 cycles.
  localparam int STREAM_CYCLES = 2000;
  localparam int MISS_BOUND = 20 + 4 * (MISS_DEPTH - 1) + 4 + 2 * 4;
  localparam int STREAM_MISSES = 4 * STREAM_CYCLES / (MISS_BOUND + 4);

  // Response fields of an answered request
  function automatic bit [3:0] fault_of(tb_request item);
    return item.response[51:48];
  endfunction

  function automatic bit walked_of(tb_request item);
    return item.response[55];
  endfunction

  function automatic bit [27:0] ppn_of(tb_request item);
    return item.response[39:12];
  endfunction

  // Page in a given set with a tag that toggles many bits
  function automatic bit [35:0] page_in_set(int set, int way, int group = 0);
    bit [29:0] tag;
    case (way % 4)
      0: tag = 30'h1555_5555;
      1: tag = 30'h2aaa_aaaa;
      2: tag = 30'h0000_0000;
      default: tag = 30'h3fff_ffff;
    endcase
    tag = tag ^ 30'(group * 30'h0101_0011);
    return {tag, 6'(set)};
  endfunction

  task automatic warm_pages(bit [35:0] vpns[$], bit [5:0] ctxs[$], string what);
    foreach (vpns[i]) void'(send(page_va(vpns[i]), ctxs[i], 2'(ACCESS_READ), 1'b1));
    wait_quiet(what, 40000);
  endtask

  task automatic expect_walks(bit [5:0] ctx, bit [35:0] vpn, int count, string what);
    bit [41:0] page = {ctx, vpn};
    int seen = walks_for_page.exists(page) ? walks_for_page[page] : 0;
    check(seen == count, $sformatf("%s: %0d walks for ctx %0d vpn %h, expected %0d", what, seen, ctx, vpn, count));
  endtask

  function automatic int walk_count(bit [5:0] ctx, bit [35:0] vpn);
    bit [41:0] page = {ctx, vpn};
    return walks_for_page.exists(page) ? walks_for_page[page] : 0;
  endfunction

  // Send one read to each page and check which of them walked
  task automatic probe_pages(bit [35:0] vpns[$], bit [5:0] ctxs[$], bit expect_walk[$], string what);
    tb_request probes[$];
    tick(40);
    foreach (vpns[i]) probes.push_back(send(page_va(vpns[i], 12'(i * 8)), ctxs[i], 2'(ACCESS_READ), 1'b1));
    wait_quiet(what);
    foreach (probes[i]) begin
      check(probes[i].answered >= 0 && walked_of(probes[i]) == expect_walk[i],
            $sformatf("%s: ctx %0d vpn %h %s", what, ctxs[i], vpns[i], expect_walk[i] ? "answered from the TLB" : "walked"));
    end
  endtask

  // Release the held fill of one page
  function automatic bit release_page(bit [5:0] ctx, bit [35:0] vpn);
    foreach (walker_queue[i]) begin
      if (walker_queue[i].due == NEVER && walker_queue[i].message[49:44] == ctx && walker_queue[i].message[43:8] == vpn) begin
        walker_queue[i].due = cycle;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_walk_for(bit [5:0] ctx, bit [35:0] vpn, int count, string what, int timeout = 200);
    int waited = 0;
    while (walk_count(ctx, vpn) < count && waited < timeout) begin
      tick();
      waited++;
    end
    if (walk_count(ctx, vpn) < count)
      fail($sformatf("%s: walk %0d for ctx %0d vpn %h never came", what, count, ctx, vpn));
  endtask

  // Fault balance at a quiet point
  task automatic check_fault_balance(string what, bit exact);
    int waited = 0;
    while (fault_valid === 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    tick(20);
    if (exact) begin
      check(model.saturated_fields == 0, $sformatf("%s: a lost count saturated", what));
      check(model.records_delivered + model.lost_total == model.faults_expected,
            $sformatf("%s: %0d records and %0d lost for %0d logged faults", what, model.records_delivered, model.lost_total,
                      model.faults_expected));
    end
    $display("%s: %0d faults logged, %0d records, %0d lost, %0d saturated fields", what, model.faults_expected,
             model.records_delivered, model.lost_total, model.saturated_fields);
  endtask

  // Power workload: one hit per cycle over every set with table writes streaming
  task automatic test_virus();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    int total = 3200;
    int writes = 0;
    longint window_start;
    longint longest_write = 0;
    real rate;

    setup_contexts(4, "virus tables");
    walk_delay_min = 2;
    walk_delay_max = 6;
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        vpns.push_back(page_in_set(s, w));
        ctxs.push_back(6'(w));
      end
    end
    warm_pages(vpns, ctxs, "virus warm");
    $display("virus: %0d pages warmed at cycle %0d", vpns.size(), cycle);
    foreach (vpns[i]) check(model.expect_hit(ctxs[i], vpns[i], cycle), "virus: warmed page not certain to hit");

    // Alternate each set with its complement and each tag with its inverse
    for (int i = 0; i < total; i++) begin
      int pair = i >> 1;
      int set = (i & 1) ? 63 - (pair % 64) : (pair % 64);
      int way = ((pair / 64) % 2) * 2 + (i & 1);
      bit [11:0] offset = (i & 1) ? 12'haaa : 12'h555;
      void'(send(page_va(page_in_set(set, way), offset), 6'(way), 2'((i >> 2) & 1), 1'((i >> 1) & 1)));
    end

    window_start = -1;
    while (req_queue.size() > 0 || req_presented) begin
      tick();
      if (top_queue.size() == 0 && !dn_busy && model.pending_table_writes() == 0) begin
        int c = writes % 4;
        bit flip = (writes / 4) % 2;
        case ((writes / 8) % 3)
          0: table_write(TABLE_S1, c, flip ? 64'hbbbb_bbbb_bbbb_bbbb : S1_ALL);
          1: table_write(TABLE_KEY, c, flip ? 64'h0000_5b6d_b6db_6db6 : KEY_ALL);
          default: table_write(TABLE_S2, vm_of(c), flip ? 64'h0000_dbb6_db6d_b6db : S2_ALL);
        endcase
        writes++;
      end
      if (window_start < 0 && responses_total >= 256 + 300 && req_queue.size() > 2500) begin
        window_start = cycle;
        window_open = 1;
        model.longest_completion = 0;
      end
      if (window_open) longest_write = model.longest_completion;
      if (window_open && window_cycles >= 2400) window_open = 0;
    end
    window_open = 0;
    wait_quiet("virus drain");

    check(window_cycles >= 2000, $sformatf("virus: window of %0d cycles is too short", window_cycles));
    check(window_gaps == 0, $sformatf("virus: %0d cycles without a response in steady state", window_gaps));
    check(window_walks == 0, $sformatf("virus: %0d walks in the steady window", window_walks));
    check(max_latency_window <= 6, $sformatf("virus: hit latency %0d cycles", max_latency_window));
    // Later lookups must not hold back a completion, so with rsp_ready high each write completes within the pipeline's depth
    check(longest_write <= 24, $sformatf("virus: a table write took %0d cycles to complete", longest_write));
    rate = real'(window_responses) / (real'(window_cycles) * period_ns);
    $display("virus: %0d responses in %0d cycles from cycle %0d, %0d table writes, longest completion %0d cycles",
             window_responses, window_cycles, window_start, writes, longest_write);
    $display("FIGURE virus_window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE virus_window_end_ns %0.1f", real'(window_start + window_cycles) * period_ns);
    $display("FIGURE glookups_per_s %0.4f", rate);
    $display("FIGURE hit_latency_cycles %0d", max_latency_window);
  endtask

  // Misses, joins, fills in every phase of a miss, walk faults and duplicate fills
  task automatic test_fill();
    tb_request a;
    tb_request b;
    tb_request c;
    bit [35:0] vpn;
    int duplicates = 0;

    setup_contexts(4, "fill tables");

    // Two misses to one page send one walk
    $display("fill: joins");
    walker_hold = 1;
    vpn = page_in_set(5, 0);
    a = send(page_va(vpn, 12'h010), 6'd0, 2'(ACCESS_READ), 1'b1);
    b = send(page_va(vpn, 12'h020), 6'd0, 2'(ACCESS_WRITE), 1'b1, 1'b0, 6'd0, 3);
    c = send(page_va(vpn, 12'h030), 6'd0, 2'(ACCESS_READ), 1'b0, 1'b0, 6'd0, 9);
    tick(40);
    expect_walks(6'd0, vpn, 1, "join");
    release_walks();
    wait_answered(c, "join");
    wait_answered(a, "join");
    wait_answered(b, "join");
    check(walked_of(a) && walked_of(b) && walked_of(c), "join: a joined miss did not answer after the walk");
    walker_hold = 0;
    wait_quiet("join");

    // Second request at every distance from the fill, before and after it
    $display("fill: miss against the fill's cycle");
    for (int d = -4; d <= 10; d++) begin
      int set = 16 + d + 4;
      walker_hold = 1;
      vpn = page_in_set(set, 1, 1);
      a = send(page_va(vpn, 12'h100), 6'd1, 2'(ACCESS_READ), 1'b1);
      wait_walk_for(6'd1, vpn, 1, "fill sweep");
      tick(3);
      if (d < 0) begin
        b = send(page_va(vpn, 12'h200), 6'd1, 2'(ACCESS_WRITE), 1'b1);
        tick(-d);
        void'(release_page(6'd1, vpn));
      end else begin
        void'(release_page(6'd1, vpn));
        tick(d);
        b = send(page_va(vpn, 12'h200), 6'd1, 2'(ACCESS_WRITE), 1'b1);
      end
      walker_hold = 0;
      release_walks();
      wait_answered(a, "fill sweep");
      wait_answered(b, "fill sweep");
      wait_quiet("fill sweep");
      if (walk_count(6'd1, vpn) > 1) begin
        duplicates++;
        $display("fill: second walk with the request %0d cycles after the fill", d);
        // Three more pages in the set: with no second copy all four must stay
        for (int w = 0; w < 3; w++) void'(send(page_va(page_in_set(set, 2 + w, 2)), 6'(w), 2'(ACCESS_READ), 1'b1));
        wait_quiet("duplicate set fill");
        tick(30);
        check(model.expect_hit(6'd1, vpn, cycle), "duplicate: page not certain to hit");
        void'(send(page_va(vpn, 12'h300), 6'd1, 2'(ACCESS_READ), 1'b1));
        for (int w = 0; w < 3; w++) void'(send(page_va(page_in_set(set, 2 + w, 2)), 6'(w), 2'(ACCESS_READ), 1'b1));
        wait_quiet("duplicate set hits");
      end
    end
    check(duplicates > 0, "fill: no request ever missed between a fill and its install, so no duplicate fill was tested");

    // Same-set hits around fills, then a fifth page that evicts
    $display("fill: same-set hits");
    for (int w = 0; w < 4; w++) void'(send(page_va(page_in_set(40, w)), 6'(w), 2'(ACCESS_READ), 1'b1));
    wait_quiet("same set warm");
    tick(30);
    for (int i = 0; i < 60; i++) begin
      int w = i % 4;
      void'(send(page_va(page_in_set(40, w), 12'(i * 8)), 6'(w), 2'(i % 3), 1'(i % 2)));
      if (i % 15 == 7) void'(send(page_va(page_in_set(40, i % 4, 3 + i)), 6'(i % 4), 2'(ACCESS_READ), 1'b1));
    end
    wait_quiet("same set");

    // Tree PLRU never evicts either of the two ways used last
    $display("fill: replacement");
    for (int trial = 0; trial < 12; trial++) begin
      int set = 48 + trial;
      int first = trial % 4;
      int second = (trial / 4 + first + 1) % 4;
      bit [35:0] resident[$];
      bit [5:0] resident_ctx[$];
      bit expect_walk[$];
      tb_request probe;
      resident.delete();
      resident_ctx.delete();
      expect_walk.delete();
      for (int w = 0; w < 4; w++) begin
        resident.push_back(page_in_set(set, w, 26));
        resident_ctx.push_back(6'((w + trial) % 4));
        void'(send(page_va(resident[w]), resident_ctx[w], 2'(ACCESS_READ), 1'b1));
        wait_quiet("replacement warm");
      end
      for (int i = 0; i < trial % 3; i++) begin
        probe = send(page_va(resident[(first + 2) % 4], 12'h10), resident_ctx[(first + 2) % 4], 2'(ACCESS_READ), 1'b1);
        wait_answered(probe, "replacement");
      end
      probe = send(page_va(resident[first], 12'h20), resident_ctx[first], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "replacement");
      probe = send(page_va(resident[second], 12'h30), resident_ctx[second], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "replacement");
      probe = send(page_va(page_in_set(set, 0, 27)), 6'd3, 2'(ACCESS_READ), 1'b1);
      wait_quiet("replacement fill");
      check(walk_count(resident_ctx[first], resident[first]) == 1 && walk_count(resident_ctx[second], resident[second]) == 1,
            "replacement: a page walked twice before the eviction");
      probe = send(page_va(resident[second], 12'h40), resident_ctx[second], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "replacement");
      check(!walked_of(probe), $sformatf("replacement trial %0d: the way used last was evicted", trial));
      probe = send(page_va(resident[first], 12'h50), resident_ctx[first], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "replacement");
      check(!walked_of(probe), $sformatf("replacement trial %0d: the way used second to last was evicted", trial));
      wait_quiet("replacement");
    end

    // Exact tree-PLRU victim after every way is used in a known order
    // An emptied set fills its ways 0 to 3 in install order, and the tree pairs
    // ways 0 and 1 and ways 2 and 3: the victim is the earlier used way of the
    // pair that does not hold the way used last.
    $display("fill: victim order");
    for (int trial = 0; trial < 8; trial++) begin
      int set = 41 + trial;
      int order[4];
      int last;
      int victim;
      bit [35:0] resident[$];
      bit [5:0] resident_ctx[$];
      bit [35:0] newcomer;
      tb_request probe;
      for (int i = 0; i < 4; i++) order[i] = VICTIM_ORDERS[trial][i];
      last = order[3];
      victim = -1;
      for (int i = 0; i < 3; i++) if ((order[i] >> 1) != (last >> 1) && victim < 0) victim = order[i];
      resident.delete();
      resident_ctx.delete();
      invalidate(SCOPE_ALL, 6'd0, 36'd0);
      wait_ops("victim order clear");
      for (int w = 0; w < 4; w++) begin
        resident.push_back(page_in_set(set, w, 28));
        resident_ctx.push_back(6'((w + trial) % 4));
        probe = send(page_va(resident[w]), resident_ctx[w], 2'(ACCESS_READ), 1'b1);
        wait_quiet("victim order warm");
        check(walked_of(probe), "victim order: page of an emptied set answered from the TLB");
      end
      for (int i = 0; i < 4; i++) begin
        probe = send(page_va(resident[order[i]], 12'(16 * i)), resident_ctx[order[i]], 2'(ACCESS_READ), 1'b1);
        wait_answered(probe, "victim order touch");
        check(!walked_of(probe), $sformatf("victim order trial %0d: way %0d missed before the eviction", trial, order[i]));
      end
      newcomer = page_in_set(set, 0, 29);
      probe = send(page_va(newcomer), 6'(trial % 4), 2'(ACCESS_READ), 1'b1);
      wait_quiet("victim order fill");
      probe = send(page_va(newcomer, 12'h80), 6'(trial % 4), 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "victim order newcomer");
      check(!walked_of(probe), $sformatf("victim order trial %0d: the new page was not installed", trial));
      for (int w = 0; w < 4; w++) begin
        if (w == victim) continue;
        probe = send(page_va(resident[w], 12'h90), resident_ctx[w], 2'(ACCESS_READ), 1'b1);
        wait_answered(probe, "victim order survivor");
        check(!walked_of(probe), $sformatf("victim order trial %0d (use order %0d %0d %0d %0d): way %0d evicted, expected way %0d",
                                           trial, order[0], order[1], order[2], order[3], w, victim));
      end
      probe = send(page_va(resident[victim], 12'ha0), resident_ctx[victim], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "victim order victim");
      check(walked_of(probe), $sformatf("victim order trial %0d: way %0d stayed, expected it evicted", trial, victim));
      wait_quiet("victim order");
    end

    // Walk faults, with joins and speculative requests
    $display("fill: walk faults");
    for (int f = 1; f <= 3; f++) begin
      vpn = page_in_set(50 + f, 0, 5);
      pages.set_walk_fault(6'd2, vpn, 2'(f));
      walker_hold = 1;
      a = send(page_va(vpn), 6'd2, 2'(ACCESS_READ), 1'b1);
      b = send(page_va(vpn, 12'h008), 6'd2, 2'(ACCESS_EXECUTE), 1'b0, 1'b1, 6'd0, 2);
      tick(30);
      release_walks();
      walker_hold = 0;
      wait_answered(a, "walk fault");
      wait_answered(b, "walk fault");
      check(fault_of(a) == ((f == 1) ? 4'd1 : 4'd5), $sformatf("walk fault %0d answered with fault %0d", f, fault_of(a)));
      check(fault_of(b) == fault_of(a), "walk fault: joined request got another fault");
      // Nothing was installed, so the page walks again
      c = send(page_va(vpn, 12'h00c), 6'd2, 2'(ACCESS_WRITE), 1'b1);
      wait_answered(c, "walk fault retry");
      check(walked_of(c), "walk fault: a faulting fill was installed");
      wait_quiet("walk fault");
    end

    // Back-to-back fills of many pages
    $display("fill: fill burst");
    walker_hold = 1;
    for (int i = 0; i < 12; i++) void'(send(page_va(page_in_set(i * 5 % 64, 3, 7)), 6'(i % 4), 2'(ACCESS_READ), 1'b1));
    tick(60);
    fill_priority = 100;
    release_walks();
    walker_hold = 0;
    for (int i = 0; i < 24; i++) void'(send(page_va(page_in_set(i * 5 % 64, 3, 7)), 6'(i % 4), 2'(i % 4), 1'b1));
    wait_quiet("fill burst");
    fill_priority = 50;
  endtask

  // Every invalidation scope, stale walks and invalidations behind fills
  task automatic test_invalidate();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    tb_request a;
    tb_request b;
    bit [35:0] vpn;
    bit [27:0] new_ppn;

    setup_contexts(6, "invalidate tables");

    // Exact coverage of each scope over the whole TLB: four contexts share the tag of every set
    $display("invalidate: exact coverage");
    begin
      bit [35:0] shared[$];
      bit [5:0] shared_ctx[$];
      bit expect_walk[$];
      for (int set = 0; set < 64; set++) begin
        for (int c = 0; c < 4; c++) begin
          shared.push_back(page_in_set(set, set % 4, 13));
          shared_ctx.push_back(6'((c + set) % 4));
        end
      end
      warm_pages(shared, shared_ctx, "coverage warm");
      foreach (shared[i]) expect_walk.push_back(1'b0);
      probe_pages(shared, shared_ctx, expect_walk, "coverage before");
      for (int c = 0; c < 4; c++) begin
        invalidate(SCOPE_CONTEXT, 6'(c), 36'd0);
        wait_ops("coverage context");
        foreach (shared[j]) expect_walk[j] = (shared_ctx[j] == 6'(c));
        probe_pages(shared, shared_ctx, expect_walk, $sformatf("context scope %0d", c));
      end
      // Page scope for random halves of the entries, so that a clear of a wrong set or way shows
      for (int round = 0; round < 6; round++) begin
        foreach (shared[j]) begin
          expect_walk[j] = chance(50);
          if (expect_walk[j]) invalidate(SCOPE_PAGE, shared_ctx[j], shared[j]);
        end
        wait_ops("coverage page", 20000);
        probe_pages(shared, shared_ctx, expect_walk, $sformatf("page scope %0d", round));
      end
      foreach (shared[j]) expect_walk[j] = 1'b1;
      for (int code = 0; code < 4; code += 3) begin
        invalidate(code, 6'd1, shared[0]);
        wait_ops("coverage all");
        probe_pages(shared, shared_ctx, expect_walk, $sformatf("scope code %0d", code));
      end
      invalidate(SCOPE_ALL, 6'd0, 36'd0);
      wait_ops("coverage end");
    end

    for (int i = 0; i < 48; i++) begin
      vpns.push_back(page_in_set(i % 24, i / 24 + (i % 3), i % 5));
      ctxs.push_back(6'(i % 6));
    end
    warm_pages(vpns, ctxs, "invalidate warm");

    // Scopes in mid-traffic, remapping before each page invalidation
    $display("invalidate: scopes in traffic");
    walk_delay_min = 3;
    walk_delay_max = 20;
    for (int round = 0; round < 24; round++) begin
      int scope = round % 4;
      int k = below(vpns.size());
      for (int i = 0; i < 30; i++) begin
        int j = below(vpns.size());
        void'(send(page_va(vpns[j], 12'(i * 16)), ctxs[j], 2'(below(4)), 1'(below(2)), 1'b0, 6'd0, below(2)));
      end
      tick(8 + below(10));
      if (scope == SCOPE_PAGE) pages.remap(ctxs[k], vpns[k]);
      invalidate(scope, ctxs[k], vpns[k]);
      tick(10 + below(20));
    end
    wait_quiet("scopes");

    // A page invalidation while its walk is out: the walk is stale and a new miss walks again
    $display("invalidate: stale walk");
    vpn = page_in_set(27, 1, 8);
    walker_hold = 1;
    a = send(page_va(vpn, 12'h040), 6'd3, 2'(ACCESS_READ), 1'b1);
    wait_walk_for(6'd3, vpn, 1, "stale walk first");
    pages.remap(6'd3, vpn);
    invalidate(SCOPE_PAGE, 6'd3, vpn);
    wait_ops("stale walk invalidation");
    new_ppn = pages.translate(6'd3, vpn).ppn;
    b = send(page_va(vpn, 12'h080), 6'd3, 2'(ACCESS_WRITE), 1'b1);
    wait_walk_for(6'd3, vpn, 2, "stale walk second");
    // The stale answer goes first and must answer nobody
    void'(release_page(6'd3, vpn));
    tick(40);
    check(a.answered < 0, "stale walk: a stale fill answered its waiting request");
    check(b.answered < 0, "stale walk: a stale fill answered a later miss");
    walker_hold = 0;
    release_walks();
    wait_answered(a, "stale walk");
    wait_answered(b, "stale walk");
    check(ppn_of(a) == new_ppn && ppn_of(b) == new_ppn, "stale walk: answered with the old frame");
    wait_quiet("stale walk");

    // The fill of a covered walk right behind the invalidation, or long after it, is stale as well
    $display("invalidate: stale fill behind the invalidation");
    for (int round = 0; round < 12; round++) begin
      int gap = (round % 6 < 4) ? round % 6 : (round % 6 == 4 ? 12 : 40);
      bit faulting = round >= 6;
      vpn = page_in_set(40 + round, 1, 10);
      if (faulting) pages.set_walk_fault(6'd3, vpn, 2'(1 + round % 3));
      walker_hold = 1;
      a = send(page_va(vpn, 12'h0c0), 6'd3, 2'(ACCESS_READ), 1'b1);
      wait_walk_for(6'd3, vpn, 1, "stale fill behind");
      pages.remap(6'd3, vpn);
      new_ppn = pages.translate(6'd3, vpn).ppn;
      fill_priority = 0;
      invalidate(SCOPE_PAGE, 6'd3, vpn);
      tick(gap);
      void'(release_page(6'd3, vpn));
      walker_hold = 0;
      wait_answered(a, "stale fill behind");
      // The walk's own result is allowed only while the invalidation has not completed
      if (!(walked_of(a) && fault_of(a) == 4'(FAULT_NONE) && ppn_of(a) == new_ppn))
        check(last_invalidate_pulse < 0 || a.answered <= last_invalidate_pulse || last_invalidate_pulse < a.sent,
              $sformatf("stale %0s fill %0d cycles behind the invalidation answered its waiter after invalidate_done (%s at %0d, new frame %h, pulse at %0d)",
                        faulting ? "faulting" : "translating", gap, response_text(a.response), a.answered, new_ppn,
                        last_invalidate_pulse));
      if (gap >= 12)
        check(walked_of(a) && fault_of(a) == 4'(FAULT_NONE) && ppn_of(a) == new_ppn,
              $sformatf("fill %0d cycles after a completed invalidation answered its waiter (%s)", gap, response_text(a.response)));
      if (!(walked_of(a) && fault_of(a) == 4'(FAULT_NONE) && ppn_of(a) == new_ppn))
        $display("invalidate: stale %0s fill %0d cycles behind the invalidation answered before invalidate_done",
                 faulting ? "faulting" : "translating", gap);
      wait_quiet("stale fill behind");
      fill_priority = 50;
    end

    // Context and all-scope invalidations right behind a fill, then a new owner of the context
    $display("invalidate: right behind a fill");
    for (int gap = 0; gap < 8; gap++) begin
      int scope = (gap % 2 == 0) ? SCOPE_CONTEXT : SCOPE_ALL;
      bit [5:0] ctx = 6'(gap % 4);
      vpn = page_in_set(30 + gap, 2, 9);
      walker_hold = 1;
      a = send(page_va(vpn), ctx, 2'(ACCESS_READ), 1'b1);
      wait_walk_for(ctx, vpn, 1, "behind fill");
      fill_priority = 100;
      void'(release_page(ctx, vpn));
      walker_hold = 0;
      pages.remap(ctx, vpn);
      new_ppn = pages.translate(ctx, vpn).ppn;
      tick(gap / 2);
      invalidate(scope, ctx, vpn);
      wait_answered(a, "behind fill");
      wait_ops("behind fill");
      fill_priority = 50;
      walker_hold = 0;
      table_write(TABLE_CONTEXT, ctx, context_row(1'b1, vm_of(ctx + 8)));
      table_write(TABLE_S2, vm_of(ctx + 8), S2_ALL);
      wait_ops("new owner");
      b = send(page_va(vpn, 12'h444), ctx, 2'(ACCESS_READ), 1'b1);
      wait_answered(b, "new owner");
      check(fault_of(b) == 4'(FAULT_NONE) && ppn_of(b) == new_ppn,
            $sformatf("behind fill gap %0d: new owner got a translation of the old context (%s)", gap, response_text(b.response)));
      table_write(TABLE_CONTEXT, ctx, context_row(1'b1, vm_of(ctx)));
      wait_quiet("behind fill");
    end

    // Context clear in the cycle of an install's write slot
    // The clear must judge the way by the context being installed, so that a
    // covered install is dropped and an install of another context is kept,
    // whatever context the way held before.
    $display("invalidate: context clear at an install's write slot");
    for (int round = 0; round < 2; round++) begin
      bit covered = (round == 0);
      bit [5:0] ctx = covered ? 6'd2 : 6'd3;
      bit [95:0] held_message;
      invalidate(SCOPE_ALL, 6'd0, 36'd0);
      wait_ops("write slot clear");
      if (covered) begin
        for (int w = 0; w < 4; w++) begin
          void'(send(page_va(page_in_set(58, w, 31)), 6'd1, 2'(ACCESS_READ), 1'b1));
          wait_quiet("write slot warm");
        end
      end
      vpn = page_in_set(58, 1, 32 + round);
      walker_hold = 1;
      a = send(page_va(vpn, 12'h0e0), ctx, 2'(ACCESS_READ), 1'b1);
      wait_walk_for(ctx, vpn, 1, "write slot walk");
      tick(4);
      held_message = '0;
      for (int k = walker_queue.size() - 1; k >= 0; k--) begin
        if (walker_queue[k].message[49:44] == ctx && walker_queue[k].message[43:8] == vpn) begin
          held_message = walker_queue[k].message;
          walker_queue.delete(k);
        end
      end
      walker_hold = 0;
      // A covered waiter walks again; its second walk faults, so that it installs nothing
      if (covered) pages.set_walk_fault(ctx, vpn, 2'd1);
      // Send the fill, a reserved message and the clear on three edges in a row,
      // so that the clear takes effect with the install's write slot
      top_queue.push_back(held_message);
      top_queue.push_back({3'd4, 93'd0});
      invalidate(SCOPE_CONTEXT, 6'd2, 36'd0);
      wait_ops("write slot clear");
      wait_answered(a, "write slot fill");
      wait_quiet("write slot");
      if (covered) pages.remap(ctx, vpn);
      b = send(page_va(vpn, 12'h0f0), ctx, 2'(ACCESS_READ), 1'b1);
      wait_answered(b, "write slot probe");
      if (covered)
        check(walked_of(b) && ppn_of(b) == pages.translate(ctx, vpn).ppn,
              "write slot: an install covered by a context clear in its write slot stayed in the TLB");
      else
        check(!walked_of(b), "write slot: an install of another context was lost to a context clear in its write slot");
      wait_quiet("write slot probe");
    end
  endtask

  // Drain rule under response backpressure
  task automatic test_drain();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    tb_request held[$];
    tb_request probe;
    longint updates;
    longint invalidates;

    setup_contexts(4, "drain tables");
    for (int i = 0; i < 16; i++) begin
      vpns.push_back(page_in_set(i * 3, i % 4, 2));
      ctxs.push_back(6'(i % 4));
    end
    warm_pages(vpns, ctxs, "drain warm");

    // Random traffic and table writes with rsp_ready mostly low
    $display("drain: table writes under backpressure");
    rsp_mode = READY_RANDOM;
    rsp_percent = 30;
    for (int round = 0; round < 60; round++) begin
      int c = below(4);
      for (int i = 0; i < 12; i++) begin
        int j = below(vpns.size());
        if (chance(10)) void'(send(page_va(page_in_set(below(64), 3, 20 + round)), 6'(below(4)), 2'(below(4)), 1'(below(2))));
        else void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'(below(2))));
      end
      case (below(4))
        0: table_write(TABLE_S1, c, {random32(), random32()} | 64'h1111_0000_1111_0000);
        1: table_write(TABLE_KEY, c, {16'd0, random32(), 16'(random32())});
        2: table_write(TABLE_S2, vm_of(c), {16'd0, random32(), 16'(random32())});
        default: table_write(TABLE_CONTEXT, c, context_row(chance(80), vm_of(c)));
      endcase
      tick(below(12));
    end
    wait_quiet("drain random");
    rsp_mode = READY_HIGH;
    setup_contexts(4, "drain tables again");

    // Five operations held behind lookups fill the FIFO of drain marks
    $display("drain: five marks");
    held.delete();
    rsp_mode = READY_LOW;
    for (int i = 0; i < 4; i++) held.push_back(send(page_va(vpns[i + 4], 12'(i * 4)), ctxs[i + 4], 2'(ACCESS_READ), 1'b1));
    tick(14);
    updates = update_pulses;
    invalidates = invalidate_pulses;
    invalidate(SCOPE_PAGE, ctxs[8], vpns[8]);
    invalidate(SCOPE_PAGE, ctxs[9], vpns[9]);
    table_write(TABLE_KEY, ctxs[10], KEY_ALL);
    invalidate(SCOPE_CONTEXT, 6'd40, 36'd0);
    invalidate(SCOPE_PAGE, ctxs[11], vpns[11]);
    tick(60);
    check(model.pending_operations() == 5, $sformatf("drain five: %0d operations taken", model.pending_operations()));
    check(update_pulses == updates && invalidate_pulses == invalidates, "drain five: a completion pulsed while held lookups read the old state");
    rsp_mode = READY_HIGH;
    wait_ops("drain five");
    check(update_pulses == updates + 1 && invalidate_pulses == invalidates + 4, "drain five: pulses missing");
    wait_quiet("drain five");

    // Table write and invalidation overlapping while responses are held, in both orders
    for (int order = 0; order < 2; order++) begin
      $display("drain: overlap, order %0d", order);
      held.delete();
      rsp_mode = READY_LOW;
      for (int i = 0; i < 4; i++) held.push_back(send(page_va(vpns[i], 12'(i * 4)), ctxs[i], 2'(ACCESS_READ), 1'b1));
      tick(14);
      updates = update_pulses;
      invalidates = invalidate_pulses;
      pages.remap(ctxs[0], vpns[0]);
      if (order == 0) begin
        table_write(TABLE_S1, ctxs[0], 64'h0);
        invalidate(SCOPE_PAGE, ctxs[0], vpns[0]);
      end else begin
        invalidate(SCOPE_PAGE, ctxs[0], vpns[0]);
        table_write(TABLE_S1, ctxs[0], 64'h0);
      end
      tick(40);
      check(update_pulses == updates && invalidate_pulses == invalidates,
            "drain overlap: a completion pulsed while lookups that read the old state were held");
      foreach (held[i]) check(held[i].answered < 0, "drain overlap: a response left with rsp_ready low");
      rsp_mode = READY_HIGH;
      wait_ops("drain overlap");
      foreach (held[i]) begin
        check(held[i].answered >= 0, "drain overlap: held lookup not answered");
        check(held[i].answered <= last_update_pulse && held[i].answered <= last_invalidate_pulse,
              "drain overlap: completion pulsed before a held lookup left");
      end
      probe = send(page_va(vpns[0], 12'h123), ctxs[0], 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "drain overlap probe");
      check(walked_of(probe), "drain overlap: invalidated page answered from the TLB");
      check(fault_of(probe) == 4'(FAULT_PERMISSION), "drain overlap: revoked right still granted");
      table_write(TABLE_S1, ctxs[0], S1_ALL);
      wait_quiet("drain overlap");
    end
  endtask

  // Many walks outstanding behind a slow walker
  task automatic test_queue_full();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    tb_request hits[$];
    tb_request burst[$];
    int max_walks = 0;
    int taken = 0;
    longint hits_while_waiting = 0;
    longint low_while_full = 0;
    longint answered_before;
    int open_entries = MISS_DEPTH - RESERVE;
    int waited;

    setup_contexts(2, "queue tables");
    for (int i = 0; i < 8; i++) begin
      vpns.push_back(page_in_set(i * 8, 0, 4));
      ctxs.push_back(6'(i % 2));
    end
    warm_pages(vpns, ctxs, "queue warm");
    tick(30);

    // Hold three walks, the most that leaves requests flowing, then stream hits
    $display("queue: hits with %0d walks waiting", open_entries);
    walker_hold = 1;
    for (int i = 0; i < open_entries; i++) void'(send(page_va(page_in_set(i * 8 + 1, 1, 50)), 6'(i % 2), 2'(ACCESS_READ), 1'b1));
    wait_walks(open_entries, "queue hold");
    tick(20);
    check(model.walks_outstanding() == open_entries, $sformatf("queue: %0d walks held, expected %0d", model.walks_outstanding(), open_entries));
    for (int i = 0; i < 40; i++) hits.push_back(send(page_va(vpns[i % 8], 12'(i)), ctxs[i % 8], 2'(ACCESS_READ), 1'b1));
    waited = 0;
    while (hits[39].answered < 0 && model.walks_outstanding() == open_entries && waited < 2000) begin
      tick();
      waited++;
    end
    check(hits[39].answered >= 0 && model.walks_outstanding() == open_entries, "queue: hits did not finish while the walks were held");
    check(hits[39].sent - hits[0].sent == 39,
          $sformatf("queue: 40 hits took %0d cycles to be accepted with %0d entries in use", hits[39].sent - hits[0].sent + 1,
                    open_entries));
    foreach (hits[i]) check(hits[i].answered >= 0 && !walked_of(hits[i]) && fault_of(hits[i]) == 4'(FAULT_NONE),
                            "queue: a hit was not answered from the TLB while walks were held");

    // A fourth miss stops requests; the lookups already behind it fill the queue exactly
    $display("queue: burst of misses");
    for (int i = 0; i < 2 * RESERVE; i++)
      burst.push_back(send(page_va(page_in_set(i * 4 + 2, 2, 51)), 6'(i % 2), 2'(ACCESS_READ), 1'b1));
    for (int i = 0; i < 8; i++) burst.push_back(send(page_va(vpns[i], 12'h40), ctxs[i], 2'(ACCESS_READ), 1'b1));
    tick(120);
    foreach (burst[i]) if (burst[i].sent >= 0) taken++;
    check(model.walks_outstanding() == MISS_DEPTH,
          $sformatf("queue: %0d walks outstanding after a burst of misses, expected MISS_DEPTH %0d", model.walks_outstanding(),
                    MISS_DEPTH));
    check(taken == RESERVE, $sformatf("queue: %0d requests of the burst taken with %0d entries in use, expected %0d", taken,
                                       open_entries, RESERVE));
    check(req_ready === 1'b0, "queue: req_ready high with the miss queue full");
    walker_hold = 0;
    release_walks();
    wait_quiet("queue burst");
    foreach (burst[i]) check(burst[i].answered >= 0, "queue: a request of the burst was never answered");

    // Random traffic behind a slow walker
    $display("queue: slow walker");
    walk_delay_min = 150;
    walk_delay_max = 320;
    for (int i = 0; i < 300; i++) begin
      if (chance(35)) begin
        int j = below(vpns.size());
        void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'b1));
      end else if (chance(15) && i > 10) begin
        void'(send(page_va(page_in_set((i - 3) % 64, 1, 30 + (i - 3) / 64), 12'h7), 6'((i - 3) % 2), 2'(ACCESS_READ), 1'b1));
      end else begin
        void'(send(page_va(page_in_set(i % 64, 1, 30 + i / 64)), 6'(i % 2), 2'(ACCESS_READ), 1'b1));
      end
    end
    while (req_queue.size() > 0 || req_presented || model.outstanding_requests() > 0) begin
      int walks_before = model.walks_outstanding();
      answered_before = hit_answers;
      tick();
      if (model.walks_outstanding() > max_walks) max_walks = model.walks_outstanding();
      if (walks_before > 0 && walks_before <= open_entries) hits_while_waiting += hit_answers - answered_before;
      if (entries_waiting() > open_entries && req_ready !== 1'b1) low_while_full++;
      if (cycle > 60000) break;
      miss_mode = (cycle / 500) % 2 ? READY_RANDOM : READY_HIGH;
      miss_percent = 40;
    end
    miss_mode = READY_HIGH;
    wait_quiet("queue full");
    $display("queue: at most %0d walks outstanding, %0d hits answered while 1 to %0d walks waited, req_ready low %0d cycles with more waiting",
             max_walks, hits_while_waiting, open_entries, low_while_full);
    check(max_walks <= MISS_DEPTH, $sformatf("queue: %0d walks outstanding", max_walks));
    check(hits_while_waiting > 0, "queue: no hit answered while misses waited");
    check(low_while_full > 0, "queue: req_ready never fell with the queue filling");
  endtask

  // Walk order under a slow walker
  // Walks leave oldest first, so a miss waits for at most MISS_DEPTH - 1 older
  // walks and its own, one for each cycle of miss_ready. ANSWER_CYCLES covers
  // the rest: the request's way to P4, the fill and the replay.
  localparam int ORDER_CYCLES = 4000;
  localparam int ANSWER_CYCLES = 24;
  localparam int WALK_PERIODS[3] = '{8, 16, 32};

  task automatic test_walk_order();
    int next_page = 0;

    setup_contexts(2, "walk order tables");
    foreach (WALK_PERIODS[p]) begin
      int period = WALK_PERIODS[p];
      int bound = MISS_DEPTH * period + ANSWER_CYCLES;
      int first_page = next_page;
      int first_walk = walk_sequence.size();
      longint stop = cycle + ORDER_CYCLES;
      tb_request stream[$];
      longint worst = 0;
      int late = 0;
      int unanswered = 0;
      int overtaken = 0;
      int first_overtaken = -1;
      int youngest = -1;
      int deepest = 0;
      int waited = 0;
      int walks;

      $display("walk order: miss_ready one cycle in %0d, reads of new pages for %0d cycles", period, ORDER_CYCLES);
      all_ready();
      miss_mode = READY_EVERY;
      miss_period = period;
      walk_delay_min = 0;
      walk_delay_max = 0;

      // Present a read of a new page whenever the port can take one
      while (cycle < stop) begin
        int taken;
        if (req_queue.size() == 0) begin
          stream.push_back(send(page_va({4'h5, 32'(next_page)}), 6'd1, 2'(ACCESS_READ), 1'b1));
          next_page++;
        end
        tick();
        taken = stream.size() - req_queue.size() - int'(req_presented);
        if (taken - (walk_sequence.size() - first_walk) > deepest) deepest = taken - (walk_sequence.size() - first_walk);
      end

      // Let the queue empty with the walker still slow
      while (model.outstanding_requests() > 0 && waited < 4 * bound) begin
        tick();
        waited++;
      end

      // Answer time of every request
      foreach (stream[i]) begin
        if (stream[i].answered < 0) begin
          unanswered++;
        end else begin
          longint latency = stream[i].answered - stream[i].sent;
          if (latency > worst) worst = latency;
          if (latency > bound) late++;
          check(walked_of(stream[i]) && fault_of(stream[i]) == 4'(FAULT_NONE),
                $sformatf("walk order: read of a new page answered with %s", response_text(stream[i].response)));
        end
      end

      // Walks leave in the order of their requests
      walks = walk_sequence.size() - first_walk;
      for (int i = first_walk; i < walk_sequence.size(); i++) begin
        int index = int'(walk_sequence[i][31:0]) - first_page;
        if (index < youngest) begin
          overtaken++;
          if (first_overtaken < 0) first_overtaken = i - first_walk;
        end else begin
          youngest = index;
        end
      end

      $display("walk order: period %0d: %0d requests, %0d walks, at most %0d waiting, worst answer %0d cycles (bound %0d)",
               period, stream.size(), walks, deepest, worst, bound);
      $display("walk order: period %0d: %0d answers late, %0d unanswered, %0d walks behind a younger one (first at walk %0d)",
               period, late, unanswered, overtaken, first_overtaken);
      check(stream.size() >= ORDER_CYCLES / period, $sformatf("walk order: only %0d requests taken", stream.size()));
      check(deepest > MISS_DEPTH - RESERVE, $sformatf("walk order: at most %0d requests waited for walks", deepest));
      check(walks == stream.size(), $sformatf("walk order: %0d walks for %0d requests", walks, stream.size()));
      check(unanswered == 0, $sformatf("walk order: %0d requests unanswered %0d cycles after the stream", unanswered, waited));
      check(late == 0, $sformatf("walk order: %0d answers later than %0d cycles, the worst after %0d", late, bound, worst));
      check(overtaken == 0, $sformatf("walk order: %0d walks left after a younger request's walk", overtaken));
      settle("walk order");
    end
  endtask

  // Fault records with fault_ready held low
  task automatic test_fault_storm();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    longint records_at_start;
    int low_cycles;

    setup_contexts(4, "storm tables");
    table_write(TABLE_S1, 2, 64'h0);
    table_write(TABLE_KEY, 3, 64'h0000_0249_2492_4924);
    wait_ops("storm revoke");
    for (int i = 0; i < 24; i++) begin
      vpns.push_back(page_in_set(i * 2, i % 4, 6));
      ctxs.push_back(6'(i % 4));
    end
    warm_pages(vpns, ctxs, "storm warm");
    pages.set_walk_fault(6'd1, page_in_set(61, 0, 6), 2'd1);
    pages.set_walk_fault(6'd1, page_in_set(62, 0, 6), 2'd3);

    // Short stretches of fault_ready low: every loss fits in one lost field
    $display("storm: bursts");
    for (int burst = 0; burst < 40; burst++) begin
      int length = 3 + below(12);
      fault_mode = READY_LOW;
      for (int i = 0; i < length; i++) begin
        int j = below(vpns.size());
        case (below(6))
          0: void'(send(page_va(vpns[j]), 6'd40, 2'(ACCESS_READ), 1'b1));
          1: void'(send(page_va(vpns[j]), ctxs[j], 2'(ACCESS_READ), 1'b1, chance(20), 6'(1 << below(6))));
          2: void'(send(page_va(page_in_set(61 + below(2), 0, 6)), 6'd1, 2'(ACCESS_WRITE), 1'b0, chance(20)));
          default: void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'(below(2)), chance(20)));
        endcase
      end
      miss_mode = (burst % 3 == 0) ? READY_LOW : READY_HIGH;
      tick(length);
      fault_mode = READY_HIGH;
      tick(12);
    end
    miss_mode = READY_HIGH;
    wait_quiet("storm bursts");
    check_fault_balance("storm bursts", 1'b1);
    check(model.lost_total > 0, "storm: no record was ever dropped, so the count was not tested");

    // fault_ready random under a steady stream of faults
    $display("storm: random ready");
    fault_mode = READY_RANDOM;
    fault_percent = 45;
    for (int i = 0; i < 400; i++) begin
      int j = below(vpns.size());
      if (chance(70)) void'(send(page_va(vpns[j], 12'(i)), 6'(40 + below(3)), 2'(ACCESS_READ), 1'b1));
      else void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'(below(2)), chance(20)));
    end
    wait_quiet("storm random ready");
    fault_mode = READY_HIGH;
    check_fault_balance("storm random ready", 1'b1);

    // Records keep flowing while walk requests are held back
    // Only three misses wait, because a fourth entry in use stops every request.
    $display("storm: walks held");
    miss_mode = READY_LOW;
    records_at_start = records_total;
    for (int i = 0; i < MISS_DEPTH - RESERVE; i++) void'(send(page_va(page_in_set(i, 2, 40)), 6'(i % 4), 2'(ACCESS_READ), 1'b1));
    for (int i = 0; i < 20; i++) void'(send(page_va(vpns[i]), 6'd41, 2'(ACCESS_READ), 1'b1));
    tick(80);
    check(miss_valid === 1'b1 && model.walks_outstanding() == 0, "storm: no walk request waiting with miss_ready low");
    check(records_total - records_at_start == 20,
          $sformatf("storm: %0d of 20 fault records left while walk requests were held", records_total - records_at_start));
    miss_mode = READY_HIGH;
    wait_quiet("storm walks held");

    // A long stretch low saturates the lost count
    $display("storm: long stretch");
    fault_mode = READY_LOW;
    low_cycles = 0;
    for (int i = 0; i < 300; i++) void'(send(page_va(vpns[i % 24]), 6'd42, 2'(ACCESS_READ), 1'b1));
    while ((req_queue.size() > 0 || req_presented) && low_cycles < 3000) begin
      tick();
      low_cycles++;
    end
    tick(30);
    fault_mode = READY_HIGH;
    wait_quiet("storm long");
    check_fault_balance("storm long", 1'b0);
    check(model.saturated_fields > 0, "storm: 300 faults with fault_ready low never saturated a lost field");
  endtask

  // Malformed requests, speculative faults, disabled contexts and the rights of every access
  task automatic test_faults();
    tb_request a;
    tb_request b;
    bit [35:0] vpn;

    setup_contexts(4, "fault tables");

    // Rights from random rows for every index, access and privilege
    $display("faults: rights");
    for (int c = 8; c < 12; c++) begin
      table_write(TABLE_S1, c, {random32(), random32()});
      table_write(TABLE_KEY, c, {16'(random32()), random32(), 16'(random32())});
      table_write(TABLE_S2, vm_of(c), {16'(random32()), random32(), 16'(random32())});
      table_write(TABLE_CONTEXT, c, context_row(1'b1, vm_of(c)) | 64'hffff_0000_0000_0000);
    end
    wait_ops("rights tables");
    for (int c = 8; c < 12; c++) begin
      for (int i = 0; i < 16; i++) begin
        vpn = page_in_set(i * 4 + c - 8, c % 4, 11);
        pages.set_indices(6'(c), vpn, 4'(i), 4'((i * 5 + c) % 16), 3'((i + c) % 8));
        for (int access = 0; access < 4; access++) begin
          for (int priv = 0; priv < 2; priv++) void'(send(page_va(vpn, 12'(access * 2 + priv)), 6'(c), 2'(access), 1'(priv)));
        end
      end
    end
    wait_quiet("rights");

    // Every context with its own VM slot, so a wrong slot or enable bit changes the rights
    $display("faults: every context");
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 64; c++) begin
        int vm = pass == 0 ? 63 - c : c;
        if (pass == 0) begin
          table_write(TABLE_S1, c, S1_ALL);
          table_write(TABLE_KEY, c, KEY_ALL);
        end
        table_write(TABLE_S2, vm, {16'd0, random32(), 16'(random32())});
        table_write(TABLE_CONTEXT, c, context_row(1'b1, vm));
      end
      wait_ops("every context tables", 8000);
      for (int c = 0; c < 64; c++) begin
        vpn = page_in_set(c, c % 4, 18);
        for (int i = 0; i < 4; i++) begin
          pages.set_indices(6'(c), vpn, 4'(i), 4'((c + i * 4) % 16), 3'(i));
          void'(send(page_va(vpn, 12'(i)), 6'(c), 2'(i), 1'(c % 2)));
        end
      end
      wait_quiet("every context");
    end
    for (int c = 0; c < 64; c++) table_write(TABLE_CONTEXT, c, context_row(1'b0, c));
    wait_ops("every context disabled", 8000);
    for (int c = 0; c < 64; c++) void'(send(page_va(page_in_set(c, c % 4, 18)), 6'(c), 2'(ACCESS_READ), 1'b1));
    wait_quiet("every context disabled");
    setup_contexts(12, "fault tables again");

    // Every reserved bit, alone and together
    $display("faults: malformed");
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      bit [5:0] reserved = (bit_index == 6) ? 6'h3f : 6'(1 << bit_index);
      a = send(page_va(page_in_set(bit_index, 3, 12)), 6'd0, 2'(ACCESS_READ), 1'b1, 1'b0, reserved);
      b = send(page_va(page_in_set(bit_index, 3, 12)), 6'd50, 2'(ACCESS_WRITE), 1'b0, 1'b1, reserved);
      wait_answered(a, "malformed");
      wait_answered(b, "malformed");
      check(fault_of(a) == 4'(FAULT_MALFORMED) && fault_of(b) == 4'(FAULT_MALFORMED), "malformed: wrong fault");
      check(walk_count(6'd0, page_in_set(bit_index, 3, 12)) == 0, "malformed: request looked up a walk");
    end

    // Disabled contexts, then a context disabled with its page in the TLB
    $display("faults: disabled context");
    a = send(page_va(page_in_set(9, 0, 13)), 6'd33, 2'(ACCESS_READ), 1'b1);
    wait_answered(a, "never enabled");
    check(fault_of(a) == 4'(FAULT_CONTEXT), "never enabled: no context fault");
    vpn = page_in_set(10, 0, 13);
    a = send(page_va(vpn), 6'd1, 2'(ACCESS_READ), 1'b1);
    wait_quiet("disable warm");
    table_write(TABLE_CONTEXT, 1, context_row(1'b0, vm_of(1)));
    wait_ops("disable");
    a = send(page_va(vpn, 12'h1), 6'd1, 2'(ACCESS_READ), 1'b1);
    b = send(page_va(vpn, 12'h2), 6'd1, 2'(ACCESS_WRITE), 1'b0, 1'b1);
    wait_answered(a, "disabled");
    wait_answered(b, "disabled");
    check(fault_of(a) == 4'(FAULT_CONTEXT) && fault_of(b) == 4'(FAULT_CONTEXT), "disabled: no context fault");
    check(!walked_of(a), "disabled: a disabled context walked a page in the TLB");
    table_write(TABLE_CONTEXT, 1, context_row(1'b1, vm_of(1)));
    wait_ops("enable");
    a = send(page_va(vpn, 12'h3), 6'd1, 2'(ACCESS_READ), 1'b1);
    wait_answered(a, "enabled");
    check(fault_of(a) == 4'(FAULT_NONE) && !walked_of(a), "enabled: page not answered from the TLB");

    // Fault priority: context before walk fault, walk fault before permission
    $display("faults: priority");
    vpn = page_in_set(20, 1, 13);
    pages.set_walk_fault(6'd9, vpn, 2'd2);
    table_write(TABLE_S1, 9, 64'h0);
    wait_ops("priority tables");
    a = send(page_va(vpn), 6'd9, 2'(ACCESS_READ), 1'b1);
    wait_answered(a, "priority");
    check(fault_of(a) == 4'(FAULT_EXTERNAL), "priority: external fault not before permission");
    table_write(TABLE_CONTEXT, 9, context_row(1'b0, vm_of(9)));
    wait_ops("priority disable");
    a = send(page_va(vpn), 6'd9, 2'(ACCESS_READ), 1'b1);
    wait_answered(a, "priority");
    check(fault_of(a) == 4'(FAULT_CONTEXT), "priority: context fault not before the walk fault");
    a = send(page_va(vpn), 6'd9, 2'(ACCESS_READ), 1'b1, 1'b0, 6'h20);
    wait_answered(a, "priority");
    check(fault_of(a) == 4'(FAULT_MALFORMED), "priority: malformed not first");

    // Speculative faults of every kind, mixed with logged ones
    $display("faults: speculative");
    for (int i = 0; i < 40; i++) begin
      case (i % 4)
        0: void'(send(page_va(page_in_set(i, 2, 14)), 6'd34, 2'(ACCESS_READ), 1'b1, i % 8 < 4));
        1: void'(send(page_va(page_in_set(21, 1, 13)), 6'd9, 2'(ACCESS_READ), 1'b1, i % 8 < 4));
        2: void'(send(page_va(page_in_set(i, 1, 15)), 6'd0, 2'(ACCESS_READ), 1'b1, i % 8 < 4, 6'h4));
        default: void'(send(page_va(page_in_set(i, 1, 16)), 6'(8 + i % 4), 2'(below(4)), 1'(below(2)), i % 8 < 4));
      endcase
    end
    wait_quiet("speculative");
    check_fault_balance("faults", 1'b1);
  endtask

  // Reset alone in mid-traffic, with a fill held across it
  task automatic test_reset();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    tb_request first;
    tb_request probe;
    bit [95:0] held_fill;
    bit [35:0] held_vpn;
    bit [5:0] held_ctx;
    longint first_ready;

    for (int round = 0; round < 2; round++) begin
      $display("reset: round %0d", round);
      setup_contexts(4, "reset tables");
      vpns.delete();
      ctxs.delete();
      for (int i = 0; i < 32; i++) begin
        vpns.push_back(page_in_set(i * 2, i % 4, 17 + round));
        ctxs.push_back(6'(i % 4));
      end
      warm_pages(vpns, ctxs, "reset warm");

      // Traffic with walks, fills, table writes and held responses
      walk_delay_min = 5;
      walk_delay_max = 40;
      rsp_mode = READY_RANDOM;
      rsp_percent = (round == 0) ? 60 : 10;
      hold_page_valid = 1;
      hold_page = {6'd2, page_in_set(63, 3, 99)};
      for (int i = 0; i < 200; i++) begin
        int j = below(vpns.size());
        if (i == 60) void'(send(page_va(page_in_set(63, 3, 99)), 6'd2, 2'(ACCESS_READ), 1'b1));
        else if (chance(30)) void'(send(page_va(page_in_set(below(64), 3, 40 + i)), 6'(below(4)), 2'(ACCESS_READ), 1'b1));
        else void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'(below(2))));
      end
      tick(40);
      table_write(TABLE_S2, vm_of(1), S2_ALL);
      invalidate(SCOPE_PAGE, ctxs[5], vpns[5]);
      wait_walk_for(6'd2, page_in_set(63, 3, 99), 1, "reset held walk", 2000);
      tick(3);

      // Keep the fill of one walk and present it through the reset
      held_fill = '0;
      foreach (walker_queue[i]) if (walker_queue[i].message[43:8] == page_in_set(63, 3, 99)) held_fill = walker_queue[i].message;
      held_vpn = held_fill[43:8];
      held_ctx = held_fill[49:44];
      $display("reset: rst_n low at cycle %0d with %0d outstanding, %0d walks", cycle, model.outstanding_requests(),
               model.walks_outstanding());
      // The partition still takes transfers at the first two edges with rst_n low,
      // so the fill is presented from the third on, when dn_ready is already low
      rst_n = 1'b0;
      tick(2);
      top_queue.delete();
      top_queue.push_front(held_fill);
      pages.remap(held_ctx, held_vpn);
      tick(2);
      check(req_presented, "reset: no request presented through the reset");
      first = req_current;
      rst_n = 1'b1;
      hold_page_valid = 0;
      first_ready = -1;
      for (int i = 0; i < 6 && first_ready < 0; i++) begin
        tick();
        if (req_ready === 1'b1) first_ready = cycle + 1;
      end
      rsp_mode = READY_HIGH;
      wait_answered(first, "first access after reset");
      check(first.sent == first_ready, $sformatf("reset: first request taken at %0d, req_ready first high at %0d",
                                               first.sent, first_ready));
      check(fault_of(first) == 4'(FAULT_CONTEXT) || first.data[71:66] != 0,
            "reset: first request after reset not answered with the context fault");
      req_queue.delete();
      wait_quiet("after reset");

      // Tables again, then the held page must walk and get its new frame
      setup_contexts(4, "reset tables again");
      probe = send(page_va(held_vpn, 12'h5), held_ctx, 2'(ACCESS_READ), 1'b1);
      wait_answered(probe, "held page");
      check(walked_of(probe) && ppn_of(probe) == pages.translate(held_ctx, held_vpn).ppn,
            "reset: the fill held across the reset answered a new request");
      foreach (vpns[i]) void'(send(page_va(vpns[i], 12'h9), ctxs[i], 2'(ACCESS_READ), 1'b1));
      wait_quiet("reset traffic again");
    end
  endtask

  // Memory BIST with traffic around it
  task automatic test_bist();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    tb_request during;
    tb_request held[$];
    longint pulses_before;
    longint start_before;
    longint idle_latency;
    longint last_pulse;
    int waited;
    int walks_before[$];

    check(bist_fail === 5'd0, "bist: bist_fail not zero after reset");
    setup_contexts(4, "bist tables");
    for (int i = 0; i < 64; i++) begin
      vpns.push_back(page_in_set(i, i % 4, 21));
      ctxs.push_back(6'(i % 4));
    end
    warm_pages(vpns, ctxs, "bist warm");

    // Start with requests and walks in flight
    walk_delay_min = 20;
    walk_delay_max = 60;
    for (int i = 0; i < 40; i++) begin
      int j = below(vpns.size());
      if (i % 5 == 0) void'(send(page_va(page_in_set(i, 3, 22)), 6'(i % 4), 2'(ACCESS_READ), 1'b1));
      else void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(ACCESS_READ), 1'b1));
    end
    tick(25);
    req_queue.delete();
    top_queue.push_back(bist_message());
    pulses_before = bist_pulses;
    while (!bist_seen_start) tick();
    during = send(page_va(vpns[0]), 6'd30, 2'(ACCESS_READ), 1'b1);
    tick(60);

    // An invalidation is acknowledged and a stray fill dropped while the March test runs
    invalidate(SCOPE_ALL, 6'd0, 36'd0);
    top_queue.push_back(fill_message(5'd3, vpns[1], ctxs[1], pages.translate(ctxs[1], vpns[1])));
    waited = 0;
    while (bist_pulses == pulses_before && waited < 6000) begin
      tick();
      waited++;
    end
    check(bist_pulses == pulses_before + 1, "bist: no bist_done");
    check(last_invalidate_pulse > bist_start_edge && last_invalidate_pulse < last_bist_pulse,
          "bist: invalidation during BIST not acknowledged before bist_done");
    $display("bist: done at cycle %0d, started at %0d", last_bist_pulse, bist_start_edge);
    wait_answered(during, "request held through BIST");
    check(fault_of(during) == 4'(FAULT_CONTEXT), "bist: request after BIST wrongly answered");
    check(during.sent > last_bist_pulse - 1, "bist: request taken before bist_done");
    tick(20);
    check(bist_fail === 5'd0, "bist: bist_fail not held at zero");
    check(bist_pulses == pulses_before + 1, "bist: more than one bist_done");

    // Every entry is invalid afterwards: each warm page walks
    walk_delay_min = 4;
    walk_delay_max = 12;
    setup_contexts(4, "bist tables again");
    foreach (vpns[i]) walks_before.push_back(walk_count(ctxs[i], vpns[i]));
    for (int i = 0; i < vpns.size(); i++) void'(send(page_va(vpns[i], 12'h77), ctxs[i], 2'(ACCESS_READ), 1'b1));
    wait_quiet("after bist");
    foreach (vpns[i]) check(walk_count(ctxs[i], vpns[i]) > walks_before[i], "bist: a page stayed valid through BIST");

    // Back to traffic
    for (int i = 0; i < 200; i++) begin
      int j = below(vpns.size());
      void'(send(page_va(vpns[j], 12'(i)), ctxs[j], 2'(below(4)), 1'(below(2))));
    end
    wait_quiet("bist traffic");

    // Time a start that finds the partition idle
    $display("bist: idle start");
    top_queue.push_back(bist_message());
    pulses_before = bist_pulses;
    waited = 0;
    while (bist_pulses == pulses_before && waited < 3000) begin
      tick();
      waited++;
    end
    check(bist_pulses == pulses_before + 1, "bist: no bist_done after an idle start");
    idle_latency = last_bist_pulse - bist_start_edge;
    $display("bist: idle start took %0d cycles", idle_latency);

    // Start behind two drain marks that wait for held responses
    // The marks are done at the edge that drives the last pulse, one edge before
    // it is seen here, and an idle start spends two cycles in the dn register
    // and the BIST control, so the March test must end no sooner than
    // idle_latency - 3 cycles after the last pulse is seen.
    $display("bist: start behind drain marks");
    setup_contexts(4, "bist tables for marks");
    warm_pages(vpns[0:7], ctxs[0:7], "bist marks warm");
    tick(30);
    held.delete();
    rsp_mode = READY_LOW;
    for (int i = 0; i < 4; i++) held.push_back(send(page_va(vpns[i], 12'(i * 4)), ctxs[i], 2'(ACCESS_READ), 1'b1));
    tick(14);
    table_write(TABLE_S1, 5, S1_ALL);
    invalidate(SCOPE_CONTEXT, 6'd40, 36'd0);
    top_queue.push_back(bist_message());
    pulses_before = bist_pulses;
    start_before = bist_start_edge;
    waited = 0;
    while (bist_start_edge == start_before && waited < 200) begin
      tick();
      waited++;
    end
    tick(30);
    check(model.pending_operations() == 2, $sformatf("bist marks: %0d drain marks pending, expected 2", model.pending_operations()));
    check(bist_pulses == pulses_before, "bist marks: bist_done while responses and drain marks were held");
    rsp_mode = READY_HIGH;
    waited = 0;
    while (bist_pulses == pulses_before && waited < 3000) begin
      tick();
      waited++;
    end
    check(bist_pulses == pulses_before + 1, "bist marks: no bist_done");
    last_pulse = (last_update_pulse > last_invalidate_pulse) ? last_update_pulse : last_invalidate_pulse;
    foreach (held[i]) check(held[i].answered >= 0 && held[i].answered < last_bist_pulse, "bist marks: held request not answered before bist_done");
    check(last_pulse > bist_start_edge && model.pending_operations() == 0, "bist marks: drain marks not completed after the start");
    $display("bist: last completion pulse at %0d, bist_done at %0d", last_pulse, last_bist_pulse);
    check(last_bist_pulse - last_pulse >= idle_latency - 3,
          $sformatf("bist marks: bist_done %0d cycles after the last drain pulse, a March test takes %0d", last_bist_pulse - last_pulse,
                    idle_latency - 3));
    setup_contexts(4, "bist tables last");
  endtask

  // Case A: a returned translation waiting for a credit is taken away by an invalidation
  task automatic test_case_a();
    bit [35:0] hits[$];
    bit [5:0] hit_ctxs[$];
    tb_request held[$];
    tb_request m;
    bit [35:0] page_v;
    bit [27:0] old_ppn;
    bit [27:0] new_ppn;

    setup_contexts(2, "case a tables");
    for (int i = 0; i < 8; i++) begin
      hits.push_back(page_in_set(i + 1, 0, 24));
      hit_ctxs.push_back(6'd0);
    end
    warm_pages(hits, hit_ctxs, "case a warm");
    tick(40);

    page_v = page_in_set(33, 1, 24);
    old_ppn = pages.translate(6'd1, page_v).ppn;
    rsp_mode = READY_LOW;
    walker_hold = 1;
    m = send(page_va(page_v, 12'h0ab), 6'd1, 2'(ACCESS_READ), 1'b1);
    wait_walk_for(6'd1, page_v, 1, "case a miss");
    tick(4);
    foreach (hits[i]) held.push_back(send(page_va(hits[i], 12'(i)), hit_ctxs[i], 2'(ACCESS_READ), 1'b1));
    tick(20);

    // The fill comes back while the output buffer is full
    fill_priority = 100;
    void'(release_page(6'd1, page_v));
    tick(20);
    check(m.answered < 0, "case a: M answered with rsp_ready low");

    // Invalidate V after remapping it
    pages.remap(6'd1, page_v);
    new_ppn = pages.translate(6'd1, page_v).ppn;
    invalidate(SCOPE_PAGE, 6'd1, page_v);
    tick(20);
    rsp_mode = READY_HIGH;
    wait_ops("case a invalidation");
    wait_walk_for(6'd1, page_v, 2, "case a second walk", 300);
    check(m.answered < 0 || m.answered <= last_invalidate_pulse, "case a: M answered after the pulse before its second walk");
    tick(10);
    walker_hold = 0;
    release_walks();
    wait_answered(m, "case a");
    $display("case a: invalidate_done at %0d, M answered at %0d with ppn %h (old %h, new %h)", last_invalidate_pulse,
             m.answered, ppn_of(m), old_ppn, new_ppn);
    check(m.answered > last_invalidate_pulse, "case a: M answered before the invalidation completed");
    check(ppn_of(m) == new_ppn, "case a: M answered with the old translation after invalidate_done");
    check(walked_of(m), "case a: M not answered after a walk");
    foreach (held[i]) check(held[i].answered >= 0 && fault_of(held[i]) == 4'(FAULT_NONE), "case a: held hit lost");
    fill_priority = 50;
  endtask

  // Case B: a held hit that read the old row delays update_done past a later miss
  task automatic test_case_b();
    bit [35:0] warm[$];
    bit [5:0] warm_ctxs[$];
    tb_request a;
    tb_request fillers[$];
    tb_request b;
    tb_request after;
    bit [35:0] page_a;
    longint updates;

    setup_contexts(2, "case b tables");
    page_a = page_in_set(12, 0, 25);
    warm.push_back(page_a);
    warm_ctxs.push_back(6'd0);
    warm.push_back(page_in_set(13, 0, 25));
    warm_ctxs.push_back(6'd0);
    warm.push_back(page_in_set(14, 0, 25));
    warm_ctxs.push_back(6'd0);
    warm_pages(warm, warm_ctxs, "case b warm");
    tick(40);

    rsp_mode = READY_LOW;
    a = send(page_va(page_a, 12'h010), 6'd0, 2'(ACCESS_READ), 1'b1);
    fillers.push_back(send(page_va(warm[1], 12'h020), 6'd0, 2'(ACCESS_READ), 1'b1));
    fillers.push_back(send(page_va(warm[2], 12'h030), 6'd0, 2'(ACCESS_READ), 1'b1));
    tick(16);

    // Revoke R of every stage-1 entry of context 0, then a miss enters
    updates = update_pulses;
    table_write(TABLE_S1, 0, 64'heeee_eeee_eeee_eeee);
    tick(6);
    b = send(page_va(page_in_set(50, 2, 25), 12'h040), 6'd0, 2'(ACCESS_READ), 1'b1);
    tick(60);
    check(walk_count(6'd0, page_in_set(50, 2, 25)) == 1, "case b: B did not miss into the queue");
    check(update_pulses == updates, "case b: update_done pulsed while hit A, which read the old row, was held");
    check(a.answered < 0, "case b: A answered with rsp_ready low");
    rsp_mode = READY_HIGH;
    wait_ops("case b");
    wait_answered(a, "case b");
    $display("case b: A answered at %0d, update_done at %0d", a.answered, last_update_pulse);
    check(a.answered <= last_update_pulse, "case b: update_done before A was answered");
    wait_answered(b, "case b miss");
    check(fault_of(b) == 4'(FAULT_PERMISSION), "case b: B replayed after the write with the old row");
    after = send(page_va(page_a, 12'h050), 6'd0, 2'(ACCESS_READ), 1'b1);
    wait_answered(after, "case b after");
    check(fault_of(after) == 4'(FAULT_PERMISSION), "case b: revoked right granted after update_done");
    table_write(TABLE_S1, 0, S1_ALL);
  endtask

  // Misses beside a stream of page invalidations of a context that holds nothing
  task automatic test_page_stream();
    for (int limit = 3; limit <= 4; limit++) begin
      tb_request misses[$];
      longint start;
      longint finish;
      longint longest = 0;
      int answered = 0;
      int sent = 0;
      int pages = 0;
      int invalidations_before = invalidate_pulses;

      setup_contexts(4, "page stream tables");
      all_ready();
      walk_delay_min = 5;
      walk_delay_max = 5;
      fill_priority = 100;
      invalidation_limit = limit;

      // Keep a new page of context 1 and a page invalidation of context 3 waiting
      // The first invalidations go four cycles apart, so that their completions
      // come spread out rather than in one burst.
      $display("page stream: up to %0d page invalidations outstanding for %0d cycles", limit, STREAM_CYCLES);
      start = cycle;
      while (cycle < start + STREAM_CYCLES) begin
        if (req_queue.size() == 0) begin
          misses.push_back(send(page_va(page_in_set(pages % 64, 0, 100 + 50 * limit + pages / 64)), 6'd1, 2'(ACCESS_READ), 1'b1));
          pages++;
        end
        if (top_queue.size() == 0 && (cycle >= start + 4 * limit || (cycle - start) % 4 == 0))
          invalidate(SCOPE_PAGE, 6'd3, page_in_set(pages % 64, 1, 90));
        tick();
      end
      finish = cycle;
      req_queue.delete();
      top_queue.delete();
      wait_quiet("page stream");
      invalidation_limit = 4;
      fill_priority = 50;

      // Every miss answered within the bound
      foreach (misses[i]) begin
        if (misses[i].sent < 0) continue;
        sent++;
        check(misses[i].answered >= 0, "page stream: a miss was never answered");
        if (misses[i].answered >= 0 && misses[i].answered <= finish) answered++;
        if (misses[i].answered - misses[i].sent > longest) longest = misses[i].answered - misses[i].sent;
        check(walked_of(misses[i]), "page stream: a request to a new page was answered from the TLB");
      end
      $display("page stream: %0d of %0d misses answered in the window, longest wait %0d cycles, %0d invalidations done",
               answered, sent, longest, invalidate_pulses - invalidations_before);
      check(longest <= MISS_BOUND, $sformatf("page stream, limit %0d: a miss waited %0d cycles, more than %0d", limit,
                                             longest, MISS_BOUND));
      check(answered >= STREAM_MISSES, $sformatf("page stream, limit %0d: %0d misses answered in %0d cycles, expected %0d or more",
                                                 limit, answered, STREAM_CYCLES, STREAM_MISSES));
    end

    // Six page invalidations of resident pages queued behind five installs
    // The fills go first on dn and keep an install pending for ten cycles, so
    // the invalidations behind them fill all six places of the queue. That is
    // more than the walker's four, but dn takes one for each drain mark.
    begin
      bit [35:0] resident[$];
      bit [5:0] resident_ctx[$];
      bit expect_walk[$];
      $display("page stream: six page invalidations queued behind five installs");
      for (int k = 0; k < 12; k++) begin
        resident.push_back(page_in_set(10 + k, k % 4, 97));
        resident_ctx.push_back(6'd2);
        expect_walk.push_back(k < 6);
      end
      warm_pages(resident, resident_ctx, "queued invalidations warm");
      walker_hold = 1;
      for (int k = 0; k < 5; k++) void'(send(page_va(page_in_set(40 + k, 0, 98)), 6'd1, 2'(ACCESS_READ), 1'b1));
      wait_walks(5, "queued invalidations");
      fill_priority = 100;
      invalidation_limit = 6;
      walker_hold = 0;
      release_walks();
      for (int k = 0; k < 6; k++) begin
        pages.remap(6'd2, resident[k]);
        invalidate(SCOPE_PAGE, 6'd2, resident[k]);
      end
      wait_quiet("queued invalidations");
      invalidation_limit = 4;
      fill_priority = 50;
      probe_pages(resident, resident_ctx, expect_walk, "queued invalidations");
    end
  endtask

  // Long random mix
  task automatic test_random();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    int phases = 240;

    setup_contexts(6, "random tables");
    for (int i = 0; i < 60; i++) begin
      vpns.push_back(page_in_set(below(20), below(4), below(3)));
      ctxs.push_back(6'(below(6)));
    end
    for (int phase = 0; phase < phases; phase++) begin
      rsp_mode = chance(50) ? READY_HIGH : READY_RANDOM;
      rsp_percent = 20 + below(80);
      fault_mode = chance(50) ? READY_HIGH : READY_RANDOM;
      fault_percent = 10 + below(90);
      miss_mode = chance(60) ? READY_HIGH : READY_RANDOM;
      miss_percent = 20 + below(80);
      walk_delay_min = 1 + below(10);
      walk_delay_max = walk_delay_min + below(60);
      fill_priority = below(101);
      for (int step = 0; step < 40; step++) begin
        int j = below(vpns.size());
        int kind = below(100);
        if (kind < 70) void'(send(page_va(vpns[j], 12'(random32())), ctxs[j], 2'(below(4)), 1'(below(2)), chance(10), 6'd0, below(3)));
        else if (kind < 78) void'(send(page_va(page_in_set(below(64), below(4), 3 + below(20))), 6'(below(8)), 2'(below(4)), 1'(below(2))));
        else if (kind < 81) void'(send(page_va(vpns[j]), ctxs[j], 2'(below(4)), 1'(below(2)), chance(30), 6'(1 + below(63))));
        else if (kind < 86) begin
          int c = below(6);
          case (below(5))
            0: table_write(TABLE_S1, c, {random32(), random32()} | 64'h7777_7777_0000_0000);
            1: table_write(TABLE_KEY, c, {16'd0, random32() | 32'h00ff_f000, 16'(random32())});
            2: table_write(TABLE_S2, vm_of(c), {16'd0, random32() | 32'h0f0f_0f0f, 16'(random32())});
            3: table_write(TABLE_CONTEXT, c, context_row(chance(85), vm_of(c)));
            default: table_write(TABLE_CONTEXT, c, context_row(1'b1, vm_of(c)));
          endcase
        end else if (kind < 90) begin
          int scope = below(10) < 6 ? SCOPE_PAGE : below(4);
          if (scope == SCOPE_PAGE && chance(50)) pages.remap(ctxs[j], vpns[j]);
          invalidate(scope, ctxs[j], vpns[j]);
        end else if (kind < 92) begin
          pages.set_walk_fault(ctxs[j], vpns[j], 2'(below(4)));
          invalidate(SCOPE_PAGE, ctxs[j], vpns[j]);
        end else if (kind < 93) begin
          top_queue.push_back({3'(4 + below(4)), 29'(random32()), random32(), random32()});
        end else if (kind < 96) begin
          walker_hold = !walker_hold;
          if (!walker_hold) release_walks();
        end else begin
          tick(below(20));
        end
      end
      tick(below(100));
      walker_hold = 0;
      release_walks();
      if (phase % 24 == 23) begin
        all_ready();
        wait_quiet("random phase");
        setup_contexts(6, "random tables again");
      end
    end
    walker_hold = 0;
    release_walks();
  endtask

  // S2 row whose rights follow the bits of its own VM slot
  // Entry j grants X always, with R from slot bit 2j and W from slot bit 2j+1,
  // so an execute with S2 index j reads back two bits of the slot it used.
  function automatic bit [63:0] slot_rights(bit [5:0] vm);
    bit [63:0] row = 64'h0000_ffff_ffff_ffff;
    for (int j = 0; j < 3; j++) row[3 * j +: 3] = {1'b1, vm[2 * j + 1], vm[2 * j]};
    return row;
  endfunction

  // Every bit of every context's VM slot, at 0 and at 1
  task automatic test_context_slots();
    tb_request probes[$];
    bit [5:0] probe_vm[$];
    int probe_index[$];
    bit [35:0] vpn;

    // Fix the indices of three pages in each context before any walk
    for (int c = 0; c < 64; c++) begin
      for (int j = 0; j < 3; j++) pages.set_indices(6'(c), {30'(32'h0c0 + j), 6'(c)}, 4'(c % 16), 4'(j), 3'(c % 8));
      table_write(TABLE_S1, c, S1_ALL);
      table_write(TABLE_KEY, c, KEY_ALL);
      table_write(TABLE_S2, c, slot_rights(6'(c)));
    end
    wait_ops("context_slots tables", 12000);

    for (int pass = 0; pass < 2; pass++) begin
      bit [5:0] flip = pass == 0 ? 6'h00 : 6'h3f;

      // Map context c to VM slot c, then to its complement
      $display("context_slots: pass %0d, VM slot of context c is c ^ %h", pass, flip);
      for (int c = 0; c < 64; c++) table_write(TABLE_CONTEXT, c, context_row(1'b1, int'(6'(c) ^ flip)));
      wait_ops("context_slots mapping", 8000);

      // Execute on each page and read the slot back from the rights
      probes.delete();
      probe_vm.delete();
      probe_index.delete();
      for (int c = 0; c < 64; c++) begin
        for (int j = 0; j < 3; j++) begin
          vpn = {30'(32'h0c0 + j), 6'(c)};
          probes.push_back(send(page_va(vpn, 12'(pass * 16 + j)), 6'(c), 2'(ACCESS_EXECUTE), 1'b1));
          probe_vm.push_back(6'(c) ^ flip);
          probe_index.push_back(j);
        end
      end
      wait_quiet("context_slots lookups", 40000);

      foreach (probes[i]) begin
        bit [5:0] vm = probe_vm[i];
        int j = probe_index[i];
        bit [2:0] expected = {1'b1, vm[2 * j + 1], vm[2 * j]};
        check(probes[i].answered >= 0 && fault_of(probes[i]) == 4'(FAULT_NONE) && probes[i].response[54:52] == expected,
              $sformatf("context_slots: context %0d page %0d answered fault %0d rights %b, expected rights %b of VM slot %0d",
                        probes[i].data[53:48], j, fault_of(probes[i]), probes[i].response[54:52], expected, vm));
      end
    end
    setup_contexts(4, "context_slots tables again");
  endtask

  // BIST clears every TLB way, with all 256 valid before it
  task automatic test_bist_clear();
    bit [35:0] vpns[$];
    bit [5:0] ctxs[$];
    bit no_walk[$];
    bit [35:0] zero_tags[$];
    bit [5:0] zero_ctxs[$];
    bit must_walk[$];
    longint pulses_before;
    int waited;

    setup_contexts(1, "bist_clear tables");

    // Fill the four ways of every set
    for (int s = 0; s < 64; s++) begin
      for (int w = 0; w < 4; w++) begin
        vpns.push_back(page_in_set(s, w, 5));
        ctxs.push_back(6'd0);
        no_walk.push_back(1'b0);
      end
    end
    warm_pages(vpns, ctxs, "bist_clear warm");
    probe_pages(vpns, ctxs, no_walk, "bist_clear resident");
    $display("bist_clear: %0d ways valid, starting BIST at cycle %0d", vpns.size(), cycle);

    // Run BIST on the full TLB
    top_queue.push_back(bist_message());
    pulses_before = bist_pulses;
    waited = 0;
    while (bist_pulses == pulses_before && waited < 3000) begin
      tick();
      waited++;
    end
    check(bist_pulses == pulses_before + 1, "bist_clear: no bist_done");
    check(bist_fail === 5'd0, "bist_clear: BIST failed");
    $display("bist_clear: bist_done at cycle %0d, looking up tag 0 in every set", last_bist_pulse);

    // Look up tag 0 in every set
    // A clean March test leaves every tag row at zero, so a way that kept its
    // valid flop through BIST would match these pages and answer from the TLB.
    setup_contexts(1, "bist_clear tables again");
    for (int s = 0; s < 64; s++) begin
      zero_tags.push_back({30'd0, 6'(s)});
      zero_ctxs.push_back(6'd0);
      must_walk.push_back(1'b1);
    end
    probe_pages(zero_tags, zero_ctxs, must_walk, "bist_clear after BIST");
  endtask

  task automatic run_test(string name);
    case (name)
      "virus": test_virus();
      "fill": test_fill();
      "invalidate": test_invalidate();
      "drain": test_drain();
      "queue_full": test_queue_full();
      "walk_order": test_walk_order();
      "fault_storm": test_fault_storm();
      "faults": test_faults();
      "reset": test_reset();
      "bist": test_bist();
      "bist_clear": test_bist_clear();
      "context_slots": test_context_slots();
      "case_a": test_case_a();
      "case_b": test_case_b();
      "page_stream": test_page_stream();
      "random": test_random();
      default: fail({"unknown test ", name});
    endcase
  endtask

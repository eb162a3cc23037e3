// Top-level reference model
`timescale 1ns / 1ps

package khamsin_tbu_model_pkg;

  localparam int PORTS = 8;
  localparam int MAX_INVALIDATIONS = 4;
  localparam logic [31:0] ID_VALUE = 32'h4B544255;

  // Ring addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_TABLE = 16'h0100;
  localparam logic [15:0] ADDR_FAULT_HEAD0 = 16'h0200;
  localparam logic [15:0] ADDR_FAULT_HEAD1 = 16'h0201;
  localparam logic [15:0] ADDR_FAULT_POP = 16'h0202;
  localparam logic [15:0] ADDR_FAULT_OVERFLOW = 16'h0203;
  localparam logic [15:0] ADDR_FAULT_COUNT = 16'h0204;
  localparam logic [15:0] ADDR_BIST_START = 16'h0300;
  localparam logic [15:0] ADDR_BIST_RESULT = 16'h0301;

  localparam logic [3:0] CMD_READ = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;
  localparam logic [2:0] STATUS_DONE = 3'd0;
  localparam logic [2:0] STATUS_BUSY = 3'd1;
  localparam logic [2:0] STATUS_ERROR = 3'd2;

  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_TRANSLATION = 4'd1;
  localparam logic [3:0] FAULT_PERMISSION = 4'd2;
  localparam logic [3:0] FAULT_CONTEXT = 4'd3;
  localparam logic [3:0] FAULT_MALFORMED = 4'd4;
  localparam logic [3:0] FAULT_EXTERNAL = 4'd5;

  localparam int TABLE_S1 = 0;
  localparam int TABLE_KEY = 1;
  localparam int TABLE_S2 = 2;
  localparam int TABLE_CONTEXT = 3;

  localparam int SCOPE_ALL = 0;
  localparam int SCOPE_CONTEXT = 1;
  localparam int SCOPE_PAGE = 2;

  typedef struct packed {
    logic [27:0] ppn;
    logic [3:0]  s1_index;
    logic [3:0]  s2_index;
    logic [2:0]  key;
    logic [1:0]  walk_fault;
  } translation_t;

  typedef struct packed {
    logic [55:0] response;
    logic        walked_free;
  } expectation_t;

  // Request fields
  function automatic logic [47:0] request_va(logic [71:0] r);
    return r[47:0];
  endfunction

  function automatic logic [35:0] request_vpn(logic [71:0] r);
    return r[47:12];
  endfunction

  function automatic logic [5:0] request_ctx(logic [71:0] r);
    return r[53:48];
  endfunction

  function automatic logic [7:0] request_id(logic [71:0] r);
    return r[61:54];
  endfunction

  function automatic logic [1:0] request_access(logic [71:0] r);
    return r[63:62];
  endfunction

  function automatic logic request_priv(logic [71:0] r);
    return r[64];
  endfunction

  function automatic logic request_spec(logic [71:0] r);
    return r[65];
  endfunction

  function automatic logic [71:0] make_request(logic [47:0] va, logic [5:0] ctx, logic [7:0] id,
                                               logic [1:0] access, logic priv, logic spec,
                                               logic [5:0] reserved);
    return {reserved, spec, priv, access, id, ctx, va};
  endfunction

  function automatic logic [55:0] make_response(logic [39:0] pa, logic [7:0] id, logic [3:0] fault,
                                                logic [2:0] rights, logic walked);
    return {walked, rights, fault, id, pa};
  endfunction

  function automatic logic [95:0] make_packet(logic [3:0] hop, logic response, logic [2:0] status,
                                              logic [3:0] cmd, logic [15:0] addr, logic [63:0] data);
    return {hop, response, status, cmd, 4'd0, addr, data};
  endfunction

  function automatic logic [127:0] make_fill(int port, int slot, logic [35:0] vpn, logic [5:0] ctx,
                                             translation_t t);
    logic [127:0] f;
    f = '0;
    f[2:0] = port[2:0];
    f[7:3] = slot[4:0];
    f[43:8] = vpn;
    f[49:44] = ctx;
    f[77:50] = t.ppn;
    f[81:78] = t.s1_index;
    f[85:82] = t.s2_index;
    f[88:86] = t.key;
    f[90:89] = t.walk_fault;
    return f;
  endfunction

  function automatic logic [127:0] make_invalidation(int scope, logic [5:0] ctx, logic [35:0] vpn,
                                                     logic [7:0] tag);
    logic [127:0] f;
    f = '0;
    f[127:126] = 2'd1;
    f[1:0] = scope[1:0];
    f[43:8] = vpn;
    f[49:44] = ctx;
    f[57:50] = tag;
    return f;
  endfunction

  function automatic string request_text(logic [71:0] r);
    return $sformatf("id %0d va %h ctx %0d access %0d priv %0d spec %0d rsvd %h",
                     r[61:54], r[47:0], r[53:48], r[63:62], r[64], r[65], r[71:66]);
  endfunction

  function automatic string response_text(logic [55:0] r);
    return $sformatf("id %0d pa %h fault %0d rights %b walked %0d", r[47:40], r[39:0], r[51:48],
                     r[54:52], r[55]);
  endfunction

  // Effective rights {X, W, R}
  function automatic logic [2:0] effective_rights(logic [63:0] s1_row, logic [63:0] key_row,
                                                  logic [63:0] s2_row, translation_t t, logic priv);
    logic [3:0] s1_entry;
    logic [2:0] stage1;
    logic [5:0] key_entry;
    logic [2:0] key_rights;
    logic [2:0] stage2;
    s1_entry = s1_row[4*t.s1_index +: 4];
    stage1 = (priv || s1_entry[3]) ? s1_entry[2:0] : 3'b000;
    key_entry = key_row[6*t.key +: 6];
    key_rights = priv ? key_entry[2:0] : key_entry[5:3];
    stage2 = s2_row[3*t.s2_index +: 3];
    return stage1 & key_rights & stage2;
  endfunction

  function automatic bit access_allowed(logic [1:0] access, logic [2:0] rights);
    case (access)
      2'd0: return rights[0];
      2'd1: return rights[1];
      2'd2: return rights[2];
      default: return rights[0] & rights[1];
    endcase
  endfunction

  // Small deterministic generator
  class tbu_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) begin
        return 0;
      end
      return int'(next() % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Rows of the four replicated tables, with every value a lookup may see
  class tbu_table_state;
    logic [63:0] options[4][64][$];

    function new();
      for (int t = 0; t < 4; t++) begin
        for (int r = 0; r < 64; r++) begin
          options[t][r].delete();
        end
      end
    endfunction

    // Open the window of a write: both values count until it ends
    function void begin_write(int t, int r, logic [63:0] data);
      options[t][r].push_back(data);
    endfunction

    // Close it: the new value alone, or back to the old ones after busy
    function void end_write(int t, int r, bit applied);
      logic [63:0] data;
      if (options[t][r].size() == 0) begin
        return;
      end
      if (applied) begin
        data = options[t][r][$];
        options[t][r].delete();
        options[t][r].push_back(data);
      end else begin
        void'(options[t][r].pop_back());
      end
    endfunction

    function bit known(int t, int r);
      return options[t][r].size() != 0;
    endfunction

    function logic [63:0] latest(int t, int r);
      if (options[t][r].size() == 0) begin
        return '0;
      end
      return options[t][r][$];
    endfunction

    // Clear the context table, which rst_n resets
    function void reset_context();
      for (int r = 0; r < 64; r++) begin
        options[TABLE_CONTEXT][r].delete();
        options[TABLE_CONTEXT][r].push_back(64'd0);
      end
    endfunction

    // Forget the macro tables, which BIST overwrites
    function void forget_macros();
      for (int t = 0; t < 3; t++) begin
        for (int r = 0; r < 64; r++) begin
          options[t][r].delete();
        end
      end
    endfunction
  endclass

  typedef struct {
    translation_t value;
    logic [7:0]   tag;
  } old_translation_t;

  // The walker's page table, with translations still live until an acknowledgment
  class tbu_page_table;
    translation_t current[logic [41:0]];
    old_translation_t olds[logic [41:0]][$];
    logic [63:0] seed;
    int fault_percent;

    function new(logic [63:0] run_seed);
      seed = run_seed;
      fault_percent = 0;
    endfunction

    function logic [41:0] page_key(logic [5:0] ctx, logic [35:0] vpn);
      return {ctx, vpn};
    endfunction

    function translation_t generate_value(logic [41:0] k, int version);
      tbu_random mix;
      translation_t t;
      mix = new(seed ^ {22'd0, k} ^ (64'(version) << 48));
      void'(mix.next());
      t.ppn = mix.next();
      t.s1_index = mix.next();
      t.s2_index = mix.next();
      t.key = mix.next();
      t.walk_fault = 2'd0;
      if (mix.below(100) < fault_percent) begin
        t.walk_fault = mix.range(1, 3);
      end
      return t;
    endfunction

    function translation_t lookup(logic [5:0] ctx, logic [35:0] vpn);
      logic [41:0] k;
      k = page_key(ctx, vpn);
      if (!current.exists(k)) begin
        current[k] = generate_value(k, 0);
      end
      return current[k];
    endfunction

    function void set(logic [5:0] ctx, logic [35:0] vpn, translation_t t);
      current[page_key(ctx, vpn)] = t;
    endfunction

    // Give a page a new translation, the old one live until the tag's acknowledgment
    function void remap(logic [5:0] ctx, logic [35:0] vpn, translation_t t, logic [7:0] tag);
      logic [41:0] k;
      old_translation_t old;
      k = page_key(ctx, vpn);
      old.value = lookup(ctx, vpn);
      old.tag = tag;
      olds[k].push_back(old);
      current[k] = t;
    endfunction

    function void acknowledge(logic [7:0] tag);
      foreach (olds[k]) begin
        for (int i = olds[k].size() - 1; i >= 0; i--) begin
          if (olds[k][i].tag == tag) begin
            olds[k].delete(i);
          end
        end
      end
    endfunction

    function void forget_olds();
      olds.delete();
    endfunction

    function void candidates(logic [5:0] ctx, logic [35:0] vpn, ref translation_t list[$]);
      logic [41:0] k;
      translation_t first;
      list.delete();
      first = lookup(ctx, vpn);
      list.push_back(first);
      k = page_key(ctx, vpn);
      if (olds.exists(k)) begin
        foreach (olds[k][i]) begin
          list.push_back(olds[k][i].value);
        end
      end
    endfunction
  endclass

  typedef struct {
    logic [71:0] request;
    longint      accept_cycle;
  } outstanding_t;

  // One DMA port: requests in flight and the check of every response
  class tbu_port_scoreboard;
    int port;
    tbu_table_state tables;
    tbu_page_table pages;
    outstanding_t outstanding[logic [7:0]];
    logic [68:0] fault_records[$];
    int responses;
    int errors;
    longint max_hit_latency;

    function new(int index, tbu_table_state table_state, tbu_page_table page_table);
      port = index;
      tables = table_state;
      pages = page_table;
      responses = 0;
      errors = 0;
      max_hit_latency = 0;
    endfunction

    function bit id_free(logic [7:0] id);
      return !outstanding.exists(id);
    endfunction

    function int in_flight();
      return outstanding.size();
    endfunction

    function string accept(logic [71:0] r, longint cycle);
      outstanding_t o;
      if (outstanding.exists(request_id(r))) begin
        return $sformatf("port %0d: id %0d reused before its answer", port, request_id(r));
      end
      o.request = r;
      o.accept_cycle = cycle;
      outstanding[request_id(r)] = o;
      return "";
    endfunction

    // Every answer that the specification allows for a request now
    function void expectations(logic [71:0] r, ref expectation_t list[$], ref string problem);
      translation_t translations[$];
      logic [63:0] context_entry;
      logic [5:0]  vm;
      logic [2:0]  rights;
      logic [39:0] pa;
      logic [5:0]  ctx;
      logic [7:0]  id;
      expectation_t e;
      list.delete();
      problem = "";
      ctx = request_ctx(r);
      id = request_id(r);
      if (r[71:66] != 0) begin
        e.response = make_response('0, id, FAULT_MALFORMED, 3'b000, 1'b0);
        e.walked_free = 1'b0;
        list.push_back(e);
        return;
      end
      if (!tables.known(TABLE_CONTEXT, ctx)) begin
        problem = $sformatf("context %0d used before it was written", ctx);
        return;
      end
      foreach (tables.options[TABLE_CONTEXT][ctx][c]) begin
        context_entry = tables.options[TABLE_CONTEXT][ctx][c];
        if (!context_entry[6]) begin
          e.response = make_response('0, id, FAULT_CONTEXT, 3'b000, 1'b0);
          e.walked_free = 1'b1;
          list.push_back(e);
          continue;
        end
        vm = context_entry[5:0];
        pages.candidates(ctx, request_vpn(r), translations);
        foreach (translations[t]) begin
          if (translations[t].walk_fault != 0) begin
            e.response = make_response('0, id,
                                       translations[t].walk_fault == 1 ? FAULT_TRANSLATION : FAULT_EXTERNAL,
                                       3'b000, 1'b1);
            e.walked_free = 1'b0;
            list.push_back(e);
            continue;
          end
          if (!tables.known(TABLE_S1, ctx) || !tables.known(TABLE_KEY, ctx) || !tables.known(TABLE_S2, vm)) begin
            problem = $sformatf("table rows of context %0d or VM %0d used before they were written", ctx, vm);
            return;
          end
          foreach (tables.options[TABLE_S1][ctx][a]) begin
            foreach (tables.options[TABLE_KEY][ctx][b]) begin
              foreach (tables.options[TABLE_S2][vm][d]) begin
                rights = effective_rights(tables.options[TABLE_S1][ctx][a], tables.options[TABLE_KEY][ctx][b],
                                          tables.options[TABLE_S2][vm][d], translations[t], request_priv(r));
                if (access_allowed(request_access(r), rights)) begin
                  pa = {translations[t].ppn, r[11:0]};
                  e.response = make_response(pa, id, FAULT_NONE, rights, 1'b0);
                end else begin
                  e.response = make_response('0, id, FAULT_PERMISSION, rights, 1'b0);
                end
                e.walked_free = 1'b1;
                list.push_back(e);
              end
            end
          end
        end
      end
    endfunction

    // Check one response transfer; returns an empty string when it is allowed
    function string respond(logic [55:0] rsp, longint cycle, longint first_visible_cycle,
                            ref logic [71:0] request, ref longint latency);
      expectation_t list[$];
      string problem;
      string text;
      bit matched;
      logic [7:0] id;
      id = rsp[47:40];
      responses++;
      if (!outstanding.exists(id)) begin
        return $sformatf("port %0d: response with no request outstanding: %s", port, response_text(rsp));
      end
      request = outstanding[id].request;
      latency = first_visible_cycle - outstanding[id].accept_cycle;
      outstanding.delete(id);
      expectations(request, list, problem);
      if (problem != "") begin
        return $sformatf("port %0d: %s (%s)", port, problem, request_text(request));
      end
      matched = 0;
      foreach (list[i]) begin
        if (list[i].response[54:0] == rsp[54:0] && (list[i].walked_free || list[i].response[55] == rsp[55])) begin
          matched = 1;
        end
      end
      if (rsp[51:48] != FAULT_NONE && !request_spec(request)) begin
        fault_records.push_back({rsp[51:48], request[64:0]});
      end
      if (matched) begin
        return "";
      end
      text = $sformatf("port %0d: request %s got %s; allowed:", port, request_text(request), response_text(rsp));
      foreach (list[i]) begin
        text = {text, $sformatf(" [%s%s]", response_text(list[i].response), list[i].walked_free ? " or walked" : "")};
      end
      return text;
    endfunction

    // Oldest unanswered request on a page, for the walk checks
    function bit oldest_on_page(logic [5:0] ctx, logic [35:0] vpn, logic [1:0] access, logic priv,
                                ref longint cycle, ref bit access_match);
      bit found;
      found = 0;
      access_match = 0;
      foreach (outstanding[id]) begin
        if (request_ctx(outstanding[id].request) == ctx && request_vpn(outstanding[id].request) == vpn
            && outstanding[id].request[71:66] == 0) begin
          if (!found || outstanding[id].accept_cycle < cycle) begin
            cycle = outstanding[id].accept_cycle;
          end
          found = 1;
          if (request_access(outstanding[id].request) == access && request_priv(outstanding[id].request) == priv) begin
            access_match = 1;
          end
        end
      end
      return found;
    endfunction

    // Forget requests that a reset of the clk domain leaves unanswered
    function void reset();
      outstanding.delete();
      fault_records.delete();
    endfunction
  endclass

  // Fault log: records in order per port and the overflow count
  class tbu_fault_log_model;
    tbu_port_scoreboard ports[PORTS];
    int matched_index[PORTS];
    int logged;
    int cleared;

    function new();
      clear();
    endfunction

    function void clear();
      for (int p = 0; p < PORTS; p++) begin
        matched_index[p] = 0;
      end
      logged = 0;
      cleared = 0;
    endfunction

    function int generated();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += ports[p].fault_records.size();
      end
      return total;
    endfunction

    // An entry must follow the last one taken from its port, in response order
    function string check_entry(logic [71:0] entry);
      int p;
      p = entry[71:69];
      for (int i = matched_index[p]; i < ports[p].fault_records.size(); i++) begin
        if (ports[p].fault_records[i] == entry[68:0]) begin
          matched_index[p] = i + 1;
          logged++;
          return "";
        end
      end
      return $sformatf("fault log entry port %0d fault %0d request %s is not a later fault of that port (%0d records, next %0d)",
                       p, entry[68:65], request_text({7'd0, entry[64:0]}), ports[p].fault_records.size(),
                       matched_index[p]);
    endfunction

    function string check_overflow(int overflow);
      int expected;
      expected = generated() - logged - cleared;
      if (overflow != expected) begin
        return $sformatf("fault overflow count %0d, expected %0d (%0d records made, %0d read from the log, %0d cleared)",
                         overflow, expected, generated(), logged, cleared);
      end
      return "";
    endfunction
  endclass

  typedef struct {
    int           port;
    int           slot;
    logic [5:0]   ctx;
    logic [35:0]  vpn;
    translation_t value;
    longint       accept_cycle;
    longint       earliest_cycle;
    longint       due_cycle;
    bit           held;
  } walk_t;

  typedef struct {
    logic [7:0]  tag;
    int          scope;
    logic [5:0]  ctx;
    logic [35:0] vpn;
    longint      sent_cycle;
    longint      acknowledged_cycle;
  } invalidation_t;

  // Walker channel: walks to answer, invalidations to acknowledge
  class tbu_walker_model;
    tbu_port_scoreboard ports[PORTS];
    tbu_page_table pages;
    walk_t walks[$];
    invalidation_t waiting[$];
    invalidation_t unacknowledged[$];
    invalidation_t history[$];
    logic [7:0] next_tag;
    int walks_accepted;
    int fills_sent;
    int acknowledgments;

    function new(tbu_page_table page_table);
      pages = page_table;
      next_tag = 8'd1;
      walks_accepted = 0;
      fills_sent = 0;
      acknowledgments = 0;
    endfunction

    function logic [7:0] allocate_tag();
      logic [7:0] tag;
      tag = next_tag;
      next_tag++;
      return tag;
    endfunction

    function void queue_invalidation(int scope, logic [5:0] ctx, logic [35:0] vpn, logic [7:0] tag);
      invalidation_t i;
      i.tag = tag;
      i.scope = scope;
      i.ctx = ctx;
      i.vpn = vpn;
      i.sent_cycle = -1;
      i.acknowledged_cycle = -1;
      waiting.push_back(i);
    endfunction

    function bit covers(invalidation_t i, logic [5:0] ctx, logic [35:0] vpn);
      if (i.scope == SCOPE_CONTEXT) begin
        return i.ctx == ctx;
      end
      if (i.scope == SCOPE_PAGE) begin
        return i.ctx == ctx && i.vpn == vpn;
      end
      return 1;
    endfunction

    // A walk whose oldest request came before an invalidation's acknowledgment may be stale
    function bit may_be_stale(logic [5:0] ctx, logic [35:0] vpn, longint earliest);
      foreach (history[i]) begin
        if (covers(history[i], ctx, vpn) && (history[i].acknowledged_cycle < 0 || history[i].acknowledged_cycle > earliest)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Check a walk request and take it; returns an empty string when it is legal
    function string take_walk(logic [63:0] data, longint cycle, int delay, ref walk_t w);
      longint earliest;
      bit access_match;
      w.vpn = data[35:0];
      w.ctx = data[41:36];
      w.port = data[44:42];
      w.slot = data[49:45];
      w.accept_cycle = cycle;
      w.due_cycle = cycle + delay;
      w.held = 0;
      if (data[62:53] != 0) begin
        return $sformatf("walk request %h has nonzero bits 62:53", data);
      end
      earliest = cycle;
      if (!ports[w.port].oldest_on_page(w.ctx, w.vpn, data[51:50], data[52], earliest, access_match)) begin
        return $sformatf("walk for port %0d ctx %0d vpn %h with no unanswered request on that page", w.port,
                         w.ctx, w.vpn);
      end
      if (!access_match) begin
        return $sformatf("walk for port %0d ctx %0d vpn %h carries access %0d priv %0d of no waiting request",
                         w.port, w.ctx, w.vpn, data[51:50], data[52]);
      end
      w.earliest_cycle = earliest;
      foreach (walks[i]) begin
        if (walks[i].port == w.port && walks[i].slot == w.slot) begin
          return $sformatf("walk for port %0d slot %0d while that slot's walk is unanswered", w.port, w.slot);
        end
        if (walks[i].port == w.port && walks[i].ctx == w.ctx && walks[i].vpn == w.vpn
            && !may_be_stale(w.ctx, w.vpn, walks[i].earliest_cycle)) begin
          return $sformatf("second walk for port %0d ctx %0d vpn %h while the first (slot %0d) is outstanding and not stale",
                           w.port, w.ctx, w.vpn, walks[i].slot);
        end
      end
      w.value = pages.lookup(w.ctx, w.vpn);
      walks.push_back(w);
      walks_accepted++;
      return "";
    endfunction

    function void invalidation_sent(int index, longint cycle);
      invalidation_t i;
      i = waiting[index];
      waiting.delete(index);
      i.sent_cycle = cycle;
      unacknowledged.push_back(i);
      history.push_back(i);
      while (history.size() > 256) begin
        void'(history.pop_front());
      end
    endfunction

    // Acknowledgments come in the order of the invalidations, one each
    function string take_acknowledgment(logic [63:0] data, longint cycle);
      logic [7:0] tag;
      tag = data[7:0];
      if (data[62:8] != 0) begin
        return $sformatf("acknowledgment %h has nonzero bits 62:8", data);
      end
      if (unacknowledged.size() == 0) begin
        return $sformatf("acknowledgment of tag %0d with no invalidation outstanding", tag);
      end
      if (unacknowledged[0].tag != tag) begin
        return $sformatf("acknowledgment of tag %0d, expected tag %0d (the oldest of %0d outstanding)", tag,
                         unacknowledged[0].tag, unacknowledged.size());
      end
      void'(unacknowledged.pop_front());
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].tag == tag && history[i].acknowledged_cycle < 0) begin
          history[i].acknowledged_cycle = cycle;
          break;
        end
      end
      pages.acknowledge(tag);
      acknowledgments++;
      return "";
    endfunction

    // Drop the channel state with rst_n, which also ends every unacknowledged invalidation
    function void reset();
      foreach (history[i]) begin
        if (history[i].acknowledged_cycle < 0) begin
          history[i].acknowledged_cycle = 0;
        end
      end
      walks.delete();
      waiting.delete();
      unacknowledged.delete();
    endfunction
  endclass

  // Ring node: packets passed on and own commands
  class tbu_ring_model;
    logic [95:0] passing[$];
    logic [95:0] own_commands[$];
    int passed;

    function new();
      passed = 0;
    endfunction

    // Note what a packet sent into the node must produce
    function void sent(logic [95:0] p);
      if (p[91]) begin
        passing.push_back(p);
      end else if (p[95:92] != 0) begin
        passing.push_back({p[95:92] - 4'd1, p[91:0]});
      end else begin
        own_commands.push_back(p);
      end
    endfunction

    // Classify a packet out of the node: passed on, or an own response
    function string received(logic [95:0] p, ref bit own, ref logic [95:0] command);
      own = 0;
      if (passing.size() != 0 && p == passing[0]) begin
        void'(passing.pop_front());
        passed++;
        return "";
      end
      if (p[91] && p[95:92] == 0) begin
        foreach (own_commands[i]) begin
          if (own_commands[i][87:84] == p[87:84] && own_commands[i][79:64] == p[79:64]) begin
            own = 1;
            command = own_commands[i];
            own_commands.delete(i);
            return "";
          end
        end
      end
      if (passing.size() != 0) begin
        return $sformatf("ring packet %h out of the node, expected the passed packet %h or an own response", p,
                         passing[0]);
      end
      return $sformatf("ring packet %h out of the node matches nothing sent", p);
    endfunction

    function void reset();
      passing.delete();
      own_commands.delete();
    endfunction
  endclass

  // Scoreboard of the whole block: own top-level checks and the partition models
  class khamsin_tbu_model;
    tbu_table_state tables;
    tbu_page_table pages;
    tbu_port_scoreboard ports[PORTS];
    tbu_fault_log_model fault_log;
    tbu_walker_model walker;
    tbu_ring_model ring;
    tbu_model_pkg::tbu_port_model partitions[PORTS];
    int invalidation_tickets[logic [7:0]][PORTS];
    int table_tickets[$][PORTS];

    // depth bounds the walk slots: MISS_DEPTH, 8, unless the bench names another
    function new(logic [63:0] seed, int depth);
      tables = new();
      pages = new(seed);
      fault_log = new();
      walker = new(pages);
      ring = new();
      for (int p = 0; p < PORTS; p++) begin
        ports[p] = new(p, tables, pages);
        fault_log.ports[p] = ports[p];
        walker.ports[p] = ports[p];
        partitions[p] = new($sformatf("port%0d", p), depth);
        partitions[p].effect_until_completion = 1;
      end
    endfunction

    // A request after BIST shows that the partition's March test has ended
    function string request(int p, logic [71:0] data, longint cycle);
      if (partitions[p].bist_running) begin
        partitions[p].bist_done(cycle);
      end
      partitions[p].request(cycle, data);
      return ports[p].accept(data, cycle);
    endfunction

    function string response(int p, logic [55:0] data, longint cycle, longint first_visible_cycle,
                             ref logic [71:0] request_data, ref longint latency);
      partitions[p].response(cycle, data);
      return ports[p].respond(data, cycle, first_visible_cycle, request_data, latency);
    endfunction

    function void walk_taken(logic [63:0] data, longint cycle);
      partitions[data[44:42]].walk(cycle, data[35:0], data[41:36], int'(data[49:45]), data[51:50], data[52]);
    endfunction

    // Fill or invalidation transferred on walk_fill
    function void fill_taken(logic [127:0] data, longint cycle);
      tbu_model_pkg::tbu_translation_t t;
      if (data[127:126] == 2'd0) begin
        t.ppn = data[77:50];
        t.s1 = data[81:78];
        t.s2 = data[85:82];
        t.key = data[88:86];
        t.walk_fault = data[90:89];
        partitions[data[2:0]].fill(cycle, int'(data[7:3]), data[43:8], data[49:44], t);
      end else if (data[127:126] == 2'd1) begin
        for (int p = 0; p < PORTS; p++) begin
          invalidation_tickets[data[57:50]][p] = partitions[p].invalidate(cycle, int'(data[1:0]), data[49:44], data[43:8]);
        end
      end
    endfunction

    function string acknowledged(logic [63:0] data, longint cycle);
      string message;
      message = walker.take_acknowledgment(data, cycle);
      if (message == "" && invalidation_tickets.exists(data[7:0])) begin
        for (int p = 0; p < PORTS; p++) begin
          partitions[p].complete(cycle, invalidation_tickets[data[7:0]][p]);
        end
        invalidation_tickets.delete(data[7:0]);
      end
      return message;
    endfunction

    // A TABLE write goes onto the ring; returns its index for the end
    function int table_write_sent(int t, int r, logic [63:0] data, longint cycle);
      int tickets[PORTS];
      tables.begin_write(t, r, data);
      for (int p = 0; p < PORTS; p++) begin
        tickets[p] = partitions[p].table_write(cycle, t, r, data);
      end
      table_tickets.push_back(tickets);
      return table_tickets.size() - 1;
    endfunction

    // Its answer: done completes it, busy takes it back
    function void table_write_answered(int t, int r, int index, bit applied, longint cycle);
      tables.end_write(t, r, applied);
      for (int p = 0; p < PORTS; p++) begin
        if (applied) begin
          partitions[p].complete(cycle, table_tickets[index][p]);
        end else begin
          withdraw_operation(partitions[p], table_tickets[index][p], t, r);
        end
      end
    endfunction

    // Complete a write whose answer a ring reset discarded
    function void table_write_finished(int index, longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        partitions[p].complete(cycle, table_tickets[index][p]);
      end
    endfunction

    // The partition model has no way to take back a write that the node answered busy
    function void withdraw_operation(tbu_model_pkg::tbu_port_model m, int ticket, int t, int r);
      foreach (m.pending[i]) begin
        if (m.pending[i].ticket == ticket) begin
          for (int v = m.rows[t * 64 + r].size() - 1; v >= 0; v--) begin
            if (m.rows[t * 64 + r][v] == m.pending[i].version) begin
              m.rows[t * 64 + r].delete(v);
            end
          end
          m.table_writes_seen--;
          m.pending.delete(i);
          return;
        end
      end
    endfunction

    function void bist_started(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        partitions[p].bist_start(cycle);
      end
    endfunction

    function void bist_finished(longint cycle);
      tables.forget_macros();
      for (int p = 0; p < PORTS; p++) begin
        if (partitions[p].bist_running) begin
          partitions[p].bist_done(cycle);
        end
      end
    endfunction

    // The walker resets its channel state when rst_n falls
    function void reset_walker_channel();
      invalidation_tickets.delete();
      walker.reset();
      pages.forget_olds();
    endfunction

    // Ports, partitions and the fault log lose their state when rst_n falls
    function void reset_partitions(longint cycle);
      for (int p = 0; p < PORTS; p++) begin
        ports[p].reset();
        partitions[p].reset(cycle);
      end
      fault_log.clear();
      tables.reset_context();
    endfunction

    function int partition_errors();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += partitions[p].errors;
      end
      return total;
    endfunction
  endclass

endpackage

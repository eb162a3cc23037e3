// Miss queue
module tbu_port_miss_queue #(
  parameter int MISS_DEPTH = 8,
  parameter int RESERVE = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [41:0] compare_key,
  input  logic        alloc,
  input  logic [65:0] alloc_req,
  input  logic        page,
  input  logic        fill,
  input  logic [4:0]  fill_slot,
  input  logic [41:0] fill_key,
  input  logic [40:0] fill_trans,
  input  logic        scope_clear,
  input  logic        scope_all,
  input  logic [5:0]  scope_ctx,
  input  logic        install_blocked,
  output logic        install_pending,
  output logic        install_waiting,
  output logic        replay_waiting,
  output logic [65:0] pick_req,
  output logic [40:0] pick_trans,
  input  logic        install_grant,
  input  logic        replay_grant,
  output logic        miss_valid,
  output logic [49:0] miss_data,
  input  logic        miss_ready,
  output logic        reserve_ok,
  output logic        empty
);

  localparam int N = MISS_DEPTH;
  localparam int COUNT_WIDTH = $clog2(MISS_DEPTH + 1);

  // Entry state
  // A waiting entry is linked to the owner of its walk; an owner is linked to
  // itself. Walk state (sent, stale) is kept at the owner.
  logic [N-1:0]         valid;
  logic [N-1:0]         waiting;
  logic [N-1:0]         owner;
  logic [N-1:0]         sent;
  logic [N-1:0]         stale;
  logic [N-1:0]         ready;
  logic [N-1:0]         install;
  logic [4:0]           link [N];
  logic [65:0]          entry_req [N];
  logic [40:0]          entry_trans [N];
  logic [44:0]          walk_fields;

  // Join compare
  logic [N-1:0]         key_equal;
  logic [N-1:0]         match_q;
  logic                 bypass_q;
  logic [N-1:0]         alloc_slot;
  logic [N-1:0]         last_alloc;
  logic [N-1:0]         match;
  logic [N-1:0]         live;
  logic [N-1:0]         join_request;
  logic [N-1:0]         join_grant;
  logic [4:0]           join_index;
  logic                 join_found;

  // Fill
  logic [41:0]          owner_key;
  logic [N-1:0]         slot_select;
  logic                 owner_found;
  logic                 fill_live;
  logic                 fill_rewalk;
  logic [N-1:0]         deliver;
  logic                 forward;

  // Invalidation coverage
  logic [N-1:0]         covered;

  // Install, replay and walk picks
  logic                 fill_install;
  logic [N-1:0]         install_request;
  logic [N-1:0]         replay_request;
  logic [N-1:0]         pick_request;
  logic [N-1:0]         pick_select;
  logic [4:0]           unused_pick_index;
  logic                 unused_pick_any;
  logic [N-1:0]         walk_request;
  logic [N-1:0]         walk_select;
  logic [4:0]           walk_index;
  logic                 walk_any;
  logic                 walk_load;
  logic [N-1:0][N-1:0]  older;

  // Allocation
  logic [N-1:0]         valid_next;
  logic [N-1:0]         alloc_next;
  logic [4:0]           unused_alloc_index;
  logic                 unused_alloc_any;
  logic [COUNT_WIDTH-1:0] used;
  logic [COUNT_WIDTH-1:0] used_next;

  logic                 req_clk;
  logic                 trans_clk;

  // Compare the key in P3 with every entry, registered for P4
  for (genvar i = 0; i < N; i++) begin : g_compare
    assign key_equal[i] = entry_req[i][53:12] == compare_key;
  end

  // The entry allocated at the P4 edge is compared directly, since its
  // payload was not yet written when P3 read it.
  always_ff @(posedge clk) begin
    match_q <= key_equal;
    bypass_q <= alloc_req[53:12] == compare_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_alloc <= '0;
    end else begin
      last_alloc <= alloc ? alloc_slot : '0;
    end
  end

  assign match = (match_q & ~last_alloc) | (last_alloc & {N{bypass_q}});

  // Join a live walk of the same page and context
  assign live = valid & waiting & owner & ~stale;
  assign join_request = match & live;

  tbu_port_pick #(.WIDTH(N)) u_join_pick (
    .request (join_request),
    .grant   (join_grant),
    .index   (join_index),
    .any     (join_found)
  );

  // Find the owner of the returned walk
  always_comb begin
    slot_select = '0;
    for (int i = 0; i < N; i++) begin
      slot_select[i] = fill_slot == 5'(i);
    end
  end

  always_comb begin
    owner_key = '0;
    for (int i = 0; i < N; i++) begin
      owner_key = owner_key | ({42{slot_select[i]}} & entry_req[i][53:12]);
    end
  end

  assign owner_found = fill & |(slot_select & valid & waiting & owner & sent) & (owner_key == fill_key);
  assign fill_live = owner_found & ~|(slot_select & stale);
  assign fill_rewalk = owner_found & |(slot_select & stale);
  assign fill_install = fill_live & (fill_trans[40:39] == 2'd0);

  // Hand the translation to every waiter, and to a miss joining in this cycle
  for (genvar i = 0; i < N; i++) begin : g_deliver
    assign deliver[i] = fill_live & valid[i] & waiting[i] & (link[i] == fill_slot);
  end

  assign forward = fill_live & |(join_grant & slot_select);

  // Cover entries by an invalidation's scope
  for (genvar i = 0; i < N; i++) begin : g_cover
    assign covered[i] = valid[i]
                        & ((scope_clear & (scope_all | (entry_req[i][53:48] == scope_ctx))) | (page & match[i]));
  end

  // Pick the next install, else the next replay
  // An owner keeps its translation for the install and replays after the
  // install's read slot, so an install waits in the queue and is never
  // dropped for lack of room.
  assign install_request = valid & install;

  assign replay_request = valid & ready & ~install;
  assign install_pending = |install_request;
  assign install_waiting = install_pending & ~install_blocked;
  assign replay_waiting = |replay_request & ~install_waiting;
  assign pick_request = install_waiting ? install_request : replay_request;

  tbu_port_pick #(.WIDTH(N)) u_pick (
    .request (pick_request),
    .grant   (pick_select),
    .index   (unused_pick_index),
    .any     (unused_pick_any)
  );

  always_comb begin
    pick_req = '0;
    pick_trans = '0;
    for (int i = 0; i < N; i++) begin
      pick_req = pick_req | ({66{pick_select[i]}} & entry_req[i]);
      pick_trans = pick_trans | ({41{pick_select[i]}} & entry_trans[i]);
    end
  end

  // Order the entries by allocation
  // older[i] marks the entries allocated before entry i, from one flop for
  // each pair. The free entry that the next miss takes is made the youngest
  // in every cycle, whether a miss comes or not, so the update does not wait
  // for the P4 decision. The flops need no reset, because only allocated
  // entries request walks, and a pair is ordered at its later allocation.
  for (genvar i = 0; i < N; i++) begin : g_age
    for (genvar j = i + 1; j < N; j++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (alloc_slot[i] || alloc_slot[j]) begin
          first <= alloc_slot[j];
        end
      end

      assign older[j][i] = first;
      assign older[i][j] = ~first;
    end

    assign older[i][i] = 1'b0;
  end

  // Pick the oldest owner that has not sent its walk
  assign walk_request = valid & waiting & owner & ~sent;

  for (genvar i = 0; i < N; i++) begin : g_walk_pick
    assign walk_select[i] = walk_request[i] & ~|(walk_request & older[i]);
  end

  assign walk_any = |walk_request;

  always_comb begin
    walk_index = '0;
    for (int i = 0; i < N; i++) begin
      walk_index = walk_index | ({5{walk_select[i]}} & 5'(i));
    end
  end

  assign walk_load = walk_any & (~miss_valid | miss_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else if (~miss_valid | miss_ready) begin
      miss_valid <= walk_any;
    end
  end

  always_comb begin
    walk_fields = '0;
    for (int i = 0; i < N; i++) begin
      walk_fields = walk_fields | ({45{walk_select[i]}} & {entry_req[i][64:62], entry_req[i][53:12]});
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      miss_data <= {walk_fields[44:42], walk_index, walk_fields[41:0]};
    end
  end

  // Update entry state
  // A covered entry whose translation has not entered P1 walks again as its
  // own owner. A stale walk's fill sends the owner's group out again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      waiting <= '0;
      owner <= '0;
      sent <= '0;
      stale <= '0;
      ready <= '0;
      install <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (alloc && alloc_slot[i]) begin
          valid[i] <= 1'b1;
          waiting[i] <= ~forward;
          owner[i] <= ~forward & ~join_found;
          sent[i] <= 1'b0;
          stale[i] <= 1'b0;
          ready[i] <= forward;
          install[i] <= 1'b0;
        end else if (replay_grant && pick_select[i]) begin
          valid[i] <= 1'b0;
          ready[i] <= 1'b0;
        end else if ((deliver[i] || ready[i]) && covered[i]) begin
          waiting[i] <= 1'b1;
          owner[i] <= 1'b1;
          sent[i] <= 1'b0;
          stale[i] <= 1'b0;
          ready[i] <= 1'b0;
          install[i] <= 1'b0;
        end else if (deliver[i]) begin
          waiting[i] <= 1'b0;
          ready[i] <= 1'b1;
          install[i] <= fill_install & slot_select[i];
        end else if (install_grant && pick_select[i]) begin
          install[i] <= 1'b0;
        end else if (fill_rewalk && slot_select[i]) begin
          sent[i] <= 1'b0;
          stale[i] <= 1'b0;
        end else begin
          if (walk_load && walk_select[i]) begin
            sent[i] <= 1'b1;
          end
          if (covered[i] && waiting[i] && owner[i] && sent[i]) begin
            stale[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Link each entry to the owner of its walk
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc && alloc_slot[i]) begin
        link[i] <= join_found ? join_index : 5'(i);
      end else if ((deliver[i] || ready[i]) && covered[i]) begin
        link[i] <= 5'(i);
      end
    end
  end

  // Write the request at allocation
  tbu_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (alloc),
    .scan_enable (scan_enable),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    for (int i = 0; i < N; i++) begin
      if (alloc && alloc_slot[i]) begin
        entry_req[i] <= alloc_req;
      end
    end
  end

  // Write the translation of a live fill
  tbu_clock_gate u_trans_gate (
    .clk         (clk),
    .enable      (fill_live),
    .scan_enable (scan_enable),
    .gated_clk   (trans_clk)
  );

  always_ff @(posedge trans_clk) begin
    for (int i = 0; i < N; i++) begin
      if (deliver[i] || (alloc && alloc_slot[i] && forward)) begin
        entry_trans[i] <= fill_trans;
      end
    end
  end

  // Pick the free entry for the next miss
  assign valid_next = (valid | ({N{alloc}} & alloc_slot)) & ~({N{replay_grant}} & pick_select);

  tbu_port_pick #(.WIDTH(N)) u_alloc_pick (
    .request (~valid_next),
    .grant   (alloc_next),
    .index   (unused_alloc_index),
    .any     (unused_alloc_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= {{(N-1){1'b0}}, 1'b1};
    end else begin
      alloc_slot <= alloc_next;
    end
  end

  // Count entries in use for request flow control
  assign used_next = used + COUNT_WIDTH'(alloc) - COUNT_WIDTH'(replay_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_next;
    end
  end

  assign reserve_ok = used_next <= COUNT_WIDTH'(MISS_DEPTH - RESERVE);
  assign empty = used == '0;

endmodule

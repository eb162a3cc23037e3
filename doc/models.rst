Protocol models
===============

Two Murphi models check the ordering rules of khamsin-tbu. The first follows messages between
the walker, the top units and two partitions. The second follows one partition's pipeline
clock by clock, with the timing of the RTL in ``rtl/port/``. Both are sized at the smallest
configuration in which requests meet on one page, one set or one resource.

You run them with::

   model/murphi/run_models.sh                # every variant
   model/murphi/run_models.sh pp_safety      # one variant

The script needs the ``rumur`` package. For each variant it sets the model's constants,
translates the model with ``rumur --threads 2``, compiles the verifier with
``cc -O2 -mcx16`` and runs it for at most 300 s and 8 GB. Files and logs go to
``build/murphi/``. The script prints each result and exits with status 1 when a variant does
not give its expected result. A verifier that cannot be built, runs out of time or memory,
or leaves a cover unreached counts as a failure. Variants named ``naive`` are expected to fail
with a named property, and pass only when that counterexample is found. Every other variant
is expected to pass.

Walker channel model
--------------------

``model/murphi/walker_channel.m`` holds, at message level:

* the DMA ports of two partitions, each with its TLB entry for one page, its table replica,
  its lookups between P1 and the response port, its miss queue and its FIFO of drain marks;
* the column node with one ``dn`` queue per partition and the miss arbiter, which puts walks
  and invalidation acknowledgments on ``walk_req`` and holds what it presents;
* the walker, which accepts walks, reads the page table, answers every walk with one fill in
  any order, keeps its invalidations unacknowledged up to its limit and holds what it
  presents on ``walk_fill``;
* the distribution unit, which routes fills by port, puts an invalidation into every
  partition queue at once, counts ``invalidate_done`` per partition and acknowledges in order;
* the update sequencer with one table write outstanding, counting ``update_done``;
* software that remaps the page, which makes the walker send an invalidation, and treats the
  old translation as freed once it is acknowledged;
* ``rst_n`` of the ``clk`` domain, which clears the top units, the partitions and the
  walker's channel state (walks and unacknowledged invalidations) in one step.

A fill for a slot that is not walking, an acknowledgment that the walker does not expect, an
``invalidate_done`` or ``update_done`` that no operation waits for, and a miss that finds the
miss queue full are errors.

The FIFO of drain marks has one place for each invalidation the walker may keep
unacknowledged, one for the table write of the update sequencer and ``SPARE_PLACES`` more.
The specified size (six places for four invalidations) is the rule with one spare place,
and every variant except the ``naive_no_spare`` ones uses it.

.. list-table:: Walker channel sizes
   :header-rows: 1

   * - Constant
     - Value
     - Note
   * - ``PORTS``
     - 2
     - partitions 0 and 1
   * - ``MISS_SLOTS``, ``PORT0_SLOTS``
     - 2, 1
     - port 1 can have two walks, port 0 one
   * - ``CREDITS``
     - 1 (2 in the stuck runs)
     - lookups between P1 and the response port
   * - ``INV_LIMIT``
     - 2 (1 in the liveness runs)
     - unacknowledged invalidations, four in the design
   * - ``SPARE_PLACES``
     - 1 (0 in the ``naive_no_spare`` runs)
     - ``MARK_DEPTH`` is ``INV_LIMIT`` + 1 + ``SPARE_PLACES``
   * - ``QUEUE_DEPTH``
     - 1
     - ``dn`` queue per partition in the column node
   * - ``WALKER_WALKS``
     - 2
     - walks the walker holds
   * - ``REMAPS``, ``TABLE_WRITES``, ``RESETS``
     - 2, 1, 1
     - events in one run

Properties:

* ``dn_ready`` of a partition never falls outside reset;
* every acknowledgment arrives in order, once, for an invalidation the walker sent, after
  every partition has pulsed ``invalidate_done`` for it, and while no lookup holding a freed
  translation is unanswered;
* no response carries a translation whose invalidation has been acknowledged, or a table row
  older than a completed table write;
* ``invalidate_done`` pulses come in the order of the invalidations on ``dn``;
* no deadlock, and (liveness runs) from every state all walks, invalidations and table writes
  can complete, and fills to port 0 can drain even when port 1 never takes a response.

The model leaves out the pipeline timing, joins, walk faults, rights, BIST and the fault
path. A partition records a drain mark when it takes the message, so marks are recorded in
``dn`` order here. Lookups between P1 and the response port are kept as a set that drains by
the rule of the specification. A fill held on ``walk_fill`` across ``rst_n`` is not
modelled, see the decisions below.

Partition pipeline model
------------------------

``model/murphi/port_pipeline.m`` is one partition, one rule per rising edge of ``clk``, with
``rsp_ready``, ``miss_ready`` and the replacement victim chosen freely in every cycle. The top
side presents one ``dn`` message at a time and holds it until it is taken. The model holds
the registers of ``tbu_port`` that the ordering rules depend on:

* the ``dn`` register, whose message acts in the cycle after its transfer;
* the two-place request skid with a registered ``req_ready``, the slot arbiter and the credit
  counter, with a response's credit returned one cycle late and a miss's credit at once;
* P1 to P4 and the output buffer, each lookup with its epoch;
* the valid and ctx flops, tag and data rows of one set;
* the miss queue with owners, joined entries, stale walks, the install bit of an owner and
  the order in which the entries were allocated, and the walk request register, which takes
  the oldest owner that has not sent its walk (a walk counts as sent once it is loaded
  there);
* the queue of page invalidations waiting for their slot, and the register that offers its
  head to the arbiter only when no install was pending in the cycle before;
* the FIFO of drain marks with its recorded and drained bits, the open and oldest epochs.

The timing follows the RTL:

* The slot arbiter gives P1 to, in order: the write slot after a read slot, the read slot of
  the lowest miss-queue entry with its install bit set, a page invalidation, a replay, a new
  request. Installs are held back in the cycle in which a context or all-scope invalidation
  sits in the ``dn`` register and while a page invalidation is on offer or in P2 to P4.
  Replays and requests need a credit.
* A lookup reads the valid flops, the rows and the tables in its P1 cycle.
* A fill acts on the miss queue in its ``dn`` cycle. It hands its translation to the owner
  and to every joined entry and sets the owner's install bit. A miss at P4 in that cycle that
  matches the walk takes the fill too.
* A table write, or a context or all-scope invalidation, takes effect at the end of its
  ``dn`` cycle. The invalidation clears the valid flops, marks covered walks stale and takes
  away the translation of covered entries not yet in P1 for their replay.
* A page invalidation joins the queue at the end of its ``dn`` cycle, enters P1 when the
  arbiter grants it and reads the tags. It clears the matching way at the end of P3, and at
  P4 it marks covered walks stale and takes translations away.
* The drain mark is allocated when the message is taken and recorded when the operation
  takes effect, which closes the open epoch. A page invalidation is recorded at P4, so a
  table write or a context invalidation that follows it on ``dn`` is recorded first. The
  oldest epoch retires once no lookup in P2 to P4 or in the output buffer carries it, and a
  recorded mark is drained when its epoch retires. The head mark's pulse is registered, so
  it comes two cycles after the cycle in which its epoch retires.
* In the write slot the valid flops are updated as in ``tbu_port_valid_array``: a scope
  clear compares the context that a way held before the write, and an install that the
  clear covers is dropped without clearing the way (``CLEAR_BY_OLD_CONTEXT`` true). The
  corrected rule (``CLEAR_BY_OLD_CONTEXT`` false) sets the valid flop of the written way to 1
  exactly when the clear does not cover the install.

.. list-table:: Pipeline sizes
   :header-rows: 1

   * - Constant
     - Value
     - Note
   * - ``PAGES``, ``CONTEXTS``
     - 2, 2
     - symmetric (Murphi scalarsets)
   * - ``WAYS``
     - 2 (1 with two invalidations)
     - one set
   * - ``MISS_SLOTS``
     - 2
     -
   * - ``IDS``
     - 2
     - symmetric
   * - ``BUFFER_PLACES``, ``SKID_PLACES``
     - 2, 2
     - six and two places in the design
   * - ``INV_LIMIT``, ``SPARE_PLACES``
     - 1 (2), 1
     - ``MARK_DEPTH`` is ``INV_LIMIT`` + 1 + ``SPARE_PLACES``
   * - ``REMAPS``, ``TABLE_WRITES``
     - 1, 1 (2, 0 with two invalidations)
     - events in one run

Properties:

* every response is for an outstanding ID, so no request is answered twice;
* no set holds two valid ways of one page and ctx;
* no response carries a translation after the ``invalidate_done`` of an invalidation that
  covered it, or a table row older than a completed ``update_done``;
* no ``invalidate_done`` or ``update_done`` pulses while a lookup that entered P1 before the
  mark was recorded is unanswered;
* a fill that reaches its write slot is installed unless an invalidation of that cycle
  covers it;
* a joined miss takes only the fill of its own page and ctx;
* whenever owners wait to send their walks, one of them is older than all the others, so
  the walk request register always has a walk to load;
* ``dn_ready`` never falls, and the page invalidation queue, skid, output buffer and miss
  queue never overflow;
* no deadlock, and (``pp_liveness``) from every state every request can be answered and
  every mark can pulse.

Covers check that the runs reach: a hit on an entry that an invalidation not yet recorded
covers, a translation taken away before its replay, the fill of a stale walk, a miss that
takes the fill of its cycle, a miss that joins a walk, a younger owner that waits for an
older owner's walk, a fill that overwrites its own page, a fill that replaces a victim, a
mark recorded ahead of an older mark, an install held back by a page invalidation, a page
invalidation held back by an install, a scope clear in a write slot, and an
``invalidate_done`` while later lookups are still in flight.

The model leaves out rights, faults, walk faults, the context table, BIST, reset, the fault
path, other sets and the PLRU state (the victim is free). ``req_ready`` uses the exact form,
which keeps one free miss-queue entry for each lookup in the skid and in P1 to P4. The
constant reserve of the RTL never allows more requests than that. A replaying entry is freed
in the cycle its replay is granted rather than one cycle later. The first configuration has
one invalidation and one table write in a run. The second has two invalidations outstanding
and no table write, and only one way, to stay within the time limit.

Results
-------

Run of ``model/murphi/run_models.sh`` on 2 threads, Rumur v2025.02.02, on the partition RTL
with the corrected valid-flop rule, the oldest-first walk pick and page invalidations queued
behind waiting installs (about 11 minutes in all, beside a layout run). The script ended with
"every variant gave the expected result". State counts of failing runs change from run to
run, because two threads search.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constants
     - Result
     - States
     - Time
   * - ``wc_safety``
     - ``INV_LIMIT`` 2
     - pass
     - 16,744,396
     - 139 s
   * - ``wc_liveness``
     - ``INV_LIMIT`` 1, liveness
     - pass
     - 3,041,646
     - 65 s
   * - ``wc_port1_stuck``
     - as ``wc_liveness``, ``CREDITS`` 2, port 1 never takes a response
     - pass
     - 6,099,954
     - 67 s
   * - ``wc_naive_no_spare``
     - ``INV_LIMIT`` 2, ``SPARE_PLACES`` 0
     - fails as expected: ``dn_ready`` falls
     - 13,064
     - 0 s
   * - ``wc_port1_stuck_naive_no_spare``
     - as ``wc_port1_stuck``, ``SPARE_PLACES`` 0
     - fails as expected: deadlock
     - 1,889,790
     - 12 s
   * - ``wc_naive_no_stale``
     - walks are never marked stale
     - fails as expected: acknowledgment with a freed translation in flight
     - 84,616
     - 0 s
   * - ``pp_safety``
     - pipeline as built
     - pass
     - 3,276,934
     - 34 s
   * - ``pp_liveness``
     - as built, liveness
     - pass
     - 3,276,934
     - 177 s
   * - ``pp_two_invalidations``
     - ``INV_LIMIT`` 2, ``REMAPS`` 2, ``TABLE_WRITES`` 0, ``WAYS`` 1
     - pass
     - 5,253,413
     - 48 s
   * - ``pp_naive_clear_by_old_context``
     - a clear in a write slot compares the way's old context
     - fails as expected: answer after ``invalidate_done``
     - 643,546
     - 5 s
   * - ``pp_naive_take_away``
     - an invalidation leaves returned translations in place
     - fails as expected: answer after ``invalidate_done``
     - 14,913
     - 0 s
   * - ``pp_naive_epochs``
     - marks count every leaving lookup
     - fails as expected: done pulse with an older lookup unanswered
     - 11,689
     - 0 s
   * - ``pp_naive_own_epoch``
     - a mark drains when its own epoch is empty
     - fails as expected: done pulse with an older lookup unanswered
     - 249,775
     - 2 s
   * - ``pp_naive_forward``
     - no fill forwarding into the P4 join compare
     - fails as expected: joined miss takes another page's fill
     - 547,244
     - 4 s
   * - ``pp_naive_hold_installs``
     - installs are never held back for an invalidation
     - fails as expected: answer after ``invalidate_done``
     - 340,528
     - 3 s

Before the valid-flop rule was corrected, ``pp_safety`` failed with a lost install (449,911
states) and, without the install property, with an answer after ``invalidate_done`` (775,495
states). That rule is kept as ``pp_naive_clear_by_old_context``, which must fail.

Counterexamples
---------------

Context clear in a fill's write slot (``pp_naive_clear_by_old_context``)
  This was a fault of the RTL, since corrected. Every way of the set is valid, the victim way holds a
  page of context 0, and another way holds a page of context 1. A walk for page X of context
  1 was accepted before software remapped X. Its fill is transferred on ``dn`` at edge T
  (cycle T follows edge T), and the owner sets its install bit. The read slot enters P1 in
  cycle T+1 and picks the victim. Software remaps X and sends a context invalidation of
  context 1, which is transferred at edge T+2, so the clear falls in cycle T+2 with the
  write slot. In ``tbu_port_valid_array`` the install is dropped because the clear covers
  context 1, but the victim way is not cleared because its ctx flop still holds context 0.
  The way keeps its valid flop while its ctx flop and both RAM rows are written with X and
  the old translation. The owner loses its translation and walks again, and with nothing
  older in flight ``invalidate_done`` pulses. A request for X in context 1 that enters P1
  after the clear hits the way and is answered with the old translation after
  ``invalidate_done``. When the victim holds a page of context 1 and the fill is for context
  0, the opposite happens. The clear covers the victim's old context and clears the way, so
  the fill, which no invalidation covers, is never installed and a later lookup walks again
  (``pp_safety``). The corrected rule passes both. Bench case: partition bench, fill all
  four ways of one set with pages of a context B, let a request of page X in context A miss,
  return its fill, and send a context invalidation of A two cycles after the fill's
  transfer, with no other install waiting. Then wait for ``invalidate_done`` and check that
  a lookup of X in A walks again. Repeat with the victim in A and the fill in B, and check
  that a lookup of the fill's page hits. The case needs both the full set and the exact gap
  of two cycles.

Mark FIFO without a spare place (``wc_naive_no_spare``)
  The walker sends its limit of two invalidations and the update sequencer its one table
  write. Partition 0 takes all three before any of its marks completes, so the three marks
  fill its three places and ``dn_ready`` falls although every unit keeps its limit. A
  response held by ``rsp_ready`` keeps the marks, as the next counterexample shows. At full
  size the same happens with four invalidations and one table write against five places.
  Bench case: top bench, hold ``p0_rsp_ready`` low with one response waiting, send four
  invalidations and one ``TABLE`` write, and check that ``dn_ready`` of partition 0 stays 1
  and fills for other ports keep flowing.

One port's rsp_ready stops every port (``wc_port1_stuck_naive_no_spare``)
  Port 1 never takes a response. A fill installs port 1's page and a lookup of port 1 hits
  it and waits for ``rsp_ready``. An invalidation and a table write reach partition 1, which
  fills its FIFO of marks, so its ``dn_ready`` falls. Port 1 has two walks outstanding, the
  first fill fills its column queue and the walker presents the second on ``walk_fill``. That
  fill can never be taken and the fill for port 0's walk waits behind it, so port 0 stops as
  well. With the spare place the model passes, including the liveness of fills to port 0.
  Bench case: as above, with port 1 held, walks outstanding on port 1 and misses on port 0,
  checking that port 0 is answered.

Walk not marked stale (``wc_naive_no_stale``)
  Port 0 misses and the walker reads the old page table entry. The page is remapped and
  invalidated, and both partitions pulse ``invalidate_done`` at once because nothing is in
  flight. The fill with the old translation arrives, installs, and its replay is in flight
  when the acknowledgment goes out. The stale marking drops that fill. Bench case: page
  invalidation during an outstanding walk, then a new miss to the page.

Waiting request keeps its translation (``pp_naive_take_away``)
  Request A misses, walks and takes its fill, and its read slot follows. A context
  invalidation of A's context is transferred so that it takes effect in the write slot,
  which drops the install. A's replay enters P1 in the next cycle, after the mark was
  recorded, and with nothing older in flight ``invalidate_done`` pulses. A is then answered
  with the old translation. With the take-away rule A walks again. Bench case: context
  invalidation right behind a fill to a waiting request, checking the answer and its order
  against ``invalidate_done``.

Later miss satisfies an earlier mark (``pp_naive_epochs``)
  A replay is in P1 when a table write takes effect, so the mark counts one lookup. A request
  that entered P1 later misses and leaves P4 into the miss queue, while the replay waits in
  the output buffer with ``rsp_ready`` low. The count reaches zero and ``update_done`` pulses
  while the replay, which read the old row, is unanswered. With epochs the mark waits for
  the replay only. Bench case: partition bench, hold ``rsp_ready`` low with one hit
  buffered, issue a table write and then a miss, and check that ``update_done`` waits for the
  buffered response.

Mark of its own epoch only (``pp_naive_own_epoch``)
  A page invalidation is taken from ``dn`` and enters P1. While it is in P3, a table write
  takes effect from the ``dn`` register and a replay enters P1, so the replay carries the
  epoch that the table write closes. The page invalidation reaches P4 in the next cycle and
  closes the following epoch, which no lookup carries. Under this rule the page mark drains
  at once and ``invalidate_done`` pulses while the replay, which entered P1 before the page
  invalidation took effect, is unanswered. The RTL retires epochs oldest first, so the page
  mark waits for the table write's epoch. Bench case: partition bench, hold ``rsp_ready``
  low with one hit buffered, send a page invalidation and a table write back to back, and
  check that neither done pulse comes before the buffered response.

Miss joins a walk in its fill's cycle (``pp_naive_forward``)
  Request A walks. Request B to the same page and ctx reaches P4 in the cycle in which A's
  fill is in the ``dn`` register. Without forwarding B joins A's entry, which has just taken
  the fill, and is left joined to slot 0. Slot 0 is reused by a walk to another ctx, and its
  fill is handed to B. Bench case: a miss to the filling page exactly in the fill's cycle.

Installs not held back (``pp_naive_hold_installs``)
  A fill's read slot enters P1 in the cycle in which a context invalidation of its context
  sits in the ``dn`` register. The clear falls between the read and the write slot, and the
  write slot then sets the way with the old translation after the clear. A later request
  hits it after ``invalidate_done``. The RTL holds installs back in that cycle, and while a
  page invalidation is on offer or in P2 to P4. Bench case: the context invalidation right
  behind a fill, one cycle earlier than in the first counterexample.

Apart from the context clear in a fill's write slot, no counterexample was found in the
specified versions.

Decisions
---------

The models had to fix the following points where the specifications are silent. Each is
consistent with the interface specification and is proposed for it.

#. The FIFO of drain marks needs one place more than the operations it serves: six at full
   size (four invalidations, one table write, one spare), so that it is never full in a
   system that keeps the limits. Without the spare place ``dn_ready`` falls and, because
   ``walk_fill`` is shared, one port's ``rsp_ready`` can stop fills to every port.
#. The column node keeps a ``dn`` queue per partition, and the distribution unit and the
   update sequencer write an invalidation or table write into all of them in one cycle.
#. In the write slot of a fill, the valid flop of the written way must follow the install
   alone: it is set exactly when no clear of that cycle covers the installed page and
   context. The way's former context does not matter, because its old entry is overwritten.
   The RTL follows this rule since the first counterexample was found.
#. A page invalidation marks covered walks stale and takes translations away at P4. A fill
   that arrives before its P4 is handled as if it came first. A waiting request whose
   replay enters P1 before the end of that P4 is answered with it, and the owner's install
   and the other requests lose it and walk again. "A fill that arrives after the
   invalidation installs normally" holds for fills that arrive after the invalidation has
   taken effect.
#. A page invalidation's mark also waits for the lookup that enters P1 in its P4 cycle,
   which reads the cleared flops. This costs at most one cycle of drain.
#. A walk can be marked stale once it is loaded into the walk request register, before the
   column node takes it. Its fill then returns and the owner walks again.
#. When the fill of a stale walk returns, the owner walks again with the same slot and its
   joined entries stay joined. An entry whose translation is taken away becomes the owner
   of a new walk.
#. A miss joins a walk that is not stale at the start of its P4 cycle. A scope clear in that
   same cycle marks the walk stale afterwards, so the joined miss walks again once the stale
   fill has returned.
#. ``req_ready`` may rise while the free miss-queue entries outnumber the requests in the
   skid and the lookups in P1 to P4. The constant form of the interface specification (five
   entries held back) is stricter and equally safe.
#. The models leave the replacement victim free and check every choice, so any policy that
   takes an invalid way first is safe. The design follows the interface specification (Hit
   against fill on one set).
#. After ``rst_n`` software treats every unacknowledged invalidation as complete, because
   the TLB is empty and no earlier request is answered. A table write in progress at the
   reset may have reached some replicas only, so the tables must be written again, as the
   context table already must.
#. ``walk_fill_ready`` is 1 in the first cycle after reset. A fill that the walker still
   presents is then taken before any walk can be outstanding and is dropped, which is why the
   models leave that fill out.
#. The walker reads the page table when it accepts a walk, the earliest and least
   favourable point.

Protocol models
===============

Two Murphi models check the ordering rules of khamsin-tbu before the RTL of the miss queue,
the fill path, the invalidation path and the update sequencer is relied on. The first model
follows messages between the walker, the top units and two partitions. The second follows
one partition's pipeline clock by clock. Both are sized at the smallest configuration in
which requests meet on one page, one set or one resource.

You run them with::

   model/murphi/run_models.sh            # every variant
   model/murphi/run_models.sh pp_safety  # one variant

The script needs the ``rumur`` package. For each variant it sets the model's constants,
translates the model with ``rumur --threads 2``, compiles the verifier with
``cc -O2 -mcx16`` and runs it for at most 300 s and 8 GB. Files and logs go to
``build/murphi/``. The script prints each result and exits with status 1 when a variant does
not give its expected result. A verifier that cannot be built, runs out of time or memory,
or leaves a cover unreached counts as a failure. Variants named ``naive`` or ``as_written``
are expected to fail with a named property, and pass only when that counterexample is found.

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
   * - ``MARK_DEPTH``
     - ``INV_LIMIT`` + 2 (+ 1 as written)
     - drain marks per partition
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

* ``dn_ready`` of a partition never falls outside reset (the claim of the interface
  specification for a system that keeps its limits);
* every acknowledgment arrives in order, once, for an invalidation the walker sent, after
  every partition has pulsed ``invalidate_done`` for it, and while no lookup holding a freed
  translation is unanswered;
* no response carries a translation whose invalidation has been acknowledged, or a table row
  older than a completed table write;
* ``invalidate_done`` pulses come in the order of the invalidations on ``dn``;
* no deadlock, and (liveness runs) from every state all walks, invalidations and table writes
  can complete, and fills to port 0 can drain even when port 1 never takes a response.

The model leaves out the pipeline timing (the second model has it), joins, walk faults,
rights, BIST and the fault path. Lookups between P1 and the response port are kept as a set
that drains by the exact rule of the specification. A fill held on ``walk_fill`` across
``rst_n`` is not modelled, see the decisions below.

Partition pipeline model
------------------------

``model/murphi/port_pipeline.m`` is one partition, one rule per rising edge of ``clk``, with
``rsp_ready``, ``miss_ready`` and the replacement victim chosen freely in every cycle. It
holds the two-place request skid with a registered ``req_ready``, the slot arbiter, P1 to P4,
the output buffer with credits and a registered credit return, the valid and ctx flops, the
tag and data rows of the set, the miss queue with joins and stale walks, a queue of fills
waiting for their read and write slots, the walk request register and the FIFO of drain marks
with epochs. The top side presents one ``dn`` message at a time and holds it until taken.

The slot arbiter gives P1 to, in order: the write slot after a read slot, the read slot of the
oldest waiting fill, the slot of the oldest invalidation, a replay, a new request. Replays and
requests need a credit. A lookup reads the valid flops and the rows in its P1 cycle and sees
every update of that cycle's edge only in later cycles. A page invalidation reads the tags
in P1 and clears at the end of P2. A context or all invalidation clears at the end of its P1
slot. A table write takes effect once every earlier mark has taken effect.

.. list-table:: Pipeline sizes
   :header-rows: 1

   * - Constant
     - Value
     - Note
   * - ``PAGES``, ``CONTEXTS``
     - 2, 2
     - symmetric (Murphi scalarsets)
   * - ``WAYS``
     - 2
     - one set
   * - ``MISS_SLOTS``
     - 2
     -
   * - ``IDS``
     - 2
     - symmetric
   * - ``BUFFER_PLACES``, ``SKID_PLACES``
     - 2, 2
     - six places in the design
   * - ``INV_LIMIT``, ``MARK_DEPTH``
     - 1, 2
     - one invalidation and one table write outstanding
   * - ``REMAPS``, ``TABLE_WRITES``
     - 1, 1 (0 in the liveness run)
     -

Properties:

* every response is for an outstanding ID, so no request is answered twice, and (liveness
  run) every request can be answered;
* no set holds two valid ways of one page and ctx;
* no response carries a translation after the ``invalidate_done`` of an invalidation that
  covered it, or a table row older than a completed ``update_done``;
* no ``invalidate_done`` or ``update_done`` pulses while a lookup that entered P1 before the
  operation took effect is unanswered;
* a joined miss takes only the fill of its own page and ctx;
* no deadlock, no overflow of the skid, output buffer, miss queue, fill queue or mark FIFO.

Covers check that the runs reach: a hit on an entry that a pending invalidation covers, a
translation taken away before its replay, the fill of a stale walk, a miss that takes the fill
of its own cycle, a miss that joins a walk, a fill that overwrites its own page, a fill that
replaces a victim, and an ``invalidate_done`` while later lookups are still in flight.

The model leaves out rights, faults, walk faults, the context table, BIST, reset and the
fault path. It does not model the timing in which a context or all invalidation and a table
write take effect in the cycle after their ``dn`` transfer and a page invalidation at P4, so
that operations may take effect out of ``dn`` order. In that timing a drain mark must wait for
the lookups of its own epoch and of every earlier epoch, because the mark at the head may have
taken effect after a later one. The liveness property is checked without table writes, because the liveness pass
of the checker takes over five minutes with them. The safety properties are checked with them.

Results
-------

Run of ``model/murphi/run_models.sh`` on 2 threads, Rumur v2025.02.02 (total 8 min 48 s).
State counts of failing runs change slightly from run to run, because two threads search.

.. list-table::
   :header-rows: 1

   * - Variant
     - Constants
     - Result
     - States
     - Time
   * - ``wc_safety``
     - ``INV_LIMIT`` 2, ``MARK_DEPTH`` 4
     - pass
     - 16,744,396
     - 140 s
   * - ``wc_liveness``
     - ``INV_LIMIT`` 1, ``MARK_DEPTH`` 3, liveness
     - pass
     - 3,041,646
     - 69 s
   * - ``wc_port1_stuck``
     - as ``wc_liveness``, ``CREDITS`` 2, port 1 never takes a response
     - pass
     - 6,099,954
     - 72 s
   * - ``wc_marks_as_written``
     - ``INV_LIMIT`` 2, ``MARK_DEPTH`` 3
     - fails: ``dn_ready`` falls
     - 45,183
     - 0 s
   * - ``wc_port1_stuck_marks_as_written``
     - as ``wc_port1_stuck``, ``MARK_DEPTH`` 2
     - fails: deadlock
     - 1,663,108
     - 13 s
   * - ``wc_naive_no_stale``
     - walks are never marked stale
     - fails: acknowledgment with a freed translation in flight
     - 184,636
     - 1 s
   * - ``pp_safety``
     - specified pipeline
     - pass
     - 1,682,244
     - 63 s
   * - ``pp_liveness``
     - ``TABLE_WRITES`` 0, liveness
     - pass
     - 414,338
     - 54 s
   * - ``pp_naive_take_away``
     - an invalidation leaves returned translations in place
     - fails: answer after ``invalidate_done``
     - 159,864
     - 5 s
   * - ``pp_naive_epochs``
     - marks count every leaving lookup
     - fails: done pulse with an older lookup unanswered
     - 6,535
     - 0 s
   * - ``pp_naive_forward``
     - no fill forwarding into the P4 join compare
     - fails: joined miss takes another page's fill
     - 47,142
     - 1 s
   * - ``pp_naive_inv_before_install``
     - an invalidation slot goes ahead of a waiting fill's read slot
     - fails: answer after ``invalidate_done``
     - 741,395
     - 24 s

Counterexamples
---------------

Mark FIFO one place short (``wc_marks_as_written``)
  The walker sends its limit of two invalidations and the update sequencer its one table
  write. Partition 0 takes all three before any of its marks completes, so the three marks
  fill its three places and ``dn_ready`` falls although every unit keeps its limit. The
  printed trace has nothing in flight, and in the RTL such marks complete within a cycle or
  two. A response held by ``rsp_ready`` keeps them all, as the next counterexample shows. At
  full size the same happens with four invalidations and one table write against five
  places. Bench case: top bench, hold ``p0_rsp_ready`` low with one
  response waiting, send four invalidations and one ``TABLE`` write, and check that
  ``dn_ready`` of partition 0 stays 1 and fills for other ports keep flowing.

One port's rsp_ready stops every port (``wc_port1_stuck_marks_as_written``)
  Port 1 never takes a response. A fill installs port 1's page and a lookup of port 1 hits
  it and waits for ``rsp_ready``. An invalidation and a table write reach partition 1, which
  fills its FIFO of marks, so its ``dn_ready`` falls. Port 1 has two walks outstanding, the
  first fill fills its column queue and the walker presents the second on ``walk_fill``. That
  fill can never be taken and the fill for port 0's walk waits behind it, so port 0 stops as
  well. This is the case the plan rules out ("a blocked ``rsp_ready`` never holds
  ``dn_ready`` low"). With one more mark place the model passes, including the liveness of
  fills to port 0. Bench case: as above, with port 1 held, walks outstanding on port 1 and
  misses on port 0, checking that port 0 is answered.

Walk not marked stale (``wc_naive_no_stale``)
  Port 0 misses and the walker reads the old page table entry. The page is remapped and
  invalidated, and both partitions pulse ``invalidate_done`` at once because nothing is in
  flight. The fill with the old translation arrives, installs, and its replay is in flight
  when the acknowledgment goes out. The specified stale marking drops that fill. Bench case:
  page invalidation during an outstanding walk, then a new miss to the page.

Waiting request keeps its translation (``pp_naive_take_away``)
  Request A misses, walks and takes its fill. The fill's read and write slots come first,
  and in the write slot's cycle the page is remapped and a context invalidation is taken.
  Its slot clears the installed way while nothing is in flight, so ``invalidate_done``
  pulses at once. A's replay enters P1 in the next cycle, after the operation took effect,
  and answers with the old translation after the pulse. With the take-away rule A walks
  again and answers with the new translation. Bench case: context invalidation in the cycle
  after a fill to a waiting request, checking the answer and its order against
  ``invalidate_done``.

Later miss satisfies an earlier mark (``pp_naive_epochs``)
  Request A's replay is in P1 when a table write takes effect, so the mark counts one
  lookup. Request B enters P1 one cycle later and misses. A reaches the output buffer and
  waits there with ``rsp_ready`` low. B leaves P4 into the miss queue, the count reaches zero
  and ``update_done`` pulses while A, which read the old row, is unanswered. The same
  sequence with an invalidation gives an early ``invalidate_done``. With epochs the mark
  waits for A only. Bench case: partition bench, hold ``rsp_ready`` low with one hit
  buffered, issue a table write and then a miss, and check that ``update_done`` waits for the
  buffered response.

Miss joins a walk in its fill's cycle (``pp_naive_forward``)
  Request A walks. Request B to the same page and ctx reaches P4 in the cycle in which A's
  fill is taken. Without forwarding B joins A's entry, which has just been filled, and is left
  joined to slot 0. Slot 0 is reused by a walk to another ctx, and its fill answers B with
  that translation. Bench case: a miss to the filling page exactly in the fill's cycle.

Invalidation ahead of a waiting fill (``pp_naive_inv_before_install``)
  Two fills arrive back to back, so the second waits in the fill queue while the first uses
  its read and write slots. The page of the second fill is remapped and invalidated. The
  request waiting on that fill loses its translation as specified, but the arbiter gives the
  invalidation's slot before the waiting fill's read slot. The invalidation clears nothing,
  ``invalidate_done`` pulses, and the fill's write slot then installs the old translation. A
  later request hits it. The specified order (every fill slot before an invalidation slot)
  passes. Bench case: two fills back to back followed by a page invalidation of the second
  page, then a lookup of that page.

No counterexample was found in the specified versions apart from the mark FIFO depth.

Decisions
---------

The models had to fix the following points where the specifications are silent. Each is
consistent with the interface specification and is proposed for it.

#. The FIFO of drain marks needs one place more than the limits it serves: six at full size
   (four invalidations, one table write, one spare), so that it is never full in a system
   that keeps the limits. With five places ``dn_ready`` falls and, because ``walk_fill`` is
   shared, one port's ``rsp_ready`` can stop fills to every port.
#. The column node keeps a ``dn`` queue per partition, and the distribution unit and the
   update sequencer write an invalidation or table write into all of them in one cycle.
#. A fill taken from ``dn`` writes its translation into the waiting miss-queue entries in
   that cycle. Its TLB install waits in a queue, so that ``dn_ready`` never depends on the
   slot arbiter. Fills may arrive one per cycle while each install takes two slots. The model
   gives the queue one place per miss-queue entry, so no install is dropped.
#. Every fill slot, including the read slot of a fill still waiting in that queue, goes
   before the slot of an invalidation, so an install that waits when a covering
   invalidation arrives is cleared by it. "Behind any pending write slot" is not enough.
#. An invalidation acts on the miss queue (stale marking and take-away) in the cycle in
   which it is taken from ``dn``, and on the valid flops at its slot. Its drain mark is
   recorded at the clear: the end of P2 for a page invalidation, the end of its P1 slot for a
   context or all invalidation. The lookup in P1 in the clear cycle of a page invalidation
   still sees the entry and belongs to the mark.
#. Lookups and replays take the current epoch when they enter P1. The epoch advances at the
   edge at which an operation takes effect, and a mark waits for the lookups of its epoch.
#. A table write takes effect in the cycle after every earlier drain mark has taken effect,
   so that marks take effect in ``dn`` order.
#. When the fill of a stale walk returns, the owner walks again with the same slot and its
   joined entries stay joined. An entry whose translation is taken away becomes the owner
   of a new walk.
#. A miss joins only a walk that is not stale in its P4 cycle, an invalidation of that same
   cycle included.
#. ``req_ready`` rises only while the free miss-queue entries outnumber the requests in the
   skid and the lookups in P1 to P4. The constant form of the interface specification (six
   entries held back) is stricter and equally safe.
#. The replacement victim is free. The models check every choice, so any policy that takes
   an invalid way first is safe.
#. Clear wins over set in the valid flops, but the slot arbiter never lets a clear and a set
   of the same flop fall into one cycle, so the rule never acts in this pipeline.
#. After ``rst_n`` software treats every unacknowledged invalidation as complete, because
   the TLB is empty and no earlier request is answered. A table write in progress at the
   reset may have reached some replicas only, so the tables must be written again, as the
   context table already must.
#. ``walk_fill_ready`` is 1 in the first cycle after reset. A fill that the walker still
   presents is then taken before any walk can be outstanding and is dropped, which is why the
   models leave that fill out.
#. The walker reads the page table when it accepts a walk, the earliest and least
   favourable point.

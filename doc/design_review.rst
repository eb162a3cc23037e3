Design review
=============

The implementation plan was reviewed against the customer's requirements before any design
work, and a second time later. Each review worked concrete cases through the plan, recomputed
its budgets, and reported only faults that it could show with a failing case. No flow or
simulation was run for either review. The plan and the interface specification were then
fixed as the tables below say. The last column names the testbench run, model or flow run
that covers each finding. A run is named as the testbench prints it, for example
``tbu_port_tb +test=virus``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With two output-buffer places and a credit loop of five to six cycles, a port carries
       two lookups in five cycles, so eight ports reach 3.4 G lookups/s against 8.48.
     - serious
     - Six places and a registered credit return.
     - ``tbu_port_tb +test=virus`` and ``khamsin_tbu_tb +test=virus`` with the throughput
       goals; the virus runs also assert one response per cycle in steady state.
   * - 2
     - A walk covered by an invalidation still takes joiners. Miss A walks page X, X is
       remapped and invalidated, the acknowledgment goes out, and miss B to X joins the old
       walk, so both get the freed frame.
     - serious
     - A covered walk is stale. It takes no joiners, installs nothing and answers nobody,
       and its waiters walk again after its fill returns. The acknowledgment never waits for
       a walk.
     - Walker-channel Murphi model with both orders of fill and invalidation; the page
       invalidation case of ``tbu_port_tb +test=invalidate``.
   * - 3
     - One drain pulse serves both the update sequencer and the invalidation distribution,
       so a table-write pulse is taken as an invalidation's while a hit on the invalidated
       entry is still in P2, and that hit answers after the acknowledgment.
     - serious
     - ``update_done`` and ``invalidate_done``, one pulse per message in ``dn`` order, from
       a FIFO of drain marks. ``dn_ready`` falls only when that FIFO is full.
     - ``tbu_port_tb +test=table_write`` (overlapping table write and invalidation with
       ``rsp_ready`` low); walker-channel Murphi model.
   * - 4
     - A miss that joins a walk in the cycle of its fill is orphaned, or is later answered
       with another page once the slot is reused.
     - serious
     - The fill is forwarded into the join compare at P4.
     - Pipeline Murphi model; the fill-cycle miss of ``tbu_port_tb +test=miss_fill``.
   * - 5
     - A context invalidation lands between a fill's read and write slots, so the write sets
       valid for the old context and the next owner of the context hits the old
       translation.
     - serious
     - Context and all-scope invalidations take a slot behind any pending write slot, and a
       clear wins over a set in one cycle.
     - Pipeline Murphi model; the context invalidation right behind a fill in
       ``tbu_port_tb +test=invalidate``.
   * - 6
     - A reset of ``rst_n`` alone strands the walker's fills. A fill held across the reset
       matches a new miss by port and slot alone and answers it with the old page, and an
       invalidation taken before the reset is never acknowledged.
     - serious
     - Fills echo va[47:12] and ``ctx``, a fill that matches no waiting entry is dropped,
       and the walker's channel state resets with ``rst_n``.
     - ``tbu_port_tb +test=reset`` and ``khamsin_tbu_tb +test=reset_clk``, each with a fill
       held across the reset and an access in the first cycle after it.
   * - 7
     - Walks and fault records share one output. With ``walk_req_ready`` low a fault storm
       either drops records that the overflow count never sees or stalls hits behind the
       walker.
     - serious
     - A separate ``fault`` output and column queue, and every dropped record counts into
       the log's overflow count.
     - ``khamsin_tbu_tb +test=fault_storm`` on all eight ports with ``walk_req_ready`` low
       and a full log; ``tbu_port_tb +test=fault_storm``.
   * - 8
     - Only the column nodes are balanced to the partitions' clock latency. The hub at the
       root pulls the mean arrival about 130 ps early, so DMA inputs miss hold by about
       100 ps at SS and the hub's walker registers fail the clock check.
     - serious
     - Every top register on ``clk`` is balanced to the partitions' register latency.
     - Flat timing at SS and FF and the top's clock and slack checks, which need the routed
       top.
   * - 9
     - Power straps only under the bump rows and columns leave a rail 100 um from its own
       bumps, so a mesh model gives 2.75% at an SRAM corner against the top's 2.0% share.
     - serious
     - Both rails strapped on M8 and M9 at about 10 um over the whole block.
     - The top's IR check with the bumps as sources and the flat IR script per partition,
       which need the routed top.
   * - 10
     - A 500 x 250 um outline lets a partition grow only to 116 x 119 um, 7% above the cell
       estimate, before MISS_DEPTH or timing-driven growth.
     - minor
     - The outline is chosen after the first synthesis on the 50 um grid, 500 x 250 or
       550 x 275 um. The cell ceiling stays at twice the estimate, because synthesis
       settings alone move the count by half and MISS_DEPTH sets the size.
     - First synthesis and placement of both levels, recorded in the run records.
   * - 11
     - Forty-second benches, mutants at two levels and the partition flow would take about
       twice the 20 minutes of a CI run.
     - minor
     - Benches near 15 s, with function checks, partition flow and top synthesis side by
       side in CI.
     - CI time, recorded in the run records.

Lesser points of the first review, each fixed in the plan: four chains of at most 1,300 flops
would not hold MISS_DEPTH 24, so the chains are balanced instead; the top's M7 landings differ
per copy, so the partition's IR analysis takes the sparsest; the walker pins need M5 as well as
M7 between p3 and p4; BIST started during traffic would answer waiting misses from BIST data,
so BIST waits for the partition to be idle; a handshake flop reset on one side alone could
give the other a false edge; the ring had no ready and accepted transfers in reset; a lookup
that misses must leave the drain count when it enters the miss queue. At MISS_DEPTH 8 about six
entries are held back for lookups in flight, so hits stop once a third walk is outstanding.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Port 0 holds ``rsp_ready`` low with six hits in its output buffer. The fill for
       missed request M arrives and M waits for a credit with the translation stored. An
       invalidation of M's page then clears the TLB entry, but M's walk is no longer
       outstanding, so nothing marks it, and ``invalidate_done`` pulses after the six hits
       leave. M is later answered with the old address.
     - serious
     - An invalidation takes away the stored translation of every covered miss-queue entry
       that has not entered P1 for its replay, including one taking a fill in that cycle,
       and those requests walk again.
     - Directed case in ``tbu_port_tb +test=review``; pipeline Murphi model, which fails
       without the fix.
   * - 2
     - Hit A has read the old S1 row and waits in the output buffer. A table write revokes
       the right and records a mark of one lookup. Request B then misses and enters the
       miss queue from P4, ahead of A, and satisfies the mark, so the update completes
       while A is still to be answered with the revoked right.
     - serious
     - Lookups carry an epoch that advances at every mark, and a departure counts only
       against marks it entered before.
     - Directed case in ``tbu_port_tb +test=review``; pipeline Murphi model, which fails
       without the fix.
   * - 3
     - Port 0 holds ``rsp_ready`` low and the walker sends invalidations without limit. Port
       0's mark FIFO fills, ``dn_ready`` falls, and broadcasts back up until
       ``walk_fill_ready`` falls, so a fill for port 1 waits behind them.
     - serious
     - The walker keeps at most four invalidations unacknowledged, and every mark FIFO holds
       five marks, the four invalidations plus the one table write of the update sequencer.
     - Walker-channel Murphi model with one port's ``rsp_ready`` held low; the invalidation
       run of ``khamsin_tbu_tb``.
   * - 4
     - A ring write A is taken by the ``clk`` side while port 0 holds ``rsp_ready`` low.
       ``ring_rst_n`` alone is pulsed, and write B is then sent. A finishes and its result
       crosses to the ring, where the node takes it for B's before B has reached any
       replica.
     - serious
     - After a ring reset the node answers ``busy`` to ``clk`` commands until the ``clk``
       side reports that it is idle, so the result of A is discarded there.
     - ``khamsin_tbu_tb +test=reset_ring``.

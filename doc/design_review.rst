Design review
=============

The implementation plan was reviewed against the customer's requirements before any design
work, and a second time later. Each review worked concrete cases through the plan, recomputed
its budgets, and reported only faults that it could show with a failing case. No flow or
simulation was run for either review. The plan and the interface specification were then
fixed as the tables below say. The protocol models later found two more faults, which the
third table lists.

The last column names the testbench run, model variant or flow run that covers each finding.
A testbench run is named as ``tbu_port_tb +test=NAME`` for the partition bench and
``khamsin_tbu_tb +test=NAME`` for the top bench. A model variant is named as the model script
runs it (the document Protocol models, Results). A ``naive`` variant leaves the fix out and
must fail with the named property.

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
     - ``tbu_port_tb +test=virus`` and ``khamsin_tbu_tb +test=virus``, which print the
       throughput and fail on any cycle without a response in the steady window.
   * - 2
     - A walk covered by an invalidation still takes joiners. Miss A walks page X, X is
       remapped and invalidated, the acknowledgment goes out, and miss B to X joins the old
       walk, so both get the freed frame.
     - serious
     - A covered walk is stale. It takes no joiners, installs nothing and answers nobody,
       and its waiters walk again after its fill returns. The acknowledgment never waits for
       a walk.
     - ``tbu_port_tb +test=invalidate`` (stale walk, stale fill behind the invalidation);
       ``khamsin_tbu_tb +test=walks`` (page invalidation during an outstanding walk);
       ``wc_safety``, ``wc_naive_no_stale``.
   * - 3
     - One drain pulse serves both the update sequencer and the invalidation distribution,
       so a table-write pulse is taken as an invalidation's while a hit on the invalidated
       entry is still in P2, and that hit answers after the acknowledgment.
     - serious
     - ``update_done`` and ``invalidate_done``, one pulse per message in ``dn`` order, from
       a FIFO of drain marks. ``dn_ready`` falls only when that FIFO is full.
     - ``tbu_port_tb +test=drain`` (table write and page invalidation overlapping in both
       orders with ``rsp_ready`` low); ``khamsin_tbu_tb +test=drain`` (``TABLE`` write
       overlapping an invalidation while port 0 holds); ``wc_safety``.
   * - 4
     - A miss that joins a walk in the cycle of its fill is orphaned, or is later answered
       with another page once the slot is reused.
     - serious
     - The fill is forwarded into the join compare at P4.
     - ``tbu_port_tb +test=fill`` (a second miss at every distance from the fill);
       ``khamsin_tbu_tb +test=walks`` (misses meeting the fill at every offset);
       ``pp_safety``, ``pp_naive_forward``.
   * - 5
     - A context invalidation lands between a fill's read and write slots, so the write sets
       valid for the old context and the next owner of the context hits the old
       translation.
     - serious
     - Context and all-scope invalidations clear the valid flops directly, in the cycle after
       their ``dn`` transfer. No read slot is granted in that cycle, so a clear never falls
       between the read and write slots of one fill, and a waiting install that the clear
       covers is cancelled. In a write slot the written way's valid flop follows the install
       alone.
     - ``tbu_port_tb +test=invalidate`` (context and all-scope invalidations right behind a
       fill, then a new owner of the context); ``khamsin_tbu_tb +test=walks`` (context
       invalidation 0 to 3 cycles behind a fill); ``pp_safety``,
       ``pp_naive_hold_installs``, ``pp_naive_clear_by_old_context``.
   * - 6
     - A reset of ``rst_n`` alone strands the walker's fills. A fill held across the reset
       matches a new miss by port and slot alone and answers it with the old page, and an
       invalidation taken before the reset is never acknowledged.
     - serious
     - Fills echo va[47:12] and ``ctx``, a fill that matches no waiting entry is dropped,
       and the walker's channel state resets with ``rst_n``.
     - ``tbu_port_tb +test=reset`` and ``khamsin_tbu_tb +test=reset``, each with a fill held
       across the reset and an access in the first cycle after it.
   * - 7
     - Walks and fault records share one output. With ``walk_req_ready`` low a fault storm
       either drops records that the overflow count never sees or stalls hits behind the
       walker.
     - serious
     - A separate ``fault`` output and column queue, and every dropped record counts into
       the log's overflow count.
     - ``khamsin_tbu_tb +test=faults`` (storm on all eight ports with ``walk_req_ready`` low
       and a full log, exact overflow count); ``tbu_port_tb +test=fault_storm``.
   * - 8
     - Only the column nodes are balanced to the partitions' clock latency. The hub at the
       root pulls the mean arrival about 130 ps early, so DMA inputs miss hold by about
       100 ps at SS and the hub's walker registers fail the clock check.
     - serious
     - Every top register on ``clk`` is balanced to the partitions' register latency.
     - Run on the third-pass database (runs/khamsin_tbu_signoff.rst). The balance puts every
       group of top registers within 16 ps of the partitions' registers after repair (hub
       668.5 against 653.4 ps at SS). Flat timing reads -600.1 ps setup and -113.4 ps hold at
       SS, -78.5 ps hold at FF; the top's slack check reads -65.5 ps hold at FF, and its
       clocks check fails on port skew (the clk reset synchronizer 490 ps early). The fifth
       pass (runs/khamsin_tbu_fifth_pass.rst) balances to the partition's mean register
       latency (257.0 ps, where the view's insertion delay of 357.7 ps is its latest
       register's), which took the tree stage's setup from -71.7 to -0.7 ps; after
       extraction its sign-off run still failed port skew at 125.1 ps. The sixth pass
       (runs/khamsin_tbu_sixth_pass.rst) found that skew in the port-skew fix, which had
       delayed clock gates with port-driven enables, and its sign-off run passes port skew at
       every corner. Flat timing on it reads -66.2 ps setup and -34.0 ps hold at SS, -35.5 ps
       hold at FF, as the top's slack check does, so the finding stays open. The seventh
       pass (runs/khamsin_tbu_seventh_pass.rst) keeps that timing (flat timing again -66.2
       and -34.0 ps at SS, -35.5 ps at FF) and reads the hold miss's cause: column 0's
       message FIFOs are clocked 75 ps after column 0's registers at SS, through a 166 um
       tap net whose last stage reads 147.4 ps. The eighth pass
       (runs/khamsin_tbu_eighth_pass.rst) gives the trunk, H-tree and tap nets the tree's
       double-spacing rule: band 0 comes out 21 ps before column 0 at SS, and sign-off's
       slack check meets hold at every corner (+3.3 ps at TT, the least), and flat timing
       reads hold +4.7 ps at SS and +4.2 ps at FF; setup still misses by 30.7 ps at SS (the
       fault log's pop to column 0's fault-queue gate enable). The tenth pass
       (runs/khamsin_tbu_tenth_pass.rst), with the timing ECO in the chain, meets hold at
       every corner in sign-off and in flat timing (+4.6 ps at SS, +8.9 ps at FF); flat
       timing reads setup -30.9 ps at SS (-111.8 ps in all, four registers of u_port2's skid
       buffer among the misses), so the finding stays open. The eleventh pass
       (runs/khamsin_tbu_eleventh_pass.rst), with two ECO rounds on the extracted
       parasitics, meets setup and hold in sign-off at every corner (+33.2 ps setup and
       +8.7 ps hold at SS); flat timing meets hold in all four runs and setup in three, and
       reads -14.0 ps setup at SS on five registers of u_port2's request skid buffer alone
       (paths from ``p2_req_valid`` into the partition, which the partition's view does not
       show), so the finding stays open on those paths. The twelfth pass
       (runs/khamsin_tbu_twelfth_pass.rst) found that input net's coupling (36.3 of its
       41.7 fF from the DMA nets beside it) and gives such partition inputs an M7 column of
       their own with a spacing rule; flat timing passes all four runs (func at SS +6.3 ps
       setup, the partition's own worst path, and +12.0 ps hold), and sign-off's slack
       check passed with +31.4 ps setup and +10.3 ps hold. That run's verdict was not seen
       (its machine was shut down during DRC), so the finding stays open until a whole run
       ends on a rebuilt database. The repair round (record "Repair round") changed the
       RTL, and its top has reached only global route, so the finding stays open.
   * - 9
     - Power straps only under the bump rows and columns leave a rail 100 um from its own
       bumps, so a mesh model gives 2.75% at an SRAM corner against the top's 2.0% share.
     - serious
     - Both rails strapped on M8 and M9 at a pitch of 10 um over the whole block.
     - Run. With the bumps as sources, the top's ir check reads 1.80% on VDD and 1.77% on
       VSS at 393.6 mW, within the 2.0% share, after the M8 and M9 straps went to 2.0 um a
       pair every 6.25 um (1.6 um every 10 um read 2.69% and 3.59%). The flat IR script
       passes every partition and rail, 2.51% at most at 1.15 times the virus power. On the
       tenth pass (runs/khamsin_tbu_tenth_pass.rst) the top's ir check reads 1.85% on VDD
       and 2.016% on VSS, over the share at the north edge's DMA input port buffers, which
       the ninth pass upsized; flat IR passes at 2.509% at most. The eleventh pass
       (runs/khamsin_tbu_eleventh_pass.rst) found that hot spot on one followpin rail,
       halfway between two via stacks, and ties the top rows' rails together with M3 straps
       between the M7 straps: the ir check reads 1.85% on VDD and 1.77% on VSS, and flat IR
       passes at 2.509% at most. On the twelfth pass (runs/khamsin_tbu_twelfth_pass.rst) the
       ir check passed; its figures were lost with the run's folder, and flat IR was not
       run on it. The repair round (record "Repair round") takes the top's activity from
       the virus run's steady window; neither check has run on its top yet.
   * - 10
     - A 500 x 250 um outline lets a partition grow only to 116 x 119 um, 7% above the cell
       estimate, before MISS_DEPTH or timing-driven growth.
     - minor
     - The outline is chosen after the first synthesis, on the 50 um grid. The cell ceiling
       stays at twice the estimate, because synthesis settings alone move the count by half
       and MISS_DEPTH sets the size.
     - Done in the run records of the first synthesis and the placement. The first
       synthesis at MISS_DEPTH 16 gave 36,735 cells. At MISS_DEPTH 8 the partition has
       30,595 cells and a 121.608 x 121.500 um outline at 53.8% utilization, and it placed
       with a WNS of -6.8 ps. The partition does not fit 116 x 119 um, so the top is
       550 x 300 um. With the columns on a 0.432 um grid every channel is 11.88 um, and the
       targets script passes the outline ratio (1.83:1), the bump grid, the channels and the
       pin order on both final databases (third pass). The top is 550 x 300 um
       (165,000 um2), the partition 121.608 x 121.500 um (14,775 um2). The repair round's
       partition (record "Repair round") is 122.904 x 123.120 um at 53.8%, and the same die
       holds it with 11.88 um channels.
   * - 11
     - Forty-second benches, mutants at two levels and the partition flow would take about
       twice the 20 minutes of a CI run.
     - minor
     - Benches near 15 s, with function checks, partition flow and top synthesis side by
       side in CI.
     - The CI entry point runs the four checks side by side. Its time is not yet recorded
       in the run records.

Lesser points of the first review, each fixed in the plan: four chains of at most 1,300 flops
would not hold MISS_DEPTH 24, so the chains are balanced instead; the top's M7 landings differ
per copy, so the partition's IR analysis takes the sparsest; the walker pins need M5 as well as
M7 between p3 and p4; BIST started during traffic would answer waiting misses from BIST data,
so BIST waits for the partition to be idle; a handshake flop reset on one side alone could
give the other a false edge; the ring had no ready and accepted transfers in reset; a lookup
that misses must leave the drain count when it enters the miss queue. The miss queue holds
entries back for lookups in flight, five as built, so at MISS_DEPTH 8 requests stop while four
or more wait for walks (``tbu_port_tb +test=queue_full``).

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
     - ``tbu_port_tb +test=case_a``; ``pp_safety``, ``pp_naive_take_away``.
   * - 2
     - Hit A has read the old S1 row and waits in the output buffer. A table write revokes
       the right and records a mark of one lookup. Request B then misses and enters the
       miss queue from P4, ahead of A, and satisfies the mark, so the update completes
       while A is still to be answered with the revoked right.
     - serious
     - Lookups carry an epoch, which a recorded mark closes. Epochs retire in order, and a
       mark drains only when its epoch has retired.
     - ``tbu_port_tb +test=case_b``; ``pp_safety``, ``pp_naive_epochs``,
       ``pp_naive_own_epoch``.
   * - 3
     - Port 0 holds ``rsp_ready`` low and the walker sends invalidations without limit. Port
       0's mark FIFO fills, ``dn_ready`` falls, and broadcasts back up until
       ``walk_fill_ready`` falls, so a fill for port 1 waits behind them.
     - serious
     - The walker keeps at most four invalidations unacknowledged, and every mark FIFO holds
       six marks: the four invalidations, the one table write of the update sequencer and a
       spare (see the third table).
     - ``tbu_port_tb +test=drain`` (five operations taken while responses are held);
       ``wc_port1_stuck``, ``wc_port1_stuck_naive_no_spare``.
   * - 4
     - A ring write A is taken by the ``clk`` side while port 0 holds ``rsp_ready`` low.
       ``ring_rst_n`` alone is pulsed, and write B is then sent. A finishes and its result
       crosses to the ring, where the node takes it for B's before B has reached any
       replica.
     - serious
     - After a ring reset the node answers ``busy`` to ``clk`` commands until the ``clk``
       side reports that it is idle, so the result of A is discarded there.
     - ``khamsin_tbu_tb +test=ring_reset``.

Third review
------------

The third review took the changed plan and interface specification alone, after the hub
came to register every column offer and moved to the north band, and worked cases through
the offer and grant timing, the floorplan and the upper grid. Findings 1 to 3 describe what
the review could not see in the plan's words; the RTL already held a place for a grant in
flight, moved a column's choice only to a waiting partition, and decided a record's place at
its write, and the plan now says so.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The output queue holds two of three walks with ``walk_req_ready`` low. The arbiter
       grants column 1 in cycle 10 and, still seeing two entries, column 2 in cycle 11;
       column 2's walk finds no place but is popped, and its owner never gets a fill.
     - serious
     - A grant in flight holds a place: while one is written, the arbiter grants again only
       with at most one entry queued, and a walk and an acknowledgment are never written in
       one cycle (the plan, "Top units").
     - ``khamsin_tbu_tb +test=walks`` and ``+test=random``, which fail when a port still
       has requests unanswered at the end of a run.
   * - 2
     - The log is full. A column offers a count-only record, the log grants it, and record
       R arrives behind it before the write, so the grant takes R.
     - minor
     - The log decides on the place when it writes: R is dropped and counts, with the lost
       count, into the overflow count.
     - ``khamsin_tbu_tb +test=faults`` (exact overflow count with a full log, and one
       record from each port into an empty log).
   * - 3
     - A column holds two requests of partition 0 and none of partition 1. After the pop the
       choice moves to partition 1, and the regrant two cycles later finds no offer.
     - minor
     - After a pop the choice moves only to a partition with a request; the claim of one
       walk a cycle now needs three columns, or two that each hold a second request.
     - ``khamsin_tbu_tb +test=walks``.
   * - 4
     - Done and BIST pulses travel up to 490 um to the hub against the 470 ps budget of
       the partition's outputs.
     - minor
     - None needed: the column node registers every completion next to the partition's
       pins, within the 60 um that the budget assumes, and the column-to-hub path runs
       register to register.
     - The top's slack check at SS.
   * - 5
     - The plan removes the rows of the vertical channels but puts the ring node in the
       middle one.
     - minor
     - The plan now says that the middle vertical channel keeps its rows south of the middle
       channel, for the clock trunk and the ring node.
     - The targets script and the top's placement check.
   * - 6
     - The plan does not say which tree clocks the message FIFOs of columns 0 and 3 in the
       band.
     - minor
     - Their column node's tree, across the top-row partition; the balance takes each column
       node's mean over all its registers.
     - The top's clocks check and ``top_cts: final`` lines (runs/khamsin_tbu_third_pass.rst).
   * - 7
     - The specification gives no order between ports for the shared fault log and
       ``walk_req``.
     - minor
     - Order within a port is kept and order between ports is free (the interface
       specification, "Ordering rules").
     - ``khamsin_tbu_tb +test=faults``, whose model checks each port's records in order;
       no run checks the order of one port's walk requests.

Protocol model findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 24 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The mark FIFO has one place for each operation that can be outstanding. With four
       invalidations and one table write outstanding in one partition, its FIFO is full and
       ``dn_ready`` falls although every unit keeps its limit. When that port holds
       ``rsp_ready`` low, the marks stay, its column queue fills, and a fill for another
       port waits behind on ``walk_fill``, so every port stops.
     - serious
     - Six places, one of them a spare, so the FIFO is never full in a system that keeps
       the limits.
     - ``wc_safety`` and ``wc_port1_stuck``; ``wc_naive_no_spare`` and
       ``wc_port1_stuck_naive_no_spare`` fail as expected; ``tbu_port_tb +test=drain``.
   * - 2
     - A context invalidation takes effect in the cycle of a fill's write slot while the
       victim way holds a page of another context. The clear drops the install but keeps
       the way valid, because it compares the way's old context, while the way's ctx flop
       and RAM rows take the new page. A later lookup hits the freed translation after
       ``invalidate_done``. In the mirrored case an install that no clear covers is lost.
     - serious
     - In a write slot the written way's valid flop follows the install alone.
     - ``pp_safety``, ``pp_liveness`` and ``pp_two_invalidations``;
       ``pp_naive_clear_by_old_context`` fails as expected. No bench run yet builds the
       full set with the exact two-cycle gap that the case needs.

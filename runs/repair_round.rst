Repair round
============

Three defects were found in the frozen RTL (commit c71c5b1), with two gaps in what the
project builds and checks:

* A stream of page invalidations, each arriving before the previous one's hold on installs
  had ended, held every install back. Misses were never answered and the port stopped.
* A new miss in a freed low miss-queue entry became an owner ahead of every older owner
  above it, so with a slow walker the older owners never sent their walks.
* The DMA ports accepted requests and handed over answers for up to three edges after
  ``rst_n`` fell.
* The top's power and IR analysis took the activity of the whole virus run instead of its
  steady window.
* No make rule wrote the top's LEF, Liberty views or pin order.

The mends add state to the partition (a page invalidation queue and an age matrix), so they
cannot be a metal-only ECO of the routed database. Both levels are laid out once more from
synthesis on the repaired RTL (commit 86cbd0b), with the flow of the same commit.

RTL and tests
-------------

Each test below was written before its mend and run on the earlier RTL first.

.. list-table::
   :header-rows: 1

   * - Test
     - Earlier RTL
     - Repaired RTL
   * - ``tbu_port_tb +test=page_stream``, up to three page invalidations outstanding
     - 0 of 8 misses answered, oldest wait 2,021 cycles
     - 349 of 356 answered in the window, longest wait 38 cycles (bound 60)
   * - the same, up to four outstanding
     - 0 of 8 answered
     - 352 of 360 answered, longest wait 46 cycles
   * - ``khamsin_tbu_tb +test=page_stream``
     - 0 of 32 misses answered in 3,000 cycles
     - 32 of 32 answered 53 cycles after the fills' release (bound 100)
   * - ``tbu_port_tb +test=walk_order``, ``miss_ready`` one cycle in 8, 16 and 32
     - worst answer 4,047, 4,079 and 4,167 cycles; 99, 2 and 2 walks overtaken
     - 71, 127 and 263 cycles (bounds 88, 152 and 280); none overtaken
   * - ``khamsin_tbu_tb +test=reset``, ``rst_n`` falling at five phases of ``clk``
     - 120 requests accepted and 120 answers transferred after the fall
     - none; first acceptance at the sixth edge after the rise

Page invalidations now wait in a six-place queue (one place for each drain mark), and a
registered turn bit offers the queue's head to the slot arbiter only when no install was
pending in the cycle before. The miss queue's walk pick takes the oldest owner through an
age matrix (28 flops at MISS_DEPTH 8) in place of the lowest index. The top ANDs
``pN_req_ready`` and ``pN_rsp_valid`` with the clk reset synchronizer's output.
``pN_rsp_ready`` goes to its partition ungated: a gate there put the synchronizer's
release on the partition's ``rsp_ready`` input path, and a partition that pops a response in
the two edges before its own reset acts pops one whose request is never answered anyway.

Function checks on commit 86cbd0b: the partition's sign-off run reads bench 15 of 15,
coverage 100% of lines and 99.5% of branches, and mutants 28 of 30 and 20 of 20. The top's
reads bench 16 of 16, coverage 99.5% of lines and 97.8% of branches, and mutants 29 of 30
and 19 of 20 (the survivors are described below). All 15 Murphi variants gave their expected result on the
merged pipeline model (protocol models, Results). A clean-clone CI run on commit 86cbd0b
passed 5 of 5.

Mutant survivors
----------------

Two partition mutants survived the benches of commit 86cbd0b. One holds bit 3 of context 53's
VM slot at 1 (so its stage-2 rights come from slot 61); the ``faults`` test accepted any of
several valid translations for its pages. The other inverts bit 4 of the valid array's write
address, so BIST clears set 62 in place of set 46 for one way, and the entry stays valid
through BIST. Two partition tests now catch them: ``context_slots`` gives every S2 row rights
that encode its own slot and reads each context's slot back through an execute, with the
slots in order and then complemented, and ``bist_clear`` fills all 256 ways, runs BIST and
requires a lookup of tag 0 in every set to walk. They run in the bench entries
``+test=faults,context_slots`` and ``+test=bist,bist_clear``. The function run
``signoff run signoff/tbu_port.toml --only lock,design,bench,coverage,mutants -j 4`` then read
bench pass, coverage 100% of lines and 99.5% of branches, and mutants 30 of 30 and 20 of 20
(246 s). On a mutated copy, ``context_slots`` failed with "context 53 page 1 answered rights
111, expected rights 101 of VM slot 53" and ``bist_clear`` with "ctx 0 vpn 00000002e answered
from the TLB".

The top's function run on the same tree (51 min at four jobs) read the same figures as
before, 29 of 30 and 19 of 20. The first survivor holds the idle state's case match at 0 in
the logic of ``bist_done``, and ``make formal`` proves it equivalent (sby, k-induction, about
2 s). The second, ``bist_running`` held at 0 on the page queue's push, queues a page
invalidation that the March test has already recorded. A scratch simulation of a mutated
partition copy (not kept) sent page invalidations in the last two cycles of the March test,
held one context-fault response with ``rsp_ready`` low and sent one more invalidation: the
last ``invalidate_done`` came 8 cycles after ``rsp_ready`` rose, against 6 on the design.
The interface specification sets no latency for ``invalidate_done``, so it stays a survivor.

Partition
---------

``make backend-port`` at eight threads. The page queue and the age matrix add about 1,090
synthesized cells (32,181 against 31,094), and the floorplan, sized from the netlist, grew
from 121.608 x 121.500 um to 122.904 x 123.120 um at the same 53.8%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures at SS (flow's own)
   * - synthesis
     - 96
     - 32,181 cells
   * - placement, scan
     - 167, 30
     - 5,079 scan flops in 4 chains
   * - clock tree and repair
     - 55 + 383
     - -15.6 ps setup, +21.1 ps hold
   * - global route
     - 287
     - -26.5 ps setup (-61.8 ps in all), +27.1 ps hold
   * - detailed route
     - 1,800
     - violations after passes 0 to 6: 13432 2315 1869 62 3 1 0
   * - ECO (extraction, then edits and route)
     - 25 + 1,015
     - -8.6 ps before the edits, +10.2 ps after
   * - final, GDS, three views
     - 60, 6, 66
     - +0.8 ps setup at SS, +7.5 ps hold at FF

The whole sign-off run (``signoff run signoff/tbu_port.toml -j 4 --record``) reads SIGNOFF
PASS with 28 checks passed and 6 not applicable:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier partition
     - Repaired partition
   * - setup, SS
     - +6.298 ps
     - +0.529 ps (``rsp_ready`` to ``u_output_buffer.data[31]``)
   * - hold
     - +12.563 ps
     - +7.443 ps
   * - worst slew
     - 0.296 ns
     - 0.313 ns (FF)
   * - IR drop
     - 0.43%
     - 0.373% (VSS)
   * - power
     - 48.41 mW
     - 48.38 mW

After the two partition tests of the mutant survivors were added (commit cd2b71e), the whole
sign-off run ``signoff run signoff/tbu_port.toml -j 4`` on commit f192c73 read SIGNOFF PASS
with 29 checks passed and 5 not applicable (about 24 minutes, beside the top's second ECO route). The
record check, which was not applicable before, now passes its 18 items, and every figure
equals the one above; its mutants check reads 30 of 30 and 20 of 20.
   * - wire
     - 230,047 um
     - 234,118 um

Top
---

The first placement of the repaired top (a scratch build folder, on the earlier partition's
views) showed what the reset gates cost. Synthesis folds the synchronizer's test-mode bypass
into each gate (an AND3 per port signal), and the placer left the gates wherever their reset
inputs pulled them. The path from the synchronizer's second flop at the south edge to
``p7_req_ready`` read 777.0 ps against 488.0 ps required (-289.0 ps), and repair stopped on
ODB-0373 while trying to buffer the short net between a gate and its partition pin. The flow
now treats each gate as the pin end of its DMA bus net (``top_dma_guides.tcl``): placement
puts it in the channel in front of its partition pin, the global-route stage upsizes it to
its largest drive, and the straight M7 guide runs from the port buffer to the gate. The path
from the synchronizer through the gates is a false path (``constraints/khamsin_tbu.func.sdc``):
its rise comes while every partition still holds ``req_ready`` and ``rsp_valid`` at 0, which
the top bench's reset runs check at every edge, and its fall comes from ``rst_n`` through the
flop's asynchronous clear.

On the earlier partition's views with these changes, at six threads, the scratch build read
no negative setup slack after placement, -15.08 ps setup and +13.61 ps hold after the tree,
and +4.55 ps setup and +12.03 ps hold after global route (2,487 s). Its detailed route was
stopped in pass 1 (21,551 violations after pass 0) to keep memory for the partition's route
beside it.

The top in the project's build folder, on the repaired partition at ten threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures at SS (flow's own)
   * - synthesis, floorplan, grid
     - 39, 8, 164
     - partitions of 122.904 x 123.120 um in the 550 x 300 um die, channels 11.88 um
   * - placement
     - 158
     - no negative setup slack; 16 reset gates in front of their partition pins
   * - clock tree
     - 326
     - -12.52 ps setup, +14.60 ps hold
   * - global route
     - 1,910
     - -23.09 ps setup (-119.20 ps in all), +12.04 ps hold; overflow 4,950; 148 pins over
       a slew or capacitance limit

The earlier RTL's rebuild read -9.41 ps setup (-13.33 ps in all) and +12.01 ps hold at this
stage, with overflow 4,050 (record "khamsin_tbu rebuild"), and its detailed route and ECO
rounds took it to +31.4 ps.

The detailed route on this floorplan (``make route-top``, ten threads, 5,543 s, 21.7 GB)
ended at 218 violations after pass 11 (20258 4313 3435 1034 600 494 414 373 359 359 316 218),
against 34 in the earlier RTL's rebuild. 164 of them lay in the hub, at x 250 to 300 um and
y 275 to 300 um, where global route had also put its largest overflow (325 of 4,689 in one
50 x 25 um window). 128 were shorts, 88 of them on VDD or VSS. The centred array had left
20.28 um north of the top row, 1.62 um less than the earlier partition's layout gave, and the
north band then held 16,062 cells against 1,124 in the south band, which carries only the
south-edge pins' nets and the ring node. The route was not taken further.

Centred array against the array 56 rows above the south edge
------------------------------------------------------------

The floorplan now puts the partitions' south edges 56 rows (15.12 um) above the core's south
edge, which leaves 25.68 um for the north band, and the hub region grows from 18.8 um to
24.2 um high (``top_floorplan.tcl``). Synthesis is kept; the grid and every later stage run
again at ten threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Centred array
     - Array 56 rows above the south edge
   * - lower-left corners of the rows
     - y = 21.06 um and 156.06 um
     - y = 15.66 um and 150.66 um
   * - clock tree (time, setup, hold)
     - 326 s, -12.52 ps, +14.60 ps
     - 411 s, -13.57 ps, +14.95 ps
   * - global route (time, setup, hold)
     - 1,910 s, -23.09 ps (-119.20 ps in all), +12.04 ps
     - 1,517 s, +22.30 ps, +12.03 ps
   * - global-route overflow (stage log; congestion report's sum)
     - 4,950; 4,689, of it 447 north of y = 273.78 um and 325 at x 250 to 300, y 275 to 300 um
     - 4,869; 4,909, none north of y = 273.78 um
   * - detailed route (violations after each pass)
     - 20258 4313 3435 1034 600 494 414 373 359 359 316 218 (passes 0 to 11, 5,543 s)
     - 18904 3042 2338 293 83 42 42 (passes 0 to 6, 4,086 s, 27.5 GB)

The first route on the array 56 rows above the south edge ran its passes 5 and 6 as
guide-tile passes (42 violations each) and its pass 7 as a stubborn-tile pass, which grew past
48 GB and was killed for memory after 4,405 s. The route now stops after pass 6
(``top_droute.tcl``), and the second start gave the same series and wrote its database. Of
its 42 violations 32 are shorts and 9 spacing; 37 involve VDD or VSS, 27 lie on M3 in the
north band at x 200 to 350 um, and 4 are on ``clk_tap3_net``. The ECO rounds' routes start
from them.

First ECO round
---------------

``make eco-top`` at ten threads. Extraction took 43 s. The edit session (336 s, 3.4 GB) read
-15.42 ps setup and -0.81 ps hold at SS on the routed database's own extraction, 38 ps below
the global route's estimate. It resized 26 cells for setup and 17 slew drivers, inserted 14
hold buffers, and then read +1.23 ps setup and +10.02 ps hold before routing. 30 long-wire
buffers stayed over the slew limit at every size (``wire3638`` the worst, at 550.6 ps), and 43
nets near the limit were guided straight over their partition on M7. Rail ties on M3 across
the top 3.3 um of each rail (50 for VDD, 50 for VSS) and the cells within 2 um of an edit
left the wires of 4,105 nets to route again.

.. list-table::
   :header-rows: 1

   * - Start
     - Result
   * - 1
     - stopped in pass 0 on DRT-1231 at ``u_fill_distribution.u_message.q[78]``'s SE pin
       (929 s); the recipe names the pin for the next start
   * - 2
     - killed for memory in pass 1 (2,702 s, 21.7 GB) while the top's function checks ran
       beside it
   * - 3
     - its pass 8 ran as a stubborn-tile pass and was killed for memory at 49 GB
       (violations 10833 899 658 176 92 38 30 30 for passes 0 to 7)
   * - 4
     - stopped after pass 6, as every route now does (``top_droute.tcl``): 30 violations,
       4,579 s, 41.0 GB at most

Starts 2 to 4 were run by hand with the first start's pin in ``ECO_NO_ACCESS_eco``, the
command that the recipe itself builds for its second start. Of the 30 violations 23 are
shorts, 6 spacing and one a recheck; 25 involve VSS or VDD, 4 ``clk_tap3_net``. 16 lie in
the hub at x 260 to 295 um and y 275 to 298 um, and most of the rest in the channel between
the partition rows.

Second ECO round
----------------

The second round ran by hand in the recipe's three steps (extraction 37 s, edits 138 s,
route), beside a clean-clone CI run for the edits. On the first round's routed database it
read -3.48 ps setup and +9.76 ps hold at SS, and after its edits +5.62 ps and +10.12 ps. It
resized one slew driver and 11 cells in all; seven long-wire buffers stayed over the slew
limit at every size. It guided both nets that run through a partition below M7 anew and 10
of 13 more nets near the slew limit up a channel, and destroyed the wires of 949 nets.

Its route's first start stopped on DRT-1231 at
``u_column2.g_message[0].u_message_fifo.g_entry[1].u_entry.q[54]``'s SE pin (829 s), and the
recipe's second start ended after pass 6 at 26 violations (3,479 s, 22.1 GB at most):

.. code-block:: none

    pass  0     1    2    3   4   5   6
    viol  5312  265  196  44  27  26  26

All 26 lie on M3 but one recheck on M2: 20 shorts and 5 spacing violations between a signal
and VDD (9) or VSS (16), each a box of about 18 x 34 nm at a grid via stack's M3 pad. 20 lie
in the north band (14 of them in the hub, at x 260 to 296 um) and 6 in the channel between
the partition rows. The first round's
route had left 30 at nearly the same places. The final stage takes out such stacks
(``top_pdn_trim.tcl``).

Third ECO round
---------------

``make eco3-top`` (extraction 44 s, edits 153 s). On the second round's routed database it
read +2.32 ps setup and +9.07 ps hold at SS. Its timing repair came first and inserted 8 hold
buffers. The 33 slew upsizes after it then left -1.48 ps of hold on the scan input of
``u_fault_log.g_offer[0].u_offer.q[12]``, with setup at +2.96 ps, because the edits repair
hold only ahead of the upsizes. The fourth round's repair reads its own extraction and must
take this up. The edits destroyed the wires of 4,307 nets, and the route ended after pass 6
at 31 violations with no DRT-1231 (4,395 s, 28.8 GB at most):

.. code-block:: none

    pass  0      1     2    3    4   5   6
    viol  13582  1049  653  151  79  47  31

26 of them involve VDD or VSS; 23 lie on M3, 6 on M6 and 2 on M7.

Rebuild on a new machine, to the final stage
--------------------------------------------

The machine was replaced between sessions and the build folder was lost with it. Both levels
were built again from committed files in a clean build folder (commit e74f8b8: the partition's
flow is that of commit f192c73; the top's chain differs from the runs above only where named
below), at the thread counts of the records, eight for the partition and ten for the top. Each
stage read the figures of the runs above, in less time.

Partition: ``make backend-port`` (synthesis 113 s, placement 179 s, clock tree and repair
53 + 400 s, global route 294 s, detailed route 1,678 s, ECO 14 + 834 s, final 65 s, GDS 8 s,
three views 27 to 29 s each). Its final stage read +0.8 ps setup at SS and +7.5 ps hold at
FF, as before. The whole sign-off run (``signoff run signoff/tbu_port.toml -j 4 --out
build/signoff/tbu_port``) reads SIGNOFF PASS with 29 checks passed and 5 not applicable, and
its record check passes 18 of 18 with every figure as above (setup +0.529 ps, hold +7.443
ps, 32,181 cells, 48.381 mW). On its netlist (``layout/final.v``) ``make scan-shift-port``
passes (4 chains, 5,079 flops, 83 s of simulation), and ``make bist-netlist`` and ``make
fourstate-final`` pass with their run lists cut to the partition.

The top's chain now stops at the second ECO round: the final stage takes its routed database
(``TOP_FINAL_FROM=5_5_eco2``), and both ECO routes are given their known DRT-1231 pins ahead
(``ECO_NO_ACCESS_eco``, ``ECO_NO_ACCESS_eco2`` in the recipe), so each route's first start is
the start that the recipe made second above. The third and fourth rounds stay in the tree as
``make eco3-top`` and ``make eco4-top``, outside the chain; the third ran at commit 7b7808c
(section "Third ECO round"), and the fourth has not run on this floorplan.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures at SS (flow's own), against the runs above
   * - synthesis, floorplan, grid, placement
     - 35, 8, 159, 73
     -
   * - clock tree
     - 216
     - -13.57 ps setup, +14.95 ps hold: the same
   * - global route
     - 1,579
     - +22.30 ps setup, +12.03 ps hold: the same
   * - detailed route
     - 2,646 (27.4 GB)
     - violations after passes 0 to 6: 18904 3042 2338 293 83 42 42, the same
   * - first ECO round
     - 18 + 129 + 2,795 (40.9 GB)
     - -15.42 / -0.81 ps before the edits, the same; wires of 4,105 nets destroyed; route
       10833 899 658 176 92 38 30, the series of the fourth start above
   * - second ECO round
     - 20 + 75 + 1,867 (22.1 GB)
     - -3.48 / +9.76 ps before the edits and +5.62 / +10.12 ps after, the same; route
       5312 265 196 44 27 26 26, the same
   * - final, GDS
     - 67, 9
     - +7.33 ps setup, +9.45 ps hold; 4 pins over the slew limit

The final stage's trim read 25 of the route's 26 markers as lying against the grid, and took
out 24 grid via stacks (none kept as its rail's only one). The 26th marker is a recheck on
M2 of ``u_fault_log.g_entry[0].u_entry.d[68]``, beside that net's short with a VSS stack's
M3 pad. The four pins over the 320 ps slew limit at SS are ``wire5433/A`` (396.9 ps),
``u_port0/dn_data[44]`` (356.6 ps), ``wire2871/A`` (341.4 ps) and ``wire2315/A`` (329.0 ps).

Hand-off views, top sign-off and checks
---------------------------------------

``make backend-top`` then wrote the top's LEF (550 x 300 um, 1,528 pins), a Liberty view a
corner (21 to 22 s each) and the pin order (1,526 signal pins, 1,252 on the north edge and 274
on the south), and ``make pictures`` the layout picture (doc/pictures/khamsin_tbu_final.png).

The whole sign-off run of the top (``signoff run signoff/khamsin_tbu.toml -j 10 --record``,
2,260 s) reads SIGNOFF FAIL with 27 checks passed, electrical and ir failed, and frozen,
antenna, rebuilt, faults and record not applicable (record wrote its 17 figures to
``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 39 of 39; setup +2.789 ps at SS in func, hold +9.452 ps at FF (+13.2 ps at SS)
   * - electrical
     - slew: 4 pins over 0.32 ns at SS in both modes, 3 at TT and FF (``wire5433/A`` 0.3969 ns,
       ``u_port0/dn_data[44]`` 0.3566 ns, ``wire2871/A`` 0.3413 ns, ``wire2315/A`` 0.3290 ns
       at SS); capacitance and port buffers pass
   * - power
     - 395.637 mW in the virus window (1,695 to 4,524 ns), 387.049 mW of it the partitions'
   * - ir
     - VDD 2.2476% (15.7 mV at ``dma_pin_buffer_u_port0_rsp_data_9_``, 41.796, 140.13 um)
       against 2.0%; VSS 1.7763% (12.4 mV, in u_port4)
   * - routing, drc, lvs
     - pass: 0 router markers, 0 DRC violations, 822,364 um of signal wire
   * - bench, coverage, mutants
     - 16 of 16; 99.5% of lines and 97.8% of branches; 29 of 30 and 19 of 20
   * - every other check
     - pass

The four slew pins lie on nets that cross the upper partition row between the north band and
the channel between the rows. The ECO rounds found no size of the drivers of ``wire5433``
(``_17_``, 404.3 ps on the first round's route) and ``wire2871`` (``wire2872``, 367.3 ps)
that brings their loads under the limit; ``wire2315/A`` and ``u_port0/dn_data[44]`` were
under it on the first round's route and went over on the second's. The VDD hot spot is the
rail at y = 140.13 um in the channel between the partition rows: its grid via stacks stand
at x = 36.48 and 47.28 um, and port 0's ``rsp_data`` pin buffers sit on it between them, the
pattern of the eleventh pass's VSS hot spot (record "khamsin_tbu eleventh pass"). None of the
24 stacks that the final stage took out lies on that rail. Neither miss is repaired; both
stand in ``signoff/pending``, and ``signoff run signoff/khamsin_tbu.toml --only electrical,ir
-j 6`` with those rows reads electrical and ir OPEN.

The project's checks on the netlists that the two sign-off runs wrote (``layout/final.v``):

* ``make scan-shift-top``: PASS, 36 chains, 47,505 flops shifted as traced (1,441 s of
  simulation);
* ``make scan-paths``: PASS at both levels (36 scan inputs, 32 of 32 partition scan_in pins);
* ``make fourstate-final`` and ``make bist-netlist``, run as the top's entry alone (the
  partition's ran before): PASS; BIST ends done on all 40 macros with no fail flag;
* ``make flat-ir``: PASS, worst 2.585% at 1.15 times the virus power on the top's own VDD,
  worst partition u_port4's VSS at 2.472% (limit 3.0%);
* ``make targets``: PASS;
* ``make fourstate`` (RTL and synthesized netlists of both levels): PASS, 4 of 4 runs;
* ``make flat-timing``: FAIL in func at SS, setup -0.7 ps (-0.7 ps in all) on the path from
  ``u_column1.port_rst_n`` through the column's reset buffers into ``u_port3`` to
  ``u_fault_queue.u_records.valid[1]``; hold +13.2 ps. Shift at SS and FF and func at FF pass.
  The partition's view does not show this path (one setup value per input pin, with an ideal
  edge), so the top's slack check passes it. The miss stands in ``signoff/pending`` as a row
  of the project's own (key ``checks/khamsin_tbu``: a row keyed by a configuration's name must
  name one of its checks).

Fifth ECO round, outside the chain
----------------------------------

``make eco5-top`` (``ECO_ROUND=5``, commit 7d52d5b) tried both of the top's misses on the
second round's routed database: the fourth round's rules (slew upsizes only where a load is
over the limit, with an SLVT step; channel runs on M7 alone; nets routed again near the limit
added to the long nets; partition inputs with a slow edge at a tight pin in an M7 column of
their own) and M3 rail ties across the channel between the partition rows, halfway between
each pair of M7 straps, against the VDD hot spot. It ran by hand with make's ``-o`` on the
first two rounds' databases, whose scripts the round's commit touches without changing what
they do for rounds 1 to 4.

* Edits (22 + 320 s): +2.32 ps setup and +9.07 ps hold before, +2.96 ps and +10.36 ps after.
  ``u_column0._5194_`` went from BUFx2 to BUFx4 (load 356.6 to 258.9 ps); the drivers of
  ``wire5433``, ``wire2871`` and ``wire2315`` were kept, over the limit at every size.
  ``_07_`` (``_17_`` to ``wire5433/A``, ``_44_/B`` and ``_18_/A``) has three loads, so no guide
  took it. 50 ties each for VDD and VSS across the channel's 18 and 19 rails; 346 nets beside
  them and 1,515 nets in all lost their wires.
* Route: 2,270 s, 23.5 GB, violations after passes 0 to 6: 6629 465 322 92 28 26 26; 23 of
  them against the grid, the other three on ``net5302`` alone.
* Final stage (``TOP_FINAL_FROM=5_11_eco5``, scratch): 23 grid stacks taken out; 91 rail ties
  taken out over cells with M2 in their layout, among them the VDD tie at x = 41.877 um over
  the hot spot, since the channel holds the columns' registers; setup -3.20 ps at SS (the
  path from ``u_clk_reset_sync.reset_stage2`` through ``_44_`` to ``walk_req_valid``), hold
  +10.24 ps; one pin over the slew limit, ``wire5433/A`` at 411.0 ps.

The round traded three slew pins for a setup miss and left the hot spot's rail without its
tie, so it was not signed off. Its scripts were taken out of the tree again in the next commit,
so that the chain's ECO scripts keep the content its databases were built with; the round
runs at commit 7d52d5b. The build folder's final database is the second round's again. A
tie at the hot spot needs a place clear of the registers' M2, and ``_07_`` needs its long
branch split from its other two loads.

Not run
-------

The third ECO round with a repair of its hold after the slew upsizes, and the fourth round, on
this floorplan; a repair of the slew pins, of the VDD rail and of the flat-timing path that
reaches sign-off; ``make signoff`` as one command.

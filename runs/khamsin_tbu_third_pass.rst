khamsin_tbu third pass
======================

The second pass (record "khamsin_tbu global-route congestion") placed the top at -160.3 ps,
left -281.2 ps of setup after the clock tree with 9,157 hold buffers, 30,993 gcells of
global-route overflow and 23,127 detailed-routing violations. The third pass changes the RTL
of the hub's column inputs, the synthesis hierarchy, the placement regions, the balance of
the clock tree and the upper power grid. Each change was judged at placement, after the clock
tree and at global route on scratch builds; the figures are the stage logs' own lines, slow
corner, ideal clocks at placement and propagated clocks after.

Causes
------

The middle channel's congestion was split by what each net connects, from the global
route's guides on M2, M4 and M6, with nets followed through buffers (a scratch script, not in
the repository). Over column 1, 17.3% of the horizontal guide length belonged to nets of
column 3 and 15.4% to nets of column 2. Their far ends were cells of the hub, ``AO22``
multiplexers of the fault log and the miss arbiter, which flat synthesis had left without a
module name. The placement script gives such cells the region of the neighbours they
connect to most, so these went to a column's region, and column 3's records ran 300 um west
along the channel.

The top's synthesis now keeps every hub unit and the ring node as a module, as it already
did for the column nodes, and flattens afterwards, so every hub cell carries its unit's name
and goes to the hub's region. The first placement with it read -557.1 ps: a column cell may
join the hub's region too, and the adder of column 3's loss count crossed between the band
and the middle channel five times. A column node's cell now joins only its own column's
regions, and placement read -173.1 ps with -1.6 ns in all, against -23.8 ns before.

The worst paths were then the fault log's and miss arbiter's intake: a column register, up to
350 um of wire, and up to 45 gates of rotation, room and write logic in the hub.

.. code-block:: none

    -280.4 ps  u_column3.record_data (pending_lost) -> u_fault_log.last_source
    -262.7 ps  u_column0.record_data -> u_fault_log.record_pop
    -230.8 ps  u_column3.g_miss -> u_miss_arbiter.u_request_queue (96 endpoints)
    -183.4 ps  u_fault_log.record_pop -> u_column3.record_data

The RTL now registers every column offer at the hub before any arbitration, and the columns
act on the hub's grant registers directly (the plan, "Top units"). This adds one cycle to the
walk request and the fault record paths. The top bench passes all its runs with it (16 of 16
items), coverage is 99.5% of lines and 97.8% of branches, and mutants 29 of 30 and 20 of 20.
A directed case in the fault run (one record from each port into an empty log, exactly one
entry) fails on a copy that excludes a granted source for one cycle only, as the old timing
did. The reference model now takes an invalidation as covering walks begun up to eight cycles
after ``walk_fill`` took it, since the top takes at least three cycles to hand it to ``dn``;
that window is a choice of the bench, not a bound that the design states. With it,
placement read -3.8 ps, on a scan input path that sign-off does not time in func mode.

Clock tree
----------

The balance loop of the second pass added buffers but never took one out, and left the hub
89 ps late (742.1 against 652.7 ps). It now works in rounds of 70% of the remaining estimate,
in or out, and measures the step again each round.

.. code-block:: none

   second pass:  top_cts: final hub 742.1 ps against partition registers 652.7 ps
   third pass:   top_cts: final hub 668.5 ps against partition registers 653.4 ps
                 top_cts: final column0 664.4 ps against partition registers 656.5 ps
                 top_cts: final column3 647.6 ps against partition registers 650.4 ps

With the message FIFOs in the band, the tree builder had put one level of each column's tree
in the band and clocked part of the middle channel through it, 130 um up and back: one leaf
stage of column 2 read 193.5 ps at FF, and the partitions' outputs into columns 1 and 2 took
1,140 and 1,101 hold buffers. A scratch run with the message FIFOs on trees of their own
brought those to 356 and 436; the built top keeps the message FIFOs of columns 1 and 2 in the
middle channel instead (below), on their column's tree.

Global route
------------

.. list-table:: Global route after the clock tree, eight congestion iterations
   :header-rows: 1

   * - Build
     - Overflow (gcells)
     - Where
   * - second pass
     - 30,993
     - middle channel over columns 1 and 2; M7 over their top-row partitions
   * - hub units kept whole, column cells in their own regions
     - 2,876
     - vertical, over the top-row partitions of columns 1 and 2
   * - as above, hub spread 277 um wide, new M8 and M9 grid
     - 3,137
     - the same
   * - RTL change, every message FIFO in the middle channel
     - 4,965
     - horizontal, middle channel over columns 1 and 2
   * - as above, a buffer for each column's branch of the message bus
     - 7,076
     - both
   * - RTL change, message FIFOs of columns 0 and 3 in the band (built)
     - 1,379
     - spread, at most 262 in any one area

Over the top-row partitions of columns 1 and 2, under the hub, the message FIFOs' ``dn``
outputs (98 wires a partition) took 35% of the vertical guide length, beside the DMA buses
and the columns' hub traffic. With every message FIFO in the middle channel, the 94-bit message
bus, one net for all four columns, ran along the channel to every column instead, 22% of the
horizontal guide length there. With a buffer for each column's branch in the band above it, overflow
rose, and the cause was not traced. The built top keeps the message FIFOs of the outer columns
in the band, where M7 over their partitions has room, and those of columns 1 and 2 in the
channel.

Power grid
----------

The second pass's M8 and M9 straps were 1.6 um wide every 10 um, so a VSS pad covered one
strap of its rail and a VDD pad two, and sign-off read 3.59% on VSS and 2.69% on VDD (record
"khamsin_tbu whole sign-off runs"). The straps are now 2.0 um wide, the layers' widest, a pair
every 6.25 um, so that every pad covers at least two straps of its rail; the feed points come
from the built grid (``make bump-sources``, 198 for each rail instead of 198 and 99).

Detailed route and final database
---------------------------------

``make route-top`` (12 threads) on the built top's global route made thirteen passes (0 to 12)
in 8,227 s at 23.6 GB, against seven passes and 8,268 s in the second pass:

.. code-block:: none

   29842 9466 8476 4294 3282 2907 2749 2431 2344 2167 1899 1851 1646
   [INFO ANT-0002] Found 0 net violations.

Of the 1,646 violations left (611 shorts, 572 end-of-line keep-outs, 195 metal spacing),
552 lie in the band over columns 1 and 2 and 362 over the top-row partitions of those
columns, counted from the router's report by location; the middle channel, where the second
pass left 17,324, holds 528. By layer: M4 417, M3 399, M2 395. The flow's final report on
this database read:

.. code-block:: none

   worst slack max -462.41
   worst slack min -65.49
   tns max -34759.04

The worst setup path runs from ``scan_in[5]`` to ``u_port1/scan_in[1]``, a net of 81.6 fF
that the port buffer drives with no repeater (1,638 ps of slew at the partition pin).

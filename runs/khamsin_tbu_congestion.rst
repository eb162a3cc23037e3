khamsin_tbu global-route congestion
===================================

The first full pass of the top (commit 0f86206; record "khamsin_tbu on the routed partition's views")
stopped in global routing after 56 minutes without converging. This record
covers the runs that found the causes and the changes that followed. Each
diagnostic run read the stage database, took the non-default rules off the
clock nets and ran ``global_route -allow_congestion`` with three congestion
iterations (about two minutes at eight threads), writing the congestion
report. The scripts that read the route guides, counted nets across cuts and
drew the placements were scratch work and are not in the repository; the
figures below are the tool's own report lines unless marked as counts.

Diagnostic runs
---------------

.. list-table:: Global route with ``-allow_congestion``, three iterations
   :header-rows: 1

   * - Database
     - Change
     - Total overflow
     - M7 resources after adjustment
   * - clock-tree database of commit 0f86206
     - none (M2 to M7 at 0.25)
     - 657,647
     - 777,860
   * - placement
     - hub only in the band above the top-row partitions
     - 377,364
     - 777,860
   * - placement
     - column nodes kept whole through synthesis; column registers by
       partition half; message FIFOs in the band
     - 342,029
     - 777,860
   * - placement
     - rows taken out of the vertical channels between the bands
     - 366,700
     - 777,860
   * - same placement
     - M8 in the routing range with no tracks
     - 39,795
     - 1,667,810

The first report put the overflow in the middle channel's horizontal layers
over columns 1 and 2, and in gcells over the partitions, where the report
gives a capacity of 0: nets that found no room in the channel were routed
through the partitions on M2 to M6. Counted from the guides, 1,541 to 1,804
nets crossed the middle channel's cuts between the columns and the die
centre, against about 550 horizontal tracks in 11.88 um at the adjustment
used.

Causes and changes
------------------

1. Flat synthesis merged each column node's FIFO read multiplexers into the
   hub's arbiters (an ``OAI22`` of one column's fault-queue entry and another
   column's, for example), so every entry of every column FIFO ran to the
   hub. The top's synthesis now keeps the four ``tbu_column`` instances whole
   (``SYNTH_KEEP_MODULES``) and Yosys flattens the netlist afterwards, with
   ``opt_clean -purge`` so that port nets are joined: without it the
   flattened netlist carried ``assign`` statements, which OpenROAD read as
   separate nets, and the column registers lost their clock. Cell area after
   synthesis rose from 71,396 to 71,628 um2 (0.3%), cells from 17,636 to
   20,929 instance lines.
2. The hub stood at the die centre, so every column's walk requests, fault
   records and messages ran east-west along the middle channel. The hub now
   stands in the band under the walker pins (180 x 11.9 um), and each
   column's two message FIFOs in the band above its own column; the columns
   reach both on M7 over the top-row partitions. This departs from the plan,
   which puts the hub at the die centre and the whole column node in the
   middle channel.
3. The column registers stood in two bands along the whole column, so each
   partition's buses ran the column's length. The partition's column pins
   lie in the east half of its port edge, so the bottom partition's
   registers now stand in the column's east half and the top partition's in
   its west half, each over the channel's full height. The placer keeps
   other cells out of a region, so logic cells join the group of the
   registers they connect to most, over two steps.
4. Repair put repeaters halfway up the vertical channels, where a net has no
   way east or west. The rows of the vertical channels between the bands are
   now taken out after global placement (3,890 rows with their 7,780 end
   caps and taps); the middle vertical channel keeps its rows south of the
   middle channel for the clock trunk and the ring node. Placement blockages
   there made global placement diverge (GPL-0305) and failed
   ``check_placement`` on the taps (DPL-0033).
5. With items 1 to 4 the horizontal overflow fell to a few thousand, but
   vertical overflow on M3 and M5 stayed near 350,000: nets crossing a
   partition went on M3 or M5 through it. The report gave the partitions a
   vertical capacity of 0, and M7, the only layer free over them, carried
   5% of the demand. The global router treats a layer as unreachable where
   the layers below it are blocked and the layer above lies outside the
   routing range, so with M7 as the top routing layer it had no M7 tracks
   over the partitions. With M8 in the range and all of its tracks taken
   away (``set_global_routing_layer_adjustment M8 1.0``), GRT-0053 counted
   2,346,109 M7 resources before adjustment instead of 1,152,709, and total
   overflow fell
   from 366,700 to 39,795. Detailed routing is held to M2 to M7. This
   cause also explains the first pass's 56-minute run.

Timing at placement (slow corner, ideal clocks) moved with these changes:
-107.4 ps in the first pass, -208.9 ps with items 1 to 4, and -160.3 ps once
the column registers had their clock again. The worst paths run from the
column nodes' record and walk registers through the hub's arbiters.

Clock tree
----------

With the hub in the band, slew repair cloned the hub's clock buffer, which
stood at the root 130 um below, and the hub's clock gates moved to the
clone: the balance loop saw no change from its delay buffers and put in
11,922 of them before the run was stopped. The hub's clock buffer now stands
in the band, and the loop falls back to a nominal 18.5 ps a buffer, at most
20, when its step reads under 2 ps.

.. code-block:: none

   top_cts: 16 delay buffers ahead of clk_hub, 10.9 ps each, -68.5 ps left
   top_cts: final column0 654.2 ps against partition registers 649.4 ps
   top_cts: final column3 659.0 ps against partition registers 656.3 ps
   top_cts: final hub 742.1 ps against partition registers 652.7 ps
   [INFO RSZ-0032] Inserted 9157 hold buffers.
   worst slack max -281.17
   worst slack min 12.12

The hub now reaches its clock 89 ps after the partitions' registers: the
first delay buffer read 10.9 ps and the next fifteen more each. The loop adds
buffers but never takes one out.

Global and detailed routing of the clock-tree database
------------------------------------------------------

``make grt-top`` (12 threads) routed the clock-tree database with M2 and M3
at 0.25, M4 to M6 at 0.15, M7 at 0.05 and M8 in the range with no tracks,
eight congestion iterations and ``-allow_congestion``. The double-spacing
rule stays on the trunk and the H-tree only.

.. code-block:: none

   M7         Vertical      2346109       1904801          18.81%
   M8         Horizontal    2417451             0          100.00%
   Total          8499505       2002629           23.56%            24 / 22 / 30993
   [INFO GRT-0303] Global routing runtime = 00:08:05
   worst slack max -897.83
   worst slack min -290.74

The 30,993 overflowed gcells lie mostly in the middle channel over column 1
(horizontal) and on M7 over the top-row partitions of columns 1 and 2, under
the hub, where the DMA buses, the message FIFOs' dn buses and the columns'
records and walk requests all cross. Some nets still cross a partition below
M7 (``dn_data`` bits of ports 3 and 5 through 213 gcells each).

Setup repair on the global-route parasitics found 1,848 endpoints at
-774.9 ps and had not ended after ten minutes; hold repair found 2,578 at
-290.7 ps (scan inputs of the message FIFOs in the band) and had not ended
after six. Both runs were stopped, and the route stage now repairs slew and
capacitance only (310 buffers on 231 nets); setup and hold rest with the
clock-tree stage. The first detailed route with the removed
``-bottom_routing_layer`` option stopped at once (DRT-0509); with the layers
set by ``set_routing_layers`` it stopped on two M8 pin guides at the north
edge (DRT-0155), which the stage now moves to M7.

Detailed routing is capped at six passes. A first run with 14 threads was
killed by the kernel's out-of-memory handler 11 minutes in (18.4 GB resident)
while a CI run shared the machine; its first pass stood at 50,793 violations
at 60%. It was started again alone.

The run alone (``make route-top``, 14 threads) took 8,268 s and 24.5 GB and
made seven passes (0 to 6; the cap of six counts from zero):

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 92302.
   [INFO DRT-0199]   Number of violations = 38111.
   [INFO DRT-0199]   Number of violations = 35863.
   [INFO DRT-0199]   Number of violations = 27994.
   [INFO DRT-0199]   Number of violations = 25513.
   [INFO DRT-0199]   Number of violations = 24110.
   [INFO DRT-0199]   Number of violations = 23127.
   [INFO ANT-0002] Found 0 net violations.

Of the 23,127 violations left (9,509 shorts, 7,798 end-of-line keep-outs,
2,165 metal spacing), 17,324 lie in the middle channel over columns 1 and 2
and 2,267 over the partitions (counted from the router's report by
location); by layer, M2 7,394, M4 5,903, M3 3,636 and M6 3,267. The middle
channel next to the hub remains the bottleneck.

``make final-top`` (fill, netlist, extraction, both corners on the same
SPEF) on this dirty database read:

.. code-block:: none

   worst slack max -612.23
   worst slack min -223.14
   tns max -232894.91

These figures rest on a database with shorts and are not sign-off figures.
No whole sign-off run of the routed top was made in this pass.

Next
----

* Spread the demand on M7 over the top-row partitions of columns 1 and 2:
  the hub's band is 180 um wide above them, and the message FIFOs' dn buses,
  the DMA buses and the columns' hub traffic all cross there.
* Balance the hub's clock without overshoot (take delay buffers out again
  when the hub comes out late) and chain the band's scan flops by clock
  tree, which should remove most of the 9,157 hold buffers.
* Close the column-to-hub setup paths (-281.2 ps) before routing, since
  repair on global-route parasitics did not end.

khamsin_tbu tenth pass
======================

The ninth pass (record "khamsin_tbu ninth pass") left the top SIGNOFF FAIL with 22 checks
passed: parasitics failed on four split leaf clock nets that its global-route stage split
after its global route and that were never routed, and routing (11 markers and 4 opens), drc
(5), lvs (1 short, 4 opens), slack (setup -27.8 ps, hold -9.7 ps at SS) and electrical (126
pins over the 0.32 ns slew limit at SS) stayed open. The tenth pass keeps the RTL (freeze
commit c71c5b1), the partition, the placement and the eighth pass's clock tree, and runs the
top again from the global route, with the split fix of the ninth pass's last commit, a second
slew repair at global route and the timing ECO in the chain to the final database. Figures
are the stage logs' own lines and sign-off's reports; the analysis runs named below were
scratch sessions in odb and Tcl on the ninth pass's databases, not in the repository.

Causes read
-----------

Slew. Of the ninth pass's 126 pins over the limit, 63 were inputs of long-wire buffers that
the global-route stage's slew repair had put in. Read on the ninth pass's final database,
``wire10777`` (a BUFx16f in the north strip at y = 278.6 um) drives ``wire10776`` in the hub
band at y = 153.9 um, straight across u_port1: its global route and its detailed route
agree, 79 um on M2 and 139 um on M3 down the west channel round the partition, and its load
read 575 ps. The repair places such buffers along the net's Steiner tree, which crosses the
partition, and times the new nets on that estimate; only the incremental global route after
the repair sends them round the partition on the thin layers, and nothing times them again
before the detailed route. 17 more were the partitions' ``dn_data`` pins, each fed by a
column's BUFx2 in the north strip over 127 um of M7 and 50 um of M6 (the DMA bus nets keep
dont_touch, so the repair leaves them alone), and 4 were u_port3's and u_port4's scan inputs,
fed by BUFx4 port buffers 142 um up a channel on M3.

ECO timing. The ninth pass's timing ECO read +10.05 ps of setup before its route and
-17.07 ps once routed. On its worst path (the fault log's ``record_pop[4]`` to column 2's
fault-queue clock-gate enable) the only edit was a Vt swap of ``u_fault_log._3373_``, a
BUFx3 at fanout ten; the path's cells and the route of every other stage came out as before
the ECO. The edit session estimated each net of a swapped or resized cell as a Steiner tree
from placement from then on, though a Vt swap keeps its wires, and read 1,238.5 ps of
arrival where the routed ECO read 1,270.2 ps.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - global route (``top_route.tcl``)
     - the four leaf clock nets still over 45 ps after upsizing are split inside
       ``global_route -start_incremental`` / ``-end_incremental`` (the ninth pass's last
       commit), so that their halves get guides
   * - global route
     - after the slew repair, the repaired nets are legalized and routed globally, timed on
       those routes, and the slew repair runs a second time (10% slew margin); run inside an
       incremental route, which routes each buffered net again as it goes, the second repair
       had not ended after 11 minutes and was stopped
   * - global route
     - before the timing repair, parasitics are estimated from placement and then from the
       global route: after the second repair, the clock drivers that the stage resizes left
       their nets invalid and the setup repair stopped with EST-0104 (inconsistent
       parasitics state); an estimate from the global route alone does not clear that state
       (tried in a scratch session on the ninth pass's route), one from placement does
   * - ECO (``top_eco.tcl``)
     - the timing scope estimates the edited nets from its own global route instead of
       placement, with the extracted parasitics on every other net; setup margin 20 ps (was
       10); after the setup and hold repairs, each driver of a net with a load over the slew
       limit is upsized in its own Vt where a size brings the loads under the limit, and
       kept otherwise
   * - ECO route (``backend_top.mk``)
     - a start that stops on a pin with no access point (DRT-1231) adds that pin to
       ``ECO_NO_ACCESS`` and starts again, up to three starts
   * - final database (``backend_top.mk``)
     - from the ECO's routed database (``TOP_FINAL_FROM`` now ``5_3_eco``), after the
       results below

Tried on the ninth pass's route before this pass (scratch sessions): with the edited nets
estimated from the global route, the ECO's setup repair read +20.11 ps; with the slew
upsizes after it, +14.36 ps setup, +10.26 ps hold and 50 pins over the slew limit (126
before). With the slew upsizes before the setup repair, the resizer's buffering and its setup
repair both stopped with EST-0104 (the upsizes are odb edits outside the resizer), with the
edited nets estimated from placement or from the global route alike.

Global route
------------

The stage put 456 buffers beside partition output pins and upsized 592 input port buffers, as
in the ninth pass. Overflow after 8 congestion iterations was 4,050 (M3 2,612, M5 1,142, M7
226), as in the ninth pass. Before repair the stage read -97.81 ps setup and -1.65 ps hold.
The first slew repair inserted 427 buffers on 232 nets. Timed on the global routes of the
repaired nets, 153 pins were over the limit (worst ``wire10796/A`` 607 ps); the second repair
inserted 143 buffers on 103 nets and left 142, of which 84 output-port buffers and 43
partition pins on DMA bus nets, whose global routes are not the straight M7 routes that the
detailed route takes (the ninth pass's final database had no output-port buffer over the
limit), 14 long-wire buffers and one load-splitting buffer. The clock-slew fix resized 10 leaf
drivers and split the
same four fault-log and hub leaves as in the ninth pass, now inside the incremental route.
The setup repair stopped at -9.41 ps (3 endpoints; RSZ-0062), hold repair inserted 107
buffers, and the stage ended at -9.41 ps setup and +12.01 ps hold (1,123 s, 2.6 GB).

Detailed route
--------------

Eleven passes with 10 threads, 3,433 s, 21.5 GB at most:

.. code-block:: none

    pass  0      1     2     3    4    5   6   7   8   9   10  11
    viol  16078  3143  2750  343  134  64  47  43  37  36  34  34

Of the 34 markers, 29 are M3 shorts and spacing against the grid's via stacks in the hub
band and the north strip above it, which the final stage takes out. The others are
``net3268`` again (the net from ``wire3268`` in the hub band to the fault log's
``g_offer[2]`` register ``q[15]`` in the north strip, routed 129 um up the channel between
u_port3 and u_port5 on M3 and then over u_port3's north-east corner on M7, coming down
through its M6 at x = 267.3 to 268.4 um, y = 273.34 um: 3 markers), and two M3 spacing
markers against VSS at y = 149.5 and 150.1 um under column 2.

Final stage on the route without the ECO (scratch)
--------------------------------------------------

A final stage on this route in a scratch folder (``FINAL_FROM=5_route``) read on its own
extraction -27.64 ps setup at SS (the same ``record_pop[4]`` path) and -12.40 ps hold at SS
(``u_column1.offered_lost[6]`` to the scan input of a ``g_offer[1]`` register, clocked at
613.9 ps against 415.3 ps at the launch), with 62 pins over the slew limit in its report
(126 in the ninth pass). It was not signed off.

ECO
---

``make eco-top`` (timing scope, 10 threads) on the route above. On the extracted parasitics
the edit session read -27.64 ps setup and -12.40 ps hold before the edits and +20.83 ps and
+10.13 ps after them: the setup repair resized 7 cells (2 up, 5 Vt swaps), the hold repair
inserted 15 buffers, and the slew step resized 26 drivers and kept 29 others whose largest
size stayed over the limit; 30 pins were still over the limit after the edits. 58 cells were
new, resized or reconnected (5 more Vt swaps in place), and the wires of 4,623 nets (those of
the 3,192 cells edited or within 2 um of one) were destroyed (extraction 27 s, edits 77 s).

Its route ran alone on the machine, without a stop on DRT-1231, and ended after pass 10
(4,280 s, 27.1 GB at most):

.. code-block:: none

    pass  0      1     2    3    4   5   6   7   8   9   10
    viol  11094  1025  721  172  80  52  31  31  13  12  12

The final stage on it (``make final-top TOP_FINAL_FROM=5_3_eco``) took out 6 grid stacks
against signals (7 markers against the grid, none kept) and read on its own extraction
-30.90 ps setup at SS and +4.59 ps hold, with 41 pins over the slew limit in its report.

The setup repair's +20.83 ps did not hold. Its worst path is the same ``record_pop[4]``
path, whose one edit was ``u_fault_log._3373_`` from BUFx2 in SLVT to BUFx3 in LVT: the edit
session read the path's arrival as 1,219.5 ps after the repair (1,277.8 ps before it), and
the routed database reads 1,281.8 ps. The session's estimate from its own global route
printed over 1,000 pins of routed nets without a route (EST-0026, the message limit), so the
nets that the repair touched were estimated short. This is the likely cause; the nets of
``_3373_`` were not read one by one. Against the route without the ECO, the routed ECO meets
hold (+4.59 ps, was -12.40 ps at SS), leaves fewer slew pins (41 against 62) and fewer router
markers (12 against 34), and misses setup by 3.3 ps more; the chain now takes it.

Whole sign-off run
------------------

On the final database from the ECO (``signoff run signoff/khamsin_tbu.toml -j 12 --record``;
runs/signoff.csv holds its figures):

.. list-table::
   :header-rows: 1

   * - Item
     - Ninth pass
     - Tenth pass
   * - router markers / opens
     - 11 / 4
     - 7, all on ``net3268`` at u_port3's east edge (5 M6 shorts, 1 M4 and 1 M5 spacing,
       at x = 267.3 to 268.4 um, y = 271.18 um); no open
   * - LVS
     - 1 short, 4 opens
     - 1 short (VSS to ``net3268`` on V6), no open
   * - parasitics
     - fail: 4 nets without parasitics
     - pass (its pending row removed)
   * - setup, SS
     - -27.8 ps, 4 endpoints
     - -30.9 ps, 1 of 15,150 endpoints (``record_pop[4]`` to column 2's ``g_fault[0]``
       fault-queue gate enable)
   * - hold
     - -9.7 / -4.8 / -3.6 ps (SS / TT / FF)
     - met at every corner
   * - pins over the slew limit
     - 126 at SS
     - 40 at SS, 34 at TT and FF (worst 0.584 ns at ``wire2311/A``)
   * - DRC markers beyond a stock block's
     - 5
     - 2 (M6.AUX.3 bends at ``net3268``'s short)
   * - IR drop, VDD / VSS
     - 1.84% / 1.979%
     - 1.85% / 2.016% (limit 2%), the worst point at ``input158`` on the north edge
   * - power (sign-off's figure)
     - 394.23 mW
     - 394.24 mW

Its summary line (drc last, at 1,894 s):

.. code-block:: none

    SIGNOFF FAIL khamsin_tbu (not signed off): 22 passed; failed: ir, parasitics; open:
    routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The parasitics check failed only on its pending row of the ninth pass, under which nothing
failed; the row is removed. IR drop on VSS is over its limit by 0.016 points, at the DMA
input port buffers that the ninth pass upsized to BUFx6f (1.979% there); the ECO's slew step
upsized 26 more drivers. It is a new pending row. The clocks and crossings checks pass with the
split leaves routed.

Project checks on this database's netlists (sign-off's layout/final.v of both levels):

* scan shift (``make scan-shift-top``): PASS, 36 chains of khamsin_tbu shift as traced
  (45,433 flops), 1,441 s of simulation;
* scan paths (``make scan-paths``): PASS, 36 scan_in ports, 32 of 32 partition scan_in pins;
* four-state (``make fourstate-final``): PASS at both levels;
* BIST on netlists (``make bist-netlist``): PASS at both levels;
* targets (``make targets``): PASS;
* flat IR (``make flat-ir``): PASS every partition and rail, 2.509% at most (u_port4, VSS)
  at 1.15 times the virus power against 3.0%;
* flat timing (``make flat-timing``): FAIL in func at SS, setup -30.9 ps with -111.8 ps in
  all and hold +4.6 ps: beside the ``record_pop[4]`` path, four registers of u_port2's
  request skid buffer (``u_skid.data[46]``, ``[58]``, ``[47]``, ``[48]``) miss setup by 6.4
  to 13.8 ps, paths that sign-off's slack check, which times the partition by its Liberty
  view, does not show; not analysed further in this pass. Func at FF and shift at both
  corners pass (hold +8.9, +36.5 and +11.7 ps).

Open, and not tried in this pass
--------------------------------

* Routing, LVS and DRC: ``net3268`` alone. It joins ``wire3268`` in the hub band to a
  fault-log register in the north strip, 126 um apart across the top of the channel between
  u_port3 and u_port5, where the hub's logic in the north strip is densest, and the router
  cuts the corner over u_port3 on M7 and comes down through its M6. A net of the same name came
  down at
  the same edge in the ninth pass. Moving the register or the buffer, or a guide for that net in
  the channel, was
  not tried.
* Setup: the ``record_pop`` to fault-queue gate path (-30.9 ps). The gate's clock pin is
  97.8 ps ahead of the launching register, and the path crosses the hub on two BUFx16f
  repeaters (176 ps). The ECO's estimate of touched nets is wrong in both forms tried
  (Steiner trees from placement, 32 ps early in the ninth pass; the session's own global
  route, 62 ps early here); keeping the extracted parasitics on resized nets was tried only up to the edit session: in a
  scratch session on this pass's route with no estimate at all (the extracted parasitics
  alone, which the resizer then leaves on the nets it resizes), the setup repair ran without
  EST-0104, resized 14 cells (5 up, 9 Vt swaps) and read this path at 1,229.7 ps of arrival
  (+20.38 ps); it was not routed.
* Flat timing: u_port2's skid registers, 13.8 ps short at SS through the hierarchy.
* Slew: 40 pins at SS, mostly long-wire repair buffers' inputs; their routes were not read
  one by one in this pass.
* IR: 2.016% on VSS at the north edge's input port buffers.
* ``make signoff`` end to end was not run in this pass.

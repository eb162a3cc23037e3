khamsin_tbu ninth pass
======================

The eighth pass (record "khamsin_tbu eighth pass") left the top SIGNOFF OPEN with six checks
open: routing (43 router markers), drc (4), lvs (8 shorts), slack (setup -30.7 ps at SS,
output setup -20.2 ps), clocks (69.4 ps of clock slew at TT on three fault-log registers) and
electrical (197 pins over the 0.32 ns slew limit at SS). The ninth pass keeps the RTL (freeze
commit c71c5b1), the partition, the placement and the eighth pass's clock tree, and runs the
top again from the global route. Figures are the stage logs' own lines and sign-off's
reports; the analysis runs named below were scratch sessions in odb and Python, not in the
repository.

Causes read
-----------

Sign-off's 43 router markers (its routing report of the eighth pass) come from two causes.

* 18 markers are six pairs of nets on one M7 track across a whole top-row partition, from
  y = 155.9 to 277.7 um (``dn_data[744]`` and ``net492`` at x = 436.816 um, and five more
  pairs). Over a partition M7 is the only routing layer, so the router cannot jog a net off
  a shared track there. Counted over the global route's guides with the DMA bus nets' straight
  guides added, five gcell columns (0.57 um, 8 or 9 free M7 tracks each) held one or two
  guides more than their free tracks: 11 guides on 9 tracks at x = 167.0 um, 10 on 9 at
  x = 372.2 and 436.6 um, 9 on 8 at x = 156.2 and 393.3 um, six too many in all. Each of
  those columns is one where the DMA guide step put a DMA net on its pin's column without
  counting the other nets already guided across it.
* 25 markers lie at u_port3's east edge (x = 268.92 um) and u_port5's west edge
  (x = 280.80 um), at the top of the vertical channel under the hub. Six nets from the hub
  ran over the partition's edge on M7 (``net3277`` at x = 268.048 um from y = 271.1 to
  277.8 um) and came down through the partition's M6 to the channel: M6 shorts against the
  partition's supply rails and the edge-strip obstructions, and M4 and M5 spacing at the
  partition's edge. The router's own report of the route lists the same 18 M7 shorts
  (each as one marker 122 um long) and the same channel-edge markers, so it saw them and
  could not mend them.

The 47 output-port buffers over the slew limit read a partition's ``rsp_data`` pin across
the partition: the partition's constraints put 5 fF on every output, and the top's net is
about 125 um of M7 (22 fF and more) plus the port buffer. The 34 partition input pins over
it are DMA inputs driven by BUFx4 port buffers over the same distance. The placement stage
marks every DMA bus net dont_touch, so that no repeater lands on it, and the repair leaves
both alone.

The DMA net search of the placement and guide steps also took one net of each partition
that is not a DMA net: ``p<N>_rsp_data[51]`` is wired straight to the partition pin with no
port buffer, and the search then took the last single-load net of the partition,
``update_done``, which runs 10 um in the middle channel to its column node. That net was
guided on M7 and marked dont_touch; harmless there, it is left in the placement stage, which
this pass does not run again, and the guide step now skips such a port.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - global route (``top_route.tcl``, ``top_dma_buffers.tcl``)
     - a BUFx6f beside each partition output pin that drives a DMA bus net (456), in the
       middle channel in front of the pin, so that the partition's driver sees a short wire
       and the buffer drives the long one; the input port buffers of the DMA bus nets (592,
       BUFx4) upsized to BUFx6f in their own Vt; both halves of a buffered net keep the
       placement stage's dont_touch
   * - global route
     - M7 obstructions on a band 1.2 um wide inside each partition's east and west edges (16,
       none crossed by an M7 strap)
   * - global route
     - each clock net still over 45 ps at SS after its driver is upsized is split in two at
       its widest gap (driver copied onto the far group), then upsized again
   * - detailed route (``top_dma_guides.tcl``)
     - a DMA bus net takes its pin's gcell column only if that column still has a free M7
       track over the top-row partitions, counting the global route's M7 guides of every
       other net and the DMA nets already placed, else the nearest column that has one;
       a port wired straight to a partition pin is no DMA net; a pin-side buffer's end gets
       M1 to M5 guides

Counted on the eighth pass's global route (scratch session), the new column choice leaves no
column with more guides than free tracks (six guides too many before), and takes 258 of the
1,056 nets off their pin's column, moves away from M7 straps included.

Global route
------------

The stage put 456 buffers beside partition output pins (the eight ``rsp_data[51]`` outputs
have no port buffer) and upsized 592 input port buffers; legalization moved cells 3.9 um at
most. Overflow after 8 congestion iterations was 4,050 (eighth pass 3,589): M3 2,612, M5
1,142, M7 226 (was 40), M6 34, M4 31, M2 5. Before repair the stage read -97.81 ps setup and
-1.65 ps hold. The slew repair inserted 427 buffers on 232 nets. The clock-slew fix resized
10 leaf drivers and left 4 over 45 ps, the fault log's ``g_offer[1]``, ``g_offer[4]`` and
``g_offer[6]`` leaves and one hub leaf (``clk_hub_net_regs``); each was split (13 loads over
48.4 um, 9 over 51.0 um, 9 over 47.5 um, 10 over 47.8 um), and after the split none was over.
The setup repair stopped at -9.41 ps with 3 endpoints left (RSZ-0062; the worst
``u_port1/rsp_ready``, a DMA input); hold repair inserted 173 buffers. After legalization and
the incremental global route the stage read -9.41 ps setup and -8.04 ps hold (1,168 s,
2.6 GB).

Detailed route
--------------

Eleven passes with 10 threads, 3,938 s, 21.9 GB at most (eighth pass 4,367 s and 36.8 GB):

.. code-block:: none

    pass  0      1     2     3    4    5   6   7   8   9   10  11
    viol  16046  3060  2502  326  110  69  47  46  45  45  44  42

The guide step took 260 of the 1,048 DMA bus nets off their pin's column. No M7 short is
left. Of the 42 markers, 34 are M3 shorts and spacing against the grid's via stacks in the
hub band, which the final stage takes out; the others are two nets that still come down from
M7 through a partition's M6 near its edge: ``net3268`` at u_port3's east edge (M6 from
x = 267.317 um, just inside the M7 band, to the channel, y = 273.34 um) and ``net2256`` at
u_port3's north edge (x = 210.9 um, y = 276.0 um, with a V6 cut-spacing marker).

Final database
--------------

The final stage took out 33 grid stacks against signals and kept one, the only one on its
rail (36 markers against the grid). On its own extraction it read -27.84 ps setup at SS
(total -78.25 ps; the fault log's ``record_pop[4]`` to column 2's fault-queue gate enable)
and -9.66 ps hold at SS (``u_column1.offered_lost[6]`` to the scan input of a
``g_offer[1]`` register, whose leaf the global-route stage split: clock 613.8 ps at the
capture against 414.3 ps at the launch), and 126 pins over the slew limit, none of them an
output-port buffer (63 repair buffers named ``wire*`` after the global route's long-wire
repair, 21 partition pins, 15 fault-log offer registers).

Whole sign-off run
------------------

On the final database above (``signoff run signoff/khamsin_tbu.toml -j 8 --record``):

.. list-table::
   :header-rows: 1

   * - Item
     - Eighth pass
     - Ninth pass
   * - router markers / shorts
     - 43 / 10
     - 11 / 7 (M6: ``net3268`` at u_port3's east edge, ``net2256`` at its north edge), no M7
       short; and 4 open nets
   * - LVS
     - 8 shorts
     - 1 short (VDD to ``net2256`` to ``net3268``), 4 opens
   * - parasitics
     - pass
     - fail: 4 of 37,795 loaded nets have no or partial parasitics at each corner
   * - setup, SS
     - -30.7 ps, 3 endpoints
     - -27.8 ps, 4 endpoints (-78.3 ps in all), ``record_pop[4]`` to column 2's fault-queue
       gate enable
   * - output setup, SS
     - -20.2 ps
     - met
   * - hold, SS / TT / FF
     - +4.7 / +3.3 / +4.2 ps
     - -9.7 / -4.8 / -3.6 ps (2 or 3 endpoints each: a column register to a ``g_offer[1]`` or
       ``g_offer[3]`` register of the fault log)
   * - clocks
     - clock slew 69.4 ps at TT
     - pass (its pending row removed); see below
   * - pins over the slew limit, SS
     - 197 (47 output-port buffers)
     - 126 (no output-port buffer; worst 0.575 ns at ``wire10776/A``)
   * - DRC markers beyond a stock block's
     - 4
     - 5 (4 M6.AUX.3 and 1 V6.S.1-2-3, at the two M6 shorts on u_port3's edges)
   * - IR drop, VDD / VSS
     - 1.62% / 1.80%
     - 1.84% / 1.979% (limit 2%), the worst points at input port buffers on the north edge
       (``input368``, ``input158``)
   * - power (sign-off's figure)
     - 392.53 mW
     - 394.23 mW

Its summary line (3,330 s, drc last):

.. code-block:: none

    SIGNOFF FAIL khamsin_tbu (not signed off): 22 passed; failed: parasitics, clocks; open:
    routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The clocks check failed only on its pending row of the eighth pass, under which nothing
failed; the row is removed. The IR drop rose by about 0.2 points on each rail, with the
worst points now at the north edge's input port buffers, which this pass upsized from BUFx4
to BUFx6f: it passes, with 0.02 points left on VSS.

The four open nets are the halves that the global-route stage split off four leaf clock nets
(``clknet_3_1__leaf_u_fault_log.g_offer[1].u_offer.gated_clk_split`` and three more). The
stage split them after its global route, by odb edits made before its incremental global
route was started, and that route left them without guides (0 guides each in the stage's
database, against 3 to 19 for the nine nets the tree stage split), so the detailed route did
not route them. The clocks check passes, but the registers on those four
nets are timed without wire, so its pass does not cover them; the parasitics check fails on
the same four nets. Two of the hold misses end on ``g_offer[1]`` registers, one of the split
leaves. The stage now routes the split nets globally between ``global_route
-start_incremental`` and ``-end_incremental``; a scratch run of the changed stage from the
same tree database gave each of the four nets guides (28 to 49) and read -9.41 ps setup and
-0.41 ps hold at its end (this run read -8.04 ps hold). The detailed route was not run on it.

The slew pins that are left: ``wire10776`` is a BUFx12f in the middle channel fed by a
BUFx16f 125 um north of it in band 0 (``net10777``); with four like nets (``wire10786``,
``wire10794``, ``wire10788``, ``wire10778``) it is a long-wire buffer that the global-route
stage's repair put in, whose net the detailed route took another way than the global route's
estimate. Not analysed further in this pass.

Project checks on this database's netlists (sign-off's layout/final.v of both levels):

* scan shift (``make scan-shift-top``): PASS, 36 chains of khamsin_tbu shift as traced
  (45,433 flops), 1,690 s of simulation;
* scan paths (``make scan-paths``): PASS, 36 scan_in ports, 32 of 32 partition scan_in pins;
* four-state (``make fourstate-final``): PASS at both levels;
* BIST on netlists (``make bist-netlist``): PASS at both levels, all 40 macros;
* flat IR (``make flat-ir``): PASS every partition and rail, 2.509% at most (u_port4, VSS)
  at 1.15 times the virus power against 3.0%;
* flat timing (``make flat-timing``): FAIL in all four runs (func and shift, slow and fast):
  the four unrouted split nets' drivers have no parasitics, and the script does not time a
  netlist with a driver left without them;
* targets (``make targets``): PASS.

ECO (timing scope, outside the chain)
-------------------------------------

``make eco-top`` with ``ECO_SCOPE=timing`` on the routed database. The first start of its
route was killed for memory beside the whole sign-off run (the machine's 47 GB shared with
the sign-off's checks), 511 s in; the extraction and edit sessions were not repeated after
it. On the extracted parasitics the edit session read -27.84 ps setup and -9.66 ps hold
before the edits and +10.05 ps and +10.26 ps after them: 9 cells resized (7 up, 2 Vt swaps)
and 35 hold buffers; 77 cells new, resized or moved, and the wires of 4,203 nets (those of
the 2,851 cells edited or within 2 um of one) destroyed. Its full global route gave the four
split clock nets guides (22 to 45 each).

The route's second start (10 threads, alone on the machine) read 10,954 violations after
pass 0 and 1,158 after pass 1, and stopped in pass 2 on a pin with no access point
(DRT-1231, ``u_miss_arbiter.g_offer[3].u_offer.q[18]$_DFF_P_/SE``, a register that the ECO
had not touched), 2,245 s in, 21.7 GB at most. The route now takes such pins in
``ECO_NO_ACCESS`` and destroys the wires of every net on their cells and on the cells within
2 um before it starts (104 nets for this pin). Its third start, with that pin, was killed
for memory in pass 0 (444 s in) beside a CI run of the repository on the same machine.

The fourth start, with the same pin and alone on the machine, passed pass 2 and ended after
pass 10 (3,243 s, 21.9 GB at most):

.. code-block:: none

    pass  0      1     2    3    4    5   6   7   8   9   10
    viol  11208  1164  775  222  102  75  49  47  45  45  44

A final stage on it in a scratch folder (``FINAL_FROM=5_3_eco``) took out 26 grid stacks
against signals (29 markers against the grid, none kept) and read on its own extraction
-17.07 ps setup at SS (total -44.57 ps) and +7.57 ps hold, with 120 pins over the slew limit
in its report: the ECO's +10.05 ps setup before its route did not hold after it, and its hold
repair did. Sign-off was not run on it, and it stays outside the chain.

Open, and not tried in this pass
--------------------------------

* The four split clock nets: the global-route stage now routes them globally (commit after
  this pass's flow); the stage and the detailed route were not run again.
* Routing: ``net3268`` and ``net2256`` come down from M7 through u_port3's M6, one just
  inside the new M7 band at its east edge, the other 1.5 um inside its north edge, where no
  band stands.
* Timing: setup at the fault log's ``record_pop`` registers and the small hold misses wait on
  a routed ECO.
* Pin slew: the long-wire repair buffers of the global route whose nets the detailed route
  took elsewhere (``wire10776`` and its like nets out of band 0).
* IR: the upsized DMA input port buffers raised the drop to 1.979% on VSS against 2%.
* The placement stage's DMA net search marks ``update_done`` of each partition dont_touch
  (see Causes read); not changed, since the placement was not run again.
* ``make signoff`` end to end was not run in this pass.

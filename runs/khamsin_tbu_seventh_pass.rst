khamsin_tbu seventh pass
========================

The sixth pass (record "khamsin_tbu sixth pass") left the top with 46 router markers and 23
shorts in sign-off's routing check, setup -66.2 ps and hold -35.5 ps, and a routed-database
ECO that its incremental global route had spoiled. The seventh pass keeps the RTL (freeze
commit c71c5b1), the partition and the sixth pass's databases up to the detailed route
(5_route.odb), and changes the ECO and the final stage. Figures are the stage logs' own lines
and sign-off's reports; the analysis runs named below were scratch sessions in sta and odb,
not in the repository.

Causes read
-----------

Clock arrivals at every register clock pin, read in sta on sign-off's SS and FF parasitics of
the sixth pass's final database (mean per group, ps):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS
     - FF
   * - column 0, middle channel
     - 554.7
     - 333.8
   * - column 0's message FIFOs, band above column 0
     - 629.9
     - 414.5
   * - column 3, middle channel
     - 541.4
     - 330.0
   * - column 3's message FIFOs, band above column 3
     - 541.7
     - 339.9
   * - fault log, hub band
     - 597.9 (max 670.8)
     - 358.9

Column 0's message FIFOs are clocked 75 ps (SS) and 80 ps (FF) after column 0's own
registers, which is the sixth pass's worst hold path (record_data[158] to a message FIFO's
scan input, -35.5 ps at FF). The band's delay chain starts at the end of the net
``clk_tap0_net``, which runs from the tap buffer in the middle channel at (74.1, 149.6) um to
the chain's first buffer at (107.8, 282.7) um: 130 um of its guides are on M7, and its last
stage reads 147.4 ps at SS. The tree stage's estimate had balanced band 0 to within 6 ps.

The worst setup path (fault log ``record_pop`` to column 3's fault-queue gate enables, -66.2
ps) crosses the top-row partitions on repeaters; one of them, ``wire4399``, reads 234.9 ps
for 14.9 fF at SS.

The incremental global route of the ECO reroutes the nets of resized cells as well as new
ones, and sends them round the congested hub band: ``u_miss_arbiter._0095_``, whose pins lie
28.5 x 1.5 um apart, had 82 um of guides in the global-route database and 931 um after the
ECO's incremental route (``u_miss_arbiter._0102_``: 98 um, then 988 um).

The router's own report of the sixth pass (5_route_drc.rpt) had 34 violations. 26 of them
lie between a signal and the grid's VDD or VSS on M3, nearly all in the hub band (x 250 to
318 um): each M7 strap meets every rail of its net with a stack of vias and pads on M3 to M6,
one every 0.54 um along the strap, and a signal that the router runs along a strap on M3
overlaps several stacks (``message[56]``: three in a row at x = 263.448 um).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - ECO (``make eco-top``, outside the chain)
     - edited nets whose guides run more than twice their pins' half-perimeter plus 40 um get
       a guide over their pins' box, one gcell wider, on M2 to M7 (nets whose box reaches a
       partition keep their own guides beside it); repair margins 20 ps setup, 15 ps hold,
       20 ps slew (were 10, 12, 10)
   * - final (``make final-top``)
     - takes out each grid via stack (V2 to V6 with its M3 to M6 pads) that the route's
       report finds against a signal, unless it is the only stack of its net on that rail;
       reads the route's database (5_route), or the ECO's with ``TOP_FINAL_FROM=5_3_eco``

ECO
---

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth pass
     - Seventh pass
   * - cells new, resized or reconnected
     - 846
     - 1,962
   * - slew buffers (repair_design) / hold buffers
     - 128 / 200
     - 352 / 556
   * - WNS / hold before routing
     - +11.1 / +12.1 ps
     - +11.1 / +15.0 ps
   * - edited nets given box guides
     - none
     - 361 of 6,262 (84 beside their own guides)
   * - violations after pass 0 of the route
     - 19,082
     - 62,354
   * - violations after pass 10
     - 54
     - 752
   * - route time, peak memory (10 threads)
     - 61 min, 35.1 GB
     - 99 min, 23.0 GB
   * - final stage on the routed ECO, WNS / hold
     - -3,486.5 / -1,602.6 ps
     - -1,601.5 / -1,597.1 ps

The box guides shortened the edited nets but crowded them: M6 shorts alone were 279 of the 752
violations. The routed ECO's worst hold path ends on a fault-log offer register whose clock
arrives at 2,172.7 ps at SS; its clock driver was among the resized cells, so its leaf net was
routed again. The ECO therefore stays outside the chain, as in the sixth pass. Its last
figures were read by running the final stage on 5_3_eco.odb in a scratch folder.

Final database
--------------

The final stage on the sixth pass's routed database took out 23 stacks and kept 1 (VSS at
(272.540, 44.820) um, the only stack on a rail of the middle channel's ring-node rows). Its
timing is the sixth pass's: -66.15 ps WNS and -35.46 ps hold in the stage's own report.

A first version took out that stack as well. Sign-off's grid check then failed with 46 VSS
pins of the ring node's rows cut off (u_ring_node._1050_ and others), LVS read the same as an
open, and the IR check stopped on a VSS net in two pieces; hence the rule that a rail keeps
its last stack.

Sign-off of this database with ``--only routing,grid,lvs,ir`` (scratch configuration pointing
at the same database) read:

.. code-block:: none

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  routing      4 of 9 items passed
          fail rules/Metal_Spacing/M3: 1 ... VSS and net5433 at 272.601 44.844 um
          fail rules/Metal_Spacing/M7: 3 ... VDD and net373 at 393.186 216.555 um ...
          fail rules/Short/M6: 4 ... VSS and net2984 at 281.395 273.808 um, VSS and net4972 at 266.608 271.056 um ...
          fail rules/Short/M7: 15 ... dn_data[705] and dn_data[717] at 437.072 216.587 um ...
          fail shorts: 7 shorts: VSS to net4972 on V6 at 266.448 271.056 um, VSS to net2984 on V6
               at 281.424 273.808 um, net220 to net3232 on M7 at 156.560 216.432 um, ...
    FAIL  lvs          6 of 7 items passed
          fail shorts: 6 shorts: VSS to net2984 to net4972, dn_data[705] to dn_data[717], net171 to
               net3622, net184 to net189, net215 to net5023 and 1 more

The routing markers fell from 46 to 23; no M3 short is left. What remains lies on M6 at the
top edge of partitions u_port3 and u_port5 (a signal against the partition's VSS), and on M7
between signals over the top-row partitions (y = 155.9 um and 216.4 to 216.6 um), among them
the two DMA nets that share a track.

Whole sign-off run
------------------

The whole run of the final database (``signoff run signoff/khamsin_tbu.toml -j 10 --record``,
43 min) compares with the sixth pass's as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Sixth pass
     - Seventh pass
   * - router markers, shorts
     - 46 and 23 shorts
     - 23 and 7 shorts
   * - LVS shorts
     - 7
     - 6
   * - DRC markers beyond a stock block's (330 windows)
     - 2 (M6.AUX.3)
     - 2 (M6.AUX.3, the same place)
   * - IR drop (VDD, VSS)
     - 1.61% and 1.76%
     - 1.614% and 1.765%, passes
   * - setup, SS / hold, FF
     - -66.2 / -35.5 ps
     - -66.2 / -35.5 ps
   * - clock slew, TT
     - 67.4 ps, 3 pins
     - 67.4 ps, 3 pins
   * - pins over the slew limit, SS
     - 358
     - 358

.. code-block:: none

    OPEN  routing      4 of 9 items passed
    OPEN  drc          3 of 4 items passed
          fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (281.34, 273.79) in khamsin_tbu, (281.34, 273.82) in khamsin_tbu
    OPEN  lvs          6 of 7 items passed
    OPEN  slack        31 of 39 items passed
    OPEN  clocks       14 of 16 items passed
    OPEN  electrical   7 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN khamsin_tbu (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run reads SIGNOFF OPEN with 23 checks passed, as in the sixth pass; the open checks are
the same six, with their rows in signoff/pending. The DRC markers stand where the router left
an M6 short against u_port5's VSS.

Project checks on this database:

* flat IR (``make flat-ir``): PASS every partition and rail, 2.506% at most (u_port4, VSS) at
  1.15 times the virus power against 3.0%;
* flat timing (``make flat-timing``): FAIL in the functional mode, setup -66.2 ps (total
  -2,328.1 ps; the sixth pass read -2,586.9 ps) and hold -34.0 ps at SS, hold -35.5 ps at FF,
  the same worst paths as the slack check; the shift mode passes at both corners (hold +28.5
  ps at SS, +4.2 ps at FF).

The final netlist equals, byte for byte, the one that the final stage writes from the same
route without taking out stacks (compared in a scratch folder). The scan shift, scan-path,
four-state and BIST runs of the sixth pass were made on the netlist of that stage from the
same route, and were not run again. ``make signoff`` end to end was not run.

Open, and not tried in this pass
--------------------------------

* Clock: a repeater on ``clk_tap0_net`` (or the band chain's first buffer near the tap) so
  that band 0's message FIFOs are not 75 ps late; this is the sixth pass's hold miss.
* Routing: the M6 shorts at the top-row partitions' north edge and the M7 shorts over them
  need the nets routed again. The hub band's cells fill 40 to 69% of the area over x = 220 to
  320 um (counted on the routed database in 20 x 6 um bins, 69% at x = 260 to 280 um),
  against under 35% in most of the rest of the band.
* ECO: a route of the edited nets alone on the kept wires, where pass 0 does not start from
  every net of the block.

khamsin_tbu fifth pass
======================

The fourth pass (record "khamsin_tbu fourth pass") reached a final database whose whole
sign-off run read setup -228.8 ps, hold -16.1 ps at FF, removal -56.4 ps in shift, 64.6 ps
of port skew, 97.2 ps of clock slew at TT, 357 pins over the slew limit and 43 routing
shorts. No timing ECO had been run on the top. The fifth pass starts again from the same RTL
(freeze commit c71c5b1) on a partition rebuilt from a clean build folder, and changes the
top's placement, clock tree and the stages after detailed routing. The partition's rebuild
gave the same figures as its ECO run of record "tbu_port routing and final database" (setup
+6.3 ps at SS, hold +12.6 ps at FF), and its whole sign-off run again reads SIGNOFF PASS
with 28 checks passed and runs/signoff.csv unchanged. Figures are the stage logs' own
lines, slow corner, unless a sign-off run is named.

Causes found
------------

The balance of the top's clock tree aimed every group of top registers at the partitions'
registers, taking a partition's insertion delay from its slow view. The view's
``max_clock_tree_path`` (357.7 ps) is the partition's latest register, while the mean
latency of its 4,820 registers behind the ``clk`` pin is 257.0 ps (the partition's final
report). The port budgets of both levels count from each level's mean arrival, so the top's
registers stood about 100 ps late against the partitions'. The first build of this pass,
balanced that way, read -71.7 ps of setup after the clock tree's repair, on the ``rsp_ready``
and ``req_valid`` inputs into the partitions, with 7,572 hold buffers; at global route it
read -301.8 ps.

Column 3's worst path of the fourth pass, from its reset register to ``offered_lost[6]``,
ran through three BUFx2 that synthesis had put at the module boundaries of the reset net.
Placement put each between the loads of the middle channel and those of the band, and the
net crossed the top-row partition twice (-146.9 ps on that build's global-route database
with placement parasitics).

The fourth pass's removal miss in shift had no counterpart in the flow: the functional
constraints leave the reset inputs' hold out, so no repair saw the synchronizer's removal
check (-67.3 ps after the tree on this pass's first build).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - placement
     - the synthesis buffers on the five reset registers' nets (20) taken out before global
       placement, so the slew repair buffers each net by where its loads stand
   * - clock tree
     - each group balanced to the partition's mean register latency from its final report;
       the reset inputs' removal at their synchronizers timed as the shift mode does, so
       that the hold repair meets it; clock drivers upsized while their clock pins read over
       55 ps at SS; port registers more than 20 ps ahead of the mean put behind delay chains
   * - detailed route
     - the DMA bus guides as a shared procedure, unchanged
   * - ECO (new stage, ``make eco-top``)
     - extraction in a session of its own; slew drivers upsized, the resizer's slew
       repair, the clock fixes again, setup and hold repair at both corners with margins of
       10 and 12 ps; DMA bus nets kept from buffering and guided straight again when their
       drivers change; edited cells legalized with all others locked; the nets of edited,
       moved and neighbouring cells and of the routing violations routed again

Stages
------

The first column is this pass's first build, with the balance aimed at the view's latest
register and the reset buffers left in; it was stopped early in detailed routing once the
cause was found. The second is the build of record.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fourth pass
     - Fifth pass, first build
     - Fifth pass
   * - placement WNS
     - 0
     - 0
     - 0
   * - delay buffers in the balance (hub, sync)
     - not recorded
     - 12, 28
     - 6, 23
   * - clock tree WNS / hold after repair
     - -64.7 / +14.5 ps
     - -71.7 / +14.4 ps
     - -0.7 / +14.2 ps
   * - hold buffers of the tree's repair
     - 6,436
     - 7,572
     - 5,599
   * - global route overflow (M2, M4, M6)
     - 62
     - 99
     - 88
   * - global route WNS / hold after repair
     - -359.7 ps / not recorded
     - -301.8 / -49.0 ps
     - -99.1 / -37.8 ps
   * - detailed route
     - 56 violations after pass 11, 77 min on 10 threads, 36 GB
     - stopped
     - 61 violations after pass 11, 62 min on 10 threads, 37.1 GB
   * - extracted WNS / hold (routed database, flow constraints)
     - not run
     - not run
     - -125.5 / -45.6 ps

At global route the halved M3 and M5 channel regions showed 2,598 and 867 gcells of
overflow against half their tracks. The clock-driver upsizing took two leaf buffers up at
the tree stage. The port-register delay chains put 14 hub registers of the walker ports,
66.8 to 92.0 ps ahead of the mean, behind chains of four or five BUFx2; after legalization
none was more than 20 ps ahead. The tree stage's final report has the hub 4.9 ps and the clk
reset synchronizer 3.9 ps ahead of the partitions' registers, against the balance's aim of
30 ps: the hub's mean rose about 25 ps between the end of the balance loop and that report
(port-register chains, legalization and repair came between); the cause was not found.

ECO stage
---------

On the routed database, extracted in its own session (28 s), the flow's constraints read
-125.5 ps of setup (column fault-queue clock-gate enables, from ``record_pop``), -45.6 ps of
hold (scan-data pins of a column message FIFO and the fault log's offer registers). The
stage resized 178 slew drivers, the resizer then buffered the 205 nets still over the slew
limit (124 buffers), eight clock drivers were upsized (three clock nets stay over 55 ps at SS, the
worst 106.6 ps on a hub leaf net with its driver at BUFx24: the wire, not the driver,
sets it), setup repair resized 62 cells (39 Vt swaps) and hold repair added 160 buffers.
Before routing again the timer read +10.0 ps of setup and +12.2 ps of hold; 781 cells were
new, resized or reconnected and 25 more swapped Vt in place.

Its detailed route did not finish. In the first run (3,683 nets to route again) pass 0 left
23,542 violations and pass 1 851, and pass 2 stopped on DRT-1231: pin
``u_column1.g_message[0].u_message_fifo.g_entry[0].u_entry.q[90]$_DFF_P_/D`` had no access
point, on a net that the ECO had not touched. The second run also routed the nets of the
6,013 cells beside an edited or moved one (11,981 nets in all) and retries after a DRT-1231
with that pin's net cleared; pass 0 left 31,722 violations, pass 1 1,720, and pass 2
stopped again, on ``u_column1.g_message[1].u_message_fifo.g_entry[1].u_entry.q[60]$_DFF_P_/SI``.
Each retry starts the route again from pass 0 (about 40 minutes), so the run was stopped.
The final database is therefore the routed one without the ECO, and ``make eco-top`` stays
outside the chain to GDS.

Sign-off
--------

The whole sign-off run of the final database (``signoff run signoff/khamsin_tbu.toml -j 10
--record``) compares with the fourth pass's as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth pass
     - Fifth pass
   * - setup, SS
     - -228.8 ps, 131 endpoints
     - -125.5 ps, 45 endpoints
   * - output setup, SS
     - met
     - -13.7 ps, 2 endpoints
   * - hold, FF
     - -16.1 ps, 20 endpoints
     - -45.6 ps, 12 endpoints
   * - removal, shift
     - -56.4 ps
     - met
   * - port skew, SS
     - 64.6 ps (limit 47)
     - 125.1 ps, 240 of 250 port registers
   * - clock slew, TT
     - 97.2 ps (limit 60)
     - 107.5 ps, 10 pins
   * - pins over the slew limit, SS
     - 357
     - 342
   * - router markers, shorts
     - 74 and 43 shorts
     - 64 and 30 shorts
   * - DRC markers beyond a stock block's (330 windows)
     - 5
     - 7 (6 M6.AUX.3, 1 V6 spacing)
   * - LVS shorts
     - 7
     - 5
   * - IR drop (VDD, VSS)
     - passes at 392.5 mW
     - 1.68% and 1.86% at 392 mW, passes

.. code-block:: none

    fail setup/func/SS: -0.12548 ns (at least 0), u_fault_log.record_pop[2]$_SDFF_PN0_/QN to
         u_column1.g_fault[0].u_fault_queue.g_entry[1].u_entry.u_gate.u_icg/ENA; 45 of 15150 endpoints miss
    fail output_setup/func/SS: -0.013709 ns (at least 0), u_clk_reset_sync.reset_stage2$_DFF_PN0_/QN
         to walk_fill_ready; 2 of 610 endpoints miss
    fail hold/func/FF: -0.045591 ns (at least 0), u_column0.record_data[158]$_SDFF_PN0_/QN to
         u_column0.g_message[1].u_message_fifo.g_entry[0].u_entry.q[93]$_DFF_P_/SI; 12 of 15108 endpoints miss
    fail port_skew/func/SS/clk: 0.12511 ns (at most 0.04715),
         u_fill_distribution.u_fill_queue.g_entry[1].u_entry.q[25]$_DFF_P_/CLK at 0.6606, mean 0.5355
    fail slew/func/TT: 107.48 ps (at most 60), u_bist_control.taken[4]$_SDFF_PP0_/CLK; 10 of 6877 pins over
    fail shorts: 5 shorts: VDD to VSS to clknet_3_5_0_u_fault_log.g_offer[2].u_offer.gated_clk to message[77], ...

The run reads SIGNOFF OPEN with 23 checks passed. Lock, placement, size, structure, design, equivalence, parasitics, grid, corners,
crossings, RTL, macros, power, exceptions, constrained, SDC, bench, coverage, IR, gate-level
simulation and mutants pass. Routing, DRC, LVS, slack, clocks and electrical stay open, with
their rows in signoff/pending.

The balance met its aim at the tree stage and lost it after extraction: the hub's port
registers read 660.6 ps at SS against the top registers' mean of 535.5 ps, while the tree
stage's estimate had the hub within 36 ps of every column node. In the third pass extraction
made the top's trees about 50 ps slower than the estimate; here the hub ended 125 ps after
the mean. The cause was found after this record was first written: the port-skew fix counted
a clock gate whose enable comes from a port as a port register, at the gate's own clock pin,
which stands ahead of its gated tree. It put the gates of the walker request queue and the
fill queue behind five BUFx2 each, 87 to 92 ps, and every register behind them (the queues'
data, about 240 port registers) ended that much late. The hold misses are scan-data
pins of column message FIFOs and of the fault log's offer registers, which the ECO's hold
repair had mended before its route. The clock-slew miss is one hub leaf net that stays at
106.6 ps at SS with a BUFx24 driver, so it needs splitting, not sizing.

Project checks on the fifth pass's final netlists (sign-off's layout netlists of both
levels):

* scan shift (``make scan-shift-port``): PASS, 4 chains of the partition, 4,820 flops;
  ``make scan-shift-top`` finished after this record was first written: PASS, all 36 chains
  of the top as traced, 45,433 flops, in 1,718 s of simulation;
* four-state (``make fourstate``, ``make fourstate-final``): PASS, every run;
* BIST of all 40 macros (``make bist-netlist``): PASS on both levels;
* targets (``make targets``): all checks pass;
* scan paths (``make scan-paths``): PASS on the partition; FAIL on the top, "cannot check":
  the top's final netlist now holds ``assign`` statements (the ten reserved
  ``walk_req_data`` bits share their tie nets), which the script's netlist reader does not
  handle. Once the reader took plain ``assign`` aliases (commit 3bb72e2), the same netlist
  passed: 36 scan inputs, 32 of 32 partition scan_in pins, every shift enable from
  ``scan_enable``;
* flat IR (``make flat-ir``): PASS every partition and rail, 2.51% at most at 1.15 times the
  virus power against 3.0% (its first start failed to run, since it read the top's sign-off
  report before the run had written it);
* flat timing (``make flat-timing``): FAIL in the functional mode, setup -125.5 ps and hold
  -41.1 ps at SS, hold -45.6 ps at FF, the same as the top's own slack check; the shift mode
  passes at both corners (hold +36.5 ps at SS, +5.4 ps at FF).

khamsin_tbu sixth pass
======================

The fifth pass (record "khamsin_tbu fifth pass") signed off with setup -125.5 ps, hold
-45.6 ps at FF, 125.1 ps of port skew, 107.5 ps of clock slew at TT and 30 routing shorts, and
its routed-database ECO could not route. The sixth pass keeps the RTL (freeze commit c71c5b1),
the partition (its database and views of the fifth pass, unchanged) and the top's placement,
and changes the clock tree, the global route and the ECO. Figures are the stage logs' own
lines, slow corner, unless a sign-off run is named.

Causes found
------------

The port-skew fix of the clock-tree stage took every clock pin on the instance of a port path
endpoint as a port register's. A clock gate whose enable comes from a port is such an
endpoint, so its own clock pin, which stands ahead of its gated tree, was counted. The gates
of the walker request queue and of the fill queue read 87 to 92 ps early and were put behind
five BUFx2 each. Every register behind them, about 240 port registers, ended as late. After
extraction the hub's fill-queue registers read 660.6 ps at SS against the mean of 535.5 ps.

The BIST control leaf net ran 77 um between two groups of registers (the command bridge at
258 um and the BIST control at 333 um). The placement estimate read 54 ps of clock-pin slew
on it, the routed net 106.6 ps at SS, and a larger driver did not help.

The global-route stage repaired only slew and capacitance. Its worst path in the fifth pass
was a synthesis chain of BUFx2 at fanout ten on the fault log's ``record_pop`` (slew 95 to
141 ps), which nothing sized after the clock-tree stage.

The ECO's detailed route ran on the kept wires with only the edited nets cleared, and stopped
twice on DRT-1231 (a pin with no access point) on nets that the ECO had not touched.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
   * - clock tree
     - clock gates left out of the port registers (the registers behind them count); leaf
       nets whose registers spread over 60 um split between two drivers
   * - global route
     - setup repair with a 20 ps margin and hold repair with 12 ps, on global-route
       parasitics
   * - ECO
     - in the chain to GDS; late port registers take buffers out of their delay chains;
       every signal wire destroyed, the global routes kept and the whole block routed again
       in a session of its own, stopping after pass 10

Stages
------

The placement database is the fifth pass's, unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Fifth pass
     - Sixth pass
   * - port registers put behind delay chains at the tree stage
     - 14, five of them clock gates
     - 9, no clock gate
   * - leaf clock nets split
     - none
     - 9
   * - clock tree WNS / hold after repair
     - -0.7 / +14.2 ps
     - +0.8 / +14.5 ps
   * - hold buffers of the tree's repair
     - 5,599
     - 4,589
   * - port registers more than 20 ps after the mean, tree stage
     - 245 of 255
     - 1 of 250
   * - global route WNS / hold before repair
     - -99.1 / -37.8 ps
     - -87.2 / -8.6 ps
   * - global route WNS / hold after repair
     - no timing repair
     - +6.2 / +12.0 ps (114 cells resized, 20 setup and 79 hold buffers)
   * - global route overflow (M3, M5, others)
     - 2,598, 867, 136
     - 2,159, 1,096, 132
   * - detailed route
     - 61 violations after pass 11, 62 min, 37.1 GB
     - 34 violations after pass 11, 65 min, 29.2 GB
   * - extracted WNS / hold (flow constraints)
     - -125.5 / -45.6 ps
     - -66.2 / -35.5 ps
   * - worst port register after the mean, extracted, SS
     - 125.1 ps (sign-off)
     - 28.5 ps (flow's measure, the same mean of 526.7 ps)

The global-route repair met setup and hold on its own parasitics, and extraction then took
66 ps of setup back, again on the columns' fault-queue clock-gate enables fed from the fault
log's ``record_pop``. The estimate of these long nets across the middle channel stays
optimistic.

ECO stage
---------

On the routed database, extracted in its own session, the stage resized 195 slew drivers,
buffered 221 nets (128 buffers), upsized two clock drivers, took one buffer out of each of two
delay chains (six port registers 20.1 and 23.9 ps late), resized 34 cells for setup and added
200 hold buffers. Before routing again the timer read +11.1 ps of setup and +12.1 ps of hold,
with 846 cells new, resized or reconnected. The wires of all 36,875 signal nets were then
destroyed and the block routed again on the kept guides, in a session of its own.

That route ran without DRT-1231. Its first run was killed for memory in pass 11, which the
router ran as a stubborn-tiles pass (49.0 GB at 70%), after 68 min. The second stopped after
pass 10 with 54 violations (61 min, 35.1 GB). The final stage on it read -3,486.5 ps of setup
and -1,602.6 ps of hold. The incremental global route of the edits had sent some edited
nets round the congested channels, for example:

.. code-block:: none

    net10063  terminals 12.2 x 1.6 um apart   207 guides, 711 um
    net10587  terminals 71.4 x 131.5 um apart  154 guides, 871 um (the net it replaced: 259 um)
    net4065   terminals 53.5 x 2.2 um apart     93 guides, 556 um (was 172 um)

    wire10063/Y  BUFx24   102.4 fF   848.6 ps
    wire10587/Y  BUFx3    167.4 fF  1103.6 ps
    wire4064/Y   BUFx16f   29.2 fF  1881.0 ps

These nets carry bit 63 of the fill distribution's message to the column 1 and column 2 FIFOs.
The final database therefore comes from the routed database without the ECO, and ``make
eco-top`` is again outside the chain. The ECO needs a global route that does not detour, such
as a full global route of the edited block, before its detailed route; that costs another
hour of routing and was not run.

Sign-off
--------

The whole sign-off run of the final database (``signoff run signoff/khamsin_tbu.toml -j 10
--record``) compares with the fifth pass's as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Fifth pass
     - Sixth pass
   * - setup, SS
     - -125.5 ps, 45 endpoints
     - -66.2 ps, 12 endpoints
   * - output setup, SS
     - -13.7 ps, 2 endpoints
     - -4.2 ps, 1 endpoint
   * - hold, FF
     - -45.6 ps, 12 endpoints
     - -35.5 ps, 10 endpoints
   * - port skew, SS
     - 125.1 ps, 240 of 250 port registers (limit 47)
     - passes at every corner
   * - clock slew, TT
     - 107.5 ps, 10 pins (limit 60)
     - 67.4 ps, 3 pins
   * - pins over the slew limit, SS
     - 342
     - 358
   * - router markers, shorts
     - 64 and 30 shorts
     - 46 and 23 shorts
   * - DRC markers beyond a stock block's (330 windows)
     - 7
     - 2 (M6.AUX.3)
   * - LVS shorts
     - 5
     - 7
   * - IR drop (VDD, VSS)
     - 1.68% and 1.86%
     - 1.61% and 1.76%, passes

.. code-block:: none

    fail setup/func/SS: -0.066163 ns (at least 0), u_fault_log.record_pop[7]$_SDFF_PN0_/QN to
         u_column3.g_fault[1].u_fault_queue.g_entry[1].u_entry.u_gate.u_icg/ENA; 12 of 15150 endpoints miss
    fail output_setup/func/SS: -0.004222 ns (at least 0), u_clk_reset_sync.reset_stage2$_DFF_PN0_/QN
         to walk_fill_ready; 1 of 610 endpoints miss
    fail hold/func/FF: -0.035455 ns (at least 0), u_column0.record_data[158]$_SDFF_PN0_/QN to
         u_column0.g_message[1].u_message_fifo.g_entry[0].u_entry.q[93]$_DFF_P_/SI; 10 of 15108 endpoints miss
    fail slew/func/TT: 67.367 ps (at most 60), u_fault_log.g_offer[4].u_offer.q[71]$_DFF_P_/CLK; 3 of 6877 pins over
    fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (281.34, 273.79) in khamsin_tbu, (281.34, 273.82) in khamsin_tbu
    fail shorts: 7 shorts: VDD to message[56] to net10118 to net3351, VSS to net2185 to net2984 to net4972,
         dn_data[705] to dn_data[717], net171 to net3622, net184 to net189 and 2 more

The run reads SIGNOFF OPEN with 23 checks passed, as in the fifth pass. Routing, DRC, LVS,
slack, clocks and electrical stay open, with their rows in signoff/pending. The clock check's
port skew items now pass, and only its slew items fail. The pins over the slew limit grew by
16: the global-route repair sized for slew on its own estimate, and the ECO that would mend
them after extraction is not in the final database.

Project checks on the sixth pass's final netlists (sign-off's layout netlists of both levels;
the partition's are the fifth pass's):

* scan shift (``make scan-shift-top``): PASS, all 36 chains of the top, 45,433 flops;
* scan paths (``make scan-paths``): PASS on both levels, 36 scan inputs and 32 of 32
  partition scan_in pins at the top;
* four-state (``make fourstate-final``): PASS, both runs;
* BIST of all 40 macros (``make bist-netlist``): PASS on both levels;
* targets (``make targets``): all checks pass;
* flat IR (``make flat-ir``): PASS every partition and rail, 2.51% at most at 1.15 times the
  virus power against 3.0%;
* flat timing (``make flat-timing``): FAIL in the functional mode, setup -66.2 ps (total
  -2,586.9 ps) and hold -34.0 ps at SS, hold -35.5 ps at FF, the same worst paths as the top's
  slack check; the shift mode passes at both corners (hold +28.5 ps at SS, +4.2 ps at FF).

The partition's scan shift, four-state run on RTL and synthesis netlists, and
``make signoff`` end to end were not run in this pass.

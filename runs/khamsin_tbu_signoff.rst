khamsin_tbu whole sign-off runs
===============================

Second-pass database
--------------------

The second pass of the top (commit 5533f47) routed to a final database with 23,127
detailed-routing violations. Its first whole run stopped in the rtl, structure and crossings
checks, because Yosys could not read the netlist written from the database:

.. code-block:: none

   ERROR: Cannot add cell `\clk_branch_east' because a signal with the same name was already created

The clock-tree stage names each buffer's output net after the buffer. The final stage now
renames such nets (55 of them) before it writes the database. The flow's own report on the re-written database read
-735.8 ps of setup at SS and -241.2 ps of hold at FF, against -612.2 and -223.1 ps before the
rename, on the same routed database; the launch clock of the worst path reached column 0's
register 300 ps later (993.2 against 692.1 ps). The cause was not traced: the database has
shorts on clock nets, and its extraction is not a sign-off figure.

``signoff run signoff/khamsin_tbu.toml -j 6 --record`` then ran every check in 70 minutes,
4,204 s of them in drc. It wrote the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the second-pass database
   * - lock, size, design, bench, coverage, mutants, goals
     - pass (coverage 99.2% lines, 97.5% branches; mutants 29 of 30, 20 of 20)
   * - gatesim, equiv, rtl, placement, macros, grid, power, corners, parasitics, sdc,
       constrained, exceptions
     - pass on their own; each failed only because its pending row named no miss
   * - structure
     - 10 constant ``walk_req_data`` outputs and 35 unread ``walk_fill_data`` inputs, the
       reserved bits of the walker port, had no ``[[allow]]`` entry
   * - crossings
     - 48 crossings from outputs that tie cells drive inside the partition (its view gives
       them a constant and no arc) had no ``[[crossing]]`` entry
   * - routing
     - 4 of 38 items; cut shorts, cut spacing and end-of-line keep-outs on M2 to M6, from the
       router's violations
   * - drc
     - 42,481 markers beyond a stock block's
   * - lvs
     - 393 shorts in the GDS trace
   * - slack
     - setup -735.8 ps at SS (column 0's loss count through the fault log's arbiter, 1,985 of
       13,302 endpoints), hold -241.2 ps at FF (port 4's miss outputs into column 2's FIFO)
   * - clocks
     - port skew 567 ps at SS against 47 ps; clock slew 737 ps at TT at column 3's loss-count
       registers
   * - electrical
     - 1,116 pins over the 0.32 ns slew limit at SS (1.962 ns worst), 3 over capacitance
   * - ir
     - VDD 2.69%, VSS 3.59% (25.1 mV at ``u_port4``) against the top's 2.0% share, at
       393.7 mW
   * - levels
     - the partition's last whole run read FAIL, because its slack and electrical rows were
       written after it; its run since reads OPEN (below)

The configuration now lists the walker port's reserved bits under ``[[allow]]`` and the
partition's tied outputs as a static crossing. Neither has been through a whole run yet.

Project checks on the final netlists
------------------------------------

Each ran on the netlist that the whole run wrote (``layout/final.v``) and the partition's
final netlist from its own whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, top
     - with the kit's cell models as shipped, chains 33 and 34 came out six and eight flops
       short; with 100 ps on every flop output (scripts/cell_models.tcl) all 36 chains
       shift as traced, 44,481 flops, in 1,554 s of simulation
   * - four-state, partition and top
     - no control output unknown after reset
   * - BIST, partition and top
     - all 40 macros pass, fail flags all zero
   * - flat timing (scripts/flat_timing.tcl)
     - func SS setup -735.8 ps, hold -325.7 ps; func FF setup -302.1 ps, hold -287.7 ps;
       shift SS hold -201.6 ps, shift FF hold -245.6 ps
   * - flat IR (scripts/flat_ir.tcl)
     - fails on 12 rails: at 1.15 times the virus power, VDD up to 3.22% (``u_port5``) and
       VSS up to 4.61% (``u_port4``) against 3.0%, the partition's own 0.43% included

The shift failure with the shipped models is a race of the zero-delay simulation, not of the
design: a flop whose clock passes more buffers than the flop before it on the chain took that
flop's new value in the same edge. Hold on those paths is the timing checks' to judge. The
four-state and BIST scripts use the same delayed models now and pass as before, and the checks
that must fail on a bad input (``make test-scan-shift test-fourstate test-bist-netlist``)
still fail.

The flat timing script stopped at first on 4,865 drivers without parasitics: the clock
tree's dummy loads (``clkload*``, 547 in each partition copy) and unread input ports, which
drive no wire. It now leaves out drivers that reach no load and still fails on any other
unannotated driver (``make test-flat-timing``).

Partition, again
----------------

``signoff run signoff/tbu_port.toml -j 5 --record`` on the unchanged partition read
``SIGNOFF OPEN tbu_port (not signed off): 26 passed; open: slack, electrical``, with setup
-9.3 ps at SS and hold +12.2 ps at FF as before.

Third-pass database
-------------------

The third pass (record "khamsin_tbu third pass", RTL of commit c71c5b1) routed with 1,646
violations. ``signoff run signoff/khamsin_tbu.toml -j 12 --record`` took 35 minutes (drc
2,099 s) and wrote its figures to ``runs/signoff.csv``. The verdict was FAIL only because the
structure, crossings and ir rows of signoff/pending named misses that were gone; those rows
are removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the third-pass database
   * - lock, size, design, bench, coverage, mutants, gatesim, equiv, rtl, placement, macros,
       grid, power, corners, parasitics, sdc, constrained, exceptions, goals
     - pass (coverage 99.5% lines, 97.8% branches; mutants 29 of 30, 20 of 20; 393.6 mW)
   * - structure, crossings
     - pass on their own with the new ``[[allow]]`` and ``[[crossing]]`` entries
   * - ir
     - pass on its own: VDD 1.80% (12.6 mV), VSS 1.77%, against the top's 2.0% share
   * - routing
     - 1,640 router violations; 4 of 34 items pass
   * - drc
     - 36,572 markers beyond a stock block's. 36,369 are V6 spacing (``V6.S.1-2-3``) in the
       grid's via stacks from the M2 rails to the M7 straps, whose connection gives no cut
       pitch (the partitions' M6-to-M7 connection has one); the rest lie at the routing
       violations
   * - lvs
     - 103 shorts in the GDS trace
   * - slack
     - setup -490.1 ps at SS, ``scan_in[5]`` to ``u_port1/scan_in[1]`` (715 of 15,186
       endpoints, -50.7 ns in all); output setup -84.4 ps (``u_port3/rsp_data[34]``); hold
       -65.5 ps at FF (``u_port7/fault_data[72]`` into column 3, 321 endpoints) and -55.1 ps
       at SS; removal -11.6 ps on the ring reset synchronizer in shift mode
   * - clocks
     - port skew 490 ps at SS (``u_clk_reset_sync`` at 222 ps against a mean of 712 ps);
       clock slew 429 ps at TT on column 0's message FIFOs, whose clock crosses the top-row
       partition with no buffer
   * - electrical
     - 903 pins over the 0.32 ns slew limit at SS (1.348 ns worst); capacitance clean
   * - levels
     - the partition's run reads OPEN, and levels needs PASS

Project checks on the third-pass netlists
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func SS setup -600.1 ps, hold -113.4 ps; func FF setup -377.9 ps, hold -78.5 ps;
       shift SS hold -76.1 ps, shift FF hold -47.8 ps; no driver with a load unannotated
   * - flat IR
     - passes every partition and rail: at 1.15 times the virus power at most 2.51% (VSS
       at ``u_port4``) against 3.0%, the partition's own drop included
   * - scan shift, top (delayed flop models)
     - all 36 chains shift as traced, 45,433 flops
   * - four-state, partition and top
     - no control output unknown after reset
   * - BIST, partition and top
     - all 40 macros pass, fail flags all zero
   * - targets
     - all 41 checks pass on both final databases (top SLVT share 7.9%, partition 9.8%)

tbu_port clock tree
===================

``flow/scripts/cts.tcl`` builds the register tree and ``flow/scripts/cts_repair.tcl``
repairs timing in a second session (``make cts-port``). Both read the slow
(SS) and fast (FF) libraries of every flavour, with the macros' typical view
at both corners. Clock wires are estimated on M5 (``set_wire_rc -clock -layer
M5``) and later routed on M4 to M6. The eight macro clock pins are taken off
``clk`` before ``clock_tree_synthesis`` and put back afterwards, each macro
behind a BUFx12 of its own at its pins, driven from the ungated tree buffer
whose arrival plus that buffer's delay comes nearest 60 ps before the
register mean at the slow corner.

The first placement of the macro buffers assumed 20 ps for a BUFx4 and landed
on the register mean. A BUFx4 takes 60 to 95 ps with the 25 fF clock pins at
SS. The script now inserts a BUFx12, measures its delay (46 to 60 ps) and
moves its input to the best tree net within 80 um. With 40 um the nearest
nets were 16 to 40 ps from the aim.

.. code-block:: none

   cts: u_tag_ram.u_macro behind clkmacro_u_tag_ram_u_macro5041 (46.8 ps) on delaybuf_2_clk, 9.1 ps from the aim
   cts: u_s2_table.u_macro behind clkmacro_u_s2_table_u_macro5042 (57.8 ps) on delaybuf_1_clk, 4.4 ps from the aim
   4_cts slow: 4820 register clock pins, latency min 243.2 mean 269.1 max 299.7 ps, spread 56.5 ps
   4_cts slow: u_tag_ram.u_macro/clk            arrival 208.3 ps, 60.8 ps before the register mean
   4_cts fast: u_tag_ram.u_macro/clk            arrival 119.8 ps, 35.2 ps before the register mean

.. list-table:: Macro clock pins before the register mean (ps)
   :header-rows: 1

   * - Pin
     - Slow, BUFx4 guess
     - Slow, BUFx12 measured
     - Fast, BUFx12 measured
   * - u_tag_ram clk
     - -8.0
     - 60.8
     - 35.2
   * - u_data_ram clk
     - 19.1
     - 33.4
     - 15.5
   * - u_s1_table rclk, wclk
     - -8.6
     - 45.4
     - 24.8
   * - u_key_table rclk, wclk
     - -9.2
     - 49.6
     - 29.7
   * - u_s2_table rclk, wclk
     - -13.8
     - 54.3
     - 33.6

In the session that had built the tree, reading the SDC again (with
``::clock_tree_built`` set) and asking for the fast corner's worst slack
crashed OpenROAD with signal 11 in ``worst_slack_scene``. The same queries on
the written database in a fresh session work, so the repair runs in its own
session on ``4_1_tree.odb``.

The repair reads the SDC again after the tree, runs ``repair_design``,
``repair_timing -setup -repair_tns 100`` and ``repair_timing -hold
-hold_margin 15`` at both corners. The 15 ps margin is 10 ps kept for flat
timing and 5 ps for the step from estimated to extracted parasitics. It
inserted 2,938 hold buffers, mostly on the QN-to-SI shift paths and the port
inputs.

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS / TNS (ps)
   * - tree built, before repair
     - -125.3 / -20,514
     - -29.1
     - +85.8
     - -27.8 / -8,009
   * - after repair (kept)
     - -17.1 / -222.2
     - +29.2
     - +138.9
     - +14.5 / 0

``report_clock_skew`` reads 243 ps because it counts the clock gates' CLK
pins as targets; the spread over the 4,820 register clock pins is 56.5 ps at
SS and 39.7 ps at FF. Setup is left at -17.1 ps for the global-route repair.
Clock slew at the typical corner was not checked in the flow.

Late clock for the P2 lookup registers
--------------------------------------

After the first route, the worst setup endpoints were the P2 registers that
P1 loads from the valid array and the PLRU (``u_lookup.p2_victim``,
``p2_match`` and ``p2_fill_match``): their inputs run through the slot
arbiter and the set's 64-way multiplexer. Timed from those registers, the
paths had 346 ps (``p2_match``), 322 ps (``p2_victim``) and 98 ps
(``p2_fill_match``) to spare at SS on the clock-tree database. The repair
step now puts a chain of BUFx2 between each group's leaf nets and its clock
pins, six for the first two groups and four for the fill match, ahead of
the repair. Hold repair then pads the shift paths into those registers.

.. code-block:: none

   cts_repair: u_lookup.p2_victim* behind 6 buffers on 3 leaf nets
   4_cts slow: setup wns -9.8 ps tns -21.6 ps, hold wns 29.2 ps tns 0.0 ps
   4_cts fast: setup wns 137.0 ps tns 0.0 ps, hold wns 14.5 ps tns 0.0 ps

.. list-table:: Slow-corner setup WNS / TNS (ps), same placement
   :header-rows: 1

   * - Stage
     - Without the late clock
     - With the late clock
   * - clock tree, repaired
     - -17.1 / -222
     - -9.8 / -21.6
   * - global route, before repair
     - -89.7 / -7,238
     - -64.2 / -6,893
   * - global route, repaired
     - -53.1 / -241
     - -21.1 / -129

The late registers are clocked at 386 to 393 ps at SS (about 90 ps after
their leaf buffers) and the fill match at 343 to 353 ps, so the register
clock pins spread over 150.7 ps (56.5 ps without them). Sign-off does not
judge skew inside a block, only the arrival at the registers that face
ports.

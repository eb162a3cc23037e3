tbu_port power grid density
===========================

The first whole sign-off run of the partition read a static drop of 1.14% on
VDD and 1.10% on VSS, against the partition's 0.6%, with the grid of M5 and
M6 straps at a pitch of 5.4 um. To find where the drop builds up, the grid was
rebuilt on the clock-tree database (``4_1_tree.odb``) with other strap
pitches and analysed with OpenROAD's ``analyze_power_grid`` at the typical
corner, with an input activity of 0.3 (64.6 mW, 36.6% of it in the macros).
The analysis feeds the grid differently from sign-off, so only the ratios
between the rows are used.

.. list-table:: Worst VDD drop by strap pitch (``analyze_power_grid``, typical corner)
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - Worst drop (mV)
     - Worst drop (%)
     - Mean drop (mV)
   * - 5.4
     - 5.4
     - 6.56
     - 0.94
     - 0.88
   * - 2.7
     - 5.4
     - 4.08
     - 0.58
     - 0.39
   * - 2.7
     - 2.7
     - 3.25
     - 0.46
     - 0.25
   * - 2.16
     - 2.7
     - 2.93
     - 0.42
     -
   * - 1.8
     - 2.7
     - 2.40
     - 0.34
     -

With 5.4 um the drop was 1 to 3 mV over the whole standard-cell area, with
spots of 5 to 7 mV over the densest logic and at the three register files.
Halving the M5 pitch took off more than halving the M6 pitch, so most of the
drop is in the single-cut stacks from the M2 rails up to M5, one stack at
each strap crossing. ``flow/scripts/pdn.tcl`` now places M5 straps every
1.8 um and M6 straps every 2.7 um. Sign-off read 1.2 times the analysis's
figure on the old grid, which puts the new grid near 0.41%. The straps take
17% of the M5 tracks and 25% of the M6 tracks.

The scratch script that rebuilt the grid on the placed database is not part
of the flow; the sign-off figure of the rebuilt partition is in
``runs/tbu_port_route.rst``.

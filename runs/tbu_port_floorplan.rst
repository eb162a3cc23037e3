tbu_port floorplan and grid
===========================

``flow/scripts/floorplan.tcl`` sizes the core from the netlist, so that cells
and macros fill 54% of it, and ``flow/scripts/pdn.tcl`` builds the M1 and M2
rails and the M5 and M6 straps (``make floorplan-port pdn-port``).

The first grid was built on a core equal to the die. The rails on the core's
bottom edge then lay half outside the die, pdngen dropped their vias, and the
grid check failed:

.. code-block:: none

   [WARNING PDN-0195] Removing 1173 via(s) between M1 and M2 at (56.3760 um, 0.0010 um) for VSS
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_1346/VSS at location (60.264um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core now sits two rows (0.54 um) inside the die on every side, and both
nets pass ``check_power_grid``, macros included:

.. code-block:: none

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

On the partition RTL of the last run the floorplan gives:

.. code-block:: none

   floorplan: cells 4777.5 um2, macros 3814.4 um2, core 126.144 x 126.360 um, outline 127.224 x 127.440 um, utilization 53.9%

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 127.224 x 127.440 um (core 126.144 x 126.360 um)
   * - utilization at the floorplan
     - 53.9%
   * - taps and end caps
     - from the tap step; no row under 14 um, so none added by query
   * - floorplan and grid time
     - 9 s and 37 s

The outline exceeds the 116 x 119 um that fits the 500 x 250 um top, so the top
is 550 x 275 um: four partitions and three 12 um channels take 544.9 um of the
550. The partition may grow by about 1% of its width before even that die is
too small, and ``top_floorplan.tcl`` stops with an error when it is. The
development netlist of 3,041 um2 of cells gave 113.8 x 113.9 um.

tbu_port scan flop swap
=======================

After global placement, ``flow/scripts/place.tcl`` turns every DFFHQN flop
into the SDFH scan flop of the same drive strength and threshold flavour. The
first version called odb's ``swapMaster``, which refused the first flop:

.. code-block:: none

   [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L _43037_
   Error: place.tcl, 31 cannot swap _43037_ (DFFHQNx1_ASAP7_75t_L) for a scan flop

``swapMaster`` takes only a master with the same terminals, and SDFH has SE and
SI beside D, CLK and QN. The script now records each flop's location,
orientation and the nets on D, CLK and QN, destroys it, and creates the scan
flop under the same name in the same place, so register names stay as
synthesis gave them. SE is joined to ``scan_enable`` and SI to the flop's own
QN until the chains are stitched. Detailed placement then legalizes the wider
cells (1.35 um against 1.08 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Flops swapped
     - Plain flops left
   * - ``swapMaster`` (development netlist)
     - 0
     - all, the stage stopped
   * - rebuild in place (development netlist)
     - 3,947
     - 0
   * - rebuild in place (partition RTL, last run)
     - 5,791
     - 0

``check_floorplan.tcl`` reports "5791 scan flops, 0 plain flops" and no scan
flop without a shift enable on the last run. The chains themselves are not
stitched yet, and a shift simulation was not run.

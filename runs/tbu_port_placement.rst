tbu_port placement timing
=========================

Placement runs ``flow/scripts/place.tcl`` on the floorplan and grid (``make
place-port``, eight threads), and ``flow/scripts/timing.tcl`` reports the slow
corner (SS, 0.63 V, 100 C) with the functional SDC, 5% derates, 10% on the
macros, 30 ps of setup uncertainty, ideal clocks and placement parasitics
(``make timing-port``). Scan flops are in place in every run below.

The first run placed without timing and repaired only slew, capacitance and
fanout. Its worst path ran from the BIST background bit to the write data of
the tag SRAM, 704 loads behind one gate, which ``repair_design`` had served
with a chain of eight BUFx24 in series:

.. code-block:: none

   u_bist.bist_wbit$_SDFFE_PP0P_/QN   u_tag_ram.u_macro/wd_in[255]   -291.9  12
      17   83.0   70.5  128.9  547.5 v load_slew493/Y (BUFx24_ASAP7_75t_R)
      17   83.0   68.2   85.7  633.2 v load_slew492/Y (BUFx24_ASAP7_75t_R)

``repair_timing -setup`` after ``repair_design`` rebuilt that tree and left
the reset: ``rst_n`` arrives 470 ps into the cycle and feeds the miss queue's
slot allocation through eleven cells. Timing-driven global placement
(``global_placement -timing_driven``) then cut the load on the reset port (its
own delay fell from 75 to 23 ps) and kept the hit logic together, and brought
the partition within a few picoseconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Place time
   * - placement, ``repair_design``
     - first (36,735 cells)
     - -291.9
     - -204,331
     - +22.5
     - 32 s
   * - and ``repair_timing -setup``
     - first
     - -65.1
     - -535.8
     - +11.6
     - 79 s
   * - timing-driven placement and ``repair_timing`` (chosen)
     - first
     - -1.2
     - -4.9
     - +22.6
     - 237 s
   * - the same
     - 37,280 cells, newer RTL
     - -2.2
     - -5.7
     - +21.5
     - 236 s
   * - the same
     - 36,485 cells, RTL of the last run
     - -9.2
     - -68.3
     - +21.4
     - 338 s

The last run is the reference: 36,027 cells after placement, 5,791 scan flops,
no plain flop, SLVT 12.9%, 9,106 um2 of cells and macros (57% of the core).
Its worst paths are in the lookup's P1 to P2 logic, 20 to 27 cells deep:

.. code-block:: none

   dn_q_valid$_SDFF_PN0_/QN              u_lookup.p2_fill_match[1]$_DFFE_PP_/D   -9.2  21
   u_miss_queue.valid[0]$_SDFFE_PN0P_/QN  u_lookup.p2_match[3]$_SDFF_PP0_/D       -6.6  24
   u_miss_queue.valid[2]$_SDFFE_PN0P_/QN  u_lookup.p2_victim[1]$_DFF_P_/D         -6.0  27
   u_tag_ram.u_macro/rd_out[61]           u_valid_array.ctx[11][12]$_DFFE_PP_/D   -3.4  12

The SRAM-to-compare path from the tag SRAM to the way register
``u_lookup.page_way[0]`` has 122.6 ps of slack through ten cells (SRAM 239.8 ps
with its 10% derate, compare and way select 527 ps). The tag SRAM's worst path
instead goes through the compare on to the write enables of the valid and
context flops (``u_valid_array.ctx``), which take the hit way in the same
cycle through two BUFx10 with 30 and 41 loads. The data SRAM's worst path
(+205.9 ps) ends at the BIST compare; its read data is registered after three
cells (+459.3 ps).

Hold reads +21 ps with ideal clocks; it is not judged before the clock tree.
Routing, overflow and DRC were not run at this stage.

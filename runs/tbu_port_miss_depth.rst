tbu_port miss-queue depth
=========================

The partition was synthesized at three depths with the settings of the first synthesis
(slow corner, flat, LVT RVT SLVT, ``-noabc``), each in a work folder of its own, with
``VERILOG_TOP_PARAMS`` setting MISS_DEPTH.

.. list-table::
   :header-rows: 1

   * - MISS_DEPTH
     - Cells
     - Flops
     - Area (um2, with 3,718 um2 of macros)
   * - 16
     - 36,485
     - 5,791
     - 8,500
   * - 12
     - 34,184
     - 5,306
     - 8,099
   * - 8
     - 30,595
     - 4,813
     - 7,674

Depth 8 comes nearest the 24,000-cell estimate and is the RTL's value now. The partition
stays about 27% above the estimate because each miss-queue entry keeps its own 41-bit
translation and the valid array compares all 256 contexts for a one-cycle context
invalidation. Neither was padded nor cut.

Placement at depth 8, with the partition reset registered once inside (``make place-port
timing-port``): 29,489 cells, 4,820 scan flops, SLVT 8.2%, outline 121.608 x 121.500 um at
53.7% utilization, WNS -6.8 ps and TNS -33.0 ps at the slow corner with ideal clocks,
against the -47 ps target. Hold reads -7.3 ps before any hold repair. The worst paths start
at the ``dn`` register and end in the P2 match and victim registers, 18 to 21 cells deep:

.. code-block:: none

   dn_q_valid$_SDFF_PN0_/QN   u_lookup.p2_victim[3]$_DFF_P_/D   -6.8  20
   dn_q_valid$_SDFF_PN0_/QN   u_lookup.p2_match[3]$_SDFF_PP0_/D -6.4  20

The partition does not fit the 116 x 119 um that the 500 x 250 um top allows, so the top
takes the larger outline. 550 x 275 um would leave the height off the 50 um bump grid, so
the die is 550 x 300 um.

CI on a clean clone of this commit's parent (function checks of both levels with mutants,
the partition flow through placement with floorplan checks and early sign-off, top
synthesis with early sign-off, BIST unit test) took 17 minutes.

khamsin_tbu on the routed partition's views
===========================================

The top was placed and its clock tree built on the views written from the
routed partition (``make views-port``, one corner a session), with the port
buffers and the hub band of ``runs/khamsin_tbu_place.rst``. Global routing
did not converge, so the top has no routed database, GDS or sign-off run yet.

Placement
---------

``buffer_ports`` put 819 input and 642 output buffers at the pins, and
``test_mode``, which it skips under case analysis, got its own. The 1,056
DMA bus nets are kept whole from their port buffers to the partition pins.
After the second repair on legal places the slow corner read -107.4 ps with
ideal clocks, worst at the fill queue's first entry
(``u_fill_distribution.u_fill_queue.g_entry[0]``, bits 73 to 80).

Clock tree
----------

The view gives an insertion delay of 357.1 ps at SS. The column and hub
branches took 7 to 11 delay buffers each, and after repair the top's
registers sit within 43 ps of the partitions' registers:

.. code-block:: none

   top_cts: final column0 624.7 ps against partition registers 626.4 ps
   top_cts: final column1 661.1 ps against partition registers 618.4 ps
   top_cts: final hub 583.0 ps against partition registers 624.2 ps
   worst slack max -356.11
   worst slack min 10.44

Hold repair inserted 6,103 buffers, most of them on the shift paths from
QN to SI of the 5,905 top scan flops, as in the partition. A fresh session
on ``4_cts.odb`` (placement parasitics, SS) lists these setup misses:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Cause
   * - ``u_miss_arbiter.u_request_queue`` entry clock-gate enables and ``filled``
     - -342.2
     - ``walk_req_ready`` and the column FIFOs reach the request queue's
       enables across the hub's 260 um of region
   * - ``u_port1`` and ``u_port6`` ``scan_in``
     - -255.9
     - about 300 um from the south scan pins, and padded for the scan
       inputs' 93 ps hold arc
   * - ``u_portN/rsp_ready``, ``u_port3/req_data[71:68]``, ``fault_ready``
     - -172.1
     - DMA and fault-ready nets across the channels; the DMA budget in the
       partition (575 ps) counts 150 ps of top wire

Global route
------------

``flow/scripts/top_route.tcl`` (six threads) was stopped after 56 minutes in
the first global route, still in its extra iterations against overflow,
with non-default rules taken off 30 clock nets to make room. No congestion
map was written. The channels are 11.88 um wide and hold the column nodes'
registers, the repair and hold buffers and the partitions' pin escapes; the
6,103 hold buffers came after placement had judged the density.

Next: spread the scan hold buffers by stitching the top chains with fewer
long hops and giving their SI paths delay cells, keep repair buffers out of
the middle channel's register bands, judge congestion at global route with
``-allow_congestion`` and its map before the full run, and move the request
queue's enable logic next to its registers.

A second global route of ``4_cts.odb`` with ``-allow_congestion`` and five
congestion iterations, meant only to map the congestion, ran 23 minutes
through repeated rounds of extra iterations (each taking non-default rules
off more clock nets) without writing its report, and was stopped.

Sign-off
--------

``signoff run signoff/khamsin_tbu.toml --out build/signoff/khamsin_tbu``
ran whole on this state. The checks that need only the sources passed (lock,
size, design, bench with 12 runs, coverage, mutants, goals; 8.484 G
lookups/s, hit latency 4, 17,636 cells after synthesis). Every check that
needs the final database, netlist or GDS failed for want of them, and each
stands in ``signoff/pending``.

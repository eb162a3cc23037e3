khamsin_tbu placement
=====================

``flow/scripts/top_place.tcl`` (``make place-top``) reads the top's grid
database on the abstract of the placed partition. It splits the reset
register back into the hub's and one per column node, swaps every DFFHQN for
SDFH, places the top's cells with region guides found by instance name,
stitches chains 32 to 35 by location and repairs at the slow corner. Six
threads. The run took 323 s.

Synthesis had merged the hub's reset register and the four column nodes'
into one flop (``u_column3.port_rst_n``), which drove all eight partitions'
``rst_n`` and the hub through one buffer tree. The script rebuilds one
register and inverter per column, placed midway between the ``rst_n`` pins of
its two partitions, and renames the remaining flop ``hub_reset_n``.

Three attempts decided the method:

* Regions over the whole middle channel stopped global placement (GPL-0301,
  116% in the shared strip), and once filled by escaped names, detailed
  placement failed on 2,726 cells after 15 minutes (DPL-0036). The inclusive
  regions kept every cell outside a group, repair buffers included, out of the
  channel. The regions now hold only registers, in a band next to each
  partition, the hub in the middle vertical channel above the junction and the
  ring node near the south entry. They are removed after global placement, so
  they act as guides.
* Timing-driven global placement stopped in its own buffering
  (RSZ-2008, wire step options empty). Placement now runs without it and
  repair follows.
* Repair buffered the DMA buses at points over the partitions, where no cell
  can stand. The 1,056 nets from the north pins to the partitions' ``req`` and
  ``rsp`` pins are now kept whole (``setDoNotTouch``).

.. code-block:: none

   top_place: 1056 DMA bus nets kept whole
   top_place: chain 32 of 1839 flops, u_column0.g_fault\[1\].u_fault_in.q\[61\]$_DFF_P_ to ...
   top_place: chain 35 of 388 flops, u_ring_node.u_input_queue.g_entry\[0\].u_entry.q\[80\]$_DFF_P_ to u_ring_node.u_out.q\[95\]$_SDFF_PP0_
   [INFO RSZ-0038] Inserted 3294 buffers in 1094 nets.
   Design area 122311 um^2 75% utilization.
   wns max -223.02
   tns max -23784.68

.. list-table:: Placement runs (slow corner, ideal clocks)
   :header-rows: 1

   * - Run
     - Result
     - WNS (ps)
     - TNS (ns)
   * - regions over the whole channel
     - DPL-0036, 2,726 cells unplaced
     - -636
     - -46.4
   * - register bands, guides removed, buses kept whole
     - legal, check_placement clean
     - -223
     - -23.8

The worst path runs from ``u_fault_log.read_pointer`` through the fault
log's read multiplexer to ``u_command_bridge.u_result`` (arrival 1,112 ps
against 851 ps). The hub's 1,337 registers fill a 10 um wide strip of the
middle vertical channel over 100 um, so the read pointer crosses it through
seven repeaters. This is open. The partition view used here is the abstract
of the placed partition, whose clock, ``scan_enable`` and ``rst_n`` pins
carry the whole unbuffered net (786 fF on ``clk``), so the slew misses on
those nets (up to 5.7 ns on ``u_port4/scan_enable``) are those of the view.
Not run: routing congestion, the early sign-off check, a picture.

Walker-side queues and the hub band
-----------------------------------

The hub region now takes, besides the middle vertical channel, a band of
140 x 21 um under the walker pins, between the top-row partitions and the
north edge. The next placement on the placed partition's abstract read
-435.7 ps at SS (ideal clocks) from ``walk_fill_valid`` to the entries of
the fill queue (``u_fill_distribution.u_fill_queue``): the input arrives at
470 ps and fanned out through the push condition to the select of the
93-bit entry multiplexer, over 13 repeaters.

``tbu_fifo`` now selects each entry's next value from the registered
occupancy alone (the input where no entry above is filled), so the late
``in_valid`` and ``out_ready`` reach only the entry clock gates' enables.
Where an entry loads, the new select gives the same value as the old one.
A bounded model check of 16 cycles from reset (SymbiYosys, DEPTH 2, 3 and 4,
8-bit data, the holding register modelled as an enabled flop) found
``in_ready``, ``out_valid`` and ``out_data`` equal in both versions. The same
check failed at step 4 on a select that read the entry's own occupancy. The
check was run from a scratch folder and is not committed; the benches cover
the change as they cover every queue.

.. list-table:: Worst setup at SS after placement, ideal clocks, placed-partition abstract
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Worst endpoint
   * - hub in the channel only (previous run)
     - -223
     - ``u_command_bridge.u_result``
   * - hub band, old queue select
     - -435.7
     - ``u_fill_distribution.u_fill_queue.g_entry[0]``
   * - hub band, registered queue select
     - -80.8
     - ``u_miss_arbiter.u_request_queue.g_entry[1]``

The last two figures come from a fresh session on ``3_place.odb`` with the
placement parasitics estimated again. The placement step itself reported
+0.1 ps, because its parasitics were those from before legalization, which
moved cells out of the crowded channels. ``flow/scripts/top_place.tcl`` now
estimates again after legalizing and runs a second round of setup repair.
The remaining paths run from ``u_miss_arbiter.ack_pop`` through the request
queue's enables, and through the fault log's read path to
``u_command_bridge.u_result``, both across the hub's 260 um of region.

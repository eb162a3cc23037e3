khamsin_tbu synthesis and floorplan on the partition views
==========================================================

The top is synthesized with tbu_port as a black box from the placed
partition's views (``make abstract-port synth-top floorplan-top pdn-top``).
``flow/scripts/abstract.tcl`` writes the abstract LEF and one Liberty view a
session, at the slow, typical and fast corners, from the functional SDC
without its driving cells.

The first top synthesis read the partition's RTL beside its Liberty view, and
stopped in the hierarchy check:

.. code-block:: none

   ERROR: Module `tbu_port' referenced in module `khamsin_tbu' in cell `u_port7' does not have a parameter named 'i'.

The top's sources now leave out ``rtl/port`` and ``rtl/mem``, so tbu_port
comes from the Liberty view alone. The synthesis then ran in 37 s: 16,784
cells, of which 8 are partitions, with 5,905 flops (4 of them the reset
synchronizers' DFFASRHQNx1, which have no scan twin) and 80 clock gates.

The early sign-off run on that netlist (``signoff run signoff/khamsin_tbu.toml
--early build/khamsin_tbu/1_synth.v``) failed on unconstrained endpoints:

.. code-block:: none

   fail endpoints/func: 24 endpoints are unconstrained: p0_rsp_data[51], p1_rsp_data[51], p2_rsp_data[51], p3_rsp_data[51], p4_rsp_data[51] and 19 more

The partition drives ``rsp_data[51]``, ``fault_data[68]`` and ``miss_data[46]``
from tie cells (fault codes stop at 5, slots at 15), and ``scan_out`` until the
chains are stitched. ``write_timing_model`` gives such a pin no arc and no
function, so the top saw an output of unknown timing. The abstract step now
traces each output through buffers and inverters, and gives the pins that a
tie cell drives their constant as a Liberty function:

.. code-block:: none

   abstract: 7 constant outputs in /work/main/build/tbu_port/tbu_port_slow.lib: {fault_data[68]} {miss_data[46]} {rsp_data[51]} {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}

.. list-table::
   :header-rows: 1

   * - Early run
     - Before
     - After
   * - top netlist, constrained
     - FAIL (24 unconstrained endpoints in each mode)
     - PASS (19 of 19)
   * - top netlist, sdc and exceptions
     - PASS
     - PASS
   * - top floorplan database, placement (taps)
     - not run
     - PASS
   * - partition placed database, every group
     - PASS
     - PASS

The top floorplan takes 550 x 275 um for partitions of 127.224 x 127.440 um.
The vertical channels came out at 11.976 um once ``place_macro`` had put the
partitions on their tracks, and the horizontal channel at 12.0 um. Each
``pN_req_*`` and ``pN_rsp_*`` pin sits on M7 within 28 nm of its partition
pin's x. The 196 walker pins fill the 23.7 um between ports 3 and 4 on M7 and
M5 alternately, and clocks, resets, ring and scan take 27.4 um at the middle of
the south edge. The tap step put end caps in every channel row, so the query
for untapped short rows added none. The M7, M8 and M9 grid (``pdn-top``) joins
all eight partitions, and ``check_power_grid`` finds both nets connected. The
grid's via spacing was not checked against the DRC deck, and no top placement
was run.

khamsin_tbu clock tree
======================

``flow/scripts/top_cts.tcl`` (``make cts-top``) builds ``clk`` by hand: three
BUFx16f trunk buffers from the south pin up the middle vertical channel, the
root at the die centre (275, 150) um, two branch buffers at the channels
between columns 0 and 1 and between columns 2 and 3, and four taps at the
column centres (74.6, 208.2, 341.8 and 475.4 um), each 200 um of wire from
the root. Each tap drives one buffer for its two partitions' ``clk`` pins and
one for its column node. The hub hangs on the root. ``clock_tree_synthesis
-clk_nets`` then builds only the column, hub and ``ring_clk`` trees and the
80 gated nets. Delay buffers are put ahead of each column and hub buffer
until its registers' mean latency meets that of the partitions' registers
(pin arrival plus the view's insertion delay). Slow and fast corners, six
threads, 460 s.

The first run took the insertion delay from the view, 2,283.6 ps. That view
was written from the placed partition with an ideal clock, so its arcs hold
no clock latency and the figure is the unbuffered net's. It asked for 167 to
214 delay buffers on each branch. The development run sets
``PARTITION_INSERTION_PS=0``, which matches those arcs. The final views,
written from the routed partition, carry the real figure, and the script reads
it again.

.. code-block:: none

   top_cts: before column0 535.3 ps against partition registers 1066.5 ps
   top_cts: before hub 385.8 ps against partition registers 1122.0 ps
   top_cts: 31 delay buffers ahead of clk_column0, 16.9 ps each, -7.9 ps left
   top_cts: 49 delay buffers ahead of clk_hub, 14.3 ps each, -112.5 ps left
   top_cts: final column0 1144.0 ps against partition registers 1066.2 ps
   FIG u_port0 clk clk {slow 3.03e-10 fast 1.94e-10}

The balance held after the tree (73 ps on column 0), but the repair that
followed resized and buffered the taps' partition nets, whose pins carry
786 fF each in this view, and the partitions' pins moved from about 1,070 ps
to 300 ps while the top's registers stayed near 1,200 ps. Hold then failed by
616 ps at the slow corner. The script now repairs slew and capacitance before
it measures the balance. That change has not been run. The hub's step was
also misjudged (112 ps early): the first buffer's delay is not that of the
later ones.

.. list-table:: After the tree and repair (4_cts.odb, placement parasitics)
   :header-rows: 1

   * - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Worst setup endpoint
   * - slow
     - -945
     - -616
     - ``u_port6/scan_in[1]``
   * - fast
     - -429
     - -344
     - ``u_port6/scan_in[1]``

TNS over both corners was -613 ns. ``ring_clk`` met setup and hold (hold
+37 ps slow, +14 ps fast). Not run: routing, extraction, sign-off.

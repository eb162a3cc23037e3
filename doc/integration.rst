Integration notes
=================

The accelerator carries four copies of ``khamsin_tbu``, one for each quadrant. Every copy is
the same layout with the same pins and power straps, and it has no strap pins. A copy is told
apart from the others only by its place on the register ring. You place the four copies as
delivered, without changing a pin or a strap.

Placing the copies
------------------

The block is a rectangle of 550 x 300 um (the implementation plan, Top floorplan). Place
every copy in R0. All wide interfaces are then on the north edge, and the supply checkerboard
lines up with the chip's.

Bump sites lie at (25 + 50i, 25 + 50j) um from the block's origin, with VDD at (25, 25) um
and the rails alternating as a checkerboard. The block has 11 x 6 sites, 33 for each rail.
Put each copy's origin 25 um west and 25 um south of a VDD bump of the chip's 50 um grid. Two
copies' origins then differ by (50a, 50b) um with a + b even. A copy that is rotated or
mirrored loses the pin order of the north edge, and one moved by an odd number of pitches
puts VDD bumps on VSS sites.

Note that the width is an odd number of pitches (11) and the height an even number (6).
Copies stacked north to south can abut. Copies side by side need their origins 600 um apart
(a = 12), or a shift of one pitch north or south, because abutting them at 550 um (a = 11)
puts the second copy's VDD sites on VSS bumps.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, at a pitch of about 10 um over the
whole block. The chip's bumps land on them at the bump sites. M8 and M9 carry only power, and
no signal of the block uses them.

The block's static drop is analysed with its bump sites as the only sources. Its budget at
the power-virus load is 2.6% of the supply per rail, which is the 3% limit at 1.15 times that
load. Of this, 2.0% is for the path from the bumps to the partitions and 0.6% for the path
inside them. The drop in the package and in the chip's bumps is not included. The IR report
gives the measured figures, which rest on estimated macro power (the implementation plan,
Power).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, from the west
     - Layer
   * - north
     - p0, p1, p2, p3 (``pN_req_*`` and ``pN_rsp_*``, 132 pins each), walker (``walk_req_*``
       and ``walk_fill_*``, 196 pins), p4, p5, p6, p7
     - M7, the walker M5 and M7
   * - south, middle
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``scan_in``, ``scan_out``, ``scan_enable``, ``test_mode``
     - M5 and M7
   * - east, west
     - none
     -

The north edge holds 1,252 signal pins and the south edge 274. Each port's pins sit above its
partition, so p0 lies at the west end and p7 at the east end. The interface specification
(Top-level ports) gives the widths and the budget of every port. The budgets count from the
mean clock arrival at the block's registers, which the Liberty views include.

Walker
------

The walker must keep these rules, which the interface specification sets out under Walker
port and Clocks and resets:

* It sends the fill of every walk that it accepted, exactly once, and never waits for an
  acknowledgment to do so.
* It keeps at most four invalidations unacknowledged.
* Its channel state resets with the block's ``rst_n``. It then discards every walk that it
  accepted and every invalidation not yet acknowledged.
* A fill that it still presents after that reset is taken and dropped, unless it matches a
  waiting entry by port, slot, page and context.

With these rules ``walk_fill_ready`` never waits on a blocked response port.

DMA ports
---------

Each DMA port must keep these rules:

* It does not reuse an ``id`` until that request has been answered.
* It accepts responses in any order. Every request is answered exactly once.
* It resets its record of outstanding requests with the block's ``rst_n``, because requests
  in flight at that reset are never answered.

``pN_req_ready`` and ``pN_rsp_valid`` fall as soon as ``rst_n`` falls, without waiting for a
clock edge, so no port accepts a request or hands over a response while ``rst_n`` is low.
``walk_req_valid`` and ``walk_fill_ready`` fall with them, and ``ring_in_ready`` and
``ring_out_valid`` fall as soon as ``ring_rst_n`` falls. After ``rst_n`` rises, the first
request is accepted at the sixth rising ``clk`` edge.

Register ring
-------------

Each copy holds one ring node, addressed by hop count. Chain the four copies' ``ring_out`` to
the next copy's ``ring_in``. A command with ``hop`` k is taken by the k-th node that it
reaches, counting from 0, and its response travels on around the ring to the sender. Both
directions are valid/ready on ``ring_clk``, and neither accepts a transfer while its side is
in reset. The interface specification (Register ring) gives the packet and the registers.

A command that needs the ``clk`` domain is answered ``busy`` while that domain is in reset.
One that a ``clk`` reset cuts short is also answered ``busy``, although it may have partly
taken effect. A ``TABLE`` write answered that way may have reached some of the eight
replicas, so software writes the row again. After a ``clk`` reset the context table must be
written again, because the reset clears it. After BIST the three table macros must be written
again as well, because a clean March test leaves them at zero.

Scan
----

The block has 36 scan chains, 32 in the partitions and four at the top. In scan shift,
``scan_enable`` and ``test_mode`` are 1 and both clocks run at 100 MHz. Each flop inverts
the chain data, because the scan flops have only an inverted output.

Hand-off views
--------------

``make backend-port`` writes the partition's views to ``build/tbu_port/``, and ``make
backend-top`` writes the top's to ``build/khamsin_tbu/``, each from the final database and
parasitics of its level. ``make signoff`` builds both. You take the SDC files from
``constraints/``, and the IR report from the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - GDS
     - ``6_final.gds``
     - final layout, the top with its eight partitions in place
   * - LEF
     - ``tbu_port.lef``, ``khamsin_tbu.lef``
     - abstract with outline, signal pins, supply pins (M9 at the top, M6 in the partition)
       and obstructions over the routing layers
   * - Liberty
     - ``tbu_port_CORNER.lib``, ``khamsin_tbu_CORNER.lib`` (CORNER is slow, typical or fast)
     - one file for each corner (SS 0.63 V 100 C, TT 0.7 V 25 C, FF 0.77 V 0 C), each
       written with that corner alone and without a driving cell on the clock port
   * - netlist
     - ``6_final.v``
     - final Verilog with scan flops and stitched chains
   * - SPEF
     - ``6_final.spef``
     - parasitics of the final layout, from the kit's one set of extraction rules
   * - SDC
     - ``constraints/khamsin_tbu.func.sdc``, ``constraints/khamsin_tbu.shift.sdc`` and the
       partition's pair
     - constraints for the functional mode and for scan shift
   * - pin order
     - ``khamsin_tbu_pin_order.txt``, top only
     - the signal pins of each edge in order
   * - IR report
     - ``build/signoff/khamsin_tbu/``, top only
     - static drop on each rail at the top and in each partition

An output that the block ties to a constant carries that constant as its function in the
Liberty views, because the timing model has no arc for it.

Pin order
~~~~~~~~~

The pin-order file has one line for each signal pin of the top, edge by edge in the order
north, south, east and west. Pins on the north and south edges are counted from the west,
and pins on the east and west edges from the south. The two lines that begin with ``#`` give
the block's name and size and then the column names. The supply pins are not listed, because
they are straps over the whole block.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``edge``
     - ``north``, ``south``, ``east`` or ``west``
   * - ``order``
     - place along the edge, from 1
   * - ``pin``
     - port name, with the bit index of a bus (``p0_req_data[0]``)
   * - ``direction``
     - ``input`` or ``output``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the block's origin, in um

The file is written only when every signal pin has exactly one placed shape, on one layer,
and that shape touches exactly one edge. Otherwise ``make backend-top`` stops and names the
pins that break the rule.

Implementation plan
===================

khamsin-tbu is built in ASAP7 as one hardened partition, ``tbu_port``, placed eight times
under the top level ``khamsin_tbu``. Each partition serves one DMA port with a 256-entry,
4-way TLB and its own replicas of the three permission tables. The top carries the misses to
the shared table walker, returns fills and invalidations, writes table updates from the
register ring into all eight replicas, keeps the fault log and starts memory BIST. The main
clock runs at 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

This document is the specification of the design behind the ports. Formats, registers and the
rules that can be seen at the ports are in the interface specification, and this plan does
not repeat them.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_port0`` to ``u_port7``
     - ``tbu_port``
     - ``clk``
     - partition of DMA port N, hardened once and placed eight times
   * - ``u_column0`` to ``u_column3``
     - ``tbu_column``
     - ``clk``
     - column node of ports 2c and 2c+1 (walk requests, fault queues, ``dn`` fan-out,
       partition reset)
   * - ``u_miss_arbiter``
     - ``tbu_miss_arbiter``
     - ``clk``
     - round robin over the columns onto ``walk_req``, with invalidation acknowledgments
   * - ``u_fill_distribution``
     - ``tbu_fill_distribution``
     - ``clk``
     - routes fills by port, broadcasts invalidations, counts ``invalidate_done``
   * - ``u_update_sequencer``
     - ``tbu_update_sequencer``
     - ``clk``
     - writes a table row into all eight partitions and counts ``update_done``
   * - ``u_fault_log``
     - ``tbu_fault_log``
     - ``clk``
     - eight-entry fault log and overflow count
   * - ``u_bist_control``
     - ``tbu_bist_control``
     - ``clk``
     - starts the eight BIST engines and gathers 40 results
   * - ``u_command_bridge``
     - ``tbu_command_bridge``
     - ``clk``
     - ``clk`` side of the ring crossing
   * - ``u_ring_node``
     - ``tbu_ring_node``
     - ``ring_clk``
     - ring node and the ``ring_clk`` side of the crossing
   * - ``u_clk_reset_sync``, ``u_ring_reset_sync``
     - ``tbu_reset_sync``
     - own
     - reset synchronizers

The miss arbiter, fill distribution, update sequencer, fault log, BIST control and command
bridge together are called the hub. Inside the partition the five macros sit behind their
wrappers as ``u_tag_ram`` and ``u_data_ram`` (``tbu_sram_64x256``) and ``u_s1_table``,
``u_key_table`` and ``u_s2_table`` (``tbu_regfile_64x64``), each with the macro as ``u_macro``.
The March C- engine is ``u_bist`` (``tbu_bist``). The floorplan scripts find the macros by
these names.

``tbu_port`` has one parameter, ``MISS_DEPTH``. It is planned at 16, and any value from 8 to
24 is accepted. The first synthesis sets it, as described under Size.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 10.0 ns
     - partitions, column nodes, hub, ``clk`` side of the ring crossing
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 10.0 ns
     - ring node and the ``ring_clk`` side of the crossing

The functional mode ``func`` holds ``scan_enable`` and ``test_mode`` at 0. Scan shift,
``shift``, holds both at 1. Each level has its own constraints for each mode.

The top's ``rst_n`` and ``ring_rst_n`` are asynchronous. Each goes through its own
``tbu_reset_sync``, which asserts at once and releases on its clock after two flops. Every
other register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The synchronized ``clk`` reset is registered once in the hub and once in each column node.
The column node's register drives the ``rst_n`` pins of its two partitions, and the partition
registers the pin once more before it fans out. This gives the fixed delay that the interface
specification states under Clocks and resets, and it keeps the partition's ``rst_n`` an
ordinary synchronous input with the 470 ps budget of the hub-facing ports.

In ``test_mode`` the synchronizers pass the reset pins straight through, so scan controls the
reset. Their four flops are the only ones with an asynchronous reset, and they stay off the
scan chains.

Partition pipeline
------------------

At most one operation enters P1 in each cycle. The slot arbiter in P0 chooses, in order of
priority, the read or write slot of a fill, a page invalidation, a replay from the miss queue
and a new request from the two-entry request skid. Stages P1 to P4 never stall. ``req_ready``
comes from a register.

The table gives the hit path without contention. The request is taken at edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at the edge
     - Work in the cycle that follows
   * - 0
     - request into the skid (P0)
     - slot arbiter grants it
   * - 1
     - P1
     - va[17:12] drives the SRAM addresses, ``ctx`` the S1 and key table addresses and the
       context table's VM slot the S2 address, valid and ctx flops of the set read and
       compared with ``ctx``
   * - 2
     - P2, and all five macros read
     - 4-way tag compare on the tag RAM output, way select of the data row
   * - 3
     - P3: hit, entry, the three table rows
     - S1 entry, key overlay at the privilege and S2 entry intersected, checked against the
       access, fault priority
   * - 4
     - P4: output buffer or miss queue
     - ``rsp_valid`` and ``rsp_data`` at the pin

The response leaves after edge 4, four cycles from pin to pin against the six allowed. The
remaining two cycles are a reserve for timing closure. Spending one needs a run record that
shows the path which forced it.

The valid and ctx flops are read in P1 after the edge, not before it. A context or all-scope
invalidation that clears them at edge 1 is therefore seen by the lookup that enters P1 at
that edge.

Credits and the output buffer
-----------------------------

A lookup or replay enters P1 only when it holds a credit, which is a place in the output
buffer. A lookup that misses returns its credit when it enters the miss queue. A fill or an
invalidation takes no credit, so a blocked ``rsp_ready`` never holds back ``dn``.

The buffer size follows from the credit loop. A place taken by the lookup that enters P1 at
edge 1 is filled at edge 4, emptied by the handshake at edge 5 at the earliest, and returned
through a register to the counter at edge 6. The next lookup that can use it enters P1 at
edge 7. A place therefore serves one lookup every six cycles, and one lookup a cycle needs
six places. With fewer places the port would lose throughput even with ``rsp_ready`` held
at 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Held in
     - Row or entry
     - Size
   * - tag RAM
     - ``fakeram7_64x256``
     - set va[17:12], way w at bits [30w+29:30w] = va[47:18]
     - 4 x 30 = 120 of 256 bits used
   * - data RAM
     - ``fakeram7_64x256``
     - set va[17:12], way w at bits [39w+38:39w] = {ppn[27:0], s1[3:0], s2[3:0], key[2:0]}
     - 4 x 39 = 156 of 256 bits used
   * - S1, key, S2 tables
     - ``fakeregfile_64x64``
     - as the interface specification gives under Rights
     - 64 x 64 each
   * - valid and ctx
     - flops
     - one valid bit and a 6-bit context slot for each entry
     - 256 x 7 = 1,792
   * - replacement
     - flops
     - tree PLRU for each set
     - 64 x 3 = 192
   * - context table
     - flops
     - VM slot and enable
     - 64 x 7 = 448
   * - miss queue
     - flops
     - request, returned translation, walk state
     - MISS_DEPTH x about 115
   * - output buffer
     - flops
     - response and its drain epoch
     - 6 x 59 = 354

Unused row bits are written as zero. The context slot lives in flops and not in the tag RAM,
so a context invalidation clears every match in one cycle. A clear wins over a set of the
same valid flop in the same cycle. Both clocks of a table macro are ``clk``, and a read in
the cycle of a write to the same row returns the old row.

Fills
~~~~~

The partition takes a fill from ``dn`` in any cycle. In that cycle its translation goes to
every miss-queue entry waiting on the walk, and it is also forwarded into the join compare at
P4. The install then waits for two slots in P1, because the SRAMs have no write mask. The read
slot reads both rows. The write slot follows it into P1 in the next cycle, writes the merged
rows at the following edge and sets the valid, ctx and PLRU flops there. Nothing else uses
the single-port SRAMs at those two edges. The way is the one that already holds the page and
context, else an invalid way, else the PLRU victim, so no set holds two copies of a page.

Installs are serialized. Up to two fills wait for their slots, and a fill that finds both
places taken installs nothing. That costs a later walk and never an answer, because waiting
requests replay with the translation that the fill gave them. A fill whose walk fault is not
zero installs nothing.

A context or all-scope invalidation clears the valid flops directly, but only after every
install taken before it has written. Otherwise a queued install would set an entry of the
invalidated context after the clear. A page invalidation takes a P1 slot, compares the tags
as a lookup does, and clears the matching way at the end of P2. Installs have the higher
priority, so earlier fills are installed before it.

Miss queue
~~~~~~~~~~

A miss enters the miss queue at P4. When its page and context are already walking and the
walk is not stale, it joins that walk and no second walk request is sent. Otherwise its entry
owns a new walk, and the entry's index is the ``slot`` of the walk request. An entry holds the
request's 66 bits, the 41 bits of translation and fault that the fill returns, and a few state
bits, about 115 flops in all.

An entry replays through P1 to P4 once its fill has arrived, and is freed when the replay
enters P1. The replay holds a credit like any lookup.

The rule for ``req_ready`` is given in the interface specification (Ordering rules, Request
flow control). It keeps six entries in reserve, two for the request skid and four for P1 to
P4, so a miss never finds the queue full. At MISS_DEPTH 16 that leaves ten entries for
waiting misses. At MISS_DEPTH 8 only two are left, and a third waiting miss stops new
requests, hits included, until a fill frees an entry. Hit throughput without misses does not
depend on the depth.

Stale walks
~~~~~~~~~~~

An invalidation taken from ``dn`` marks every covered walk stale in the same cycle. It also
takes the returned translation away from every covered entry that has not yet entered P1 for
its replay. A stale walk takes no joiners. Its fill installs nothing and answers nobody, and
its waiting requests, the owner included, send new walks once that fill has arrived. The
acknowledgment of an invalidation therefore never waits for a walk.

Drain marks
~~~~~~~~~~~

A table write or an invalidation completes only after every lookup that may have used the old
state has left, by its response transfer or by entering the miss queue. Lookups do not leave
in order, because a miss leaves at P4 while an older hit can still wait in the output buffer.
The partition therefore counts lookups by epoch.

Every lookup that enters P1 carries a 3-bit epoch, and the partition keeps a count of the
lookups in flight for each epoch. An operation closes the current epoch when it takes effect
and puts a mark with that epoch and its kind into the mark FIFO. A lookup that enters P1 at
that edge belongs to the new epoch, because it reads the valid and context flops after the
edge and the table macros one edge later. When the count of the oldest mark's epoch is zero,
the partition pulses ``update_done`` or ``invalidate_done`` and drops the mark. At most six
lookups are in flight (the credits) and at most six epochs are open, so three bits suffice
for both.

The mark FIFO holds six marks. The walker keeps at most four invalidations unacknowledged,
and the update sequencer keeps one table write outstanding. A partition completes each of
them before the top can acknowledge or report it, so at most five marks wait at once. The
sixth place keeps room for the next message, because ``dn_ready`` falls as soon as the FIFO
is full. The protocol model found that five places stop every port behind one port that
holds ``rsp_ready`` low.

Top units
---------

Each column node merges the walk requests of its two partitions, keeps their fault records in
two queues of its own, fans out ``dn`` to them and registers their reset. Walk requests and
fault records travel apart, so a stalled walker never holds back a fault record. The miss
arbiter takes the column nodes in round robin and sends invalidation acknowledgments on the
same ``walk_req`` channel.

Ring crossing
~~~~~~~~~~~~~

The ring node passes packets on and takes those with ``hop`` 0. A command for the ``clk``
domain crosses as held data with a four-phase request and acknowledge. The ring side holds
the command and raises ``request``. The command bridge captures the command once its
synchronized request is high, runs it, holds the result and raises ``acknowledge``. The ring
side takes the result when its synchronized acknowledge is high and lowers ``request``, and
the bridge then lowers ``acknowledge``. The result crosses as held data in the same way.

The bridge also drives two levels to the ring side. ``busy`` is 1 from the capture until the
handshake has returned to zero. ``closed`` is 1 after a reset of the ``clk`` domain until the
bridge has seen ``request`` low. The ring side synchronizes both with a reset value of 1, and
it sends a command only while both are 0. After a ring reset it therefore waits until the
``clk`` side is idle, so the result of an older command is never taken for a new one. The
bridge's request synchronizer also resets to 1, so a request that survives a ``clk`` reset is
never captured as new. The ring side sees ``closed`` and answers that command ``busy``.
``closed`` is also the ``STATUS`` bit that reports the ``clk`` domain in reset.

The crossing paths are bounded by ``set_max_delay`` of one ``clk`` period, with
``set_false_path -hold``. Held data changes only at or before the edge that raises its
qualifier, so it has settled for at least one cycle of the receiving clock when the
synchronized qualifier lets it be sampled.

Memory BIST
-----------

Each partition has a March C- engine that tests its five macros in parallel through the
wrapper multiplexers. The engine writes the background bit replicated over the row and
compares each read with it. March C- makes ten operations on each row, one in each cycle,
so 64 rows take 640 cycles (0.60 us at 1.06 GHz). ``bist_fail`` keeps one flag per macro in
the order tag, data, S1, key, S2.

``u_bist_control`` sends the BIST start to all eight partitions on ``dn``. A partition waits
until it is idle, as the interface specification describes under Ordering rules, and then
runs the engine. At the end every TLB valid flop is cleared. The tag and data rows then do not
matter. The table macros keep the last background of the test, which after a passing run is
zero in every row and grants no rights. They must be written again before use. The context
table is held in flops and is not changed.

BIST of all 40 macros must pass in simulation on the final netlists.

Scan
----

Every register except the four reset synchronizer flops is a scan flop. The flow maps plain
flops to ``DFFHQN``, swaps them for ``SDFH`` in the database, and stitches the chains by
location after placement. ``SDFH`` has only a QN output, so each chain inverts at every flop.
No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 4 in each partition, 32 in all
     - ``clk``
     - the partition's flops, balanced to within one flop
   * - 3 at the top
     - ``clk``
     - column nodes and hub
   * - 1 at the top
     - ``ring_clk``
     - ring node and the ``ring_clk`` side of the crossing

The interface specification numbers the 36 chains. The RTL declares the scan ports and ties
``scan_out`` to zero until the chains are stitched. A partition chain holds 1,200 to 1,450
flops at MISS_DEPTH 8 to 16, so one load takes up to about 15 us at the 10 ns shift period.

Clock gates are ``ICGx2`` cells behind ``tbu_clock_gate``, written into the RTL, with SE tied
to ``scan_enable``. Every gated register is clocked in shift.

Partition floorplan
-------------------

The partition is near-square and sized at the first synthesis for 54% utilization, counting
cells and macros over the core. The two SRAMs take 2 x 33.25 x 46.8 = 3,112 um2 and the three
register files 3 x 8.36 x 28.0 = 702 um2, which is 3,814 um2 of macros. With the estimate of
3,400 um2 of cells (see Size) the total is 7,214 um2. At 54% that needs 13,360 um2, a square
of about 115 x 115 um.

.. list-table::
   :header-rows: 1

   * - Object
     - Place in R0
     - Orientation
   * - tag RAM
     - south-west corner
     - MY, pins facing east
   * - data RAM
     - south-east corner
     - R0, pins facing west
   * - S1 and key tables
     - west edge, above the tag RAM
     - MY, pins facing east
   * - S2 table
     - east edge, above the data RAM
     - R0, pins facing west
   * - request skid, miss queue, output buffer
     - near the north edge
     -

All macro pins are on the macro's west edge on M4, so these orientations turn the two SRAMs'
pins toward each other across the 48 um of compare logic between them. The port edge is
north. ``req`` and ``rsp`` pins sit in the west 40% of it, ``clk`` at its middle, and every
other signal pin in the east part. Signal pins are on M5.

The partition routes on M1 to M6. Its grid uses the M1 and M2 rails with M5 and M6 straps,
and the M6 straps are its power pins.

Top floorplan
-------------

The top has four columns of two partitions, with 12 um channels between the columns and one
12 um channel between the rows. The partitions abut the die edges. For a partition of at
most 116 x 119 um the outline is 500 x 250 um, because 4 x 116 + 3 x 12 = 500 um and
2 x 119 + 12 = 250 um. A larger partition takes the 550 x 275 um outline, which holds up to
128.5 x 131.5 um. A smaller one keeps the 12 um channels, and the spare width and height go
to the die edges.

.. list-table::
   :header-rows: 1

   * - Column c
     - Bottom row
     - Top row
   * - instance
     - ``u_port{2c}``
     - ``u_port{2c+1}``
   * - orientation
     - R0, port edge north
     - R180, port edge south
   * - lower-left corner (500 x 250 um)
     - (128c, 0)
     - (128c, 131)

Every port edge faces the middle channel, where the column node sits. The hub sits at the die
centre, below the walker pins, in the middle channel and the middle vertical channel next to
it. The top routes on M1 to M7 and uses only M7 over a partition, so east-west top routing
runs in the channels.

The north edge carries every wide interface, in this order from the west: p0, p1, p2, p3,
walker, p4, p5, p6, p7. Each port's 132 ``req`` and ``rsp`` pins sit right above its
partition's pins, in the west 40% of column c for port 2c and in the east 40% for port 2c+1.
Their buses drop straight down on M7 over the top-row partition. The walker's 196 pins sit
between p3 and p4, over the middle vertical channel, on M5 and M7. The north edge has 1,252
signal pins in all.

``clk``, ``ring_clk``, the resets, the ring ports and the scan ports enter at the middle of
the south edge, on M5 and M7. The ring node sits in the south half of the middle vertical
channel. Rows in a 12 um channel are shorter than the 14 um below which the tap step places
no tap, so the floorplan script adds taps there by query.

Clock tree
----------

``clk`` rises from the south edge up the middle vertical channel to a root at the die centre,
(250, 125) um in the 500 x 250 um outline. From the root an H-tree runs along the middle
channel to four column taps at the column centres. Along the tree every tap is one and a half
column pitches from the root, 128 + 64 = 192 um of wire. A tap feeds the ``clk`` pins of its
two partitions, which face each other across the channel, and its column node.

The port budgets count from the mean clock arrival at the top's registers. Every top register
on ``clk``, the hub's included, is therefore balanced to the latency of the partitions'
registers, which is the tap latency plus the insertion delay in the partition's Liberty view.
The hub sits near the root and gets the delay that makes up the difference.

Inside the partition the macro clock pins hang one or two levels above the register leaves,
about 60 ps early. This covers the macros' 50 ps input hold and gives the SRAM read path
60 ps more. The flow takes the macro clock pins off the net before clock tree synthesis and
hangs them on the register tree afterwards.

``ring_clk`` has its own small tree at the ring node.

Power
-----

Bumps lie at (25 + 50i, 25 + 50j) um from the top's origin, with VDD at (25, 25) um and the
rails alternating as a checkerboard. The 500 x 250 um outline has 10 x 5 sites, 25 for each
rail. The 550 x 275 um outline has 11 x 5.

M8 and M9 carry only power. Both rails are strapped on them at a pitch of about 10 um over the
whole block, M9 vertical and M8 horizontal, and the M9 straps are the block's supply pins.
M7 carries vertical straps at a pitch that leaves
most M7 tracks to signals, with via stacks down to the partitions' M6 power pins.

The limit is a static drop of 3% per rail at 1.15 times the power-virus load. Static drop is
linear in current, so the limit at the virus load is 3% / 1.15 = 2.6%. The drops of the two
levels add, and the budget is shared as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V (typical corner)
     - Path
   * - top
     - 2.0%
     - 14 mV
     - bumps to partition pins
   * - partition
     - 0.6%
     - 4.2 mV
     - partition pins to its cells

The partition's own analysis takes as sources the points where the top's M7 straps land on
its M6 pins, for the copy whose landings are sparsest. A project script adds each partition's
drop to the top's at its pins and reports every partition. Hot spots are cleared in the grid
and the clock tree, never by changing the activity.

The virus load comes from the testbench's virus run. All eight ports hit every cycle with
toggling addresses, every macro reads every cycle and table writes stream in from the ring.
The macros' power is taken as 4.0 mW for each 64x256 SRAM and 1.5 mW for each register file,
so 2 x 4.0 + 3 x 1.5 = 12.5 mW a partition and 100 mW for all eight. These figures are
estimates, and so is every drop built on them.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget and derivation
   * - SRAM read through the P2 compare
     - 218 ps access x 1.10 derate for a typical-only view = 240 ps, compare and way select
       about 250 ps, its 5% derate 13 ps, setup about 25 ps, uncertainty 30 ps. About 560 of
       943 ps, before the 60 ps of the early macro clock.
   * - partition ``req`` and ``rsp``
     - 575 ps outside, which is the top's 425 ps plus up to 150 ps of top wire over the
       top-row partition. 338 ps remain inside after the 30 ps uncertainty.
   * - partition ``miss``, ``fault``, ``dn``, done pulses, BIST, ``rst_n``
     - 470 ps outside, with the column node within 60 um
   * - top DMA ports, walker, ring
     - 425 ps, 470 ps and 1.6 ns of ``ring_clk``, as the interface specification gives
   * - crossings and asynchronous inputs
     - ``set_max_delay`` of 0.943 ns with ``set_false_path -hold``
   * - hold inside the partition
     - 10 ps kept, because flat timing reads hold inside a block 4 to 6 ps worse than the
       block alone
   * - throughput
     - 8 ports x 1.06 G lookups/s = 8.48 G lookups/s

Setup uncertainty is 30 ps and hold uncertainty 8 ps at every level. Derates are 5% early and
late on cells and nets, and 10% on the macros, which have only a typical view. Every timing
exception carries its reason in the constraints.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Locked ceiling (cells)
   * - partition
     - 24,000 cells, 3,400 um2
     - 48,000
   * - top
     - 15,000 cells
     - 30,000

The ceilings are twice the estimates, because synthesis settings alone move a cell count by
about half.

The partition's cell area is estimated from its flops. The estimate takes 4,700 scan flops
at 0.36 um2 (``SDFHx1``, 1.35 x 0.27 um) for about 1,700 um2, and 19,300 other cells at about
0.09 um2 for another 1,700 um2. The flops are counted by group below.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
   * - valid and ctx
     - 1,792
   * - context table
     - 448
   * - PLRU
     - 192
   * - output buffer
     - 354
   * - request skid and P1 to P3, table rows included
     - about 650
   * - ``dn`` input, install queue, walk and fault outputs, drain marks
     - about 450
   * - miss queue
     - about 115 an entry
   * - total at MISS_DEPTH 8 and 16
     - about 4,800 and 5,700

MISS_DEPTH moves the size most. Each entry adds about 115 flops and 250 cells of compare and
multiplexer logic, about 65 um2. At 54% the 13,804 um2 of a 116 x 119 um partition hold
7,454 um2, which leaves 3,640 um2 for cells after the macros. That is 240 um2 (7%) above the
estimate, or about four entries. At MISS_DEPTH 16 the
count above is likely to pass that, so the first synthesis decides between a smaller depth
and the larger outline. MISS_DEPTH is set to the value within 8 to 24 that comes nearest the
estimate.

The top has about 3,000 flops, most of them in the column nodes' queues, the fault log and
the ring node. The rest of its cells are multiplexers, port buffers and repeaters on the long
buses.

Verification
------------

The interface specification and a SystemVerilog reference model come before the RTL. The
model is a package that both testbenches use as their scoreboard, so every response, walk
request, fault record and completion pulse is checked against it.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Level
     - Runs
   * - ``tbu_port_tb``
     - partition
     - the virus workload, invalidations against walks and fills, table writes against
       invalidations with ``rsp_ready`` low, a miss in its fill's cycle, ``rst_n`` in
       mid-traffic, fault storms and the directed cases of the second design review
   * - ``khamsin_tbu_tb``
     - top
     - the virus workload, each reset alone in mid-traffic, a fault storm on all eight ports
       with ``walk_req_ready`` low, invalidations at the walker's limit, table writes and BIST
       from the ring

Each bench keeps to twelve runs, and all runs take about 15 s together, so that mutants fit in
CI. The ``+test=virus`` run of each bench is the sustained workload. It prints
``FIGURE glookups_per_s`` over a steady window and ``FIGURE hit_latency_cycles``, and it gives
the activity for power. A reset run ends with an access in the first cycle after the reset.
The Design review gives the run that covers each of its findings.

Two Murphi models are run by ``make model``, outside CI. One checks the walker channel and the
ordering of table writes and invalidations at the message level. The other follows the
partition pipeline cycle by cycle with all its tables, at the smallest size at which requests
collide. Each counterexample becomes a test. The document on the protocol models says what
each model leaves out.

Sign-off runs at both levels in both modes. The project's own scripts cover the rest:

* a scan shift simulation through every chain
* a four-state Icarus run in which no control output is unknown after reset
* flat timing of the top with all eight partitions
* flat IR drop, reported for each partition and for the top
* BIST of all 40 macros on the final netlists
* utilization, SLVT share (at most 32% of cells), pin order and the other floorplan and scan
  targets

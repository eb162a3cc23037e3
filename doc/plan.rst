Implementation plan
===================

khamsin-tbu is built in ASAP7 as one hardened partition, ``tbu_port``, placed eight times
under the top level ``khamsin_tbu``. Each partition serves one DMA port with a 256-entry,
4-way TLB and its own replicas of the three permission tables. The top carries the misses to
the shared table walker, returns fills and invalidations, writes table updates from the
register ring into all eight replicas, keeps the fault log and starts memory BIST. The main
clock runs at 1.06 GHz at the slow corner (SS, 0.63 V, 100 C).

This document describes the design behind the ports. Formats, registers and the rules that
can be seen at the ports are in the interface specification, and this plan does not repeat
them. Figures that rest on the typical-only views of the SRAM and register-file macros, or on
the assumed macro power, are estimates, and they are marked as such where they appear.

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
     - invalidation acknowledgments and walk requests onto ``walk_req``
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
``u_key_table`` and ``u_s2_table`` (``tbu_regfile_64x64``), each with the macro as
``u_macro``. The March C- engine is ``u_bist`` (``tbu_bist``). The floorplan scripts find the
macros by these names.

The partition's units are modules of their own:

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tbu_port_arbiter``
     - P1 slot arbiter, operation multiplexer, output-buffer credits
   * - ``tbu_port_lookup``
     - P2 to P4: tag compare, way select, fill merge, rights, fault ranking, response and
       miss forming
   * - ``tbu_port_valid_array``
     - valid bit and 6-bit context slot of each of the 256 entries
   * - ``tbu_port_plru``
     - tree PLRU of each set
   * - ``tbu_port_context_table``
     - VM slot and enable of each context
   * - ``tbu_port_miss_queue``
     - entries, joins, fill delivery, stale walks, install and replay pick, walk requests
   * - ``tbu_port_drain``
     - drain marks, epochs, ``update_done``, ``invalidate_done`` and ``dn_ready``
   * - ``tbu_port_fault_queue``
     - two fault records and the lost count
   * - ``tbu_port_bist_control``
     - stops requests, waits for idle and runs the engine
   * - ``tbu_port_queue``, ``tbu_port_pick``
     - shift queue with its head in a register, lowest-index pick

``tbu_port`` has one parameter, ``MISS_DEPTH``. Any value from 8 to 24 is accepted, and the
design is built at 8 (see Size).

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
``tbu_reset_sync``, which asserts at once and releases after two flops on its clock. Every
other register has a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
In ``test_mode`` the synchronizers pass the reset pins straight through, so scan controls the
reset. Their four flops are the only ones with an asynchronous reset, and they stay off the
scan chains.

The synchronized ``clk`` reset is registered once for the hub and once in each column node.
The column node's register resets the node itself and drives the ``rst_n`` pins of its two
partitions. The partition registers that pin once more (``reset_n``) before it fans out,
because the pin arrives 470 ps into the cycle and reached the miss queue's slot allocation
through eleven cells. A partition's own outputs therefore reach their reset values only at
the third rising ``clk`` edge after ``rst_n`` falls.

The DMA handshake (``pN_req_ready``, ``pN_rsp_valid``), the walker handshake
(``walk_req_valid``, ``walk_fill_ready``) and the ring handshake (``ring_in_ready``,
``ring_out_valid``) are ANDed with the synchronizer outputs, so they close as soon as their
reset is asserted, without waiting for a clock edge. ``pN_rsp_ready`` goes to its partition
ungated. A partition may still pop responses in the two edges before its own reset acts, but
those belong to requests accepted before the reset, which are never answered.
``clk_reset_n`` comes from the second flop of ``u_clk_reset_sync`` and drives 23 loads: the
hub and column reset registers, two walker gates and 16 DMA gates. Each DMA gate is placed in
the channel in front of its partition pin. The flop lies at the south edge, too far from the
DMA ports for their budget, so the path from it through the DMA gates is a false path. Its
rise cannot pass a gate, because the partitions' ``req_ready`` and ``rsp_valid`` are still 0
when it comes (table below), and its fall comes from ``rst_n`` through the flop's
asynchronous clear.

At the release the gates open at the second edge, while the partitions are still in reset
and their ``req_ready`` register is 0, so the partitions set the release timing:

.. list-table::
   :header-rows: 1

   * - Event
     - Rising ``clk`` edge, counted from the rise of ``rst_n``
   * - ``clk_reset_n`` rises
     - second (two synchronizer flops)
   * - ``pN_req_ready`` rises
     - fifth (column register, partition register, ``req_ready`` register)
   * - first request accepted
     - sixth

Partition pipeline
------------------

At most one operation enters P1 in each cycle. The slot arbiter chooses, in order of
priority, the write slot of a fill, the read slot of a fill, a page invalidation, a replay
from the miss queue and a new request from the two-place request skid. Stages P1 to P4 never
stall. P1 has no register of its own. A request sits in the skid during its P1 cycle, and the
skid's head drives the macro addresses through the operation multiplexer. ``req_ready`` comes
from a register.

The table gives the hit path without contention. The request is taken at edge 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at the edge
     - Work in the cycle that follows
   * - 0
     - request into the skid
     - P1: the slot arbiter grants it, va[17:12] drives the SRAM addresses, ``ctx`` the S1
       and key table addresses and the context table's VM slot the S2 address. The valid
       and ctx flops of the set are read and compared with ``ctx``.
   * - 1
     - P2, and all five macros read
     - 4-way tag compare on the tag RAM output, way select of the data row, table rows
       reduced to the request's privilege
   * - 2
     - P3: hit, way, entry, the three rows
     - S1 entry, key overlay and S2 entry intersected and checked against the access, fault
       ranking
   * - 3
     - P4
     - response formed, or the miss handed to the miss queue
   * - 4
     - output buffer or miss queue
     - ``rsp_valid`` and ``rsp_data`` at the pin

The response leaves after edge 4, four cycles from pin to pin against the six allowed. The
remaining two cycles are a reserve for timing closure. Spending one needs a run record that
shows the path which forced it.

The PLRU state of the set is updated at the end of P3 by every request that hits a valid way,
whatever its fault, and by every install. Replays, misses and invalidations leave it unchanged.

Credits and the output buffer
-----------------------------

A lookup or replay enters P1 only when it holds a credit, which is a place in the output
buffer. A lookup that misses returns its credit when it leaves P4 for the miss queue. The
two slots of a fill and a page invalidation take no credit, so a blocked ``rsp_ready`` never
holds back ``dn``.

The buffer size follows from the credit loop. A place taken by a lookup whose P1 cycle
follows edge 0 is filled at edge 4 and emptied by the handshake at edge 5 at the earliest.
The return passes through a register and reaches the counter at edge 6, so the next lookup
that can use the place has its P1 cycle after edge 6. A place therefore serves one lookup
every six cycles, and one lookup a cycle needs six places. With fewer places the port would
lose throughput even with ``rsp_ready`` held at 1.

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
     - VM slot and enable (only the enable bits are reset)
     - 64 x 7 = 448
   * - miss queue
     - flops
     - request (66), translation and walk fault (41), state and link (12), and the age
       matrix
     - MISS_DEPTH x 119 + MISS_DEPTH x (MISS_DEPTH - 1) / 2
   * - output buffer
     - flops
     - response and its epoch
     - 6 x 59 = 354
   * - request skid
     - flops
     - request and its malformed flag
     - 2 x 67 = 134
   * - page invalidation queue
     - flops
     - drain mark index, ``ctx`` and ``vpn`` of each page invalidation
     - 6 x 45 = 270

Unused row bits are written as zero. The context slot lives in flops and not in the tag RAM,
so a context invalidation clears every match in one cycle. Both clocks of a table macro are
``clk``, and a read in the cycle of a write to the same row returns the old row.

When operations take effect
---------------------------

A message transferred on ``dn`` at an edge is held in the ``dn`` register during the next
cycle, called its ``dn`` cycle, where it is decoded. The table gives the cycle in which each
operation acts. "End of a cycle" is the rising edge that closes it.

.. list-table::
   :header-rows: 1

   * - Operation
     - Takes effect
     - Drain mark recorded
   * - fill
     - in its ``dn`` cycle on the miss queue, and at the end of its write slot on the TLB
     - none
   * - table write
     - at the end of its ``dn`` cycle
     - at the same edge
   * - context or all-scope invalidation
     - at the end of its ``dn`` cycle (valid flops cleared, walks marked stale,
       translations taken away)
     - at the same edge
   * - page invalidation
     - queued at the end of its ``dn`` cycle, P1 when the arbiter grants it, matching way
       cleared at the end of P3, walks marked stale and translations taken away at P4
     - at the end of P4
   * - BIST start
     - requests stop from its transfer on
     - none
   * - reserved codes
     - ignored
     - none

A lookup in P1 during the cycle that ends with a table write or a context or all-scope clear
reads the old state, and it counts as earlier than the operation. A lookup whose P1 cycle
starts at that edge reads the new state and counts as later. A page invalidation is recorded
four or more cycles after its ``dn`` cycle, so a later context clear or table write can take
effect before it, while the done pulses still follow ``dn`` order (see Drain marks).

Installs and page invalidations take turns for P1. No read slot is granted in the ``dn``
cycle of a context or all-scope invalidation, or while a page invalidation is on offer or
in P2 to P4. A page invalidation is on offer when the queue holds one and no install was
pending in the cycle before. That condition comes from a register, which keeps it off the
arbiter's critical path, and the queue pops on it and the write slot alone, so that the
queue's load stays off the grants. It lets one page invalidation go ahead of an install in
the install's first cycle.

Take a fill in the ``dn`` register in cycle T. Its install bit is set at the end of T, so
the read slot can follow in cycle T + 1. At worst a page invalidation takes that slot and
stays in P2 to P4 up to cycle T + 4, and no later one is offered, so the read slot comes by
T + 5. Each install ahead takes a read and a write slot, and each context or all-scope
``dn`` cycle removes one read slot. This is the bound that the interface specification
gives under Fill against invalidation. A page invalidation in turn waits only while
installs are pending, each of which holds it back by its read and write slots.

Fills and installs
~~~~~~~~~~~~~~~~~~

The partition takes a fill from ``dn`` in any cycle. In its ``dn`` cycle the fill finds the
owner of its walk by slot, page and context, and it hands its translation to the owner and to
every entry linked to it. A miss at P4 in that cycle that joins the same walk takes the fill
too, through the forwarding path into the join compare. A fill that matches no waiting entry
is dropped, and so is the fill of a stale walk (see Miss queue).

An install needs two P1 slots, because the SRAMs have no write mask. The read slot reads both
rows of the set and chooses the way. The write slot follows in the next cycle, writes the
merged rows at the edge that ends it, and writes the valid and ctx flops at the same edge.
Nothing else uses the single-port SRAMs in those two cycles. The way is the one that already
holds the page and context, else the first invalid way, else the PLRU victim, so no set holds
two copies of a page.

There is no install queue. The owner of a walk keeps the install data in its miss-queue
entry with its install bit set, and the lowest such entry takes the next read slot. The owner
replays after its read slot has been granted. An install is therefore never dropped for lack
of room. Every fill that matches a waiting walk that is not stale, and carries no walk fault,
is installed unless a covering invalidation cancels it first. A fill whose walk fault is not
zero installs nothing, and its waiting requests replay with the fault.

Context and all-scope invalidations clear the valid flops directly, without a slot, by
comparing every way's ctx flop. A clear never falls between the read and write slots of one
fill, because no read slot is granted in the ``dn`` cycle of a context or all-scope
invalidation. A waiting install that the clear covers is cancelled with the translation of
its entry, and the entry walks again. A clear can still fall in a write slot. In that cycle
the written way's valid flop follows the install alone. It is set when the clear does not
cover the installed page and context, and cleared when it does, whatever context the way
held before. The way's ctx flop and RAM rows are written in either case.

A page invalidation waits for its P1 slot in a queue of six places, one for each drain mark,
so the queue never overflows. In its slot it compares the tags as a lookup does, and it
clears the matching way at the end of P3. Installs wait while it is in P2 to P4, so at P4 it
cancels every install it covers before that install reads the set. The write slot has
priority over it, so a page invalidation and a write slot never meet.

Miss queue
~~~~~~~~~~

A miss enters the miss queue at P4, in the lowest free entry. When its page and context
already have a walk that is not stale, it joins the lowest-index such owner and no second
walk request is sent. Otherwise its entry owns a new walk, and the entry's index is the
``slot`` of the walk request. The key is compared in P3 and registered for P4, and the entry
allocated at the same edge is compared directly.

Walks are sent oldest first. An age matrix with one flop for each pair of entries orders the
entries by allocation, and the oldest owner that has not sent its walk is loaded into the walk
request register. A walk counts as sent from that edge. An owner that walks again after an
invalidation keeps its place in the order. Without invalidations the walks therefore leave in
the order of their misses, and the walk of a new miss waits behind at most MISS_DEPTH - 1
others, however slowly the walker takes them. The matrix makes the free entry that the next
miss will take the youngest in every cycle, so its update does not wait for the P4 decision.
The pick itself is an AND-OR over the matrix, no deeper than a lowest-index pick.

Each entry with a translation replays through P1 to P4 with it, holding a credit like any
lookup, and is freed when its replay is granted.

An invalidation acts on the queue when it takes effect:

* A covered walk that has been loaded for sending is marked stale. A stale walk takes no
  joiners. When its fill returns, the owner walks again under the same slot and its waiters
  stay linked.
* A covered entry that holds a translation and has not been granted its replay loses the
  translation and its install, and walks again as its own owner. This includes an entry
  that takes a fill in the same cycle.

The acknowledgment of an invalidation therefore never waits for a walk.

Request flow control
~~~~~~~~~~~~~~~~~~~~

``req_ready`` falls whenever a request taken now could meet a full miss queue. The queue
keeps five entries in reserve, one for each lookup that can still reach P4 after the
decision: one in the skid, the one being accepted and three in P2 to P4. At MISS_DEPTH 8 the
port takes new requests while at most three entries are in use, and it stops, hits included,
while four or more requests wait for walks. Hit throughput without misses does not depend on
the depth.

Drain marks
~~~~~~~~~~~

A table write or an invalidation completes only after every lookup that may have used the old
state has left, by its response transfer or by entering the miss queue. Lookups do not leave
in order, because a miss leaves at P4 while an older hit can still wait in the output buffer.
The partition therefore counts lookups by epoch.

A mark is allocated in ``dn`` order when the message is accepted, and recorded when the
operation takes effect. Every lookup carries the open epoch (3 bits) from its P1 cycle.
Recording captures the open epoch in the mark and closes it. Epochs retire in order: the
oldest epoch retires once no lookup in P2 to P4 or in the output buffer carries it, and a
recorded mark drains when its epoch has retired. The head mark pulses ``update_done`` or
``invalidate_done`` once it is recorded and drained, through a register, at most one pulse a
cycle. A later mark recorded first therefore waits for the head, and the pulses keep ``dn``
order.

An epoch that has not retired always belongs to a mark still in the FIFO, so at most six
closed epochs and the open one are live, which 3 bits hold. A page invalidation's mark also
waits for the lookup in P1 during its P4 cycle, which already reads the cleared way. This
costs at most one cycle of drain.

The mark FIFO has six places. The walker keeps at most four invalidations unacknowledged, and
the update sequencer keeps one table write outstanding, so five operations can be outstanding
in a partition at once. ``dn_ready`` falls as soon as the FIFO is full, so five places would
lower it with all five legal operations outstanding, and one port holding ``rsp_ready`` low
would then stop fills to every port. The sixth place is a spare that keeps ``dn_ready`` at 1.
Reserved ``dn`` codes take no mark.

Fault records
~~~~~~~~~~~~~

Every response with a nonzero fault code and ``spec`` at 0 gives one record, which enters a
two-record queue. A record that finds the queue full is dropped and counted in a 4-bit
saturating count. The count is attached to the next record as it is queued, and then cleared.
A count-only record, with fault code 0, is queued only when no record is waiting and none is
pushed in that cycle.

Top units
---------

Each column node merges the walk requests of its two partitions, alternating between them,
keeps their fault records in two queues of its own with an 8-bit saturating lost count for
each partition, fans out ``dn`` through a two-entry queue for each partition and registers
their reset. Walk requests and fault records travel apart, so a stalled walker never holds
back a fault record.

The hub stands in the band at the north edge, up to about 350 um of wire from a column node,
so the walk and fault handshakes between them run from register to register with only a few
gates at either end. The miss arbiter and the fault log register every column offer before
they arbitrate, and a column acts on a grant register of the hub directly.

.. list-table::
   :header-rows: 1

   * - Path
     - Column registers
     - Hub registers
   * - walk request
     - miss skid heads, ``select_top``
     - ``offer_valid``, ``offer_more``, ``offer`` in ``u_miss_arbiter``
   * - fault record
     - fault queue head, ``pending_lost``, ``offered_queue``, ``offered_lost``
     - ``offer_valid``, ``offer`` in ``u_fault_log``
   * - grant
     - none, ``walk_pop`` and ``record_pop`` act on the skids and queues
     - ``column_grant``, ``grant``

A grant therefore takes an offer that is one cycle old. The column keeps its walk offer
steady while it is valid, because it chooses the partition from a register that moves only
after a pop or while nothing is offered. For fault records it keeps a copy of what it offered
in the last cycle, so a pop removes exactly the record and the lost count that the hub took,
and losses counted since stay for the next record. A source is not granted again until its
pop shows in the hub's register. A column can be granted again two cycles after a grant when
it held a second request, and three cycles after it otherwise. A fault source waits three
cycles from grant to grant. The offer registers add one cycle to the walk request path and one
to the fault record path at the top. The walker can still take one walk request a cycle when
three columns have requests, or two that each hold a second one. After a pop the column moves
its choice only to a partition that has a request, so an offer marked as having a second
request is valid in the cycle after the pop.

A grant in flight holds a place in the miss arbiter's output queue: while a grant or an
acknowledgment is being written, the arbiter grants again only if the queue holds at most one
entry, and a walk and an acknowledgment are never written in the same cycle. The fault log
decides on a record's place when it writes the record that the grant took, not when it
grants. A count-only offer that is granted while a record arrives behind it therefore takes
that record, and a full log drops it and adds it, with the lost count, to the overflow
count.

The miss arbiter sends invalidation acknowledgments first, then walk requests in round robin
over the columns, through a three-entry output queue. The fill distribution takes
``walk_fill`` into an input queue and builds one ordered ``dn`` stream, with BIST starts
first, then table writes, then walker messages. It keeps the tags of up to four
unacknowledged invalidations in a FIFO and counts ``invalidate_done`` for each partition.
Reserved kinds are dropped at the head of the input queue. An invalidation beyond the limit
of four stalls ``walk_fill``, and it is never dropped.

The update sequencer sends one table write at a time and reports it done once all eight
partitions have pulsed ``update_done`` for it. The fault log holds eight 72-bit entries,
takes records from the eight column queues in round robin, and keeps a 16-bit saturating
overflow count. A write of ``FAULT_OVERFLOW`` clears the count but keeps the losses of its own
cycle, and a record that arrives with the log full in the cycle of a ``FAULT_POP`` is
entered. The BIST control broadcasts the start, answers ``BIST_START`` once all eight
partitions have taken it, and reads ``BIST_RESULT`` live from the partitions' held
``bist_fail``. It reports BIST as running from ``BIST_START`` until all eight ``bist_done``
pulses have arrived.

The top has 92 clock gates.

Ring crossing
~~~~~~~~~~~~~

The ring node passes packets on and takes those with ``hop`` 0. A command for the ``clk``
domain crosses as held data, qualified by levels that each pass through a ``tbu_sync`` on the
receiving side. The command registers on the ring side and the result registers on the
``clk`` side are held registers without a reset. Each level is driven by a register.

.. list-table::
   :header-rows: 1

   * - Level
     - From
     - Reset value of its synchronizer
     - Meaning
   * - ``request``
     - ring side
     - 1
     - a command is held for the ``clk`` side
   * - ``acknowledge``
     - ``clk`` side
     - 0
     - the result of the held command is held for the ring side
   * - ``busy``
     - ``clk`` side
     - 1
     - the ``clk`` side has taken a command and has not yet seen ``request`` low
   * - ``closed``
     - ``clk`` side
     - 1
     - the ``clk`` side has left reset and has not yet seen ``request`` low

After a reset the ``clk`` side is closed until it sees ``request`` low, and then it is idle.
When idle it takes a command once it sees ``request`` high, loading the command with the
synchronizer's output as the enable, and raises ``busy``. Reads, ``FAULT_POP`` and the
overflow clear take one cycle. A ``TABLE`` write waits for the update sequencer, and is
answered busy while BIST runs. A ``BIST_START`` waits until all eight partitions have taken
the start, and is answered busy while BIST runs or a table write is outstanding. On
completion the result is loaded. If ``request`` is still high, ``acknowledge`` rises. If
``request`` is already low, the ring side has been reset, so ``busy`` clears and the result is
never acknowledged. After an acknowledgment, ``acknowledge`` and ``busy`` clear once
``request`` is seen low.

The ring side issues a command to the ``clk`` side only when it sees ``acknowledge``,
``busy`` and ``closed`` all low, and otherwise answers it ``busy``. While a request is out, it
waits for one of two levels. With ``acknowledge`` high it sends the response from the held
result, and with ``closed`` high it answers ``busy``. In both cases it drops ``request`` and
waits until all three levels are seen low before it issues another. A ``clk`` command that
arrives while a request is out is answered ``busy``. One that arrives while the ring side
waits for the levels to fall stays at the node input, or is answered ``busy`` if ``closed`` is
high. The reset values make each side safe after a reset of the other. A request that
survives a ``clk`` reset is never taken as new, because the ``clk`` side waits for it to fall,
and a ring side that was reset waits until the ``clk`` side has finished, so the result of an
older command is never taken for a new one.

``STATUS`` bit 0 is the synchronized ``closed``, and bit 1 is ``request`` or the synchronized
``busy``. A command cut short by a ``clk`` reset is answered ``busy``, although it may have
partly taken effect (a ``TABLE`` write may have reached some replicas).

The crossing paths are bounded by ``set_max_delay`` of one ``clk`` period, with
``set_false_path -hold``. Held data changes only at or before the edge that raises its
qualifier, so it has settled for at least one cycle of the receiving clock when the
synchronized qualifier lets it be sampled.

Memory BIST
-----------

Each partition has a March C- engine that tests its five macros in parallel through the
wrapper multiplexers. The engine writes the background bit replicated over the row and
compares each read with it. March C- makes ten operations on each row, one in each cycle, and
the last compare takes one more, so a run takes 641 cycles from start to done (0.60 us at
1.06 GHz). On an idle partition ``bist_done`` pulses 646 cycles after the BIST start's transfer
on ``dn``. It is registered at the 645th rising edge after the transfer and sampled at the
646th. ``bist_fail`` keeps one flag per macro in the order tag, data, S1, key, S2.

``u_bist_control`` sends the BIST start to all eight partitions on ``dn``. A partition stops
accepting requests from the transfer of the start, and a request transferred at that same
edge is still answered. It waits until it is idle (skid, pipeline, output buffer, miss queue,
drain marks and page invalidation queue all empty), then runs the engine, clears every
TLB valid flop and the PLRU state, and pulses ``bist_done``. Installs proceed while the
partition drains and are blocked during the March test. During the test:

* an invalidation completes through the normal mark path within about three cycles, because
  no lookup is in flight;
* a table write still pulses ``update_done``, S1, key and S2 writes are ignored, and a
  context-table write takes effect;
* a fill finds no waiting entry and is dropped.

A clean March test leaves every row of all five macros at zero. The table macros then grant
no rights and must be written again before use. The context table is held in flops and is not
changed. BIST of all 40 macros must pass in simulation on the final netlists.

Scan and clock gates
--------------------

Every register except the four reset synchronizer flops is a scan flop. The flow maps plain
flops to ``DFFHQN``, rebuilds each as ``SDFH`` in place under its own name after global
placement, and stitches the chains by location. ``SDFH`` has only a QN output, so each chain
inverts at every flop. No chain ends on the first stage of a synchronizer.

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

The interface specification numbers the 36 chains. The RTL ties ``scan_out`` to zero, and
the chains are stitched in the layout. At MISS_DEPTH 8 a partition has 5,079 scan flops, so a
chain holds about 1,270 flops and one load takes about 12.7 us at the 10 ns shift period.

Clock gates are ``ICGx2`` cells behind ``tbu_clock_gate``, written into the RTL, with SE tied
to ``scan_enable``, so every gated register is clocked in shift. The partition has eight:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled by
   * - ``u_skid.u_data_gate``
     - skid payload
     - push or pop
   * - ``u_output_buffer.u_data_gate``
     - output buffer payload
     - push or pop
   * - ``u_fault_queue.u_records.u_data_gate``
     - fault records
     - push or pop
   * - ``u_valid_array.u_ctx_gate``
     - ctx flops of the TLB
     - write slot
   * - ``u_context_table.u_table_gate``
     - context table
     - table write, or reset
   * - ``u_miss_queue.u_req_gate``
     - miss-queue requests
     - allocation
   * - ``u_miss_queue.u_trans_gate``
     - miss-queue translations
     - a fill that is delivered
   * - ``u_lookup.u_rows_gate``
     - P3 table rows
     - a lookup or replay in P2

The valid bits have no clock gate, so a clear never depends on a gated clock.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Locked ceiling (cells)
   * - partition
     - 24,000 cells, 3,400 um2 of cells
     - 48,000
   * - top
     - 15,000 cells
     - 30,000

The ceilings are twice the estimates, because synthesis settings alone move a cell count by
about half. MISS_DEPTH moves the partition's size most, and it is set to the value within 8
to 24 that comes nearest the estimate. The partition was synthesized at three depths with the
flow's settings (see Flow):

.. list-table::
   :header-rows: 1

   * - MISS_DEPTH
     - Cells
     - Flops
     - Area (um2)
   * - 16
     - 36,485
     - 5,791
     - 8,500
   * - 12
     - 34,184
     - 5,306
     - 8,099
   * - 8 (built)
     - 30,595
     - 4,813
     - 7,674

Cells include the five macros and areas are Liberty areas, of which the macros take
3,718 um2. Going from 8 to 16 entries adds 978 flops, 5,890 cells and 826 um2, or about 122
flops, 740 cells and 100 um2 an entry. MISS_DEPTH 8 comes nearest the estimate, and the design
is built at that depth.

The partition stays about 34% above the 24,000-cell estimate, for two reasons. Every
miss-queue entry keeps the 41-bit translation beside its request, 119 flops an entry, and an
entry costs about 740 cells against the 250 that the estimate assumed. The valid array with
its 256 context comparators alone maps to about 12,000 generic cells. The design is neither
padded nor cut to meet the estimate, and it is within the ceiling. After placement the
partition has 32,181 cells after synthesis and 31,091 placed cells, 5,079 of them scan flops.

The top's own logic is about 13,400 generic cells. Mapped, the top has 16,784 cells with the
eight partitions counted as one cell each, and 5,905 flops, most of them in the column
queues, the fault log and the ring node.

Partition floorplan
-------------------

The partition is near-square and sized from the synthesized netlist for 54% utilization,
counting cells and macros over the core. The two SRAMs take 2 x 33.25 x 46.8 = 3,112 um2 and
the three register files 3 x 8.36 x 28.0 = 702 um2, which is 3,814 um2 of macros. At
MISS_DEPTH 8 the cells take 4,184 um2 of LEF area, so the total is 7,999 um2. At 54% that
needs 14,813 um2, a square of 121.7 um. Rounded up to whole site and row pairs, the core is
121.824 x 122.040 um at 53.8%. The core sits two rows (0.54 um) inside the die on every side,
because the outer rails lose their vias otherwise, so the outline is 122.904 x 123.120 um.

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

Every macro has a 2 um halo. All macro pins are on the macro's west edge on M4, so these
orientations turn the two SRAMs' pins toward each other across the 54 um of compare logic
between them. The port edge is north. ``req`` and ``rsp`` pins sit between 5% and 40% of its
width from the west, ``clk`` at its middle and every other signal pin east of the clock.
Signal pins are on M5.

The partition routes on M1 to M6. Its grid has M1 and M2 rails and straps on M5 and M6 at a
pitch of 5.4 um, and the M6 straps are its power pins. The macros' M4 rails join the M5
straps above them.

Top floorplan
-------------

The top has four columns of two partitions, with 12 um channels between the columns and one
12 um channel between the rows. A partition of at most 116 x 119 um would fit a
500 x 250 um die, because 4 x 116 + 3 x 12 = 500 um and 2 x 119 + 12 = 250 um. The built
partition of 122.9 x 123.1 um does not, so the die is 550 um wide. A height of 275 um would
be enough, but it is not a whole number of 50 um bump pitches, so the die is 550 x 300 um, a
ratio of 1.83.

The array of partitions and channels takes 4 x 122.904 + 3 x 12 = 527.6 um of the width and
2 x 123.12 + 12 = 258.2 um of the height. The array is centred from east to west, so about
11.2 um is left at the east and west edges. The south band holds only the nets of the
south-edge pins and the ring node in the middle vertical channel, while the north band holds
the hub and the drops of every wide interface, so the array stands 56 rows (15.12 um) above
the core's south edge and the north band takes the rest, 25.68 um. The floorplan script stops
when the array comes within 1 um of the east or west edge, or when the north band would be
narrower than the south band, so the die holds partitions of up to 128.0 x 128.4 um. After the partitions are snapped to the placement grid, the vertical
channels and the middle channel measure 11.88 um.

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
   * - lower-left corner
     - (11.232 + 134.784c, 15.66) um
     - (11.232 + 134.784c, 150.66) um

Every port edge faces the middle channel, where the column node sits: the bottom partition's
registers in the column's east half and the top partition's in its west half, next to the
pins they serve. The top routes on M1 to M7 and uses only M7 over a partition, so east-west
top routing runs in the channels and in the bands north and south of the partitions. The
first layout put the hub at the die centre, where the middle channel meets the middle
vertical channel, and global routing overflowed in the middle channel (the record of the
top's global-route congestion gives the figures). The built top therefore puts the hub (miss
arbiter, fill distribution, update sequencer, fault log, BIST control, command bridge) in a
region 180 um wide in the band under the walker pins, and the columns reach it on M7 over the
top-row partitions. The message FIFOs of columns 0 and 3 stand in the band above their top-row
partitions, and their ``dn`` outputs drop over those partitions on M7. Under the hub M7 has no
room for that, so columns 1 and 2 keep their message FIFOs in the middle channel and take only
the 94-bit message bus down from the band. Synthesis keeps every column node and every hub
unit as a module until the netlist is flattened, so that each cell carries its unit's name and
the placement script can give it its region. The vertical channels have no rows between the
bands, so that no repeater stands where a net has no way east or west; only the middle
vertical channel keeps its rows south of the middle channel, for the clock trunk and the ring
node.

The north edge carries every wide interface, in this order from the west: p0, p1, p2, p3,
walker, p4, p5, p6, p7. Each port's 132 ``req`` and ``rsp`` pins sit on M7 within 28 nm of
its partition's pins, so their buses drop straight down over the top-row partition. The
walker's 196 pins fill the 23.7 um between the pins of p3 and p4, over the middle vertical
channel, alternating M7 and M5. The north edge has 1,252 signal pins in all.

``clk``, ``ring_clk``, the resets, the ring ports and the scan ports (274 pins) take 27.4 um
at the middle of the south edge, alternating M7 and M5. The ring node sits in the south half
of the middle vertical channel. The floorplan script adds a tap by query to any row shorter
than 14 um that the tap step leaves without one.

Clock tree
----------

``clk`` rises from the south edge up the middle vertical channel to a root where it meets the
middle channel, (274.9, 144.7) um. From the root an H-tree runs along the middle channel to four column taps at
the column centres, about 72.7, 207.5, 342.3 and 477.0 um from the west edge. Along the tree
every tap is one and a half column pitches from the root, 134.8 + 67.4 = 202.2 um of wire. A
tap feeds the ``clk`` pins of its two partitions, which face each other across the channel,
and its column node. In columns 0 and 3 the column node's tree also reaches the message FIFOs in
the band, over the top-row partition, where no buffer can stand; the balance below takes
each column node's mean over all its registers, those in the band included.

The port budgets count from the mean clock arrival at the top's registers. Every top register
on ``clk``, the hub's included, is therefore balanced to the latency of the partitions'
registers: the tap latency plus the mean latency of the partition's registers behind its
``clk`` pin at the slow corner, which the partition's final stage reports. The Liberty view's
insertion delay (``max_clock_tree_path``) is its latest register's, about 100 ps later than the
mean, and is not used for the balance. The flow aims each group 30 ps ahead of that target,
because extraction makes the top's trees slower than the placement estimate.
The hub's clock buffer stands in the band under the walker pins, fed from the root. Delay
buffers ahead of the hub's and each column's clock buffer make up the difference; the flow
puts them in and takes them out in rounds until each group's mean lies within half a buffer
of its target.

Sign-off holds the registers on port paths within 5% of the period (47 ps) of the mean at
every corner. Port registers more than 20 ps ahead of the mean are put behind a chain of
BUFx2 on their leaf net, and the ECO stage shortens a chain whose registers came out late. A clock gate with a port-driven enable is not a port register itself; the registers
behind it are. A leaf net whose registers spread over 60 um is split between two drivers,
because the placement estimate reads half the clock slew that such a net shows once routed.

Inside the partition the macro clock pins hang one or two levels above the register leaves,
about 60 ps early. This covers the macros' 50 ps input hold and gives the SRAM read path
60 ps more. The flow takes the macro clock pins off the net before clock tree synthesis and
hangs them on the register tree afterwards.

``ring_clk`` has its own small tree at the ring node.

Power
-----

Bumps lie at (25 + 50i, 25 + 50j) um from the top's origin, with VDD at (25, 25) um and the
rails alternating as a checkerboard. The 550 x 300 um die has 11 x 6 sites, 33 for each rail.

M8 and M9 carry only power. Both rails are strapped on them over the whole block at the
layers' widest, 2.0 um, a VDD and a VSS strap every 6.25 um, M9 vertical and M8 horizontal,
and the M9 straps are the block's supply pins. The 50 um bump pitch holds eight such pairs, so
every 16 um pad covers two or three straps of its own rail. Sign-off feeds each pad's straps
at three points each (``make bump-sources`` writes them from the built grid). M7 carries vertical straps 0.544 um wide at a pitch of 10.8 um, which leaves most M7
tracks to signals, with cuts down to the partitions' M6 power pins.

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

The virus load comes from the steady window of the testbenches' virus runs. Each run prints
the window's bounds (``FIGURE virus_window_start_ns`` and ``virus_window_end_ns``), and the
power analysis of its level takes the activity between them alone, leaving out reset, warm-up,
ramp and drain. In that window all eight ports hit every cycle with toggling addresses, every
macro reads every cycle and table writes stream in from the ring.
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
       943 ps, before the 60 ps of the early macro clock. This is an estimate, because it
       rests on the typical-only view.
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

Flow
----

Both levels are synthesized flat by the stock flow at the slow corner with LVT, RVT and SLVT
cells, the speed script (``ABC_AREA`` 0), ``SYNTH_ARGS`` ``-noabc`` and an empty
``ADDER_MAP_FILE``. ``DFFHQx4`` is kept out on make's command line, and the RTL's clock gates
are kept as instantiated. The top is synthesized with the partition as a black box from its
Liberty view. The run records of the first synthesis and of placement give the measured
reasons for each setting.

The project's own Tcl stages follow synthesis: floorplan and macro placement, power grid,
timing-driven global placement with ``repair_design`` and ``repair_timing``, the scan flop
rebuild and chain stitching, then clock tree, routing and the hand-off views. At the top,
global routing repairs setup and hold on its own parasitics. Four ECO rounds follow the
detailed route (``make eco-top``, ``eco2-top``, ``eco3-top`` and ``eco4-top``), each on the
routed database of the one before. A round extracts the parasitics in a session of its own,
repairs slew, setup and hold on them, and routes again only the nets of the edited cells and
of the cells within 2 um of them, keeping every other wire. The final stage takes the fourth
round's database (``5_9_eco4``), trims the grid's via stacks that the router left against a
signal, fills the rows and writes the netlist, parasitics and final timing. ``make gds-top``
streams the GDS from it, and the full build behind ``make signoff`` runs this whole chain.
``TOP_FINAL_FROM`` selects an earlier database for the final stage (``5_7_eco3``,
``5_5_eco2``, ``5_3_eco`` or ``5_route``).

Verification
------------

The interface specification and a SystemVerilog reference model come before the RTL. The
model is a package that both testbenches use as their scoreboard, so every response, walk
request, fault record and completion pulse is checked against it. A run is selected with
``+test=NAME``. Sign-off allows twelve runs for each bench, so a run can also name several
tests separated by commas, which then run in turn in one simulation.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Runs
   * - ``tbu_port_tb``
     - ``virus``, ``fill``, ``invalidate``, ``drain``, ``queue_full,walk_order``,
       ``fault_storm``, ``faults``, ``reset``, ``bist``, ``case_a``, ``case_b,page_stream``,
       ``random``
   * - ``khamsin_tbu_tb``
     - ``virus``, ``walks``, ``drain``, ``faults``, ``ring``, ``reset``, ``ring_reset,page_stream``,
       ``bist``, ``tlb``, ``random`` (seeds 1 to 3)

The ``virus`` run of each bench is the sustained workload. It prints ``FIGURE
glookups_per_s`` over a steady window and ``FIGURE hit_latency_cycles``, and that window gives
the activity for power. Each reset run ends with an access in the first cycle after the reset.
The top's ``reset`` run also drops ``rst_n`` at five phases of ``clk`` with every port busy in
both directions, and fails on any transfer before the first acceptance after the release.
The Design review gives the run that covers each of its findings.

Two Murphi models are run by ``make model``, outside CI. One checks the walker channel and
the ordering of table writes and invalidations at the message level. The other follows the
partition pipeline cycle by cycle with all its tables, at the smallest size at which requests
collide. Each counterexample becomes a test. The document Protocol models says what each
model leaves out.

Sign-off runs at both levels in both modes. The project's own scripts cover the rest:

* a scan shift simulation through every chain
* a four-state Icarus run in which no control output is unknown after reset
* flat timing of the top with all eight partitions
* flat IR drop, reported for each partition and for the top
* BIST of all 40 macros on the final netlists
* utilization, SLVT share (at most 32% of cells), pin order and the other floorplan and scan
  targets

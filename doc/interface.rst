Interface specification
=======================

khamsin-tbu translates the 48-bit virtual addresses of eight DMA ports and resolves the
access rights of each translation. The top level ``khamsin_tbu`` holds eight copies of the
partition ``tbu_port`` (``u_port0`` to ``u_port7``), one for each DMA port, and the shared
logic that connects them to the table walker and to the register ring. This document gives
every port, field, register and ordering rule that can be seen from outside the two levels.
The design behind it is described in the implementation plan.

All times are in cycles of ``clk`` unless a ring cycle is named. A transfer takes place on a
rising edge of its clock when ``valid`` and ``ready`` are both 1. A ``valid`` that has been
raised is held, with its data unchanged, until the transfer. Bits shown as zero must be sent
as zero and are ignored when received, except the reserved bits of a request.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Description
   * - ``clk``
     - both
     - Main clock, 1.06 GHz (0.943 ns) in the functional mode, 100 MHz in scan shift.
   * - ``ring_clk``
     - top
     - Register ring clock, 250 MHz (4.0 ns), asynchronous to ``clk``. 100 MHz in scan shift.
   * - ``rst_n``
     - top
     - Asynchronous active-low reset of the ``clk`` domain. It is synchronized inside the top.
   * - ``ring_rst_n``
     - top
     - Asynchronous active-low reset of the ``ring_clk`` domain. It is synchronized inside the top.
   * - ``rst_n``
     - partition
     - Synchronous active-low reset, driven by a register of the top on ``clk``. The
       partition registers it once, so its outputs take their reset values after the second
       rising edge at which ``rst_n`` is low, and it leaves reset one cycle after ``rst_n``
       rises.
   * - ``scan_enable``, ``test_mode``
     - both
     - Both are 1 in scan shift and 0 in the functional mode. With ``test_mode`` at 1 the
       reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight through.

The ``clk`` domain leaves reset a fixed number of cycles after ``rst_n`` rises: two cycles of
synchronizer and one register stage in the top, then two cycles in the partition, which
registers its ``rst_n`` once because the pin is timed late in the cycle. The first
``clk`` edge at which ``pN_req_ready`` is 1 after reset is the first edge at which a request
can be accepted, and a request presented in that cycle is accepted.

Reset of the clk domain alone
  Every register on ``clk`` is reset: partitions, column nodes, miss arbiter, fill and
  invalidation distribution, update sequencer, fault log, BIST control and the ``clk`` side
  of the ring crossing. The TLB valid bits, the PLRU state, the miss queue, the output
  buffer, the drain marks and the context table are cleared, so every context is disabled
  until it is written again. The contents of the tag, data and table macros are kept.
  Requests accepted before the reset are never answered. ``pN_req_ready``,
  ``pN_rsp_valid``, ``walk_req_valid`` and ``walk_fill_ready`` fall as soon as ``rst_n``
  falls, without waiting for a clock edge, and stay at 0 until the domain has left reset.
  No request is accepted and no response is transferred in that time. The walker must
  reset its channel state with ``rst_n``: it discards every walk that it accepted and every
  invalidation that is not acknowledged. A fill that is still presented after the reset is
  accepted and dropped unless it matches a waiting entry by port, slot, page and context.
  The ring node answers every command that needs the ``clk`` domain with the status
  ``busy`` while that domain is in reset.

Reset of the ring_clk domain alone
  The ring node, its registers and the ``ring_clk`` side of the crossing are reset, and
  ring packets held in the node are lost. ``ring_in_ready`` and ``ring_out_valid`` are 0
  while ``ring_rst_n`` is low and until the domain has left reset. A command that the
  ``clk`` domain had already taken runs to its end there, and its result is discarded.
  After the reset the ring node answers every command that needs the ``clk`` domain with
  ``busy`` until the ``clk`` side reports that it is idle, so the result of an earlier
  command is never returned for a new one. Neither reset alone causes a command to be taken
  twice or a result to be taken for another command.

A clock may be stopped only while its own reset is low, once three of its rising edges have
passed since the reset fell. The other domain keeps working while it is stopped.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock and budget
   * - ``pN_req_valid``, ``pN_req_data``, ``pN_rsp_ready`` (N = 0 to 7)
     - in
     - 1, 72, 1
     - ``clk``, 425 ps
   * - ``pN_req_ready``, ``pN_rsp_valid``, ``pN_rsp_data``
     - out
     - 1, 1, 56
     - ``clk``, 425 ps
   * - ``walk_req_valid``, ``walk_req_data``, ``walk_fill_ready``
     - out
     - 1, 64, 1
     - ``clk``, 470 ps
   * - ``walk_req_ready``, ``walk_fill_valid``, ``walk_fill_data``
     - in
     - 1, 1, 128
     - ``clk``, 470 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - in
     - 1, 96, 1
     - ``ring_clk``, 1.6 ns
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``
     - out
     - 1, 96, 1
     - ``ring_clk``, 1.6 ns
   * - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 36
     - 2.0 ns in scan shift
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - 2.0 ns in scan shift

Scan chain ``4p + c`` (p = 0 to 7, c = 0 to 3) is chain c of partition p. Chains 32 to 34
hold the registers of the top on ``clk`` and chain 35 those on ``ring_clk``. The RTL ties
``scan_out`` to zero; the chains are stitched in the layout.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``req_valid``, ``req_data``
     - in
     - 1, 72
     - request from the DMA port
   * - ``req_ready``
     - out
     - 1
     - from a register
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 56
     - response to the DMA port
   * - ``rsp_ready``
     - in
     - 1
     - response accepted
   * - ``miss_valid``, ``miss_data``
     - out
     - 1, 50
     - walk request
   * - ``miss_ready``
     - in
     - 1
     - walk request accepted
   * - ``fault_valid``, ``fault_data``
     - out
     - 1, 73
     - fault record
   * - ``fault_ready``
     - in
     - 1
     - fault record accepted
   * - ``dn_valid``, ``dn_data``
     - in
     - 1, 96
     - fill, invalidation, table write or BIST start
   * - ``dn_ready``
     - out
     - 1
     - message accepted
   * - ``update_done``
     - out
     - 1
     - one pulse for each table write, in ``dn`` order
   * - ``invalidate_done``
     - out
     - 1
     - one pulse for each invalidation, in ``dn`` order
   * - ``bist_done``
     - out
     - 1
     - one pulse at the end of BIST
   * - ``bist_fail``
     - out
     - 5
     - BIST result, held until the next BIST start or reset
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains
   * - ``scan_enable``, ``test_mode``
     - in
     - 1
     - test controls

Request
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:0
     - ``va``
     - virtual address; va[47:12] is the page (VPN), va[11:0] the offset
   * - 53:48
     - ``ctx``
     - context slot
   * - 61:54
     - ``id``
     - transaction ID, returned in the response
   * - 63:62
     - ``access``
     - 0 read, 1 write, 2 execute, 3 read-write
   * - 64
     - ``priv``
     - 1 for a privileged access
   * - 65
     - ``spec``
     - speculative: a fault is answered but not logged
   * - 71:66
     -
     - reserved, must be zero

A request with any reserved bit set is answered with the malformed-request fault and looks
nothing up. The DMA port does not reuse an ``id`` until it has been answered.

Response
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 39:0
     - ``pa``
     - {ppn[27:0], va[11:0]}; zero when ``fault`` is not zero
   * - 47:40
     - ``id``
     - the request's ID
   * - 51:48
     - ``fault``
     - fault code
   * - 54:52
     - ``rights``
     - effective rights at the request's privilege: R at bit 52, W at 53, X at 54
   * - 55
     - ``walked``
     - 1 when the answer comes from a replay after a walk

Every request is answered exactly once, and responses may leave in any order. ``rights``
is given for a translation that reached the rights check (no fault, or a permission fault)
and is zero otherwise.

.. list-table::
   :header-rows: 1

   * - Code
     - Fault
     - Cause
   * - 0
     - none
     -
   * - 1
     - translation
     - the walker found no translation (walk fault 1)
   * - 2
     - permission
     - the effective rights do not allow the access
   * - 3
     - context
     - the context table entry of ``ctx`` is disabled
   * - 4
     - malformed
     - a reserved request bit is set
   * - 5
     - external
     - the walker reported an error (walk fault 2 or 3)

Codes 6 to 15 are not used. When several causes apply, the first in the order malformed,
context, translation or external, permission is reported. A request whose context is disabled
is answered with the context fault at its lookup and sends no walk.

Rights
------

The rights of a translation come from three tables, each a 64 x 64 macro replicated in every
partition. Let ``vm`` be the VM slot that the context table gives for ``ctx``, and ``s1``,
``s2`` and ``key`` the indices that the TLB entry holds.

.. list-table::
   :header-rows: 1

   * - Table
     - Row
     - Entry layout
   * - S1 (table 0)
     - ``ctx``
     - entry i at bits [4i+3:4i] = {U, X, W, R}, i = 0 to 15
   * - key (table 1)
     - ``ctx``
     - key k at bits [6k+5:6k] = {UX, UW, UR, PX, PW, PR}, k = 0 to 7; bits 63:48 unused
   * - S2 (table 2)
     - ``vm``
     - entry i at bits [3i+2:3i] = {X, W, R}, i = 0 to 15; bits 63:48 unused
   * - context (table 3)
     - ``ctx``
     - bits [5:0] VM slot, bit 6 enable; bits 63:7 unused

The stage-1 rights are {X, W, R} of S1 entry ``s1`` when ``priv`` is 1, and the same bits
when ``priv`` is 0 only if U is set (zero otherwise). The key rights are {PX, PW, PR} of key
``key`` when ``priv`` is 1 and {UX, UW, UR} when it is 0. The stage-2 rights are S2 entry
``s2`` of row ``vm``. The effective rights are the bitwise AND of the three. A read needs R,
a write W, an execute X and a read-write both R and W; a request whose access needs a right
that is not effective gets the permission fault.

The context table is held in flops and is cleared by ``rst_n``. The three macro tables are
not reset and hold whatever was written last, BIST data included.

Walker port
-----------

Walk request (``walk_req_data``, 64 bits). Bit 63 gives the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - walk (bit 63 = 0)
     - 35:0, 41:36, 44:42, 49:45, 51:50, 52
     - ``vpn`` (va[47:12]), ``ctx``, ``port``, ``slot``, ``access``, ``priv``; bits 62:53 zero
   * - invalidation acknowledgment (bit 63 = 1)
     - 7:0
     - ``tag`` of the acknowledged invalidation; bits 62:8 zero

Walk fill (``walk_fill_data``, 128 bits). Bits 127:126 give the kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits
     - Field
   * - fill (0)
     - 2:0, 7:3, 43:8, 49:44
     - ``port``, ``slot``, ``vpn`` and ``ctx`` as in the walk request
   * -
     - 77:50, 81:78, 85:82, 88:86, 90:89
     - ``ppn``, S1 index, S2 index, ``key``, walk fault (0 none, 1 translation,
       2 and 3 external); bits 125:91 zero
   * - invalidation (1)
     - 1:0, 43:8, 49:44, 57:50
     - ``scope`` (0 all, 1 context, 2 page, 3 is taken as all), ``vpn`` (page scope),
       ``ctx`` (context and page scope), ``tag``; other bits zero
   * - reserved (2, 3)
     -
     - accepted and dropped

The walker answers every walk that it accepted with exactly one fill, and never waits for an
acknowledgment to do so. It keeps at most four invalidations unacknowledged. Each
invalidation is acknowledged once, on ``walk_req``, with its tag, after every lookup in all
eight partitions that could have used a covered entry has responded. A fill whose walk fault
is not zero installs nothing, and its waiting requests are answered with that fault.

Messages to a partition
-----------------------

``dn_data`` (96 bits) carries the fills for that partition and, to all eight, the
invalidations, table writes and BIST starts. Bits 95:93 give the operation.

.. list-table::
   :header-rows: 1

   * - Operation
     - Code
     - Fields
   * - fill
     - 0
     - bits 90:3 as in the walk fill (the port bits 2:0 are ignored)
   * - invalidation
     - 1
     - ``scope``, ``vpn`` and ``ctx`` at the walk fill's positions
   * - table write
     - 2
     - data [63:0], row [69:64], table [71:70] (0 S1, 1 key, 2 S2, 3 context)
   * - BIST start
     - 3
     - none
   * - reserved
     - 4 to 7
     - accepted and ignored

Messages are taken in order. ``dn_ready`` depends on no response port: it is 0 only in reset
and while the partition's FIFO of drain marks is full. That FIFO holds six marks. At most
five operations can be outstanding in a system that keeps its limits (the four
unacknowledged invalidations of the walker and the one table write of the update
sequencer), so a place is always free for the next message and the FIFO never holds
``dn_ready`` low.

Walk request from a partition
-----------------------------

``miss_data`` (50 bits): ``vpn`` [35:0], ``ctx`` [41:36], ``slot`` [46:42], ``access``
[48:47], ``priv`` [49]. The column node adds the port number. ``slot`` is the index of the
miss-queue entry that owns the walk, below MISS_DEPTH.

Fault record
------------

``fault_data`` (73 bits): the request's bits 64:0 at [64:0] (``va``, ``ctx``, ``id``,
``access``, ``priv``), ``fault`` [68:65] and ``lost`` [72:69]. Every response with a nonzero
fault code and ``spec`` at 0 gives one record. A record that finds no room is dropped and
counted; ``lost`` is the number of records dropped there since the last record left,
saturating at 15. When records have been dropped and none is waiting, a record with fault
code 0 carries the count alone. Such a record makes no log entry, and the log adds its ``lost``
count to ``FAULT_OVERFLOW``. The column nodes count drops in the same way. The fault log
adds every ``lost`` field and every record it drops itself into its overflow count, so every
record that is lost anywhere is counted once.

Register ring
-------------

The ring carries 96-bit packets. ``ring_in`` and ``ring_out`` are valid/ready on
``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 95:92
     - ``hop``
     - hops still to go; a command with ``hop`` 0 is for this node
   * - 91
     - ``response``
     - 0 command, 1 response
   * - 90:88
     - ``status``
     - response only: 0 done, 1 busy, 2 error
   * - 87:84
     - ``cmd``
     - 1 read, 2 write; other values give ``error``
   * - 79:64
     - ``addr``
     - register address
   * - 63:0
     - ``data``
     - write data, or read data in the response

A command with ``hop`` above 0 is passed on with ``hop`` less one, and a response is passed
on unchanged. A command with ``hop`` 0 is taken and answered by one response packet with
``response`` 1, the command's ``hop``, ``cmd`` and ``addr``, its status and the read data
(zero for a write or a failed command). The node answers its own responses before passing
packets on. It keeps one command that needs the ``clk`` domain at a time, and answers
``busy`` to another that arrives meanwhile. The node's responses may leave in another order
than its commands, because every command that does not wait for the ``clk`` domain is
answered at once.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Description
   * - 0x0000
     - ``ID``
     - R
     - ring
     - 0x4B544255 in bits 31:0
   * - 0x0001
     - ``STATUS``
     - R
     - ring
     - bit 0 ``clk`` domain in reset, bit 1 ``clk`` command pending
   * - 0x0100 + 64t + r
     - ``TABLE``
     - W
     - clk
     - writes row r of table t in all eight partitions; answered after every partition has
       pulsed ``update_done`` for it
   * - 0x0200
     - ``FAULT_HEAD0``
     - R
     - clk
     - bits 63:0 of the oldest log entry, zero when the log is empty
   * - 0x0201
     - ``FAULT_HEAD1``
     - R
     - clk
     - bit 63 log not empty, bits 7:0 bits 71:64 of the oldest entry
   * - 0x0202
     - ``FAULT_POP``
     - W
     - clk
     - removes the oldest entry, if any
   * - 0x0203
     - ``FAULT_OVERFLOW``
     - R/W
     - clk
     - bits 15:0 records lost, saturating; a write clears it
   * - 0x0204
     - ``FAULT_COUNT``
     - R
     - clk
     - bits 3:0 entries in the log
   * - 0x0300
     - ``BIST_START``
     - W
     - clk
     - starts BIST of all 40 macros; answered once all eight partitions have taken the start
   * - 0x0301
     - ``BIST_RESULT``
     - R
     - clk
     - bits 39:0 fail flags (partition p at bits [5p+4:5p]), bit 62 running, bit 63 done

Bits that the table does not name read as zero. A fault log entry is {``port`` [71:69], the
record's bits [68:0]}. Other addresses, a read of a write-only register and a write of a
read-only one answer ``error``. A command for the ``clk`` domain answers ``busy`` while that
domain is in reset, after a ring reset until the ``clk`` side is idle, and, for ``TABLE`` and
``BIST_START``, while BIST runs. A command that answers ``error`` does so whatever the state
of the ``clk`` domain. A table write while another table write is outstanding cannot happen,
because the node keeps one ``clk`` command at a time.

Ordering rules
--------------

The pipeline of a partition takes one operation into stage P1 in each cycle, chosen in this
order of priority: the read or write slot of a fill, a page invalidation, a replay from the
miss queue, a new request. Context and all-scope invalidations clear the valid flops
directly, but never between the read and write slots of one fill.

Hit against fill on one set
  A lookup that enters P1 before the fill's write slot sees the old set; one that enters
  after it sees the installed way. Installs are serialized. Every fill that matches a
  waiting walk that is not stale, and carries no walk fault, is installed unless a covering
  invalidation cancels it first. The install data waits in the walk's owner entry, and
  the owner replays after its install has read the set. A fill whose page and context already sit in the set
  overwrites that way, so no set holds two copies of a page. The lowest-numbered invalid way
  is taken first, and otherwise the tree-PLRU victim. The tree is updated by every request
  that hits a valid way, whatever its fault, and by every install. Replays, misses and
  invalidations leave it unchanged.

Two misses to one page
  A miss to a page and context whose walk is outstanding and not stale joins that walk and
  sends no second walk request. A miss that reaches the miss queue in the cycle in which the
  fill of that walk arrives takes the fill too. A miss that arrives after the fill but before
  the install reads the old set and starts a new walk, which the walker answers like any
  other.

Fill against invalidation
  An invalidation marks stale every covered walk that is outstanding when the invalidation
  takes effect. A fill taken before that cycle is handled as if it came first, even when it
  was taken on ``dn`` after the invalidation, and the answers it gives leave before that
  invalidation's ``invalidate_done``. A
  stale walk takes no joiners, its fill installs nothing and answers nobody, and its waiting
  requests walk again once that fill has returned. An invalidation also takes away the
  returned translation of every covered request in the miss queue that has not yet entered
  P1 for its replay, including one that takes a fill in the same cycle, and those requests
  walk again. A replay that has entered P1 before the invalidation counts as a lookup in
  flight. The fill of a walk sent after the invalidation took effect installs normally. The
  acknowledgment never waits for a walk.

  Coverage is by scope: all covers every entry, context every entry of ``ctx``, page every
  entry of ``ctx`` and ``vpn``. Context and all-scope invalidations take effect in the
  cycle after their ``dn`` transfer. A page invalidation waits in a queue for a slot, reads
  the tags in it and takes effect three cycles later, when it reaches P4. A later context or
  all-scope invalidation can therefore take effect before an earlier page invalidation, but
  the done pulses keep ``dn`` order. An install that waits for its slots when a covering
  invalidation arrives is cancelled or cleared before the invalidation completes.

  Installs and page invalidations take turns. An install waits while a page invalidation
  takes its slot or is in P2 to P4, and in the ``dn`` cycle of a context or all-scope
  invalidation. Page invalidations wait in their queue while an install is pending, so at
  most one of them goes ahead of a waiting install. For a fill in the ``dn`` register in
  cycle T, the read slot falls in cycle T + 1 at the earliest and, if no other install
  waits, by cycle T + 5 whatever page invalidations arrive. Each install ahead adds two
  cycles (installs go lowest miss-queue entry first), and each context or all-scope
  invalidation whose ``dn`` cycle meets a free read slot adds one.

Table write against lookup on one row
  A table write takes effect in the cycle after its ``dn`` transfer. A lookup that reads
  the row in that cycle or before gets the old row, and one after it the new row. A request waiting in the miss queue
  reads the tables when it replays.

Completion of table writes and invalidations
  For each table write and invalidation the partition records a drain mark when the
  operation takes effect. It pulses ``update_done`` or ``invalidate_done`` once every lookup
  that entered P1 before that cycle has left, by its response transfer on ``rsp`` or by
  entering the miss queue. Lookups that enter later do not delay the pulse, even when they
  leave first. A lookup that enters P1 at the edge where the operation takes effect counts
  as later. Pulses come in ``dn`` order, at most one in a cycle.

  The update sequencer reports a ``TABLE`` write done when all eight partitions have pulsed
  ``update_done`` for it. The distribution unit acknowledges an invalidation when all eight
  have pulsed ``invalidate_done`` for it.

BIST against traffic
  A partition that takes a BIST start stops accepting requests at once and waits until every
  request it accepted has been answered, its miss queue is empty (the fills of stale walks
  included) and its drain marks are done. It then runs March C- on its five macros and ends
  with every TLB entry invalid, ``bist_fail`` set and one pulse of ``bist_done``; then
  ``req_ready`` rises again. A request transferred at the edge that takes the BIST start
  is still answered before the March test. ``dn_ready`` stays 1 throughout: fills that
  arrive during the March test are dropped, and invalidations complete within a few
  cycles, because no lookup is in flight. The top sends no table write while BIST runs. A
  partition that gets one anyway pulses ``update_done``, and only a context-table write
  takes effect. A clean March test leaves every row of the five macros at zero, so the
  tables must be written again before use.

Walk requests and fault records between ports
  A port's walk requests leave on ``walk_req`` in the order the port sent them, and its fault
  records enter the fault log in the order of the port's responses that give them. Between
  ports the order on ``walk_req`` and in the log is free: the top takes turns over the
  columns, and each column over its two partitions.

Request flow control
  ``req_ready`` falls whenever a request taken now could meet a full miss queue, so a miss
  never finds the queue full. The queue keeps back one entry for each lookup that can be
  ahead of it (one in the request skid, the one being accepted and three in P2 to P4), so
  hits also stop once fewer than five entries are free. The port takes new requests while
  at most MISS_DEPTH - 5 entries are in use. MISS_DEPTH is 8, so that is three entries,
  and hits stop while four or more requests wait for walks.

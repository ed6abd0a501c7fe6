Qualicum-SBM interface specification
====================================

Qualicum-SBM stores the hard and soft-read planes of LDPC codewords under retry. The recovery
sequencer opens a codeword context and allocates storage for its planes over the command port.
The channel fabric writes or XORs plane beats through the ingress port, and two soft decoders
read whole planes back through the egress ports. This document gives everything that can be
seen at the ports of ``sbm_top`` and at the register ring, and is the reference for the
testbench and its reference model. The bank partition ``sbm_bank`` is specified at the end,
for integration.

Terms
-----

========== ====================================================================================
Term       Meaning
========== ====================================================================================
beat       256 bits, the unit of every data transfer
plane      144 beats (4,608 bytes), numbered 0 to 143. Plane 0 is the hard read, 1 to 3 soft reads
slot       512 bytes of storage, 16 beats. There are 256 slots
chain      the nine slots that hold one plane, in beat order
context    one codeword under retry, numbered 0 to 31. It has up to four planes
stage      the escalation stage of an allocation, 0 to 3
holder     a unit that is working on a plane: the ingress port or an egress port
cycle      one period of ``clk`` unless ring cycles are named
========== ====================================================================================

Every handshake transfers at a rising edge of its clock at which both valid and ready are 1.
A valid that the block drives stays high, with its data unchanged, until the transfer.
The testbench must hold its own valids the same way.

Normal operation
----------------

A codeword's life is as follows.

1. ``OPEN`` of a closed context opens it, with no plane allocated.
2. ``EXTEND`` allocates nine slots for one plane of an open context, at a stage.
3. The channel fabric writes the plane's 144 beats, in order, on the ingress port. After beat 143
   the plane is complete.
4. Further passes over the same plane may XOR their beats into the stored data (die-parity
   rebuild).
5. A decoder requests the plane on an egress port and receives its 144 beats in order.
6. ``SHARE`` may link a complete plane of one context into a free plane number of another open
   context, without copying.
7. ``RELEASE`` closes the context. A slot returns to the free pool once no context refers to it
   and no port is still working on it.

Ports of sbm_top
----------------

All ports except the ring and its reset are on ``clk``. Inputs are captured in registers and
outputs are driven from registers. No combinational path runs from an input to an output.

========================= ===== ====== ===============================================================
Port                      Dir   Width  Description
========================= ===== ====== ===============================================================
``clk``                   in    1      core clock, 943 ps
``rst_n``                 in    1      core reset, active low, asynchronous assertion
``ring_clk``              in    1      register ring clock, 4 ns, asynchronous to ``clk``
``ring_rst_n``            in    1      ring reset, active low, asynchronous assertion
``ig_valid``              in    1      ingress beat valid
``ig_ready``              out   1      ingress beat ready
``ig_ctx``                in    5      context of the beat
``ig_plane``              in    2      plane of the beat
``ig_beat``               in    8      beat number, 0 to 143
``ig_xor``                in    1      XOR the beat into the stored beat instead of writing it
``ig_data``               in    256    beat data
``egN_req_valid``         in    1      decoder N requests a plane (N is 0 or 1)
``egN_req_ready``         out   1      request ready
``egN_req_ctx``           in    5      requested context
``egN_req_plane``         in    2      requested plane
``egN_valid``             out   1      plane beat valid
``egN_ready``             in    1      decoder takes the beat
``egN_data``              out   256    beat data
``egN_beat``              out   8      beat number
``egN_last``              out   1      last beat of the answer to one request
``egN_error``             out   1      the request was refused; the beat carries no data
``cmd_valid``             in    1      command valid
``cmd_ready``             out   1      command ready
``cmd_data``              in    64     command word
``cmd_rsp_valid``         out   1      response valid
``cmd_rsp_ready``         in    1      response ready
``cmd_rsp_data``          out   16     response word
``ring_in_valid``         in    1      ring byte valid, on ``ring_clk``
``ring_in_data``          in    8      ring byte
``ring_out_valid``        out   1      ring byte valid, on ``ring_clk``
``ring_out_data``         out   8      ring byte
``scan_en``               in    1      scan shift enable, 0 in functional mode
``scan_in``               in    20     core scan chain inputs
``scan_out``              out   20     core scan chain outputs
``ring_scan_in``          in    5      ring scan chain inputs
``ring_scan_out``         out   5      ring scan chain outputs
========================= ===== ====== ===============================================================

Commands
--------

The command port takes one command at a time. ``cmd_ready`` is high while the command unit is
idle. After a transfer it stays low until the command's response has been transferred on
``cmd_rsp_``. Every command gets exactly one response, in command order.

Command word:

======== ========== ===========================================================
Bits     Field      Use
======== ========== ===========================================================
63:60    opcode     see below
59:52    tag        returned in the response
51:47    ctx        context
46:45    plane      plane (``EXTEND``, ``SHARE``)
44:43    stage      escalation stage (``EXTEND``)
42:38    src_ctx    source context (``SHARE``)
37:36    src_plane  source plane (``SHARE``)
35:0     reserved   ignored
======== ========== ===========================================================

Response word:

======== ========== ===========================================================
Bits     Field      Use
======== ========== ===========================================================
15:8     tag        the command's tag
7:4      opcode     the command's opcode
3:0      status     see below
======== ========== ===========================================================

Opcodes and their checks, in the order in which they are made. The first failing check gives
the status, and a command that fails changes nothing.

========= ====== =================================================================================
Opcode    Value  Action
========= ====== =================================================================================
NOP       0      Nothing. Status OK
OPEN      1      ctx open: CTX_OPEN. ctx released with the decrements of its held planes not yet
                 queued (see Holds): CTX_BUSY. Otherwise the context opens with no plane allocated
EXTEND    2      ctx closed: CTX_CLOSED. plane allocated: PLANE_IN_USE. Quota fails: NO_SLOTS.
                 Otherwise nine free slots are allocated at ``stage`` and linked into the plane's
                 chain, each with a reference count of 1. The plane is allocated and not complete
SHARE     3      ctx closed: CTX_CLOSED. plane allocated: PLANE_IN_USE. src_ctx closed, or its
                 src_plane not allocated or not complete: SOURCE_INVALID. The source chain's count
                 is 63: COUNT_LIMIT. Otherwise every slot of the source chain gains one reference,
                 and ``plane`` of ``ctx`` becomes allocated and complete, on the same chain
RELEASE   4      ctx closed: CTX_CLOSED. Otherwise the context closes at once, and each of its
                 allocated planes loses its references (see Holds)
other     5-15   BAD_OPCODE
========= ====== =================================================================================

``SHARE`` with ``src_ctx`` equal to ``ctx`` and a different plane is allowed.

Status codes:

====== ================ ===========================================================
Value  Name             Meaning
====== ================ ===========================================================
0      OK               done
1      BAD_OPCODE       opcode 5 to 15
2      CTX_OPEN         OPEN of an open context
3      CTX_CLOSED       EXTEND, SHARE or RELEASE of a closed context
4      PLANE_IN_USE     EXTEND or SHARE into an allocated plane
5      NO_SLOTS         the quota rule refuses the allocation
6      SOURCE_INVALID   SHARE from a closed context, or an unallocated or incomplete plane
7      CTX_BUSY         OPEN of a released context whose held planes' decrements are not yet queued
8      COUNT_LIMIT      SHARE of a chain that already has 63 references
====== ================ ===========================================================

When a response is sent, its command's effects are complete. After the response of an
``EXTEND`` or ``SHARE``, the plane is visible as allocated to the ingress and egress ports, and
its chain's counts and links are written. After the response of a ``RELEASE``, the context is
closed, and every plane of it that no egress port holds has been returned: its slots whose count
fell to zero are free and counted in the free pool. This includes a plane that only the ingress
held, since the RELEASE ends that hold. A command accepted after a response therefore sees all of
its effects. ``cmd_ready`` rises at most 16 cycles after a response is transferred.

Escalation stages and quota
---------------------------

Each slot is charged to the stage of the allocation that took it, until it is freed. Stages
1 to 3 each have a reserve (ring registers ``RESERVE1`` to ``RESERVE3``, 18 slots each after
reset). An ``EXTEND`` at stage ``s`` succeeds only if

    free ≥ 9 + Σ over stages t > s of max(0, RESERVE_t − used_t)

where ``free`` is the number of free slots and ``used_t`` the number of slots charged to stage
``t``. Stage 3 therefore needs only nine free slots, and a lower stage can never take the slots
that a higher stage has been promised. A refused allocation changes nothing, and the command
port goes on accepting commands, so a ``RELEASE`` can always free storage.

Example: with 40 slots free, the default reserves and nothing used at stages 1 to 3, stage 0
needs 9 + 54 = 63 and is refused, stage 1 needs 45 and is refused, stage 2 needs 27 and
succeeds.

At reset all 256 slots are free. Slots are taken from the free pool in an order that is not
specified.

Reference counts
----------------

Each slot has a count of 0 to 63. An ``EXTEND`` sets each of its nine slots to 1. A ``SHARE``
adds 1 to each slot of the source chain. When a context releases a plane, each slot of the
plane's chain loses 1, and a slot whose count reaches 0 returns to the free pool and to no stage.
All nine slots of a chain always have the same count, so the ``COUNT_LIMIT`` check looks at the
chain as a whole.

Ingress
-------

Beats of one pass over a plane arrive in order, beat 0 to 143, each with the same ``ig_ctx``,
``ig_plane`` and ``ig_xor``. Other planes' beats may not be interleaved with them. A beat that
is accepted is checked against the state of its context at the time of its check, and then
either stored or dropped:

====================================================== ==================== ==============
Condition, first that holds                            Action               Counter
====================================================== ==================== ==============
context closed                                         dropped              DROP_CLOSED
plane not allocated                                    dropped              DROP_PLANE
``ig_xor`` is 1 and the plane is not complete          dropped              DROP_PLANE
beat 0                                                 stored, starts hold  (none)
beat equals the held pass's next beat, same ctx,       stored               (none)
plane and ``ig_xor``
any other beat                                         dropped              DROP_ORDER
====================================================== ==================== ==============

A stored beat with ``ig_xor`` 0 replaces the stored beat. With ``ig_xor`` 1 the stored beat
becomes its XOR with ``ig_data``. Stored beats of one port take effect in the order of their
acceptance, so two XORs of one beat both take effect (old ^ a ^ b). Storing beat 143 of a pass
with ``ig_xor`` 0 makes the plane complete. A plane stays complete until its context is
released.

The ingress holds the plane of the pass in progress from its beat 0 until one of:

- beat 143 of the pass is stored,
- beat 0 of another pass is stored (the old pass is abandoned, and a plane that was not
  complete stays incomplete),
- a ``RELEASE`` of the held context. Later beats of the abandoned pass are then dropped and
  counted by the table above.

The ingress checks a beat a few cycles after accepting it: at most 4 cycles later while
``ig_ready`` stays high, and later while bank queues, egress lookups or a command's context memory
access hold the ingress back. A beat accepted after the response of a command has been transferred
sees that command's effect. A beat accepted more than 4 cycles before the command was accepted,
with ``ig_ready`` high ever since, sees the state before it. For any other beat either outcome is
correct.

``ig_ready`` is high whenever the block is out of reset and idle. A pass presented one beat per
cycle sees ``ig_ready`` high through all 144 beats, also while both egress ports stream, except in
the two cases below. It can drop for a few cycles when bank queues are full, for example when
passes follow each other directly behind XOR work. It can also drop while a beat 0 waits for its
lookup. An egress request whose lookup the ingress held back goes first in the next cycle, which
can cost a beat 0 that comes one or two cycles after another beat 0 (behind a pass of one or two
beats, or a dropped beat 0) up to two cycles. A command that waits for the context memory costs
the ingress at most one cycle for each of its accesses (see Command response time). It goes ahead
of a beat 0 only in a cycle that follows the grant of another lookup, of the ingress or of an
egress port, and in which no egress lookup is valid. In the lookup and command cases ``ig_ready``
is low for at most three cycles in a row, and a pass takes up to 148 cycles. Behind XOR work it
can stay low longer while the bank write queues drain.

Egress
------

Each egress port answers one request at a time. ``egN_req_ready`` is high while the port is
idle, and drops for the whole answer once a request is accepted. It rises again after the
answer's last beat is transferred, at most 16 cycles later.

A request is checked at most 3 cycles after its acceptance. If its context is open and its plane
is allocated and complete, the port streams the plane: 144 beats, ``egN_beat`` 0 to 143 in order,
``egN_error`` 0, and ``egN_last`` 1 on beat 143 alone. Otherwise the answer is one beat with
``egN_error`` 1, ``egN_last`` 1, ``egN_beat`` 0 and ``egN_data`` 0, and the ERROR_BEATS counter
counts it.

Throughout a stream the port holds the plane, so the data that it returns is the data that was
stored when the request was checked, whatever commands follow. A request accepted 5 or more
cycles after beat 143 of a write pass was accepted finds the plane complete. For an earlier
request either answer is correct. A write backlog does not delay this, because beat 143 of a write
pass is always checked in the cycle after its acceptance. Each beat of a stream reflects every write and XOR of that
beat accepted 5 or more cycles before the request was accepted. While bank queues hold the
ingress back, the stream's first read waits until the ingress has written or dropped every beat
accepted 5 or more cycles before the request, so this rule holds under any write backlog. The
first beat then comes later than its bound without contention. The check itself is not delayed,
so its order with commands is as stated above. A write or XOR pass to a plane
while it streams is allowed. The order is then free for each beat: the stream returns the beat
either as it was before that pass's write of it or after, never a mix of bits.

Without contention the first beat is valid on ``egN_valid`` at most 9 cycles after the request is
accepted, so the decoder captures it at most 10 cycles after (``first_beat_cycles``). A request
is without contention when no ingress beat is accepted from 34 cycles before it until its first
beat, and the other egress port has no answer open and no request waiting in that time. Under
any traffic that this specification allows, the first beat of an answer is valid at most 33
cycles after the request is accepted, and the decoder captures it at most 34 cycles after.

While the decoder keeps ``egN_ready`` high, the beats of a stream come one per cycle with no gap,
also while the ingress port and the other egress port are busy, for example while the ingress
stores a one-beat pass of beat 0 in every cycle. A gap can open only where a read of the stream
waits in its bank behind queued writes of the same beat, which takes a write backlog on that
beat. At the ports this means that a gap before beat ``b`` needs a write or XOR of beat ``b`` of
the stream's chain, through any context that shares it, accepted on the ingress port at least 13
cycles before the decoder takes beat ``b``. It must also have been accepted no more than 34 cycles
before the stream's read of beat ``b`` can reach its bank, which is 3 cycles after the request for
beats 0 to 22 and the edge at which the decoder took beat ``b − 23`` for later beats.

When both ports stream and their reads meet at one bank sub-bank, the stream whose request was
accepted first (egress 0 if both were accepted in one cycle) keeps its rate. The other stream's
reads may fall a cycle behind at its first conflict. The slack in its pipeline absorbs that, so
its beats still come one per cycle.

Holds and RELEASE
-----------------

A ``RELEASE`` closes its context at once, but a plane that an egress port holds keeps its slots
until the last holder ends. The plane's references are then dropped exactly once, whether one or
two ports held it, at most 154 cycles after the last holder's last beat is transferred. Until
then its slots are not free, so an EXTEND in between can be refused NO_SLOTS, and the
COUNT_LIMIT check of a SHARE counts the references that are still to be dropped. The released
context number stays busy until the decrements of its held planes are queued, which is before they
are made: ``OPEN`` of it answers CTX_BUSY, and the other commands proceed as usual. A stream of a released
plane runs to its end with the stored data.

Command response time
---------------------

The response time of a command is counted from the edge at which the command is transferred to
the edge after which ``cmd_rsp_valid`` is first high. With ``cmd_rsp_ready`` held high, a response
time of 2 cycles therefore means that the response is transferred at the third edge after the
command. A command is without contention when no ingress beat is accepted from 34 cycles before
it until its response, both egress ports are idle in that time (no answer open and no request
waiting), and no decrement of a deferred release (see Holds and RELEASE) is waiting to be made.
The response times in cycles are:

================================================== ========== ========= ========= ========
Command and outcome                                Without    No        Any       Accesses
                                                   contention decrement traffic
================================================== ========== ========= ========= ========
``NOP``, ``OPEN`` (any status), opcodes 5 to 15    2          2         2         0
refused CTX_CLOSED, PLANE_IN_USE or SOURCE_INVALID 2          2         2         0
``EXTEND`` refused NO_SLOTS                        3          3         3         0
``EXTEND`` OK                                      29         39        141       2
``SHARE`` refused COUNT_LIMIT                      9          23        119       1
``SHARE`` OK                                       25         70        166       3
``RELEASE`` OK, no plane returned at once          5          10        10        1
``RELEASE`` OK, ``n`` planes returned at once      9 + 9n     20 + 24n  116 + 24n 1
================================================== ========== ========= ========= ========

Without contention the times are exact, and otherwise they are upper bounds. Here ``n`` is the
number of the context's allocated planes that no egress port holds at the ``RELEASE``, 1 to 4, so
a ``RELEASE`` takes up to 45 cycles without contention and 212 under any traffic. The last column
gives the command's context memory accesses.

A command's accesses share the context memory with the lookups of the ingress and egress ports,
and its chain walks share the count memories with the link reads that the ports make as they
follow a chain. An access waits at most 5 cycles. A walk step waits at most one cycle for the
ingress's link reads and two for each link read of an egress stream. The ports' own link reads
never wait for a walk. The ingress's link read waits one cycle at most, and an egress stream's
waits one cycle at most for the ingress and three for the ingress and the other egress port
together. Neither wait lowers ``ig_ready`` or opens a gap in a stream. A walk also waits for the
decrements of deferred releases (see Holds and RELEASE) that are queued ahead of it. During one
command each egress port adds at most two of them, and the column for any traffic allows for all
four. The column without decrement holds when none of them runs between the command's transfer
and its response.

Requests meeting on one resource
--------------------------------

========================================================== =================================================
Case                                                       Outcome
========================================================== =================================================
two XOR passes over one beat                               both apply, in ingress order
write or XOR pass and an egress stream of one beat         order free, per beat (see Egress)
egress request and RELEASE of its context, accepted        either a full stream with correct data or an
within 3 cycles of each other                              error beat
egress request accepted 4 or more cycles after RELEASE     error beat
RELEASE while a port holds the plane                       plane returned once, after the last holder
RELEASE, and the end of the last hold on one of its        the plane is returned at the RELEASE or after
planes, between the RELEASE's transfer and its response    the hold, once either way
OPEN of a released context before the decrements of its    CTX_BUSY
held planes are queued
SHARE of a plane of a released context                     SOURCE_INVALID
SHARE accepted 5 or more cycles after beat 143 of a write  finds the source complete; an earlier SHARE may
pass of its source was accepted                            get either answer
SHARE, and the drop of a reference to its source chain,    the dropped reference may or may not count
between the SHARE's transfer and its response              toward 63
EXTEND when free equals exactly the quota                  OK (the rule is ≥)
EXTEND when free is one below the quota                    NO_SLOTS
both egress ports request the same plane                   both stream it in full
ingress beat and a command that changes its plane          see Ingress
========================================================== =================================================

Register ring
-------------

The ring runs on ``ring_clk``. It threads the top node and then the bank nodes 0 to 3, and
leaves at ``ring_out_``. A packet is two bytes on consecutive ring cycles, each with
``ring_in_valid`` high: a header and a data byte. A new packet may follow directly.

Header byte:

====== ========== ================================================================
Bits   Field      Use
====== ========== ================================================================
7      write      1 writes the data byte to the register, 0 reads it
6:4    node       0 is the top, 1 to 4 are banks 0 to 3, 5 to 7 address no node
3:0    address    register address
====== ========== ================================================================

Every packet leaves at ``ring_out_`` as two bytes on consecutive cycles, in the order in which
packets entered, after a fixed delay of at most 12 ring cycles, counted from the ring edge that
takes the header in to the edge at which the header is seen at ``ring_out_``. A read leaves with the data byte
replaced by the addressed register's value. A write leaves unchanged. A packet to an unused
address leaves unchanged and does nothing. Writes to read-only registers do nothing.

Top node registers:

======= ============= ====== ======= ==============================================================
Address Name          Access Reset   Use
======= ============= ====== ======= ==============================================================
0       ID            RO     0x51    fixed
1       CONTROL       RW     0x00    bit 0: hold the drop and error counters at 0. bit 1: keep
                                     every root clock gate open. Bits 7:2 are stored and read
                                     back, and do nothing
2       RESERVE1      RW     18      reserve of stage 1, in slots
3       RESERVE2      RW     18      reserve of stage 2
4       RESERVE3      RW     18      reserve of stage 3
5       DROP_CLOSED   RO     0       ingress beats dropped for a closed context, stops at 255
6       DROP_PLANE    RO     0       ingress beats dropped for the plane, stops at 255
7       DROP_ORDER    RO     0       ingress beats dropped out of order, stops at 255
8       ERROR_BEATS   RO     0       egress error answers on both ports, stops at 255
9       FREE_LOW      RO     0       bits 7:0 of the free slot count
10      STATUS        RO     0x00    bit 0: bit 8 of the free slot count. bit 1: core ready (the
                                     sweep after core reset is done)
======= ============= ====== ======= ==============================================================

Bank node registers (node 1 + bank number):

======= ============= ====== ======= ==============================================================
Address Name          Access Reset   Use
======= ============= ====== ======= ==============================================================
0       ID            RO     0xB0+n  0xB0 plus the bank number
1       CONTROL       RW     0x01    bit 0: count accesses. bit 1: keep the bank's root clock gate
                                     open. bit 2: hold the counters at 0. Bits 7:3 are stored and
                                     read back, and do nothing
2       READS         RO     0       stream reads served, modulo 256
3       WRITES        RO     0       plain writes done, modulo 256
4       XORS          RO     0       XOR writes done, modulo 256
5       CONFLICTS     RO     0       cycles in which a request waited for its sub-bank, modulo 256
======= ============= ====== ======= ==============================================================

The bank counters count only while CONTROL bit 0 is 1 and bit 2 is 0.

Configuration (the RW registers) crosses to the core as held values with a request and
acknowledge handshake. A write takes effect in the core at most 24 ring cycles after its packet
leaves ``ring_out_``, and two writes to one register in quick succession leave the core with the
second value. Status (the RO counters, FREE_LOW and STATUS) crosses back the same way and is
refreshed continuously, so a read returns a value that the core held at some time from 24 ring
cycles before the read packet entered the ring until the packet leaves at ``ring_out_``.

Resets
------

Both resets must be asserted at power-up. Each is asserted asynchronously and released
synchronously inside the block. Each must stay asserted for at least four cycles of its own clock,
with that clock running, so that every register behind it, the banks' included, sees the reset.

No port accepts or offers a transfer while the logic behind it is in reset. Every ready and every
valid that the block drives falls as soon as its domain's reset is asserted, not at the next edge:
``ig_ready``, ``egN_req_ready``, ``egN_valid``, ``cmd_ready`` and ``cmd_rsp_valid`` with
``rst_n``, and ``ring_out_valid`` with ``ring_rst_n``. The block ignores ``ig_valid``,
``egN_req_valid``, ``cmd_valid`` and ``cmd_rsp_ready`` during core reset, and ``ring_in_valid``
during ring reset.

Core reset alone (``rst_n``):

- All contexts close, all slots become free with counts of 0, every stage's use returns to 0,
  holds end, queued work is dropped, and the drop and error counters and the bank counters
  (READS, WRITES, XORS, CONFLICTS) return to 0.
- Stored beat data is not cleared and is not visible, since every plane is unallocated.
- After ``rst_n`` rises, the block clears its context and count memories. ``cmd_ready``,
  ``ig_ready`` and ``egN_req_ready`` rise within 300 cycles, and the first transfer accepted then
  is served normally.
- The ring registers and the core's copy of the configuration are kept. Ring packets pass
  through the ring as usual during a core reset, and status registers read the reset values.

Ring reset alone (``ring_rst_n``):

- The ring registers return to their reset values, and packets in the ring are lost. The status
  registers read their reset values until the first status transfer after the reset, at most
  24 ring cycles after the reset ends, and the core's values from then on.
- The core's copy of the configuration returns to the reset values, so the reserves become 18
  each and the counters are released. Core traffic goes on without a break.
- The ring reset ends inside the block two ring cycles after ``ring_rst_n`` rises. A packet
  whose header is taken in at the first ring edge after that, the third after the rise, is
  served normally.

Bank partition sbm_bank
-----------------------

Four copies of ``sbm_bank`` hold the beat data. Beat ``b`` of a plane is in chain slot ``b / 16``,
in bank ``b[1:0]`` and sub-bank ``b[3:2]``, at the SRAM row given by the slot number. Each bank
has eight 256x128 SRAMs, two for each sub-bank (beat bits 127:0 and 255:128). Its ports are all
on ``clk`` except the ring.

============================= ===== ====== ===================================================================
Port                          Dir   Width  Description
============================= ===== ====== ===================================================================
``clk``, ``ring_clk``         in    1      clocks
``rst_n``, ``ring_rst_n``     in    1      resets, already synchronized to their clocks and registered in the top
``wake``                      in    1      1 in the cycle before any cycle with a request or pop for this bank
``bank_id``                   in    2      tied bank number
``wr_valid``                  in    1      write or XOR of one beat
``wr_xor``                    in    1      XOR instead of write
``wr_slot``, ``wr_sub``       in    8, 2   SRAM row and sub-bank
``wr_data``                   in    256    data
``wr_credit``                 out   1      one write-queue entry was freed (a one-cycle pulse each)
``rdN_valid``                 in    1      read for egress port N
``rdN_slot``, ``rdN_sub``     in    8, 2   row and sub-bank
``rdN_older``                 in    1      the read belongs to the older stream
``retN_valid``, ``retN_data`` out   1, 256 head of the return FIFO for port N
``retN_pop``                  in    1      at this edge the top takes the head, which must be valid
``ring_in_``, ``ring_out_``   in,   1, 8   register ring, as at the top
                              out
``scan_en``, ``scan_in``,     in,   1, 4,  scan, stitched in layout
``scan_out``,                 out   4, 1,
``ring_scan_in``,                   1
``ring_scan_out``
============================= ===== ====== ===================================================================

The top sends a write only while it holds a write credit for the bank (``BANK_QUEUE_DEPTH``
credits after reset, one more for each ``wr_credit`` pulse), and a read only while it holds a read
credit for the bank and port (``BANK_QUEUE_DEPTH`` after reset, one more for each pop). The bank
therefore never refuses a request. Each return FIFO gives its beats in the order of the reads.
The bank registers ``retN_pop``, so the next entry shows at the port from the second edge after
a pop, and the top must not pop one port of a bank on two consecutive edges. In a stream the
banks take turns, so each port of a bank is popped at most every fourth cycle.

A read that finds its queue empty and its sub-bank free reads the SRAM in the cycle after the
bank takes it in, and its beat heads an empty return FIFO from the third edge after the one that
took it in. When two reads meet at a free sub-bank, the younger stream's read is served one cycle
later and its beat comes one cycle after the older one's.

Writes take effect in their arrival order. A write has taken effect once its ``wr_credit`` pulse
is seen. A read heads its read queue in the cycle after the bank takes it in if the queue is
empty, and otherwise once the reads ahead of it have been served. It returns its beat with every
write and XOR of that beat that the bank took in before that cycle, and with none that came
later: while such an earlier write still waits in the write queue, the read waits behind it and
leaves its sub-bank to the queue, and reads win the sub-bank over every later write. So a read
that arrives at an empty read queue together with a write of the same beat returns the old value,
and a write that keeps arriving can't hold a read back. A
core reset empties the queues and drops a pending XOR write-back, so a beat keeps its data over
the reset only if its last write took effect some cycles before (the bank's testbench allows 64).
The top never reads a beat across a core reset, since the reset frees every slot.

Each cycle a sub-bank serves one access, chosen in this order: the older stream's read, the
younger stream's read, the read half of an XOR, then a write or the write half of an XOR. A read
that waits behind an earlier queued write of its beat takes no part. A read or XOR of a beat whose XOR
write-back is still pending gets the pending value. A read that waits behind a queued write is not
counted in CONFLICTS; the write then proceeds when no other read holds the sub-bank.

The bank takes ``ring_rst_n`` into the core through a synchronizer that asserts asynchronously.
The core's copy of CONTROL is therefore back at 0x01 from the first ``clk`` edge after
``ring_rst_n`` falls, and every access served in the cycle after that edge, or later, is counted.

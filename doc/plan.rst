Qualicum-SBM design plan
========================

Qualicum-SBM is the soft-read recovery buffer manager of the QLC SSD controller. It keeps the
raw hard and soft reads of LDPC codewords that are under retry, in 128 KB of SRAM, and serves
them to two soft decoders. One instance is shared by all sixteen flash channels. The design is
built in ASAP7 for a 943 ps core clock (1.06 GHz) as one top level, ``sbm_top``, and four
copies of a hardened bank partition, ``sbm_bank`` (``u_bank0`` to ``u_bank3``).

What the block does at its ports is specified in :doc:`interface`. This document explains how
it is built: the storage organisation, the units, the pipelines and their latency, the
floorplan, the clocks and the power grid, with the main sizes and margins worked out.

Storage organisation
--------------------

A plane is 4,608 bytes, so it is 144 beats of 256 bits, or nine slots of 16 beats. The 256
slots of 512 bytes give 128 KB. Each slot is striped over the four banks, and inside a bank
over four sub-banks:

============ =========================== ==================================
Beat bits    Selects                     Example, beat 45 (0b0010_1101)
============ =========================== ==================================
``b / 16``   the chain slot              slot 2 of the chain
``b[1:0]``   the bank                    bank 1
``b[3:2]``   the sub-bank                sub-bank 3
============ =========================== ==================================

A sub-bank is two 256x128 SRAMs side by side (beat bits 127:0 and 255:128) and the SRAM row is
the slot number. A plane streamed in order therefore visits the banks round robin, and a bank
sees each of its sub-banks once every 16 beats. Two streams that are offset by a multiple of
16 beats hit the same sub-bank on every beat, which is the worst case for the sub-bank arbiter.

The chain of a plane is kept as links. Each slot has a 6-bit reference count, an 8-bit link to
the next slot of its chain and the 2-bit stage that it is charged to. These live in the two
128x64 register files of the reference unit. We put even slots in one file and odd slots in
the other, one slot per row, so that no two slots ever share a row and a count update can
never overwrite a neighbour's count. The write mask limits a count update to the count field.
The 32x46 context SRAM holds the four head slots of each context. The open bits and the
per-plane allocated and complete bits are flip-flops, so that a lookup and a RELEASE see them
in the same cycle.

Units
-----

============ ======================= ========================================================================
Level        Unit                    Work
============ ======================= ========================================================================
top          ingress                 captures beats, checks them against the context, walks the chain every
                                     16 beats, sends writes to the banks against write credits
top          control                 command decode and response, context table and its SRAM, allocator
                                     with the free map and stage quota, reference unit with its walk queue,
                                     holds and deferred releases, sweep after reset
top          egress (two)            takes a request, looks up the head slot, issues reads in beat order
                                     against read credits, pops returns in beat order, drives the decoder
top          spine                   pipeline registers between the units and the banks, return select per
                                     bank pair
top          registers, clocks       top ring node and its crossings, root clock gates, reset synchronizers
bank         request queues          write queue and two read queues of ``BANK_QUEUE_DEPTH`` entries
bank         sub-bank arbiter        one access per sub-bank per cycle: older read, younger read, XOR read,
                                     write
bank         XOR read-modify-write   old beat read, XOR, write back, with forwarding of the pending value
bank         return staging          a FIFO per egress port, ``BANK_QUEUE_DEPTH`` beats deep
bank         registers, clock gate   bank ring node, counters, crossings, root clock gate
============ ======================= ========================================================================

Flow control between the top and a bank is by credits, so a bank never refuses a request. The
top holds ``BANK_QUEUE_DEPTH`` write credits for each bank and as many read credits for each bank
and egress port. A write credit comes back with the bank's ``wr_credit`` pulse, and a read credit
when the top pops the beat from the return FIFO. A read credit covers the read queue entry and
the return FIFO entry together, so neither can overflow.

Chain walks
-----------

Every change of reference counts is a walk over a whole chain: the nine writes of an
allocation, the nine increments of a SHARE and the nine decrements of a release. Walks wait in
one ordered queue and each finishes before the next starts, so two walks never interleave. A
walk step reads a slot's row at edge ``t`` and writes it back at ``t + 1``, while the read of the
next slot, addressed by the link just read, goes out at ``t + 1``. A read of the slot that is
being written at the same edge takes the value being written instead of the register file's
output. That is the only forwarding path, and it is what lets updates of one slot follow each
other every cycle.

Stream link reads (ingress and egress, one per 16 beats each) take priority over walk reads at
each register file. A walk that loses a cycle simply waits.

Holds
-----

A port that works on a plane holds it. The ingress holds from a pass's beat 0 to its last beat,
and an egress port from the check of its request to the last beat. RELEASE closes the context
at once. Planes that nobody holds lose their references at once, and a held plane keeps them
until its last holder ends, when exactly one decrement walk is queued. Until then the context
number is busy and OPEN of it is refused. A RELEASE also ends an ingress hold at once, because a
half-written plane of a closed context has no further use. These rules came from the design
review and from the model checks of the slot life cycle (see ``model/README.rst``).

Sizing
------

``BANK_QUEUE_DEPTH`` sets the depth of all five queues in a bank. The specification's estimate
is 22,000 placed cells per bank and 16,000 at the top. The depth is chosen from the first
placed bank, within 2 to 6, as the value that brings the placed count nearest 22,000 without
falling below the depth at which the sustained workload keeps every plane at 144 cycles. The
trial-netlist run record in ``runs/`` gives the synthesized and placed counts.

Bank queue occupancy
--------------------

Each bank has five queues of ``BANK_QUEUE_DEPTH`` (5) entries: the write queue, a read queue per
egress port and a return FIFO per egress port. The credits bound what the top can put in them,
but the top's own traffic fills some far less. A request queue's port register is its tail, so
an entry is stored only when a request is not granted in the cycle it arrives. The figures
below count stored entries.

============================ ========= ===================================== ========================
Queue                        Deepest   Limited by                            Reached in
============================ ========= ===================================== ========================
read queue, older stream     0         reads of the older stream win         every run with streams
read queue, younger stream   1         one read per bank every fourth cycle  ``+test=workload``,
                                                                             ``+test=xor``
return FIFO                  5         read credits of the bank and port     ``+test=xor``,
                                                                             ``+test=release``
write queue, bank 0          5         write credits of the bank             ``+test=xor``
============================ ========= ===================================== ========================

Read queues
~~~~~~~~~~~

An egress port issues at most one read per cycle, in beat order, and beat ``b`` goes to bank
``b[1:0]``, so a bank sees a read of one port at most every fourth cycle. The older stream's
read wins its sub-bank over everything else, so it is granted in the cycle it arrives and is
never stored. A younger read is stored only when the older stream's read of the same sub-bank
arrives in the same cycle. In the next cycle the older stream has no read for that bank, so the
stored read is granted at once. Top-level traffic therefore never stores a second entry in a
read queue.

The read queues still have five entries, because the bank is specified and signed off at its
own ports. There a read credit allows five reads in flight per port whatever order they come
in, and the bank's own testbench fills the queues. One entry would tie the hardened bank to the
beat-order issue of this top.

Return FIFOs
~~~~~~~~~~~~

When a decoder stops taking beats, its egress port stops popping but goes on reading as long as
it holds read credits. Every bank then returns five beats for that port, and each return FIFO
fills to its depth.

Write queue
~~~~~~~~~~~

The ingress sends at most one write per cycle. The beats of a pass come in order, so a pass
writes a bank at most every fourth cycle. Every stored beat 0 starts a new pass, though, so
one-beat passes of beat 0 write sub-bank 0 of bank 0 in every cycle. Banks 1, 2 and 3 can get at
most one write every 2, 3 and 4 cycles (passes of beats 0 to 1, 0 to 2 and 0 to 3).

A write waits while stream reads hold its sub-bank, while an XOR is in its read stage and while
an XOR write-back is pending. An XOR of a different beat of the same sub-bank also waits for the
pending write-back. An XOR followed by a write or by an XOR of another beat therefore holds the
queue for three cycles (XOR at ``t``, write-back at ``t + 2``, next grant at ``t + 3``). Writes and
XORs of beat 0 of two planes in turn, one per cycle, fill the queue until bank 0's five write
credits are all out.

A write granted in cycle ``g`` returns its credit in cycle ``g + 1``, the ingress sends the next
write in ``g + 2``, and that write is stored at edge ``g + 5`` if it is not granted. All five
credits are stored entries only when the head waits five cycles without a grant. That happens
when a write-back is pending just as two streams that meet at sub-bank 0 read it in two
consecutive cycles (the younger one a cycle late): XOR at ``t``, write-back held at ``t + 2``
and ``t + 3``, granted at ``t + 4``, next grant at ``t + 5``. With all five credits in the queue
no sixth write can arrive.

The xor run reaches these depths with a burst of 48 one-beat passes of beat 0, writes and XORs
in turn to two planes, followed by 16 XOR passes of beats 0 to 2 and a full write pass. Both
decoders stream a third plane with requests 12 to 17 cycles apart, so that their reads meet at
one sub-bank, and stop for 60 cycles after beat 40. The offsets move the reads against the
burst, and at one of them bank 0 holds five writes. The bench sees the burst through the ports:
``ig_ready`` falls because bank 0 runs out of write credits, the bank counters count every write,
XOR and waiting request, and every plane streams with all of its beats. A simulation of the xor
run at commit ``cd99c37`` with a monitor on the banks' valid bits, outside the bench, saw five
stored writes in bank 0, one stored read in each younger read queue and five beats in every
return FIFO. The same burst backs up bank 2 to two entries.

Latency
-------

The first beat of an uncontended stream is counted in core cycles from the edge at which the
request is accepted. The bench measures it as ``first_beat_cycles`` and the specification
limits it to 10.

===== =======================================================================
Edge  Step
===== =======================================================================
0     the egress port registers capture the request
1     the lookup is granted, the context SRAM captures the context number and
      the hold is registered
2     the spine register next to bank 0 holds the read of beat 0, addressed
      straight from the SRAM's head slot
3     the bank's port register, the head of its read queue
4     the SRAM captures the address
5     the read data is written into the return FIFO
6     the egress sees beat 0 at the FIFO head (the slack cycle)
7     the egress pop register is set
8     the return register next to the bank pair holds beat 0
9     the egress output register holds beat 0, with ``egN_valid`` high
10    the decoder captures beat 0
===== =======================================================================

The return register at edge 8 came from the top's first global route, where a west bank's return
missed the clock across the whole spine. The count now uses the whole budget of ten. The slack
cycle at edge 6 lets a younger stream that loses one cycle at a sub-bank keep its beats
back to back.

Floorplan
---------

Bank partition
~~~~~~~~~~~~~~

The eight macros (16.72 x 84 um each, 11,236 um2 together) stand in one row along the bank's
north edge. Their pins are all on the macro's left edge, on M4, so we place them in four
mirrored pairs whose pin edges face a shared channel. The macros block M1 to M4, so the wires
from a channel can also run south over the macros on M5. The logic sits between the macro row
and the pin edge, with each sub-bank's registers below the mouth of its channel.

The core area follows from the standard-cell area at 53% starting utilization (cells, taps and
macros over the core). With the 3,400 um2 of cells that the estimate of 22,000 cells gives,
the core is (11,236 + 3,400) / 0.53 = 27,600 um2, about 166 um square. The flow derives the
outline from the synthesized netlist in the same way and writes the figures to its floorplan
report. At queue depth 5 the synthesized cells take 2,948 um2, so the core is 26,762 um2,
163.6 um square, inside a 165.8 um die. The macro row needs at least 153.8 um, so the square
wins, and the four channels between the pairs come out 6.8 um wide.

All bank pins are on the south edge, which faces the spine. The edge carries 316 inputs and
529 outputs, 845 signal pins in all, on the vertical layer M5. Over 166 um that is one pin per
0.2 um, against about 3,400 M5 tracks. The supply pins are the M6 straps.

Top
~~~

============================ ============ ======================================================
Item                         Size         Reason
============================ ============ ======================================================
bank outline                 165.8 x      the bank's die at 53% (queue depth 5)
                             165.8 um
spine                        59.9 um high the horizontal buses (below), 222 rows
core height                  391.5 um     two banks and the spine: 2 x 165.8 + 59.9
middle column                240.0 um     the command, context, allocator and reference units,
                             wide         with their three SRAMs on both edges of the spine
core width                   571.5 um     two banks and the column: 2 x 165.8 + 240.0
die                          573.7 x      a 1.08 um margin on each side, aspect 1.46:1
                             393.7 um
============================ ============ ======================================================

The first estimate, from a 175 um wide bank, was 590 x 392 um. The flow derives the figures
from the bank's abstract and writes them to its floorplan report.

The context SRAM sits on the north edge of the spine, under the command unit and the north pins.
The reference unit's two register files sit on the south edge, a mirrored pair whose pins face a
shared channel, so the reference unit fills the column's south half. With all three SRAMs north
of the spine, the top's logic left the south half of the column empty (19 cells in 240 um between
``u_bank2`` and ``u_bank3``), a plain channel far over the 12 um that the specification allows.
The top's own cells take about 5% of the area outside the banks either way, because the outline is
set by the banks and the 1.5:1 aspect, not by the top's logic.

Banks 0 and 1 sit north of the spine (west and east), and banks 2 and 3 south of it, mirrored
about the x-axis, so every bank's pin edge faces the spine. The banks abut the spine and the
middle column, so there are no plain channels between partitions. Ingress pins (274) enter the
spine's west end and egress pins (554) leave its east end, on M4 and M6. The command port, the
ring, clocks, resets and scan (157 pins) enter the north edge of the middle column.

The west pair of banks (0 and 2) and the east pair (1 and 3) each select the return data of
each egress port next to the pair, so only two 256-bit return buses cross the middle. The
busiest cross-section of the spine, in the middle column, then carries the ingress beat and its
control (about 270 nets), the two return buses (514) and the read requests to the west pair
(about 30), roughly 815 nets. The 60 um spine offers 1,250 M4 and 940 M6 tracks, so the buses
use about 37% of them. Over the banks the top routes only vertical M7, so every east-west bus
must stay in the spine.

Port budgets
------------

At the top the budgets are the specification's: 425 ps each way on the west edge, 380 ps each
way on the east edge, 470 ps each way on the command port and 2 ns on the ring, in both modes,
and 2 ns each way on the scan ports. The specification gives the west and east figures in one
direction only. We apply each to the return direction too, because the far side of every
handshake is registered. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The budgets count from the mean clock arrival at the port registers.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every signal that crosses a bank's edge runs from a register on one side to a register on the
other. Each bank input is captured in a bank register and each output comes from one, and the
top side of each path is a spine register placed next to the bank. A budget is therefore one
register and a short wire on the top side, counted from the mean clock arrival at the bank's
registers, as sign-off counts it.

The figures are at the slow corner with the 5% derate, from the kit's Liberty (an LVT SDFHx1
driving 8 fF, one BUFx4 and 40 um of wire). The spine registers are balanced to within 30 ps of
the bank's input registers, so each side allows 30 ps of clock offset.

========================================== ========= =========
Top side                                   Input     Output
========================================== ========= =========
clock offset of the spine register         30 ps     30 ps
clock to output of the spine register      103 ps
wire and one buffer, up to 40 um           50 ps     50 ps
setup of the spine register                          29 ps
total                                      183 ps    109 ps
budget (``-max``)                          200 ps    200 ps
========================================== ========= =========

The bank then has 943 - 28 - 200 = 715 ps from an input pin to its register, setup included,
and from its clock to an output pin. For hold, the earliest change of the top's data is 45 ps
after its clock (fast corner, early derate), less the 30 ps offset, so the inputs take
``-min 0``. A spine register clocked 30 ps late needs the bank's output held for about 32 ps
after the mean, so the outputs take ``-min -30``, which with the 8 ps hold uncertainty asks for
38 ps.

The same budgets hold in all four placements. Banks 2 and 3 are banks 0 and 1 mirrored about
the x-axis, which moves no pin along the pin edge and changes no distance inside the bank.
Every bank's pin edge faces the spine, so each port's spine register stands at the same distance
from its pin. The ring ports face a register of the top next to the bank as well and take the
same 200 ps at 4 ns. The scan ports are wired straight to the top's scan ports, so they take the
top's 2 ns scan budget plus up to 1 ns for the top's wiring, 3 ns each way, which leaves the
bank about 7 ns of the 10 ns shift period. At placement the worst bank input path had 565 ps of
slack and the worst output path 387 ps.

Clocks
------

========== ============== =================================== ================================
Clock      Source         Period                              Reaches
========== ============== =================================== ================================
clk        port ``clk``   943 ps (``func``), 10 ns (``shift``) core logic and every SRAM
ring_clk   port           4 ns (``func``), 10 ns (``shift``)  ring nodes in the top and banks
           ``ring_clk``
========== ============== =================================== ================================

The two clocks are asynchronous. Configuration crosses from the ring to the core as held values
with a four-phase request and acknowledge, and status crosses back the same way. The crossings
and the core's copy of the configuration sit ahead of the root clock gates so that they always
run.

Clock gating is done close to the root, because the idle power target (15% of the sustained
load figure) can only be met that way. Each bank has one root gate, and the top gates the
ingress, each egress unit, the spine registers and the reference unit. A gate's enable is the OR
of every valid bit behind it, a wake term one cycle ahead of new requests, and the registered
reset, which keeps the gate open through reset and one cycle after it. Port capture registers,
the wake logic and the configuration crossings run free.

Insertion delay is limited to 600 ps from the ``clk`` port to every flop and SRAM clock pin, with
80 ps of skew within a partition and 100 ps across the hierarchy. The top's tree drives each
bank's clock pin early by the bank's own insertion delay, so that a bank's flops and the spine
registers next to it are balanced to within about 30 ps.

Hold
----

The fakeram inputs need 50 ps of hold at every corner. Fixing that with buffers alone would take
about five buffers for each of a bank's 1,104 SRAM inputs, more than the 10% of cell area that
hold buffers may take. We therefore clock each SRAM group about 40 ps ahead of the registers
that drive it in the bank, inside the 80 ps partition skew, and allow the hold cells (``HB*``).
At the top the context SRAM, on the free-running tree, leads its registers by about 30 ps,
because the top's registers spread wider than the bank's and the SRAMs must stay within 80 ps of
the latest one. The reference unit's register files sit behind the unit's clock gate. The gate
drives its registers through three small buffers and is moved up the tree by their delay, and the
files are tapped at the gate's output, which clocks them just ahead of the earliest top register.
The hold buffer share is measured after clock tree synthesis at both levels.

Power grid
----------

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.
A bank gets 0.5%: it is fed over all of its M6 pins, which the top's straps reach from above.
The top gets 2.5%. It is fed at bumps 50 um apart on each rail, and each bump is given to
sign-off as several source points spread over its pad on the M9 straps, because a single point
at each bump overstates the drop on the thin M9. The bank's grid runs M1 rails, straps over the
macros and M6 straps that are also its supply pins. The top adds a mesh on M8 and M9 and drops
to the banks' M6 pins through M7. A row of bank macros draws about 2.1 W/mm2 (8 x 3.0 mW over
11,236 um2), and the top's mesh is sized for that density.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` the scan enable is held at 1 by case
analysis, both clocks run at 10 ns and every clock gate is open. Each bank has four core chains
and one ring chain, and the top has the same, so no chain crosses a partition or a clock domain.
Every chain has its own port at the top: ``scan_in[3:0]`` are the top's core chains, and bank
``i`` uses ``scan_in[4 + 4i +: 4]`` and ``ring_scan_in[1 + i]``.

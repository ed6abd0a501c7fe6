Qualicum-SBM design plan
========================

Qualicum-SBM is the soft-read recovery buffer manager of the QLC SSD controller. It keeps the
raw hard and soft reads of LDPC codewords that are under retry, in 128 KB of SRAM, and serves
them to two soft decoders. One instance is shared by all sixteen flash channels. The design is
built in ASAP7 for a 943 ps core clock (1.06 GHz) as one top level, ``sbm_top``, and four
copies of a hardened bank partition, ``sbm_bank`` (``u_bank0`` to ``u_bank3``).

What the block does at its ports is specified in ``doc/interface.rst``. This document explains
how it is built: the storage organisation, the units, the pipelines and their latency, the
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
128x64 register files of the reference unit. Even slots go in one file and odd slots in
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

Stream link reads take priority over walk reads at each register file. The ingress reads a link for
every stored beat 0 and every 16 beats of a pass, and an egress stream every 16 beats. In the cycle
after an ingress link read the ingress gives way, both to a waiting walk (a walk turn) and to a
waiting egress link read of the same file. The ingress can therefore hold a walk back for every
other cycle at most and an egress link read for one cycle. A walk that loses a cycle simply waits.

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

Sign-off's configuration locks a planned size of 44,000 cells for the bank and 32,000 for the top.
These are twice the estimates on purpose, because synthesis settings alone can move a count by
half, and sign-off's size check allows the synthesized netlist 1.5 times the planned size. The
estimates stay the specification's, and the README compares the placed counts with them.

Where the cells go
~~~~~~~~~~~~~~~~~~

The counts below come from the layouts of commit ``85b701f`` (RTL of ``54b5fd0``). Synthesized
counts are taken from the synthesized netlist, placed counts from the netlist written after
detailed placement, routed counts from the final netlist, and taps and fill from the routed DEF.
Like the README's counts, they leave out taps, end caps, fill and decap cells, the SRAMs and the
banks.

Synthesis flattens each level. Registers and clock gates keep their hierarchical names
(``u_ingress``, ``g_egress[0]``, ``u_spine`` and so on), so each is counted in the unit that its
name gives. Gates lose their names, so a gate is charged to the unit whose registers, SRAM pins or
bank pins it feeds. A gate that feeds several units goes to the one of them that also drives it,
else to the only unit that drives it, else to the control unit when all that it feeds lies
there. Cells that layout adds are sorted by their instance names (``input`` and ``output`` for
port buffers, ``rebuffer`` and ``load_slew`` for repair, ``clkbuf`` and the flow's own clock
buffers for the tree, ``hold`` for hold repair) and tie cells by their cell. The registers column
includes the clock gates, five at the top and one in the bank.

Cells of the top
^^^^^^^^^^^^^^^^

==================================== ========= =========== ======= =======
Unit or kind                         Registers Synthesized Placed  Routed
==================================== ========= =========== ======= =======
Ingress                              1,486     4,405       4,404   4,405
Egress 0                             873       3,318       3,327   3,332
Egress 1                             873       3,301       3,305   3,309
Spine                                1,623     3,857       3,857   3,857
Allocator                            460       2,750       2,748   2,747
Context table                        299       2,179       2,183   2,185
Command unit and sweep               110       848         867     876
Reference unit, walk queue and gate  257       1,126       1,131   1,131
Holders                              69        211         211     211
Control, between its units           1         98          96      100
Ring node and registers              230       804         804     804
Clocks and resets                    18        65          65      65
Gates between units                            21          16      16
Tie cells                                      2           151     151
Port buffers                                               848     851
Repair buffers                                             5,738   7,653
Scan-out drivers                                           5       5
Clock tree                                                         406
Hold buffers                                                       5,173
Total                                6,299     22,985      29,756  37,277
Taps and end caps (not counted)                            11,389  11,389
Fill and decap (not counted)                                       365,992
==================================== ========= =========== ======= =======

The top synthesizes to 22,985 cells, about 7,000 over the estimate before layout adds anything,
and most of it is the beat path. The ingress holds each beat in its capture and check registers, a
two-entry queue and its issue register. The spine registers it once per bank pair on the way in
and once per pair and egress port on the way back, and each egress port has a two-entry skid
buffer and an output register. These 4,413 beat-wide registers (the beat with the fields that
travel with it) and the 8,348 gates whose outputs reach only these registers and the beat pins
take 12,761 cells, more than half of the synthesized top. The kit's flip-flops have only an inverted output, so 2,881 of the 4,716
inverters sit straight behind a flip-flop.

The spine's registers are the pipeline between the units and the banks:

================================================ =========
Spine registers                                  Count
================================================ =========
write beat, slot, sub-bank and XOR, per pair     534
write valid, per bank                            4
wake, per bank                                   4
read slot, sub-bank and order, per pair and port 44
read valid, per bank and port                    8
stream order                                     1
return beat, per pair and port                   1,024
return select, per pair and port                 4
total                                            1,623
================================================ =========

Layout adds 14,292 cells. Timing-driven global placement buffers long nets while it places and
keeps 5,713 buffers. Detailed placement puts a buffer on 848 of the 985 port bits, splits the two
tie cells into 151, and its repair adds 1,388 buffers and takes out 1,353. The clock tree adds 406
cells and three port buffers. From the clock tree on, repair adds all 5,173 hold buffers and 1,915
more repair buffers, and restructuring leaves 55 more gates than synthesis gave.

Most repair buffers sit on the beat buses along the spine. In the routed top, 2,867 repeat the
outputs of the west pair's return registers to the egress units at the east end of the spine,
about 330 um away (mean x of 166 um against 500 um in the placed DEF), while the east pair's
return registers need 9. Another 1,215 carry write beats from the spine's write registers to the
banks' ``wr_data`` pins, 958 of them to banks 1 and 3. Placement pulled the east pair's write
registers west toward the ingress (mean x of 123 um, while banks 1 and 3 start at 406.8 um), so
they do not stand next to their banks as the port budgets assume. Of the 5,173 hold buffers,
2,347 sit on scan links, where a flip-flop's output drives the next scan input with no logic
between them, 1,291 delay the banks' return data into the spine's return registers and 636 the
ingress port inputs into the capture registers.

The gap to 16,000 therefore has two parts. The beat path alone takes 12,761 synthesized cells,
and layout adds 14,292 cells, 12,826 of them repair and hold buffers, mostly on the beat buses
and the scan links. Only the 16 gates between units could not be charged to one unit.

Spine registers by the data flow
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 derives where the spine's per-pair registers and the port units' beat registers
belong, from where their banks' pins and their ports are (layout of ``b19615f``). The banks face
the spine with their pin edges, north banks above it and south banks mirrored below, so the
spine band runs from y 167.1 um to 227.1 um. Each bank's ``wr_data`` and ``ret`` pins spread
along its whole edge: x 9.0 to 165.9 um on the west banks, 414.9 to 571.8 um on the east banks.
Bank 2 is bank 0 mirrored about the x axis, so bit ``i`` of both west banks sits at one x, and
likewise for banks 1 and 3.

- ``pair_wr_data[q]`` drives the ``wr_data`` pins of banks ``q`` and ``q + 2``. Its bit ``i``
  belongs in the spine band at the x of bit ``i`` on those banks: the west pair's over
  x 9 to 166 um, the east pair's over x 415 to 572 um.
- ``return_even_data[p]`` and ``return_odd_data[p]`` take the ``ret`` pins of the west and the
  east pair, so they belong over the same spans, as the bank port budgets
  (``constraints/sbm_bank_budgets.tcl``) assume.
- The ingress's capture, check, queue and issue registers take the ``ig_data`` pins at the west
  end of the spine (x 0), and the egress's skid and output registers drive the ``eg*_data`` pins
  at its east end (x 574 um).

So each end of the spine, from the die edge to the inner edge of its banks (x 0 to 167 um and
407 to 574 um), would hold its pair's write and return registers and its port unit's beat
registers: 2,109 registers at the west end and 2,304 at the east end. ``flow/regions.tcl`` makes
such regions from ``place(regions)`` in ``flow/sbm_top.tcl``.

That leaves two beat buses that must cross the middle column, 240 um wide: the west pair's return
beats, 512 bits, to the egress units, and the write beats, 256 bits, from the ingress to the east
pair's write registers (or, with those registers placed west, from them to banks 1 and 3). Each
bit needs about 340 um of wire. On M6 and M7, with 58% and 62% of M4's resistance per um and a
third of the estimate that repair uses for other signals, the run needs fewer repeaters for the
same slew; ``place(long_runs)`` keeps a run's nets to such layers.

What the layouts did with this is in ``runs/top_release_1_1.rst``. Regions, in three sets, broke
setup by 99 to 147 ps after the tree and overflowed global routing, because the spine's ends also
carry the port units' control paths from their ports; none is set. The west return run keeps to M6
and M7, which moved little of its wire onto them, and repair still places its repeaters (3,504 in
1.1, 2,674 in 1.0). The east pair's write registers stay where placement puts them (mean x 109 um
for both pairs' write registers), and their run to banks 1 and 3 took 1,897 repeaters in 1.1
(1,209 in 1.0).

Cells of the bank
^^^^^^^^^^^^^^^^^

==================================== ========= =========== ======= =======
Unit or kind                         Registers Synthesized Placed  Routed
==================================== ========= =========== ======= =======
Return staging, port 0               1,291     5,189       5,174   5,172
Return staging, port 1               1,291     5,181       5,166   5,165
Write queue                          1,361     3,427       3,395   3,395
XOR read-modify-write                539       1,880       1,876   1,875
Read queues                          140       560         564     561
Port registers                       294       329         323     323
SRAM row and enable logic                      347         360     371
Write data select, shared gates                548         481     451
Ring node, counters and clock gate   165       602         601     601
Tie cells                                      2           2       2
Port buffers                                               842     842
Repair buffers                                             1,886   1,811
Scan-out drivers                                           3       3
Clock tree                                                         165
Hold buffers                                                       593
Total                                5,081     18,065      20,673  21,330
Taps and end caps (not counted)                            3,993   3,993
Fill and decap (not counted)                                       55,402
==================================== ========= =========== ======= =======

The bank places at 20,673 cells, 1,327 under the estimate, and routes at 21,330. Nearly 90% of
its synthesized cells are in the return staging, which keeps five beats for each egress port, the
write queue with five beats and their fields, the XOR pipeline with two beats, and the write data
select that feeds the SRAMs and the XOR alike. The SRAM row and enable logic has no registers of
its own. Layout adds 3,265 cells net: 842 port buffers, 1,811 repair buffers (1,453 of them from
global placement), 165 clock tree cells, 593 hold buffers and three scan-out drivers, while repair
removes 149 gates. Of the hold buffers, 256 delay the ``wr_data`` inputs into the port registers
and 187 sit on scan links.

Bank queue occupancy
--------------------

Each bank has five queues of ``BANK_QUEUE_DEPTH`` (5) entries: the write queue, a read queue per
egress port and a return FIFO per egress port. The credits bound what the top can put in them,
but the top's own traffic fills some far less. A request queue's port register is its tail, so
an entry is stored only when a request is not granted in the cycle it arrives. The figures
below count stored entries.

The deepest figures come from ``make bench-occupancy`` on commit ``3e94ec1``, and were the same on
``7d88fc0``, with the context table fixed and the bench's final gap rule. It runs the twelve
bench runs under a probe top that reads every queue's valid bits inside the design, and prints
the deepest occupancy per bank and queue for each run and over all runs. The probe stays outside
the sign-off bench.

============================ ======= ===================================== ======= ==============================
Queue                        Entries Limited by                            Deepest Reached in
============================ ======= ===================================== ======= ==============================
write queue                  5       write credits of the bank             5       bank 0 in ``+test=xor`` and
                                                                                   ``+test=core_reset``
read queue, egress 1         5       read credits of the bank and port,    5       banks 0 and 1 in
                                     once reads wait behind queued                 ``+test=xor``
                                     writes of their beats
read queue, egress 0         5       as for egress 1                       3       bank 0 in ``+test=xor``
read queue, without a        5       older reads win, one read per bank    1       ``+test=workload``,
write backlog                        every fourth cycle                            ``+test=ring``, the random runs
return FIFO                  5       read credits of the bank and port     5       every bank in the workload,
                                                                                   xor, release, core reset and
                                                                                   random runs
============================ ======= ===================================== ======= ==============================

The other banks' write queues reach 4 (bank 1), 2 (bank 2) and 1 (bank 3), all in the xor run.

Read queues
~~~~~~~~~~~

An egress port issues at most one read per cycle, in beat order, and beat ``b`` goes to bank
``b[1:0]``, so a bank sees a read of one port at most every fourth cycle. Without a write backlog
on the beat that it reads, the older stream's read wins its sub-bank over everything else, so it
is granted in the cycle it arrives and is never stored. A younger read is stored only when the
older stream's read of the same sub-bank arrives in the same cycle. In the next cycle the older
stream has no read for that bank, so the stored read is granted at once.

A read that heads its read queue while the bank's write queue holds writes of its beat waits until
those have left, and later writes of the beat don't hold it. The stream's later reads of the bank
queue up behind it, and its pops stop at the waiting beat, so no read credit of that bank comes
back. Five stored reads of one port need the bank's head read to stay ungranted for 17 cycles,
since the fifth read of the bank arrives 16 cycles after the first.

One wait alone falls short of that. A read waits only for the writes stored when it reaches the
head, at most five, and the slowest order holds the write queue three cycles per XOR: XORs of two
beats of one sub-bank in turn, each of which must wait for the other's write-back. If the read
reaches the head in cycle ``c`` just after an XOR was granted, the first stored XOR goes at
``c + 2`` and the fifth at ``c + 14``, so the read is granted at ``c + 15``. Under such a burst
alone the write queue holds four entries, not five, because a grant every third cycle keeps one
credit on its way back. Two things add the rest. When the waiting read is granted, the next read of
the stream heads the queue and takes its own snapshot, so a pass that also writes that beat
makes the two waits follow each other. The other stream's reads of the sub-bank win over a
pending write-back and hold the queue a cycle each.

The xor run's ``case_read_queue_full`` uses both. Forty XOR passes of beats 0 to 1 go to planes 0
and 1 in turn, with pass 20 over beats 0 to 5 of plane 0. Egress 1 requests plane 0 45 to 47
cycles after the burst starts, and egress 0 streams another plane from 16 cycles earlier. Bank 1
then holds egress 1's read of beat 1 behind the XORs of beat 1, and its read of beat 5 behind the
XOR of beat 5, until all five entries are stored, at each of the three offsets. Bank 0's read
queue of egress 1 fills in the same case, where beats 0 and 4 are XORed. Egress 1's stream has a
gap of 5 cycles before beat 4, which the interface allows because the read waits behind a
queued XOR of its beat, and the bench's gap rule accepts it as such. The bench sees the case through the ports only: both streams' data, every XOR once
the burst has drained, and the bank counters.

The read queues have five entries in any case, because the bank is specified and signed off at
its own ports. There a read credit allows five reads in flight per port whatever order they come
in, and the bank's own testbench fills the queues.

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

First beat under contention
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Traffic can hold the first read back at three points: the context lookup, the egress's wait for
the ingress (rule B) and the bank's wait behind queued writes of the beat (rule A). Once the read
is granted, the rest of the path is the table above, so the decoder takes the beat 7 cycles after
the grant. The figures below are cycles after the request's edge, and a grant "in cycle ``c``" is
made between edges ``c`` and ``c + 1``.

The lookup. The ingress's beat 0 takes the context lookup first, but an egress port that it has
held back goes ahead of it until granted, egress 0 before egress 1. Where both ports and the
ingress ask in cycle 1, the ingress goes first, then egress 0 and then egress 1, in cycle 3. The
first read is therefore sent in cycle 3 at the latest and heads its bank's read queue in cycle 5.
The bound below does not rest on this term, because in its worst case rule B holds the read until
cycle 10. The command unit's reads and writes of the context SRAM never hold a lookup of an egress
port back. They wait for the lookups, and in a command turn (Command response, below) they go ahead
of the ingress alone, in a cycle in which no egress lookup is valid.

Rule B. The ingress holds at most four beats: the port register, the two skid entries, the check
stage and the issue stage. ``ig_ready`` rises only when the skid and the port register leave room
for one more beat, so the port register and a full skid never hold beats together. A beat waits in
the issue stage for a write credit of its bank, and a grant in the bank in cycle ``g`` lets the
ingress send its next write to that bank in cycle ``g + 2``. While a bank queue holds writes it
grants its head at least every third cycle, because an XOR holds the queue for its read stage and
a write or an XOR of another beat waits for its write-back (Write queue, above). So a grant falls
in every five cycles, and of the four beats at most three were accepted 5 or more cycles before
the request and are still there at its edge. Each needs one grant, the first in cycle 0 at the
latest, so the last of them is sent in cycle 8. The ingress counts it at the next edge and the
egress registers the comparison, so the first read is sent in cycle 10 and heads its queue in
cycle 12.

A beat 0 among the old beats can also wait at the source for its lookup, while egress ports that
it held back go first or in a command turn (Command response, below). The ingress asks only in
cycles in which its check stage can take a beat. An egress port goes first only after a lookup of
the ingress in the cycle before, but a turn follows the grant of any lookup, so a beat 0 can meet
one in the first cycle in which it asks. That cycle is the one in which the beat ahead of it moves
to the issue stage, and a refused beat 0 reaches the issue stage one cycle later. This delays a
send only if the beat ahead of it is sent at once, without waiting for a credit. While the old
beats wait for credits, every refusal therefore falls inside a wait, and a delay happens only
while credits are to spare and the beats move one per cycle. Each egress request or command access
costs the ingress one cycle at most, and at most five fall in the window of rule B: this request's
lookup, two requests of the other port and two accesses of one command, with at most three of them
on one beat 0. With the beats moving that still sends the last old beat in cycle 8 at the latest,
so rule B still ends with the read heading its queue in cycle 12. The rule A chain below keeps its
length too, because a bank queue that holds writes grants at its own pace whatever the ingress
does, and one that runs empty starts the chain again with fewer writes ahead of the read.

Rule A. When the read heads its queue, it waits for the writes of its beat stored in the write
queue. The last old beat was sent with at most four writes ahead of it, since the bank has five
credits, and one more write of the beat can be sent a cycle later and stored before the read
arrives, if a plain write's grant one cycle after the last gave its credit. From the grant that
freed the first old beat's credit, the last write of the beat is at most the ninth grant. Of the
eight gaps between them one follows a plain write and is a single cycle, and the others are at
most three, so that write leaves in cycle 0 + 7 x 3 + 1 = 22. The read asks in cycle 23, and the
decoder takes its beat at edge 30.

The other stream. A read of the other stream wins the sub-bank over the write queue and over a
younger read, so each one at the same sub-bank can move a grant, or the first read itself, one
cycle later. The other port sends its reads of one sub-bank at least 16 cycles apart, and the
bank keeps at most five of its reads, so at most two of them can be waiting in the bank at the
request and at most two more arrive in the 30 cycles. That gives 34 cycles, the specification's
figure for the first beat under any traffic.

A request without contention (no ingress beat accepted in the 34 cycles before it, the other port
idle) meets none of this. A write is granted at most 29 cycles after its acceptance: three beats
ahead of it in the ingress and five writes ahead of it in its bank make nine grants, three cycles
apart, with up to two cycles to the first. The other stream's four reads bring it to 33, inside
the 34 cycles that the specification uses for both the contention window and the gap rule.

The stream order model bounds one term of this. Its wait run checks that a read at the head of
its queue waits at most ``3 * DEPTH - 2`` cycles, 13 at the design's depth, which the design
meets where the first marked write can leave at once. If an XOR of another beat of the sub-bank
left the queue in the cycle before the read arrived, the first marked write waits two cycles for
that XOR's write-back and the bank's own bound is ``3 * DEPTH``, 15 cycles, but the chain above
already counts that gap. The model leaves out the lookup, rule B (the wait run has none), the
other stream (one port), the return path and the credit loop at depth 5, so it bounds the bank
wait alone and not the first beat.

Plane complete under a backlog
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write pass completes its plane when beat 143 leaves the check stage, so the rule that a request 5
cycles after beat 143 finds the plane complete would break only if beat 143 waited in the ingress.
It never does. No other beat may come between the beats of a pass, and the pass takes at least 143
cycles from beat 0 to beat 143. Every write accepted before the pass has been granted 33 cycles
after its acceptance at the latest (above), so from then on the banks hold only the pass's plain
writes. The pass sends each bank one write in four cycles at most, and a bank takes a plain write in
the cycle it arrives unless one or two stream reads hold its sub-bank, so no bank has more than two
of the pass's writes outstanding and its five credits never run out. The issue stage therefore never
waits, the check stage advances every cycle, and beat 143 leaves it at the second edge after its
acceptance. The ingress's link reads do not stall it either, since the link for beat 128 is read
when beat 112 leaves the check stage and waits one cycle at most (Link reads of the ports, below).
Beat 143 needs no lookup, and the pass's beat 0 waits for its lookup three cycles at most, so the
skid has emptied long before beat 143 arrives. The xor run's backlog cases request a plane 5 cycles
after beat 143 of a write pass that starts right behind 16 to 40 same-beat XORs, and see the plane
complete every time.

Measured first beats:

============================================================ =========== =================================
Traffic                                                      First beat  Run
============================================================ =========== =================================
idle block                                                   10          ``+test=workload``
300 XORs of beat 0, request inside the burst                 16 and 17   ``+test=xor``, read under burst
XOR passes of beat 0 of two planes in turn, other port       23          ``+test=xor``, first-beat backlog
streaming the second plane
42,179 requests of random one-beat XOR and write passes      29          probe outside the bench,
of beat 0 of three planes, checks within 3 cycles                        ``2275d3e``
the same, checks later than 3 cycles                         31          probe outside the bench,
                                                                         ``2275d3e``
303,818 requests under one-beat passes, runs of beats 0,     28          probe outside the bench,
passes behind beats 0 and XOR backlogs, both ports                       ``40af5d4``
requesting
============================================================ =========== =================================

The first-beat backlog case gave 28 before ``40af5d4``, when the burst's beats 0 also held its
check back. The longest bank wait seen in the first probe, from the read heading its queue to its
grant, was 12 cycles, and the longest time from a write's acceptance to its grant was 29 cycles
(27 in the probe of ``40af5d4``). That probe also found that the check was not bounded. While the
ingress checked a beat 0 in every cycle, egress lookups never won, so one-beat passes at full
rate, or beats of a closed context, delayed the check for as long as they lasted. Since
``40af5d4`` an egress port that the ingress held back goes ahead of it in the next cycle. In the
second probe the check came at most 4 cycles after the request and the first read at most 8,
against the 10 derived above (``runs/first_beat_contention.rst``).

Link reads of the ports
~~~~~~~~~~~~~~~~~~~~~~~

A port follows a plane's chain one slot ahead. An egress stream starts the link read of a slot with
its read of the slot's first beat ``16k`` and needs the link for its read of beat ``16k + 16``. If
the read of beat ``16k`` goes out in cycle ``r`` and the link read waits ``w`` cycles, the request
is registered at edge ``r + 1``, granted in cycle ``r + 1 + w``, and the link is valid from edge
``r + 3 + w``. The stream issues one read per cycle at most, so the read of beat ``16k + 16`` comes
in cycle ``r + 16`` at the earliest, and a wait of up to 13 cycles costs it nothing. The ingress
works the same way. It starts the link read when beat ``16k`` (or a pass's beat 0) leaves the check
stage and needs the link when beat ``16k + 16`` is checked, at least 16 cycles later, so its check
stage never waits for a link and ``ig_ready`` never drops for one. A stream's first read needs no
link, because its head slot comes from the context memory, so the first-beat bounds above do not
depend on link reads at all.

At a register file the ingress goes first, then egress 0, egress 1 and the walk. In a cycle that
follows an ingress link read, the ingress gives way to a waiting egress link read of the same file
(an ingress yield) and, while a read walk runs, to the walk. A cycle in which it gives way grants it
nothing, so in the next one the ingress goes first again. A walk never holds a port's link read
back, and a port starts its link reads at least 16 cycles apart, so egress 1 meets egress 0's read
once at most. That gives these waits:

============ ============ =====================================================
Link read    Longest wait Behind
============ ============ =====================================================
ingress      1 cycle      a walk turn or a waiting egress link read
egress 0     1 cycle      the ingress
egress 1     3 cycles     the ingress, egress 0 and the ingress again
============ ============ =====================================================

A small model of this arbitration, outside the repository, lets the ingress ask for either file or
none in every cycle and each port start a link read whenever its spacing allows, and explores every
reachable state. It gives exactly these waits. Each is far inside the 13 cycles above, so a stream
can still only be held back in its bank, which is the interface's gap rule. The ingress's own wait
of one cycle is what it was with the walk turn alone.

In ``26796b0`` the ingress gave way to the walk alone, and before it to nothing. With no walk
queued, stores of beat 0 in every cycle make the ingress read a link in every cycle, because each
stored beat 0 starts a new chain, and an egress link read of the same file then waited until the
stores stopped. The same model without this yield finds no bound.
``case_egress_gap_behind_beat0_stores`` of the release run streams a plane beside 48 such stores and
showed a 30-cycle gap before beat 32 in 8 of its 14 streams, on ``26796b0`` and on release 1.2's RTL
(``runs/command_backlog.rst``). On ``d2eda30`` the case has no gap (``make bench``, release run:
``0 of 14 streams with a gap``).

A simulation of the top outside the bench, with monitors on the reference unit's link reads and the
ingress's check stage, ran two kinds of traffic on both versions. In the first, stores of beat 0 of
one plane come in every cycle for 600 cycles while both egress ports stream another plane back to
back, with egress 1 starting 0 to 40 cycles after egress 0 and the stored plane's head in either
register file (82 runs, 1,148 requests). The second adds a loop of ``OPEN``, ``EXTEND``, ``SHARE``,
``EXTEND`` and ``RELEASE`` of three planes, with 0 to 6 idle cycles between, which adds allocation,
increment and decrement walks (41 runs, 328 requests):

============================== =========== =========== ============= =============
Figure                         Stores and  Stores and  With commands With commands
                               streams,    streams,    ``26796b0``   ``d2eda30``
                               ``26796b0`` ``d2eda30``
============================== =========== =========== ============= =============
ports with a gap, all runs     21 of 164   0           38 of 82      0
longest gap                    10          0           15            0
longest egress link wait       24, 19      1, 2        29, 29        1, 3
longest ingress link wait      0           1           1             1
check stage waiting for a link 0           0           0             0
longest walk step wait         no walks    no walks    5             5
longest EXTEND, SHARE, RELEASE no commands no commands 31, 31, 47    31, 31, 46
============================== =========== =========== ============= =============

The figures are cycles, and the egress link waits are given for egress 0 and egress 1. The command
times are the longest of each kind and stay inside the interface's column without decrement (39, 70
and 92 for a ``RELEASE`` of three planes). The figures without contention and the 14 cycles of a
deferred release without other walks were the same on both versions.

Command response
~~~~~~~~~~~~~~~~

A command's response time is counted from the edge at which the command is transferred to the
edge after which ``cmd_rsp_valid`` is first high. The command unit moves one state per cycle and
waits for three shared things only: the context SRAM, whose one port it shares with the lookups,
the walk queue and the reference unit's register files. Without contention none of them is busy,
and an ``EXTEND`` runs as follows.

====== ======================================================================
Edge   Step
====== ======================================================================
0      the command register captures the command
1      the context's flags are registered
2      the checks are made. ``NOP``, ``OPEN`` and a refused command raise
       ``cmd_rsp_valid`` here
3      the quota result of the stage is read and the picks start. NO_SLOTS
       raises ``cmd_rsp_valid`` here
4-12   the allocator takes the lowest free slot at each edge and registers
       the end of the picks at 12
13     the command unit sees the picks done
14     the allocation walk enters the walk queue
15     the reference unit takes the walk
16-24  one slot per edge enters the update stage, and its row is written at
       the next edge
25     the end of the walk is registered
26     the command unit sees it and asks for the context SRAM
27     the SRAM reads the context's row
28     the row with the new head slot is registered
29     the SRAM writes the row, the plane's allocated bit is set and
       ``cmd_rsp_valid`` rises
====== ======================================================================

A ``SHARE`` reads the source context's row at edge 3 and registers its head at 4. Its count walk
enters the queue at 5, reads the head slot's row at 7 and ends at 8, so COUNT_LIMIT answers at 9.
Otherwise the increment walk enters the queue at 10, reads its nine slots at edges 12 to 20 and
ends at 21, and the target row is read at 23 and written at 25. A ``RELEASE`` closes the context
at edge 2, reads its row at 3 and registers it at 4. It answers at 5 when no plane is to be
returned at once. Otherwise its ``n`` decrement walks enter the queue from edge 5, one per edge,
and run back to back, nine edges each. The last ends at ``9n + 7``, the command unit sees no walk
outstanding at ``9n + 8`` and answers at ``9n + 9``, 45 cycles for four planes. An allocation walk
is never held back, because it writes only. A count, increment or decrement walk reads a slot's
row at every step.

The context SRAM. The lookups take the port first, as in First beat under contention above. The
command unit gets it in a cycle without lookups, and in a command turn: a cycle that follows the
grant of any lookup and in which no egress lookup is valid. In a turn the ingress's beat 0 waits
at its source for one cycle. An access takes one turn at most, so it costs the ingress one cycle
at most. Because a turn can follow an egress grant, the ingress can be refused three cycles in a
row, by both egress ports and then a turn, and its lookup assertion allows three.

A waiting access is refused in a cycle only if an egress lookup is valid, or if the ingress asks and
nothing was granted in the cycle before. Every cycle with a lookup grants a lookup or the access, so
the second case can only be the access's first cycle, and the cycle after the last of a run of
egress lookups is a turn. An access therefore waits at most one cycle more than the longest run of
cycles in which some egress lookup is valid. A lookup is valid for three cycles at most. An egress
port whose error answer is checked in cycle ``g`` shows its error beat from edge ``g + 2``, and with
the decoder ready it takes its next request at edge ``g + 5``, so the port has no lookup for at
least four cycles after each. With both ports a run lasts four cycles at most, and an access waits 5
cycles at most:

====== ====================================================================
Cycle  Context SRAM port
====== ====================================================================
t      the access and the ingress ask. Nothing was granted in ``t - 1``,
       so this is no turn and the ingress is granted
t + 1  egress 1's new lookup is valid. The ingress is granted and egress 1
       is held back
t + 2  egress 1 goes first
t + 3  egress 0's new lookup, as in ``t + 1``
t + 4  egress 0 goes first
t + 5  no egress lookup is valid, and the access takes the turn
====== ====================================================================

A model of the arbitration outside the repository tries every pattern of ingress lookups and
every timing of egress requests that the ports allow, from every reachable state. It finds four
cycles as the longest egress run and 5 cycles as the exact worst wait, 10 for an ``EXTEND``'s read
and write and 15 for the three accesses of a ``SHARE``.

The register files. A walk step reads the file of its slot's parity, and a stream link read of that
file in the same cycle goes first, except in a walk turn. In the cycle after an ingress link read a
waiting walk goes ahead of the ingress, so the ingress holds each walk step back one cycle at most,
and its own read waits one cycle at most. The egress link reads keep their place. Each one costs a
walk two cycles at most, the turn that it takes and the next cycle, which goes to the ingress again.
A stream reads a link with the first read of each slot but the last and issues one read per cycle at
most, so a port's link reads start at least 16 cycles apart. Outside walks the ingress holds one
back for a cycle at most, but a read can also start just as a walk does, so each port can have a
read waiting when a walk starts. A second model tries every pattern of ingress link reads, the
egress link reads as above and every file for every step. It gives the longest time ``W(S)`` that
walks with ``S`` read steps in all take back to back:

=========== === === === === === === === === === === ===
``S``       1   9   10  18  19  27  36  37  45  54  72
``W(S)``    10  30  32  54  58  78  102 106 126 150 198
=========== === === === === === === === === === === ===

For ``S = 9k`` this is ``24k + 6``, which is about two cycles per step, two more for each egress
link read at one per port in 16 cycles, and the two reads that can wait at the start.

The ingress yield (Link reads of the ports, above) leaves this derivation as it is. While a read
walk runs, every cycle that follows an ingress link read is a walk turn, in which the ingress reads
no file at all, so the yield changes nothing there. Outside walks it only moves the ports' link
reads, and the model already starts from every state that they can leave. With the yield added the
model gives the same ``W(S)`` for every ``S`` in the table, so the command bounds below and the
deferred release's 154 cycles stand.

Deferred decrements. An egress port ends a hold at most once in 155 cycles, the 144 beats of a
stream plus the request, its lookup and the read path (155 in a simulation of back-to-back
streams). When the last holder of a released plane ends, its decrement walk is in the queue two
edges later. Ahead of it are at most the walks of the command in progress, four for a
``RELEASE``, and one decrement of the other port. With its own nine steps that is 54 steps, issued
within ``W(54) = 150`` cycles, so the walk is done at most 151 cycles after the hold ended. That is
sooner than its port can end the next hold, which keeps each port to one decrement in the queue.
A decrement delays a command only if its hold ended less than 151 cycles before the command's
transfer, or later but before the command's last walk entered the queue. Every command queues its
last walk within 155 cycles of its transfer, so the window is shorter than two of a port's hold
intervals. Each port therefore adds at most two decrements to one command, and ``D``, the number
that run ahead of a command's walks, is at most four.

The bounds. The sequences above give each command's time from its accesses and walks, with an
access waiting ``m`` cycles (at most 5) and the walks taking ``W`` in place of their steps:

================================ ===================================================
Command                          Response time
================================ ===================================================
``EXTEND`` OK                    29 + m + m + W(9D)
``SHARE`` COUNT_LIMIT            8 + m + W(1 + 9D)
``SHARE`` OK                     15 + m + m + m + W(1 + 9D1) + W(9 + 9D2)
``RELEASE``, no plane returned   5 + m
``RELEASE``, ``n`` planes        9 + m + W(9(n + D))
================================ ===================================================

An allocation walk starts at edge 15 or when the decrements ahead of it are done. A ``SHARE``'s
decrements fall before its count walk (``D1``) or its increment walk (``D2``), and every split of
four gives 166 or less. With ``D = 0`` and ``D = 4`` these give the interface's columns without
decrement and for any traffic. The same count bounds a deferred release. The last holder's last beat
is transferred at edge ``d``, the walk is in the queue in cycle ``d + 2``, its 54 steps are issued
by cycle ``d + 151``, and the free count includes the slots after edge ``d + 154``, the interface's
154 cycles. Without other walks it takes 14 cycles.

The turns lengthen a pass by up to four cycles. Beat 0 ``Z`` of a dropped pass, the next beat 0
``Z'`` and the pass's own beat 0 ``P`` come one cycle apart, while both egress ports request and
the target row read and write of a ``SHARE`` wait:

====== ====================================================================
Cycle  Ingress and context SRAM port
====== ====================================================================
t      ``Z`` asks with egress 1's new lookup and is granted
t + 1  ``Z'`` asks with egress 0's new lookup, egress 1 goes first. ``P``
       is accepted
t + 2  egress 0 goes first and ``Z'`` waits again, ``ig_ready`` is low
t + 3  the row read takes the turn and ``Z'`` waits a third time,
       ``ig_ready`` is low
t + 4  ``Z'`` is granted, ``ig_ready`` is low
t + 5  ``P`` asks in a turn and waits, the row write is granted. Beat 1 is
       accepted
t + 6  ``P`` is granted, ``ig_ready`` is low
t + 7  beat 2 is accepted, and the pass goes on at one beat per cycle
====== ====================================================================

``ig_ready`` is low for three cycles, high for one and low for one more, and the pass takes 148
cycles. A model of the skid and the arbitration gives four lost cycles and three in a row as the
worst cases. A simulation of the top outside the bench, on the RTL of ``c6b89b6`` with the command
turn and the walk turn, reproduced this pass, which takes 147 cycles with the first version of the
command turn and 146 without it. A turn never refuses an egress lookup, so a request is still
checked within 3 cycles and the first-beat bound keeps its derivation (Rule B, above). The twelve
bench runs pass on this RTL.

The same simulation gave the following response times. Where the table names stored beats 0, the
ingress offered beat 0 of one allocated plane in every cycle, and the egress ports requested as soon
as they were ready, either a closed context (error beats) or a complete plane (streams). Its
commands ran in a loop of ``EXTEND``, ``SHARE``, ``EXTEND`` and ``RELEASE`` with gaps of 0 to 6
cycles, and it swept one access against beats 0 and both egress requests at every offset up to 6
cycles (1,372 trials).

============================================ ========= ============== ===================
Traffic                                      Command   Cycles         ``ig_ready`` low
============================================ ========= ============== ===================
none                                         each      as in the      0
                                                       interface
beats 0 of a closed context in every cycle   EXTEND    29             2
                                             SHARE     25             3
                                             RELEASE   27 (2 planes)  1
one access, offsets swept                    RELEASE   wait of 5      not measured
400 cycles of stored beats 0                 SHARE     26             3
                                             RELEASE   29 (2 planes)  1
400 cycles of stored beats 0, error beats    EXTEND    32             up to 3 in a row
on both ports                                SHARE     32
                                             RELEASE   39 (3 planes)
400 cycles of stored beats 0, both ports     EXTEND    29             up to 2 in a row
streaming                                    SHARE     30
                                             RELEASE   42 (3 planes)
============================================ ========= ============== ===================

Before the walk turn and with the first version of the command turn, the same traffic held a
``RELEASE`` for 292 cycles at its row read and a ``SHARE`` for 415 cycles behind stored beats 0.

Floorplan
---------

Bank partition
~~~~~~~~~~~~~~

The eight macros (16.72 x 84 um each, 11,236 um2 together) stand in one row along the bank's
north edge. Their pins are all on the macro's left edge, on M4, so they stand in four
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
direction only. Each applies to the return direction too, because the far side of every
handshake is registered. Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF. The budgets count from the mean clock arrival at the port registers.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every signal that crosses a bank's edge runs from a register on one side to a register on the
other. The bank captures each input in a register at its port and drives each output from a
register. The top side of each path was planned as a spine register placed next to the bank, so
that a budget is one register and a short wire. Like the top's budgets, a bank budget counts from
the mean clock arrival at the bank's own registers, as sign-off counts it. It therefore holds
three things on the top's side: the difference between the clock arrival at the top's register
and that mean, the register's clock to output (or its setup time), and the wire between them.

The figures are at the slow corner with the 5% derate, from the kit's Liberty (an LVT SDFHx1
driving 8 fF, one BUFx4 and 40 um of wire). The top's tree drives each bank's clock pin early by
the bank's own insertion delay, and the plan allows 30 ps between a spine register and the mean of the
bank's registers.

========================================== ========= =========
Top side                                   Input     Output
========================================== ========= =========
clock offset of the spine register         30 ps     30 ps
clock to output of the spine register      103 ps
wire and one buffer, up to 40 um           50 ps     50 ps
setup of the spine register                          29 ps
total                                      183 ps    109 ps
first budget (``-max``)                    200 ps    200 ps
========================================== ========= =========

With these first budgets the bank had 943 - 28 - 200 = 715 ps from an input pin to its register,
setup included, and from its clock to an output pin. For hold, the earliest change of the top's data is 45 ps
after its clock (fast corner, early derate), less the 30 ps offset, so the inputs take
``-min 0``. A spine register clocked 30 ps late needs the bank's output held for about 32 ps
after the mean, so the outputs take ``-min -30``, which with the 8 ps hold uncertainty asks for
38 ps. The ring ports take the same figures at 4 ns. The scan ports are wired straight to the
top's scan ports, so they take the top's 2 ns scan budget plus up to 1 ns for the top's wiring,
3 ns each way, which leaves the bank about 7 ns of the 10 ns shift period. Banks 2 and 3 are
banks 0 and 1 mirrored about the x-axis, which moves no pin along the pin edge, so one set of
budgets serves all four placements.

The routed top does not keep to the setup half of this plan. Flat timing measures the top's side
at every bank pin in all four placements (``make flat-budgets``, ``doc/flat_timing.rst``). On the
layouts of commit ``85b701f`` it needed up to 557 ps on a core input and 530 ps on a core output,
against 200. There are three causes:

* One spine register feeds the same bit of both banks of a pair, north and south of the spine,
  so it can't stand next to either bank. ``u_spine.pair_wr_data[277]`` reaches
  ``u_bank3/wr_data[21]`` through an inverter and six buffers, 426 ps after its output.
* ``wr_credit`` and ``retN_valid`` are not captured next to the bank. They run into the ingress
  credit counters and the egress pop logic, where an adder or the pop decision follows before the
  register (``u_bank1/wr_credit`` to ``u_ingress.credit[5]`` takes 472 ps after the bank's output
  buffer).
* The ring runs from bank to bank, so the far side of a bank's ring port is the next bank, not a
  register of the top.

The setup budgets were therefore derived again, by pin group, from what each side uses. The bank
used far less than its 715 ps (its own timing with the 200 ps budgets left 365 to 445 ps of slack
on the core ports), so each group's spare time was split between the two sides. A first split
(600, 570, 580 and 470 ps on the core groups, 650 ps on ``ring_rst_n``) was built through both
levels, and the top's side then grew by up to 73 ps on some groups, so the budgets were raised
once more where the bank still had room:

================================= ============== ============== ========= =========
Pin group                         Top side,      Top side,      Bank side Budget
                                  ``85b701f``    first split    at 200 ps (``-max``)
================================= ============== ============== ========= =========
``wr_data`` inputs                556.7 ps       569.7 ps       270 ps    620 ps
other core inputs                 510.9 ps       545.4 ps       283 ps    600 ps
``wr_credit``, ``retN_valid``     529.8 ps       591.2 ps       288 ps    650 ps
``retN_data``                     370.8 ps       388.4 ps       350 ps    470 ps
``ring_rst_n`` (to the core)      568.7 ps       641.7 ps       192 ps    700 ps
ring data in                      829.4 ps       773.2 ps       475 ps    1,500 ps
ring data out                     992.1 ps       1,071.4 ps     189 ps    1,500 ps
================================= ============== ============== ========= =========

The bank side is what the bank's own timing used with the first budgets: the 915 ps left after
the setup uncertainty, less 200 ps, less its slack. The ring data budgets are set against the
4 ns ring period. The hold budgets and the scan budgets hold with margin in every placement and
are unchanged.

These budgets are met by the bank. The top, though, is timed against the banks' own views, so
its repair would stop once a boundary path closes and spend whatever the bank leaves over. In the
clean pass of commit ``09382e7`` it used 657.9 ps on ``u_bank1/wr_data[223]``, over its 620 ps,
while every boundary path still closed flat (``runs/closure_pass.rst``).

The top's flow therefore holds its side to the setup budgets itself (``flow/budgets.tcl``, in the
repair after the tree and at global route). Each core pin of each bank gets a max delay that moves
the pin's required time to where the budget puts it: for an input, the bank's mean register clock
arrival plus the budget, less a 10 ps margin; for an output, a required time that still takes data
which the bank gives as late as the period after that mean, less the budget and the setup
uncertainty, plus the margin. The mean comes from the bank's own views, where the bank's
build writes its mean register clock arrival after the clock pin (255 ps at SS). A max delay in
place of the period moves the required time by the difference, so one figure a pin does it, and
the larger of the rise and fall figures is taken. The exceptions only tighten, and they are taken
off again before the stage reports, so sign-off and the stage reports time the top without them.
The ring and scan pins keep hundreds of ps against their budgets in every placement and are left
out. ``make flat-budgets`` still measures every budget on the final layouts.

Clocks
------

========== ================= ==================================== ================================
Clock      Source            Period                               Reaches
========== ================= ==================================== ================================
clk        port ``clk``      943 ps (``func``), 10 ns (``shift``) core logic and every SRAM
ring_clk   port ``ring_clk`` 4 ns (``func``), 10 ns (``shift``)   ring nodes in the top and banks
========== ================= ==================================== ================================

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

Measured insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables come from ``make clock-table-top`` on release 1.3's layouts, rebuilt from ``89f8494`` in
a clean clone. Arrivals are the late ones with the 5% OCV derate, from the clock
port to each sink. A bank instance's rows add the bank's own arrivals, timed on the bank alone, to
the arrival at the instance's clock pin. The SRAMs have typical-only timing views, which are read
at SS and FF, so every figure here is an estimate.

.. table:: Clock insertion delay and skew of sbm_bank in ps, from the clock port to each sink,
   late arrivals with the OCV derate

   ================================  =====  =============  ========  =============  ========  ============  ======
   Group                             Sinks  Insertion, SS  Skew, SS  Insertion, FF  Skew, FF  Limits        Result
   ================================  =====  =============  ========  =============  ========  ============  ======
   sbm_bank clk registers            5042   273 to 295     22        162 to 172     10        600, skew 80  PASS
   sbm_bank clk registers and SRAMs  5050   225 to 295     70        137 to 172     35        600, skew 80  PASS
   sub-bank 0 SRAMs                  2      225 to 225     1         137 to 138     0         600, skew 80  PASS
   sub-bank 1 SRAMs                  2      231 to 232     1         140 to 141     0         600, skew 80  PASS
   sub-bank 2 SRAMs                  2      230 to 231     1         139 to 140     1         600, skew 80  PASS
   sub-bank 3 SRAMs                  2      227 to 227     1         139 to 139     0         600, skew 80  PASS
   sbm_bank ring_clk registers       80     68 to 69       1         38 to 40       2         600, skew 80  PASS
   ================================  =====  =============  ========  =============  ========  ============  ======

.. table:: Clock insertion delay and skew of sbm_top in ps, from the clock port to each sink,
   late arrivals with the OCV derate

   ===============================  =====  =============  ========  =============  ========  =============  ======
   Group                            Sinks  Insertion, SS  Skew, SS  Insertion, FF  Skew, FF  Limits         Result
   ===============================  =====  =============  ========  =============  ========  =============  ======
   sbm_top clk registers            6225   451 to 485     33        270 to 300     29        600, skew 80   PASS
   sbm_top clk registers and SRAMs  6230   428 to 485     56        253 to 300     47        600, skew 80   PASS
   fakeram_32x46 SRAMs              1      443 to 443     0         268 to 268     0         600, skew 80   PASS
   fakeregfile_128x64 SRAMs         4      428 to 429     0         253 to 253     0         600, skew 80   PASS
   u_bank0 clk                      5050   446 to 516     70        277 to 311     35        600, skew 80   PASS
   u_bank1 clk                      5050   443 to 513     70        277 to 311     35        600, skew 80   PASS
   u_bank2 clk                      5050   446 to 516     70        277 to 311     35        600, skew 80   PASS
   u_bank3 clk                      5050   443 to 513     70        277 to 311     35        600, skew 80   PASS
   hierarchy clk, every sink        26430  428 to 516     88        253 to 311     59        600, skew 100  PASS
   sbm_top ring_clk registers       159    313 to 318     5         195 to 198     3         600, skew 80   PASS
   u_bank0 ring_clk                 80     320 to 322     1         197 to 199     2         600, skew 80   PASS
   u_bank1 ring_clk                 80     324 to 325     1         197 to 199     2         600, skew 80   PASS
   u_bank2 ring_clk                 80     321 to 322     1         198 to 199     2         600, skew 80   PASS
   u_bank3 ring_clk                 80     324 to 325     1         197 to 199     2         600, skew 80   PASS
   hierarchy ring_clk, every sink   479    313 to 325     12        195 to 199     5         600, skew 100  PASS
   ===============================  =====  =============  ========  =============  ========  =============  ======

The largest insertion delay is 516 ps (the registers of ``u_bank0`` and ``u_bank2`` at SS), 84 ps
inside the limit. The widest skew in a partition is the bank's 70 ps, where the SRAM groups lead
the registers by design, and the whole hierarchy spans 88 ps at SS. The four bank instances agree
within 3 ps, mirrored or not.

Hold
----

The fakeram inputs need 50 ps of hold at every corner. Fixing that with buffers alone would take
about five buffers for each of a bank's 1,104 SRAM inputs, more than the 10% of cell area that
hold buffers may take. Each SRAM group is therefore clocked about 40 ps ahead of the registers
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

Five stored reads in a bank read queue
======================================

The top's mutant 4 (bank 1's read queue of egress 1 keeps its last entry valid on a pop) survived
every bench run, because no run stored more than three reads in any read queue. The occupancy
probe (``make bench-occupancy``) was added to measure this. On ``456a654`` it gave a deepest read
queue of 3 (bank 0, egress 0, in the xor run) and 1 for every read queue of egress 1.

Cause
-----

A read that heads its queue waits only for the writes of its beat stored at that moment, at most
five, and XORs of two beats of one sub-bank in turn hold the write queue three cycles each. Under
such a burst alone the write queue holds four entries, so one wait ends well before the 17 cycles
that five stored reads need. Scratch copies of the bench of ``73a9c52`` with search runs and a
probe of the queues (not committed) confirmed it. About 15,800 trials of 20 XOR passes of beats
0 to 1 in turn, with egress 1 requesting 0 to 60 cycles into the burst and egress 0 idle or
streaming from up to 30 cycles earlier, stored at most three reads, and where it was measured the
head read waited at most 11 cycles. Random pass sequences that also cover beats 0 to 5 or 0
to 9 reached five, because the next read of the stream then waits behind a write of its own beat,
and the other stream's reads of sub-bank 0 hold a write-back back every 16 cycles.

Fix
---

``case_read_queue_full`` ends the xor run's backlog cases. Forty XOR passes of beats 0 to 1 go to
planes 0 and 1 in turn, with pass 20 over beats 0 to 5 of plane 0. Egress 0 streams plane 2 from
16 cycles before egress 1 requests plane 0, at 45, 46 and 47 cycles into the burst. At all three
offsets bank 1's read queue of egress 1 stores five reads, 25 to 26 cycles after the request (a
scratch probe of the stored entries on ``3e94ec1``). The case checks the older stream exactly,
beats 6 to 143 of the younger one exactly and beats 0 to 5 against the model, then both planes
after the burst and the bank counters (XORS, READS). Egress 1 shows a gap of a few cycles before
beat 4 in each trial, which the interface allows because the reads wait behind queued writes of
their beats. The case first came with its own allowance for these gaps. The bench's general gap
rule (``runs/first_beat_contention.rst``) replaced it when both were merged (``320f4a5``), and
accepts each of the three gaps (5 cycles before beat 4 on egress 1) behind an XOR of the beat.

============================================ ====================== ======================
Figure                                       Before (``73a9c52``)   After (``3e94ec1``)
============================================ ====================== ======================
deepest read queue, ``make bench-occupancy`` 3 (bank 0, egress 0)   5 (banks 0 and 1,
                                                                    egress 1)
mutant 4, xor run                            passes                 caught
xor run, simulated time                      39 us                  43 us
all twelve runs, ``make bench``              3.6 s                  3.6 to 3.8 s
============================================ ====================== ======================

Mutant 4 was run in a build of each commit's bench with sign-off's mutants switched in. The first
failing line after the fix::

    ERROR at 28393.258 ns: egress 1: ctx 17 plane 0 beat 25 returned 0xfeb109e6..., expected 0x9d0c18...

Checks of the checks
--------------------

The probe failed on each bad input. A wrong hierarchical path (``u_read_queue1``) stops the build.
A log with a table row cut, a row holding ``x`` and a missing log each fail the table script. A
run that ends in BENCH FAIL (a run without plusargs) passed at first, because the negated verdict
covered only its first test, and it fails since ``73a9c52``. The case failed on a scratch bench
with a wrong expected bank 1 XOR count and a wrong expected beat 77, and with its gap allowance
removed and the younger stream's slip turned off it failed on each trial with "gap before beat 4".

Left unchecked
--------------

The bench sees the case through the ports only, so it can't tell whether the queue still fills.
A change that moves the bank's timing by a cycle can leave the case passing at a shallower
depth. ``make bench-occupancy`` must show 5 for bank 1's ``read1`` after such a change. The
case was not run on a netlist or in the four-state simulator, and sign-off was not run, so the
pending list still named mutant 4 at that point. The bench then also accepted one gap of any
length in a younger stream as its slip. That allowance is gone since ``7d88fc0``, because the
specification says the slip is absorbed, and every run passes without it.

Faults found by the backlog run
===============================

The top bench's xor run was extended so that bank 0's write queue fills to its five entries
beside two streams that meet on one sub-bank. A further run, ``+test=backlog`` (``make
bench-backlog``), pushes the ingress into a long write backlog on purpose. It stood outside
sign-off's twelve runs while it failed, and its cases now end the xor run. On the RTL of
``54b5fd0`` it failed three ways.

============================================== ============================== =====================
Case                                           Cause                          State
============================================== ============================== =====================
40 XORs of beat 0 back to back, nothing        the ingress issue stage was    fixed in
behind them: the last beat never reached the   cleared whenever the empty     ``rtl/sbm_ingress.sv``
bank                                           check stage advanced, so a
                                               beat that waited alone for a
                                               write credit was dropped
24 queued XORs of beat 0, then a stream        a bank read does not wait for  fixed in the bank and
requested exactly 5 cycles after the last      older writes of its slot that  the egress (below)
one: beat 0 lacks the queued XORs              still sit in the write queue
a core reset pulse of 0.2 ns, between two      a pulse that no clock edge     specified: each reset
edges: a write credit from before the reset    sees leaves the ingress and    now stays asserted for
reaches the ingress after it, which then       the bank out of step, and the  at least four cycles of
holds six credits and overflows bank 0's       ingress counts one credit too  its clock
write queue                                    many
============================================== ============================== =====================

The first fault loses data whenever a lone beat waits for a write credit, which any burst into
one bank can cause, so the RTL was changed. The issue stage now loads only when a beat leaves the
check stage and is cleared only when it issues. The twelve bench runs pass with the change, and
the backlog run's first case passes.

The second fault breaks the interface's rule that every beat of a stream reflects each write and
XOR of that beat accepted 5 or more cycles before the request. It shows only while a bank's write
queue holds writes to the slot that a stream reads, which needs a write backlog on that bank. It
was first left open as a pending item, and is fixed as the next section describes.

The third case put the reset low for 0.2 ns without a clock edge. The interface now requires each
reset to stay asserted for at least four cycles of its clock, and the case holds it for four
cycles and passes. A shorter pulse is outside the specification and was not tested further.

The runs were made with the bench at ``cd99c37`` and the RTL fix and reset width at the commit
that brought this record.

Stream order under a backlog
----------------------------

The second fault was fixed in two parts. A bank read now waits while the bank's write queue holds
a write of its beat (part A, ``e2f8320``), and the egress waits until the ingress has written or
dropped every beat accepted 5 or more cycles before the request (part B). In ``e2f8320`` part B
delayed the request's lookup. That could put the lookup after a RELEASE accepted 4 or more cycles
after the request and answer an error beat, against the order that the interface gives requests
and RELEASE, so ``66309d1`` keeps the lookup at its time and delays only beat 0's read. The backlog
cases had needed only part A, so a case was added that needs both. Beat 0 of a plane is written or
XORed once among 16 to 28 same-beat XORs of another plane, which bank 0 takes at most every other
cycle, and the plane is requested exactly 5 cycles after that beat. Bank 0's write queue then holds
only the other plane's XORs while the beat still waits in the ingress. The backlog cases now end
the xor run, so the sign-off runs cover them, and ``make bench-backlog`` runs them alone.

Each part was removed in a scratch copy of the RTL of ``e2f8320`` (the lookup without its ingress
wait, or ``read0_behind`` and ``read1_behind`` tied to 0), and the xor run was repeated on each
copy. On ``66309d1`` part B was removed again (beat 0's read without its wait), and the xor run
failed the same 8 trials with the same first lines:

========================== ============= ===============================================
RTL                        xor run       Failing cases
========================== ============= ===============================================
``e2f8320``                BENCH PASS    none
without part B             16 errors     all 8 trials of ``case_ingress_held_beat``
without part A             24 errors     those 8 trials, ``case_backlog_visibility`` and
                                         ``case_own_beat_backlog``
========================== ============= ===============================================

Every failure is beat 0 of the requested plane returned without the last write or XOR::

    ERROR at 17949.533 ns: egress 0: ctx 13 plane 0 beat 0 returned 0xba2560c1..., expected 0x0a167156...
    ERROR at 18090.040 ns: stream requested 5 cycles after a XOR of its beat 0 held in the ingress
    behind 16 XORs (trial 0): 1 beats on eg0 differ from the expected data

A second case requests a plane 5 cycles after beat 143 of a write pass that starts directly behind
same-beat XORs, and must stream the pass. It passes on all three versions of the RTL. A write pass
gives each bank a beat only every fourth cycle, so the backlog has drained long before beat 143,
and beat 143 left the check stage two cycles after its acceptance in every trial. The rule that a
request 5 cycles after beat 143 finds the plane complete is therefore checked only at its bound
without a backlog, and no top-level input was found that holds beat 143 in the ingress longer.

A third case XORs beat 0 of a plane 40 times back to back and requests the same plane 6 to 24
cycles after the last XOR. Its read of beat 0 then waits behind the queued XORs, and in its first
trial runs the first beat came 14 and 12 cycles after requests at 8 and 10 cycles. The bench had
counted those streams as uncontended, since no beat was accepted in the 8 cycles before them, and
failed them against the first-beat bound. A request within 24 cycles of the ingress holding a beat
back now counts as contended, which exempts 8 streams of the xor run and none of the other runs.
Without part A this case fails at 6, 8 and 10 cycles.

First read under a continuing burst
-----------------------------------

With part A as ``66309d1`` left it, a bank read waited for every write of its beat in the write
queue, including writes that arrived after the read. A fabric that keeps sending one-beat XOR
passes of beat 0 keeps bank 0's queue busy with that beat, so a stream of the same plane got its
first beat only when the burst ended. ``38c45fe`` marks the queued writes of the beat when the read
heads its read queue and waits for those alone.

The backlog cases now end with a case for this. Egress 0 requests a plane during 300 back-to-back
XORs of its beat 0, after 61, 108, 156 and 203 of them in four trials. The bench bounds the first beat at
30 cycles after the request. Without contention it is seen within 10. The first read then waits
until the ingress has written the beats it still holds (at most 5) and behind at most the 5 writes
of the beat queued in bank 0 when it heads its queue. Bank 0 takes same-beat XORs every other
cycle, which adds at most 2 x 10 cycles. Beat 0 must hold every XOR accepted 5 or more cycles
before the request and may hold any later one up to the first beat, beats 1 to 143 must be exact,
and a stream after the burst must hold all 300 XORs.

The case was run with ``make bench-backlog`` and ``make bench-xor`` on a scratch copy of the
repository with ``rtl/sbm_bank.sv`` and ``rtl/sbm_bank_write_queue.sv`` from ``66309d1``, and on
the RTL of ``38c45fe``:

============================= =================== ======================== =====================
RTL                           first beat (cycles) XORs held by beat 0      xor run
============================= =================== ======================== =====================
bank of ``66309d1``           500, 405, 310, 215  all 300                  4 errors
bank of ``38c45fe``           16, 17, 16, 17      58, 106, 153, 201,       BENCH PASS
                                                  the fewest allowed
============================= =================== ======================== =====================

The first lines of the failing run::

    ERROR at 25425.637 ns: stream requested after 61 of 300 XORs of its beat 0: first beat 500
    cycles after the request, the bound is 30
    ERROR at 26289.425 ns: stream requested after 108 of 300 XORs of its beat 0: first beat 405
    cycles after the request, the bound is 30

A second scratch copy of ``38c45fe`` with ``read0_behind`` and ``read1_behind`` tied to 0 fails the
data check of every trial ("beat 0 holds none of the values with 58 to 66 XORs"), and a wrong
expected beat 7 put into the bench fails the check of beats 1 to 143. The xor run grows from 36 to
39 us of simulated time and from 0.52 to 0.56 s in Verilator, against its limit of 20 s. It was
not run on a netlist or in the four-state simulator.

The bound rests on the ingress holding at most 5 beats, which the egress design assumes but the
interface does not state. The bank's own testbench still models the previous read order, and
``make bench-bank`` on ``38c45fe`` fails 5 of its 11 runs (queues, xor, ring, random with seeds 1
and 4), each on a read served late, for example::

    ERROR at 4097.335 ns, cycle 4345: ret0: read of slot 10 sub-bank 1 served late gave
    b32a566f10dd78e0..., expected 6a041a4bc1b0920d... (1 value allowed)

The bank's testbench was then brought to the new read order (``23fe9ba``), and all eleven of its
runs pass on the release commit ``85b1030``, where sign-off's bench, gate-level, coverage and
mutant checks ran it too (``runs/closure_pass.rst``).

Weaknesses left
---------------

These were found while the fix was written, reviewed and tested, and stand unmended:

* No specification figure bounds the first beat under a write backlog. The design bounds it, and
  the top bench holds its burst case to 30 cycles, but a decoder can't rely on a number.
* The rule that a request 5 or more cycles after beat 143 of a write pass finds the plane complete
  is checked only without a backlog. No top-level input was found that holds beat 143 in the
  ingress for 5 cycles, which is argued, not proved.
* The top bench fails any gap in a stream but the younger stream's single slip, which is stricter
  than the interface where a read waits behind queued writes of its beat. No run produced such a
  gap.
* The bank bench allows more than one value for a read whose head cycle a full return FIFO hides:
  177 of 1,250 checks in the random run of seed 1. Its directed checks pin the order exactly.
* The stream-order model covers one bank at small depths; its limits are listed in
  ``model/README.rst``. Its wait run passes on the earlier read order at its depth of 2.
* The top's mutant 4 needs five stored reads in bank 1's read queue of egress 1. Alternate XORs of
  two beats of one sub-bank, which hold the bank's write queue three cycles each, might hold a
  read long enough; no run tries it, and the survivor stays in the pending list.

Faults found by the backlog run
===============================

The top bench's xor run was extended so that bank 0's write queue fills to its five entries
beside two streams that meet on one sub-bank. A further run, ``+test=backlog`` (``make
bench-backlog``, outside sign-off's twelve runs), pushes the ingress into a long write backlog
on purpose. On the RTL of ``54b5fd0`` it failed three ways.

============================================== ============================== =====================
Case                                           Cause                          State
============================================== ============================== =====================
40 XORs of beat 0 back to back, nothing        the ingress issue stage was    fixed in
behind them: the last beat never reached the   cleared whenever the empty     ``rtl/sbm_ingress.sv``
bank                                           check stage advanced, so a
                                               beat that waited alone for a
                                               write credit was dropped
24 queued XORs of beat 0, then a stream        a bank read does not wait for  open, pending row
requested exactly 5 cycles after the last      older writes of its slot that  ``backlog_visibility``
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
queue holds writes to the slot that a stream reads, which needs a write backlog on that bank. The
fix is a check in the bank's arbiter that holds a read behind older writes of the same slot and
sub-bank, an RTL change in the hardened bank that was not made here. The case stays in the backlog
run and fails.

The third case put the reset low for 0.2 ns without a clock edge. The interface now requires each
reset to stay asserted for at least four cycles of its clock, and the case holds it for four
cycles and passes. A shorter pulse is outside the specification and was not tested further.

The runs were made with the bench at ``cd99c37`` and the RTL fix and reset width at the commit
that brought this record.

Stream order under a backlog
----------------------------

The second fault was fixed in ``e2f8320`` in two parts. A bank read now waits while the bank's
write queue holds a write of its beat (part A), and the egress lookup waits until the ingress has
written or dropped every beat accepted 5 or more cycles before the request (part B). The backlog
cases had needed only part A, so a case was added that needs both. Beat 0 of a plane is written or
XORed once among 16 to 28 same-beat XORs of another plane, which bank 0 takes at most every other
cycle, and the plane is requested exactly 5 cycles after that beat. Bank 0's write queue then holds
only the other plane's XORs while the beat still waits in the ingress. The backlog cases now end
the xor run, so the sign-off runs cover them, and ``make bench-backlog`` runs them alone.

Each part was removed in a scratch copy of the RTL (the lookup without its ingress wait, or
``read0_behind`` and ``read1_behind`` tied to 0), and the xor run was repeated on each copy:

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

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

Root clock gate proofs
======================

The idle-power target rests on the root clock gates, and three surviving mutants of the top (9,
25 and 27) only hold a root gate open, which sign-off's equivalence analysis could not settle on
this design size. ``make root-gate-proofs`` now proves, for every root gate, that its unit with
the gate as designed gives the same outputs in every cycle from reset as the same unit with the
gate held open. The method is in ``doc/own_checks.rst`` (Root clock gates). The proofs were
written and first run on the RTL of ``c6b89b6`` (release 1.2) with the scripts of ``5b01e91``, on
Yosys 0.69 and its yosys-abc. They were run again, unchanged, on release 1.3's RTL (``7851f84``,
with the command turn, the walk turn and the ingress's yield to egress link reads), where all 18
proved and every planted gate failed again (last two sections).

First pass
----------

A first version compared every output in every cycle and left all of a unit's inputs free. The
reference unit proved in about 5 s, and a gate whose enable came a cycle late, and a gate held
shut, failed on it as they should. The spine, the ingress, the egress ports and the bank failed,
but only on inputs that their neighbours never send, or by comparing data whose valid was low.
The spine's return pair registers, for example, load every cycle by design, and the egress port
uses them only in the cycle after its own pop. A miter of the whole top was undecided after
300 s.

What changed
------------

Each data output is now compared only while its qualifier is high, and each unit's inputs are
held to rules that the neighbours keep, each of which is proved on the neighbours. The
counterexamples on the way named the rules one by one:

=============== ========================================================= ==========================
Proof           Counterexample                                            Rule added
=============== ========================================================= ==========================
spine           write at cycle 7 with no ingress wake before it: cycle 8, write comes a cycle after the
                ``bank_wr_valid`` designed 0000, open 1000                ingress's wake
spine           pop at cycle 8 whose pair select was taken at a closed    pop comes two cycles
                edge: cycle 9, ``return_even_data`` differs               after the port's wake
egress 0        lookup answer with no lookup made: cycle 8,               a lookup is answered only
                ``out_valid_reg`` designed 0, open 1                      after a grant
ingress         write credit with none out: cycle 11, ``write_valid``     a credit returns only
                designed 1, open 0                                        while one is out
bank wake       bank request in the cycle a core reset ends, from an      wake counts only out of
                egress port woken in reset (cycle 7)                      the sender's reset
egress wake     read in reset after a lookup answer in reset (cycle 9)    answers count only grants
                                                                          out of reset
=============== ========================================================= ==========================

The egress port did not close under its input rules alone: ``pdr`` gave no answer in 900 s on
the whole port, nor on its control outputs alone (144 registers) in 300 s, and runs of up to 28
minutes on later versions gave none either. With free bank returns the port is in fact not equal
to its open copy. A stream can end before every read has issued, which leaves a link request
pending while the gate is closed, so the port also needs the rule that a bank shows a valid return
only while a read of it is out. With that rule and the port's invariants (``invariants.sv``), each
checked by induction with the solver before the proof, the comparison matches every register and
takes 9 s. The joint proof of the banks' read rules first failed induction from states that no
reset reaches (a read queue with only entry 2 valid, and a bank not yet out of reset with a
return valid), and proves with the rule that queues fill from entry 0 and that a core reset
empties the banks first.

Results
-------

``make root-gate-proofs`` with four proofs at a time:

=========================== ========== ======= ===== ===============================
Proof                       Kind       Latches Time  Result
=========================== ========== ======= ===== ===============================
``reference_unit``          comparison 340     1 s   proved, all registers matched
``spine``                   comparison 2089    38 s  proved
``ingress``                 comparison 2773    196 s proved
``egress0``                 comparison 1838    9 s   proved, all registers matched
``egress1``                 comparison 1838    9 s   proved, all registers matched
``bank``                    comparison 11644   90 s  proved, all registers matched
``contract_reset``          rule       13      0 s   proved
``contract_lookups``        rule       8       0 s   proved
``contract_links``          rule       139     0 s   proved
``contract_credits``        rule       1236    4 s   proved
``contract_ingress_wake``   rule       181     0 s   proved
``invariants_egress0``      rule       104     53 s  proved
``invariants_egress1``      rule       104     52 s  proved
``invariants_egress0_open`` rule       95      52 s  proved
``invariants_egress1_open`` rule       95      53 s  proved
``contract_bank_wake``      rule       26      0 s   proved
``contract_bank_writes``    rule       209     35 s  proved
``contract_bank_reads``     rule       1497    486 s proved
=========================== ========== ======= ===== ===============================

The whole target took 607 s, most of it waiting on ``contract_bank_reads`` after the others were
done. One proof at a time it takes about 20 minutes. The latches are those of the model that the
property checker saw. For a comparison that is both copies, and "all registers matched" means
that signal correspondence merged every register of one copy with its twin, so no property check
was needed.

On release 1.3's RTL, ``make root-gate-proofs`` (four at a time, beside a layout run of eight
threads) proved all 18 in 697 s. The comparisons took 1 s (reference unit), 43 s (spine), 236 s
(ingress), 10 and 11 s (egress ports) and 156 s (bank), and ``contract_bank_reads`` again took
longest, 534 s. Every register of the reference unit, the egress ports and the bank matched its
twin, as on 1.2's RTL::

    ROOT GATE PROOF reference_unit: PASS, proved in 1 s (340 latches, all matched)
    ROOT GATE PROOF ingress: PASS, proved in 236 s (2773 latches)
    ROOT GATE PROOF contract_bank_reads: PASS, proved in 534 s (1497 latches)
    ROOT GATE PROOFS: PASS, 18 of 18 proved

Planted failures
----------------

``make test-root-gate-proofs`` passed: each bad gate failed on each unit with a counterexample.

=============== ===================== ============= ===========================================
Unit            Gate                  First cycle   Outputs that differ (designed, open)
=============== ===================== ============= ===========================================
reference unit  ``root_gate_late.sv`` 7             ``link_done`` 000, 011; ``walk_pop`` 1, 0
ingress         ``root_gate_late.sv`` 11            ``wake`` 0, 1
egress 0        ``root_gate_late.sv`` 9             ``busy`` 0, 1; ``read_valid`` 1, 0;
                                                    ``wake`` 0, 1
spine           ``root_gate_late.sv`` 9             ``bank_wr_valid`` 0000, 0010;
                                                    ``bank_wr_sub`` 00000000, 00000100
reference unit  ``root_gate_shut.sv`` 5             ``walk_pop`` 1, 0
ingress         ``root_gate_shut.sv`` 9             ``wake`` 0, 1
egress 0        ``root_gate_shut.sv`` 9             ``busy`` 0, 1; ``wake`` 0, 1
spine           ``root_gate_shut.sv`` 8             ``bank_rd_valid`` 00000000, 00001000;
                                                    ``bank_rd_older`` 00000000, 00001000
=============== ===================== ============= ===========================================

In the spine's late case, for example, the ingress wakes in cycle 7 alone and writes to bank 1
in cycle 8. The designed gate opens for that write's edge, but the late gate still sees cycle 7's
closed enable, so the write never reaches the spine's bank registers (``trace.txt`` of the run)::

    cycle 7: in_u_top.ingress_wake=1 in_u_top.read_bank=1000 in_u_top.write_bank=01
    cycle 8: ... in_u_top.ingress_wake=0 ... in_u_top.write_sub=01 in_u_top.write_valid=1
    cycle 9: ...
        differs: bank_wr_sub designed 00000000 open 00000100
        differs: bank_wr_valid designed 0000 open 0010

On release 1.3's RTL, ``make test-root-gate-proofs`` failed every planted gate again with a
counterexample, in the same first cycles. Only the reference unit's late gate shows other
outputs, since the walk turn changed which link request comes first: ``link_done`` designed 000,
open 110, and ``link_next`` and ``walk_pop`` differ too (cycle 7).

What the proofs leave out
-------------------------

Both copies start with every register at 0, so the proofs say nothing of a start without a
reset. The reset port's rule (four cycles low at power-up and at each reset) is the interface's
and is assumed, not proved. Memories are abstract: their accesses are compared, their read data
is free, so the proofs hold for any contents. The ring domain is cut: the top's configuration
outputs (``keep_open``, ``hold_counters``) and the bank's ``keep_open`` are free inputs, so every
setting is covered, but the ring logic itself is not part of any proof. ``clock_enable`` of each
unit is not compared, since only its own gate reads it. The bank's comparison covers one bank
instance, and the banks differ only in the tied ``bank_id``, which only the cut ring node reads.
The harnesses repeat no wiring of the design: each instantiates ``sbm_top``, ``sbm_control`` or
``sbm_bank`` as written and reads the unit's signals by hierarchical name.

For the mutants, 9 and 27 hold the reference unit's and the spine's root gates open, which these
proofs show changes none of those units' outputs. Mutant 25 stops bank 2's CONTROL bit 1 from
holding its gate open. The bank proof leaves ``keep_open`` free, so the bank's outputs are the
same with the bit ignored, and the mutant too changes only power.

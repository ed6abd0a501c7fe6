First beat and stream gaps under contention
===========================================

The top bench now holds every answer's first beat to the specification's 34 cycles, keeps the
10-cycle check for requests without contention, and allows a gap in a stream only where a write of
the beat could hold its read in the bank. The figures come from the plan's derivation (Latency)
and from a probe outside the bench, a copy of the bench top with monitors on the ingress, the
egress lookup and bank 0, which drove random one-beat XOR and write passes of beat 0 of three
planes with requests on both ports.

A fault in the egress check
---------------------------

The probe found that a request's check is not bounded. The context table grants a lookup to the
ingress's beat 0 before either egress port, and the ingress looks up every beat 0 it checks. A
fabric that sends a beat 0 in every cycle (one-beat passes into banks with credits to spare, or
beats of a closed context, which need no credit at all) keeps every egress lookup waiting until
it stops. In random passes the check came up to 12 cycles after the request, against the
specification's 3. A RELEASE accepted after the request then closes the context first, and the
request is answered with an error beat.

The release run ends with this case: 100 beats 0 of a closed context back to back, a request for a
complete plane 30 beats in and a RELEASE of its context 6 cycles after the request. It fails on
the RTL of ``2275d3e``::

    ERROR at 38902.993 ns: egress 0: error beat for ctx 23 plane 0, which is open, allocated and complete
    ERROR at 38902.993 ns: eg0: first beat seen 73 edges after its request, the bound is 34
    ERROR at 38917.138 ns: request accepted 6 cycles before the RELEASE of its context, during a flood of beat 0: eg0 answered an error beat

The RTL is unchanged. The case stays in the release run as a listed miss until the lookup gives
the egress ports a turn.

Checks and their failures
-------------------------

Each check was run once on a bad input, in a scratch copy of the repository:

=========================================== ================================== ==============================================
Check                                       Bad input                          Result of ``make bench-xor`` or the run named
=========================================== ================================== ==============================================
first beat within 34 cycles, every answer   bound set to 27 in the bench       xor run fails: ``eg0: first beat seen 28 edges
                                                                               after its request, the bound is 27``
gap allowed only behind a write of the beat egress pops of beat 77 held one    workload and xor runs fail: ``eg0: gap before
                                            cycle in the RTL                   beat 77 although the decoder was ready, with no
                                                                               write of the beat accepted from edge 687 to 729``
request checked within 3 cycles             the RTL as it is                   release run fails (above)
=========================================== ================================== ==============================================

The directed case of the xor run (first-beat backlog) prints::

    FIGURE first_beat_backlog_cycles 28
    first beat under backlog 28 cycles, bound 34

No input tried produced a gap that the rule allows: XOR passes of beats 0 to 1, 2, 3, 4, 5 and 8
of one plane, or of two planes in turn, with requests at every offset from 0 to 60 cycles, gave
none. The directed case that stores five reads in bank 1's read queue of egress 1 holds a read of
beat 1 for about 17 cycles and is expected to give one.

Mutants
-------

Survivors 4, 7, 9, 11, 18, 25, 27, 95, 96, 102 and 104 of the top's mutant draw were run through
all twelve runs on this commit. Every one passes eleven runs and fails the release run with the
same three errors as the RTL without a mutant, so none is caught by the new checks. Mutant 4 needs
five stored reads in bank 1's read queue of egress 1, which no case here reaches.

Runs
----

``make bench`` took 5.0 s for all twelve runs on this commit against 4.0 s on ``2275d3e``, on the
same machine one after the other, with the xor run at 0.75 s against 0.68 s. The release run fails
on the case above alone. Nothing was run on a netlist or in the
four-state simulator, and the 34-cycle bound is derived and probed, not proved.

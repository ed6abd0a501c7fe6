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

The case stayed in the release run as a listed miss until the RTL was fixed (below).

The fix
-------

In ``40af5d4`` an egress port that asked while the ingress took the lookup goes ahead of the
ingress in the next cycle, egress 0 before egress 1, and an ingress beat 0 waits at its source
until it is granted. The release run was repeated on both versions of the RTL with the bench of
``40af5d4``, the old RTL in a scratch copy. A probe top around the unchanged bench (not committed)
read the check and the command response from inside the design:

===================================== ======================== ========================
Figure, flood case                    RTL of ``e441745``       RTL of ``40af5d4``
===================================== ======================== ========================
check after the request               71 cycles                2 cycles
first beat after the request          73 (error beat)          11 (stream)
RELEASE response after its acceptance 82 cycles                69 cycles
release run                           BENCH FAIL (3 errors)    BENCH PASS
``make bench``                        11 of 12 runs pass       12 of 12 pass, 3.4 to 4.9 s
===================================== ======================== ========================

The xor run's first-beat backlog case now gives 23 cycles against 28 before, because the burst's
beats 0 no longer hold its check back.

Measured on the fixed RTL
-------------------------

A scratch probe top (not committed) drove the bench's drivers and model through 82,000 trials on
``40af5d4`` and read the lookups, the ingress stages, the bank write queues and the ports from
inside the design. Seeds 21 to 24 ran 1,500 trials of each of seven kinds: random one-beat
traffic, runs of 20 to 150 beats of a closed context (beats 0 alone, 0 and 1 in turn, or mixed), a
full write pass directly behind one to four beats 0, commands inside runs of 30 to 200 beats 0,
same-beat XOR backlogs in bank 0 with beats 0 of a closed context mixed in, the xor run's
first-beat backlog case with pairs of beats 0 added, and beats 0 and 1 in turn with both ports
requesting at one edge. Seeds 31 to 34 ran 5,000 trials of each backlog kind. Egress 1 was idle,
requested within 3 cycles of egress 0, streamed, or sent error requests back to back. Every trial
passed the bench's own checks (303,818 requests).

====================================== ========= ========= =============================================
Figure                                 Bound     Measured  Trial
====================================== ========= ========= =============================================
request acceptance to its check        3         4         egress 1 alone, in 3,250 requests, e.g. seed
                                                           21 trial 9002 (accepted at edge 2,260,343)
ingress lookup refused in a row        2         2         4,305 times, e.g. seed 21 trial 1
ingress acceptance to check,           4         1         3,938,858 beats. Of all 5,656,673 beats the
``ig_ready`` high throughout                               latest check came 8 cycles after acceptance,
                                                           always with ``ig_ready`` low in between
first beat after the request           34        28        backlog kinds, e.g. seed 21 trial 7013, first
                                                           read 8 cycles after the request
beat 143 of a write pass, acceptance   1         1         6,040 passes
to check
write acceptance to its bank grant     29        27        3,726,108 writes
full write pass behind beats 0,        144       146       1,970 of 6,000 passes took 145 or 146 cycles
beat 0 to beat 143
====================================== ========= ========= =============================================

The bounds are the specification's, except the lookup refusals (the RTL's own assertion) and the
write's stay (derived in ``doc/plan.rst``). The specification gives no bound for a command
response. Inside a run of beats 0 the context memory is never free, since every lookup goes before
it, so EXTEND, SHARE and RELEASE respond only after the run ends: 4 to 15, 24 to 25 and 17 to 18
cycles after its last beat 0, up to 198, 221 and 210 cycles after their acceptance in runs of about
200 beats. NOP and OPEN answered in 3 cycles.

Two results disagreed with the interface of ``40af5d4``. All 3,250 late checks came where both
ports were accepted at one edge. The ingress took the lookup in that cycle and egress 0 in the
next, in which the ingress did not ask, so egress 1 was not marked as held back and lost to the
ingress once more in the cycle after. No port shows the fourth cycle, because a RELEASE accepted 3
cycles after the request still takes effect after the check, but the specification's 3 cycles were
not met. In ``05bc767`` a port that the ingress held back stays marked until it is granted. The
same probe on ``05bc767`` (seeds 21 to 24, 1,500 trials of each kind, about 135,000 requests)
checked every request within 3 cycles (2,394 at 3 on seed 21, none later), refused the ingress two
cycles at most and found the other figures of the table unchanged: first beat at most 28 cycles,
``ig_ready`` high checks at 1 cycle, beat 143 checked in the next cycle in all 1,505 passes of each
seed.

The second result is the cost of the fix. A beat 0 that comes one or two cycles after another beat
0 can wait two cycles behind egress lookups, so a full pass behind a one-beat pass takes up to 146
cycles (``pass_length`` 144 to 146 on ``05bc767`` too). The interface states this case. With one
lookup port it can't be avoided: a run of beats 0 needs the context memory in every cycle, a
request must be checked within 3 cycles, and the ingress can't tell whether a beat 0 starts a full
pass, so either the request or a pass that follows the run must wait.

The figures of that scratch probe were not kept as a target. ``make bench-first-beat`` (below)
now repeats its seven kinds of traffic at the ports. The 34-cycle bound is argued and probed, not
proved.

The probe as a target
~~~~~~~~~~~~~~~~~~~~~

``make bench-first-beat`` builds ``tb/sbm_first_beat_tb.sv``, a probe top around the unchanged
bench, and runs seeds 21 to 24 side by side, 1,500 trials of each kind per seed. The probe drives
the bench's own drivers, so every trial passes the bench's checks and model, the 34-cycle bound on
every answer among them. The bounds of command responses are the one exception: commands only
shape the lookups here, so the probe counts the responses over their bounds and the commands run
holds them. Its table comes from ``scripts/first_beat_table.py``, which fails on a
run that does not end in BENCH PASS, a missing or cut table, a kind with no answer, a first beat
over 34 cycles or a full pass over the interface's 146 cycles. The seven kinds follow the list
above:

=============== ===================================================================================
Kind            Traffic of one trial
=============== ===================================================================================
random          20 to 100 one-beat writes or XORs of beat 0 of three planes, some after 1 to 3 idle
                cycles, with one beat in eight of a closed context
closed_runs     20 to 150 beats of a closed context: beats 0 alone, 0 and 1 in turn, or a mix
pass_behind     a full write pass directly behind one to four beats 0
command_runs    rounds of EXTEND, SHARE, RELEASE and OPEN inside a run of 30 to 200 beats 0
xor_backlog     16 to 60 XORs of beat 0 of two planes with beats 0 of a closed context mixed in
backlog_pairs   the xor run's first-beat backlog case (50 XORs, egress 1 streaming the second
                plane, egress 0 asking 20 to 50 cycles in) with pairs of beats 0 added
both_ports      beats 0 and 1 in turn, of a closed context or as two-beat XOR passes, with both
                ports asking at one edge
=============== ===================================================================================

In the first five kinds egress 0 asks once inside the traffic and egress 1 is idle, asks within 3
cycles of it, streams from the start of the trial or sends three error requests back to back. On
the RTL of release 1.2 (unchanged since ``05bc767``), on 2026-12-23, the target passed in 61 to 83
s, with 1,408 to 1,426 command responses per seed over their bounds (``runs/command_backlog.rst``)::

    kind                  seed 21        seed 22        seed 23        seed 24        all seeds
    random             3380    27     3308    25     3342    26     3407    25      13437    27
    closed_runs        3327    13     3335    14     3401    13     3447    14      13510    14
    pass_behind        3384    17     3346    17     3391    18     3374    17      13495    18
    command_runs       3372    12     3443    12     3383    12     3268    12      13466    12
    xor_backlog        3471    27     3355    27     3384    25     3370    25      13580    27
    backlog_pairs      3000    28     3000    28     3000    28     3000    28      12000    28
    both_ports         3000    23     3000    23     3000    23     3000    23      12000    23
    requests answered: 91488, longest first beat 28 cycles (bound 34), longest full pass 146 cycles (limit 146)

The worst first beat, 28 cycles in the backlog kind on every seed, and the longest pass, 146
cycles, are the figures given above. The number of requests is not: 91,488 here against about
135,000, because the trials were rebuilt from the description above and ask fewer requests each.
The target sees the ports only, so it does not repeat the figures that the scratch probe read
inside the design (check within 3 cycles, lookup refusals, ingress checks, beat 143 of a pass,
stay of a write), nor the 5,000 trials of each backlog kind on seeds 31 to 34. Those stay
unrepeated.

The table script was seen to fail on each bad input: the logs of the run above with the bound set
to 27 (``FAIL: a first beat came 28 cycles after its request, the bound is 27``) and with the pass
limit set to 145, a missing log, a log with its last row cut, and a row with no answers. With the
fix of ``runs/command_backlog.rst`` applied, the target fails in its command kind on ``ig_ready low
with beat 0 waiting and no egress stream active``, as the commands run does. A scratch copy that
allows those drops gives the table above unchanged on the fixed RTL, with no command response over
its bound. The longest pass stays at 146 cycles there too. No kind of this target starts a full
pass while a command waits for the context SRAM, so a pass that loses cycles to a command's turn
is not tried.

On the RTL of 26796b0
~~~~~~~~~~~~~~~~~~~~~

With the command and walk turns in the RTL (``26796b0``) and the bench's ingress check following
the interface's new ``ig_ready`` rule (``runs/command_backlog.rst``), ``make bench-first-beat`` and
``make bench-occupancy`` were run on 2026-12-23. The pass limit of the table is now the
interface's 148 cycles, which the target reads from ``tb/sbm_bench.sv``. In the closed_runs and
command_runs kinds, which mark no bank queue backlog, every cycle of ``ig_ready`` low is held to
the new rule. The target passed in 67 s::

    kind                  seed 21        seed 22        seed 23        seed 24        all seeds
    random             3380    27     3308    25     3342    26     3407    25      13437    27
    closed_runs        3327    13     3335    14     3401    13     3447    14      13510    14
    pass_behind        3384    17     3346    17     3391    18     3374    17      13495    18
    command_runs       3372    12     3443    12     3383    12     3268    12      13466    12
    xor_backlog        3471    27     3355    27     3384    25     3370    25      13580    27
    backlog_pairs      3000    28     3000    28     3000    28     3000    28      12000    28
    both_ports         3000    23     3000    23     3000    23     3000    23      12000    23
    requests answered: 91488, longest first beat 28 cycles (bound 34), longest full pass 146 cycles (limit 148)

The table is the same as on release 1.2's RTL. No command response went over its bound (``command
responses over their bound, not held: 0`` on every seed, against 1,408 to 1,426 before the fix), and
each seed had 16,597 to 16,814 cycles of ``ig_ready`` low behind lookups, all within what egress
requests and command accesses allow. The longest pass stays at 146 cycles because no kind starts
a full pass while a command waits.

``make bench-occupancy`` passed all twelve runs, and its maximum over the runs is the table of
release 1.2 (``runs/top_release_1_2.rst``):

======== ===== ===== ===== =====
Queue    Bank0 Bank1 Bank2 Bank3
======== ===== ===== ===== =====
write    5     4     2     1
read0    3     1     1     1
read1    5     5     1     1
return0  5     5     5     5
return1  5     5     5     5
======== ===== ===== ===== =====

The write queues reach 5 in the xor and core reset runs, the read queues 5 in the xor run, and the
return FIFOs 5 in the workload, xor, release, core reset and random runs.

Both targets were run before the release run gained ``case_egress_gap_behind_beat0_stores``
(``runs/command_backlog.rst``). Since then ``make bench-occupancy`` stops on the release run, which
fails on that case, and ``make bench-first-beat``, which does not run it, gives the same table.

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
request checked within 3 cycles             the RTL of ``e441745``             release run fails (above)
=========================================== ================================== ==============================================

The check of the younger stream's slip went further in ``7d88fc0``. The bench had accepted one
gap of any length in the younger of two streams that meet at a sub-bank, while the specification
says the slip is absorbed and the beats still come one per cycle. The allowance is gone, every run
passes without it, and a scratch egress whose first pop does not wait its slack cycle fails the
workload and random runs (``eg1: gap before beat 56 although the decoder was ready, with no write
of the beat accepted from edge 23799 to 23841``).

The directed case of the xor run (first-beat backlog) prints, on ``05bc767``::

    FIGURE first_beat_backlog_cycles 23
    first beat under backlog 23 cycles, bound 34

Before the fix of the context table it gave 28. No input tried here produced a gap that the rule
allows: XOR passes of beats 0 to 1, 2, 3, 4, 5 and 8 of one plane, or of two planes in turn, with
requests at every offset from 0 to 60 cycles, gave none. The case that stores five reads in bank
1's read queue of egress 1 (``runs/read_queue_full.rst``) gives one in each of its three trials, a
gap of 5 cycles before beat 4 of egress 1, behind an XOR of that beat, and every run prints the
number of gaps it allowed (3 in the xor run, 0 in the others).

Mutants
-------

Survivors 4, 7, 9, 11, 18, 25, 27, 95, 96, 102 and 104 of the top's mutant draw were run through
all twelve runs on ``6729eea``. Each passed eleven runs and failed the release run with the same
three errors as the RTL without a mutant, so none was caught by the checks of this record. Mutant 4
is caught by the read-queue case of the xor run. The top's mutant score with all the new cases is
in the release record.

Runs
----

``make bench`` took 5.0 s for all twelve runs on ``6729eea`` against 4.0 s on ``2275d3e``, on the
same machine one after the other, with the xor run at 0.75 s against 0.68 s, and 3.4 to 4.1 s on
``05bc767``. Gate-level runs on both netlists are sign-off's, in the release record.

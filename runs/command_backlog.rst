Commands inside a run of beats 0
================================

The command unit reads and writes a context's head slots in the context SRAM, whose single port
it shares with the lookups of the ingress and both egress ports. In release 1.2 every lookup goes
before the command unit. The ingress looks up each beat 0 that it checks, so a fabric that sends a
beat 0 in every cycle (one-beat passes, or beats of a closed context, which need no credit) keeps
the port busy, and an EXTEND, SHARE or RELEASE waits until the run ends. Release 1.2 listed this
as a weakness (about 200 cycles in runs of 200 beats 0), because the interface gives no bound for
a command's response.

Response monitor
----------------

Every top run now times each command response, from the edge that accepts the command to the
edge after which ``cmd_rsp_valid`` is first high (2 cycles when the response transfers at the
third edge), and holds it to the bound of its kind and of the traffic that it met. The bounds are
derived from the context table's and the reference unit's arbitration with the command and walk
turns of the fix below, and the figures without contention were seen exactly on an idle block.
They stand once, as localparams at the top of ``tb/sbm_bench.sv``:

=============================================== ============ ================ =============
Kind                                            Without      Under traffic,   Under any
                                                contention   no walk pending  traffic
=============================================== ============ ================ =============
NOP, OPEN, undefined opcode, refusal by a check 2            2                2
of a context or plane
EXTEND refused NO_SLOTS                         3            3                3
EXTEND done                                     29           39               141
SHARE refused COUNT_LIMIT                       9            23               119
SHARE done                                      25           70               166
RELEASE done, no plane walked                   5            10               10
RELEASE done, 1, 2, 3 or 4 planes walked        18, 27,      44, 68,          140, 164,
                                                36, 45       92, 116          188, 212
=============================================== ============ ================ =============

A RELEASE walks each plane of the context that is allocated and not held by an egress port. A
command is without contention when no ingress beat was accepted and no egress request or answer
was seen from 34 cycles before it until its response, and no walk is pending. A walk is pending
for 155 cycles after the hold of a released plane ends, which is the longest a deferred decrement
walk takes under any traffic with the fix. Every run prints, per kind and column, how many
responses it held and the longest of them.

The case
--------

``case_command_backlog`` ends the commands run. Ctx 0 gets a complete plane, then two runs of
beats 0 of the closed ctx 3 (200 and 400 beats, one per cycle) each carry a round of EXTEND,
SHARE (of ctx 0's plane), RELEASE and OPEN of ctx 1 every 100 beats, the first 10 cycles into the
run. No egress port is busy. Every command must be accepted before the run's last beat and answer
OK. Its response must come within its time without contention plus one cycle for each context
memory access (EXTEND 2, SHARE 3, RELEASE 1), because with the ingress alone the command unit
takes the memory in the cycle that follows an ingress grant. That gives EXTEND 31, SHARE 28,
RELEASE of two planes 28 and OPEN 2. The longest response inside each run is printed, to show
whether it grows with the run::

    FIGURE command_backlog_cycles_200 N
    FIGURE command_backlog_cycles_400 N
    FIGURE command_backlog_cycles N

Release 1.2's RTL
-----------------

``make bench`` with the RTL of release 1.2 (unchanged since ``05bc767``), run on 2026-12-23, fails
two runs. In the commands run the first EXTEND of each run of beats 0 waits for the run to end,
and the other commands are accepted after it::

    ERROR at 56054.277 ns: EXTEND (command 946, status OK) under traffic responded 193 cycles after its acceptance, the bound is 39
    ERROR at 56202.328 ns: EXTEND inside a run of 200 beats 0 responded 193 cycles after its acceptance, the bound behind ingress lookups is 31
    ERROR at 56202.328 ns: 7 of the 8 commands planned inside a run of 200 beats 0 were accepted after its last beat, the last 153 cycles after
    FIGURE command_backlog_cycles_200 193
    ERROR at 56624.792 ns: EXTEND (command 954, status OK) under traffic responded 393 cycles after its acceptance, the bound is 39
    ERROR at 56944.469 ns: EXTEND inside a run of 400 beats 0 responded 393 cycles after its acceptance, the bound behind ingress lookups is 31
    ERROR at 56944.469 ns: 15 of the 16 commands planned inside a run of 400 beats 0 were accepted after its last beat, the last 335 cycles after
    FIGURE command_backlog_cycles_400 393
    FIGURE command_backlog_cycles 393
    BENCH FAIL (6 errors)

The response grows with the run. The release run fails on the RELEASE of its flood case (100 beats
0 of a closed context), which waits for the flood to end::

    ERROR at 38904.879 ns: RELEASE (command 580, status OK) under traffic responded 68 cycles after its acceptance, the bound is 44
    BENCH FAIL (1 errors)

The four-state simulator gives the same errors. The other ten runs pass, and every response
without contention meets its time exactly. Both failures stay in the bench as listed misses until
the RTL is fixed.

With the fix
------------

The fix lets the command unit take the context SRAM in a cycle that follows a lookup grant while
no egress port asks (command turn), and lets a walk read go ahead of the ingress's link read in
the cycle that follows one (walk turn). It was first applied to a working copy of this record's RTL
on 2026-12-23, and all twelve runs were repeated with ``make bench``, with the four-state
simulator (``make bench-four-state``) and with ``make bench-bank``. It is now in ``26796b0``:

======================================= ========================= ==============================
Figure                                  Release 1.2's RTL         With the fix
======================================= ========================= ==============================
``command_backlog_cycles_200``          193                       29
``command_backlog_cycles_400``          393                       29
run of 200 and 400 beats 0, accepted in 200 and 400 cycles        212 and 424 cycles
commands run                            BENCH FAIL (6 errors)     BENCH FAIL (36 errors)
release run                             BENCH FAIL (1 error)      pass
other ten runs                          pass                      pass
``plane_cycles``, ``first_beat_cycles`` 144, 10                   144, 10
``first_beat_backlog_cycles``           23                        23
first beat, longest over all answers    26 (xor run)              26 (xor run)
longest response under traffic, all     EXTEND 393, SHARE 28,     EXTEND 30, SHARE 28,
runs, no walk pending                   RELEASE 68                RELEASE 51
longest response behind a held plane's  EXTEND 40, SHARE 33,      EXTEND 40, SHARE 30,
walk, all runs                          RELEASE 49                RELEASE 48
four-state simulator                    commands and release runs commands run fails, the same
                                        fail, the same errors     36 errors
bank bench (11 runs)                    pass                      pass (it holds none of the
                                                                  changed files)
======================================= ========================= ==============================

Every command inside the runs now answers within its time without contention, the figure stays
at 29 for both run lengths, and every response of the twelve runs meets its bound. The commands
run still fails, on the ingress instead::

    ERROR at 55897.739 ns: ig_ready low with beat 0 waiting and no egress stream active
    ERROR at 55899.625 ns: ig_ready low with beat 0 waiting and no egress stream active
    ERROR at 55904.340 ns: ig_ready low with beat 0 waiting and no egress stream active
    ...
    FIGURE command_backlog_cycles_200 29
    FIGURE command_backlog_cycles_400 29
    BENCH FAIL (36 errors)

Each command turn refuses the lookup of a beat 0 that follows a granted one, so ``ig_ready`` drops
for one cycle per context memory access: six cycles per round of EXTEND, SHARE, RELEASE and OPEN
(2, 3 and 1), 12 in the run of 200 and 24 in the run of 400. The interface lets ``ig_ready`` drop
only behind full bank queues and while an egress request waits for its check, so the bench counts
these drops as faults and was left as it is. The run stays failing until the interface states the
command turn's cost or the RTL avoids it. The interface now states it, and the next section brings
the check in line. An earlier form of the fix, with the command turn alone,
gave the same case figures and the same 36 errors. With the fix, the first-beat probe
(``runs/first_beat_contention.rst``) fails for the same reason in its trials of commands inside
runs of beats 0.

The ingress check under the new rule
------------------------------------

The interface (Ingress, ``ig_ready``) now lets ``ig_ready`` drop outside full bank queues only
while a beat 0 waits for its lookup. Each egress request whose lookup the ingress held back costs
one cycle, and at most two fall on a beat 0 that comes one or two beats after another beat 0. Each
context memory access of a command costs one cycle (the Accesses column of Command response time).
``ig_ready`` is never low for more than three cycles in a row, and a pass takes up to 148 cycles.
The bench's former check allowed any drop within 32 cycles of egress activity and none without it.
We replaced it with the rule above, held in every cycle in which ``ig_ready`` is low, with or
without a beat offered, unless the run has marked a bank queue backlog (the directed backlog
cases do). Such a cycle fails unless:

- a beat 0 is among the last three beats accepted, since a waiting beat 0 has at most two beats
  behind it in the ingress, and
- it can be charged to a cost that is still open: an egress request accepted 3 or 4 edges before,
  where the waiting beat 0 came behind another beat 0 and has had fewer than two such cycles, or
  a context memory access of a command, from the fourth edge after its acceptance to the edge at
  which its response is first valid. Where both can explain it, the one whose window closes first
  is charged. At the response, a command that was charged more cycles than its kind has accesses
  fails the run (an EXTEND refused NO_SLOTS has none), and
- it is at most the third in a row.

A pass presented one beat per cycle with no backlog marked fails if it takes more than 148 cycles.
The figure stands once in ``tb/sbm_bench.sv``, and ``make bench-first-beat`` takes its pass limit
from there (it was 146). The reference model's deferred return (``RETURN_CYCLES``) went from 100
to the interface's 154 cycles, and the command monitor now takes a deferred walk as pending for
those 154 cycles after the hold ends, where it took 155.

The windows come from the arbitration. A request accepted at edge ``a`` asks from cycle ``a + 1``
and is granted by cycle ``a + 3``, so it can refuse the ingress only in cycles ``a + 2`` and
``a + 3``, seen at edges ``a + 3`` and ``a + 4``. A command's first access is granted in cycle 3
at the earliest. A first form of the check charged an egress request first, with windows two edges
longer, and failed 48 cycles in the probe's trials of commands and of runs of beats 0 on this RTL,
because it gave the last access of an EXTEND to a request accepted one edge before and then had
nothing left for the request's own refusal. A trace of the probe in a scratch copy of the check,
before the start of the command window was added, charged 19,042 cycles to egress requests, all at
3 or 4 edges, and 47,836 to commands, all from the fourth edge after acceptance to the response
edge.

``make bench``, ``make bench-four-state`` and ``make bench-bank`` on ``26796b0`` with this bench,
on 2026-12-23: all twelve runs pass under both simulators, and the bank bench's eleven runs pass::

    commands run: ig_ready low outside bank queue backlogs, behind lookups: 36 cycles
    release run:  ig_ready low outside bank queue backlogs, behind lookups: 2 cycles
    random_2 run: ig_ready low outside bank queue backlogs, behind lookups: 1 cycles
    other runs:   ig_ready low outside bank queue backlogs, behind lookups: 0 cycles

=================================== ============== ============== =============== =============
Run                                 Answers held   Longest first  ``ig_ready``    Result
                                    to 10 cycles   beat (cycles)  low, behind
                                                                  lookups
=================================== ============== ============== =============== =============
workload                            27             11             0               pass
xor                                 51             26             0               pass
commands                            5              10             36              pass
release                             15             12             2               pass
drops                               3              10             0               pass
idle                                3              10             0               pass
core_reset                          3              12             0               pass
ring_reset                          2              11             0               pass
ring                                13             11             0               pass
random_1, random_2, random_3        0, 0, 0        11, 11, 11     0, 1, 0         pass
=================================== ============== ============== =============== =============

The workload run gives ``plane_cycles`` 144 and ``first_beat_cycles`` 10, the xor run
``first_beat_backlog_cycles`` 23, and the commands run ``command_backlog_cycles`` 29 in the runs
of 200 and of 400 beats 0 (accepted in 212 and 424 cycles). The longest responses under traffic
are EXTEND 30, SHARE 28 and RELEASE 51 with no walk pending, and EXTEND 40, SHARE 30 and RELEASE
48 behind a held plane's walk, as with the fix above.

Each part of the check was seen to fail, on a scratch copy of the repository. The first bad
input is an RTL whose command turn also refuses the ingress's lookup in the cycle after it, so
that each access costs two cycles. The next two are bench copies in which the check sees each drop
outside a backlog for four edges, or sees ``ig_ready`` low wherever beat 70 directly follows beat
69. The last two set the pass limit to 143 cycles and the model's deferred return to 3 cycles:

================================= ================================================================
Bad input                         Result of ``make bench``
================================= ================================================================
two-cycle command turn            commands run (36 errors) and release run (1) fail: ``ig_ready low
                                  with beat 0 offered, beyond what egress lookups and command
                                  accesses allow (beat 0 behind a beat 0 1, its egress cycles 0,
                                  command outstanding 1)``
each drop seen for four edges     commands (40 errors), release (8) and random_2 (3) runs fail, 14
                                  times on ``ig_ready low for 4 cycles in a row with no bank queue
                                  backlog, the limit is 3`` and otherwise on the costs
drop seen at beat 70              every run fails: ``ig_ready low with beat 70 offered and no beat
                                  0 waiting for its lookup (69 beats since the last beat 0)``
pass limit of 143 cycles          every run fails: ``a pass presented one beat per cycle took 144
                                  cycles with no bank queue backlog, the limit is 143``
deferred return of 3 cycles       every run passes (see Not run)
================================= ================================================================

A stream gap behind stored beats 0
----------------------------------

A scratch probe outside the bench found that, with no walk queued, an egress stream's link read
can wait behind the ingress's link reads of stored beats 0. Each stored beat 0 reads the first
link of its chain, and at the register file of that slot's parity the ingress's read goes ahead
of both egress ports, so one-beat write passes over beat 0 of one plane, one per cycle, keep that
file busy. The interface (Egress) lets a gap open in a stream with the decoder ready "only where a
read of the stream waits in its bank behind queued writes of the same beat", which needs a write
or XOR of that beat. Nothing writes the streamed plane here, so the interface does not allow the
gap.

``case_egress_gap_behind_beat0_stores`` now ends the release run. Ctx 24 and 25 get four planes
each, and plane 0 of ctx 24 is written. In each trial one port requests that plane, and 12 cycles
later 48 one-beat write passes over beat 0 of another of the seven planes follow, one per cycle.
Slot numbers, and with them the register file, can't be seen at the ports, so the trials take
each of the seven planes on each port (14 trials). The run's own gap check holds the streams, and
their data is compared. The case marks a bank queue backlog, since bank 0 takes the stores more
slowly than they come while the stream reads its sub-banks. It fails with a bench error if the
stores end before the stream's beat 16 is taken, which a scratch copy with 4 stores showed
(``bench: the stores of beat 0 ended 11 cycles before eg1 took beat 16``, 14 times). The gap
messages of every run now give the gap's length. The case's streams are requested from an idle
block, so the release run now holds 29 answers to the 10-cycle first-beat check (15 before), and
its longest first beat stays at 12 cycles.

``make bench`` and the four-state simulator, on 2026-12-23:

============================================ ================================ ======================
RTL                                          Release run                      Streams with a gap
============================================ ================================ ======================
``26796b0``                                  BENCH FAIL (8 errors)            8 of 14, 4 on each
                                                                              port, 30 cycles
                                                                              before beat 32
``26796b0``, four-state simulator            fails, the same 8 errors         the same
release 1.2's RTL (``rtl/`` of ``4f5bab8``)  BENCH FAIL (9 errors), the flood the same
                                             case's RELEASE at 68 cycles too
============================================ ================================ ======================

::

    ERROR at 41418.917 ns: eg1: gap of 30 cycles before beat 32 although the decoder was ready, with no write of the beat accepted from edge 43839 to 43910
    ...
    ERROR at 44105.524 ns: eg0: gap of 30 cycles before beat 32 although the decoder was ready, with no write of the beat accepted from edge 46688 to 46759
    case_egress_gap_behind_beat0_stores: 8 of 14 streams with a gap, longest 30 cycles
    BENCH FAIL (8 errors)

The stream reads the link of its second slot with its read of beat 16 and needs it for beat 32.
The read goes through only when the stores stop, so the gap grows with their number. A scratch
sweep of the case in the xor run gave no gap with 16 stores, 6 cycles with 24, 14 with 32 and 30
with 48 (stores from 12 cycles after the request), in 8 of the 14 trials wherever there was a gap.
The RTL is not changed in this release, so the release run stays failing as a listed miss, with
rows ``sbm_top:bench`` and ``sbm_top:gatesim`` in ``signoff/pending``. The gate-level runs were not
made, because no netlist of ``26796b0`` has been built, and the row says so. While the release run
fails, sign-off's mutant check, which needs every run to pass without a mutant, can't score the
bench, and ``make bench-occupancy`` stops on the release run. ``signoff run signoff/sbm_top.toml
--only design,bench`` gives ``OPEN bench`` with the release run as the only failure, matched by the
pending row, and takes every recorded figure from the other runs.

Checks of the checks
--------------------

Each new check was seen to fail, on release 1.2's RTL or in a scratch copy of the bench:

=============================================== ========================================= ====================================================
Check                                           Bad input                                 Result
=============================================== ========================================= ====================================================
response of the case behind ingress lookups     release 1.2's RTL                         commands run fails: ``EXTEND inside a run of 200
                                                                                          beats 0 responded 193 cycles after its acceptance,
                                                                                          the bound behind ingress lookups is 31``
commands accepted inside the run                release 1.2's RTL                         ``7 of the 8 commands planned inside a run of 200
                                                                                          beats 0 were accepted after its last beat``
commands inside the run answer OK               SHARE from an unallocated plane           ``command 1 inside a run of 200 beats 0 answered
                                                                                          SOURCE_INVALID``
no egress traffic near the case                 a request on egress 1 before each run     ``bench: egress traffic near a run of beats 0 with
                                                                                          commands``
response under traffic                          release 1.2's RTL                         release run fails: ``RELEASE (command 580, status
                                                                                          OK) under traffic responded 68 cycles after its
                                                                                          acceptance, the bound is 44``
response without contention                     EXTEND time set to 28                     workload run fails: ``EXTEND (command 1, status OK)
                                                                                          without contention responded 29 cycles after its
                                                                                          acceptance, the bound is 28``
answers held to the 10-cycle first-beat check   the count taken on error answers only     workload run fails: ``no answer of the workload was
                                                                                          held to the 10-cycle first-beat check``
=============================================== ========================================= ====================================================

Every run now prints ``answers held to the 10-cycle first-beat check: N``, the answers without
contention (no ingress beat accepted from 34 cycles before the request, the other port idle).
On release 1.2's RTL the workload run holds 27, the xor run 51, the ring run 13, the release run
15, the commands run 6, the others 2 or 3, and the three random runs none, because their ingress
is never quiet for 34 cycles. Only the workload run fails on none.

Run time
--------

The twelve runs of ``c6b89b6`` and of this record's bench were run in turn on the same machine.
The processor time of each run, the smallest of six repeats, adds up to 3.31 s before and 3.43 s
after (commands run 0.64 and 0.71 s, release run 0.50 and 0.54 s). ``make bench`` took 3.6 to
5.2 s before and 3.8 to 5.5 s after, as the machine's load changed. The case and the check after
it take the commands run from 56 to 59 us of simulated time.

With the ingress check above, the twelve runs of ``26796b0`` were timed against those of its own
bench (whose commands run fails) on 2026-12-23, on a machine with a load average of 5 to 6. The
processor time, the smallest of twelve repeats of each run, adds up to 3.66 s against 3.90 s
(commands run 0.74 and 0.73 s, xor run 0.69 and 0.81 s), a difference within the load's noise.
``make bench`` took 4.6 to 5.7 s. With the gap case in the release run, the twelve runs take
3.74 s of processor time (release run 0.61 s against 0.56 s, and 46 us of simulated time against
41 us), and ``make bench`` 4.6 to 5.1 s.

Not run
-------

Sign-off was not run. Its gate-level runs, coverage and mutants have not seen the new case or
monitor, and on the netlists of release 1.2 the commands and release runs will fail as they do on
the RTL. The bounds under traffic are derived for the fix, not proved in the RTL, and the bench
takes a walk as pending after the end of every hold of a released plane, the last holder's or
not, so it applies the loosest column more often than needed. Only the case holds commands behind
ingress lookups alone to the tighter bound of one cycle per memory access.

The bench has no mark of its own for full bank queues in the random runs, so they are held to the
lookup rule throughout. None of their drops came from a full queue here, but one that did would be
reported as a fault. No run or probe kind starts a full pass while a command waits, so the
148-cycle pass is not tried (the longest seen is 146). The deferred return is checked only through
commands issued ``RETURN_CYCLES`` + 10 cycles after the last holder ends. A return without other
walks takes 14 cycles (``doc/plan.rst``), so a model that allows only 3 still passes every run, and
an RTL that took up to about 12 cycles longer than 154 would pass too. Sign-off was not run for the
new check either, so its gate-level runs, coverage and mutants have not seen it.

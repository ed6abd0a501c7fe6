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
third edge). A response without contention is held to the time of its kind. A command is without
contention when no ingress beat was accepted from 34 cycles before it, and no egress request or
answer was seen from 100 cycles before it (a held plane's decrement walk can follow the last beat
by that much), until its response. The times come from the context table's arbitration and were
seen exactly on an idle block. They stand once, as localparams at the top of ``tb/sbm_bench.sv``:

=============================================== ==========================
Kind                                            Without contention
=============================================== ==========================
NOP, OPEN, undefined opcode, refusal by a check 2
of a context or plane
EXTEND refused NO_SLOTS                         3
EXTEND done                                     29
SHARE refused COUNT_LIMIT                       9
SHARE done                                      25
RELEASE done, walking n planes                  5 for n = 0,
                                                9 + 9n otherwise
=============================================== ==========================

A RELEASE walks each plane of the context that is allocated and not held by an egress port. The
bounds under traffic are not set yet, so a response under traffic is timed but not held. Every run
prints, per kind, how many responses it timed and how many it held, with the longest of each.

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

``make bench-commands`` with the RTL of release 1.2 (unchanged since ``05bc767``), run on
2026-12-23, fails. The first EXTEND of each run waits for the run to end, and the other commands
are accepted after it::

    ERROR at 56202.328 ns: EXTEND inside a run of 200 beats 0 responded 193 cycles after its acceptance, the bound behind ingress lookups is 31
    ERROR at 56202.328 ns: 7 of the 8 commands planned inside a run of 200 beats 0 were accepted after its last beat, the last 153 cycles after
    FIGURE command_backlog_cycles_200 193
    ERROR at 56944.469 ns: EXTEND inside a run of 400 beats 0 responded 393 cycles after its acceptance, the bound behind ingress lookups is 31
    ERROR at 56944.469 ns: 15 of the 16 commands planned inside a run of 400 beats 0 were accepted after its last beat, the last 335 cycles after
    FIGURE command_backlog_cycles_400 393
    FIGURE command_backlog_cycles 393
    BENCH FAIL (4 errors)

The response grows with the run. The four-state simulator gives the same errors. The other eleven
runs pass, and every response without contention meets its time exactly (29 for EXTEND, 25 for
SHARE, 45 for a RELEASE of four planes, 9 for COUNT_LIMIT, 3 for NO_SLOTS, 2 for the rest). The
case stays in the commands run as a listed miss until the RTL is fixed.

With the fix
------------

The fix lets the command unit take the context SRAM in a cycle that follows a lookup grant while
no egress port asks (command turn), and lets a walk read go ahead of the ingress's link read in
the cycle that follows one (walk turn). It is not in this branch. It was applied to a working copy
of this record's RTL on 2026-12-23 and all twelve runs were repeated with ``make bench``, with the
four-state simulator (``make bench-four-state``) and with ``make bench-bank``:

======================================= ========================= ==============================
Figure                                  Release 1.2's RTL         With the fix
======================================= ========================= ==============================
``command_backlog_cycles_200``          193                       29
``command_backlog_cycles_400``          393                       29
run of 200 and 400 beats 0, accepted in 200 and 400 cycles        212 and 424 cycles
commands run                            BENCH FAIL (4 errors)     BENCH FAIL (36 errors)
other eleven runs                       pass                      pass
``plane_cycles``, ``first_beat_cycles`` 144, 10                   144, 10
``first_beat_backlog_cycles``           23                        23
first beat, longest over all answers    26 (xor run)              26 (xor run)
four-state simulator                    commands run fails        commands run fails, the same
                                                                  36 errors
bank bench (11 runs)                    pass                      pass (it holds none of the
                                                                  changed files)
======================================= ========================= ==============================

Every command inside the runs now answers within its time without contention, and the figure
stays at 29 for both run lengths. The commands run still fails, on the ingress instead::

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
command turn's cost or the RTL avoids it. An earlier form of the fix, with the command turn alone,
gave the same figures and the same 36 errors. With the fix, the first-beat probe
(``runs/first_beat_contention.rst``) fails for the same reason in its trials of commands inside
runs of beats 0.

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

``make bench`` took 3.6 to 4.3 s for the twelve runs of ``c6b89b6`` and 3.8 to 4.5 s with this
record's bench, one after the other on a loaded machine. Their processor time, the smallest of
three repeats, was 3.60 s and 3.71 s, the commands run 0.68 s and 0.70 s. The case and the check
after it take the commands run from 56 to 59 us of simulated time.

Not run
-------

Sign-off was not run. Its gate-level runs, coverage and mutants have not seen the new case or
monitor, and on the netlists of release 1.2 the commands run will fail as it does on the RTL. The
bounds of a command response under traffic are not set, so the monitor times those responses and
holds none of them; only the case holds commands under traffic, behind ingress lookups alone.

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
third edge), and holds it to the bound of its kind. The bounds come from the context table's
arbitration, and the figures without contention were seen exactly on an idle block. They stand
once, as localparams at the top of ``tb/sbm_bench.sv``:

=============================================== ================== ===========================
Kind                                            Without contention Under any traffic
=============================================== ================== ===========================
NOP, OPEN, undefined opcode, refusal by a check 2                  2
of a context or plane
EXTEND refused NO_SLOTS                         3                  3
EXTEND done                                     29                 none
SHARE refused COUNT_LIMIT                       9                  none
SHARE done                                      25                 none
RELEASE done, walking n planes                  5 for n = 0,       none
                                                9 + 9n otherwise
=============================================== ================== ===========================

A response is without contention when no ingress beat was accepted from 34 cycles before the
command, and no egress request or answer was seen from 100 cycles before it (a held plane's
decrement walk can follow the last beat by that much), until the response. For the last four
kinds the bench adds a third class. Behind ingress lookups alone, that is when every ingress beat
in that window belongs to a context that was closed at its acceptance, each context memory access
of the command can wait one cycle, so the bound is the figure without contention plus the
accesses (EXTEND 2, SHARE 3, COUNT_LIMIT 1, RELEASE 1). Other traffic has no bound: egress lookups
in step with the ingress can keep the command unit off the context SRAM, and the ingress link read
that each stored beat 0 starts holds a walk back, for as long as the traffic lasts. Such
responses are timed and counted but not held to a number. Every run prints, per kind, how many
responses were held to a bound and how many were not, with the longest of each.

The case
--------

``case_command_backlog`` ends the commands run. Ctx 0 gets a complete plane, then two runs of
beats 0 of the closed ctx 3 (200 and 400 beats, one per cycle) each carry a round of EXTEND,
SHARE (of ctx 0's plane), RELEASE and OPEN of ctx 1 every 100 beats, the first 10 cycles into the
run. Every command must be accepted before the run's last beat and answer OK, and the monitor
holds each response to its bound behind ingress lookups (EXTEND 31, SHARE 28, RELEASE of two
planes 28, OPEN 2). The longest response inside each run is printed, to show whether it grows
with the run::

    FIGURE command_backlog_cycles_200 N
    FIGURE command_backlog_cycles_400 N
    FIGURE command_backlog_cycles N

Release 1.2's RTL
-----------------

``make bench-commands`` on the bench of this record with the RTL of release 1.2 (unchanged since
``05bc767``), run on 2026-12-23, fails. The first EXTEND of each run waits for the run to end, and
the other commands are accepted after it::

    ERROR at 56054.277 ns: EXTEND (command 946, status OK) responded 193 cycles after its acceptance, the bound is 31
    ERROR at 56202.328 ns: 7 of the 8 commands planned inside a run of 200 beats 0 were accepted after its last beat, the last 153 cycles after
    FIGURE command_backlog_cycles_200 193
    ERROR at 56624.792 ns: EXTEND (command 954, status OK) responded 393 cycles after its acceptance, the bound is 31
    ERROR at 56944.469 ns: 15 of the 16 commands planned inside a run of 400 beats 0 were accepted after its last beat, the last 335 cycles after
    FIGURE command_backlog_cycles_400 393
    FIGURE command_backlog_cycles 393
    BENCH FAIL (4 errors)

The response grows with the run (193 and 393 cycles). The four-state simulator gives the same
lines. The other eleven runs pass, and every response that they hold to a bound meets it: at most
2 cycles for the first kind, 3 for NO_SLOTS, 29 for EXTEND, 9 for COUNT_LIMIT, 25 for SHARE and 45
for a RELEASE of four planes. The case stays in the commands run as a listed miss until the RTL
is fixed.

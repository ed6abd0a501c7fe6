Release 1.2: the top bench's gaps, a fault of the egress check, and the top laid out again
==========================================================================================

Release 1.1 left the top open on its mutant score alone, 23 of 30, and its records named four
places where the top bench checked less than the interface promises: no run stored five reads in
a bank read queue, no figure bounded a decoder's first beat under contention, the rule that a
request 5 cycles after beat 143 of a write pass finds the plane complete was run only without a
backlog, and the bench failed gaps that the interface allows while it let the younger of two
streams slip once by any length. Release 1.2 closes these in the interface and the bench. One of
the new cases found a fault of the RTL, so the top was synthesized and laid out again, and a
second fault, in the flow's scan ordering, showed up on the new layout. Each is below with its run.

The details are in three records: ``runs/read_queue_full.rst`` (the five-deep queue),
``runs/first_beat_contention.rst`` (the first-beat bound, the gap rule, the egress check fault
and the probe figures) and this one (the whole job, the layout and the release runs).

Bench runs
----------

The bench keeps its twelve runs. What changed:

================================ =================================================== =====================================================
Run, case                        Drives                                              Checks
================================ =================================================== =====================================================
every run                        as before                                           every answer's first beat within 34 cycles of its
                                                                                     request, and within 10 without contention (no ingress
                                                                                     beat accepted from 34 cycles before the request, the
                                                                                     other port idle); a gap in a stream only behind a write
                                                                                     or XOR of its beat accepted in the window the interface
                                                                                     gives, and none for the younger of two streams that
                                                                                     meet; the number of allowed gaps is printed
``+test=xor``,                   40 XOR passes of beats 0 to 1 of two planes in      both streams' data, beats 0 to 5 of the XORed plane
``case_read_queue_full``         turn, one of them over beats 0 to 5; egress 1       against the XORs each may or must hold, every XOR
                                 streams the XORed plane from 45 to 47 cycles into   after the burst, the bank counters; bank 1's read queue
                                 the burst, egress 0 another plane 16 cycles before  of egress 1 stores five reads (seen by the probe)
``+test=xor``,                   50 one-beat XOR passes of beat 0 of two planes in   the first beat of egress 0's request at four offsets,
``case_first_beat_backlog``      turn while egress 1 streams the second plane, and   printed as ``FIGURE first_beat_backlog_cycles`` beside
                                 egress 0 requests the first 28 to 47 cycles in      the bound; both planes hold every XOR afterwards
``+test=release``,               100 beats 0 of a closed context back to back, a     the request is answered with a full, correct stream,
``case_check_under_beat0_flood`` request for a complete plane 30 beats in and a      because it is checked within 3 cycles, before the
                                 RELEASE of its context 6 cycles after the request   RELEASE
================================ =================================================== =====================================================

``make bench`` takes 3.9 s for the twelve runs on ``2ce3426`` (3.6 s on ``2275d3e``). The xor run
allows 3 gaps, all in ``case_read_queue_full`` (5 cycles before beat 4 of egress 1, behind an XOR
of that beat), and the other runs none.

Bank queue occupancy
--------------------

``make bench-occupancy`` runs the twelve runs under a probe top outside the sign-off bench and
prints the deepest stored entries of every bank queue. On ``7d88fc0`` (the same figures as on
``3e94ec1``), the maximum over the runs:

======== ===== ===== ===== =====
Queue    Bank0 Bank1 Bank2 Bank3
======== ===== ===== ===== =====
write    5     4     2     1
read0    3     1     1     1
read1    5     5     1     1
return0  5     5     5     5
return1  5     5     5     5
======== ===== ===== ===== =====

The write queue reaches 5 in the xor and core reset runs, the read queues 5 in the xor run and the
return FIFOs 5 in the workload, xor, release, core reset and random runs. Before the read-queue
case no read queue stored more than 3. ``doc/plan.rst`` (bank queue occupancy) derives why five
stored reads need two chained waits and the other stream's reads.

First beat under contention
---------------------------

The interface now states that the decoder captures the first beat of any answer at most 34 cycles
after the request is accepted, under any traffic it allows. ``doc/plan.rst`` (Latency) derives it:
the request is checked within 3 cycles; the egress's wait for the ingress's old beats (at most
three of the four that the ingress holds, one bank grant in every three cycles) sends the first
read by cycle 10; the read then waits behind at most the ninth grant of its bank, the last write
of its beat leaving in cycle 22; the decoder takes the beat 7 cycles after the grant, at edge 30;
and up to four reads of the other stream at the same sub-bank add a cycle each. The stream order
model's wait run bounds only the bank's wait, at 13 cycles.

============================================================ =========== =================================
Traffic                                                      First beat  Run
============================================================ =========== =================================
idle block                                                   10          ``+test=workload``
300 XORs of beat 0, request inside the burst                 16 and 17   ``+test=xor``, read under burst
XOR passes of beat 0 of two planes in turn, other port       23          ``+test=xor``, first-beat backlog
streaming the second plane                                               (``first_beat_backlog_cycles``)
about 135,000 requests in seven kinds of random and backlog  28          probe outside the bench, ``05bc767``
traffic                                                                  (``runs/first_beat_contention.rst``)
============================================================ =========== =================================

Plane complete under a backlog
------------------------------

No input holds beat 143 of a write pass in the ingress. The pass takes 143 cycles from beat 0, by
which time every write queued before it has been granted, and the pass alone gives each bank a
plain write every fourth cycle, which never uses up its credits. Beat 143 therefore leaves the
check stage in the cycle after its acceptance, and the interface and the plan say why. The probe
saw this in all 6,040 write passes on ``40af5d4`` and in all 1,505 of each seed on ``05bc767``.
The xor run's backlog cases request a plane 5 cycles after beat 143 of a pass that starts right
behind 16 to 40 same-beat XORs, and find it complete every time. The rule is argued and probed;
no run reaches full write queues at beat 143, because no input can.

Faults found
------------

The egress check. ``case_check_under_beat0_flood`` failed on the RTL of release 1.1: the context
table served the ingress's lookup of every beat 0 first, so 100 beats 0 back to back held an egress
request's check until they ended, a RELEASE accepted 6 cycles after the request won, and the
decoder got an error beat 73 cycles later for a complete plane. The miss was listed
(``e441745``) and the RTL fixed: an egress port that the ingress held back goes ahead of the
ingress until it is granted (``40af5d4``, and ``05bc767`` for the case where both ports wait), and
the ingress's beat 0 waits at its source, two cycles at most. The cost is stated in the interface:
a pass that starts one or two cycles after another beat 0 while a request waits can see ``ig_ready``
drop for up to two cycles and take 146 cycles. Passes presented as usual keep 144
(``plane_cycles``).

The scan ordering. On the first layouts of the fixed RTL, sign-off's equivalence check failed on
nine registers and one context-SRAM input, and every gate-level run failed on the final netlist::

    fail registers: 9 of 6341 registers' next states differ from the synthesised netlist:
    u_control.u_command.row[31], u_control.u_walk_queue.entries[107], ...
    fail macros: 1 of 1610 macro inputs differ from the synthesised netlist:
    u_control.u_context_table.u_heads.u_macro/wd_in[31]

The detailed-placed netlist was equal; the tree stage's was not. Detailed placement's repair had
put four loads of ``u_command.row[31]``, the last flip-flop of chain 1, behind
``scan_out_1_driver``, and the tree stage's chain ordering (new in 1.1) moved that driver to the
new last flip-flop of the chain, and the loads with it. On 1.1's placement no scan-out driver
carried other loads. The ordering now moves such loads to a copy of the driver first
(``b598e91``), and equivalence and every gate-level run pass on the final netlist. Before the cause
was found, setup repair without pin swaps was tried, on the guess that the repair's rebuilt logic
was at fault; the check failed the same way and that change was taken out.

The top laid out again
----------------------

The RTL change made the top a new placement draw. Its hold share went from 3.49% to 5.32%,
against the 5.0% that release 1.1 met. Two flow changes address the cause:

* The hold margin of the repairs after the tree and at global route is 10 ps instead of 15
  (``81756c5``). The margin covers part of the drop from global to detailed routing, which was 3 to
  10 ps on the worst endpoint, and the ECO stage mends the few endpoints left under its 9 ps target
  on the routed wires. On the same placement the share fell from 5.32% to 4.00%.
* The egress units' clock gates are aligned with the spine's east return registers after the tree
  (``eeedaf0``). The largest hold classes were the spine's return beats into the egress units and
  the decoders' ready inputs into the skid registers, because the egress units' gated branches came
  35 to 39 ps after the spine's registers on global routes. Each egress gate now moves up its own
  branch to the net that brings its registers closest to the spine's (32.8 and 35.9 ps of lag
  before, 5.8 and 0.2 ps after, in ``reports/9_clock_tree.rpt``). On one placement the share fell
  from 5.08% to 3.42%.

With the scan fix as well, the final layout of ``2ce3426`` (``make gds-top spef-top THREADS=8``):

=========================================== ======================= =======================
Figure                                      1.1 (``f3cd087``)       1.2 (``2ce3426``)
=========================================== ======================= =======================
hold buffers, share of cell area            3.49% (2,384 cells)     3.07% (2,054 cells)
cells, final layout                         35,913                  34,280
standard-cell area                          5,150.5 um2             5,051.6 um2
flow setup and hold after the ECO           +46.2 ps, +15.7 ps      +44.0 ps, +9.4 ps
ECO changes                                 4 delay cells           none
load and idle power, typical                80.77 mW, 6.69 mW       80.73 mW, 6.81 mW
idle ratio                                  8.3%                    8.4%
clock insertion, top                        at most 504 ps          at most 493 ps
=========================================== ======================= =======================

The hold share is again that of the flow's one placement draw, and the draws of this job moved it
between 3.07% and 5.32%.

Mutants
-------

The draw is that of releases 1.0 and 1.1. Before this job the top's bench caught 23 of 30, and 16
of 20 in control logic. A partial sign-off run (``--only design,bench,coverage,mutants``) on
``81756c5`` caught 24 of 30 and 16 of 20: survivor 4 is caught by ``case_read_queue_full``
(``egress 1: ctx 17 plane 0 beat 25 returned 0xfeb1..., expected 0x9d0c...``). Survivors 7, 9, 11,
18, 25, 27, 95, 96, 102 and 104 were run against every new case and none catches them; the pending
reason gives, for each, what it changes and why no port that the specification fixes shows it.
Coverage in the same run: lines 99.847% (1,303 of 1,305), branches 99.315% (580 of 584).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on ``2ce3426`` (50 minutes, the top rebuilt
from synthesis, the bank from synthesis to the same DEF as 1.1) wrote ``runs/signoff.csv``. The
top's report, in short::

    PASS  equiv        6 of 6 items passed, 118 s
    PASS  slack        48 of 48 items passed, 120 s
    PASS  bench        16 of 16 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 212 s
    PASS  gatesim      24 of 24 items passed, 320 s
    PASS  ir           2 of 2 items passed, 942 s
    OPEN  mutants      1 of 2 items passed, 1437 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2148 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sbm_top (not signed off): 28 passed; open: mutants; not applicable: frozen,
    antenna, rebuilt, faults, record

``sbm_bank`` gave ``SIGNOFF PASS sbm_bank: 28 passed``, and every own check passed. The top's
figures: setup +44.2 ps at SS and hold +8.5 ps at FF (``ring_in_data[3]`` into the ring node's
port register), shift setup +508.3 ps, coverage 99.85% of lines and 99.32% of branches, IR drop
2.40% (VSS) and 1.98% (VDD) at 285.8 mW, 23,368 synthesized and 34,280 placed cells, and
``first_beat_backlog_cycles`` 23. Flat timing gave setup +29.9 ps (SS) and hold +11.2 ps (FF),
the 22 bank budgets held (closest: write data 513.5 ps against 620), and the clock table passed
with at most 493 ps.

Release runs
------------

On ``c96b512``, in a clean clone with an empty build folder, one command each:

========================================== ======= ==============================================
Run                                        Time    Verdict
========================================== ======= ==============================================
``make signoff``                           50 min  ``SIGNOFF PASS sbm_bank: 29 passed`` (record
                                                   included); ``SIGNOFF OPEN sbm_top (not signed
                                                   off): 29 passed; open: mutants`` (record
                                                   included, 22 of 22 figures met); every own
                                                   check passed; ``make signoff: both sign-off
                                                   runs ended without a failure outside the
                                                   pending list, and every own check passed``
``make handoff check-handoff``              1 min   ``HANDOFF SDC ... PASS, within 1 ps at SS setup
                                                   and FF hold`` for both levels and both modes
``signoff run signoff/sbm_bank.toml        10 min  ``SIGNOFF PASS sbm_bank: 29 passed``
--release``
``signoff run signoff/sbm_top.toml         35 min  ``SIGNOFF FAIL sbm_top (not signed off): 29
--release``                                        passed; failed: mutants``, since the release
                                                   bar allows nothing open
========================================== ======= ==============================================

The clean run rebuilt both levels from synthesis with the default four threads and met every
figure that the record run wrote with eight: top hold buffers 3.07%, flat timing setup +29.9 ps
and hold +11.2 ps, 22 bank budgets held, idle ratio 8.4% (6.814 mW over 80.734 mW), clock
insertion at most 493 ps. CI (``.ci/run`` with an empty home folder) passed on ``869e902`` in
16 minutes.

Not run or left open
--------------------

* The first-beat bound of 34 cycles is derived and probed, not proved. The probe's figures come
  from scratch tops outside the repository, and no make target repeats them.
* Beat 143 of a write pass under full write queues is argued, because no input sequence reaches
  that state.
* The new check of the scan ordering, a foreign load further down the path to a scan port, has not
  been seen to fail on a bad input.
* Under a run of beats 0, EXTEND, SHARE and RELEASE wait for the context memory until the run
  ends (up to about 200 cycles in runs of 200 beats 0), because every lookup goes before the command
  unit. The interface sets no bound on a command's response.
* The egress gate alignment adds no check of its own; ``reports/9_clock_tree.rpt`` prints each
  gate's lag before and after.

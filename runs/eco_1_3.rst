Release 1.3: spares, the command bound and the late fix of the top
===================================================================

Release 1.3 adds spare cells to both levels, records that spared layout as the base, bounds every
command response in the RTL, and takes the RTL fix into the top as a patch of the base layout. The
bank ships its base layout unchanged. Commands were run with ``THREADS=8`` unless a line says
otherwise.

Spares
------

``flow/6_spares.tcl`` (commit ``1151ee5``) runs after global placement. It bins the level's
registers on a 6 um grid, puts one cluster at the middle of each named unit (the context table,
the command unit and the reference unit at the top; the write queue, both read queues and both
return stages in the bank), then adds clusters by greedy cover until every register lies within
36 um of a cluster's first cell, and more in the densest bins until the spares reach 1.3% of the
cells placed so far. Each cluster holds 18 spares and a tie cell: two ``DFFHQNx1`` (the design's
flip-flop; its reset is synchronous, in the logic), two ``NAND2x1``, two ``NOR2x1``, two
``INVx1``, ``BUFx2``, ``BUFx4``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``XOR2x1``,
``AO22x1``, ``HB2xp67`` and ``HB3xp67``, all RVT. Gate inputs hang on the cluster's ``TIELOx1``,
outputs are open, gates, ties and tie nets are dont_touch. The flip-flops take the core clock and
are left to the tree builder, which hangs them on its leaves; they are plain flip-flops, so the
stitching leaves them out of the chains.

``make figures-bank figures-top`` counts them on the final layouts (record run of the base,
``2cfc6da``):

==================================  ==========================  ==========================
Figure                              ``sbm_bank``                ``sbm_top``
==================================  ==========================  ==========================
clusters                            15                          22
spare cells (of all cells)          270 of 22,109 (1.22%)       396 of 35,379 (1.12%)
every type in every cluster         yes, 14 types in 15         yes, 14 types in 22
area                                30.4 um2                    44.6 um2
leakage at TT (state mean)          34.6 nW                     50.7 nW
register farthest from a cluster    35.4 um (``port_wr_data``)  38.3 um (``u_ingress.capture``)
==================================  ==========================  ==========================

Leakage per type at TT, from the kit's Liberty: ``DFFHQNx1`` 0.23 nW, ``XOR2x1`` 0.23,
``BUFx4`` 0.24, ``OA21x2`` 0.18, ``AND2x2`` and ``OR2x2`` 0.15, ``BUFx2`` 0.14, ``AO21x1``
0.12, ``AO22x1`` 0.11, ``NAND2x1`` 0.09, ``NOR2x1`` 0.08, ``INVx1`` 0.05, the delay cells 0.04.
The spare flip-flops are clocked: 74 at the top and 30 in each bank, which the idle-power figure
below includes.

The base
--------

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on ``1151ee5`` (55 minutes), records committed
as ``2cfc6da``, the 1.3 base. The RTL is release 1.2's.

=====================================  ============================  ============================
Figure                                 Release 1.2 (``2ce3426``)      1.3 base (``2cfc6da``)
=====================================  ============================  ============================
``sbm_bank`` verdict                   SIGNOFF PASS                  SIGNOFF PASS (28 passed)
``sbm_top`` verdict                    OPEN on mutants alone         OPEN on mutants alone
mutants, top                           24 of 30, 16 of 20            24 of 30, 16 of 20
top setup SS / hold FF                 +44.2 / +8.5 ps               +54.5 / +10.9 ps
bank setup SS / hold FF                +46.0 / +11.8 ps              +46.9 / +11.6 ps
top cells, cell area                   34,280, 5,051.6 um2           35,379, 5,164.3 um2
top hold buffers of cell area          3.07% (2,054 cells)           4.71% (3,240 cells)
bank hold buffers                      1.84%                         1.51% (741 cells)
flat timing SS setup / FF hold         +29.9 / +11.2 ps              +40.5 / +6.1 ps
bank port budgets                      22 held                       22 held
clock table, worst insertion           493 ps (hierarchy)            516 ps (``u_bank0``)
hierarchy skew, ``clk``                70 ps                         88 ps
IR drop, top                           2.40%                         2.41%
idle over load power                   8.4%                          9.2% (7.52 over 81.51 mW)
scan                                   25 chains                     25 chains, 26,648 flip-flops
=====================================  ============================  ============================

The top's hold share came out at 4.71%, under the 5.0% target but well above 1.2's 3.07%: the
spares change the placement draw, and ``runs/top_release_1_2.rst`` gave the spread of draws as
3.07% to 5.32%.

The command bound
-----------------

``runs/command_backlog.rst`` holds the bench side. On release 1.2's RTL ``case_command_backlog``
fails: the first EXTEND inside runs of 200 and 400 beats 0 answered after 193 and 393 cycles, and
7 of 8 planned commands were accepted only after the run. The release run's flood case failed the
new monitor too (RELEASE 68 cycles against 44).

The fix (``26796b0``) gives the command unit the context SRAM in a cycle after a lookup grant
while no egress port asks (command turn), and a walk read the reference unit's register file in
the cycle after an ingress link read (walk turn). Version 1 of the turn, which needed an ingress
grant in the cycle before, was found by derivation and simulation to starve a command under
egress lookups 3 cycles apart (292 cycles), and walks still starved behind stored beats 0, so it
never reached the repository. A new bench case, ``case_egress_gap_behind_beat0_stores``, then
found that an egress stream's link read waited behind the ingress's link reads of stored beats 0
(a 30-cycle gap before beat 32 in 8 of 14 streams, on release 1.2's RTL too), which the gap rule
forbids; ``d2eda30`` lets a waiting egress link read go first in the cycle after an ingress link
read. ``doc/interface.rst`` states every command's bound and ``doc/plan.rst`` derives them.

After the fix ``command_backlog_cycles`` is 29 at 200 and at 400 beats 0 (the bound of EXTEND
without contention is 29, under any traffic 141), every response of every run meets its bound,
``plane_cycles`` is 144, ``first_beat_cycles`` 10, the worst pass 146 cycles against the 148 that
the interface now allows, and ``make bench-first-beat`` gives 91,488 requests with a worst first
beat of 28 cycles against 34.

The patch
---------

The top's final layout is a patch of the base. The flow rebuilds the base from the base commit's
own files (``git archive`` of ``BASE_COMMIT`` into ``build/base/``, its own ``make gds-top``), and
the rebuilt DEF of both levels equalled the record run's byte for byte. Then:

1. ``flow/15_eco_inputs.tcl`` writes the base's netlist and every cell's place.
2. ``scripts/eco_patch.py`` simulates both netlists on 16,384 patterns at every register's next
   state, clock-gate enable, macro pin and output, with registers, macro outputs and inputs as
   shared cut points (matched by name), each pattern chunk with its own bias per signal. 597 of
   8,519 endpoints changed (below). It then searches, round by round, for a base net whose loads,
   given the function of a net of the new netlist (or the base net gated by a small new
   function), mend the most endpoints, and builds that function from base nets. The patched
   netlist goes to the equivalence checker against the synthesized one; where it finds a
   difference, the solver gives a pattern on which the named point differs, and the search runs
   again with it.
3. ``flow/15_1_patch.tcl`` makes the connections and saves ``15_1_patch.odb``; the netlist it
   writes is proved equal to the synthesized one before routing (``eco_check`` stamp).
4. ``flow/15_2_route.tcl`` routes the touched nets incrementally; ``flow/15_3_timing.tcl``
   extracts, times both modes at SS and FF and repairs.

Changed endpoints by unit (the patch's registers; the count is of flip-flops, or pins):

=====================================  =========================================================
Unit                                   Endpoints
=====================================  =========================================================
ingress                                ``check`` (269), ``queue`` (209), ``queue_*`` (6),
                                       ``check_*`` (8), ``link_request``, ``link_wait``,
                                       ``link_discard``, ``ig_ready_reg``
reference unit                         walk issue and update registers (47), ``link_done``,
                                       ``link_parity``, register file read address and enable
                                       (16 pins)
context table                          ``lookup_*``, ``done_plane``, SRAM address and write (6 pins)
command unit                           ``state`` (5), ``status``
holders, walk queue, egress            ``holder_*`` (5), ``read_pointer``, ``used`` (7),
                                       ``link_request`` of both ports
=====================================  =========================================================

Three patches on the spares alone, each proved equal to the synthesized netlist and routed without
a router violation, missed setup at SS:

==  ==========================================================  ======  =========  =============
#   Patch                                                       Spares  Nets       Setup at SS
==  ==========================================================  ======  =========  =============
1   RTL of ``26796b0``, each spare the nearest free one of its  25      4 replaced -250.1 ps
    form (version 2 of the command turn)
2   the same, all spares of a function from the nearest         26      4 replaced -257.2 ps
    cluster that holds them
3   command turn from registers alone (held-back egress ports   41      5 replaced -979.6 ps
    in place of their requests), nearest spares
==  ==========================================================  ======  =========  =============

In the first, the worst path runs from an egress port's ``lookup_wait`` through the patch (AO22,
NOR2, AND2, NOR2 in clusters 8, 0 and 18, 62 to 113 ps each at x1 RVT with wires of 12 to 13 fF
between clusters) into the ingress queue's write enable, whose buffer tree has 8 stages. The
changed function sits on the context table's lookup grant, which was already on the top's
critical path (base slack +54.5 ps), and decomposing the new netlist's gates into the spare forms
made it four to eight gates deep. The second attempt kept the cells together where a cluster held
them, but no cluster holds a whole function. The third moved the turn's condition to registers in
the RTL, which made the patch wider and deeper. So 1.3 ships the fix as a patch that moves no
base cell: the changed functions are copies of the new netlist's gates in LVT placed at their
loads (23 cells), the fill around them is placed again, and the setup repair sizes and buffers the
patch's cells, swaps threshold voltages in place, gives 14 ingress queue registers their clock
through one ``BUFx2`` (their hold at FF had 25 to 34 ps, the paths they launch 670 ps) and puts
delay cells ahead of hold endpoints. Sign-off's ``frozen`` check keeps the base's placement, ports,
pins, pin order and outline, which pass, and the base layers, which fail on the 23 added cells, the
fill that they replace and the 20 cells swapped in place (``sbm_top:frozen:base_layers`` in
``signoff/pending``).

The shipped patch (``make eco-top``, rounds in ``build/sbm_top/eco/patch.log``): 597 changed
endpoints mended in six rounds by 23 new cells (7 inverters, AO21, AO221, AO331, OA331, AND2 to
AND4, OR2, NOR2, AO32, all LVT), 6 base nets replaced and 26 loads moved, proved equal to the
synthesized netlist on the second attempt (the first found a difference at the ingress root
gate's enable, which random patterns had not shown). The stage's own timing: setup -56.9 ps
before the repair and +4.9 ps after, hold +11.3 ps at FF against the 9.0 ps target; the repair
sized 2 of the patch's cells, swapped 5 cells' threshold voltage and then 15 cells on the 14
failing paths, flip-flops among them, in place. A first repair that clocked 14 ingress queue
registers one buffer later (``168e0ab``) met setup too, but broke the clock table's 80 ps skew
(87 ps) and was replaced.

The scan chain
--------------

In the first record runs of the patched top (``f0a3cf4``, and ``5a2ab93`` below) chain
``scan_in[3]`` failed the own shift check, 250 of 512 bits out wrong, while the base's chains
shifted. The patch search holds ``scan_en`` low, where a scan flip-flop's ``SI`` does not count,
and the round that replaced ``net7618`` had moved all its loads, the ``SI`` of
``u_ingress.link_discard`` among them, so in shift mode that flip-flop took the patched function
in place of its neighbour's output. The equivalence check could not see it for the same reason.
Since ``8d22cd3`` the search moves no ``SI`` or ``SE`` pin and stops if a patch would. The same
six rounds then move 26 loads in place of 27, and ``make scan-shift-top`` passes on all 25 chains
(26,648 flip-flops). The stage's timing on that patch: setup +5.7 ps at SS, hold +11.3 ps at FF.

First record run
----------------

``make signoff SIGNOFF_RECORD=--record`` as one command in a clean clone of ``5a2ab93`` with an
empty build folder (55 minutes; threads as the Makefile sets them, 4), records committed as
``708d23b``. The base rebuilt there at 4 threads equalled the 8-thread base, and the final top
equalled the one built in the working copy.

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
``sbm_bank``                          SIGNOFF PASS, 28 passed; setup +46.9 ps, hold +11.6 ps
``sbm_top``                           SIGNOFF OPEN: 29 passed, open: mutants (24 of 30, 17 of 20)
``frozen``                            PASS, 5 of 5 (placement, ports, pins, pin order, outline)
top slack                             setup +18.8 ps (SS), hold +11.0 ps (FF)
top cells, cell area                  35,402, 5,166.5 um2; hold buffers 4.70%
flat timing                           SS setup +4.9 ps, FF hold +6.1 ps; 22 bank budgets held
clock table                           insertion at most 516 ps; top skew 56 ps, hierarchy 88
idle over load power                  9.2% (7.52 over 81.52 mW)
IR drop                               2.41% at 286.6 mW
scan shift                            bank 5 chains pass; top FAIL, chain ``scan_in[3]`` (fixed
                                      since, above)
====================================  ==========================================================

Record run of the final candidate
---------------------------------

``make signoff SIGNOFF_RECORD=--record THREADS=8`` on ``f10fbd2`` in the working copy's build
folder, where only the top's SPEF was rebuilt (67 minutes, 18 of them the root gate proofs). The
top's layout is the one that ``8d22cd3`` wrote. Both verdicts, from the runs' last lines::

    SIGNOFF PASS sbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sbm_top (not signed off): 28 passed; open: mutants, frozen; not applicable: antenna, rebuilt, faults, record
    OPEN  frozen       5 of 6 items passed, 187 s
    OPEN  mutants      1 of 2 items passed, 1502 s

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
``sbm_bank``                          SIGNOFF PASS, 28 passed; setup +46.9 ps, hold +11.6 ps
``sbm_top``                           SIGNOFF OPEN: 28 passed, open: mutants (24 of 30, 17 of
                                      20) and ``frozen`` (base layers)
``frozen``                            5 of 6: placement, ports, pins, pin order and outline
                                      pass; base layers fail on 161 changes (23 cells added, 20
                                      resized in place, and the fill they replace); 109 nets
                                      rerouted, no cell moved or removed
top slack                             setup +19.0 ps (SS), hold +11.0 ps (FF)
top cells, cell area                  35,402, 5,166.5 um2; hold buffers 4.70%
flat timing                           SS setup +5.7 ps, FF hold +6.1 ps; 22 bank budgets held
clock table                           insertion at most 516 ps; top skew 56 ps, hierarchy 88
idle over load power                  9.2% (7.52 over 81.52 mW)
IR drop                               2.41% at 286.6 mW
scan shift                            bank 5 chains, top 25 chains (26,648 flip-flops) pass
root gate proofs                      18 of 18 proved
====================================  ==========================================================

Sign-off's equivalence step on survivors 9, 25 and 27 again left an empty log under its 20-second
CPU limit, so that part of the mutant row stays ``tool:``.

Release runs
------------

On ``6736a98``, the records commit, in a clean clone with an empty build folder and no network,
one after another:

========================================== ======= ==============================================
Run                                        Time    Verdict
========================================== ======= ==============================================
``make signoff``                           85 min  ``SIGNOFF PASS sbm_bank: 29 passed`` (record
                                                   included, 16 of 16 figures met); ``SIGNOFF OPEN
                                                   sbm_top (not signed off): 29 passed; open:
                                                   mutants, frozen`` (record included, 23 of 23
                                                   figures met); every own check passed, the 18
                                                   root gate proofs among them; ``make signoff:
                                                   both sign-off runs ended without a failure
                                                   outside the pending list, and every own check
                                                   passed``
``make handoff check-handoff``              1 min   ``HANDOFF SDC ... PASS, within 1 ps at SS setup
                                                   and FF hold`` for both levels and both modes
``signoff run signoff/sbm_bank.toml        13 min  ``SIGNOFF PASS sbm_bank: 29 passed``
--release``
``signoff run signoff/sbm_top.toml         38 min  ``SIGNOFF FAIL sbm_top (not signed off): 29
--release``                                        passed; failed: mutants, frozen``, since the
                                                   release bar allows nothing open
========================================== ======= ==============================================

The clean run rebuilt the bank, the base from ``2cfc6da``'s files and the patched top with the
default four threads. Its patch and final top DEF equalled those of the record run byte for byte,
and it met every figure that the record run wrote. The release run of the bank overlapped the
clean run's root gate proofs by ten minutes.

Not run or left open
--------------------

* The late fix is not metal-only (``sbm_top:frozen:base_layers``), and the top's mutant score is
  24 of 30 against the bar of 26.
* Sign-off's equivalence step on survivors 9, 25 and 27 gives no verdict; the root gate proofs
  stand in, from reset only and with the ring domain as free inputs.
* The guard in ``scripts/eco_patch.py`` that stops a patch moving a scan pin has no bad input of
  its own, since the search no longer offers such a move; ``make scan-shift-top`` is the check
  that failed on the earlier patch.

Release 1.1: hold buffers and repeaters at the top
==================================================

Release 1.1 changes the layout flow alone: the RTL, the benches and the bench runs stay those of
release 1.0. This record compares the final layouts of both releases, says what set each class
of buffer, and lists every change that was tried, with its figures, whether it stayed or not.

- Release 1.0: the layouts of ``85b1030``, rebuilt for this record from a clean build folder at
  ``e0a5ac9`` (``make eco-top THREADS=6``), which reproduced its figures exactly.
- Release 1.1: the layouts of ``f3cd087`` (flow of ``b19615f``, pictures added), from
  ``make eco-top THREADS=8``.

Counts by class come from ``make buffer-classes-top`` and ``make buffer-classes-bank``
(``scripts/buffer_classes.tcl`` of ``b19615f`` run on both releases' databases, so that both
are split the same way). A hold buffer is a cell that hold repair named or a delay cell; a
repair buffer is any other buffer or inverter that synthesis did not make, less the clock tree,
the port buffers and the scan-out drivers. A buffer's class is the path that it sits on: a scan
link (its loads are scan inputs alone), an ingress input (an ``ig_*`` port within three gates
upstream), another input port, the banks' return data (a bank's ``ret*`` pin upstream), the write
beats of the west or east bank pair (a bank's ``wr_*`` pin or a pair write register downstream),
the return beats of the west or east pair (a pair return register upstream), or other.

Final layouts, class by class
-----------------------------

Top, final layout (``14_eco``), count and area in um2:

=============== ============= ============= ============= ============= ===================
Class           Hold, 1.0     Hold, 1.1     Repair, 1.0   Repair, 1.1   Saved, cells (um2)
=============== ============= ============= ============= ============= ===================
scan links      2,654 (180.2) 9 (0.7)       61 (4.9)      68 (5.4)      2,638 (179.0)
ingress inputs  491 (39.7)    851 (67.9)    64 (5.1)      73 (5.7)      -369 (-28.8)
other inputs    266 (15.9)    203 (14.9)    396 (43.6)    385 (41.3)    74 (3.3)
return data     2,014 (141.7) 609 (44.4)    387 (30.4)    319 (24.9)    1,473 (102.8)
write, west     23 (1.3)      257 (18.8)    387 (31.2)    393 (32.4)    -240 (-18.7)
write, east     2 (0.1)       73 (5.3)      1,209 (169.2) 1,897 (234.1) -759 (-70.1)
return, west    16 (0.9)      0 (0.0)       2,674 (240.0) 3,504 (270.8) -814 (-29.9)
return, east    89 (5.2)      236 (17.2)    3 (0.2)       4 (0.3)       -148 (-12.1)
other           1,828 (114.2) 146 (10.8)    2,472 (216.9) 2,517 (216.5) 1,637 (103.8)
total           7,383 (499.4) 2,384 (180.0) 7,653 (741.5) 9,160 (831.5) 3,492 (229.4)
=============== ============= ============= ============= ============= ===================

The top has 35,913 cells and 5,150.5 um2 of standard cells, against 39,611 and 5,409.6: 3,698
cells and 259.1 um2 fewer. The buffers of the table account for 3,492 cells and 229.4 um2 of
that; the other 206 cells and 29.7 um2 lie outside its classes (logic, clock tree, port buffers),
which this record did not split further. Hold buffers take 3.49% of the cell area
(9.23% in 1.0). Standard-cell power at typical from ``make idle-power-ratio`` is 80.77 mW under
load and 6.69 mW at idle (81.75 and 6.94 mW in 1.0), 8.3% against 8.5%. Of the saving, the top's
own cells give 0.96 mW under load (25.90 to 24.94 mW) and 0.25 mW at idle (3.47 to 3.22 mW), and
the four banks 0.03 and 0.00 mW. ``make power-classes-top`` prices the top's buffers by class in
the same windows (run on both releases' builds with the scripts of this record):

=============== ============== ============== ============== ==============
Class           Load, 1.0 (mW) Load, 1.1 (mW) Idle, 1.0 (mW) Idle, 1.1 (mW)
=============== ============== ============== ============== ==============
scan links      0.242          0.022          0.000          0.000
ingress inputs  0.145          0.261          0.000          0.000
other inputs    0.339          0.315          0.001          0.001
return data     0.504          0.309          0.000          0.000
write, west     0.352          0.395          0.000          0.000
write, east     1.807          2.012          0.004          0.006
return, west    2.686          2.660          0.003          0.003
return, east    0.015          0.050          0.000          0.000
other           1.947          1.824          0.003          0.004
total           8.038          7.848          0.012          0.014
=============== ============== ============== ============== ==============

Hold and repair buffers together save 0.19 mW under load and nothing at idle, where the gated
units hold still; the other 0.77 mW under load and 0.25 mW at idle come from the top's other cells
(logic, clock tree, port buffers), which this record did not split.

Bank, final layout: hold buffers 963 (68.0 um2, 1.84% of the cell area) against 1,120 (77.1 um2,
2.09%), all of the difference on scan links (156 against 312). The bank's 807 other hold buffers
delay its ``wr_data`` and control inputs into its port registers, as in 1.0. It has 21,930 cells
and 3,688.0 um2 (22,102 and 3,696.1 in 1.0).

What set each class
-------------------

Each cause below was read from the hold paths at FF on the global routes of the tree stage's
database (before any hold repair), from ``runs/top_hold_causes.rst`` for release 1.0.

Scan links. Chains were stitched along a serpentine by location before the tree existed, so that
2,215 of the top's 6,313 flip-flop to flip-flop links joined two leaves of the tree, and 989 of
those came within the repair's 15 ps margin of failing hold at FF. A link within one leaf never
does: the smallest hold slack of such a link was 17.6 ps. The chains are now ordered on the tree
once it is built (``flow/scan.tcl``, ``order_chains_on_tree``, at the end of the tree stage at
both levels). Each clock's scan flip-flops are walked down the tree, a leaf's flip-flops together
and nearest first, a branch's nearest subtree first, and the walk is cut into the chains at their
old lengths, so every chain keeps its ports, its length and its scan-out driver's polarity. At the
top, 226 links now cross between leaves (``build/sbm_top/reports/scan_links.rpt``), with at most
20.9 ps of skew; none fails hold before repair and 4 come within the margin, so no lockup element
is needed. The bank's chains cross 125 times. Scan-link hold buffers fell from 2,654 to 9 at the
top and from 312 to 156 in the bank. ``make scan-shift-bank`` and ``make scan-shift-top`` shift
every chain of the final netlists.

Ingress inputs. The ``-min 0`` input budget counts from a reference register's early clock
arrival, while the capture register is timed at its late one. On the tree stage's global routes
at FF, ``ig_data[41]`` reaches its capture register 316.3 ps after the edge (its reference clock
pin at 303.5 ps, port buffer 11.7 ps), against a capture clock of 345.5 ps, 8.0 ps of
uncertainty and 8.0 ps of hold time: 45.3 ps short, 60 ps with the 15 ps repair margin. Moving
the capture registers' clock 40 ps earlier would take them past the port-register skew bound
(30 ps from the mean), so the delay stays, in delay cells from ``HB2xp67`` up (below). The
class grew from 491 to 851 buffers, 416 of them after the tree's repair (432 in 1.0) and the
rest at global route; this record did not isolate why. The beats' next step, from the capture
registers into the check and queue registers, took about 1,270 hold buffers in 1.0 (counted as
other), and the whole "other" class holds 146 in 1.1.

Return data. Each bank's clock pin hangs on a free branch of the tree, and the bank's view gives
at least 204 ps from that pin to its ``ret`` outputs at FF. Against the spine's return registers,
behind the spine's gate, that left 14.1 ps of hold slack on the tree stage's global routes, under
the 15 ps margin, and what the repairs after the tree change widens it. In 1.0, 2,014 buffers
closed it; in 1.1, 609. No change of 1.1 aimed at this class, and it moves with the placement
draw: 430, 504 and 1,229 on the draws and variants below that share 1.1's tree stage.

Write and return beats. These are repair buffers, repeaters for slew and load on beats that
cross the middle column. The west pair's return registers (mean x 157 um) feed the egress units
at the east end of the spine (mean x 497 um), and the east pair's write registers stand west of
the column (mean x 109 um for both pairs' write registers), about 300 um from banks 1 and 3. 1.1
gave neither fewer repeaters: the west return run went from 2,674 to 3,504 and the east write
run from 1,209 to 1,897 (below for the causes). Their hold buffers moved between classes as the
tree moved.

Other. In 1.0 these were mostly the ingress's capture-to-check and capture-to-queue paths (about
1,270); 146 remain.

Changes that stayed
-------------------

Ordered as made. Figures are the top's hold share after global routing (``11_global_route``),
which the later stages kept within 0.01 point, on the flow's one placement draw unless said.

================================================= ============= =====================================
Change                                            Hold share    Other effects
================================================= ============= =====================================
1.0 flow, rebuilt                                 9.23%
chains ordered on the tree, top (1.0's bank)      6.08%         scan-link hold buffers 2,654 to 9
chains ordered on the tree, both levels           5.35%         bank 2.09% to 1.84%
delay cells from ``HB2xp67`` up, top              4.57%         see the draws below
west return run kept to M6 and M7                 3.49%         setup at global route -16.0 ps,
                                                                +6.6 ps after routing; repeaters
                                                                on the run about 3,035 without,
                                                                3,313 with
SRAM clock buffers by the SRAMs' clock pins       3.49%         reference files' lead -29 to +26 ps;
                                                                setup +46.2 ps after routing
ECO hold target 9 ps at the top                   3.49%         4 delay cells; flow FF hold +6.0 to
                                                                +15.7 ps; sign-off hold +4.8 to
                                                                +13.5 ps
================================================= ============= =====================================

Delay cells. At FF and light load ``HB1xp67`` gives about 13 ps for 0.058 um2, ``HB2xp67`` 20 ps
for 0.073, ``HB3xp67`` 28 ps for 0.087 and ``HB4xp67`` 36 ps for 0.102 (the kit's Liberty), so
a chain grown from the smallest cell pays the most area per picosecond. The hold repair at both
stages now takes only the second size up at the top. On the flow's draw this took the hold share
from 5.35% to 4.57% (``HB2`` to ``HB4``), against 5.70% with ``HB4`` alone and 4.93% with ``HB3``
and ``HB4``. On three other placement draws it made no difference (6.74%, 6.65% and 8.74%
against 6.63%, 6.26% and 8.85%). The same list in the bank left the bank at 1.62% but moved the
top to 5.53% through the bank's views, so the bank keeps every size.

SRAM clock buffers. The tree stage put each SRAM group's clock buffer below the macros. The
reference unit's register files have their clock pins at their top edge, 33 um up the channel
between them, so the buffer drove 105 fF through that channel: 70 ps of wire, a 164 ps slew at the
pins and the files clocked 29 ps after their registers, where the flow aims at 30 ps before. In
sign-off this was the top's worst hold, +1.0 ps into ``waddr_in[6]``. The buffer now stands past
the macros' edge nearest the pins, and the files lead by 26 ps.

ECO hold target. The ECO stage kept 5 ps of hold slack in its own timing, on the finding that
sign-off read the top up to 2 ps lower. On the 1.1 layouts sign-off read 1.2 ps lower on a ring
input (+4.8 ps against +6.0) and 4.9 ps lower on an SRAM input before the fix above. Release 1.1
is to keep 1.0's +6.8 ps, so the top's target is now 6.8 ps and 2.2 ps for that difference; the
bank keeps 5 ps.

Changes that were tried and dropped
-----------------------------------

================================================= ============= =====================================
Change                                            Hold share    Why dropped
================================================= ============= =====================================
tree evened out again on the global routes,       9.50%, 9.27%  skew of ``clk`` fell from 151.5 to
before the repair (two settings)                                123.2 ps, hold buffers did not fall
                                                                (against 9.23%)
tree built with the clock wires estimated on M2,  unchanged     the tree builder prices its trunks by
M3 or M4 instead of M5                                          their layers and gave the same tree
no hold repair after the tree, only at global     8.74%         1,693 more repair buffers, 1,277
route                                                           more cells (against 9.23%)
gates moved up the tree to the free net that      15.73%        moving a gate loads the free nets:
brings their registers onto the free registers'                 the second round moved them 33 to
mean, on global-route arrivals                                  103 ps, setup -111.6 ps
the same, only up the gate's own branch           5.23%         against 5.35% with the same scan
                                                                order: within the draw-to-draw
                                                                spread
regions: both ends of the spine, every beat       failed        setup -99.6 ps after the tree,
register of its pair and port                                   global route overflowed
regions: the pair registers alone                 failed        setup -148.9 ps after placement,
                                                                -122.5 ps after the tree, global
                                                                route overflowed
regions: the east pair's write registers alone    failed        setup -651 ps at global placement,
                                                                -146.6 ps after the tree
east write run on M6 and M7 with the west return  5.71%         on three draws 5.71%, 5.35%, 4.57%
run                                                             against 3.49%, 4.51%, 6.84% without
every net of the west return run (its repeaters'  3.61%         376 more repeaters on the run, 1,386
too) on M6 and M7 at global route                               more repair buffers in all
reference gate behind six small buffers, not      3.72%         lead +29 ps, but the clock table
three                                                           failed: registers and SRAMs 91 ps
                                                                apart (80), hierarchy 105 ps (100)
================================================= ============= =====================================

Regions. ``doc/plan.rst`` (spine registers by the data flow) derives where each pair's and port's
registers belong, and ``flow/regions.tcl`` makes the regions from ``place(regions)``. All three
sets made the top worse, for one cause: the spine's ends over the banks are also where the
egress's and ingress's control paths from their ports run. With the east pair's write registers
held there, ``eg1_ready`` (input budget 380 ps) reached the egress pop logic in the column through
a long, slow net (77 ps and a 233 ps slew at the port) and missed setup by 147 ps; with more
registers held, the band's horizontal layers overflowed at the banks' corners (x 406 um,
y 167 um). No region is set in 1.1, and the east pair's write registers stay where placement puts
them.

Long runs. ``place(long_runs)`` keeps the west pair's return registers' nets to M6 and M7, whose
resistance per um is 58% and 62% of M4's and about a third of the estimate that repair uses for
other signals. The layer range reaches the registers' own nets and the buffers that detailed
placement's repair puts on them, not the repeaters that later repairs add. On the final flow's
global routes the run lies 28% on M6, 36% on M4 and 25% on M2, against 24%, 37% and 29% without
the layer range. Repair still places the repeaters, about one each 50 um along the run: 3,504 in
1.1, against 2,916 with the final flow less the layer range (same draw) and 2,674 in 1.0. The
setting stays for the hold share, 3.49%, 4.51% and 6.84% on three draws with it against 4.57%,
6.74% and 6.65% without (both before the SRAM clock change). Since it moves so little wire, that
difference may be the draws' own spread rather than its effect. Its cost is the repeaters, and the
west return run is not planned beyond its layers: where its repeaters go is left to repair.

Placement draws
---------------

The flow places with one fixed draw. The hold share at global route on two other draws of the
final flow (``global_placement -random_seed`` 2 and 3, a change made for this comparison alone)
was 4.54% and 6.27%, against 3.49% on the flow's draw. The earlier flows gave 6.26% to 8.85% on
such draws. Release 1.1's figure is the flow's draw; another placement can miss the 5.0% target.

Worst paths and sign-off
------------------------

Worst paths in sign-off's slack check, from ``make signoff SIGNOFF_RECORD=--record`` on the
layouts of ``f3cd087``:

======== ============ ========= ===================================================================
Level    Check        Slack     Path
======== ============ ========= ===================================================================
sbm_top  setup, SS    +44.1 ps  ``u_control.u_reference_unit.freed_valid`` to
                                ``u_control.u_allocator.used[24]`` (functional)
sbm_top  setup, SS    +562.6 ps ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2/ring_rst_n`` (shift)
sbm_top  hold, FF     +13.5 ps  ``ring_in_data[1]`` to ``u_registers.port_data[1]`` (both modes)
sbm_bank setup, SS    +46.0 ps  ``wr_data[137]`` to ``port_wr_data[137]`` (functional)
sbm_bank hold, FF     +14.6 ps  ``ring_in_data[2]`` to ``u_registers.u_node.write_data[2]``
                                (functional)
sbm_bank hold, FF     +11.8 ps  ``u_return1.entry[0][182]`` to the scan input of
                                ``u_write_queue.entry[1][209]`` (shift)
======== ============ ========= ===================================================================

In 1.0 the top's worst hold was +6.8 ps; on the candidate before the SRAM clock change it was
+1.0 ps, from ``u_control.u_sweep.sweep_row[6]`` into the reference file's ``waddr_in[6]``, and
before the 9 ps ECO target +4.8 ps on ``ring_in_data[4]``. The bank's shift-mode hold is a scan link
that crosses between two leaves of its tree, 0.6 ps below 1.0's +12.3 ps.

The ECO stage's report on the top (``build/sbm_top/reports/14_eco.rpt``)::

    ECO sbm_top: REPAIRED, 6 failing endpoints before and 0 after
    changes: 0 cells resized, 4 buffers added, 0 cells removed, 8 nets rerouted
    mode   corner check  WNS before TNS before  failing  WNS after  TNS after  failing
    func   SS     setup       +46.2        0.0        0      +46.2        0.0        0
    func   FF     hold         +6.0        0.0        3      +15.7        0.0        0
    shift  FF     hold         +6.0        0.0        3      +15.7        0.0        0

Sign-off's verdicts in that run (``build/signoff/*/report.json``)::

    SIGNOFF PASS sbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sbm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna,
      rebuilt, faults, record
    PASS  slack        48 of 48 items passed (sbm_top)
    PASS  ir           drop/VDD 1.981 % (at most 2.5), drop/VSS 2.4023 % (at most 2.5) (sbm_top)
    FAIL  mutants      all: 76.667 % (at least 85), 23 of 30 caught; control: 80 %, 16 of 20 (sbm_top,
      pending)

Every own check of ``make signoff`` passed in that run: flat timing, the 22 bank port budgets in
all four placements, scan shift at both levels, the reset checks, the layout figures, the clock
table and the idle ratio (figures in the README).

The record's figures became ``runs/signoff.csv``, committed as ``99e74b9``.

Release runs
------------

On ``99e74b9``, in a clean clone with an empty build folder, one command each:

========================================== ======= ==============================================
Run                                        Time    Verdict
========================================== ======= ==============================================
``make signoff``                           51 min  ``SIGNOFF PASS sbm_bank: 29 passed`` (record
                                                   included); ``SIGNOFF OPEN sbm_top (not signed
                                                   off): 29 passed; open: mutants`` (record
                                                   included); every own check passed; ``make
                                                   signoff: both sign-off runs ended without a
                                                   failure outside the pending list, and every own
                                                   check passed``
``make handoff check-handoff``              1 min   ``HANDOFF SDC ... PASS, within 1 ps at SS setup
                                                   and FF hold`` for both levels and both modes
``signoff run signoff/sbm_bank.toml        11 min  ``SIGNOFF PASS sbm_bank: 29 passed``
--release``
``signoff run signoff/sbm_top.toml         39 min  ``SIGNOFF FAIL sbm_top (not signed off): 29
--release``                                        passed; failed: mutants``, since the release
                                                   bar allows nothing open
========================================== ======= ==============================================

The clean run rebuilt both levels from synthesis and gave the same figures as the record run:
top hold buffers 3.49%, flat timing setup +46.2 ps and hold +14.7 ps (functional, FF), 22 bank
budgets held, idle ratio 8.3% (6.690 mW over 80.772 mW), clock insertion at most 504 ps.

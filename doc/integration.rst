Integration notes
=================

These notes are for the chip team that places ``sbm_top`` in the controller. The block is a
rectangle of 573.7 x 393.7 um that holds four hardened banks (``u_bank0`` to ``u_bank3``) around a
horizontal spine, with the top's own logic in the spine and in a middle column. Every port is
registered inside the block, and no path runs from an input to an output without a register. The
behaviour at the ports is specified in ``doc/interface.rst``, and the floorplan and clocking in
``doc/plan.rst``.

Deliverables
------------

``make`` builds every view from a clean checkout into ``build/``. Nothing under ``build/`` is
committed.

=========================== ====================================================================
View                        Where it is built
=========================== ====================================================================
RTL                         ``rtl/`` (file list in ``designs/sbm_top.json``)
synthesized netlist         ``build/sbm_top/synth/sbm_top.v``, ``build/sbm_bank/synth/sbm_bank.v``
bank abstract (LEF)         ``build/sbm_bank/views/sbm_bank.lef``
bank timing views           ``build/sbm_bank/views/sbm_bank_{SS,TT,FF}.lib``, each written in a
                            session of its own corner
final netlist, DEF, GDS     ``build/<level>/final/``, written by the bank's ECO stage and by the
                            top's patch (``15_3_timing``)
parasitics (SPEF)           ``build/<level>/final/<level>_<corner>.spef``, one file per corner
                            (``make spef-bank``, ``make spef-top``)
constraints (SDC)           ``constraints/sbm_top.sdc`` and ``constraints/sbm_bank.sdc``, one file
                            per level with the ``func`` and ``shift`` modes
=========================== ====================================================================

Final layout and the ECO stage
------------------------------

The last layout stage of each level, ``flow/14_eco.tcl`` (``make eco-bank``, ``make eco-top``),
starts from the filled layout and writes what leaves the flow: ``14_eco.odb`` and the final DEF
and netlist. The SPEF, the GDS and the bank's views are made from its database, so a repair
reaches the top and sign-off without a further step.

The stage extracts the layout with the kit's rules and times setup and hold in both modes at SS
and FF, each mode with its own constraints. A setup endpoint fails below zero and a hold endpoint
below the level's hold target, 5 ps in the bank and 9 ps at the top (``repair(eco_hold_target)``
in ``flow/sbm_bank.tcl`` and ``flow/sbm_top.tcl``), because sign-off's extraction reads hold
below the stage's own. When no endpoint fails, it writes the layout as it stands and its report
says ``NO CHANGE``. Otherwise it removes the fill and repairs setup by resizing cells and
inserting buffers, aiming 5 ps past zero. Hold gets one delay cell (``HB1xp67``) ahead of each
endpoint under the target plus 2 ps, and another in each of up to three more rounds where it is
still short, on endpoints whose setup slack can take the cell (60 ps). The resizer's own hold
repair is not used here: for one top endpoint 0.03 ps under the target it added 1,156 buffers and took the top's hold
buffers to 10.51% of its cell area, over the 10% limit. The clock tree is left as built. Cells that were neither added nor resized are locked while the others are
legalized, and only the nets whose pins changed or whose cells moved lose their wires and are
routed again incrementally. Fill is then placed again, and the layout is extracted and timed
again.

The report, ``build/<level>/reports/14_eco.rpt``, gives the verdict, the number of resized
cells, added buffers, removed cells and rerouted nets, and for each mode and corner the worst
slack, total negative slack and failing endpoints of setup and hold before and after.
``14_eco_changes.rpt`` lists the cells and nets by name.

=================  ===========  ==========  ========  ========  ========  ========  ======================
Layout             Stage        Verdict     SS setup  SS hold   FF setup  FF hold   Changes
=================  ===========  ==========  ========  ========  ========  ========  ======================
``sbm_bank``       ``14_eco``   no change   +44.8     +33.7     +152.7    +12.9     none
``sbm_top``, base  ``14_eco``   repaired    +55.5     +32.8     +246.6    +11.3     7 delay cells, 14
                                                                                    nets rerouted
``sbm_top``        patch,       met         +5.7      +32.8     +237.1    +11.3     22 cells swapped or
                   ``15_3``                                                         added
=================  ===========  ==========  ========  ========  ========  ========  ======================

The table gives the worst slack in ps over both modes after each stage, for the layouts of release
1.3 as rebuilt from the release commit (``89f8494``) in a clean clone with an empty build folder
(``make gds-bank gds-top THREADS=6``), from the stages' reports (``14_eco.rpt``,
``15_3_timing.rpt``). The bank ships its base layout: the bank's final DEF that the clone built
equals the one that it built for the base byte for byte. The top's base had 5 hold endpoints at
FF under its 9 ps target, the worst at -0.2 ps, and the stage mended them. The patch of the late
fix had setup at SS at -56.7 ps before its repair, whose stage keeps the same targets
(``runs/eco_1_3.rst``). Sign-off's slack check on the release's layouts gives setup +46.9
and hold +11.6 ps for the bank and +19.0 and +11.0 ps for the top (record run on ``f10fbd2``):
at the top the stage's own extraction is the more pessimistic on setup, and sign-off reads hold
0.3 ps below the stage, inside the top's 9 ps target. At the bank sign-off reads hold 1.3 ps
below the stage, inside its 5 ps target.

``make test-eco`` runs the stage on a copy of the filled bank in ``build/eco_test/``, with
``tests/cases/eco_ring_uncertainty.tcl`` added to both modes. The case raises the ring clock's
uncertainty, so that 3 setup endpoints fail at SS and 30 (func) and 68 (shift) hold endpoints
fall under the hold target at FF. On commit ``140192c`` the stage resized 1 cell, added 94 cells
(89, then 5 delay cells in the hold rounds), rerouted 182 nets without a router violation, and
left the worst slack at +5.8 ps. The target fails unless
``scripts/check_eco_report.tcl`` finds failing endpoints before, changed cells, rerouted nets and
none failing after, and that script must first reject ``tests/cases/eco_report_hold_left.rpt``, a
report that claims a repair while a row still fails.

Spare cells and late fixes
--------------------------

Both levels carry spare cells for metal-only changes, placed by ``flow/6_spares.tcl`` after global
placement: clusters of 18 spares (two plain flip-flops on the core clock, two each of NAND2, NOR2
and inverters, BUFx2, BUFx4, AND2, OR2, AO21, OA21, XOR2, AO22 and two delay cells), each with a
tie cell that holds the gate inputs low. Every register of a level lies within 50 um of a cluster:
15 clusters and 270 spares in the bank, 22 and 396 at the top (``make figures-bank figures-top``
counts them by type with area and leakage). The gates are dont_touch; the flip-flops hang on the
clock tree and stay out of the scan chains, so a metal-only change that uses one loses that
register's scan access. ``make picture-spares-top`` draws the clusters, the spares in use and any
cells that a patch added (``doc/images/sbm_top_spares.svg``).

Release 1.3 took its RTL fix into the top as a patch of the layout of its base commit
(``BASE_COMMIT`` in the ``Makefile``), which the flow rebuilds from that commit's files. The steps
(``15_eco_inputs``, ``eco_patch``, ``15_1_patch``, ``eco_check``, ``15_2_route``,
``15_3_timing``) compare the base netlist with the netlist of the new RTL, build the changed
functions from base nets, prove the patched netlist equal to the synthesized one before routing,
route the touched nets and repair timing; ``runs/eco_1_3.rst`` records the patch. A patch from
the spares alone missed setup by 250 ps on the context table's lookup grant, so the shipped
patch adds cells at their loads and moves no base cell; sign-off's ``frozen`` check compares the
final top with the base, and lists the added cells and the threshold-voltage swaps as changes of
the base layers. The patch search holds ``scan_en`` low, so it never moves a scan flip-flop's
``SI`` or ``SE`` pin, which would pass the equivalence check and break a chain, and a new patch
must still pass ``make scan-shift-top``. ``ECO_CELLS=spares`` builds the patch from the spares alone, for a
change whose logic is off the critical paths; the setup repair after it still adds cells where it
needs them.

Pins
----

The pins sit on three edges, grouped by interface in data-flow order. Exact positions are in the
final DEF and in the abstract.

=============== ================================================ ============================= =========
Interface       Ports                                            Edge                          Layers
=============== ================================================ ============================= =========
ingress         ``ig_*`` (274 pins), controls north of the data  west end of the spine         M4, M6
egress          ``eg0_*`` then ``eg1_*`` (554 pins), each port's east end of the spine         M4, M6
                controls north of its data
scan, ring      ``scan_*`` and ``ring_scan_*``, then             north edge of the middle      M5
and resets      ``ring_rst_n``, ``ring_clk``, ``ring_in_*``,     column, west of ``clk``
                ``ring_out_*`` and ``rst_n``
core clock      ``clk``                                          north edge, at the middle of  M5
                                                                 the die (x = 286.9 um)
commands        ``cmd_*``                                        north edge, east of ``clk``   M5
supply          ``VDD``, ``VSS``                                 M9 straps over the whole die  M9
=============== ================================================ ============================= =========

The west and east pins lie between y = 169.0 um and 224.8 um, within the spine, so the chip's
buses to the channel fabric and to the decoders arrive at mid height. The north pins run from
x = 169.9 um (``scan_en``) eastwards. The block routes its signals up to M7 and covers the die
with its M8 and M9 mesh, so the chip has no routing layer over it.

Clocks
------

``clk`` (943 ps in functional mode) and ``ring_clk`` (4 ns) are asynchronous to each other, and
both run at 10 ns in shift mode. The chip's tree must drive each clock pin directly. No clock
leaves the block.

The block's own trees add insertion delay that the chip must allow for. A rising edge at ``clk``
reaches the block's registers and SRAMs 428 to 516 ps later at SS and 253 to 311 ps later at FF
(late arrivals with the 5% derate), and at ``ring_clk`` 313 to 325 ps and 195 to 199 ps
(``make clock-table-top`` on release 1.3's layouts rebuilt from ``89f8494``). The clock table, by
partition, bank instance and SRAM group, and how it is made are in ``doc/plan.rst`` under the
clocks.
The port budgets below count from the mean arrival at the block's registers, midway between early
and late. On the layouts of commit ``85b701f``, timed flat as in ``doc/flat_timing.rst``, that mean is
455 ps at SS and 282 ps at FF for ``clk``, and 295 ps and 184 ps for ``ring_clk``, over the
registers of both levels. These four means were read once from the flat sessions and are not a
check. A chip register that talks
to the block should therefore be clocked about that much after the edge at the block's clock pin,
or the chip's side of each budget must absorb the difference. With ``-min 0`` on every input, a
chip register clocked by the edge at the pin itself would have to keep its data for about 290 ps
at FF, the mean and the 8 ps hold uncertainty.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the register ring. Both are asserted
asynchronously, released synchronously inside the block, and must both be asserted at power-up.
The chip may drive them from any domain. Every ready and valid that the block drives falls as
soon as its domain's reset is asserted, and the block ignores the valids of a domain in reset.

A core reset alone closes every context, frees every slot, drops queued work and clears the drop,
error and bank counters. The stored beat data stays but is no longer reachable. After ``rst_n``
rises the block clears its context and count memories, and ``cmd_ready``, ``ig_ready`` and
``egN_req_ready`` rise within 300 cycles. The ring and the core's copy of the configuration are
kept, and ring packets pass as usual during the core reset.

A ring reset alone returns the ring registers to their reset values and loses the packets in the
ring. The core's copy of the configuration returns to the reset values too, so the reserves
become 18 slots each, but core traffic goes on without a break. The status registers read their
reset values until the first status transfer, at most 24 ring cycles after the reset ends. A
packet whose header enters at the third ring edge after ``ring_rst_n`` rises is served normally.

The exact rules, and the cases that the testbench checks, are in ``doc/interface.rst`` under resets.

Port timing
-----------

Top
~~~

The top's budgets are the specification's, counted from the mean clock arrival at the block's
port registers in both modes. Every input is driven by ``BUFx2_ASAP7_75t_R`` in the constraints
and every output drives 10 fF.

=================== ========================================== ========== ============= =============
Edge                Ports                                      Clock      Input, ps     Output, ps
=================== ========================================== ========== ============= =============
west, ingress       ``ig_*``                                   clk        425, min 0    425, min 0
east, egress        ``eg0_*``, ``eg1_*``                       clk        380, min 0    380, min 0
north, commands     ``cmd_*``                                  clk        470, min 0    470, min 0
north, ring         ``ring_in_*``, ``ring_out_*``              ring_clk   2000, min 0   2000, min 0
north, scan         ``scan_*``, ``ring_scan_*``                clk,       2000, min 0   2000, min 0
                                                               ring_clk
=================== ========================================== ========== ============= =============

The specification gives the west and east figures in one direction only. The block applies each
to the return direction as well. The two resets have no input delay. Each is bounded by
``set_max_delay 943 -ignore_clock_latency`` to its synchronizers and has no hold check. In
functional mode the scan outputs are false paths, since they only echo a register that is timed
on its own paths.

Bank partition
~~~~~~~~~~~~~~

The bank's budgets are set in ``constraints/sbm_bank.sdc`` and held as limits in
``signoff/sbm_bank.toml``, so sign-off fails a bank whose constraints loosen them. They count from
the mean clock arrival at the bank's own registers. A setup figure (``-max``) is the time that
the top takes after that mean for an input, or needs before the next edge for an output. A hold
figure (``-min``) is the earliest change of an input after the mean, or, negated, the time for
which the top needs an output held after it. The 28 ps setup and 8 ps hold uncertainties come
on top. Both modes set the same figures, in ps:

========================================= ==== ========= ======= ======= ======= =======
Pins                                      Dir  Clock     Setup,  Hold,   Setup,  Hold,
                                                         func    func    shift   shift
========================================= ==== ========= ======= ======= ======= =======
``wr_data``                               in   clk       620     0       620     0
``rst_n``, ``wake``, ``wr_valid``,        in   clk       600     0       600     0
``wr_xor``, ``wr_slot``, ``wr_sub``,
``rd0_*``, ``rd1_*``, ``retN_pop``
``wr_credit``, ``retN_valid``             out  clk       650     -30     650     -30
``retN_data``                             out  clk       470     -30     470     -30
``ring_rst_n``                            in   ring_clk  700     0       700     0
``bank_id``, ``ring_in_*``                in   ring_clk  1500    0       1500    0
``ring_out_*``                            out  ring_clk  1500    -30     1500    -30
``scan_en``, ``scan_in``                  in   clk       3000    0       3000    0
``scan_out``                              out  clk       false   false   3000    -30
``ring_scan_in``                          in   ring_clk  3000    0       3000    0
``ring_scan_out``                         out  ring_clk  false   false   3000    -30
========================================= ==== ========= ======= ======= ======= =======

In functional mode ``scan_en`` is held at 0, so the scan inputs carry no check, and the scan
outputs are false paths. How the figures were derived from what each side of the boundary uses,
and how the top's flow holds its side to them, is in ``doc/plan.rst`` under the bank port budgets.

Boundary slack in the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing (``doc/flat_timing.rst``) times the top with each bank's routed netlist and extracted
parasitics at its instance. The table gives the worst slack of the paths into each bank and out of
it, setup at SS and hold at FF, from ``make flat-timing`` on release 1.3's layouts rebuilt from
``89f8494`` in a clean clone (setup +5.7 ps at SS and hold +6.1 ps at FF over the whole top).
``u_bank0`` and ``u_bank1`` are placed as built, and ``u_bank2`` and ``u_bank3`` are mirrored
about the x-axis.

.. table:: Worst boundary slack of each bank instance in ps, flat

   ========  ===============  ==============  ===============  =============  ==============
   Instance  Direction        Setup, SS func  Setup, SS shift  Hold, FF func  Hold, FF shift
   ========  ===============  ==============  ===============  =============  ==============
   u_bank0   into the bank    +277.2          +348.0           +61.4          +61.4
   u_bank0   out of the bank  +159.5          +7088.3          +68.2          +68.2
   u_bank1   into the bank    +176.1          +489.2           +134.5         +127.9
   u_bank1   out of the bank  +227.2          +7192.9          +71.6          +71.6
   u_bank2   into the bank    +279.0          +343.6           +61.2          +61.2
   u_bank2   out of the bank  +100.2          +7152.9          +63.4          +63.4
   u_bank3   into the bank    +174.6          +484.1           +117.0         +117.0
   u_bank3   out of the bank  +223.1          +7184.4          +72.9          +72.9
   ========  ===============  ==============  ===============  =============  ==============

Every boundary path closes in every placement, mirrored ones included, with at least 100.2 ps of
setup slack and 61.2 ps of hold slack. The same run measures the top's side of each bank budget at
every bank pin (``make flat-budgets``), and every budget holds in all four placements. The
closest setup budgets are the control outputs (617.8 ps against 650, ``u_bank2/ret0_valid``) and
the write data (527.8 ps against 620, on the east pair, whose write data one spine register drives
for both banks). ``make flat-budgets`` writes the full table to ``build/flat_timing/budgets.rst``;
``doc/flat_timing.rst`` explains the run and gives the tables of earlier layouts.

Scan
----

In shift mode ``scan_en`` is held at 1 and both clocks run at 10 ns. There are twenty core chains
and five ring chains, each between its own pair of ports, and no chain crosses a partition or a
clock domain. The chain lengths come from the flow's chain reports of the final layouts.

=================== ============================================ ========= ===============
Chains              Ports                                        Clock     Flops per chain
=================== ============================================ ========= ===============
top, core           ``scan_in[3:0]`` to ``scan_out[3:0]``        clk       1541 or 1542
top, ring           ``ring_scan_in[0]`` to ``ring_scan_out[0]``  ring_clk  152
bank ``i``, core    ``scan_in[4 + 4i +: 4]`` to the same         clk       1251 or 1252
                    ``scan_out`` bits
bank ``i``, ring    ``ring_scan_in[1 + i]`` to                   ring_clk  75
                    ``ring_scan_out[1 + i]``
=================== ============================================ ========= ===============

The scan flops of ASAP7 have only an inverted output, and the flow ends each chain so that
``scan_out`` repeats ``scan_in`` after the chain's length. ``make scan-shift-top`` shifts all 25
chains, 26,646 flops in all, through the top's port buffers.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on the top's M9 straps. The chip feeds them at bumps 50 um
apart on each rail, with pads of 16 um and the VSS bumps offset by half a pitch both ways
(``signoff/sbm_top.bumps.toml`` lists the source points). The mesh runs on M8 and M9 and drops to
the banks' supply pins, which are their M6 straps, through M7 straps every 5.4 um. The analysis
assumes 0.7 V and takes power over the sustained-load window of the workload run. There sign-off
puts the block at 286.6 mW, of which each bank draws 63.3 mW (48.3 mW in its eight SRAMs), with the
SRAM powers that their Liberty and the specification's figures give.

The specification limits static drop to 3% per rail, shared between the levels because their
drops add. The top gets 2.5% and a bank 0.5%. Sign-off's IR check measured 2.41% on VSS and 1.99%
on VDD at the top, from the bumps, and 0.22% on each rail in the bank, so the block's worst drop
is 2.63% on VSS and 2.21% on VDD. The chip may spend the rest of the 3% between its supply and
the block's bumps: 0.37% (2.6 mV) on VSS and 0.79% (5.5 mV) on VDD. These figures rest on the
SRAM models and on sign-off's power estimate, so they are estimates. They come from release
1.3's layouts rebuilt from ``89f8494`` in a clean clone: the bank's whole sign-off run (SIGNOFF
PASS, record met), then the top's power and IR checks alone (``signoff run ... --only
power,ir``).

SRAM models
-----------

The macros are the kit's ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeram_32x46``. Their
Liberty files are typical-only, so timing applies a 10% derate on them, and every figure that
depends on them (the clock table, flat timing through an SRAM, the IR drop) is an estimate. The
project's behavioural models in ``models/`` are written from the LEF pins: the kit's model of the
128x64 has other ports, and its 256x128 model ORs writes into the stored word. The SRAMs have no
layout in the kit and are empty boxes in the GDS.


Hand-off views
--------------

``make handoff`` gathers the views of both levels from the final layout into
``build/handoff/sbm_bank/`` and ``build/handoff/sbm_top/``. It depends on the layout stamps, so a
clean checkout is first built through to GDS. The final layout is the stage that ``FINAL_STAGE``
names in ``handoff.mk`` (``14_eco``, the ECO stage), and every view below follows it.

=================== ============================== ================================================
View                Make target that builds it     File in ``build/handoff/<level>/``
=================== ============================== ================================================
GDS                 ``gds-bank``, ``gds-top``      ``<level>.gds``, the top's with the bank's own
                                                   GDS in place of its abstract
abstract (LEF)      ``views-bank``, ``views-top``  ``<level>.lef``
timing views        ``views-bank``, ``views-top``  ``<level>_SS.lib``, ``<level>_TT.lib``,
                                                   ``<level>_FF.lib``
final netlist       ``eco-bank``, ``eco-top``      ``<level>.v``
parasitics (SPEF)   ``spef-bank``, ``spef-top``    ``<level>_SS.spef``, ``<level>_TT.spef``,
                                                   ``<level>_FF.spef``
constraints (SDC)   ``handoff``                    ``<level>_func.sdc``, ``<level>_shift.sdc``
=================== ============================== ================================================

Each timing view is written in a session of its own corner. With several corners loaded, a view
would take the slow clock-to-output at every corner and hide hold misses at the level above. The
views are timed in functional mode on extracted wires through the built clock tree, from the
level's constraints without ``set_driving_cell``, because a timing model counts the input driver
into every arc and the level above drives each pin with its own cells. The top's views time the
banks through the banks' own views, as the top's layout stages do. A timing model leaves out
exceptions with ``-to`` or ``-through`` points, so the views keep a clock-to-output arc at the
scan outputs, which the functional constraints leave untimed. The three SPEF files of a level are
the same, because the kit's extraction rules hold one model.

The hand-off SDC stands alone. It sources no file and reads no environment variable, so another
team's tools can read it without the sign-off helper. For each level and mode the project's
constraints are read in a timing session at SS and another at FF, on the final netlist and SPEF
with the clocks propagated, and each session writes the constraints as it resolved them. The port
budgets in ``constraints/`` count from the mean clock arrival at the level's registers, which the
helper resolves to the clock pin of the register nearest that mean. The hand-off file keeps that
register by name as ``-reference_pin``, so that the budgets follow the clock tree at every corner.
The ``-max`` delays name the register chosen at SS and the ``-min`` delays the one chosen at FF.
Library cells are named without their corner's library (``*/SDFHx1_ASAP7_75t_L``), so the file
reads at any corner. Its header names the constraints, the mode, the layout stage with its content
key and the commit, and gives each clock's mean arrival at SS and FF. A tool without
``-reference_pin`` can add that arrival to the input delays and take it off the output delays,
and then loses the clock reconvergence credit on output paths.

``make check-handoff`` reads every hand-off SDC in a fresh timing session on the hand-off
netlist, SPEF and Liberty of the corner, and the project's constraints in another, at SS and at
FF. It fails on any warning while the SDC is read (an unmatched object above all), on a line that
sources a file or reads the environment, on a session without figures, and when the worst setup
slack at SS or the worst hold slack at FF differs from the project's by more than 1 ps. ``make
test-handoff`` shows it fail on a changed port budget, an unmatched port, a sourced helper and a
missing file (``tests/cases/handoff_*.sed``). The figures below come from that check in the
release pass (``runs/closure_pass.rst``), on the layouts of the ECO stage.

======== ====== ============================ ============================
Level    Mode   Worst setup at SS, hand-off  Worst hold at FF, hand-off
                (project) in ps              (project) in ps
======== ====== ============================ ============================
sbm_bank func   38.188 (38.188)              14.072 (14.072)
sbm_bank shift  68.812 (68.812)              14.072 (14.072)
sbm_top  func   30.981 (30.981)              7.833 (7.833)
sbm_top  shift  414.476 (414.476)            7.833 (7.833)
======== ====== ============================ ============================

Hold at SS and setup at FF are not judged, since there each side of a port budget refers to the
register that the other corner chose. They differed by 0.18 ps at most, except setup at FF in the
top's functional mode (234.964 ps against 233.309 ps).

On the hand-off files of commit ``5011dc0``, OpenSTA (``sta``) read all four without a warning, and its worst setup slack at SS
matched its own reading of the project's constraints within 0.05 ps. Its worst hold at FF
differed by up to 3.3 ps (``sbm_bank`` shift), because with no LEF read the helper also counts
the clock pins of the SRAMs, and at the top those of the banks, into the mean, and so chooses
other reference registers. The hand-off files fix the registers that a session with the LEF
chooses, as sign-off's does. This comparison was run once by hand and is not part of the check.

Open items
----------

The release's open items and weaknesses stand in the README (Status, Open items), with the figures
of its record run. Three more concern integration alone:

* The top's IR drop is within its share with little to spare: 2.41% on VSS against 2.5% (Power,
  above).
* Hold margins are small at the top's own ring port: +6.1 ps flat at FF on ``ring_in_data[6]``
  into the ring port register (``make flat-timing``, above), and +11.0 ps in sign-off (record run
  on ``f10fbd2``). Hold buffers take 4.70% of the top's cell area.
* The ring runs from bank to bank, and each bank's ring budget counts to the next node. Only flat
  timing covers a whole bank-to-bank hop.

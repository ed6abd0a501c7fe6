Integration notes
=================

These notes are for the chip team that places ``sbm_top`` in the controller. The behaviour at the
ports is specified in :doc:`interface`, and the floorplan and clocking in :doc:`plan`.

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
final netlist, DEF, GDS     ``build/<level>/final/``, written by the ECO stage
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
and FF, each mode with its own constraints. When no endpoint fails, it writes the layout as it
stands and its report says ``NO CHANGE``. Otherwise it removes the fill, repairs by resizing cells
and inserting buffers (the hold cells ``HB*`` are allowed for hold only), and aims each repaired
endpoint 5 ps past zero, because rerouting and extraction move slack by a few ps. The clock tree
is left as built. Cells that were neither added nor resized are locked while the others are
legalized, and only the nets whose pins changed or whose cells moved lose their wires and are
routed again incrementally. Fill is then placed again, and the layout is extracted and timed
again.

The report, ``build/<level>/reports/14_eco.rpt``, gives the verdict, the number of resized
cells, added buffers, removed cells and rerouted nets, and for each mode and corner the worst
slack, total negative slack and failing endpoints of setup and hold before and after.
``14_eco_changes.rpt`` lists the cells and nets by name.

==========  ==========  ========  ========  ========  ========  ==========
Level       Verdict     SS setup  SS hold   FF setup  FF hold   Changes
==========  ==========  ========  ========  ========  ========  ==========
sbm_bank    no change   +211.2    +46.6     +466.5    +13.9     none
sbm_top     no change   +28.7     +21.2     +239.9    +3.4      none
==========  ==========  ========  ========  ========  ========  ==========

The table gives the worst slack in ps over both modes, from the ECO stage at commit ``a51a75b``
(stamps ``14_eco.f9026a5`` of the bank and ``14_eco.a09bdbb`` of the top). The final DEF and
netlists of both levels equal those that ``13_fill`` wrote at ``fb4b82c``. Sign-off's slack check
on the same layouts gives setup +214.7 and hold +13.2 ps for the bank and +48.8 and +6.1 ps for
the top. At the top the stage's own extraction is the more pessimistic, by 20 ps on the worst
setup path (``u_spine.pair_rd_sub[6]``, mostly in the capture clock's latency) and by 3 ps on
hold. At the bank the two agree within 4 ps, but the stage reads hold 0.7 ps better than
sign-off, which the 5 ps repair margin covers.

``make test-eco`` runs the stage on a copy of the filled bank in ``build/eco_test/``, with
``tests/cases/eco_ring_uncertainty.tcl`` added to both modes. The case raises the ring clock's
uncertainty, so that 3 setup endpoints fail at SS and 13 (func) and 14 (shift) hold endpoints
fail at FF. The stage resized 18 cells, added 114 buffers, rerouted 252 nets without a router
violation, and left the worst slack at +8.0 ps. The target fails unless
``scripts/check_eco_report.tcl`` finds failing endpoints before, changed cells, rerouted nets and
none failing after, and that script must first reject ``tests/cases/eco_report_hold_left.rpt``, a
report that claims a repair while a row still fails.

Clocks and resets
-----------------

``clk`` (943 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. The block synchronizes
both resets itself, so ``rst_n`` and ``ring_rst_n`` may be driven from any domain. Both must be
asserted at power-up. A reset of one domain alone leaves the other running, as the specification
describes.

The top's clock pin is on the north edge of the middle column. The block's insertion delay from
that pin to every flop and SRAM clock pin is designed to stay under 600 ps; the chip's tree
drives the pin directly.

Port timing
-----------

The port budgets are the specification's: 425 ps each way on the ingress (west) edge, 380 ps each
way on the egress (east) edge, 470 ps each way on the command port and 2 ns on the ring, counted
from the mean clock arrival at the block's port registers. Every port is registered inside the
block, and no path runs from an input to an output without a register.

Scan
----

In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 10 ns. There are twenty core
chains and five ring chains, each on its own port: ``scan_in[3:0]`` and ``ring_scan_in[0]`` are
the top's own chains, and bank ``i`` has ``scan_in[4 + 4i +: 4]`` and ``ring_scan_in[1 + i]``.
The scan flops of ASAP7 have only an inverted output, and the flow ends each chain so that
``scan_out`` repeats ``scan_in`` after the chain's length. The chain lengths are in
``build/<level>/reports/scan_chains.rpt``.

Power
-----

The top's supply is a mesh on M8 and M9, fed at bumps 50 um apart on each rail
(``signoff/sbm_top.bumps.toml``). Each bank's supply pins are its M6 straps, which the top
reaches through M7. The static drop limit of 3% per rail is shared as 0.5% inside a bank and 2.5%
at the top.

SRAM models
-----------

The macros are the kit's ``fakeram_256x128``, ``fakeregfile_128x64`` and ``fakeram_32x46``. Their
Liberty files are typical-only, so timing applies a 10% derate on them, and every figure that
depends on them is an estimate. The project's behavioural models in ``models/`` are written from
the LEF pins: the kit's model of the 128x64 has other ports, and its 256x128 model ORs writes
into the stored word.

Hand-off views
--------------

``make handoff`` gathers the views of both levels from the final layout into
``build/handoff/sbm_bank/`` and ``build/handoff/sbm_top/``. It depends on the layout stamps, so a
clean checkout is first built through to GDS. The final layout is the stage that ``FINAL_STAGE``
names in ``handoff.mk`` (``13_fill`` by default), and every view below follows it.

=================== ============================== ================================================
View                Make target that builds it     File in ``build/handoff/<level>/``
=================== ============================== ================================================
GDS                 ``gds-bank``, ``gds-top``      ``<level>.gds``, the top's with the bank's own
                                                   GDS in place of its abstract
abstract (LEF)      ``views-bank``, ``views-top``  ``<level>.lef``
timing views        ``views-bank``, ``views-top``  ``<level>_SS.lib``, ``<level>_TT.lib``,
                                                   ``<level>_FF.lib``
final netlist       ``fill-bank``, ``fill-top``    ``<level>.v``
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
missing file (``tests/cases/handoff_*.sed``). The figures below come from that check at commit
``5011dc0``, on the layouts of ``13_fill``.

======== ====== ============================ ============================
Level    Mode   Worst setup at SS, hand-off  Worst hold at FF, hand-off
                (project) in ps              (project) in ps
======== ====== ============================ ============================
sbm_bank func   211.182 (211.182)            14.156 (14.156)
sbm_bank shift  551.543 (551.543)            13.857 (13.857)
sbm_top  func   28.720 (28.720)              7.075 (7.075)
sbm_top  shift  467.999 (467.999)            3.448 (3.448)
======== ====== ============================ ============================

Hold at SS and setup at FF are not judged, since there each side of a port budget refers to the
register that the other corner chose. They differed by 0.15 ps at most, except setup at FF in the
top's functional mode (241.097 ps against 237.808 ps).

OpenSTA (``sta``) read the four hand-off files without a warning, and its worst setup slack at SS
matched its own reading of the project's constraints within 0.05 ps. Its worst hold at FF
differed by up to 3.3 ps (``sbm_bank`` shift), because with no LEF read the helper also counts
the clock pins of the SRAMs, and at the top those of the banks, into the mean, and so chooses
other reference registers. The hand-off files fix the registers that a session with the LEF
chooses, as sign-off's does. This comparison was run once by hand and is not part of the check.

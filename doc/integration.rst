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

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
final netlist, DEF, GDS     ``build/<level>/final/`` once a level is routed
parasitics (SPEF)           ``build/<level>/final/<level>_<corner>.spef``, one file per corner
                            (``make spef-bank``, ``make spef-top``)
constraints (SDC)           ``constraints/sbm_top.sdc`` and ``constraints/sbm_bank.sdc``, one file
                            per level with the ``func`` and ``shift`` modes
=========================== ====================================================================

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

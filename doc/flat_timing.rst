Flat timing
===========

``sbm_top`` holds four copies of the hardened bank ``sbm_bank`` (``u_bank0`` to ``u_bank3``, the
south pair mirrored). The top is laid out and signed off with the bank's abstract and its timing
views, so a path that crosses the partition boundary is timed against a model of the bank's side.
Flat timing puts the real bank back: each bank instance is linked to the bank's routed netlist
and annotated with the bank's own extracted parasitics, and the whole design is timed in one
session with the top's constraints. This checks the boundary paths through the real cells and
wires on both sides, and it times the inside of every bank with the clock that the top's tree
actually delivers to it.

Parasitics
----------

``make spef-bank`` and ``make spef-top`` extract each level's final layout (``14_eco.odb``, the
filled layout after the ECO stage) with the kit's extraction rules and write the hand-off SPEF,
one file per corner:

==================================================== ==========================================
File                                                 Contents
==================================================== ==========================================
``build/sbm_bank/final/sbm_bank_{SS,TT,FF}.spef``    the bank, with its ports as ``*P`` nodes
``build/sbm_top/final/sbm_top_{SS,TT,FF}.spef``      the top, with the bank pins as ``*I`` nodes
                                                     of ``u_bank0`` to ``u_bank3``
==================================================== ==========================================

The ASAP7 rules hold a single RC model, so the three files of a level carry the same wires. They
are still written per corner, because the level above and sign-off ask for them by corner. The
extraction keeps coupling capacitance in the files, and the timer reads it as capacitance to
ground. Each stage is keyed on the ECO stage like the layout stages, so it is redone only when
the layout changes.

Running it
----------

``make flat-timing`` runs ``scripts/flat_timing.tcl`` once for each corner (SS, FF) and mode
(``func``, ``shift``). Each session:

1. reads the cells' Liberty of its corner and the SRAMs' typical Liberty,
2. reads both final netlists and links ``sbm_top``, with ``sbm_bank`` as a module of the bank's
   netlist rather than its timing view,
3. reads the top's SPEF, then the bank's SPEF with ``read_spef -path`` at each bank instance,
4. reads ``constraints/sbm_top.sdc`` with ``SIGNOFF_MODE`` set to the mode and the clock tree
   marked as built, so the clocks are propagated and the port budgets count from the mean clock
   arrival,
5. reports the worst setup and hold slack, the number of violating endpoints and the worst path
   of each, in one line per corner and mode.

The top's constraints derate only the top's own SRAMs by 10%. The bank's SRAMs have a typical
view only as well, so the script gives them the same 10% that the bank's constraints give them,
as they have in the bank's timing view.

A session fails on any of the following:

* a missing netlist, SPEF or constraints file,
* a cell that no Liberty or netlist defines, or a bank instance that is not linked to the bank's
  netlist,
* any warning or error while a SPEF is read, which means that the file names a net or pin that
  the netlist lacks,
* a driver with loads that has no parasitics or only part of them (drivers of nets without a
  load are left out, since they have no wire to extract),
* a finding of ``check_setup``, with two exceptions that match the stage checks: ``rst_n`` and
  ``ring_rst_n`` are bounded by ``set_max_delay`` alone and carry no input delay, and the unused
  command bits ``cmd_data[35:0]``, which have no load, are listed by the layout tool as
  endpoints although no path ends there,
* negative setup or hold slack, at either corner.

Each session writes its verdict to ``build/flat_timing/CORNER_MODE.verdict``, its log (with the
worst slack at the endpoints of each part and the worst path through each bank's pins) to
``CORNER_MODE.log``, and its paths to ``CORNER_MODE.paths``.

``make test-flat-timing`` runs the slow corner in functional mode on bad inputs and expects each
to fail for its own reason:

===================== ========================================================== ===============================================
Case                  Input                                                      Result
===================== ========================================================== ===============================================
``bank_path``         ``u_bank3``'s parasitics read at ``u_bank2``               fails: 21,826 drivers in ``u_bank3`` unannotated
``foreign_spef``      the top's SPEF read at ``u_bank1``                         fails: the file is refused at ``u_bank1``
``missing_netlist``   no bank netlist                                            fails: no file
``output_open``       ``eg0_valid`` without output delays                        fails: ``check_setup`` finds an unconstrained
                                                                                 endpoint
``setup_uncertainty`` core setup uncertainty raised to 60 ps                     fails: setup -1.9 ps, 2 violating endpoints
===================== ========================================================== ===============================================

Results
-------

Final layout
~~~~~~~~~~~~

``make flat-timing`` on the filled layouts of commit ``85b701f`` (the top's third pass, bank
``13_fill`` key ``5e582eb``, top ``13_fill`` key ``5c0304e``) passed in all four sessions. Slack is
in ps.

====== ====== ======= ====== ========= ===========================================================
Corner Mode   Setup   Hold   Violating Worst paths (setup, then hold)
====== ====== ======= ====== ========= ===========================================================
SS     func   +28.7   +18.0  0         ``g_egress[1].u_egress.issue_index[0]`` to
                                       ``u_spine.pair_rd_sub[6]``; ``ring_in_data[3]`` to
                                       ``u_registers.port_data[3]``
SS     shift  +266.3  +18.0  0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``ring_in_data[3]`` to
                                       ``u_registers.port_data[3]``
FF     func   +235.7  +5.1   0         ``cmd_rsp_ready`` to ``u_control.u_command.state[3]``;
                                       ``ring_in_data[7]`` to ``u_registers.port_data[7]``
FF     shift  +627.3  +3.4   0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``u_spine.pair_rd_slot[19]`` to
                                       ``u_control.u_allocator.free_map[229]`` (scan input)
====== ====== ======= ====== ========= ===========================================================

The smallest margin is hold at FF, 3.4 ps on a scan hop in shift mode and 5.1 ps on a ring input
in functional mode.

First pass
~~~~~~~~~~

These figures come from ``make flat-timing`` on the filled layouts built from commit
``544ffdd`` (bank ``13_fill`` key ``4a11299``, top ``13_fill`` key ``0ab9a60``), with 122,982 leaf
cells. Slack is in ps. In shift mode the worst setup path is the recovery check of a bank's ring
reset synchronizer. Every path that passes through an SRAM is an estimate, because the SRAMs
have a typical view only.

====== ====== ======= ====== ========= ===========================================================
Corner Mode   Setup   Hold   Violating Worst paths (setup, then hold)
====== ====== ======= ====== ========= ===========================================================
SS     func   +30.1   +27.0  0         ``cmd_data[52]`` to ``u_control.u_command.tag[0]``;
                                       ``ring_in_data[4]`` to ``u_registers.port_data[4]``
SS     shift  +344.1  +25.5  0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``u_spine.return_odd_data[234]`` to
                                       ``g_egress[0].u_egress.out_data[234]`` (scan input)
FF     func   +220.9  +5.2   0         ``cmd_rsp_ready`` to ``u_control.u_command.state[0]``;
                                       ``ring_in_data[4]`` to ``u_registers.port_data[4]``
FF     shift  +659.6  +5.2   0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``ring_in_data[4]`` to
                                       ``u_registers.port_data[4]``
====== ====== ======= ====== ========= ===========================================================

All four sessions pass. Each took about 10 s and 0.8 GB with 4 threads, and the whole target
35 to 40 s. Extraction took 2 s for the bank and 4.5 s for the top at each corner.

The table below sets the functional figures beside each level timed alone. The top alone is the
flow's detailed-route report (``build/sbm_top/reports/12_detail_route.rpt``), which times the
banks by their views, and the bank alone is the bank's own report of the same stage. Neither is
a sign-off figure.

===================================== ============= ============
Endpoints                             Setup at SS   Hold at FF
===================================== ============= ============
top, flat                             +30.1         +5.2
top alone, with bank views            +31.6         +7.8
banks, flat (worst of the four)       +172.7        +14.2
bank alone                            +211.3        +14.0
===================================== ============= ============

Hold inside the banks is within 0.2 ps of the bank alone. The worst setup at a bank endpoint
flat is a write from the spine (``u_spine.pair_wr_data[332]`` into ``u_bank1`` and ``u_bank3``),
which the bank alone times against its 200 ps input budget. The worst boundary path at SS is
the known risk of bank data crossing into the egress: ``u_bank2/u_return1.entry_valid[0]`` to
``g_egress[1].u_egress.pop_index[6]``, with +101.8 ps.

The top's hold drops by 2.6 ps flat, on the ring inputs (``ring_in_data``). The cause is the
reference of the port budgets, not the wires. The mean clock arrival now counts every register
of both levels, and for ``ring_clk`` it lies 2.7 ps earlier at FF (187.4 ps against 190.1 ps),
so the input's hold window shrinks by that much. The data path of these ports differs by
0.2 ps between the two runs.

The slow-corner and fast-corner functional sessions were also timed once in OpenSTA (``sta``)
with the same netlists, SPEF files and constraints. It counted the same 129 drivers without
parasitics and none in part, and its ``check_setup`` found only the two reset inputs without
input delay. Hold agreed to 0.1 ps (+27.0 at SS, +5.1 at FF), and setup at FF to 2.3 ps
(+223.2). Setup at SS was +25.6 ps on the same
``cmd_data[52]`` path, 4.5 ps below this script. The cell and wire delays agree, and the whole
difference is the clock latency of the register that the port budgets take as reference (501.1 ps
against 496.8 ps), which the two timers pick differently.

Not run or not checked
----------------------

* The typical corner is extracted but not timed flat.
* There is no separate minimum and maximum RC, because the kit has one extraction model, and
  coupling is timed as grounded capacitance without crosstalk.
* The flat figures have not been compared with the top's sign-off slack. Sign-off places the
  port budgets by its own choice of reference register, and the comparison above shows that
  this choice alone can move a port path by several ps.
* The SRAMs are timed with their typical view at SS and FF.
* Only the slow corner in functional mode is run on the bad inputs.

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
   of each, in one line per corner and mode,
6. finds, for each bank instance, the worst setup and hold path into the bank (through its input
   pins to an endpoint inside it) and out of it (through its output pins to an endpoint outside
   it), and
7. measures the top's side of the bank's port budgets at every bank pin (below).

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
* negative setup or hold slack, at either corner,
* a bank instance without a setup or a hold path into it or out of it,
* a group of bank pins without a figure for the top's side of one of its budgets.

Each session writes its verdict to ``build/flat_timing/CORNER_MODE.verdict``, its log (with the
worst slack at the endpoints of each part) to ``CORNER_MODE.log``, its paths (with the worst
paths through each bank's pins) to ``CORNER_MODE.paths``, its worst boundary paths to
``CORNER_MODE.boundary`` and the top's side of each budget to ``CORNER_MODE.budgets``. After the
four sessions, ``scripts/flat_boundary_table.tcl`` gathers the boundary slack into
``build/flat_timing/boundary.rst``, with setup from the slow sessions and hold from the fast ones,
and fails when a bank instance lacks a figure or one is negative.

Bank port budgets
-----------------

A positive boundary slack shows that a path closes with both sides as built. It doesn't show that
each side stays inside its budget, because a bank that is faster than its budget hides a top that
is slower than its own. The sessions therefore also put the top's side of every bank pin in the
terms of the bank's constraints, counted from the mean clock arrival at the instance's own
registers (midway between early and late, without SRAMs and clock gates, as sign-off counts it):

=========== ================================================================================
Delay       The top's side
=========== ================================================================================
input -max  latest arrival at the bank's first cells, less the mean
input -min  earliest arrival at the bank's first cells, less the mean
output -max the period plus the mean, less the setup uncertainty and the earliest setup
            required time at the bank's output driver
output -min the mean plus the hold uncertainty, less the latest hold required time at the
            output driver
=========== ================================================================================

A budget holds where the ``-max`` figure is at most the constraint's and the ``-min`` figure at
least the constraint's. The budgets and uncertainties are those of ``constraints/sbm_bank.sdc``,
and the script carries them as a list beside the pin groups. The scan groups count in shift mode
alone. ``make flat-budgets`` gathers the four sessions' files with
``scripts/flat_budget_table.tcl`` into ``build/flat_timing/budgets.rst``, setup sides from the slow
sessions and hold sides from the fast ones, and fails on an exceeded budget or a missing figure.
It is a separate own check, apart from ``make flat-timing``, because the flat run can be clean
while a budget is exceeded.

``make test-flat-timing`` runs the slow corner in functional mode on bad inputs, and both tables
on the files of a run that lost one figure, and expects each to fail for its own reason:

===================== ========================================================== ===============================================
Case                  Input                                                      Result
===================== ========================================================== ===============================================
``bank_path``         ``u_bank3``'s parasitics read at ``u_bank2``               fails: 21,826 drivers in ``u_bank3`` unannotated
``foreign_spef``      the top's SPEF read at ``u_bank1``                         fails: the file is refused at ``u_bank1``
``missing_netlist``   no bank netlist                                            fails: no file
``output_open``       ``eg0_valid`` without output delays                        fails: ``check_setup`` finds an unconstrained
                                                                                 endpoint
``setup_uncertainty`` core setup uncertainty raised to 60 ps                     fails: setup -3.3 ps, 1 violating endpoint
``bank_hold_waived``  hold false-pathed through every input of ``u_bank1``       fails: no hold path into ``u_bank1``
``boundary_hold_``    the boundary files of a run, less the hold figure out of   fails: no hold figure out of ``u_bank1`` at FF
``missing``           ``u_bank1`` at FF shift                                    shift
``budgets_scan_``     the budget files of a run, less the ``-min`` figure of     fails: no ``-min`` figure of the scan pins of
``missing``           ``u_bank2``'s scan outputs                                 ``u_bank2``
===================== ========================================================== ===============================================

Results
-------

Clean pass of the stream order fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` on the final layouts of the clean pass recorded in ``runs/closure_pass.rst``
passed in all four sessions, with the top held to the bank budgets. Slack is in ps.

====== ====== ======= ====== ========= ===========================================================
Corner Mode   Setup   Hold   Violating Worst paths (setup, then hold)
====== ====== ======= ====== ========= ===========================================================
SS     func   +31.0   +20.1  0         reference unit register file ``rdata_out[6]`` to
                                       ``u_control.u_reference_unit.next_slot[7]``;
                                       ``ig_plane[0]`` to ``u_ingress.capture[265]``
SS     shift  +356.8  +20.1  0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``ig_plane[0]`` to ``u_ingress.capture[265]``
FF     func   +238.3  +5.2   0         ``cmd_valid`` to ``u_control.u_command.src_ctx[1]``;
                                       ``ig_data[246]`` to ``u_ingress.capture[246]``
FF     shift  +655.2  +5.2   0         ``u_clock_reset.bank_ring_rst_n`` to ``u_bank2`` ring reset
                                       synchronizer; ``ig_data[246]`` to ``u_ingress.capture[246]``
====== ====== ======= ====== ========= ===========================================================

.. table:: Worst boundary slack of each bank instance in ps, flat

   ========  ===============  ==============  ===============  =============  ==============
   Instance  Direction        Setup, SS func  Setup, SS shift  Hold, FF func  Hold, FF shift
   ========  ===============  ==============  ===============  =============  ==============
   u_bank0   into the bank    +251.8          +361.5           +84.7          +84.7
   u_bank0   out of the bank  +216.7          +7117.8          +62.8          +62.8
   u_bank1   into the bank    +143.6          +503.1           +136.8         +136.8
   u_bank1   out of the bank  +247.9          +7172.7          +77.4          +77.4
   u_bank2   into the bank    +254.8          +356.8           +77.0          +77.0
   u_bank2   out of the bank  +215.1          +7125.5          +57.1          +57.1
   u_bank3   into the bank    +144.4          +496.1           +147.5         +147.5
   u_bank3   out of the bank  +224.0          +7174.0          +72.1          +72.1
   ========  ===============  ==============  ===============  =============  ==============

Every boundary path closes in every placement with at least 143.6 ps of setup and 57.1 ps of hold
slack.

The top's flow now holds its side to the setup budgets (``flow/budgets.tcl``, ``doc/plan.rst``
under the bank port budgets), and the pending item ``bank_port_budgets`` is closed. In this pass
``make flat-budgets`` gave:

.. table:: The top's side of the bank's port budgets in ps, as the delay that the bank's constraints would need

   ===========  ===========  ======  =======  =======  =======  =======  ========================  ======
   Group        Delay        Budget  u_bank0  u_bank1  u_bank2  u_bank3  Worst pin                 Result
   ===========  ===========  ======  =======  =======  =======  =======  ========================  ======
   control      input -max   600     436.6    407.8    436.4    406.9    u_bank0/wr_valid          within
   control      input -min   0       101.3    92.3     100.0    95.5     u_bank1/ret0_pop          within
   control      output -max  650     501.7    474.8    490.7    497.5    u_bank0/ret0_valid        within
   control      output -min  -30     98.9     66.1     110.0    65.3     u_bank3/ret1_valid        within
   return data  output -max  470     369.4    348.9    382.3    339.0    u_bank2/ret0_data[117]    within
   return data  output -min  -30     17.9     14.0     13.1     9.7      u_bank3/ret1_data[17]     within
   ring         input -max   1500    480.6    858.2    783.0    734.4    u_bank1/ring_in_data[2]   within
   ring         input -min   0       126.6    232.6    197.7    203.5    u_bank0/ring_in_data[1]   within
   ring         output -max  1500    926.1    1004.4   991.7    219.6    u_bank1/ring_out_valid    within
   ring         output -min  -30     228.6    189.2    196.9    43.4     u_bank3/ring_out_data[5]  within
   ring reset   input -max   700     487.8    344.9    492.4    350.5    u_bank2/ring_rst_n        within
   ring reset   input -min   0       188.2    115.6    191.6    120.2    u_bank1/ring_rst_n        within
   ring scan    input -max   3000    2393.5   2320.9   2450.7   2333.9   u_bank2/ring_scan_in      within
   ring scan    input -min   0       153.7    116.8    177.0    123.6    u_bank1/ring_scan_in      within
   ring scan    output -max  3000    2454.1   2279.9   2487.3   2349.4   u_bank2/ring_scan_out     within
   ring scan    output -min  -30     189.6    134.1    207.3    172.1    u_bank1/ring_scan_out     within
   scan         input -max   3000    2415.1   2363.9   2447.8   2396.4   u_bank2/scan_in[1]        within
   scan         input -min   0       101.4    117.4    148.3    132.0    u_bank0/scan_in[0]        within
   scan         output -max  3000    2458.4   2383.5   2467.0   2400.0   u_bank2/scan_out[1]       within
   scan         output -min  -30     163.9    142.2    164.9    162.1    u_bank1/scan_out[3]       within
   write data   input -max   620     342.4    535.0    343.9    534.4    u_bank1/wr_data[184]      within
   write data   input -min   0       33.4     119.2    31.1     118.8    u_bank2/wr_data[236]      within
   ===========  ===========  ======  =======  =======  =======  =======  ========================  ======

The write data now needs at most 535.0 ps against 620, the control inputs 436.6 ps against 600,
the control outputs 501.7 ps against 650 and the return data 382.3 ps against 470.

Final layout of the third pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The same four sessions were run again with the scripts of commit ``572713c``, on the same layouts,
and gave the same verdicts to the tenth of a ps. They also wrote the boundary slack of each bank
instance and the top's side of each bank budget. ``u_bank0`` and ``u_bank1`` are placed as
built, and ``u_bank2`` and ``u_bank3`` are mirrored about the x-axis.

.. table:: Worst boundary slack of each bank instance in ps, flat

   ========  ===============  ==============  ===============  =============  ==============
   Instance  Direction        Setup, SS func  Setup, SS shift  Hold, FF func  Hold, FF shift
   ========  ===============  ==============  ===============  =============  ==============
   u_bank0   into the bank    +189.7          +269.6           +69.7          +69.7
   u_bank0   out of the bank  +142.7          +7122.7          +74.6          +74.6
   u_bank1   into the bank    +177.0          +505.8           +148.0         +139.6
   u_bank1   out of the bank  +109.9          +7186.0          +77.7          +77.7
   u_bank2   into the bank    +186.3          +266.3           +67.4          +67.4
   u_bank2   out of the bank  +140.0          +7141.9          +67.0          +67.0
   u_bank3   into the bank    +175.7          +500.6           +153.1         +145.6
   u_bank3   out of the bank  +162.3          +7111.6          +69.6          +69.6
   ========  ===============  ==============  ===============  =============  ==============

Every boundary path closes in every placement and mode. The least setup slack, 109.9 ps, is
``u_bank1/wr_credit`` into the ingress credit counter, and the least hold slack, 67.0 ps, is a
return data bit of ``u_bank2`` into the spine. In shift mode the worst path out of a bank ends at
a scan output, so its slack is large. ``make flat-budgets`` then gave:

.. table:: The top's side of the bank's port budgets in ps, as the delay that the bank's constraints would need

   =========  ===========  ======  =======  =======  =======  =======  ========================  =======
   Group      Delay        Budget  u_bank0  u_bank1  u_bank2  u_bank3  Worst pin                 Result
   =========  ===========  ======  =======  =======  =======  =======  ========================  =======
   core       input -max   200     496.7    555.2    498.9    556.7    u_bank3/wr_data[21]       exceeds
   core       input -min   0       25.7     98.0     22.8     107.4    u_bank2/wr_data[222]      within
   core       output -max  200     492.7    529.8    494.9    490.1    u_bank1/wr_credit         exceeds
   core       output -min  -30     10.9     3.5      7.2      4.4      u_bank1/ret0_data[255]    within
   ring       input -max   200     565.6    674.0    829.4    649.6    u_bank2/ring_in_data[7]   exceeds
   ring       input -min   0       163.0    114.1    211.9    118.2    u_bank1/ring_rst_n        within
   ring       output -max  200     930.8    992.1    914.5    239.5    u_bank1/ring_out_valid    exceeds
   ring       output -min  -30     218.1    219.9    219.6    28.4     u_bank3/ring_out_data[7]  within
   ring scan  input -max   3000    2348.6   2310.1   2379.7   2323.7   u_bank2/ring_scan_in      within
   ring scan  input -min   0       139.3    115.5    147.3    121.5    u_bank1/ring_scan_in      within
   ring scan  output -max  3000    2488.8   2340.6   2406.7   2414.2   u_bank0/ring_scan_out     within
   ring scan  output -min  -30     219.6    141.6    192.0    174.8    u_bank1/ring_scan_out     within
   scan       input -max   3000    2438.4   2384.8   2420.3   2378.5   u_bank0/scan_in[3]        within
   scan       input -min   0       118.7    106.2    128.9    129.1    u_bank1/scan_in[1]        within
   scan       output -max  3000    2446.5   2390.3   2439.5   2519.6   u_bank3/scan_out[0]       within
   scan       output -min  -30     168.5    156.0    174.0    167.2    u_bank1/scan_out[1]       within
   =========  ===========  ======  =======  =======  =======  =======  ========================  =======

The hold and scan budgets hold in every placement. The setup budgets of the core and ring ports
don't: the top's side needs up to 556.7 ps on a core input and 529.8 ps on a core output, against
200. The causes are in ``doc/plan.rst`` under the bank port budgets. The ring figures include the next
bank, because the ring runs from bank to bank. The ring clock's 4 ns leave those paths large
slack (3122.8 ps at SS on the path through ``u_bank1/ring_in_data[2]``, the pin with the largest
figure of that bank). The miss stands in ``signoff/pending`` as ``bank_port_budgets``.

The setup budgets were then derived again by pin group from these figures (``doc/plan.rst``,
bank port budgets). In the clean pass of commit ``09382e7`` (``runs/closure_pass.rst``) ``make
flat-budgets`` gave:

.. table:: The top's side of the bank's port budgets in ps, as the delay that the bank's constraints would need

   ===========  ===========  ======  =======  =======  =======  =======  ========================  =======
   Group        Delay        Budget  u_bank0  u_bank1  u_bank2  u_bank3  Worst pin                 Result
   ===========  ===========  ======  =======  =======  =======  =======  ========================  =======
   control      input -max   600     555.7    543.8    559.2    540.0    u_bank2/rst_n             within
   control      input -min   0       114.6    101.4    119.2    107.9    u_bank1/rd0_valid         within
   control      output -max  650     558.3    573.4    615.2    594.4    u_bank2/ret0_valid        within
   control      output -min  -30     83.3     132.7    103.3    148.7    u_bank0/ret1_valid        within
   return data  output -max  470     390.3    261.8    372.5    282.2    u_bank0/ret1_data[204]    within
   return data  output -min  -30     7.7      2.3      5.4      -1.6     u_bank3/ret1_data[235]    within
   ring         input -max   1500    525.5    675.2    828.3    686.6    u_bank2/ring_in_data[3]   within
   ring         input -min   0       152.1    211.6    200.0    228.2    u_bank0/ring_in_data[6]   within
   ring         output -max  1500    986.5    851.9    940.5    309.0    u_bank0/ring_out_valid    within
   ring         output -min  -30     205.8    200.1    224.6    28.0     u_bank3/ring_out_data[7]  within
   ring reset   input -max   700     489.8    366.1    494.7    371.5    u_bank2/ring_rst_n        within
   ring reset   input -min   0       190.3    131.9    194.2    134.2    u_bank1/ring_rst_n        within
   ring scan    input -max   3000    2391.9   2294.1   2401.6   2333.2   u_bank2/ring_scan_in      within
   ring scan    input -min   0       152.1    108.5    159.4    129.5    u_bank1/ring_scan_in      within
   ring scan    output -max  3000    2361.1   2382.2   2433.1   2413.0   u_bank2/ring_scan_out     within
   ring scan    output -min  -30     158.3    176.2    180.0    180.9    u_bank0/ring_scan_out     within
   scan         input -max   3000    2398.5   2373.6   2462.9   2385.9   u_bank2/scan_in[1]        within
   scan         input -min   0       120.9    111.0    130.2    126.0    u_bank1/scan_in[2]        within
   scan         output -max  3000    2531.4   2382.4   2453.3   2526.3   u_bank0/scan_out[1]       within
   scan         output -min  -30     156.4    151.2    174.0    145.8    u_bank3/scan_out[3]       within
   write data   input -max   620     347.6    657.9    352.0    654.6    u_bank1/wr_data[223]      exceeds
   write data   input -min   0       30.3     160.7    28.9     157.1    u_bank2/wr_data[246]      within
   ===========  ===========  ======  =======  =======  =======  =======  ========================  =======

Every budget holds but the setup budget of the write data, where the east pair needs 657.9 ps
against 620 ps. The top was timed against the banks' own views, so it was not held to its side of
a budget. It now is, as the clean pass of the stream order fix shows (above).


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
* The budget figures are taken at the bank's first cells and output drivers, so they count the
  few ps of the bank's own wire between its pin and that cell against the top.
* The budget check carries the bank's budgets and uncertainties as a copy of the values in
  ``constraints/sbm_bank.sdc``. A change there must be made in ``scripts/flat_timing.tcl`` too,
  and nothing checks that the two agree.

Own checks
==========

The sign-off command covers timing, the testbench, equivalence and the layout rules. Five targets
of the specification are left to the project: scan shift through every chain, a four-state run in which no
control output is unknown after reset, the clock table, the layout figures (hold buffers, SLVT,
utilization and channels) and the idle-to-load power ratio. Each is a make target in
``checks.mk`` that reads what the build has already made and never starts a layout stage. Each
prints one ``PASS`` or ``FAIL`` line with its figure and fails when an input, a report line or a
report section is missing. How they call the simulator and the layout tool is in
``tools/own_checks.mk``. Their files go to ``build/own_checks/``.

=========================  ===========================================  =================================================
Target                     Reads                                        Limit
=========================  ===========================================  =================================================
``scan-shift-bank``        newest stitched bank netlist, chain report   every chain shifts, no scan flop is off a chain
``scan-shift-top``         newest top and bank netlists, both reports   as the bank
``reset-x-check``          RTL                                          no control output unknown after reset
``reset-x-check-netlist``  newest netlists of both levels               as the RTL
``figures-bank``           newest bank database                         hold buffers under 10% of cell area, SLVT at
                                                                        most 35% of cells
``figures-top``            newest top database                          as the bank, and plain channels at most 12 um
``clock-table-bank``       newest bank database with a clock tree       insertion at most 600 ps, skew 80 ps in a
                                                                        partition
``clock-table-top``        newest databases of both levels with a tree  as the bank, and skew 100 ps across the hierarchy
``idle-power-ratio``       newest databases of both levels with a tree  idle at most 15% of load
``root-gate-proofs``       RTL                                          each unit equal with its root gate held open
=========================  ===========================================  =================================================

``make test-own-checks`` runs every check once on a bad input from ``tests/cases/`` and passes
only when each one fails with the line that the planted fault should give. The root gate proofs
have their own, ``make test-root-gate-proofs``, because they read only the RTL.

Scan shift
----------

The scan flops are swapped in after the floorplan and stitched by location after global
placement. The scan check takes the stitched netlist (``final/``, else ``8_detail_place.v``, else
``7_scan_stitch.v``, whichever is newest) and the chain report of the stitch. It first holds the
report to the netlist: the chains must be exactly the ones that the testbench drives, and the sum
of their lengths must equal the number of scan flops in the netlist, so no scan flop is left off a
chain. The simulator then runs with ``scan_en`` high and both clocks at the 10 ns shift period.
Each chain gets its length plus 512 random bits, and the 512 bits that come out must equal the
bits shifted in exactly one chain length earlier. A broken, shortened or inverting chain fails.

The top runs with the bank's netlist in all four banks, so ``scan-shift-top`` shifts all 25
chains of the block: the top's four core chains and its ring chain, and the 20 bank chains through
the top's port buffers. The bank chains take their lengths from the bank's report.

Bad inputs: ``scan_chain_cut.sed`` ties the input buffer of ``scan_in[2]`` to 0 at either level,
``scan_bank_chain_cut.sed`` does the same to ``scan_in[9]``, which runs through ``u_bank1``, and a
missing netlist must fail as well.

Four-state reset
----------------

``tb/sbm_reset_x_tb.sv`` starts ``sbm_top`` from X with every input idle, asserts both resets,
releases them, waits for the sweep to raise every ready (at most 400 cycles) and runs 64 idle
cycles. Every control output is sampled half a cycle after each rising edge of its own clock from
its own reset's release, and one unknown bit fails the run. The egress data is not checked, since
no beat is sent, and neither are the scan outputs. Outside shift these show the last flop of a
chain, which is often a data register without reset, and in the netlist run they are indeed
unknown. ``reset-x-check`` runs the RTL. ``reset-x-check-netlist`` runs the newest netlists of both
levels with the kit's cell models.

Bad inputs: ``sbm_command_no_response_reset.sed`` takes ``response_valid`` (``cmd_rsp_valid``) out
of the command unit's reset, and ``reset_input_open.sed`` leaves the top's buffer on ``rst_n``
unconnected in the netlist.

Layout figures
--------------

``scripts/layout_figures.tcl`` reads a level's final database (``14_eco`` of the bank,
``15_3_timing`` of the top), or the newest one where the final stage has not run. Taps, fill and
decaps are physical only and count nowhere. The SLVT share is by cell count. Hold buffers are the
cells that hold repair adds (named ``hold*``) and every delay cell (``HB*``) except the spares,
taken as a share of the standard-cell area. A database from before the post-tree repair has no hold buffers yet and fails.
Utilization is reported for the core and, at the top, for the area outside the banks.

For channels, every two banks that face each other across a gap, with no third bank between them,
make a gap. A gap that holds a macro, or whose cells cover 1% of it or more, is a region of the
top's own logic and is listed as a figure. Any other gap is a plain channel, which may be at most
12 um wide. The 1% keeps the few buffers that repair leaves in an empty channel from turning it
into logic.

Spares (``flow/6_spares.tcl``, cells named ``spare_<cluster>_*``) are counted by type with their
area and their leakage at TT, the mean of each cell's state-dependent figures in the kit's
Liberty. The check fails unless the spares are at least 1% of the level's cells, every cluster
holds every type of the level's ``spares(cluster)`` at its count, and every register of the level
lies within 50 um of a cluster's middle. A spare whose output drives a net is listed as in use.

Bad inputs: ``figures_slvt_swap.tcl`` swaps every second logic cell to its SLVT twin, and
``figures_top_plain_spine.tcl`` empties the spine between ``u_bank0`` and ``u_bank2``.

Clock table
-----------

``scripts/clock_table.tcl`` runs once at SS and once at FF on the newest database with a clock
tree, with extracted parasitics once the level is routed. Sinks are the clock pins of the
registers, every clock pin of the SRAMs and, at the top, the banks' clock pins. Clock gates pass
the clock on and are not sinks. Arrivals are the late arrivals with the 5% OCV derate of the
constraints, because the targets hold with OCV. Without the derate the figures would be about 5 to
10% lower.

Each level gets rows for its registers and for its registers and SRAMs together, since the SRAM
branches are built to lead the registers and must still stay within the partition's 80 ps. The
SRAMs are grouped by sub-bank in the bank and by macro at the top. At the top, each bank's row is
the arrival at its clock pin plus the bank's own rows at the same corner, and the hierarchy row
spans every sink of the top and all four banks against 100 ps. ``clock-table-top`` therefore runs
the bank's table first. ``scripts/clock_table_rst.tcl`` writes the table below from both corners.

Bad input: ``clock_sram_off_tree.tcl`` takes the first SRAM's clock pins off the tree and hangs
them on the clock port's net.

Idle power
----------

The idle target is standard-cell power at typical with all ports idle and the ring quiet, against
the sustained workload. The testbench's ``workload`` run gives both windows (``FIGURE
load_start_ns`` and the like). The check copies each level's newest database with a clock tree and
writes the netlist to simulate from that copy with ``scripts/power_netlist.tcl``, so the simulated
nets and the annotated nets come from one database. The workload runs once whole on both
netlists, where it must give ``BENCH PASS``, and once up to the end of each window with the
window's activity written as SAIF. Flip-flops start at random values (seed 1) and the SRAM models
at zero. From X, a third or more of the nets stayed unknown through both windows and would count no
toggles.

``scripts/idle_power.tcl`` gives each net's toggle density and duty to every cell pin on the net,
and reports the power less macros (the SRAMs and, at the top, the banks) and pads. The top is one
scope. Each bank instance is a scope of its own on the bank's database. ``scripts/idle_power_ratio.tcl``
adds the five scopes in each window.

A net that toggles nowhere is a valid activity of zero. A net of the database that the SAIF does
not name, or names as unknown for part of a window, fails the check, because the tool would
otherwise give it a default activity. Only nets without cell pins are passed over, because they
hold no power (unused input ports such as ``cmd_data[35:0]`` at the top, and one undriven wire of
the bank's netlist). An earlier version of the check simulated the flow's ``final/`` netlist
against a copy of the stage database made separately, and once stopped with 1699 of 41434 nets
not in the SAIF. That could not be reproduced on the rebuilt databases, where every net with pins
is named (40386 at the top and 22672 in each bank), so the likeliest cause is a netlist and a
database taken from different builds. Writing the netlist from the copied database rules that out.

Bad inputs: ``power_gates_open.sv`` forces the enables of the top's four root clock gates and of
each bank's gate high, and ``power_net_renamed.sed`` renames the clock root's net in the simulated
top netlist, so that the SAIF no longer names a net of the database.

Root clock gates
----------------

The idle target is met by six kinds of root clock gate: the four in ``sbm_clock_reset`` (ingress,
egress 0, egress 1, spine), ``u_reference_gate`` in the control unit, and ``u_clock.u_gate`` in
each bank. A gate is correct when closing it never changes what its unit does, so
``make root-gate-proofs`` proves, for each unit, that the unit with its gate as designed and the
same unit with the gate held open give the same outputs in every cycle from reset. The outputs
are compared in the cycles in which the interface makes them meaningful, and the unit's inputs
follow the rules that its neighbours keep, which are proved on those neighbours in turn.

The scripts are in ``formal/root_gates/``. Each unit has a harness that instantiates the module
that holds the unit and its gate as written (``sbm_top``, ``sbm_control`` or ``sbm_bank``), so the
gate's enable logic is the design's own. The other units of that module are cut, which leaves
their outputs, and the module's inputs, free. ``proof.tcl`` reads the harness with Yosys
(``read_slang``), makes two copies, puts a gate that passes the clock into the second, turns the
clock gates into enables (``formalff -declockgate``), joins both copies into one miter that
asserts equal outputs, and writes it as AIGER. ``run.py`` then has yosys-abc merge the registers
that both copies share (``scorr`` under the assumptions) and prove what remains with ``pdr``, each
in one thread. The ingress goes straight to ``pdr``, which was faster there, and so do the proofs
of the rules. Only "Property proved" passes. A counterexample, a time-out (``ROOT_GATE_LIMIT``,
900 s) or an undecided run fails. A counterexample is found again on the unreduced model, and
its cycles are written to ``trace.txt`` beside the model, with the outputs that differ.

Both copies start with every register at 0, and a reset of at least four cycles comes first, as
the interface requires. Resets may come again at any later cycle. SRAMs and register files are
replaced by models that record every access (enable, write, address, data) and take their read
data from a free input that both copies share. The records are compared in every cycle, so both
copies see the same memory contents.

Compared outputs
~~~~~~~~~~~~~~~~

A data output is compared while its qualifier is high and is forced to 0 in both copies
otherwise. Valids, readies and the other control outputs are compared in every cycle. The tables
are the harnesses' ``always_comb`` blocks, and ``run.py`` fails a proof whose harness leaves out
an output of the unit. ``clock_enable`` of each unit is left out, because it drives only the
unit's own gate, which the second copy ignores.

=============== ===================================== ================================= ===============================
Unit            Output                                Compared                          From
=============== ===================================== ================================= ===============================
reference unit  ``link_grant``, ``link_done``,         every cycle
                ``walk_pop``, ``freed_valid``,
                ``walk_done``
reference unit  ``link_next[i]``                      with ``link_done[i]``             ports of ``sbm_reference_unit``
reference unit  ``freed_slot``, ``freed_stage``       with ``freed_valid``              same
reference unit  ``walk_count``                        with ``walk_done``                same
spine           ``write_credit``, ``return_valid``,   every cycle
                ``bank_wake``, ``bank_wr_valid``,
                ``bank_rd_valid``, ``bank_ret_pop``
spine           ``bank_wr_*`` of bank ``b``           with ``bank_wr_valid[b]``         interface, bank ports
spine           ``bank_rd_*`` of port ``p``, bank     with ``bank_rd_valid[p][b]``      same
                ``b``
spine           ``return_even_data[p]``,              the cycle after port ``p`` pops   ``sbm_spine`` and
                ``return_odd_data[p]``                bank 0 or 2, or bank 1 or 3       ``sbm_egress`` comments
ingress         ``ig_ready_reg``, ``lookup_valid``,   every cycle
                ``link_valid``, ``complete_valid``,
                ``hold_end``, ``write_valid``,
                ``accepted_old``, ``retired``,
                drop counters, ``wake``
ingress         ``lookup_ctx``, ``lookup_plane``,     with ``lookup_valid``             ``sbm_ingress`` ports
                ``lookup_xor``
ingress         ``flags_ctx``, ``flags_plane``        while a beat leaves the source    ``sbm_ingress`` comments
                                                      (``take_source``, itself
                                                      compared every cycle)
ingress         ``link_slot``                         with ``link_valid``               same
ingress         ``complete_ctx``, ``complete_plane``  with ``complete_valid``           same
ingress         ``write_bank``, ``write_xor``,        with ``write_valid``              same
                ``write_slot``, ``write_sub``,
                ``write_data``
egress          ``req_ready_reg``, ``out_valid_reg``, every cycle
                ``lookup_valid``, ``link_valid``,
                ``hold_end``, ``read_valid``,
                ``pop``, ``accepted``, ``busy``,
                ``error_beats``, ``wake``
egress          ``out_data``, ``out_beat``,           with ``out_valid_reg``            interface, egress ports
                ``out_last``, ``out_error``
egress          ``lookup_ctx``, ``lookup_plane``;     with ``lookup_valid``;            ``sbm_egress`` ports
                ``link_slot``; ``read_bank``,         ``link_valid``; ``read_valid``
                ``read_slot``, ``read_sub``
egress          ``pop_select``                        in the cycle before a pop, one    ``sbm_spine`` and
                                                      cycle late                        ``sbm_egress`` comments
bank            ``wr_credit``, ``ret0_valid``,        every cycle
                ``ret1_valid``
bank            ``ret0_data``, ``ret1_data``          with ``retN_valid``               interface, bank ports
bank            ``read0_grant``, ``read1_grant``,     every cycle, because the cut
                ``write_grant``, ``xor_grant``,       ring node counts them
                ``conflict``
=============== ===================================== ================================= ===============================

The flag address has no valid of its own. The control unit answers it in the same cycle, and the
ingress takes the answer only as a beat leaves its source, so the address is compared then, and
``take_source`` is compared in every cycle. The bank's ring outputs come from the cut ring node,
and its scan outputs are tied to 0 until scan stitching, so neither is compared.

Contracts
~~~~~~~~~

``formal/root_gates/contracts.sv`` states each rule between units as a small monitor with one
``holds`` flag. A unit's harness assumes the rules of its inputs. The same monitor is asserted in
the proof of the unit that drives the signals, with that unit's own inputs free or under rules
already proved there, so no proof rests on itself. A harness with ``CHECK`` set asserts the rules
that its unit promises, on the unit with its gate as designed.

========================= ================= ========================= ================================================
Proved by                 Assumed by        Driving units             Rule
========================= ================= ========================= ================================================
none                      every top harness test environment          ``rst_n`` of ``sbm_top`` is low for four cycles
                                                                      at power-up and at each reset (interface, Resets)
``contract_reset``        reference unit,   ``sbm_clock_reset``       the control unit's and the banks' resets are
                          bank                                        held as long
``contract_lookups``      ingress, egress   context table             a lookup is granted only while it is asked for,
                                                                      and answered only in the cycle after a grant
                                                                      out of reset
``contract_links``        ingress, egress   reference unit and gate   the same for link reads
``contract_credits``      ingress           spine and four banks      a write credit returns only while one is out
``contract_ingress_wake`` spine             ingress                   a write comes a cycle after the ingress's wake,
                                                                      out of reset
``invariants_egress0``    spine             egress 0                  a read comes a cycle after the port's wake, and
                                                                      a pop two cycles after
``invariants_egress1``    spine             egress 1                  the same for egress 1
``contract_bank_wake``    bank              spine                     a bank request or pop comes a cycle after the
                                                                      bank's wake
``contract_bank_writes``  bank              ingress and spine         a bank write goes only with a write credit
``contract_bank_reads``   bank, egress      egress ports, spine and   a bank read goes only with a read credit, and a
                                            banks together            pop takes only a valid head and never comes on
                                                                      two edges in a row (interface, bank ports). A
                                                                      bank's return FIFO shows a valid head only while
                                                                      a read of that bank is out
========================= ================= ========================= ================================================

The bank's read credits and pops depend on the banks' returns, and the returns depend on the
pops, so these rules are proved on both egress ports, the spine and the four banks together
(``bank_side.sv``, with the ingress cut).

Invariants
~~~~~~~~~~

The egress port needs more than its inputs' rules. When the port goes idle its gate closes, and
the comparison holds only if nothing is still in flight then: no pop, arrival, skid entry or
link request. That follows from counting, which the property checker did not find alone (runs of up
to 28 minutes gave no answer). ``invariants.sv`` therefore states it:
``egress_invariants`` holds the port's gated registers to its busy flag, counts every popped
beat in the pop, arrival, skid or output register, and ties each bank's read credits and the
return rule's count to the read and pop indexes, because a stream reads and pops in beat order.
``invariants_egress0`` and ``invariants_egress1`` prove them on each port with its gate as
designed, ``invariants_egress0_open`` and ``invariants_egress1_open`` with the gate held open,
and the comparison assumes them for both copies. The joint proof of the bank rules asserts the
same invariants for both ports, with ``bank_reads_held``, which counts each port's reads in each
bank (port register, read queue, return stage and return FIFO).

A bank's comparison needs no invariant: under its rules, signal correspondence matches all of
its 11,644 registers at once.

Proof results
~~~~~~~~~~~~~

Every root gate is proved. ``make root-gate-proofs`` runs the 18 proofs, four at a time, each in
one thread. The figures are in ``runs/root_gate_proofs.rst``.

``make test-root-gate-proofs`` runs the reference unit, the ingress, egress 0 and the spine with
two bad gates from ``tests/cases/``: ``root_gate_late.sv``, whose enable comes one cycle late, and
``root_gate_shut.sv``, which is held shut outside scan. Each of the eight runs must end with a
counterexample, which also shows that the assumptions of those proofs leave room for a fault.

Results
-------

All checks ran against the filled databases (``13_fill``) and the ``final/`` netlists of both
levels, built from commit ``85b701f`` (stamps ``13_fill.5e582eb`` of the bank and
``13_fill.5c0304e`` of the top). This is the top's third pass, with the reference unit's register
files south of the spine and tapped at the unit's own clock gate. The bank's checks ran on the
same bank database at ``e56a62b``. The clock table rests on the SRAMs' typical-only timing views,
read at SS and FF, so its figures are estimates.

========================  ======================================================================  ======
Check                     Figure                                                                  Result
========================  ======================================================================  ======
flat-timing               setup +28.7 ps at SS, hold +3.4 ps at FF, both modes
                          (``flat_timing.rst``)                                                   PASS
scan-shift-bank           5 chains, 5070 flops                                                    PASS
scan-shift-top            25 chains, 26554 flops (6274 in the top, 5070 in each bank)             PASS
reset-x-check             16 outputs known in 196 core and 45 ring samples, readies up after
                          132 cycles                                                              PASS
reset-x-check-netlist     as the RTL run                                                          PASS
figures-bank              SLVT 0.0% (0 of 21330 cells), hold buffers 1.36% (729 cells,
                          50.1 of 3691.6 um2), utilization 55.8%                                  PASS
figures-top               SLVT 0.0% (0 of 37277 cells), hold buffers 6.85% (5310 cells,
                          353.1 of 5157.3 um2), utilization 51.7%, no plain channel               PASS
clock-table-bank          insertion at most 288 ps, skew at most 65 ps                            PASS
clock-table-top           insertion at most 507 ps, top partition skew 62 ps at SS,
                          hierarchy skew 69 ps                                                    PASS
idle-power-ratio          8.2% (idle 6.617 mW over load 80.780 mW)                                PASS
flat-budgets              setup budgets of the bank's core and ring ports exceeded, up to
                          556.7 ps against 200 on a core input (``flat_timing.rst``)              FAIL
========================  ======================================================================  ======

``make test-own-checks`` passed on these databases. Each of its 13 cases failed with its expected
line. ``make test-flat-timing`` failed each of its five cases as it should then, and each of its
eight cases when it was run again with the scripts of commit ``572713c``. The spine case
clears the port nets' ``dont_touch`` before it removes cells (``9fd4082``), since the top keeps its
port buffers' nets from repair.

The top's gaps between partitions:

==========================  ========  ===============================  ===================
Gap                         Width     Contents                         Judged as
==========================  ========  ===============================  ===================
``u_bank0`` to ``u_bank1``  239.9 um  3186 cells (1.1%), 1 SRAM        logic
``u_bank0`` to ``u_bank2``  59.9 um   9488 cells (14.2%)               logic (spine)
``u_bank1`` to ``u_bank3``  59.9 um   12312 cells (17.2%)              logic (spine)
``u_bank2`` to ``u_bank3``  239.9 um  529 cells (0.2%), 2 SRAMs        logic
==========================  ========  ===============================  ===================

The south half of the column holds the reference unit's register files and 529 cells, and so is
no plain channel. It is still mostly empty, as is the north half: the top's own cells take 5.1%
of the area outside the banks, because the banks and the 1.5:1 outline set the die, not the top's
logic. On the first pass, with all three SRAMs north of the spine, the south half held 19 cells,
a plain channel of 239.9 um, and the top's registers and SRAMs spanned 84 ps at SS against 80.

The clock table itself, for both levels and both corners, stands in ``doc/plan.rst`` under the clocks.
``make clock-table-top`` was run again with the scripts of commit ``fb4b82c`` on the same layouts
and gave the same figures.

The power ratio comes from these windows of the workload run (load 3017 to 4798 ns, idle 5271 to
7271 ns):

==============  ============  ===========
Scope           Load (mW)     Idle (mW)
==============  ============  ===========
top             24.681        3.278
``u_bank0``     13.831        0.835
``u_bank1``     13.958        0.835
``u_bank2``     14.163        0.835
``u_bank3``     14.147        0.835
all             80.780        6.617
==============  ============  ===========

In the load window the ingress writes four planes and XORs eight passes into a fifth, while each
egress port streams twelve planes and the two streams meet at a sub-bank. The idle window starts
100 cycles after the last port went idle and lasts 2 us. The ring clock runs in both windows, but
no packet is sent in the idle one. ``make idle-power-ratio`` was run again with the scripts of
commit ``fb4b82c`` on the same layouts and gave the same figures to the last digit.

At idle every root gate is closed, so only the free-running branches and the ring clock toggle.
The table gives the sinks behind each gate and the share of core clock edges that passed the gate
in each window. The sinks were counted once by tracing each gate's output through the clock
buffers of the filled databases, and the shares are the toggle counts of the gate outputs in the
run's own activity files. The counts are not a check of their own.

=====================  ================================  ===============================  ======  ======
Branch                 Gate                              Sinks                            Load    Idle
=====================  ================================  ===============================  ======  ======
ingress                ``u_clock_reset.g_gate[0]``       1212 registers                   91.7%   0%
egress 0               ``u_clock_reset.g_gate[1]``       864 registers                    97.9%   0%
egress 1               ``u_clock_reset.g_gate[2]``       864 registers                    97.8%   0%
spine                  ``u_clock_reset.g_gate[3]``       1618 registers                   99.8%   0%
reference unit         ``u_control.u_reference_gate``    134 registers, 2 register files  23.7%   0%
each bank              ``u_clock.u_gate``                4622 registers, 8 SRAMs          99.7%   0%
top, free-running      none                              1443 registers, context SRAM     100%    100%
each bank, free        none                              378 registers                    100%    100%
=====================  ================================  ===============================  ======  ======

The gates stop 23,180 of the 26,135 core registers of the hierarchy and 34 of the 35 SRAMs. What
runs free is the port capture registers, the wake logic, the reset synchronizers and registered
resets, the configuration crossings and the core's copy of the configuration, and the context
SRAM. The ring registers (159 in the top and 80 in each bank) run on ``ring_clk`` in both windows.
The bank shares are those of ``u_bank0``.

What was not run
----------------

The checks are not part of CI, and they ran only on the filled databases above. The clock table
covers the functional clocks, not the shift clock, and its bank rows add the bank's own arrivals,
taken on the bank alone, to the arrival at each bank's pin, so they don't see the slew that the
top's tree delivers there. Flat timing does. Idle power was taken at typical only, from one
testbench run with one start state (seed 1). The netlist variant of the reset check runs with zero
delay. The failure with 1699 nets missing from the SAIF could not be reproduced.

Buffers by class
----------------

``make buffer-classes-bank`` and ``make buffer-classes-top`` count a database's hold and repair
buffers by the path that they sit on (``scripts/buffer_classes.tcl``; the classes are defined in
``runs/top_release_1_1.rst``). ``make power-classes-top`` takes the last ``make idle-power-ratio``
run's database snapshot and activity files, lists the top's buffers by class and prices each class
in both windows (``scripts/idle_power.tcl`` with ``POWER_CLASSES``, ``scripts/power_classes.tcl``).
Both are figures, not pass or fail checks. Each fails when it has nothing to read: the count on a
missing database, and the power with ``POWER_WORK`` set to an empty folder ("no idle-power-ratio
run"), on a rows file with a line that it can't parse, and on a list that names a cell missing from
the database. The first two failures were seen on such inputs while the scripts were written.


Closure pass from a clean checkout
==================================

Release pass of ``85b1030``
----------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` ran as one command in a fresh clone of
commit ``85b1030`` with an empty build folder, beside the project's lock, in 41 minutes. It built
both levels to GDS through the ECO stage, ran both whole sign-off runs and every own check, and
wrote ``runs/signoff.csv``. ``make handoff check-handoff`` followed, then ``signoff run
--release`` on each level in the same build. An identical run on ``0c7c7c1``, before the last
fixes of the views and the stage checks' accepted messages, gave the same figures to the tenth of
a ps.

::

    SIGNOFF PASS sbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sbm_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING SS func: PASS, setup 31.0 ps, 0 violating; hold 20.1 ps, 0 violating
    FLAT TIMING SS shift: PASS, setup 356.8 ps, 0 violating; hold 20.1 ps, 0 violating
    FLAT TIMING FF func: PASS, setup 238.3 ps, 0 violating; hold 5.2 ps, 0 violating, ig_data[246] to u_ingress.capture[246]
    FLAT TIMING FF shift: PASS, setup 655.2 ps, 0 violating; hold 5.2 ps, 0 violating
    FLAT TIMING BOUNDARY: PASS, 4 instances, setup at least 143.6 ps, hold at least 57.1 ps
    BANK PORT BUDGETS: PASS, 22 budgets held in 4 instances
    SCAN SHIFT sbm_bank: PASS, 5 chains, 5082 flip-flops
    SCAN SHIFT sbm_top: PASS, 25 chains, 26646 flip-flops
    RESET X CHECK: PASS, 16 outputs known in 196 core samples (sweep 132 cycles, 64 idle) and 45 ring samples
    LAYOUT FIGURES sbm_bank: PASS, SLVT 0.0%, hold buffers 2.09%, utilization 55.6%
    LAYOUT FIGURES sbm_top: PASS, SLVT 0.0%, hold buffers 9.23%, utilization 51.9%, no plain channel
    CLOCK TABLE sbm_bank: PASS, 7 groups at both corners, insertion at most 289 ps
    CLOCK TABLE sbm_top: PASS, 15 groups at both corners, insertion at most 536 ps
    IDLE POWER RATIO: PASS, 8.5% (idle 6.938 mW over load 81.754 mW), limit 15%
    make signoff: both sign-off runs ended without a failure outside the pending list, and every own check passed

The reset check ran on the RTL and on the netlists. The top's only open item is its mutant score,
23 of 30 against 26 (16 of 20 in control logic, bar 14, met), with the same 30 mutants and the same
survivors as in the pass of ``09382e7``. Their reasons stand in ``signoff/pending``.

Release runs
~~~~~~~~~~~~

The release runs, in the same build, with the release bars (extra benches don't count, and
nothing may stand open):

::

    SIGNOFF PASS sbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sbm_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The top fails on its mutant score alone, as the pending list says. The bank's design bench
catches 28 of 30 mutants and 16 of 20 in control logic on its own, so the bank meets both bars
at the release too. ``make handoff check-handoff`` built every view of both levels, and each
hand-off SDC gave the project's worst setup at SS and hold at FF to 0.001 ps.

Tests of the own checks and CI
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make test-flat-timing test-handoff test-eco test-own-checks`` ran afterwards in the same build.
Every bad input of the flat-timing (9), hand-off (4) and own-check (13) tests failed as it should,
and the ECO test repaired its 101 failing endpoints to none (worst +5.8 ps, 95 cells changed, 182
nets rerouted). ``.ci/run``, with HOME unset, passed all five of its steps in 18 minutes in a
fresh clone of ``9e1a50d``, which differs from ``85b1030`` only in records.

Worst paths from sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~

======== ============== ======== ==================================================================
Level    Check          Slack    Path
======== ============== ======== ==================================================================
sbm_bank setup, SS      +43.2 ps ``wr_data[90]`` to ``port_wr_data[90]``
sbm_bank hold, FF       +12.3 ps ``rd0_slot[5]`` to ``port_rd0_slot[5]`` (both modes)
sbm_top  setup, SS      +39.4 ps reference unit register file ``g_file[0]`` ``rdata_out[6]`` to
                                 ``u_control.u_reference_unit.next_slot[7]``
sbm_top  hold, FF       +6.8 ps  ``ring_in_data[2]`` to ``u_registers.port_data[2]`` (both modes)
======== ============== ======== ==================================================================

The top's setup path, from sign-off's report (slow corner, ns)::

    0.3840 ^ u_control.u_reference_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
    0.4574 ^ sram_clock_1/Y (BUFx8_ASAP7_75t_L)
    0.5270 ^ u_control.u_reference_unit.g_file[0].u_file.u_macro/rclk (fakeregfile_128x64)
    0.7668 ^ u_control.u_reference_unit.g_file[0].u_file.u_macro/rdata_out[6] (fakeregfile_128x64)
    ...      eleven cells of the slot forwarding logic
    1.3603 ^ u_control.u_reference_unit.next_slot[7]$_DFFE_PP_/D

It runs through a register file with a typical-only model, so its figure is an estimate. The
bank's worst setup path is a write data input on its 620 ps budget, and both levels' worst hold
paths are port inputs on their ``-min 0`` budgets.

ECO stage
~~~~~~~~~

The bank's ECO stage found nothing to repair. At the top two hold endpoints were under the 5 ps
target (+5.0 ps at FF in both modes, one endpoint each), and the stage put a delay cell ahead of
each and rerouted 4 nets. The top's worst hold in the stage went to +7.8 ps.

::

    ECO sbm_top: REPAIRED, 2 failing endpoints before and 0 after
    changes: 0 cells resized, 2 buffers added, 0 cells removed, 4 nets rerouted

Boundary paths in each placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======== ================ ========== ================================================================
Instance Check            Slack      Path
======== ================ ========== ================================================================
u_bank0  into, setup      +251.8 ps  ``u_spine.pair_wr_slot[1]`` to ``u_bank0/port_wr_slot[1]``
u_bank0  out of, hold     +62.8 ps   ``u_bank0/u_return1.entry[0][82]`` to ``u_spine.return_even_data[338]``
u_bank1  into, setup      +143.6 ps  ``u_spine.pair_wr_data[440]`` to ``u_bank1/port_wr_data[184]``
u_bank1  out of, hold     +77.4 ps   ``u_bank1/u_return1.entry[0][17]`` to ``u_spine.return_odd_data[273]``
u_bank2  out of, setup    +215.1 ps  ``u_bank2/u_return1.entry_valid[0]`` to ``g_egress[1].u_egress.pop_index[5]``
u_bank2  out of, hold     +57.1 ps   ``u_bank2/u_return1.entry[0][246]`` to ``u_spine.return_even_data[502]``
u_bank3  into, setup      +144.4 ps  ``u_spine.pair_wr_data[440]`` to ``u_bank3/port_wr_data[184]``
u_bank3  out of, hold     +72.1 ps   ``u_bank3/u_return1.entry[0][17]`` to ``u_spine.return_odd_data[273]``
======== ================ ========== ================================================================

The east pair's write data still sets the setup figure of banks 1 and 3, since one spine register
drives the same bit of both banks of a pair, but the top's flow now holds it to its budget, and it
closes with 143.6 ps where the pass of ``09382e7`` had 63.7. The hold figures out of each bank are
set by the return data into the spine's return registers. The smallest hold margins of the flat
run lie at the top's own input ports (+5.2 ps at FF).

What changed since the pass of ``09382e7``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================ ========================== ==========================================
Item                         ``09382e7``                ``85b1030``
============================ ========================== ==========================================
top IR drop, VSS and VDD     3.58% and 2.92%, failed    2.40% and 1.98%, M7 straps every 5.4 um
stream order under backlog   a stream missed queued     fixed in the bank and the egress
                             writes                     (``runs/backlog_faults.rst``)
write data budget, east pair 657.9 ps against 620       535.0 ps, the top's flow held to budgets
top ECO hold repair          217 buffers for one        one delay cell a short endpoint, 2 cells
                             endpoint
top hold buffers             9.79%                      9.23%
top setup and hold           +29.5 and +9.4 ps          +39.4 and +6.8 ps
bank setup and hold          +73.9 and +13.1 ps         +43.2 and +12.3 ps
============================ ========================== ==========================================

The bank's setup figure is a boundary input on its budget and moved with the layout, and the
bank's read order added a compare of each read against the write queue's entries, which is not on
the worst path.

First release run of ``09382e7``
--------------------------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_RECORD=--record`` ran as one command in a fresh clone of
commit ``09382e7`` with an empty build folder, beside the project's lock, from 21:19 to 22:34
(75 minutes). It built both levels to GDS through the ECO stage, ran both whole sign-off runs and
every own check, and wrote ``runs/signoff.csv``. ``make handoff check-handoff`` followed, then
``signoff run --release`` on each level in the same build.

Results
~~~~~~~

::

    SIGNOFF PASS sbm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sbm_top (not signed off): 27 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT TIMING SS func: PASS, setup 13.6 ps, 0 violating, u_ingress.capture[269]$_DFF_P_/QN to u_ingress.check_ok$_DFFE_PP_/D; hold 23.1 ps
    FLAT TIMING SS shift: PASS, setup 404.7 ps, 0 violating; hold 23.1 ps
    FLAT TIMING FF func: PASS, setup 223.8 ps, 0 violating; hold 4.0 ps, 0 violating, ring_in_data[4] to u_registers.port_data[4]$_DFF_P_/D
    FLAT TIMING FF shift: PASS, setup 680.8 ps, 0 violating; hold 4.0 ps
    FLAT TIMING BOUNDARY: PASS, 4 instances, setup at least 63.7 ps, hold at least 56.6 ps
    BANK PORT BUDGETS: FAIL, 1 of 22 budgets exceeded: write_data input -max 657.9 ps at u_bank1/wr_data[223] against 620
    SCAN SHIFT sbm_bank: PASS, 5 chains, 5070 flip-flops
    SCAN SHIFT sbm_top: PASS, 25 chains, 26554 flip-flops
    RESET X CHECK: PASS, 16 outputs known in 196 core samples (sweep 132 cycles, 64 idle) and 45 ring samples
    LAYOUT FIGURES sbm_bank: PASS, SLVT 0.0%, hold buffers 1.48%, utilization 55.6%
    LAYOUT FIGURES sbm_top: PASS, SLVT 0.0%, hold buffers 9.79%, utilization 51.8%, no plain channel
    CLOCK TABLE sbm_bank: PASS, 7 groups at both corners, insertion at most 292 ps
    CLOCK TABLE sbm_top: PASS, 15 groups at both corners, insertion at most 533 ps
    IDLE POWER RATIO: PASS, 8.4% (idle 6.724 mW over load 80.094 mW), limit 15%
    make signoff: failed: sbm_top flat-budgets

The release runs, in the same build, with the release bars (extra benches don't count, and
nothing may stand open):

::

    SIGNOFF PASS sbm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sbm_top (not signed off): 28 passed; failed: mutants, ir; not applicable: frozen, antenna, rebuilt, faults

The reset check ran on the RTL and on the netlists, and the hand-off check passed for both
levels and modes (the hand-off SDC's worst setup at SS and hold at FF equal the project's).

Worst paths from sign-off:

======== ============== ======== ==================================================================
Level    Check          Slack    Path
======== ============== ======== ==================================================================
sbm_bank setup, SS      +73.9 ps ``wr_data[63]`` to ``port_wr_data[63]``
sbm_bank hold, FF func  +15.1 ps ``rd1_sub[1]`` to ``port_rd1_sub[1]``
sbm_bank hold, FF shift +13.1 ps ``u_read0_queue.entry[3][0]`` to ``u_read0_queue.entry[3][12]/SI``
sbm_top  setup, SS      +29.5 ps ``eg0_ready`` to ``g_egress[0].u_egress.skid_count[1]``
sbm_top  hold, FF       +9.4 ps  ``ring_in_data[4]`` to ``u_registers.port_data[4]``
======== ============== ======== ==================================================================

The ECO stage repaired one setup endpoint of the top at -0.4 ps (81 cells resized, 217 buffers
added, 580 nets rerouted, worst setup +13.6 ps and hold +10.1 ps after it) and left the bank
unchanged. Its hold repair aims 5 ps past zero, and most of its buffers are hold cells, which
brings the top's hold buffers to 9.79% of cell area, close to the 10% limit.

The top's IR drop
~~~~~~~~~~~~~~~~~

The top's IR check failed: 3.58% on VSS and 2.92% on VDD at the banks' own nodes, against its
2.5% share. Each bank now counts at the power of its own design bench's sustained-load window,
62.9 mW, where it counted at 35.6 mW averaged over the top's whole workload run. The top's grid
was sized at that lower figure. The next change is a denser M7 over the banks (pitch 10.8 to
5.4 um), which gives each bank twice the M6 to M7 connections (``runs/sbm_top_grid.rst``).

Boundary paths in each placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every boundary path closes flat in all four placements (``doc/integration.rst``). The worst of
each, at SS in functional mode and at FF:

======== ================ ========== ================================================================
Instance Check            Slack      Path
======== ================ ========== ================================================================
u_bank0  into, setup      +183.2 ps  ``u_clock_reset.bank_rst_n`` to ``u_bank0/u_clock.bank_rst_n``
u_bank0  out of, hold     +61.5 ps   ``u_bank0/u_return0.entry[0][155]`` to ``u_spine.return_even_data[155]``
u_bank1  into, setup      +63.7 ps   ``u_spine.pair_wr_data[324]`` to ``u_bank1/port_wr_data[68]``
u_bank1  out of, hold     +56.6 ps   ``u_bank1/u_return0.entry[0][123]`` to ``u_spine.return_odd_data[123]``
u_bank2  out of, setup    +116.3 ps  ``u_bank2/u_return0.entry_valid[0]`` to ``g_egress[0].u_egress.pop_index[7]``
u_bank2  out of, hold     +57.5 ps   ``u_bank2/u_return1.entry[0][218]`` to ``u_spine.return_even_data[474]``
u_bank3  into, setup      +67.1 ps   ``u_spine.pair_wr_data[324]`` to ``u_bank3/port_wr_data[68]``
u_bank3  out of, hold     +60.8 ps   ``u_bank3/u_return1.entry[0][71]`` to ``u_spine.return_odd_data[327]``
======== ================ ========== ================================================================

The east pair's write data sets the setup figure of banks 1 and 3. One spine register drives the
same bit of both banks of a pair, and placement pulls the east pair's write registers west
toward the ingress, so the wire to the banks' ``wr_data`` pins is long and buffered. This is also
the one bank budget that the top exceeds (657.9 ps against 620). The hold figures out of each
bank are set by the return data into the spine's return registers, which hold buffers delay.
The smallest hold margins of the flat run lie at the top's own ports (``ring_in_data`` into the
ring port register, +4.0 ps at FF), not at a bank boundary.

Tests of the own checks
~~~~~~~~~~~~~~~~~~~~~~~

``make test-flat-timing test-handoff test-eco test-own-checks`` ran afterwards in the same clone.
Every case of ``test-flat-timing`` (9) and ``test-own-checks`` (13) failed as it should. Two
tests did not pass:

::

    port_budget: the check PASSED a bad input
    ECO REPORT: FAIL, failing endpoints after the repair, sbm_bank FAILING: 204 failing endpoints before, 180 after (worst -1207.1 ps)

Both cases had been written against the bank's first budgets. The hand-off case replaced a
``wr_valid`` budget of exactly 200 ps, which no longer exists, so it changed nothing and the
check rightly passed the file. The ECO case raised the ring clock's setup uncertainty to 3.25 ns,
which under the new 1.5 ns ring budgets left ring paths 1.2 ns short, beyond sizing and
buffering. Commit ``99f175c`` makes the hand-off case replace whatever budget it finds, fails any
case that leaves its file unchanged, and sets the ECO case to 2.06 ns. On the same layouts the
hand-off case then failed as it should (setup differs by -481.3 ps), the unchanged old case was
reported as changing nothing, and the ECO repaired 27 failing endpoints (3 setup, 24 hold) to
none, with a worst slack of +7.9 ps.

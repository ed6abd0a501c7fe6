Top level, second pass: register files south of the spine
==========================================================

The own checks on the first pass's layout failed at two points. The south half of the middle
column held 19 cells, so the layout figures called the 239.9 um between ``u_bank2`` and
``u_bank3`` a plain channel, against the 12 um that the specification allows. The clock table
gave the top's registers and SRAMs a span of 84 ps at SS against the partition's 80 ps: the
registers spread over 37 ps, and the register files' clock pins led the earliest register by
48 ps. Both came from the top's floorplan and tree settings, not from the RTL.

Changes
-------

The two reference register files moved to the spine's south edge as a mirrored pair, centred in
the column, with their pins facing a shared channel. The context SRAM stays on the north edge
under the command unit. The reference unit's logic then follows its files into the south half.
The top's SRAM lead went from 40 to 30 ps, since the SRAMs must stay within 80 ps of the latest
of the top's registers, which spread wider than the bank's. The RTL is that of ``54b5fd0``, whose
only change is in the bank's bench-only assertions, so both netlists are as before.

The change first ran in a build folder of its own; both levels were then rebuilt from a clean
build folder on ``e56a62b`` with the same figures.

Stages
------

WNS and TNS are slow-corner setup in ps, hold is the fast-corner hold WNS. Stages 8 to 11 time
estimated wires, stage 12 extracted ones.

======================= ========= ========= ========= ========= ============ =========
Stage                   First     First     Second    Second    Area (um2),  Overflow
                        pass WNS  pass hold pass WNS  pass hold second pass
======================= ========= ========= ========= ========= ============ =========
detailed placement      +47.6     -         +43.6     -         115,449      -
post-tree repair        +12.7     +15.0     +15.1     +15.0     115,640      -
global route            +29.2     +9.5      +5.3      +11.6     116,105      0
detailed route          +31.6     +7.8      +41.4     +4.9      116,105      -
======================= ========= ========= ========= ========= ============ =========

Global routing again had no overflow. 26 gcell edges used up to two tracks over the capacity left
after the 25% held back for the detailed router, all in the spine, and detailed routing ended
with no violation. The worst path at global route runs from the ingress capture register
``capture[259]`` to the command unit's ``walk_mask[0]`` (+5.3 ps). Once routed, the worst is the
input ``eg1_ready`` into the egress skid counter (+41.4 ps), and the worst hold path runs from
the spine's return register into egress 1's output register (+4.9 ps at FF).

At the tree stage the context SRAM leads its registers by 31.3 ps and the register files by 23.0
and 24.3 ps.

Own checks
----------

Every own check passed on this layout (``doc/own_checks.rst``):

================================ ======================= =======================
Figure                           First pass              Second pass
================================ ======================= =======================
gap ``u_bank2`` to ``u_bank3``   19 cells, plain channel 507 cells and 2 SRAMs
                                 of 239.9 um, FAIL       (logic), PASS
top registers and SRAMs, SS      84 ps, FAIL             66 ps, PASS
top registers alone, SS          37 ps                   17 ps
hierarchy, every sink, SS        94 ps                   85 ps
hold buffers, top                7.73%                   7.12%
idle over load power             8.1%                    8.3%
flat timing, setup SS / hold FF  +30.1 / +5.2 ps         +30.9 / +3.1 ps
================================ ======================= =======================

The flat hold figure is the ring input ``ring_in_data[7]`` into its capture register, whose
budget counts from the mean clock arrival, and has 3.1 ps to spare.

Sign-off
--------

The whole run, ``signoff run signoff/sbm_top.toml -j 12 --record`` on this layout (commit
``e56a62b``), took 56 minutes and ended in::

    PASS  slack        48 of 48 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught
    PASS  ir           2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          4 of 6 items passed
            error registers: 15 of 6295 registers' next states are undecided, with differences
            elsewhere: u_control.u_allocator.need[4], ...
            fail macros: 4 of 1610 macro inputs differ from the RTL:
            u_control.u_reference_unit.g_file[1].u_file.u_macro/rclk, ...
            note: 1 registers of the final netlist have no partner: sram_clock_gate_1
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=158.11 period_ns=0.943 setup_slack_ns=0.0435 hold_slack_ns=0.005333
    SIGNOFF FAIL sbm_top (not signed off): 27 passed; failed: rtl; open: mutants

Setup had 43.5 ps to spare at SS (``eg1_ready`` into the egress skid counter), hold 5.3 ps at FF,
and the drop was 2.19% on VSS against 2.5%, at the context SRAM. Coverage reached 98.9% of lines
and 96.1% of branches.

The structural comparison with the synthesized netlist passed, but the comparison with the RTL did
not. The clock tree stage had clocked the register files from a copy of the reference unit's
clock gate (``sram_clock_gate_1``), placed early in the tree for their lead. The RTL has no such
cell, so its latch stayed without a partner, the files' four clock pins could not be proved equal
to the RTL's, and the 15 registers that take the files' data were left undecided. The third pass
(``sbm_top_third_pass.rst``) taps the files at the gate itself.

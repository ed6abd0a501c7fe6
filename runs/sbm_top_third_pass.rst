Top level, third pass: register files clocked at their own gate
================================================================

The second pass failed sign-off's comparison with the RTL. The clock tree stage had clocked the
reference unit's register files from a copy of the unit's root clock gate, placed early in the
tree, because the tree builder clocks a gate as a leaf and the gate's own output came too late
for the files' lead. The RTL has no such copy, so the files' clock pins and the 15 registers that
take their data stayed unproved.

Changes
-------

The gate now drives its registers through a fixed delay of small buffers at the gate. After the
tree is built, the gate's clock input moves up the tree to the free-running net whose arrival is
nearest its leaf's less that delay, so its registers arrive as before, and the files are tapped at
the gate's own output, ahead of the delay. No cell is added that the RTL lacks, only buffers.

Three delays were tried, each through routing and the clock table:

========== ============= ============ ========= ========== ============ ============
Delay      Gate moved up Files' lead  Files,    Top regs   Top regs and Hierarchy,
           (estimated)   at the tree  SS (ps)   at SS (ps) SRAMs, SS    SS
========== ============= ============ ========= ========== ============ ============
3 BUFx2    64.8 ps       -13.4 ps     440       451 to 502 62 ps        69 ps
4 BUFx2    n/a           -44.5 ps     488       463 to 531 74 ps        104 ps, FAIL
5 BUFx2    101.7 ps      +26.2 ps     387       443 to 485 99 ps, FAIL  109 ps, FAIL
========== ============= ============ ========= ========== ============ ============

The lead at the tree stage is taken on estimated wires against the mean of the 127 registers that
drive the files, and it does not predict the extracted figures well: the move of the gate changes
where the tree builder's nets fall, so the four-buffer run came out later than the three-buffer
one. With three buffers the files are clocked ahead of every register of the top on the extracted
layout (440 ps against 451 to 502 ps at SS), and every clock figure is within its limit, so it
stayed. The files' planned lead of about 30 ps over the registers that drive them is therefore
not met as such: they lead the earliest top register by 11 ps.

Stages
------

======================= ========= ======= ============= =========
Stage                   WNS       Hold    Area (um2)    Overflow
======================= ========= ======= ============= =========
detailed placement      +43.6     -       115,449       -
post-tree repair        +9.2      +15.1   115,608       -
global route            +40.5     +11.4   116,051       0
detailed route          +28.9     +7.0    116,051       -
======================= ========= ======= ============= =========

Detailed routing ended with no violation. The own checks all pass on this layout
(``doc/own_checks.rst``): top partition skew 62 ps and hierarchy 69 ps at SS, hold buffers
6.85% of the top's cell area, idle power 8.2% of load, flat setup +28.7 ps at SS and flat hold
+3.4 ps at FF.

Sign-off
--------

The whole run, ``signoff run signoff/sbm_top.toml -j 12 --record``, took 50 minutes and ended in::

    PASS  slack        48 of 48 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 464 of the die's 2320 windows; --seed draws others
    figures: ... power_mw=158.02 period_ns=0.943 setup_slack_ns=0.048812 hold_slack_ns=0.006137
    SIGNOFF OPEN sbm_top (not signed off): 28 passed; open: mutants

The comparison with the RTL now passes in 5 minutes, where the failing one took 36. Setup has
48.8 ps to spare at SS, from egress 1's ``issue_index[0]`` to the spine's ``pair_rd_sub[6]``.
Hold has 7.4 ps at FF in functional mode (``ring_in_data[6]`` into its capture register) and
6.1 ps in shift mode (a scan hop from ``u_spine.pair_rd_slot[19]`` into the allocator). The drop is
2.19% on VSS and 1.84% on VDD against 2.5%, at the context SRAM, and the top draws 158 mW with
the banks. Coverage is 98.9% of lines and 96.1% of branches. The only open item is the mutant
score of the top's bench, which stands in ``signoff/pending`` with the survivors. The DRC check
samples windows of the die, as its note says.

Bank partition from placement to GDS, first pass
================================================

The placed bank (20,673 cells, +202 ps at the slow corner with ideal clocks) went through
the clock tree, repair at both corners, global and detailed routing, fill and the GDS, with
``make gds-bank views-bank``, and then ran the whole sign-off once with
``signoff run signoff/sbm_bank.toml -j 4 --record``. The layout was judged at global route, and
detailed routing started only once global routing showed no overflow and setup and hold were met.
No ECO was needed, so the flow has no ECO stage yet.

Clock tree
----------

The tree builder would have put the eight SRAMs on a tree of their own, far ahead of the
registers, so their clock pins are taken off before it runs. The registers behind the root clock
gate hang on a chain of three small buffers at the gate, which the tree builder balances the
free-running registers against. After the tree is built, the SRAMs get a branch of their own from
the gate's output, ahead of that chain. It runs through a root buffer at the gate, one buffer at
the mouth of each SRAM channel and one beside each pair's clock pins, because a fakeram clock pin
is 25 fF and the pins sit 84 um up the channel. The mouth buffer of each group is sized for a lead
of 40 ps over the registers that feed the group, which came to 38 to 43 ps on estimated wires.
The gate stays a single cell (no copies), and skew is bounded at 30 ps.

The figures below were read from the filled database on extracted wires, one session a corner.
Each arrival is taken midway between the early and the late edge. The lead is the mean arrival of
the registers that feed a group's SRAM inputs (1,889 registers, the same for every group) less
the arrival at the group's SRAM clock pins.

====== ======================== ============= ====================== ============= ============
Corner clk insertion (ps)       Register skew SRAM group lead,       Skew with the ring_clk
       earliest to latest, mean (ps)          groups 0 to 3 (ps)     SRAMs (ps)    (ps)
====== ======================== ============= ====================== ============= ============
SS     241.8 to 263.1, 259.1    21.3          49.9, 45.2, 47.0, 51.3 56.9          60.2 to 61.3
TT     177.7 to 194.6, 190.8    17.0          33.3, 30.4, 32.1, 34.5 39.5          43.6 to 44.8
FF     140.8 to 156.4, 152.5    15.5          23.9, 21.9, 23.5, 25.0 30.0          34.3 to 35.6
====== ======================== ============= ====================== ============= ============

The earliest registers are the free-running port and wake registers, about 17 ps ahead of the
gated ones at SS. Sign-off reads a clock latency of 259 ps, a skew of 21 ps, a port skew of 17 ps
and a clock-pin slew of 29 ps, and passes its clock check. The lead grows to 45 to 51 ps at SS
once the wires are extracted and shrinks with the tree at the faster corners, and the skew with
the SRAM pins stays under the 80 ps of the partition at every corner.

Hold buffers
------------

Hold was repaired at both corners with a margin of 15 ps, with the delay cells (``HB*``) allowed
for hold repair only. The scan inputs' checks were timed during repair, since the functional
constraints leave them out but shift mode needs their hold. Before repair, 283 ends missed hold
with no margin, by 23 ps at most. Of these, 256 were the capture registers of ``wr_data``, 13
those of the read slots, 8 scan hops and 6 single registers. An input's hold budget is 0 ps from
the tree's mean arrival, and the late, derated edge at a capture register comes after the early
edge at the reference register (17 ps later for ``port_wr_data[76]`` at FF), so each port bit
needed a small delay. No SRAM input
missed, because of the lead. After routing, 729 cells serve hold
(593 buffers that hold repair added and 136 cells that it sized into delay cells), 50.1 um2 of
3,691.6 um2 of cell area, which is 1.36% against the limit of 10%.

Stage figures
-------------

WNS and TNS are slow-corner setup in ps, hold is the worst of the slow and fast corner in ps,
and area is the design area with macros and taps. Stages 8 to 11 time estimated wires, stage 12
and sign-off extracted ones.

============================ ======= ===== ========== ======== ===== ======= ===========
Stage                        WNS     TNS   Hold       Overflow DRC   Cells   Area (um2)
============================ ======= ===== ========== ======== ===== ======= ===========
8 detailed placement         +202.2  0     -          -        -     20,673  14,931
9 clock tree                 +156.3  0     -21.6 (SS) -        -     20,838  14,970
10 repair after the tree     +191.6  0     +15.0      -        -     21,044  14,992
11 global route              +199.0  0     +14.8      0        -     21,330  15,044
12 detailed route            +211.3  0     +14.0      -        0     21,330  15,044
sign-off                     +214.7  0     +13.2      -        0     21,330  15,044
============================ ======= ===== ========== ======== ===== ======= ===========

Global routing kept a quarter of each layer back. It ended with 14 gcell edges over that adjusted
capacity, by one track each and all within the free tracks, along the foot of the SRAM row, so it
counts as no overflow. The router ended with no violation after five iterations. The worst
setup path runs from the write queue's read select through the write data multiplexer into
``wd_in[80]`` of sub-bank 0, with 214.7 ps to spare. The worst hold path at FF runs from the
free-running capture register ``port_wr_data[76]`` into the write queue, whose registers sit
behind the gate and its delay chain, with 13.2 ps to spare.

Sign-off
--------

The whole run ended in::

    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 41 crossings with no [[crossing]] entry: ring_rst_n (ring_clk) to
            u_registers.u_ring_reset_sync.stage1 (clk), ...
    FAIL  parasitics   0 of 3 items passed
            fail SS: 4 of 22671 loaded nets have no or partial parasitics (unrouted or open?):
            _00865_, _02763_, net3479, net3480
    ERROR power        error run: the parasitics do not fit the layout (instance
            scan_out_driver.scan_out\[3\]:A not found)
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    SIGNOFF FAIL sbm_bank (not signed off): 22 passed; failed: mutants, crossings, power, ir, parasitics

Timing (setup, hold, electrical, clocks, constraints), routing, LVS, DRC (no marker beyond the
stock classes), placement, grid and equivalence passed. The four nets without parasitics are the
nets on either side of the drivers of ``scan_out[2]`` and ``scan_out[3]``. The stitching stage
named those drivers ``scan_out_driver.scan_out[2]``, and the DEF carried the brackets unescaped,
so the extraction's readers took them for a bus index and lost the cells. The power run failed on
the same cells, and the drop check with it. The stitching now names them ``scan_out_2_driver``
and the like, which changes no other line of the DEF. The failed checks then ran again, with
``--only parasitics,power,ir,slack,electrical``::

    PASS  parasitics   3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 31 pin shapes on M6; VSS over its 31 pin shapes on M6
    figures: power_mw=35.648 period_ns=0.943 setup_slack_ns=0.21468 hold_slack_ns=0.013173

The drop is 0.18% (1.26 mV) against the bank's share of 0.5%. Power and drop rest on the
typical-only SRAM model and are estimates. Two misses remain and stand in ``signoff/pending``.
The ring-to-core crossings have no ``[[crossing]]`` entries yet, and the mutant score of the bench
is under its bars (23 of 30, and 12 of 20 in control logic). Neither comes from the layout.

An earlier start of the whole run was stopped after ten minutes. The netlist gave the clock
tree's added buffers and their nets the same names, which the netlist reader refuses, and the
bank's bench lacked models for the top's memories that it instantiates. The nets now take an
``_output`` suffix, and the configuration names the two models.

Not run
-------

Flat timing with the top, the project's clock table across both levels and the idle power ratio
were not run, because the top has no clock tree yet. The scan shift simulation and the
four-state reset run do not exist yet. The bank's views for the top are written from this
layout, but no top has been built against them.

Whole sign-off on the final bank
--------------------------------

The bank was built again from a clean build folder on commit ``e56a62b``, which adds the crossing
entries, the bank's own testbench as an extra bench and the assertion guard of the gate-level
runs (the netlists did not change, and every stage figure above came out the same). The whole
run, ``signoff run signoff/sbm_bank.toml -j 12 --record``, took 15 minutes and ended in::

    PASS  crossings    6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
            note: 22833 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            note: all: 76.7% by the design's own bench alone, which is what binds at a release
            note: control: 70.0% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed
    figures: ... power_mw=35.648 period_ns=0.943 setup_slack_ns=0.21468 hold_slack_ns=0.013173
    SIGNOFF PASS sbm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

With the bank's own bench, 28 of 30 mutants are caught (bar 26) and 15 of 20 in control logic
(bar 14). The extra bench does not count at a release, where the top's bench alone gives 23 of
30 and 14 of 20, so a release run would still fail the overall bar. The survivors only keep the
root clock gate open, delay the ring reset's release inside the bank by one edge, or add SRAM
reads whose data nothing uses. The DRC check samples windows of the die, as the note says.

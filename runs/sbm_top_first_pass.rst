Top level, first pass to GDS
============================

This run took ``sbm_top`` from synthesis to GDS on the RTL of ``f21b948``, which adds a return
register next to each bank pair and a root clock gate for the reference unit. The four banks are
the routed bank (queue depth 5), timed by its own views of the filled layout, one session for
each corner. The flow ran through the shared stages 1 to 8, the top's clock tree stage
(``flow/9_clock_tree_top.tcl``) and the shared stages 10 to 13, and the GDS was streamed with the
bank's GDS in place of its abstract. The kit's SRAMs have no layout and stay empty boxes.

Stages
------

WNS and TNS are slow-corner setup figures in ps. Hold is the fast-corner hold WNS from stage 10
on, where both corners are loaded. Stages 8 to 11 time estimated wires, stage 12 extracted ones.

======================= ======= ======= ======= ========= ====== ============ ===========
Stage                   WNS     TNS     Hold    Overflow  DRC    Area (um2)   Cells
======================= ======= ======= ======= ========= ====== ============ ===========
synthesis               -782.7  -       -       -         -      -            22,985
global placement        -45.8   -172.7  -       -         -      -            -
detailed placement      +47.6   0       -       -         -      115,443      29,663
clock tree              -60.2   -60.2   -       -         -      115,524      -
post-tree repair        +12.7   0       +15.0   -         -      115,607      -
global route            +29.2   0       +9.5    0         -      116,104      -
detailed route          +31.6   0       +7.8    -         0      116,104      37,627
======================= ======= ======= ======= ========= ====== ============ ===========

Synthesis times unbuffered nets against ideal clocks, and its worst path (the core reset
through an INVx1 with 33 loads into the reference unit) is gone once placement repairs the
loads. Cells count the top's standard cells without taps and fill. The clock tree stage times the
tree before any repair, and its hold figure is left out because that session loads the slow
corner alone.

The return register removed the failure of the first placement's trial global route. The
worst path at global route is now the command port's input (``cmd_valid`` to
``u_command.src_ctx[2]``, +29.2 ps on its 470 ps budget), and the worst once routed stays inside
the top:

=========================== ================== ==================
Figure                      First placement    This run
=========================== ================== ==================
WNS, TNS at global route    -69.0 ps, -3,803   +29.2 ps, 0
worst path at global route  bank 2 return to   ``cmd_valid`` to
                            egress 1 register  the command unit
=========================== ================== ==================

::

   u_ingress.check_ok$_DFFE_PP_/CLK                        490.8
   -> 21 levels of logic and repair buffers
   -> u_control.u_holders.ingress_hold_cancel$_SDFF_PP0_/D  1307.3
      capture clock 438.4, required 1338.8, slack +31.6 (detailed route, extracted)

Congestion
----------

The first global route of the top had no overflow. Fourteen gcell edges used one track more than
the capacity left after the 25% held back for the detailed router, and every one of them still had
free tracks. All fourteen lie in the spine (y from 166 to 227 um), thirteen horizontal and one
vertical, the busiest at x = 120, 147, 271, 320, 408, 460 and 471 um. The repaired design of this
run gave 19 such edges, again all in the spine, and detailed routing ended with no violation. Over
the banks the top routes only M7, in its preferred vertical direction.

Clock tree
----------

The tree builder takes each bank's insertion delay from the ``max_clock_tree_path`` of its timing
view, so it drives every bank's clock pin about 240 ps after the port and the top's registers
about 490 ps after it. The SRAMs come off the tree while it is built. The context SRAM then hangs
on a buffer fed from a free-running tree net, and the two reference files, which sit behind the
reference unit's root gate, on a copy of that gate with the same enables, clocked from an earlier
tree net. Each tap and buffer size was picked by the lead it gave. The gates of the ingress, both
egress units, the spine and the reference unit were kept (no gate clones).

At placement, from the stage report::

   SRAM u_context_table.u_heads.u_macro  registers 103  their mean 501.9  SRAM 464.4  lead 37.5
   SRAM u_reference_unit.g_file[0]       registers 127  their mean 501.3  SRAM 462.6  lead 38.8
   SRAM u_reference_unit.g_file[1]       registers 127  their mean 501.3  SRAM 461.2  lead 40.1
   bank u_bank0  clock pin 243.7  facing registers 846  their mean 492.2

With the bank's own register insertion of 242 to 263 ps (mean about 252), the bank's registers
sit within about 2 ps of the spine registers that face them.

The clock table on the filled, extracted layout (``make clock-table-top``), in ps from the
``clk`` port, midway between early and late arrival:

=============================== ===== ============ ======== ============ ========
Group                           Sinks SS           Skew, SS FF           Skew, FF
=============================== ===== ============ ======== ============ ========
sbm_top clk registers           6135  443 to 478   35       279 to 295   16
sbm_top clk registers and SRAMs 6140  401 to 478   76       256 to 295   38
fakeram_32x46 SRAMs             1     432          0        259          0
fakeregfile_128x64 SRAMs        4     401 to 406   5        256 to 261   5
u_bank0 clk                     5008  425 to 481   57       266 to 296   30
u_bank1 clk                     5008  421 to 478   57       264 to 294   30
u_bank2 clk                     5008  423 to 480   57       267 to 297   30
u_bank3 clk                     5008  422 to 479   57       265 to 295   30
hierarchy clk, every sink       26172 401 to 481   80       256 to 297   40
sbm_top ring_clk registers      159   323 to 332   8        199 to 205   6
hierarchy ring_clk, every sink  479   323 to 335   11       199 to 207   8
=============================== ===== ============ ======== ============ ========

Every group passes the 600 ps insertion limit, 80 ps within a partition and 100 ps across the
hierarchy. Once extracted, the SRAMs lead the registers by about 40 to 70 ps at the slow corner,
and the widest partition figure is 76 ps, close to its limit. Hold buffers take 7.73% of the top's
cell area (5,788 cells, 403.0 of 5,212.5 um2), under the 10% target.

Fixes during the run
--------------------

The first sign-off slack run on this layout passed setup and hold but failed ``electrical`` on
``port_buffers``: ``eg0_ready`` drove an OR2x6 beside a repair buffer, because repair at
placement had bypassed its port buffer. The top's clock tree stage now gives such a port a buffer
again and keeps its net from later repairs. The next run then failed ``slew`` on 33 scan-enable
pins (0.3396 ns against 0.32 at SS). Repair after the tree sees ``scan_en`` as a constant in
functional mode and had shrunk the BUFx8 that drives them to a BUFx2. The clock tree stage now
repairs the enable's tree with a 20% slew margin and keeps its buffers.

Sign-off
--------

``signoff run signoff/sbm_top.toml --only slack,electrical --out build/signoff/top_slack``, on
the final layout:

::

   PASS  electrical   13 of 13 items passed, 239 s
   PASS  slack        48 of 48 items passed, 240 s
           note: paths that touch fakeram_32x46, fakeregfile_128x64 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: sbm_bank
   figures: period_ns=0.943 setup_slack_ns=0.034938 hold_slack_ns=0.007038

Sign-off's setup slack of +34.9 ps is 3.3 ps above the flow's extracted figure, and its hold slack
of +7.0 ps is 0.8 ps below it.

The whole sign-off then ran once on this layout, ``signoff run signoff/sbm_top.toml -j 8``, on
commit ``24c5d0e``. Two checks failed, and the run was stopped after LVS and the drop check,
because both failures called for changes and the layout was to change as well (below):

::

   FAIL  structure    5 of 6 items passed
           fail unread_input: 36 unread inputs not listed under [[allow]] what = "unread_input":
           cmd_data[0], cmd_data[10], ...
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1: %Error: sbm_bank_return.sv:139: Assertion
           failed in sbm_tb.dut.u_u_bank2.u_return0: return FIFO pop while empty
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 357 points of power.sources

Lock, size, design, crossings, placement, bench, parasitics, electrical, slack, corners, grid,
coverage, macros, power, exceptions, constrained, clocks, sdc and LVS passed as well. The drop
was 2.21% (15.5 mV) against the top's share of 2.5%, at 158 mW in all. Equivalence, the RTL
comparison, routing, DRC and mutants did not run.

The 36 unread inputs are the command word's reserved bits 35 to 0, which the specification says
are ignored, so they are now listed with that reason. The gate-level runs start from random
register values. The top's registered bank reset read low for one edge at the start, before the
bench's reset, which armed the bank's assertions while the top's unreset pop register still held
a random value, so the assertion fired at 1 ns. A reset from a random start lasts at most three
edges at the bank, and the bank's assertions now wait for a reset of eight edges. The netlists do
not change.

Not run
-------

Equivalence, the RTL comparison, routing, DRC and mutants of this layout were not run. The own
checks ran on it (``doc/own_checks.rst`` at commit ``571d7d0``): flat timing, scan shift, the
reset check, the idle power ratio and the bank's figures passed, and two failed. The middle
column south of the spine holds only 19 cells, a plain channel of 239.9 um between ``u_bank2``
and ``u_bank3`` against 12 um, and the top's registers and SRAMs span 84 ps at SS against 80.
The second pass (``sbm_top_second_pass.rst``) answers both. The top's SRAM figures rest on
typical-only models and are estimates.

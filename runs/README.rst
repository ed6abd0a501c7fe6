Runs
====

One row for each layout run that decided something. WNS and TNS are slow-corner setup figures
in ps, hold is the fast-corner hold WNS once a clock tree exists, overflow is global-route
overflow, DRC is the router's violation count, and area is the placer's design area (cells and
macros). A dash means the stage was not reached.

======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================
Run                      Level    Commit    Stage reached     WNS     TNS    Hold  Overflow DRC   Area (um2)  Record
======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================
depth 4                  sbm_bank bd34467   detailed place    +201.1  0      -     -        -     14,427      ``bank_queue_depth.rst``
depth 5                  sbm_bank 35047bf   detailed place    +202.2  0      -     -        -     14,931      ``bank_queue_depth.rst``
depth 6                  sbm_bank bd34467   detailed place    +172.1  0      -     -        -     15,450      ``bank_queue_depth.rst``
                                  + depth 6
bank first pass          sbm_bank e39569d   sign-off          +214.7  0      +13.2 0        0     15,044      ``sbm_bank_first_pass.rst``
                                  + layout
bank sign-off pass       sbm_bank e56a62b   sign-off          +214.7  0      +13.2 0        0     15,044      ``sbm_bank_first_pass.rst``
top, first placement     sbm_top  60a5229   detailed place    +65.8   0      -     -        -     115,182     ``sbm_top_first_placement.rst``
top, trial global route  sbm_top  60a5229   global route      -69.0   -3,803 -     0        -     115,182     ``sbm_top_first_placement.rst``
top, first pass          sbm_top  544ffdd   global route      +29.2   0      +9.5  0        -     116,104     ``sbm_top_first_pass.rst``
top, first pass          sbm_top  544ffdd   GDS               +31.6   0      +7.8  -        0     116,104     ``sbm_top_first_pass.rst``
top, first sign-off      sbm_top  24c5d0e   sign-off, stopped +34.9   0      +7.0  -        -     116,104     ``sbm_top_first_pass.rst``
top, second pass         sbm_top  e56a62b   global route      +5.3    0      +11.6 0        -     116,105     ``sbm_top_second_pass.rst``
top, second pass         sbm_top  e56a62b   GDS               +41.4   0      +4.9  -        0     116,105     ``sbm_top_second_pass.rst``
top, second sign-off     sbm_top  e56a62b   sign-off          +43.5   0      +5.3  -        -     116,105     ``sbm_top_second_pass.rst``
top, third pass          sbm_top  85b701f   global route      +40.5   0      +11.4 0        -     116,051     ``sbm_top_third_pass.rst``
top, third pass          sbm_top  85b701f   GDS               +28.9   0      +7.0  -        0     116,051     ``sbm_top_third_pass.rst``
top, third sign-off      sbm_top  85b701f   sign-off          +48.8   0      +6.1  -        -     116,051     ``sbm_top_third_pass.rst``
bank, group budgets      sbm_bank aae26cd   GDS               +39.9   0      +13.0 -        0     -           ``plan.rst``, port budgets
bank, M5 every 2.7 um    sbm_bank 09382e7   GDS               +72.9   0      +13.6 -        0     -           ``sbm_bank_grid.rst``
clean pass               sbm_bank 09382e7   sign-off          +73.9   0      +13.1 -        0     14,995      ``closure_pass.rst``
clean pass               sbm_top  09382e7   sign-off          +29.5   0      +9.4  -        0     116,257     ``closure_pass.rst``
top, M7 every 5.4 um     sbm_top  2f4cdbd   GDS               +34.8   0      +3.9  -        0     116,008     ``sbm_top_grid.rst``
clean pass, M7 grid      sbm_top  d147d34   sign-off          +38.6   0      +2.3  -        0     116,008     ``sbm_top_grid.rst``
top, budgets held        sbm_top  afa93c8   GDS               +24.1   0      +2.4  -        0     -           ``plan.rst``, port budgets
release pass             sbm_bank 85b1030   sign-off          +43.2   0      +12.3 -        0     15,033      ``closure_pass.rst``
release pass             sbm_top  85b1030   sign-off          +39.4   0      +6.8  -        0     116,006     ``closure_pass.rst``
1.1 candidate            sbm_top  b19615f   GDS               +46.2   0      +15.7 -        0     116,331     ``top_release_1_1.rst``
1.1 record pass          sbm_bank f3cd087   sign-off          +46.0   0      +11.8 -        0     -           ``top_release_1_1.rst``
1.1 record pass          sbm_top  f3cd087   sign-off          +44.1   0      +13.5 -        0     116,331     ``top_release_1_1.rst``
1.1 clean pass           sbm_bank 99e74b9   sign-off          +46.0   0      +11.8 -        0     -           ``top_release_1_1.rst``
1.1 clean pass           sbm_top  99e74b9   sign-off          +44.1   0      +13.5 -        0     116,331     ``top_release_1_1.rst``
1.2, check fixed         sbm_top  40af5d4   GDS               +39.7   0      +12.0 -        0     116,409     ``top_release_1_2.rst``
1.2, hold margin 10 ps   sbm_top  81756c5   GDS               +49.0   0      +11.5 -        0     116,341     ``top_release_1_2.rst``
1.2, both ports held     sbm_top  05bc767   GDS               +27.7   0      +9.4  -        0     116,438     ``top_release_1_2.rst``
1.2, egress gates        sbm_top  eeedaf0   GDS               +30.7   0      +9.4  -        0     116,301     ``top_release_1_2.rst``
1.2, scan loads kept     sbm_top  2ce3426   GDS               +44.0   0      +9.4  -        0     116,233     ``top_release_1_2.rst``
1.2 record pass          sbm_bank 2ce3426   sign-off          +46.0   0      +11.8 -        0     -           ``top_release_1_2.rst``
1.2 record pass          sbm_top  2ce3426   sign-off          +44.2   0      +8.5  -        0     116,233     ``top_release_1_2.rst``
1.2 clean pass           sbm_bank c96b512   sign-off          +46.0   0      +11.8 -        0     -           ``top_release_1_2.rst``
1.2 clean pass           sbm_top  c96b512   sign-off          +44.2   0      +8.5  -        0     116,233     ``top_release_1_2.rst``
command backlog case     sbm_top  05bc767   RTL bench         -       -      -     -        -     -           ``command_backlog.rst``
1.3 base record pass     sbm_bank 1151ee5   sign-off          +46.9   0      +11.6 -        0     -           ``eco_1_3.rst``
1.3 base record pass     sbm_top  1151ee5   sign-off          +54.5   0      +10.9 -        0     -           ``eco_1_3.rst``
1.3 patch 1, spares      sbm_top  26796b0   GDS               -250.1  -      +11.3 -        0     -           ``eco_1_3.rst``
                                  + patch
1.3 patch 2, spares by   sbm_top  26796b0   GDS               -257.2  -      +11.3 -        0     -           ``eco_1_3.rst``
cluster                           + patch
1.3 patch 3, spares,     sbm_top  26796b0   GDS               -979.6  -      +11.5 -        0     -           ``eco_1_3.rst``
turn from registers               + patch
1.3 patch, new cells     sbm_top  168e0ab   GDS               +5.4    0      +11.3 -        0     -           ``eco_1_3.rst``
and a later clock
1.3 record, later clock  sbm_top  f0a3cf4   sign-off          +16.5   0      +10.6 -        0     -           ``eco_1_3.rst``
1.3 patch, Vt in place   sbm_top  6b2ba06   GDS               +4.9    0      +11.3 -        0     -           ``eco_1_3.rst``
1.3 record pass          sbm_bank f10fbd2   sign-off          +46.9   0      +11.6 -        0     -           ``eco_1_3.rst``
1.3 record pass          sbm_top  f10fbd2   sign-off          +19.0   0      +11.0 -        0     -           ``eco_1_3.rst``
1.3 clean pass           sbm_bank 6736a98   sign-off          +46.9   0      +11.6 -        0     -           ``eco_1_3.rst``
1.3 clean pass           sbm_top  6736a98   sign-off          +19.0   0      +11.0 -        0     -           ``eco_1_3.rst``
root gate proofs, 1.2    sbm_top  5b01e91   RTL proofs        -       -      -     -        -     -           ``root_gate_proofs.rst``
root gate proofs, 1.3    sbm_top  7851f84   RTL proofs        -       -      -     -        -     -           ``root_gate_proofs.rst``
1.3 rebuild              sbm_bank 89f8494   sign-off          +46.9   0      +11.6 -        0     -           ``doc/integration.rst``
1.3 rebuild              sbm_top  89f8494   GDS, power, IR    +5.7    0      +11.3 -        0     -           ``doc/integration.rst``
======================== ======== ========= ================= ======= ====== ===== ======== ===== =========== ============================

The root gate proofs run on the RTL alone, so their row has no timing, routing or area. They
show that holding any root clock gate open changes none of its unit's outputs.
The trial global route of the top was run by hand on the placed database, outside the flow,
to judge the placement before a clock tree exists. The first pass of the top first ran from the
working tree at ``e59b666``, whose layout scripts were then committed as ``544ffdd``, and a clean
rebuild on ``544ffdd`` gave the same figures. GDS rows give the routed, extracted layout's figures,
and sign-off rows sign-off's own slack.

``signoff.csv`` is written by ``signoff run --record`` and holds the figures of the last whole
sign-off run of each level, both from release 1.3's record pass on ``f10fbd2`` (release 1.2's came
from its record pass on ``2ce3426``, 1.1's from its record pass on ``f3cd087``, and 1.0's from the
release pass of ``85b1030``). The 1.3 rebuild is release 1.3's commit rebuilt in a clean clone
for the integration notes: the bank's whole sign-off (record met) and, at the top, the patch
stage's own timing, sign-off's power and IR checks and the own flat timing and clock table. The 1.1 candidate's area is the design area after global
routing. The clean pass of
``d147d34`` was the first whole sign-off on the top's M7 grid: the bank passed, and the top's only
open item was its mutant score, with the IR check passed, but its hold slack was +2.3 ps, which
led to the ECO stage's 5 ps hold target. The GDS rows of this pass's
changes give the ECO stage's worst slack on the final layout, and the first of them was built with
the first split of the budgets, before they were raised (``doc/plan.rst``).

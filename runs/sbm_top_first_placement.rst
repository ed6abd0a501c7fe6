Top level, first placement
==========================

The first top-level run placed ``sbm_top`` at commit ``60a5229`` (RTL of ``b721c9f``, bank queue
depth 5) with the four banks as hardened blocks, timed by their slow-corner Liberty views written
from the placed bank. The run went through synthesis, floorplan, bank and SRAM placement, pins,
the M8/M9 mesh, scan swap, global placement, stitching and detailed placement with repair.

Floorplan
---------

The bank abstract is 165.8 um square, so the core is 571.5 x 391.5 um (two banks and the
240 um middle column across, two banks and the 59.9 um spine up), and the die is 573.7 x
393.7 um, an aspect ratio of 1.46. The top's own cells fill 3.3% of the core outside the banks.

============================== ========= =========
Figure                         Synthesis Placement
============================== ========= =========
standard cells                 21,558    30,465
registers                      5,265     5,265
scan chains (core, ring)       -         4 of about 1,273, 1 of 152
============================== ========= =========

About 7,900 of the placed cells are repair buffers and 850 are port buffers. The top is well
above the specification's estimate of 16,000 cells; the control unit alone synthesizes to about
7,100 and the ingress, egress and spine units to about 15,000.

Timing
------

=================== ======== ==========
Stage               WNS (ps) TNS (ps)
=================== ======== ==========
global placement    -35.5    -457.9
detailed placement  +65.8    0
trial global route  -69.0    -3,803
=================== ======== ==========

The worst placed paths were ``u_command.opcode[1]`` to ``cmd_rsp_data[5]`` (+65.8 ps) and
``g_egress[0].u_egress.lookup_wait`` to ``u_holders.pending_head[15]`` (+67.2 ps, 21 levels).

At the trial global route, the return data of the south-west bank to the east egress registers
fails::

   u_bank2/clk -> u_bank2/ret1_data[202]        269.7
   -> four repeaters along the spine           726.3
   -> return select (AO32, AO221, INV, OA332, OAI22)
   -> g_egress[1].u_egress.out_data[202]/D     936.3   required 867.5   slack -69.0

The return select of ``sbm_spine`` was combinational across the whole spine, so a west bank's
return ran about 400 um of wire and five levels of select logic in one cycle. The wire loads are
about 1.7 times the placement estimate once routed. The fix is a register for each bank pair's
selected return next to the pair, which the first-beat budget allows (9 cycles of the 10 were
used).

Congestion
----------

The trial global route had no overflow. Use was 13.0% on M4, 12.2% on M6 and 1.2% on M7. The
tightest tile, 117%, is at the corner of the south-west bank on the spine, and 1.2% of the die
is above 100%.

Power grid
----------

An analysis of the grid before routing, at typical with default activity and the specification's
macro powers, gave a static drop of 1.73% on VDD and 1.64% on VSS, against the top's 2.5%. That
is an estimate: the tool places each bank's current at one node, the activity is not the
workload's, and the bank's own 0.5% comes on top. The bumps are 77 for VDD and 96 for VSS, 50 um
apart on each rail, each given as points spread over its 16 um pad.

Not run
-------

Clock tree, hold repair, detailed routing, the top's equivalence check and its sign-off. The
bank views carry no clock-tree latency, and they are written from the functional constraints, so
shift-mode paths through the banks' scan ports are not timed at the top yet.

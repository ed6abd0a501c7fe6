Where the top's hold buffers come from
======================================

Release 1.0 was rebuilt from a clean build folder (``make eco-top THREADS=8``, commit ``748868f``,
whose layout inputs equal ``85b1030``'s). It reproduced the release exactly: 39,611 cells,
5,409.6 um2 and hold buffers at 9.23% (``make figures-top``). ``make buffer-classes-top`` then
counted the hold and repair buffers by the path that they sit on, at each stage.

===================== ===== ===== ======== ======== ======== ========
Stage                 Hold buffers by class, top
--------------------- ----------------------------------------------
                      scan  ingr. ret. data other    total    share
===================== ===== ===== ======== ======== ======== ========
10_post_cts_repair    994   432   0        273      1,705    2.75%
11_global_route       2,654 491   2,014    1,855    7,381    9.24%
===================== ===== ===== ======== ======== ======== ========

Three quarters of the hold buffers are added by the repair after global routing, not by the one
after the clock tree. The cause is the clock tree. It is built and balanced on placement estimates
of the clock wires, and on the global routes the register arrivals at FF grow by 17 to 45 ps, and
unevenly. Registers on the free clock (the ingress capture registers, the egress units, the ring
registers) grow by 18 to 30 ps, while those behind the unit clock gates grow by 35 to 45 ps (the
spine 38 to 42, the ingress behind its gate 36 to 40, the reference unit 45). The branches behind
the gates carry longer wires between fewer buffers, and the routes of those wires are longer than
their estimates. A skew of about 15 to 20 ps opens between the two kinds of branch, which the repair
at global route closes with buffers:

- return data (2,014): each bank's clock pin hangs on a free branch, so its return registers launch
  early against the spine's return registers behind the spine's gate.
- ingress capture into its check and queue registers (about 1,270 of the 1,855 in "other"): the
  capture registers are on the free clock and the rest of the ingress behind its gate, which was
  already 25 ps later after the tree.
- scan links (2,654): chains are stitched by location before the tree, so neighbours often sit on
  different branches.

The ingress inputs (491) have a cause of their own. Their ``-min 0`` budget counts from the mean
register arrival, the early one at FF (295 ps), while a capture register's late arrival is 327 ps.
With the 8 ps uncertainty, the 5 ps hold time and the 15 ps repair margin, each input needs about
30 ps of delay beyond its port buffer.

What followed from this, at the time of this record none of it yet run: even the tree on the
global routes before the repair (the layout tool's own repair of a standing tree), put the ingress behind its gate on the capture
registers' arrival, order the scan chains by clock leaf after the tree, and clock the capture
registers early within the port skew limit. Release 1.1's targets stay open until such a run.

What these runs gave is in ``runs/top_release_1_1.rst``.

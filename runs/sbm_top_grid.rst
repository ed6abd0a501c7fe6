Top grid at the banks' sustained-load power
===========================================

In the clean pass of ``09382e7`` (``runs/closure_pass.rst``) the top's IR check failed once each
bank counted at its own bench's sustained-load power:

::

    FAIL  ir           0 of 2 items passed, 1639 s
            fail drop/VDD: 2.9156 % (at most 2.5), 20.4 mV at u_bank3 (489.69, 83.883)
            fail drop/VSS: 3.5789 % (at most 2.5), 25.1 mV at u_bank2 (83.994, 84.267)

The four banks draw 4 x 62.9 mW of the top's 285 mW. Sign-off puts a bank's current on the bank's
own supply pins, its M6 straps, which the top's grid reaches only where an M7 strap crosses them.
With M7 every 10.8 um, each bank's current entered through one M7 pair per 10.8 um, and every
bank node sat 16 to 25 mV down, the west pair the worse. The M7 straps were set to every 5.4 um, the pitch of the banks' own M6 pins, so that each
bank gets twice the M6 to M7 connections and the M7 to M8 ones above them.

================= ============ ============ ============ ============ ==========
Top M7 pitch      VDD drop     VSS drop     Setup (SS)   Hold (FF)    DRC
================= ============ ============ ============ ============ ==========
10.8 um           2.92%        3.58%        +29.5 ps     +9.4 ps      0
5.4 um            1.99%        2.43%        +34.8 ps     +3.9 ps      0
================= ============ ============ ============ ============ ==========

The first row is sign-off's whole run of ``09382e7``. The second comes from the same bank and
the top rebuilt from its grid stage with the new pitch, with ``signoff run --only power,ir`` at
285.3 mW and the ECO stage's own timing (the ECO stage changed nothing). The drop now meets the
2.5% share with 0.07 points to spare. The hold figure is the ECO stage's reading.

A whole ``make signoff`` on this grid then ran from a clean checkout of ``d147d34``, whose layouts
are those of ``2f4cdbd``. The top's IR check passed in it, and its only open item was the mutant
score, but sign-off read the top's hold at +2.3 ps, 1.6 ps under the ECO stage's +3.9. The ECO
stage has since a 5 ps hold target (``doc/integration.rst``). In the release pass the drop is
2.40% on VSS and 1.98% on VDD at 287 mW (``runs/closure_pass.rst``). Over the banks the top routes only vertical M7 for signals, which now keeps
20% of the M7 tracks for power there instead of 10%, and the router closed without a violation.

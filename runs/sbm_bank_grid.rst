Bank grid at sustained load
===========================

Once the bank's own testbench became its design bench, sign-off took the bank's power from that
bench's workload window, which streams the bank's share of full-rate traffic on every port. The
bank drew 63.1 mW there, against 35.7 mW averaged over the top's whole workload run, whose idle
phase keeps the bank's clock gate closed for long stretches. The IR check then failed on VSS:

::

    FAIL  ir
            fail drop/VSS: 0.62443 % (at most 0.5), 4.37 mV at sram_clock_3 (144.234, 163.62)

The worst nodes were all on the topmost row rail inside the channels between the SRAM pairs,
where the SRAM clock drivers (``BUFx16f``) sit beside the clock pins. With core M5 straps every
5.4 um, each 7.5 um channel had one VSS strap, so the rail at the channel's top reached the grid
through a single via stack, which carried about 50 uA. Doubling the M6 strap width and widening
the SRAMs' own M5 straps changed nothing (0.624%), because sign-off feeds the M6 pins as ideal
supplies. Halving the core M5 pitch to 2.7 um gives every channel two straps of each net.

================================ ============ ============ ================
Bank grid                        VDD drop     VSS drop     Setup WNS (SS)
================================ ============ ============ ================
M5 every 5.4 um                  0.488%       0.624%       +70.9 ps
M5 every 5.4 um, wider M6, SRAM  0.488%       0.624%       not routed
M5 0.216 um
M5 every 2.7 um                  0.220%       0.216%       +72.9 ps
================================ ============ ============ ================

The figures come from ``signoff run --only power,ir`` at 62.9 to 63.1 mW, on bank layouts built
from the bank budgets of ``aae26cd``, with the bank bench of ``19bafa2``. The setup figure is the
ECO stage's worst slack. The top's power window was set to the same sustained-load phase of its
workload run: its drop stayed within its share (2.22% VSS, 1.87% VDD at 34.1 mW of the top's own
cells and macros, on the layouts of ``48326da``).

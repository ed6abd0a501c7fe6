Bank design bench at the bank's ports
=====================================

Until commit ``fb4b82c`` the bank's design bench was the top's bench, which tests the bank where it
stands (``dut.u_bank0``), and the bank's own testbench ``tb/sbm_bank_tb.sv`` ran as an extra
bench. Extra benches do not count at a release, and the top's bench alone caught 23 of the 30
drawn mutants (bar 26), so a release run of the bank would have failed its mutant check.

``sbm_bank_tb`` is the design bench in ``designs/sbm_bank.json``, with the top's bench listed
as the extra one. Sign-off accepts the top's bench there: its twelve runs build and pass in the
coverage and mutant checks. A first mutant run with the bench as it stood at ``fb4b82c``
(``build/signoff_bank_mut0``) showed that the bank's bench alone caught 27 of 30 and 14 of 20. Two
mutants were caught by the top's bench only:

- 12, a row bit of sub-bank 0 stuck at 1, which makes pairs of slots alias. The bench used a
  dozen random slots, which seldom hold such a pair.
- 107, the ring side of the status crossing taking the held word outside its handshake. After a
  long ring reset this shows a count that the core held before the reset.

Mutant 98, which survived both benches, leaves the ring reset synchronizer's output without its
asynchronous assertion. The core's copy of CONTROL then returns to its reset value one core edge
late. The interface now states that cycle, and the bench checks it.

Bench runs
----------

The bench has eleven runs, all with a watchdog, ending in ``BENCH PASS``. Together they take
0.142 s of simulation in Verilator (``rtl_simulation_s``).

======================================== ==========================================================
Run                                      What it checks
======================================== ==========================================================
``+test=workload``                       a write every cycle and a read every other cycle on each
                                         port (1,024 beats each way in 1,026 cycles, no credit
                                         wait), then the bank's share of full-rate streams at the
                                         top, which gives the power window
``+test=queues``                         every queue and return FIFO full on one sub-bank, read and
                                         write order, reads behind queued writes and XORs of their
                                         beat, later writes not seen, a read queued behind another
                                         read seeing a write that came while it waited
``+test=returns``                        a lone read at the third edge, a popped head kept one edge
                                         and the next shown at the second, the younger of two
                                         meeting reads one cycle later
``+test=xor``                            XOR runs of one beat, forwarding of a pending write-back,
                                         XOR behind stream reads, a read served within its bound
                                         through 60 same-beat XORs
``+test=core_reset``                     a core reset with every queue full, requests in its first
                                         cycle after, ring traffic and counters during a core reset
``+test=ring_reset``                     counting from the first core edge after the ring reset
                                         falls, no stale status after a long ring reset, a packet
                                         at the first ring edge after it
``+test=ring +bank=2``                   registers, pass-through, order and delay, counters and
                                         their wrap
``+test=random +seed=1``                 random traffic over a few slots
``+test=random +seed=2 +bank=3``         the same with another seed and bank number
``+test=random +seed=3 +bank=1 +resets`` random traffic with core and ring resets of random length
                                         in mid-traffic, each core reset followed by requests in
                                         its first cycle
``+test=random +seed=4 +resets``         the same with another seed
======================================== ==========================================================

Results
-------

``signoff run signoff/sbm_bank.toml --only design,bench,coverage,mutants -j 4`` on commit
``faa3056`` (``build/signoff_bank_fn``) passed all four checks::

    PASS  coverage     3 of 3 items passed, 338 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 437 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release

================================ ========================= ========================= =========================
Figure                           top's bench alone         bank's bench alone,       bank's bench alone,
                                 (``e56a62b``)             ``fb4b82c``               ``faa3056``
================================ ========================= ========================= =========================
mutants, all (bar 26 of 30)      23                        27                        28
mutants, control (bar 14 of 20)  14                        14                        16
coverage, lines and branches     not recorded              100% and 100%             100% and 100%
================================ ========================= ========================= =========================

The six survivors show at no port. Five only hold the bank's root clock gate open: 9 (the
reset-held flop stuck at 1), 15 (the gate's test enable stuck at 1), 97 and 103 (return port 1
reported busy at all times) and 104 (the gate's enable stuck at 1). While the enable is low no
valid bit, write credit or reset is pending, so an extra edge only changes the free entries of
the queues and the idle fields of the XOR and return stages, which are loaded again before they
are used. A legal top never pops an empty return FIFO. 99 keeps the SRAMs of sub-bank 1 enabled
in every cycle, which adds reads that no return or XOR stage takes, since both select SRAM data
only in the cycle after a granted access of that sub-bank. This comes from a reading of the RTL,
not from a proof.

``--only gatesim`` on ``faa3056`` (``build/signoff_bank_gs``) passed every run on the
synthesized and the final netlist of the signed-off layout, from three random starts and from all
ones (22 of 22 items).

Power and IR drop
-----------------

The bank's power now comes from its own workload. Both rows below ran ``--only power,ir`` on the
same final layout of the bank, the one signed off before. The first used the configuration of
``fb4b82c`` (``build/signoff_bank_pw_old``), the second that of ``19bafa2``
(``build/signoff_bank_pw``).

=============================== ========================= ================================
Workload                        Power, SRAMs included     Static IR drop (share 0.5%)
=============================== ========================= ================================
top's whole workload run        35.7 mW (31.7 mW SRAMs)   VDD 0.141%, VSS 0.181%
bank's streams (its window)     63.1 mW (48.2 mW SRAMs)   VDD 0.488%, VSS 0.623% (fails)
=============================== ========================= ================================

A trial with the window over the port-rate part instead, on the bench before the streams were
added, gave 66.6 mW, 0.524% on VDD and 0.624% on VSS. The VSS drop peaks at ``sram_clock_3`` in
all three runs.

The earlier figure averaged the top's whole 22 us run, in which the bank's clock gate stays
closed for long stretches, so its standard cells drew 4 mW. In sustained traffic the gate stays
open, the cells draw about 15 mW and each SRAM its Liberty power plus the specification's 3.0 mW.
The bank therefore misses its IR share under sustained load, and ``signoff/pending`` lists
``sbm_bank:ir`` with this figure. The top's IR drop was not run again. It takes each bank at its
own run's power, so its figure will rise as well.

Not run here: the other bank checks (they do not depend on the bench), every check of the top,
and the project's own checks.

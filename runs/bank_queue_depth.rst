Bank queue depth from the first placed netlists
===============================================

The queue depth of the bank is chosen from placed cell counts, not synthesized ones, because
placement adds the buffers, inverters and resized cells that the specification's estimate of
22,000 cells per bank includes. The first full-size bank netlist was placed at depths 4, 5 and 6,
each from commit ``bd34467`` with only ``BANK_QUEUE_DEPTH`` changed, through ``make place-bank``
(synthesis, floorplan at 53%, macros, pins, grid, scan swap, global placement, stitching,
detailed placement with repair).

===== =================== ============== ================ ============ ===========
Depth Synthesized cells   Placed cells   Core (um)        WNS (ps)     TNS (ps)
===== =================== ============== ================ ============ ===========
4     15,887              18,570         161.1 x 161.2    +201.1       0
5     18,065              20,673         163.6 x 163.6    +202.2       0
6     20,316              23,335         166.1 x 166.3    +172.1       0
===== =================== ============== ================ ============ ===========

Placed cells exclude the taps and end caps (about 4,000) and the eight macros. WNS is the
slow-corner setup slack at detailed placement, with scan flops, the clock gate, 5% OCV, 10% on
the macros and 28 ps of uncertainty, and ideal clocks.

Depth 5 is nearest the estimate (1,327 cells under it, against 1,335 over it at depth 6), so
the package sets ``BANK_QUEUE_DEPTH`` to 5. The two distances differ by less than the noise of
one placement, and the clock tree and hold repair will add cells to every depth alike, so the
choice is held open until the sustained-workload run confirms that depth 5 keeps every plane at
144 cycles. A depth below 4 was not placed, because the specification expects bank conflicts
to cut the sustained port rate there.

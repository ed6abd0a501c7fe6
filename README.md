# Qualicum-SBM

Qualicum-SBM is the soft-read recovery buffer manager of a QLC SSD controller. It holds the
hard and soft-read planes of LDPC codewords under retry in 128 KB of SRAM (256 slots of 512
bytes), takes beats from the channel fabric on a 256-bit ingress port (plain writes or XOR
accumulation), streams whole planes to two soft decoders, and counts references to slots that
retry passes, parity rebuild and decoders share. It is built in ASAP7 for 1.06 GHz as a top
level, `sbm_top`, and four copies of a hardened bank partition, `sbm_bank`.

![Top level after routing](doc/images/sbm_top_routed.png)

The picture shows the routed top: the four banks around the horizontal spine, ingress pins on
the west end of the spine and egress pins on its east end, the command, ring and clock pins on
the north edge of the middle column, the context SRAM north of the spine and the reference
unit's two register files south of it.

## Status

Release 1.0 is commit `e0a5ac9`, which holds the records of its run. Its design, flow and
layout are those of `85b1030`, and the commits between add records only. The design is **not
signed off**: `sbm_bank` gives SIGNOFF PASS, and `sbm_top` gives SIGNOFF OPEN, with nothing failed
but its mutant score, which stands in the pending list after three attempts. Every own check
passes. The figures below come from one run of the layouts of `85b1030`: `make signoff` as one
command in a clean clone with an empty build folder (41 minutes), then `make handoff
check-handoff` and `signoff run --release` on each level (`runs/closure_pass.rst`).

Plain `make signoff` in a clean clone of `85b1030` itself gives SIGNOFF FAIL at both levels,
because that commit still carries the earlier run's `runs/signoff.csv`: `sbm_bank` fails
`record` (setup +43.2 ps against the recorded +73.9 ps), and `sbm_top` fails `levels`, which
follows the bank's verdict. Build release 1.0 from `e0a5ac9`.

Work toward release 1.1 (hold-buffer and repeater recovery at the top) has started:
`runs/top_hold_causes.rst` counts the top's hold buffers by class and stage and finds their causes.
No layout change has been made yet, so the figures below still stand.

| Run on `85b1030` | Verdict |
|---|---|
| `make signoff`, `sbm_bank` | SIGNOFF PASS, 28 passed |
| `make signoff`, `sbm_top` | SIGNOFF OPEN: 28 passed, open: mutants |
| `make signoff`, own checks | all pass, flat timing and bank budgets included |
| `make handoff check-handoff` | every view built, every hand-off SDC equal to the project's constraints at SS setup and FF hold |
| `signoff run --release`, `sbm_bank` | SIGNOFF PASS, 29 passed |
| `signoff run --release`, `sbm_top` | SIGNOFF FAIL: 29 passed, failed: mutants |

Since the first release run, on `09382e7`, the top's power grid gained M7 straps every 5.4 um,
which brought its IR drop within its share, and a testbench run found that a stream could miss
writes of its beat still queued in a bank or in the ingress. The bank's read order and the egress's
first read were changed for it (`runs/backlog_faults.rst`, `doc/design_review.rst`), and the top's
flow is now held to the bank port budgets. Figures for the SRAMs rest on typical-only models and
are estimates.

| Target | Limit | Measured on `85b1030` | Run |
|---|---|---|---|
| Core clock, bank | 943 ps, SS setup and FF hold | setup +43.2 ps, hold +12.3 ps | bank sign-off |
| Core clock, top | 943 ps, SS setup and FF hold | setup +39.4 ps, hold +6.8 ps | top sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | setup +31.0 ps (SS), hold +5.2 ps (FF) | `make flat-timing` |
| Bank boundary, each of the four placements | no negative slack | setup at least +143.6 ps, hold at least +57.1 ps | `make flat-timing` |
| Bank port budgets, all four placements | the top's side within each budget | all 22 held; closest: control outputs 501.7 ps against 650, write data 535.0 ps against 620 | `make flat-budgets` |
| Plane time (`plane_cycles`) | 144 cycles | 144 | top bench `+test=workload` |
| First beat (`first_beat_cycles`) | 10 cycles | 10 | top bench `+test=workload` |
| Cells, bank | about 22,000 (estimate) | 18,267 synthesized, 22,102 in the final layout | bank sign-off |
| Cells, top | about 16,000 (estimate) | 23,132 synthesized, 39,611 in the final layout | top sign-off, `doc/plan.rst` |
| Die area, bank | at most 28,000 um2 | 27,555 um2 (165.9 x 166.1 um) | bank sign-off |
| Die area, top | at most 229,000 um2 | 226,279 um2 (574.0 x 394.2 um, 1.46:1) | top sign-off |
| Plain channels between partitions | at most 12 um | none | `make figures-top` |
| SLVT share of cells | at most 35% | 0% at both levels | `make figures-bank figures-top` |
| Hold buffers | under 10% of cell area | bank 2.09%, top 9.23% | `make figures-bank figures-top` |
| Insertion delay | at most 600 ps | bank 289 ps, hierarchy 536 ps (SS) | `make clock-table-top` |
| Skew | 80 ps in a partition, 100 ps across | bank 65 ps, top 43 ps, hierarchy 73 ps (SS) | `make clock-table-top` |
| Static IR drop, bank share | 0.5% | 0.26% at 63.0 mW | bank sign-off |
| Static IR drop, top share | 2.5% | 2.40% (VSS), 1.98% (VDD) at 287 mW | top sign-off |
| Idle to load standard-cell power | at most 15% | 8.5% (6.94 mW over 81.75 mW) | `make idle-power-ratio` |
| Scan chains | every chain shifts | 25 chains, 26,646 flops | `make scan-shift-top` |
| Control outputs after reset | none unknown | none, RTL and netlists | `make reset-x-check reset-x-check-netlist` |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.8% and 99.3% | sign-off's coverage check |
| Mutants, bank | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 by its design bench | bank sign-off |
| Mutants, top | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 | top sign-off |

### Clock table

Insertion delay from the clock port to each sink and skew, in ps, late arrivals with the OCV
derate, from `make clock-table-top` in the clean pass of `85b1030`. The SRAMs have typical-only
timing views, so these are estimates. The full table is in `doc/plan.rst`.

| Group | Insertion, SS | Skew, SS | Insertion, FF | Skew, FF | Limit |
|---|---|---|---|---|---|
| `sbm_top` registers and SRAMs | 493 to 536 | 43 | 294 to 327 | 34 | 600, skew 80 |
| context SRAM; register files | 493; 509 to 515 | 0; 6 | 294; 321 to 327 | 0; 5 | 600, skew 80 |
| each of `u_bank0` to `u_bank3` | 463 to 531 | 65 | 286 to 324 | 35 | 600, skew 80 |
| bank SRAMs by sub-bank (bank alone) | 223 to 230 | 1 | 137 to 140 | 1 | 600, skew 80 |
| whole hierarchy, `clk` | 463 to 536 | 73 | 286 to 327 | 41 | 600, skew 100 |
| whole hierarchy, `ring_clk` | 332 to 345 | 13 | 209 to 216 | 7 | 600, skew 100 |

### Idle power

`make idle-power-ratio` simulates the testbench's workload on both levels' netlists and takes
standard-cell power at typical, without the SRAMs, over two windows of that run: load from 3017 to
4798 ns (ingress writes and XOR passes while both decoders stream) and idle from 5271 to 7271 ns
(every port idle, the ring quiet). In the clean pass of `85b1030` load was 81.75 mW and idle
6.94 mW, 8.5%. At idle the root gates of the ingress, both egress units, the spine, the reference
unit and each bank are closed. The port capture registers, wake logic, reset synchronizers,
configuration crossings, the context SRAM and the ring keep running (`doc/own_checks.rst`).

### Open items

This stands in `signoff/pending` with its figure and cause:

- `sbm_top:mutants:all`: the top's bench catches 23 of 30 mutants (bar 26). From a reading of the
  RTL, no port shows the survivors: three only hold clock gates open, and the rest need queue
  depths or reset timing that the top can't produce, or change no value that the specification
  fixes.

The top's IR drop is within its share by 0.10 points, and its hold margin is small at its own
ports (+6.8 ps in sign-off, +5.2 ps flat). Its hold buffers take 9.23% of cell area against the
10% limit. Under a write backlog on one beat, a stream's first beat can come later than its bound
without contention; the wait is bounded, and the bench holds it to 30 cycles, but the
specification gives no figure. The top's cell count is explained in `doc/plan.rst`: the beat path
takes half of the synthesized cells, and layout adds repair and hold buffers along the spine. The
design is neither padded nor cut to meet the estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the bank flow
through placement with its stage checks, equivalence, floorplan check and early sign-off, and the
top's synthesis against the placed bank's views with its early sign-off. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, both whole sign-off runs and every own check (outside CI) |
| `make gds-bank`, `make gds-top` | a level through clock tree, routing, fill, the ECO stage and GDS |
| `make eco-bank`, `make eco-top` | a level through the timing ECO stage, which prints its report (`doc/integration.rst`) |
| `make views-bank`, `make spef-bank`, `make spef-top` | the bank's LEF and Liberty views, and each level's SPEF |
| `make handoff`, `make check-handoff` | every hand-off view of both levels in `build/handoff/`, and the check of the hand-off SDC |
| `make test-handoff` | the hand-off check on its bad inputs |
| `make flat-timing` | flat timing of the top with each bank's netlist and parasitics, and the boundary slack of each bank |
| `make flat-budgets` | the top's side of each bank port budget, from the flat sessions' files |
| `make scan-shift-top`, `make reset-x-check`, `make figures-top`, `make clock-table-top`, `make idle-power-ratio` | the own checks (`doc/own_checks.rst`) |
| `make buffer-classes-bank`, `make buffer-classes-top` | hold and repair buffers of a level's newest database (or `CLASSES_STAGE`) by the path they sit on |
| `make test-own-checks`, `make test-flat-timing` | each own check on its bad inputs from `tests/cases/` |
| `make test-eco` | the ECO stage on a copy of the filled bank whose constraints make endpoints fail (outside CI) |
| `make bench` | the twelve top testbench runs in Verilator |
| `make bench-four-state` | the same runs under the four-state simulator |
| `make bench-bank` | the bank testbench's runs |
| `make bench-backlog` | the backlog cases alone, which also end the xor run |
| `make model` | the Murphi model checks (outside CI) |

`make signoff SIGNOFF_RECORD=--record` writes the figures of a run whose layouts moved them to
`runs/signoff.csv`, as the release's clean pass did.

`build/` holds every result and is never committed.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, the
synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, and
Verilator, OpenROAD, Yosys and KLayout. `make model` installs the Debian package `rumur` if it is
missing.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocks, power grid and the derived sizes
- `doc/interface.rst`: the specification of every port and register
- `doc/integration.rst`: views, pins, clocks and resets, port budgets of both levels, scan, power and the IR-drop share, SRAM models and open items
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/own_checks.rst`, `doc/flat_timing.rst`: the project's own checks and their figures
- `model/README.rst`: the model checks
- `runs/`: the run table and the records of the runs

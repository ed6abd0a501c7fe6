# Qualicum-SBM

Qualicum-SBM is the soft-read recovery buffer manager of a QLC SSD controller. It holds the
hard and soft-read planes of LDPC codewords under retry in 128 KB of SRAM (256 slots of 512
bytes), takes beats from the channel fabric on a 256-bit ingress port (plain writes or XOR
accumulation), streams whole planes to two soft decoders, and counts references to slots that
retry passes, parity rebuild and decoders share. It is built in ASAP7 for 1.06 GHz as a top
level, `sbm_top`, and four copies of a hardened bank partition, `sbm_bank`.

![Top level after routing](doc/images/sbm_top_routed.png)

The picture shows the routed top of release 1.1: the four banks around the horizontal spine,
ingress pins on the west end of the spine and egress pins on its east end, the command, ring and
clock pins on the north edge of the middle column, the context SRAM north of the spine and the
reference unit's two register files south of it. The top's placed registers, by unit:

![Placed registers of the top by unit](doc/images/sbm_top_registers.svg)

## Status

Release 1.1 is commit `2795a6b`, which holds the records of its run. Its
design, flow and layout are those of `f3cd087`, and its records were first committed as `99e74b9`,
on which the run was made; the commits since add records only. Release 1.1 changes the layout flow
alone: the RTL, the benches and the bench runs are those of release 1.0. The design is **not
signed off**: `sbm_bank` gives SIGNOFF PASS, and `sbm_top` gives SIGNOFF OPEN, with nothing failed
but its mutant score, which stands in the pending list. Every own check passes. The figures below
come from `make signoff SIGNOFF_RECORD=--record` on the layouts of `f3cd087`, which wrote
`runs/signoff.csv`; plain `make signoff` as one command in a clean clone of `99e74b9` with an empty
build folder (51 minutes) then met every recorded figure, and `make handoff check-handoff` and
`signoff run --release` on each level followed there (`runs/top_release_1_1.rst`).

| Run on `99e74b9`, clean clone | Verdict |
|---|---|
| `make signoff`, `sbm_bank` | SIGNOFF PASS, 29 passed, `record` included |
| `make signoff`, `sbm_top` | SIGNOFF OPEN: 29 passed, `record` included, open: mutants |
| `make signoff`, own checks | all pass, flat timing and bank budgets included |
| `make handoff check-handoff` | every view built, every hand-off SDC equal to the project's constraints at SS setup and FF hold |
| `signoff run --release`, `sbm_bank` | SIGNOFF PASS, 29 passed |
| `signoff run --release`, `sbm_top` | SIGNOFF FAIL: 29 passed, failed: mutants (the release bar allows nothing open) |

Release 1.0 is commit `e0a5ac9`, which holds the records of its run; its design, flow and layout
are those of `85b1030` (`runs/closure_pass.rst`). Plain `make signoff` in a clean clone of
`85b1030` itself gives SIGNOFF FAIL at both levels, because that commit still carries the earlier
run's `runs/signoff.csv`: `sbm_bank` fails `record` (setup +43.2 ps against the recorded
+73.9 ps), and `sbm_top` fails `levels`, which follows the bank's verdict. Build release 1.0 from
`e0a5ac9`.

What 1.1 changed and why, class by class, is in `runs/top_release_1_1.rst`. In short: the scan
chains are ordered on the clock tree at both levels, which took the scan links' hold buffers from
2,654 to 9 at the top and from 312 to 156 in the bank; hold repair at the top starts from the
second size of delay cell; the top's SRAM clock buffers stand by the SRAMs' clock pins; the ECO
stage keeps 9 ps of hold at the top; and the west pair's return run keeps to M6 and M7.

### Targets of release 1.1

| Target | Limit | Release 1.0 (`e0a5ac9`, run on `85b1030`) | Release 1.1 (`2795a6b`, run on `f3cd087`) | Run | State |
|---|---|---|---|---|---|
| Hold buffers, top | at most 5.0% of cell area | 9.23% | 3.49% (2,384 cells, 180.0 um2) | `make figures-top` | closed |
| Hold buffers, bank | at most 2.09% | 2.09% | 1.84% (963 cells, 68.0 um2) | `make figures-bank` | closed |
| Cells, top, final layout | under 39,611 | 39,611 | 35,913 | top sign-off | closed |
| Standard-cell area, top | under 5,409.6 um2 | 5,409.6 um2 | 5,150.5 um2 | top sign-off | closed |
| Load power, standard cells, typical | under 81.75 mW | 81.75 mW | 80.77 mW | `make idle-power-ratio` | closed |
| Idle power, standard cells, typical | under 6.94 mW | 6.94 mW | 6.69 mW | `make idle-power-ratio` | closed |
| Worst hold slack, top sign-off | at least +6.8 ps | +6.8 ps | +13.5 ps | top sign-off | closed |
| Worst setup slack, top, SS | positive in both modes | +39.4 ps | +44.1 ps (functional), +562.6 ps (shift) | top sign-off | closed |

The saving by class (scan links, ingress, return data, write and return beats, other) is in
`runs/top_release_1_1.rst`: hold buffers fell by 4,999 and repair buffers rose by 1,507, most of
them repeaters on the west return run and the east write run, which 1.1 did not reduce. The
hold share is that of the flow's one placement draw; on two other draws of the same flow it was
4.54% and 6.27% after global routing, so another placement can miss the 5.0% target.

### Results of release 1.0 at release 1.1

| Target | Limit | Release 1.0 (run on `85b1030`) | Release 1.1 (run on `f3cd087`) | Run |
|---|---|---|---|---|
| Core clock, bank | 943 ps, SS setup and FF hold | setup +43.2 ps, hold +12.3 ps | setup +46.0 ps, hold +11.8 ps | bank sign-off |
| Core clock, top | 943 ps, SS setup and FF hold | setup +39.4 ps, hold +6.8 ps | setup +44.1 ps, hold +13.5 ps | top sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | setup +31.0 ps (SS), hold +5.2 ps (FF) | setup +46.2 ps (SS), hold +12.7 ps (FF) | `make flat-timing` |
| Bank boundary, each of the four placements | no negative slack | setup at least +143.6 ps, hold at least +57.1 ps | setup at least +145.6 ps, hold at least +58.2 ps | `make flat-timing` |
| Bank port budgets, all four placements | the top's side within each budget | all 22 held; closest: control outputs 501.7 ps against 650, write data 535.0 ps against 620 | all 22 held; closest: control outputs 558.7 ps against 650, write data 534.5 ps against 620 | `make flat-budgets` |
| Plane time (`plane_cycles`) | 144 cycles | 144 | 144 | top bench `+test=workload` |
| First beat (`first_beat_cycles`) | 10 cycles | 10 | 10 | top bench `+test=workload` |
| Cells, bank | about 22,000 (estimate) | 18,267 synthesized, 22,102 in the final layout | 18,267 synthesized, 21,930 in the final layout | bank sign-off |
| Cells, top | about 16,000 (estimate) | 23,132 synthesized, 39,611 in the final layout | 23,152 synthesized, 35,913 in the final layout | top sign-off, `doc/plan.rst` |
| Die area, bank | at most 28,000 um2 | 27,555 um2 (165.9 x 166.1 um) | the same | bank sign-off |
| Die area, top | at most 229,000 um2 | 226,279 um2 (574.0 x 394.2 um, 1.46:1) | the same | top sign-off |
| Plain channels between partitions | at most 12 um | none | none | `make figures-top` |
| SLVT share of cells | at most 35% | 0% at both levels | 0% at both levels | `make figures-bank figures-top` |
| Hold buffers | under 10% of cell area | bank 2.09%, top 9.23% | bank 1.84%, top 3.49% | `make figures-bank figures-top` |
| Insertion delay | at most 600 ps | bank 289 ps, hierarchy 536 ps (SS) | bank 287 ps, hierarchy 504 ps (SS) | `make clock-table-top` |
| Skew | 80 ps in a partition, 100 ps across | bank 65 ps, top 43 ps, hierarchy 73 ps (SS) | bank 65 ps, top 60 ps, hierarchy 80 ps (SS) | `make clock-table-top` |
| Static IR drop, bank share | 0.5% | 0.26% at 63.0 mW | 0.24% at 63.0 mW | bank sign-off |
| Static IR drop, top share | 2.5% | 2.40% (VSS), 1.98% (VDD) at 287 mW | 2.40% (VSS), 1.98% (VDD) at 286 mW | top sign-off |
| Idle to load standard-cell power | at most 15% | 8.5% (6.94 mW over 81.75 mW) | 8.3% (6.69 mW over 80.77 mW) | `make idle-power-ratio` |
| Scan chains | every chain shifts | 25 chains, 26,646 flops | 25 chains, 26,646 flops | `make scan-shift-top` |
| Control outputs after reset | none unknown | none, RTL and netlists | none, RTL and netlists | `make reset-x-check reset-x-check-netlist` |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.8% and 99.3% | the same | sign-off's coverage check |
| Mutants, bank | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 by its design bench | the same | bank sign-off |
| Mutants, top | 26 of 30, 14 of 20 in control | 23 of 30, 16 of 20 | 23 of 30, 16 of 20 | top sign-off |

Equivalence of the final netlists with the RTL passes at both levels in every sign-off run of
release 1.1, and `make handoff check-handoff` passes on its layouts. Figures for the SRAMs rest on
typical-only models and are estimates.

### Clock table

Insertion delay from the clock port to each sink and skew, in ps, late arrivals with the OCV
derate, from `make clock-table-top` in the record run on `f3cd087`. The SRAMs have
typical-only timing views, so these are estimates. Release 1.0's table is in `doc/plan.rst`.

| Group | Insertion, SS | Skew, SS | Insertion, FF | Skew, FF | Limit |
|---|---|---|---|---|---|
| `sbm_top` registers and SRAMs | 444 to 504 | 60 | 263 to 302 | 40 | 600, skew 80 |
| context SRAM; register files | 444; 445 to 446 | 0; 1 | 267; 263 to 264 | 0; 1 | 600, skew 80 |
| each of `u_bank0` to `u_bank3` | 425 to 492 | 65 | 268 to 304 | 34 | 600, skew 80 |
| bank SRAMs by sub-bank (bank alone) | 223 to 228 | 1 | 137 to 139 | 1 | 600, skew 80 |
| whole hierarchy, `clk` | 425 to 504 | 80 | 263 to 304 | 41 | 600, skew 100 |
| whole hierarchy, `ring_clk` | 319 to 336 | 17 | 196 to 205 | 9 | 600, skew 100 |

### Idle power

`make idle-power-ratio` simulates the testbench's workload on both levels' netlists and takes
standard-cell power at typical, without the SRAMs, over two windows of that run: load from 3017 to
4798 ns (ingress writes and XOR passes while both decoders stream) and idle from 5271 to 7271 ns
(every port idle, the ring quiet). In the record run on `f3cd087` load was 80.77 mW and idle
6.69 mW, 8.3% (release 1.0: 81.75 and 6.94 mW, 8.5%). At idle the root gates of the ingress, both
egress units, the spine, the reference unit and each bank are closed. The port capture registers,
wake logic, reset synchronizers, configuration crossings, the context SRAM and the ring keep
running (`doc/own_checks.rst`). `make power-classes-top` prices the top's hold and repair buffers
by class in the same windows (`runs/top_release_1_1.rst`).

### Open items

This stands in `signoff/pending` with its figure and cause:

- `sbm_top:mutants:all`: the top's bench catches 23 of 30 mutants (bar 26). From a reading of the
  RTL, no port shows the survivors: three only hold clock gates open, and the rest need queue
  depths or reset timing that the top can't produce, or change no value that the specification
  fixes.

Weaknesses that release 1.1 leaves, with their figures in `runs/top_release_1_1.rst`:

- The top's hold share is that of the flow's one placement draw (3.49%). Two other draws of the
  same flow gave 4.54% and 6.27% after global routing, so a changed netlist or placement can miss
  the 5.0% target.
- Repeaters on the beats that cross the middle column were not reduced: the west pair's return
  run took 3,504 (2,674 in 1.0) and the east pair's write run 1,897 (1,209). Placement regions for
  the spine's registers, derived in `doc/plan.rst`, broke setup by 99 to 147 ps in all three sets
  tried and are not used, so the east pair's write registers still stand west of the column.
  Keeping the west return run to M6 and M7 moved little of its wire there, and repair still
  places its repeaters.
- Hold buffers on the ingress inputs rose from 491 to 851; the cause of the rise was not isolated.
  Their delay comes from the input budget, counted from a reference register's early arrival,
  against the capture registers' late arrival, which the port-register skew bound keeps from
  moving earlier.

The top's IR drop is within its share by 0.10 points. Under a write backlog on one beat, a
stream's first beat can come later than its bound without contention; the wait is bounded, and
the bench holds it to 30 cycles, but the specification gives no figure. The top's cell count is
explained in `doc/plan.rst`: the beat path takes half of the synthesized cells, and layout adds
repair and hold buffers along the spine. The design is neither padded nor cut to meet the
estimates.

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
| `make power-classes-top` | the standard-cell power of the top's hold and repair buffers by class, in the windows of the last `make idle-power-ratio` |
| `make picture-top`, `make picture-routed-top`, `make picture-registers-top` | the placed and routed pictures of the top and a picture of its placed registers by unit (`doc/images/`), and the same for the bank |
| `make test-own-checks`, `make test-flat-timing` | each own check on its bad inputs from `tests/cases/` |
| `make test-eco` | the ECO stage on a copy of the filled bank whose constraints make endpoints fail (outside CI) |
| `make bench` | the twelve top testbench runs in Verilator |
| `make bench-four-state` | the same runs under the four-state simulator |
| `make bench-bank` | the bank testbench's runs |
| `make bench-backlog` | the backlog cases alone, which also end the xor run |
| `make bench-occupancy` | every top testbench run under a probe of the bank queues, with the deepest stored entries of each queue per run and over the runs (`doc/plan.rst`, bank queue occupancy) |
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
- `runs/`: the run table and the records of the runs; `runs/top_release_1_1.rst` is release 1.1's record

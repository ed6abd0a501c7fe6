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

The design is **not signed off**. Both levels are routed to GDS. `sbm_bank` gives SIGNOFF PASS,
and `sbm_top` gives SIGNOFF OPEN: 28 checks pass, and only its mutant score, which stands in the
pending list, is under the bar. The project's own checks pass on both levels, except the bank
budget check (`make flat-budgets`): the routed top needs more than the bank's 200 ps setup budgets
on the core and ring ports, although every boundary path closes flat. RTL is frozen at
commit `54b5fd0`: a later RTL change needs a reason from a report, a review or a failing test.

The figures come from commit `85b701f` (the RTL of `54b5fd0`). Its layouts were built from a
clean build folder, the bank's on `e56a62b` with the same scripts. Both whole sign-off runs
(`runs/sbm_bank_first_pass.rst`, `runs/sbm_top_third_pass.rst`) and the own checks
(`doc/own_checks.rst`, `doc/flat_timing.rst`) ran on these layouts. Figures for the SRAMs rest
on typical-only abstract models and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, bank | 943 ps, SS setup and FF hold | setup +214.7 ps, hold +13.2 ps | bank sign-off |
| Core clock, top | 943 ps, SS setup and FF hold | setup +48.8 ps, hold +6.1 ps (shift), +7.4 ps (functional) | top sign-off |
| Flat timing across both levels | no negative slack, both modes | setup +28.7 ps (SS), hold +3.4 ps (FF) | `make flat-timing` |
| Bank boundary, each of the four placements | no negative slack | setup at least +109.9 ps (SS), hold at least +67.0 ps (FF) | `make flat-timing` |
| Bank port budgets, all four placements | the top's side within each budget | hold and scan budgets held, setup exceeded: 556.7 ps on a core input against 200 | `make flat-budgets` |
| Plane time (`plane_cycles`) | 144 cycles | 144 | bench `+test=workload`, sign-off's bench check |
| First beat (`first_beat_cycles`) | 10 cycles | 10 | bench `+test=workload`, sign-off's bench check |
| Cells, bank | about 22,000 (estimate) | 18,065 synthesized, 20,673 placed, 21,330 routed | `runs/bank_queue_depth.rst`, bank layout |
| Cells, top | about 16,000 (estimate) | 22,985 synthesized, 29,756 placed, 37,277 routed | top layout, `make figures-top` |
| Bank starting utilization | 53% | 53.0% | bank floorplan report |
| Top outline | about 1.5:1 | 573.7 x 393.7 um, 1.46:1 | top floorplan report |
| Plain channels between partitions | at most 12 um | none | `make figures-top` |
| SLVT share of cells | at most 35% | 0% at both levels | `make figures-bank figures-top` |
| Hold buffers | under 10% of cell area | bank 1.36%, top 6.85% | `make figures-bank figures-top` |
| Insertion delay | at most 600 ps | bank 288 ps, hierarchy 507 ps (SS) | `make clock-table-top` |
| Skew | 80 ps in a partition, 100 ps across | bank 65 ps, top 62 ps, hierarchy 69 ps (SS) | `make clock-table-top` |
| Static IR drop, bank share | 0.5% | 0.18% on the top's workload, 0.62% (VSS) on the bank's own | bank sign-off, `runs/sbm_bank_design_bench.rst` |
| Static IR drop, top share | 2.5% | 2.19% (VSS), 1.84% (VDD) | top sign-off |
| Idle to load standard-cell power | at most 15% | 8.2% | `make idle-power-ratio` |
| Scan chains | every chain shifts | 25 chains, 26,554 flops | `make scan-shift-top` |
| Control outputs after reset | none unknown | none, RTL and netlists | `make reset-x-check reset-x-check-netlist` |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 98.9% and 96.1% | sign-off's coverage check |
| Mutants, bank | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 (the bank's own bench) | `runs/sbm_bank_design_bench.rst` |
| Mutants, top | 26 of 30, 14 of 20 in control | 23 of 30, 15 of 20 | top sign-off |

### Clock table

Insertion delay from the clock port to the registers and SRAMs, and skew, in ps, with the OCV
derate. `make clock-table-top` ran with the scripts of commit `fb4b82c` on the layouts of
`85b701f`. The SRAMs have typical-only timing views, so these are estimates. The full table is in
`doc/plan.rst`.

| Group | Insertion, SS | Skew, SS | Insertion, FF | Skew, FF | Limit |
|---|---|---|---|---|---|
| `sbm_top` registers and SRAMs | 440 to 502 | 62 | 268 to 311 | 43 | 600, skew 80 |
| context SRAM, register files | 461; 440 to 442 | 0; 2 | 277; 274 to 276 | 0; 2 | 600, skew 80 |
| `u_bank0` to `u_bank3` | 438 to 507 | 65 each | 277 to 312 | 34 each | 600, skew 80 |
| bank SRAMs, by sub-bank (bank alone) | 222 to 229 | 1 | 136 to 139 | 0 | 600, skew 80 |
| whole hierarchy, `clk` | 438 to 507 | 69 | 268 to 312 | 45 | 600, skew 100 |
| whole hierarchy, `ring_clk` | 314 to 331 | 17 | 195 to 205 | 10 | 600, skew 100 |

### Idle power

`make idle-power-ratio` ran with the scripts of commit `fb4b82c` on the layouts of `85b701f`. It
simulates the testbench's workload on both levels' netlists and takes standard-cell power at
typical, without the SRAMs, from the activity of two windows: load from 3017 to 4798 ns (ingress
writes and XOR passes while both decoders stream) and idle from 5271 to 7271 ns (every port idle,
the ring quiet). Load is 80.780 mW and idle 6.617 mW, 8.2%. At idle the root gates of the
ingress, both egress units, the spine, the reference unit and each bank are closed, which stops
23,180 of the 26,135 core registers and 34 of the 35 SRAMs. The port capture registers, wake
logic, reset synchronizers, configuration crossings, the context SRAM and the ring keep running
(`doc/own_checks.rst`).

Open items stand in `signoff/pending`:

- `sbm_top:mutants:all`: 23 of 30 caught. The survivors need a second stored bank queue entry or
  a credit kept over a core reset, which the top's credit rules never produce, or only hold clock
  gates open, delay an operation by a cycle, or leave state that no output shows (from a reading
  of the RTL, not proved; one is not analysed yet).

The bank's design bench is its own testbench, `tb/sbm_bank_tb.sv`, which drives the bank's ports
and alone catches 28 of 30 of the bank's mutants. The top's bench runs as the bank's extra bench.
The top's synthesized netlist holds 22,985 cells against an estimate of 16,000, and its clock tree, repair and hold cells bring the
routed top to 37,277. The design is neither padded nor cut to meet the estimates.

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
| `make flat-timing` | flat timing of the top with each bank's netlist and parasitics, and the boundary slack of each bank |
| `make flat-budgets` | the top's side of each bank port budget, from the flat sessions' files |
| `make scan-shift-top`, `make reset-x-check`, `make figures-top`, `make clock-table-top`, `make idle-power-ratio` | the own checks (`doc/own_checks.rst`) |
| `make test-own-checks`, `make test-flat-timing` | each own check on its bad inputs from `tests/cases/` |
| `make test-eco` | the ECO stage on a copy of the filled bank whose constraints make endpoints fail (outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-four-state` | the same runs under the four-state simulator |
| `make model` | the Murphi model checks (outside CI) |

`make signoff` ran as one command in a clean clone of commit `8143c8b`, with the same layouts
and figures as above, in 93 minutes: `SIGNOFF PASS sbm_bank`, `SIGNOFF OPEN sbm_top` (open:
mutants) and every own check passed. The bank budget check was added after that run and fails,
so `make signoff` now ends with `failed: flat-budgets` until the budgets are re-derived. Sign-off's
lock check has nothing to compare in such a clone, so it ran as not applicable there; it passes
in the working repository and in CI.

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

# Qualicum-SBM

Qualicum-SBM is the soft-read recovery buffer manager of a QLC SSD controller. It holds the
hard and soft-read planes of LDPC codewords under retry in 128 KB of SRAM (256 slots of 512
bytes), takes beats from the channel fabric on a 256-bit ingress port (plain writes or XOR
accumulation), streams whole planes to two soft decoders, and counts references to slots that
retry passes, parity rebuild and decoders share. It is built in ASAP7 for 1.06 GHz as a top
level, `sbm_top`, and four copies of a hardened bank partition, `sbm_bank`.

![Top level after routing](doc/images/sbm_top_routed.png)

The picture shows the routed top of release 1.2 (layout of `2ce3426`): the four banks around the horizontal spine,
ingress pins on the west end of the spine and egress pins on its east end, the command, ring and
clock pins on the north edge of the middle column, the context SRAM north of the spine and the
reference unit's two register files south of it. The top's placed registers, by unit:

![Placed registers of the top by unit](doc/images/sbm_top_registers.svg)

## Status

Release 1.2 is commit `56e50d8`, which holds the verdicts of its clean-clone run below; its
design, flow and layout are those of `2ce3426`, and its records were first committed as `c96b512`, on which the
clean run was made. Release 1.2 closes four verification gaps that release 1.1 left in the top
bench, and one of its new cases found a fault of the RTL: an egress request could be checked only
after a run of beats 0 at the ingress ended. The RTL was fixed, the top was synthesized and laid
out again, and the flow was changed where the new layouts showed its faults. The design is **not
signed off**: `sbm_bank` gives SIGNOFF PASS, and `sbm_top` gives SIGNOFF OPEN, with nothing failed
but its mutant score (24 of 30 against 26), which stands in the pending list. Every own check
passes. The figures below come from `make signoff SIGNOFF_RECORD=--record THREADS=8` on
`2ce3426`, which wrote `runs/signoff.csv`; plain `make signoff` as one command in a clean clone of
`c96b512` with an empty build folder (50 minutes) then met every recorded figure, and
`make handoff check-handoff` and `signoff run --release` on each level followed there
(`runs/top_release_1_2.rst`).

| Run on `c96b512`, clean clone | Verdict |
|---|---|
| `make signoff`, `sbm_bank` | SIGNOFF PASS, 29 passed, `record` included |
| `make signoff`, `sbm_top` | SIGNOFF OPEN: 29 passed, `record` included, open: mutants |
| `make signoff`, own checks | all pass, flat timing and bank budgets included |
| `make handoff check-handoff` | every view built, every hand-off SDC equal to the project's constraints at SS setup and FF hold |
| `signoff run --release`, `sbm_bank` | SIGNOFF PASS, 29 passed |
| `signoff run --release`, `sbm_top` | SIGNOFF FAIL: 29 passed, failed: mutants (the release bar allows nothing open) |

Release 1.1 is commit `2795a6b` (design, flow and layout of `f3cd087`), and release 1.0 is commit
`e0a5ac9` (those of `85b1030`); each builds from its own commit. Plain `make signoff` in a clean
clone of `85b1030` itself gives SIGNOFF FAIL at both levels, because that commit still carries an
earlier run's `runs/signoff.csv`.

What 1.2 changed, in short:

- The top bench fills a bank read queue to its five entries from the ports
  (`case_read_queue_full` of the xor run), which catches mutant 4; holds every answer's first beat
  to the 34 cycles that the interface now states under any traffic, and prints the worst case of
  its backlog case as `first_beat_backlog_cycles`; allows a gap in a stream only behind a write of
  its beat, as the interface says, and no longer lets the younger of two streams slip; and checks
  a request made during a run of beats 0 (`case_check_under_beat0_flood` of the release run).
  `make bench-occupancy` measures the bank queues' depths outside the sign-off bench.
- The interface states the first-beat bound, what counts as contention, the window in which a
  stream may have a gap, why beat 143 of a write pass is never held by a backlog, and the one case
  in which the fix below costs the ingress two cycles.
- RTL: an egress port that the ingress's lookup held back goes ahead of the ingress until it is
  granted (`40af5d4`, `05bc767`). The ingress's beat 0 waits at its source, two cycles at most, so
  a pass that starts one or two cycles after another beat 0 while a request waits can take 146
  cycles instead of 144.
- Flow: hold repair keeps 10 ps of margin instead of 15 and leaves the rest to the ECO stage; the
  egress units' clock gates move up their branches to meet the spine's east return registers; and
  the scan ordering keeps functional loads that repair hung on a scan-out driver on their own
  flip-flop, which had broken equivalence on the first layouts of the fixed RTL.

### Targets of release 1.2

| Target | Limit | Release 1.1 (`2795a6b`, run on `f3cd087`) | Release 1.2 (run on `2ce3426`) | Run | State |
|---|---|---|---|---|---|
| Survivor 4 | caught | survived | caught by `case_read_queue_full` | top sign-off, mutants | closed |
| Mutants, top | at least 24 of 30, 16 of 20 in control | 23 of 30, 16 of 20 | 24 of 30, 16 of 20 | top sign-off | closed (sign-off's bar of 26 still open) |
| First beat under contention | stated in the specification, checked on every request | no figure | 34 cycles; worst case run 23 (`first_beat_backlog_cycles`) | every top run, `+test=xor` | closed |
| Coverage, top | at least 99.8% of lines, 99.3% of branches | 99.8%, 99.3% | 99.85% (1,303 of 1,305), 99.32% (580 of 584) | top sign-off | closed |
| Coverage, bank | 100%, 100% | 100%, 100% | 100%, 100% | bank sign-off | closed |
| Plane time, first beat | 144 and 10 cycles | 144, 10 | 144, 10 | `+test=workload` | closed |
| Idle to load power, windows of the new bench | at most 15% | 8.3% | 8.4% (6.81 mW over 80.73 mW; load 3017 to 4798 ns, idle 5271 to 7271 ns of the workload run on the netlists) | `make idle-power-ratio` | closed |

### Results of release 1.1 at release 1.2

The RTL changed, so the layouts are new, and every result of 1.1 was checked again on them. The
bank's RTL did not change, and its layout came out the same as in 1.1 (the same DEF).

| Target | Limit | Release 1.1 (run on `f3cd087`) | Release 1.2 (run on `2ce3426`) | Run |
|---|---|---|---|---|
| Hold buffers, top | at most 5.0% of cell area (1.1's target) | 3.49% (2,384 cells) | 3.07% (2,054 cells, 155.0 um2) | `make figures-top` |
| Hold buffers, bank | at most 2.09% (1.1's target) | 1.84% | 1.84% (963 cells) | `make figures-bank` |
| Cells, top, final layout | under 39,611 (1.1's target) | 35,913 | 34,280 | top sign-off |
| Standard-cell area, top | under 5,409.6 um2 (1.1's target) | 5,150.5 um2 | 5,051.6 um2 | top sign-off |
| Load power, standard cells, typical | under 81.75 mW (1.1's target) | 80.77 mW | 80.73 mW | `make idle-power-ratio` |
| Idle power, standard cells, typical | under 6.94 mW (1.1's target) | 6.69 mW | 6.81 mW | `make idle-power-ratio` |
| Core clock, top | 943 ps; hold at least +6.8 ps (1.1's target) | setup +44.1 ps, hold +13.5 ps | setup +44.2 ps (SS), hold +8.5 ps (FF) | top sign-off |
| Core clock, top, shift | 10 ns | setup +562.6 ps | setup +508.3 ps | top sign-off |
| Core clock, bank | 943 ps, SS setup and FF hold | setup +46.0 ps, hold +11.8 ps | the same | bank sign-off |
| Flat timing across both levels | no negative slack, both modes, SS and FF | setup +46.2 ps (SS), hold +12.7 ps (FF) | setup +29.9 ps (SS), hold +11.2 ps (FF) | `make flat-timing` |
| Bank boundary, each of the four placements | no negative slack | setup at least +145.6 ps, hold at least +58.2 ps | setup at least +190.4 ps, hold at least +56.2 ps | `make flat-timing` |
| Bank port budgets, all four placements | the top's side within each budget | all 22 held; closest: control outputs 558.7 ps against 650, write data 534.5 ps against 620 | all 22 held; closest: write data 513.5 ps against 620, control outputs 514.1 ps against 650 | `make flat-budgets` |
| Plane time (`plane_cycles`) | 144 cycles | 144 | 144 | top bench `+test=workload` |
| First beat (`first_beat_cycles`) | 10 cycles | 10 | 10 | top bench `+test=workload` |
| Cells, bank | about 22,000 (estimate) | 18,267 synthesized, 21,930 in the final layout | the same | bank sign-off |
| Cells, top | about 16,000 (estimate) | 23,152 synthesized, 35,913 in the final layout | 23,368 synthesized, 34,280 in the final layout | top sign-off, `doc/plan.rst` |
| Die area, bank and top | at most 28,000 and 229,000 um2 | 27,555 and 226,279 um2 | the same | sign-off |
| Plain channels between partitions | at most 12 um | none | none | `make figures-top` |
| SLVT share of cells | at most 35% | 0% at both levels | 0% at both levels | `make figures-bank figures-top` |
| Insertion delay | at most 600 ps | bank 287 ps, hierarchy 504 ps (SS) | bank 287 ps, hierarchy 493 ps (SS) | `make clock-table-top` |
| Skew | 80 ps in a partition, 100 ps across | bank 65 ps, top 60 ps, hierarchy 80 ps (SS) | bank 65 ps, top 45 ps, hierarchy 70 ps (SS) | `make clock-table-top` |
| Static IR drop, bank share | 0.5% | 0.24% at 63.0 mW | 0.24% at 63.0 mW | bank sign-off |
| Static IR drop, top share | 2.5% | 2.40% (VSS), 1.98% (VDD) at 286 mW | 2.40% (VSS), 1.98% (VDD) at 286 mW | top sign-off |
| Scan chains | every chain shifts | 25 chains | 25 chains, 26,648 flip-flops at the top and 5,082 in the bank | `make scan-shift-top scan-shift-bank` |
| Control outputs after reset | none unknown | none, RTL and netlists | none, RTL and netlists | `make reset-x-check reset-x-check-netlist` |
| Mutants, bank | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | the same | bank sign-off |
| Hand-off | every view built, SDCs equal to the project's | pass | pass, both levels and modes | `make handoff check-handoff` |

Equivalence of the final netlists with the synthesized ones passes at both levels in the record
run. Figures for the SRAMs rest on typical-only models and are estimates.

### Clock table

Insertion delay from the clock port to each sink and skew, in ps, late arrivals with the OCV
derate, from `make clock-table-top` in the record run on `2ce3426`. The SRAMs have
typical-only timing views, so these are estimates. Release 1.0's table is in `doc/plan.rst`.

| Group | Insertion, SS | Skew, SS | Insertion, FF | Skew, FF | Limit |
|---|---|---|---|---|---|
| `sbm_top` registers and SRAMs | 429 to 474 | 45 | 257 to 286 | 28 | 600, skew 80 |
| context SRAM; register files | 429; 436 to 437 | 0; 1 | 264; 257 to 259 | 0; 1 | 600, skew 80 |
| each of `u_bank0` to `u_bank3` | 422 to 493 | 65 | 267 to 308 | 34 | 600, skew 80 |
| whole hierarchy, `clk` | 422 to 493 | 70 | 257 to 308 | 51 | 600, skew 100 |
| whole hierarchy, `ring_clk` | 310 to 331 | 21 | 188 to 208 | 20 | 600, skew 100 |

### Idle power

`make idle-power-ratio` simulates the testbench's workload on both levels' netlists and takes
standard-cell power at typical, without the SRAMs, over two windows of that run: load from 3017 to
4798 ns (ingress writes and XOR passes while both decoders stream) and idle from 5271 to 7271 ns
(every port idle, the ring quiet). In the record run on `2ce3426` load was 80.73 mW and idle
6.81 mW, 8.4% (release 1.1: 80.77 and 6.69 mW, 8.3%). At idle the root gates of the ingress, both
egress units, the spine, the reference unit and each bank are closed. The port capture registers,
wake logic, reset synchronizers, configuration crossings, the context SRAM and the ring keep
running (`doc/own_checks.rst`). `make power-classes-top` prices the top's hold and repair buffers
by class in the same windows.

### Open items

This stands in `signoff/pending` with its figure and cause:

- `sbm_top:mutants:all`: the top's bench catches 24 of 30 mutants (bar 26) and 16 of 20 in control
  logic. Survivor 4 is caught by the read-queue case. From a reading of the RTL, no port shows the
  others: three only hold clock gates open, one needs a reset shorter than the interface allows,
  and the rest change no value that the specification fixes. Each survivor's reason is in the
  pending list.

Weaknesses that release 1.2 leaves, with their figures in `runs/top_release_1_2.rst`:

- A pass that starts one or two cycles after another beat 0 (behind a pass of one or two beats,
  or a dropped beat 0) while an egress request waits for its check can see `ig_ready` drop for up
  to two cycles and take 146 cycles instead of 144. With one context-lookup port, a run of beats 0
  needs the lookup in every cycle, so either a request or a pass behind the run must wait; the
  interface states the case. Passes presented as usual keep 144 cycles.
- Under a run of beats 0, EXTEND, SHARE and RELEASE respond only when the run ends (about 200
  cycles after their acceptance in runs of 200 beats 0), because every lookup goes before the
  command unit. The interface gives no response bound.
- The first-beat bound of 34 cycles is derived and probed (about 135,000 requests, worst 28), not
  proved, and the probe stands outside the repository. Beat 143 of a write pass under full write
  queues is argued, because no input reaches that state.
- The top's hold share is that of the flow's one placement draw. On the layouts of this job it
  was 5.32% before the flow changes, 4.00% and 5.08% on two placements with the hold margin alone,
  and 3.42% and 3.07% with the egress gates aligned as well, so another netlist can come out near
  the 5.0% target again.
- Repeaters on the beats that cross the middle column were not reduced (release 1.1's
  `runs/top_release_1_1.rst`), and placement regions for the spine's registers are not used.

The top's IR drop is within its share by 0.10 points. The top's cell count is explained in
`doc/plan.rst`: the beat path takes half of the synthesized cells, and layout adds repair and
hold buffers along the spine. The design is neither padded nor cut to meet the estimates.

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
| `make test-scan-order THREADS=8` | the scan ordering's guard on a copy of the placed top: a load that repair hung on a scan-out driver moves to a copy of the driver, and a load further down the path to the port stops the stage (`tests/cases/scan_out_path_load.tcl`) |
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

# Qualicum-SBM

Qualicum-SBM is the soft-read recovery buffer manager of a QLC SSD controller. It holds the
hard and soft-read planes of LDPC codewords under retry in 128 KB of SRAM (256 slots of 512
bytes), takes beats from the channel fabric on a 256-bit ingress port (plain writes or XOR
accumulation), streams whole planes to two soft decoders, and counts references to slots that
retry passes, parity rebuild and decoders share. It is built in ASAP7 for 1.06 GHz as a top
level, `sbm_top`, and four copies of a hardened bank partition, `sbm_bank`.

![Top level after routing](doc/images/sbm_top_routed.png)

The picture shows the routed top of release 1.3 (layout of `f10fbd2`): the four banks around the
horizontal spine, ingress pins on the west end of the spine and egress pins on its east end, the
command, ring and clock pins on the north edge of the middle column, the context SRAM north of the
spine and the reference unit's two register files south of it. The top's spare clusters, each
with its 50 um reach, and the 23 cells that release 1.3's late fix added:

![Spare clusters and the late fix's cells](doc/images/sbm_top_spares.svg)

The top's placed registers, by unit (the base's placement, which the late fix keeps):

![Placed registers of the top by unit](doc/images/sbm_top_registers.svg)

## Status

Release 1.3 is `89f8494`. Its figures come from `make signoff SIGNOFF_RECORD=--record` on
`f10fbd2`, whose records are `6736a98`, and plain `make signoff` in a clean clone of `6736a98`
with an empty build folder met every recorded figure. The commits since change documents,
comments and the mutant row of `signoff/pending` alone (no RTL, constraint, flow, script or
bench logic), so the release's figures stand for this commit: the interface specification
corrects the gap rule's read-ahead (23 beats, not 20) and settles six rules that it left open,
and the integration notes and the plan's clock tables give the release's own figures (ECO stages,
IR drop, boundary slack, bank budgets, clock insertion), from the release commit rebuilt in a
clean clone. The design is **not signed off**.
`sbm_bank` gives SIGNOFF PASS, in the release run too; `sbm_top` gives SIGNOFF OPEN with nothing
failed but its mutant score (24 of 30 against 26) and the base layers of its `frozen` check,
since the late fix is not metal-only (see open items), and its release run fails on those two.
Every own check passed, the patched top's 25 scan chains and the 18 root gate proofs included,
and so did `make handoff check-handoff`. The 1.3 base is commit `2cfc6da` (spared layouts,
release 1.2's RTL), which the flow rebuilds from that commit's own files. Release 1.2 is
`56e50d8`, 1.1 `2795a6b`, 1.0 `e0a5ac9`; each builds from its own commit.

| Run | Commit | Verdict |
|---|---|---|
| 1.2, clean clone plain `make signoff` | `c96b512` | bank PASS; top OPEN on mutants (24 of 30) |
| 1.3 base, `make signoff SIGNOFF_RECORD=--record` | `1151ee5` (records `2cfc6da`) | bank PASS; top OPEN on mutants (24 of 30); every own check passed |
| 1.3 first candidate, clean clone `make signoff SIGNOFF_RECORD=--record` | `5a2ab93` (records `708d23b`) | bank PASS; top OPEN on mutants (24 of 30, 17 of 20); own checks: `scan-shift-top` FAIL |
| 1.3, `make signoff SIGNOFF_RECORD=--record` | `f10fbd2` | bank PASS; top OPEN on mutants (24 of 30, 17 of 20) and `frozen` base layers; every own check passed |
| 1.3, clean clone plain `make signoff` | `6736a98` | bank PASS; top OPEN on mutants and `frozen` base layers; record met at both levels; every own check passed |
| 1.3, `make handoff check-handoff` | `6736a98` | PASS, both levels and modes |
| 1.3, `signoff run --release` | `6736a98` | bank PASS; top FAIL on mutants and `frozen` base layers |
| 1.3 rebuilt in a clean clone: `make gds-bank gds-top flat-timing flat-budgets clock-table-top`, the bank's whole sign-off, the top's `--only power,ir` | `89f8494` | bank PASS (29 passed, record met); top power 286.6 mW and IR 2.41% pass; flat +5.7 / +6.1 ps; figures in `doc/integration.rst` |
| sign-off 1.6d `--only mutants`, with `patience = 4` set in a scratch copy | `89f8494` | 24 of 30, 17 of 20; 9, 25 and 27 again without a verdict |

What 1.3 changed, in short:

- Spare cells at both levels (`flow/6_spares.tcl`, after global placement): clusters of 18
  spares (two flip-flops, two each of NAND2, NOR2 and inverters, BUFx2, BUFx4, AND2, OR2, AO21,
  OA21, XOR2, AO22 and two delay cells) with a tie cell each, 15 clusters in the bank and 22 at
  the top, every register within 50 um of one. `make figures-bank figures-top` counts them by type
  with area and leakage. The spared layouts with release 1.2's RTL are the 1.3 base (`2cfc6da`).
- Command bound (RTL, `26796b0` and `d2eda30`): a waiting command takes the context SRAM in a
  cycle after a lookup grant while no egress port asks, a walk read goes ahead of the ingress's
  link read in the cycle after one, and so does a waiting egress stream's link read. The
  interface states each command's response bound without contention and under any traffic
  (EXTEND 29 and 141 cycles, SHARE 25 and 166, RELEASE 5 to 45 and 10 to 212), and what it costs
  the ingress (one cycle of `ig_ready` per context memory access of a command, three in a row at
  most, a pass of up to 148 cycles). The bench checks every response of every run against its
  bound, and `case_command_backlog` prints `command_backlog_cycles` 29 at runs of 200 and 400
  beats 0 (193 and 393 on release 1.2's RTL).
- A new case found a fault of release 1.2 that the fix above closes: beside stores of beat 0 in
  every cycle, an egress stream's link read waited behind the ingress and the stream had a
  30-cycle gap (`case_egress_gap_behind_beat0_stores`, 8 of 14 streams).
- The late fix: the flow rebuilds the base from `2cfc6da`'s own files (`BASE_COMMIT`), compares
  its netlist with the netlist of the current RTL at every register, clock-gate enable, macro pin
  and output, builds the changed functions from base nets (23 cells, 6 nets replaced, 26 loads
  moved, no scan pin among them), proves the patched netlist against the synthesized one before
  routing, routes the touched nets and repairs setup by threshold-voltage swaps in place.
  Sign-off's `frozen` check keeps the base's placement, ports, pins, pin order and outline, which
  pass, and its base layers, which the added cells change (`runs/eco_1_3.rst`).
- Root clock gates: `make root-gate-proofs` proves every unit behind a root clock gate equal, at
  its outputs, to the same unit with the gate held open (18 proofs, `runs/root_gate_proofs.rst`),
  and `make test-root-gate-proofs` fails a late and a shut gate on four units.
- Records: `make bench-first-beat` repeats the first-beat probe (91,488 requests, worst 28 cycles
  against 34); every top run prints the answers it holds to the 10-cycle first-beat check, and
  the workload run fails on none.

### Targets of release 1.3

| Target | Limit | 1.3 base (`2cfc6da`) | 1.3 (run on `f10fbd2`) | State |
|---|---|---|---|---|
| Spares | at least 1% of cells, every type in every cluster, every register within 50 um | bank 270 (1.22%), 35.4 um; top 396 (1.12%), 38.3 um | the same (none in use) | closed |
| Command bound | stated per kind, checked on every response | none (193 and 393 cycles in the case) | stated; `command_backlog_cycles` 29 at 200 and 400 beats 0 | closed |
| Plane, first beat, 34-cycle bound | 144, 10, 34 | 144, 10, 28 | 144, 10, 28 | closed |
| Metal-only late fix | `frozen` with `base_layers` | - | missed: spares alone 250 ps short; shipped with 23 new cells, `frozen` keeps placement | open |
| Mutants, top | at least 24 of 30, 16 of 20 | 24, 16 | 24, 17 | closed (bar 26 open) |
| Coverage | top 99.8% / 99.3%, bank 100% / 100% | passed | passed | closed |
| Idle to load power | at most 15% | 9.2% | 9.2% | closed |
| Root clock gates | own proof standing in | - | 18 of 18 proved, planted gates fail | closed |

### Results of release 1.2 at the 1.3 base and at 1.3

| Result | Limit | 1.2 (`2ce3426`) | 1.3 base (`1151ee5`) | 1.3 (`f10fbd2`) |
|---|---|---|---|---|
| Top setup SS / hold FF (sign-off) | no negative slack | +44.2 / +8.5 ps | +54.5 / +10.9 ps | +19.0 / +11.0 ps |
| Bank setup / hold | no negative slack | +46.0 / +11.8 ps | +46.9 / +11.6 ps | the same |
| Top hold buffers | at most 5.0% | 3.07% | 4.71% | 4.70% |
| Flat timing SS setup / FF hold | no negative slack | +29.9 / +11.2 ps | +40.5 / +6.1 ps | +5.7 / +6.1 ps |
| Bank port budgets | all held | 22 | 22 | 22 |
| Clock table | 600 ps, skew 80 / 100 | 493, 45 / 70 | 516, 56 / 88 | 516, 56 / 88 |
| IR drop, top | 2.5% | 2.40% | 2.41% | 2.41% |
| Scan | every chain shifts | 25 | 25 | 25 |
| Top cells, cell area | - | 34,280, 5,051.6 um2 | 35,379, 5,164.3 um2 | 35,402, 5,166.5 um2 |

### Open items

In `signoff/pending`:

- `sbm_top:mutants:all`: 24 of 30 (bar 26), 17 of 20 in control. The part on survivors 9, 25 and
  27 starts with `tool:`: sign-off's prover gave no verdict within its 20-second limit, again with
  sign-off 1.6d and `patience = 4`, which does not raise that limit, and
  `make root-gate-proofs` stands in for it. The other survivors are explained from the RTL only.
- `sbm_top:frozen:base_layers`: the late fix adds 23 cells and swaps the threshold voltage of 20
  cells in place, because three patches on the spares alone missed setup by 250 to 980 ps
  (`runs/eco_1_3.rst`). No base cell moves or goes.

Weaknesses: the patched top's setup margin is small (+19.0 ps at sign-off, +5.7 ps flat); the
154-cycle deferred-release bound is not exercised by the bench; the patch search rests on random
patterns until the equivalence checker proves the result; the root gate proofs start from reset
and take the ring domain as free inputs.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the bank flow
through placement with its stage checks, equivalence, floorplan check and early sign-off, and the
top's synthesis against the placed bank's views with its early sign-off. Other targets:

| Target | Does |
|---|---|
| `make signoff` | both levels from the checkout to GDS, both whole sign-off runs and every own check (outside CI) |
| `make gds-bank`, `make gds-top` | a level to GDS: the bank through clock tree, routing, fill and the ECO stage, the top through its late fix of the base |
| `make eco-bank` | the bank through its timing ECO stage, which prints its report (`doc/integration.rst`) |
| `make eco-top` | the top's late fix: the base rebuilt from `BASE_COMMIT` in `build/base/`, the patch search, the patched netlist's proof, routing and the timing repair, with the patch's rounds and the timing report (`runs/eco_1_3.rst`) |
| `make test-eco-patch` | the patch's equivalence check on a patch with one input moved to another net, which must fail |
| `make picture-spares-top` | the top's spare clusters, the spares in use and the cells that the late fix added (`doc/images/sbm_top_spares.svg`) |
| `make bench-first-beat` | the first-beat probe at the ports: seeds 21 to 24, 1,500 trials of seven kinds of traffic each, failing on a first beat over 34 cycles or a pass over 148 |
| `make views-bank`, `make spef-bank`, `make spef-top` | the bank's LEF and Liberty views, and each level's SPEF |
| `make handoff`, `make check-handoff` | every hand-off view of both levels in `build/handoff/`, and the check of the hand-off SDC |
| `make test-handoff` | the hand-off check on its bad inputs |
| `make flat-timing` | flat timing of the top with each bank's netlist and parasitics, and the boundary slack of each bank |
| `make flat-budgets` | the top's side of each bank port budget, from the flat sessions' files |
| `make scan-shift-top`, `make reset-x-check`, `make figures-top`, `make clock-table-top`, `make idle-power-ratio`, `make root-gate-proofs` | the own checks (`doc/own_checks.rst`) |
| `make test-root-gate-proofs` | the root gate proofs on a late and a shut gate, each of which must give a counterexample |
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
- `runs/`: the run table and the records of the runs; `runs/eco_1_3.rst` is release 1.3's record, `runs/top_release_1_2.rst` and `runs/top_release_1_1.rst` those of 1.2 and 1.1

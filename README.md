# Qualicum-SBM

Qualicum-SBM is the soft-read recovery buffer manager of a QLC SSD controller. It holds the
hard and soft-read planes of LDPC codewords under retry in 128 KB of SRAM (256 slots of 512
bytes), takes beats from the channel fabric on a 256-bit ingress port (plain writes or XOR
accumulation), streams whole planes to two soft decoders, and counts references to slots that
retry passes, parity rebuild and decoders share. It is built in ASAP7 for 1.06 GHz as a top
level, `sbm_top`, and four copies of a hardened bank partition, `sbm_bank`.

![Top level after placement](doc/images/sbm_top_placed.png)

The picture shows the top after detailed placement: the four banks around the horizontal spine,
the middle column with the context and reference-count SRAMs next to the spine, ingress pins on
the west edge, egress pins on the east edge, and the command, ring and clock pins on the north
edge of the column.

## Status

The design is **not signed off**. Both levels are placed at full size on their floorplans and
meet the slow-corner clock at placement, the testbench passes in all twelve runs and the model
checks pass. Clock trees, routing, GDS and the full sign-off runs are the next work. The figures
below come from commit `60a5229` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, bank | 943 ps | WNS +202.2 ps at placement (ideal clocks) | `runs/bank_queue_depth.rst`, depth 5 |
| Core clock, slow corner, top | 943 ps | WNS +65.8 ps at placement, -69.0 ps at a trial global route | `runs/sbm_top_first_placement.rst` |
| Plane time (`plane_cycles`) | 144 cycles | 144 | bench `+test=workload`, sign-off bench check |
| First beat (`first_beat_cycles`) | 10 cycles | 9 | bench `+test=workload`, sign-off bench check |
| Cells, bank | about 22,000 (estimate) | 20,673 placed, 18,065 synthesized | `runs/bank_queue_depth.rst` |
| Cells, top | about 16,000 (estimate) | 30,465 placed, 21,558 synthesized | `runs/sbm_top_first_placement.rst` |
| Bank starting utilization | 53% | 53.0% | bank floorplan report |
| Top outline | about 1.5:1 | 573.7 x 393.7 um, 1.46:1 | top floorplan report |
| Channels between partitions | at most 12 um | 0 (banks abut the spine and column) | top floorplan check |
| SLVT share of cells | at most 35% | 0% at placement, both levels | placed DEFs |
| Static IR drop, top share | 2.5% | 1.73% (estimate before routing, default activity) | `runs/sbm_top_first_placement.rst` |
| Static IR drop, bank share | 0.5% | 0.29% (vectorless estimate at placement) | bank grid estimate |
| Insertion delay | at most 600 ps | not measured yet (no clock tree) | |
| Skew, partition and hierarchy | 80 ps, 100 ps | not measured yet | |
| Hold buffers | under 10% of cell area | not measured yet | |
| Idle to load power | at most 15% | not measured yet | |

Open items stand in `signoff/pending`. The bank's queue depth was chosen from placed cell
counts (`runs/bank_queue_depth.rst`). Figures for the SRAMs rest on typical-only abstract models
and are estimates.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks on both levels, the bank flow
through placement with its stage checks, equivalence, floorplan check and early sign-off, and the
top's synthesis with its early sign-off. Other targets:

| Target | Does |
|---|---|
| `make bench` | the twelve testbench runs in Verilator |
| `make bench-poppy` | the same runs under the four-state simulator |
| `make model` | the Murphi model checks (outside CI) |
| `make place-bank`, `make place-top` | each level through detailed placement |
| `make ci-bank`, `make ci-top` | a level's flow checks |

`build/` holds every result and is never committed.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), the synthesis,
layout, simulation and equivalence tools described in `tools/README.rst`, and Verilator,
OpenROAD, Yosys and KLayout. `make model` installs the Debian package `rumur` if it is missing.

## Documents

- `doc/plan.rst`: the design plan, with the floorplan, clocks, power grid and the derived sizes
- `doc/interface.rst`: the specification of every port and register
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `model/README.rst`: the model checks
- `runs/`: the run table and the records of the runs

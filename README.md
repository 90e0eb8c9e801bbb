# Galaxite-ICE

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
Fibre Channel frames from the fabric egress queue, compresses each payload on its
own with a four-lane LZ coder, sends the compressed or the raw copy as a length
monitor decides, and carries it under an ESP header with AES-256-GCM to the port
MAC. It is one flat block, `galaxite_ice`, in ASAP7 at 909 ps (1.1 GHz), with 20
SRAM macros on an L-shaped outline whose south-east corner is left to the MAC and
PCS. A0 is the greedy parse; B0 adds lazy matching inside A0's outline.

![Routed A0](doc/layout.png)

**Status.** A0 and B0 both pass the sign-off command (`SIGNOFF PASS`) and the
project's own scan, reset, clock and floorplan checks, B0 in A0's frozen outline,
pins, macro placement and grid. The figures here and below come from release
1.2's builds. Release 1.2 is commit `e81c902`, and `make signoff` rebuilt and
signed off both revisions from a fresh clone of it (`runs/release-1.2.rst`). The
outline is an L with a bounding box of 274.0 x 182.52 um (50,009.7 um2, inside
the locked 50,010) and its inside corner at x 178.09, y 82.62 um. A0 reads 50.2%
in it by the plan's definition and B0 50.0%. The design is **not signed off** as
a whole, because two items stay open: B0's 54% and one surviving mutant (below).
`runs/runs.csv` lists every run. Release 1.3, which brings spare cells in both
bases and the A1 and B1 steppings, is in progress.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +24.2 ps, TNS 0 | +29.6 ps, TNS 0 | release-1.2 |
| Hold at SS and FF | at least 0 | +7.2 ps (FF) | +8.4 ps (FF) | release-1.2 |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s | 4,349 MB/s | release-1.2 (`workload`) |
| Minimum frames (plan) | 38.6 frames/us, link 33.3 | 38.6 | 38.6 | release-1.2 (`limits`) |
| Static IR drop at the chip's 43.2 um bump array | 3% per rail | 2.89% VDD, 1.85% VSS | 2.84% VDD, 1.79% VSS | release-1.2 |
| SLVT share | at most 25% of cells | 18.5% | 19.3% | release-1.2 (own floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7 | release-1.2 (own floorplan check) |
| Outline (locked) | die area at most 50,010 um2 | 50,009.7 um2 | 50,009.7 um2 | release-1.2 |
| Utilization at RTL freeze | 50% | 50.2% | | release-1.2 |
| Utilization after B0 | 54% | | 50.0% (open) | release-1.2 |
| Zone density (plan) | at most 55% | 54.1% worst | 53.9% worst | release-1.2 (own floorplan check) |
| SRAM clock lead (plan) | 20 to 80 ps at FF, 45 to 105 ps at SS | 38.0 to 59.9, 62.6 to 101.1 ps | 44.6 to 63.2, 71.8 to 104.4 ps | release-1.2 (own clock check) |
| Clock-tree pins at TT (own rule) | 60 ps | 39.5 ps worst | 42.2 ps worst | release-1.2 (own clock check) |
| Register skew at SS (release 1.2) | A0's 41.9 ps plus 10 | 26.4 ps | 36.0 ps | release-1.2 (own clock check) |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.3% | 99.5% and 99.3% | function-08 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | function-08 |
| Sign-off command | SIGNOFF PASS | PASS, with record | PASS, with frozen and record | release-1.2 |

Release 1.2's power on the workload at TT comes from sign-off's power check, with
each macro counted at its floor for the drop.

| Figure | A0 | B0 |
|---|---|---|
| `power_mw` (release 1.1 in parentheses) | 91.8 mW (88.5) | 91.6 mW (90.5) |
| Clock network, registers, logic, leakage | 14.1, 9.6, 8.3, 2.7 mW | 13.7, 9.7, 8.5, 2.7 mW |
| Placed cells in the routed netlist | 85,702 | 85,342 |

## Releases

| Release | Commit | Changes | Record |
|---|---|---|---|
| 1.2 | `e81c902` | The clock tree needs no repair after routing. The SRAM branch rule is derived in the plan. Hold margins are measured on the gated builds. The bench covers both resets, and the macro models flag clock edges without their enable and row collisions. The timing models come from the release's routes and are compared with sign-off. No function changes. | `runs/release-1.2.rst` |
| 1.1 | `149e5d0` | Every SRAM clock pin is gated on its port's enable. The SRAM clock branch keeps every pin inside the lead bands. Hold repair works to measured margins. The chip must give a 43.2 um bump array. The clock tree was read level by level. No function changes. | `runs/release-1.1.rst` |
| 1.0 | `ff93a7f` | First release of A0 and B0 in one outline. | `runs/release-1.0.rst` |

Every release stays buildable. Its record gives the build from a fresh clone of
the commit, and those of 1.1 and 1.2 say what changed and what it gained.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with eight
reviews of the plan and a review of the SRAM lead band's change
(`doc/design_review.rst`), the reference model and its self-test, the RTL of
every unit at full size, the self-checking testbench with the macro models' own
checks, the constraints of both modes, the flow from RTL to GDS, the freeze
outline in the locked limits, the power delivery that the block requires of the
chip, and the hand-off sets with the integration notes.

RTL freeze was declared at commit `fe3d3a5`. Three RTL changes came after it,
each with its reason: the SA context's fresh-key rule (`025b76f`, review case
T9), the SRAM clock gates of release 1.1, and the removal of the two-port
wrapper's simulation-only row check in release 1.2 (the macro model checks the
same rule). None changes a port's behaviour.

Open, each with its figure in `signoff/pending`:

- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 50.0% in A0's outline. No logic is added to reach a size.
- One surviving mutant (`runs/function-08.rst`). Mutant 5 (a lost reset on an
  event whose counter is reset on the same edges) shows only with `rst_n`
  shorter than its minimum.

Noticed and left alone:

- Release 1.2's tree raised A0's clock power from 10.9 mW (1.1) to 14.1 mW. A0's
  hold at FF fell from +10.2 ps (1.1) to +7.2 ps on an input path whose cause
  was not traced.
- The hold study on release 1.2 reads up to 8.50 ps between sign-off and the
  flow's extraction on A0's fed endpoints, more than the 5 ps margin set from
  release 1.1 (`runs/hold-02.rst`). The margins were not set again.
- The eighth review's findings that stay open (Y2, Y3, Y5 to Y8) are listed with
  what covers them in `doc/design_review.rst`.
- B0's timing model of 1.1 was up to 6.6 ps tighter than sign-off on
  `egress_ready` hold (`runs/views-06.rst`). Release 1.2's comparison is in
  `runs/release-1.2.rst`.
- A0's own power at the link's rate and idle was not run on release 1.2. On
  release 1.1 it read 52.2 and 26.7 mW (`runs/release-1.1.rst`), and B0's on
  release 1.2 is in `runs/activity-02.rst`.
- The flow's own routed timing reads below sign-off's, because the layout tool's
  extractor reads 8.4% more capacitance than sign-off's with the same rules
  (`runs/hold-01.rst`).
- Sign-off's equivalence check is not a full proof, because 100 of about 52,000
  compare points rest on 20,000 random cycles.
- The minimum-frame bound of 57 cycles a pair equals what the design does today,
  so any change that adds a cycle to that loop fails `limits`.
- Whether a `KEY_ROW` cut by the core reset wrote its row can't be seen at the
  ports, because the key must be written again in full before it is used. The
  bench checks that it can't be armed.
- The macro models can arm before the first reset in `reset_pair`, which starts
  from its random state with both resets released (`doc/plan.rst`, "Macro
  models"). Mutant 21 is caught because a stuck enable keeps the model from ever
  arming, not by a flagged edge.
- The AES, GHASH and LZ unit benches take behavioural memories in place of the
  SRAM wrappers, so of the unit benches only the frame bench and the smoke test
  exercise the wrappers' clock gates (`tests/unit/README.rst`).
  `tools/verilator_run.sh` serves `make unit` only, and the bench runs as
  sign-off builds it.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`:
lock, design, bench, coverage, mutants), the model self-test and the six unit
benches (`make unit`, `tests/unit/README.rst`) with their bad input (`make
unit-bad`), the power-up rule's bad input (`make power-up-breach`), the macro models' row and
clock checks on their bad inputs (`make row-collision`, `make gate-enable`) and
the flow through global placement with its floorplan, scan, equivalence and
early sign-off checks (`make ci-flow`).

`make signoff` rebuilds both revisions from a clean checkout: A0 to GDS, the
whole sign-off and the project's own checks on the routed build (scan shift,
four-state reset, clocks and the routed floorplan, in `checks/README.rst`),
then B0 from its patch with the frozen-floorplan check, its sign-off and the
same own checks. Every step runs after a failure, and any failure fails the
target. The layout stages are `floorplan`, `place`, `cts`, `route`, `clock-eco`
and `gds`, each with its database in `build/galaxite_ice` (B0: `b0-*`, in
`build/galaxite_ice_b0`).

| Target | What it does |
|---|---|
| `make handoff` | Builds the hand-off set of both revisions (GDS, abstract, routed netlist, SPEF, SDC and timing models) in `build/handoff/a0` and `build/handoff/b0`, each with a `manifest.txt` of sizes, checksums and the commit (`doc/integration.rst`) |
| `make ir-study` | Repeats the bump-pitch study |
| `make unit-cells-routed` | Counts the routed cells by unit |
| `make clock-levels` | Reports the routed `clk` tree level by level with sign-off's parasitics and power, after `make signoff` (`runs/tree-01.rst`) |
| `make hold-study`, `make b0-hold-study` | Compare the flow's hold slack with sign-off's on each kind of wire (`runs/hold-02.rst`) |
| `make model-compare`, `make b0-model-compare` | Compare the timing models' port arcs with sign-off's timing, and run as part of `make handoff` (`runs/views-06.rst`) |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
which also says which tool runs each step. OpenROAD, KLayout and Verilator do the
rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the macros' simulation models |
| `tests/` | Unit benches, model self-test, test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, scan, placement, clock tree and routing scripts |
| `checks/` | The project's own scan, reset and clock checks |
| `eco/b0/` | B0's patch, flow and frozen-floorplan check |
| `eco/a1/` | The A1 and B1 steppings' drop-interrupt ECO: patch, layout script and checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Run table and records |
| `tools/` | Tool-specific scripts and settings |

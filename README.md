# Galaxite-ICE

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
Fibre Channel frames from the fabric egress queue, compresses each payload on its
own with a four-lane LZ coder, sends the compressed or the raw copy as a length
monitor decides, and carries it under an ESP header with AES-256-GCM to the port
MAC. It is one flat block, `galaxite_ice`, in ASAP7 at 909 ps (1.1 GHz), with 20
SRAM macros on an L-shaped outline whose south-east corner is left to the MAC and
PCS. A0 is the greedy parse, and B0 adds lazy matching inside A0's outline. A1
and B1 are their steppings with a drop interrupt, made in the metal layers alone.

![Routed A0 of release 1.3](doc/layout.png)

**Status.** Release 1.3 is commit `1a204da`. Both bases now carry 1,240
spare cells in their base layers (`runs/spares-01.rst`), and A1 and B1 are the
first metal-only steppings on them: A0 and B0 with a drop interrupt, made by one
ECO script on each base's routed database (`runs/eco-a1.rst`). All four give
`SIGNOFF PASS` (A0 28 checks, B0 29 with frozen, A1 and B1 29 each with frozen,
which shows them metal-only), and the project's own scan, reset, clock and
floorplan checks pass on B0 and B1. On A0, and so on A1, which keeps A0's cells
and clock tree, two of the plan's own targets are missed after the release's
rebuild: the payload-buffer zone reads 55.3% against 55%, and one SRAM clock
pin leads by 113.3 ps at SS against 105 ps. The design is
therefore **not signed off** as a whole, and these two stand in
`signoff/pending` with B0's 54% and one surviving mutant. The figures below come
from the release's builds in this work tree (`runs/release-1.3.rst`). `make
signoff` in a fresh clone was not run for 1.3. The outline is an L with a
bounding box of 274.0 x 182.52 um (50,009.7 um2, inside the locked 50,010) and
its inside corner at x 178.09, y 82.62 um.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +23.9 ps, TNS 0 | +18.3 ps, TNS 0 | release-1.3 |
| Hold at SS and FF | at least 0 | +7.9 ps (FF) | +8.0 ps (FF) | release-1.3 |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s, 4,203 MB/s incompressible | 4,349 MB/s, 4,203 MB/s incompressible | release-1.3 (`workload`); incompressible derived in `doc/plan.rst`, Per-frame cycle budget |
| Minimum frames (plan) | 38.6 frames/us, link 33.3 | 38.6 | 38.6 | release-1.3 (`limits`) |
| Static IR drop at the chip's 43.2 um bump array | 3% per rail | 2.84% VDD, 1.85% VSS | 2.81% VDD, 1.92% VSS | release-1.3 |
| SLVT share | at most 25% of cells | 18.6% | 16.9% | release-1.3 (own floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7 | release-1.3 (own floorplan check) |
| Outline (locked) | die area at most 50,010 um2 | 50,009.7 um2 | 50,009.7 um2 | release-1.3 |
| Utilization at RTL freeze, spare cells left out | 50% | 50.1% (50.6% with them) | | release-1.3 |
| Utilization after B0, spare cells left out | 54% | | 50.1% (open) | release-1.3 |
| Zone density (plan), spare cells left out | at most 55% | 55.3% (open) | 54.2% worst | release-1.3 (own floorplan check) |
| SRAM clock lead (plan) | 20 to 80 ps at FF, 45 to 105 ps at SS | 39.5 to 64.5, 70.7 to 113.3 ps (open) | 39.5 to 57.7, 69.4 to 100.7 ps | release-1.3 (own clock check) |
| Clock-tree pins at TT (own rule) | 60 ps | 39.6 ps worst | 44.1 ps worst | release-1.3 (own clock check) |
| Register skew at SS (release 1.2) | A0's 41.9 ps plus 10 | 31.7 ps | 43.6 ps | release-1.3 (own clock check) |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.3% | 99.5% and 99.3% | release-1.3 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | release-1.3 |
| Sign-off command | SIGNOFF PASS | PASS, with record | PASS, with frozen and record | release-1.3 |

The steppings keep their base's cells, pins and outline, so only timing, power
and the function's own figures differ from their base's.

| Figure | A1 | B1 | Run |
|---|---|---|---|
| Base | A0 of release 1.3 | B0 of release 1.3 | |
| Sign-off command | PASS, with frozen and record | PASS, with frozen and record | release-1.3 |
| Frozen: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 59 | 0, 0, 0, 0; 58 | release-1.3 |
| Setup at SS, hold at FF | +23.9 ps, +7.9 ps | +5.1 ps, +8.0 ps | release-1.3 |
| Spare cells used, left | 34, 1,175 | 33, 1,176 | eco-a1 |
| Coverage, mutants (patched RTL) | 99.5% and 99.3%, 29 of 30 and 20 of 20 | the same | function-09 |
| `power_mw` | 91.1 mW | 91.7 mW | release-1.3 |

Power on the workload at TT comes from sign-off's power check, with each macro
counted at its floor for the drop.

| Figure | A0 | B0 |
|---|---|---|
| `power_mw` (release 1.2 in parentheses) | 91.2 mW (91.8) | 91.8 mW (91.6) |
| Clock network, registers, logic, leakage | 13.4, 9.7, 8.4, 2.7 mW | 14.2, 9.7, 8.2, 2.7 mW |
| Placed cells in the routed netlist, spare cells included | 86,562 | 86,753 |

## Releases

| Release | Commit | Changes | Record |
|---|---|---|---|
| 1.3 | `1a204da` | Spare cells in both bases by a reviewed rule, held by the floorplan check. The A1 and B1 steppings add the drop interrupt as metal-only ECOs by one script. The unit benches run again in CI. Hold margins and A0's worst hold path were studied on the new bases. The README is short. | `runs/release-1.3.rst` |
| 1.2 | `e81c902` | The clock tree needs no repair after routing. The SRAM branch rule is derived in the plan. Hold margins are measured on the gated builds. The bench covers both resets, and the macro models flag clock edges without their enable and row collisions. The timing models come from the release's routes and are compared with sign-off. No function changes. | `runs/release-1.2.rst` |
| 1.1 | `149e5d0` | Every SRAM clock pin is gated on its port's enable. The SRAM clock branch keeps every pin inside the lead bands. Hold repair works to measured margins. The chip must give a 43.2 um bump array. The clock tree was read level by level. No function changes. | `runs/release-1.1.rst` |
| 1.0 | `ff93a7f` | First release of A0 and B0 in one outline. | `runs/release-1.0.rst` |

Every release stays buildable. Its record gives its build, and those of 1.1 to
1.3 say what changed and what it gained.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with nine
reviews of the plan and a review of the SRAM lead band's change
(`doc/design_review.rst`), the reference model and its self-test, the RTL of
every unit at full size, the self-checking testbench with the macro models' own
checks and the unit benches, the constraints of both modes, the flow from RTL to
GDS with the spare cells, the ECO of the A1 and B1 steppings, the freeze
outline in the locked limits, the power delivery that the block requires of the
chip, and the hand-off sets with the integration notes.

RTL freeze was declared at commit `fe3d3a5`. Three RTL changes came after it,
each with its reason: the SA context's fresh-key rule (`025b76f`, review case
T9), the SRAM clock gates of release 1.1, and the removal of the two-port
wrapper's simulation-only row check in release 1.2 (the macro model checks the
same rule). None changes a port's behaviour. A1 and B1 change the function by
their patch in `eco/a1/`, and the bases' RTL stays as it is.

Open, each with its figure in `signoff/pending`:

- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 50.1% in A0's outline. No logic is added to reach a size.
- One surviving mutant (`runs/function-08.rst`, `runs/function-09.rst`). Mutant 5
  (a lost reset on an event whose counter is reset on the same edges) shows only
  with `rst_n` shorter than its minimum.
- A0's payload-buffer zone at 55.3% and its lane 0 window macro's clock lead of
  113.3 ps at SS, both after the rebuild that kept the spare cells out of the
  ingress strip (`runs/spares-01.rst`). The earlier build of 1.3's A0, with two
  clusters in the strip, met both but made B0 miss setup.
- The hold study on the 1.3 bases asks for margins of 7 ps extracted and 11 ps
  estimated against the flow's 5 and 8 (`runs/hold-03.rst`). They were not set,
  since new margins rebuild both bases after their sign-off. Sign-off's hold at
  FF is +7.9 ps on A0 and +8.0 ps on B0.
- The review findings that stay open (Y2, Y3, Y5 to Y8) are listed with what
  covers them in `doc/design_review.rst`.
- `make signoff` and `make handoff` in a fresh clone with an empty HOME were not
  run for 1.3, since four sign-offs in turn take about three hours.

Noticed and left alone:

- Release 1.2's +7.2 ps at FF on `ingress_data[25]` was the hold repair's margin
  on the port register that the tree reaches latest after the mean arrival. On
  1.3's A0 it holds +41.3 ps (`runs/hold-03.rst`).
- B0's setup at SS fell from +29.6 ps (1.2) to +18.3 ps, and its register skew
  at SS rose to 43.6 ps, under its 51.9 ps.
- The steppings' function runs (`make a1-function`, `make b1-function`) are not
  part of CI, which takes about 12 minutes without them.
- The flow's own routed timing reads below sign-off's, because the layout tool's
  extractor reads 8.4% more capacitance than sign-off's (`runs/hold-01.rst`).
- Sign-off's equivalence check is not a full proof, because 100 of about 52,000
  compare points rest on 20,000 random cycles.
- The limits of the checks that release 1.2 listed stand: the minimum-frame
  bound of 57 cycles a pair has no margin (`runs/function-05.rst`), a `KEY_ROW`
  cut by a core reset can't be seen at the ports, and mutant 21 is caught only
  because the macro model never arms (`runs/function-08.rst`). The AES, GHASH
  and LZ unit benches take behavioural memories in place of the SRAM wrappers
  (`tests/unit/README.rst`).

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

`make signoff` rebuilds every level from a clean checkout: A0 to GDS, the whole
sign-off and the project's own checks on the routed build (scan shift,
four-state reset, clocks and the routed floorplan, in `checks/README.rst`), then
B0 from its patch with the frozen-floorplan check, its sign-off and the same own
checks, then A1 and B1 as metal-only ECOs of A0 and B0 (`eco/a1/README.rst`),
each with its frozen check, sign-off and own checks. Every step runs after a
failure, and any failure fails the target. The layout stages are `floorplan`,
`place`, `cts`, `route`, `clock-eco` and `gds`, each with its database in
`build/galaxite_ice` (B0: `b0-*`, in `build/galaxite_ice_b0`; A1 and B1:
`a1-gds` and `b1-gds`).

| Target | What it does |
|---|---|
| `make handoff` | Builds the hand-off set of the four steppings (GDS, abstract, routed netlist, SPEF, SDC and timing models) in `build/handoff/a0`, `b0`, `a1` and `b1`, each with a `manifest.txt` of sizes, checksums and the commit (`doc/integration.rst`) |
| `make ir-study` | Repeats the bump-pitch study |
| `make unit-cells-routed` | Counts the routed cells by unit |
| `make clock-levels` | Reports the routed `clk` tree level by level with sign-off's parasitics and power, after `make signoff` (`runs/tree-01.rst`) |
| `make hold-study`, `make b0-hold-study` | Compare the flow's hold slack with sign-off's on each kind of wire (`runs/hold-03.rst`) |
| `make a1-function`, `make b1-function` | The steppings' function sign-off on their patched sources (`runs/function-09.rst`) |
| `make model-compare`, `make b0-model-compare` (`a1-`, `b1-`) | Compare the timing models' port arcs with sign-off's timing, and run as part of `make handoff` (`runs/views-06.rst`) |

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

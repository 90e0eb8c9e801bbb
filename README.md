# Galaxite-ICE

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
Fibre Channel frames from the fabric egress queue, compresses each payload on its
own with a four-lane LZ coder, sends the compressed or the raw copy as a length
monitor decides, and carries it under an ESP header with AES-256-GCM to the port
MAC. It is one flat block, `galaxite_ice`, in ASAP7 at 909 ps (1.1 GHz), with 20
SRAM macros on an L-shaped outline whose south-east corner is left to the MAC and
PCS. A0 is the greedy parse, and B0 adds lazy matching inside A0's outline. A1
and B1 are their steppings with a drop interrupt, made in the metal layers alone.

![Routed A0 of release 1.4](doc/layout.png)

**Status.** Release 1.4 is commit `849bc51`. It lays out all four
revisions again with three changes: the APB staging registers clear only once
the core can no longer see a request that carries them (issue 26,
`runs/function-10.rst`), the SRAM clock branch may take a third relay, and hold
repair works to the margins of the 1.3 study. The sign-off limits now hold each
revision to the statement of work's planned size. B0 and B1 give `SIGNOFF
PASS` (29 checks each, with frozen). A0 and A1 give `SIGNOFF OPEN`: every check
passes but `size`, since their synthesized netlists hold 70,538 and 70,334 logic
cells against the 69,000 that sign-off allows for the planned 46,000. The
design is therefore **not signed off** as a whole. The project's own scan,
reset, clock and floorplan checks pass on all four. The figures below come from
the release's builds in this work tree (`runs/release-1.4.rst`); a fresh clone
rebuilt the final layouts, as the record says. The outline is an L with a
bounding box of 274.0 x 182.52 um (50,009.7 um2, inside the locked 50,010) and
its inside corner at x 178.09, y 82.62 um.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +14.5 ps, TNS 0 | +19.3 ps, TNS 0 | release-1.4 |
| Hold at SS and FF | at least 0 | +12.8 ps (FF) | +8.1 ps (FF) | release-1.4 |
| Planned size (statement of work), sign-off's bar of 1.5 times | about 46,000 cells (A0), 50,000 (B0) | 70,538 synthesized, over 69,000 (open) | 70,706, under 75,000 | release-1.4 (`size`) |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s, 4,203 MB/s incompressible | 4,349 MB/s, 4,203 MB/s incompressible | release-1.4 (`workload`); incompressible frames in the `limits` run (`runs/function-11.rst`), as `doc/plan.rst` derives them |
| Minimum frames (plan) | 38.6 frames/us, link 33.3 | 38.6 | 38.6 | release-1.4 (`limits`) |
| Static IR drop at the chip's 43.2 um bump array | 3% per rail | 2.76% VDD, 1.89% VSS | 2.76% VDD, 1.81% VSS | release-1.4 |
| SLVT share | at most 25% of cells | 18.7% | 21.6% | release-1.4 (own floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7 | release-1.4 (own floorplan check) |
| Outline (locked) | die area at most 50,010 um2 | 50,009.7 um2 | 50,009.7 um2 | release-1.4 |
| Utilization at RTL freeze, spare cells left out | 50% | 50.4% (51.0% with them) | | release-1.4 |
| Utilization after B0, spare cells left out | 54% | | 50.4% (open) | release-1.4 |
| Zone density (plan), spare cells left out | at most 55% | 54.0% worst | 54.5% worst | release-1.4 (own floorplan check) |
| SRAM clock lead (plan) | 20 to 80 ps at FF, 45 to 105 ps at SS | 43.9 to 57.9, 73.7 to 94.5 ps | 43.0 to 64.0, 72.5 to 100.1 ps | release-1.4 (own clock check) |
| Clock-tree pins at TT (own rule) | 60 ps | 42.8 ps worst | 50.3 ps worst | release-1.4 (own clock check) |
| Register skew at SS (release 1.2) | A0's 41.9 ps plus 10 | 36.5 ps | 30.3 ps | release-1.4 (own clock check) |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.5% | 99.5% and 99.5% | release-1.4 |
| Mutants caught | 85% of all, 70% of control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | release-1.4 |
| Sign-off command | SIGNOFF PASS | OPEN on `size`, with record | PASS, with frozen and record | release-1.4 |

The steppings keep their base's cells, pins and outline, so only timing, power
and the function's own figures differ from their base's.

| Figure | A1 | B1 | Run |
|---|---|---|---|
| Base | A0 of release 1.4 | B0 of release 1.4 | |
| Sign-off command | OPEN on `size`, with frozen and record | PASS, with frozen and record | release-1.4 |
| Planned size, sign-off's bar | 70,334 synthesized, over 69,000 (open) | 70,423, under 75,000 | release-1.4 (`size`) |
| Frozen: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 62 | 0, 0, 0, 0; 61 | release-1.4 |
| Setup at SS, hold at FF | +14.5 ps, +12.8 ps | +11.3 ps, +8.1 ps | release-1.4 |
| Spare cells used, left | 34, 1,175 | 35, 1,174 | release-1.4 |
| Coverage, mutants (patched RTL) | 99.5% and 99.5%, 29 of 30 and 20 of 20 | the same | release-1.4 |
| `power_mw` | 91.6 mW | 91.1 mW | release-1.4 |

Power on the workload at TT comes from sign-off's power check, with each macro
counted at its floor for the drop.

| Figure | A0 | B0 |
|---|---|---|
| `power_mw` (release 1.3 in parentheses) | 91.7 mW (91.2) | 91.2 mW (91.8) |
| Clock network, registers, logic, leakage | 13.8, 9.7, 8.5, 2.7 mW | 13.5, 9.6, 8.4, 2.7 mW |
| Placed cells in the routed netlist, spare cells included | 89,012 | 88,196 |

## Releases

| Release | Commit | Changes | Record |
|---|---|---|---|
| 1.4 | `849bc51` | The staging registers clear after the core request falls, with the bench's sweeps of a command queued behind a held `KEY_ROW` and cut by `presetn`. The sign-off limits hold each revision to its planned size, which A0 and A1 miss. The SRAM branch may take a third relay, hold repair works to the 1.3 study's margins, and the steppings' ECO places its spares between the nets they join. The interface states the register cycle rules as the design has them. All four revisions laid out and signed off again. | `runs/release-1.4.rst` |
| 1.3 | `1a204da` | Spare cells in both bases by a reviewed rule, held by the floorplan check. The A1 and B1 steppings add the drop interrupt as metal-only ECOs by one script. The unit benches run again in CI. Hold margins and A0's worst hold path were studied on the new bases. The README is short. | `runs/release-1.3.rst` |
| 1.2 | `e81c902` | The clock tree needs no repair after routing. The SRAM branch rule is derived in the plan. Hold margins are measured on the gated builds. The bench covers both resets, and the macro models flag clock edges without their enable and row collisions. The timing models come from the release's routes and are compared with sign-off. No function changes. | `runs/release-1.2.rst` |
| 1.1 | `149e5d0` | Every SRAM clock pin is gated on its port's enable. The SRAM clock branch keeps every pin inside the lead bands. Hold repair works to measured margins. The chip must give a 43.2 um bump array. The clock tree was read level by level. No function changes. | `runs/release-1.1.rst` |
| 1.0 | `ff93a7f` | First release of A0 and B0 in one outline. | `runs/release-1.0.rst` |

Every release stays buildable. Its record gives its build, and those of 1.1 to
1.4 say what changed and what it gained.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with ten
reviews of the plan and a review of the SRAM lead band's change
(`doc/design_review.rst`), the reference model and its self-test, the RTL of
every unit at full size, the self-checking testbench with the macro models' own
checks and the unit benches, the constraints of both modes, the flow from RTL to
GDS with the spare cells, the ECO of the A1 and B1 steppings, the freeze
outline in the locked limits, the power delivery that the block requires of the
chip, and the hand-off sets with the integration notes.

RTL freeze was declared at commit `fe3d3a5`. Four RTL changes came after it,
each with its reason: the SA context's fresh-key rule (`025b76f`, review case
T9), the SRAM clock gates of release 1.1, the removal of the two-port
wrapper's simulation-only row check in release 1.2 (the macro model checks the
same rule), and in release 1.4 the staging registers' clear, which waits a
`pclk` cycle while a request to the core is raised (`f93ed9f`, issue 26). A1 and
B1 change the function by their patch in `eco/a1/`, and the bases' RTL stays as
it is. No ECO or metal-change script became unneeded with 1.4: the bases were
laid out again, and A1 and B1 are made on them by the same ECO.

Open, each with its figure in `signoff/pending`:

- A0's and A1's planned size. Sign-off allows 1.5 times the statement of work's
  46,000 cells, and their synthesized netlists hold 70,538 and 70,334 logic
  cells, buffers and ties aside, against 69,000 (2.2% and 1.9% over). The AES
  ring, the SA table and GHASH are 59% of the cells (plan, Units). Meeting the
  bar needs RTL changes to those units, which this release does not make, so
  A0 and A1 read `SIGNOFF OPEN`. B0 and B1 lie under their 75,000.
- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 50.4% in A0's outline. No logic is added to reach a size.
- One surviving mutant (`runs/function-08.rst`, `runs/function-10.rst`). Mutant 5
  (a lost reset on an event whose counter is reset on the same edges) shows only
  with `rst_n` shorter than its minimum.
- The review findings that stay open (Y2, Y3, Y5 to Y8 and AA7) are listed
  with what covers them in `doc/design_review.rst`.
- `make signoff` was not run in a fresh clone for 1.4 (a fresh clone rebuilt the
  four layouts byte for byte, and the sign-offs ran in this work tree), and
  neither was `signoff run --release`, which fails on A0's open size anyway.
  `make handoff` ran in this work tree and passed on all four.

Noticed and left alone:

- The larger hold margins took A0's hold buffers from 4,714 (1.3) to 6,307, and
  A0's setup at SS fell from +23.9 to +14.5 ps. B0's SLVT share rose from 16.9%
  to 21.6%. On A0's fed endpoints sign-off reads at most 4.44 ps less hold than
  the flow's extraction, inside the new 7 ps (`runs/release-1.4.rst`).
- The queued-command sweeps meet the reset's fifth edge at one clock phase for
  each offset, and no `presetn` shorter than its 4-cycle minimum was run
  (`runs/function-10.rst`). `make staging-clear` adds about 50 s to CI.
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
clock checks on their bad inputs (`make row-collision`, `make gate-enable`), the
queued-command sweeps on a copy of the RTL with release 1.3's staging clear,
which must fail (`make staging-clear`), and the flow through global placement with its floorplan, scan, equivalence and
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

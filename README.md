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
pins, macro placement and grid. The outline is an L with a bounding box of 274.0
x 182.52 um (50,009.7 um2, inside the locked 50,010) and its inside corner at
x 178.09, y 82.62 um. A0 reads 50.2% in it by the plan's definition and B0 49.7%.
The design is **not signed off** as a whole, because two items stay open: B0's
54% and two surviving mutants (below). Every figure below comes from the build
of release 1.0 (commit `ff93a7f`) in a fresh clone (`runs/release-1.0.rst`),
whose final DEFs equal those of `route-11` and `b0-route-04`; `runs/runs.csv`
lists every run.

## Release 1.0

Release 1.0 is commit `ff93a7f`. It holds the RTL of A0 and B0's patch, the
testbench, the constraints of both modes, the flow from RTL to GDS with scan,
clock tree, grid, routing and the clock repair, the sign-off configurations, and
`make handoff`, which builds each revision's GDS, abstract, routed netlist, SPEF,
SDC and timing models with a manifest. In a fresh clone with an empty HOME,
`make signoff` rebuilt and signed off both revisions in 98.5 minutes (A0 29
checks passed, B0 30 with frozen, own checks passing, every recorded figure
equal), and `make handoff` wrote both hand-off sets. It meets every target of the
table below except B0's 54%, and the mutant bars pass with two survivors that
stay listed. Both revisions give `SIGNOFF PASS`, and
`signoff run --release` passes on both configurations too, because its bars read
only the pending rows that name one of its checks. The two items stay listed in
`signoff/pending` as the project's own, so we do not call the design signed off
as a whole while they stand.
Later commits add records, the bench case for review finding V12
(`runs/function-06.rst`) and documents, and change no layout.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +17.1 ps, TNS 0 | +16.8 ps, TNS 0 | release-1.0 |
| Hold at SS and FF | at least 0 | +13.6 ps (FF) | +12.0 ps (FF) | release-1.0 |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s | 4,349 MB/s | release-1.0 (`workload`) |
| Minimum frames (plan) | 38.6 frames/us, link 33.3 | 38.6 | 38.6 | release-1.0 (`limits`) |
| Static IR drop at the chip's 32.4 um bump array | 3% per rail | 2.77% VDD, 2.14% VSS | 2.77% VDD, 2.34% VSS | release-1.0, power-01 |
| SLVT share | at most 25% of cells | 17.4% | 16.5% | release-1.0 (own floorplan check) |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7 | release-1.0 (own floorplan check) |
| Outline (locked) | die area at most 50,010 um2 | 50,009.7 um2 | 50,009.7 um2 | release-1.0 |
| Utilization at RTL freeze | 50% | 50.2% | | release-1.0 |
| Utilization after B0 | 54% | | 49.7% (open) | release-1.0 |
| Zone density (plan) | at most 55% | 55.0% worst | 53.8% worst | release-1.0 (own floorplan check) |
| SRAM clock lead at FF (plan) | 50 ps, own band 20 to 80 ps | 34 to 56 ps | 30 to 62 ps | release-1.0 (own clock check) |
| Clock-pin slew at TT | 60 ps | 25.6 ps registers, 39.0 ps SRAMs | 29.3 ps registers, 40.0 ps SRAMs | release-1.0 (own clock check) |
| Clock-tree pins at TT (own rule) | 60 ps | 56.0 ps worst | 54.2 ps worst | release-1.0 (own clock check) |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.1% | 99.5% and 99.1% | release-1.0 |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 | release-1.0 |
| Sign-off command | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks with frozen | release-1.0 |

Power on the workload is 127.5 mW at TT for both, of which the SRAMs take about
98 mW. The synthesized netlist holds about 70,900 cells (`runs/synth-01.rst`),
against the statement of work's estimate of 46,000, and 88,188 cells after scan,
the tree and repair (`runs/route-11.rst` has them by unit). Sign-off feeds the
grid from the 32.4 um bump array that the specification requires of the chip
(`runs/power-01.rst` has the study behind it).

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with six reviews
of the plan (`doc/design_review.rst`), the reference model and its self-test, the
RTL of every unit at full size, the self-checking testbench (twelve runs), the
constraints of both modes, the flow from RTL to GDS with scan, clock tree, grid,
routing and a clock repair stage after routing, the freeze outline in the locked
limits, the passing sign-off runs of A0 and of B0 in A0's frozen floorplan,
`make signoff` over both revisions, the power delivery that the block requires of
the chip (`doc/plan.rst`, `doc/integration.rst`), the hand-off set of both
revisions with the integration notes, and release 1.0. RTL freeze was declared at commit `fe3d3a5`.
One RTL change came after it, with its reason: the SA context's fresh-key rule
(`025b76f`, review case T9).

Open, each with its figure in `signoff/pending`:

- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 49.7% in A0's outline. No logic is added to reach a size.
- Two surviving mutants. Mutant 5 (a lost reset on an event whose counter is
  reset on the same edges) shows only with `rst_n` shorter than its minimum.
  Mutant 25 (the compressed ring's odd macro always enabled) would need 511 of
  the ring's 512 words in use, and the specification bounds the ring at 384,
  which the `limits` run checks at the ports (`runs/function-05.rst`).

Noticed and left alone: the flow's own routed timing reads below sign-off's
(+10.1 against +17.1 ps on `route-11`, and +2.1 ps on the same database since
the flow extracts with the cut resistances), because the layout tool's extractor
reads 8.4% more capacitance than sign-off's with the same rules
(`runs/hold-01.rst`). A0's payload-buffer zone sits
exactly at the 55% limit after the clock repair's hold buffers, so any later
change there must take cells out first. Sign-off's equivalence check is not a
full proof: 100 of 52,494 compare points rest on 20,000 random cycles. The
minimum-frame bound of 57 cycles a pair equals what the design does today, so any
change that adds a cycle to that loop fails `limits`. Every bench run's stimulus
differs between a zero start and a start in which the bench's `clk` is 1 or X,
because `clk` is declared without a value and then falls at time 0, which puts
the ingress driver's random draws one idle word ahead (`runs/function-07.rst`).
Declaring it at 0 is left for the next change to the bench, and no design state
was seen to reach the stimulus.
No bench case issues a command while `presetn` is asserted (review finding V13),
nor checks whether a `KEY_ROW` cut by a reset wrote its row. The views' hold
figures differ from sign-off's because the model sessions time without input
drivers (`runs/views-05.rst`). The own clock check and the layout flow's own
extraction now set the same cut resistances as sign-off and the views, and the
clock check's SPEF equals sign-off's. Hold is repaired 7 ps past zero on
estimated wires and 5 ps on extracted ones, as measured against sign-off in
`runs/hold-01.rst`; the release build still carries the 10 ps of before.
`tools/verilator_run.sh` serves `make unit` only; the bench runs as sign-off
builds it.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`:
lock, design, bench, coverage, mutants), the model self-test (`make unit`), the
power-up rule's bad input (`make power-up-breach`) and the flow through global
placement with its floorplan, scan, equivalence and early sign-off checks
(`make ci-flow`).

`make signoff` rebuilds both revisions from a clean checkout: A0 to GDS, the
whole sign-off and the project's own checks on the routed build (scan shift,
four-state reset, clocks and the routed floorplan; `checks/README.rst`), then B0
from its patch with the frozen-floorplan check, its sign-off and the same own
checks. Every step runs after a failure, and any failure fails the target. The
layout stages are `floorplan`, `place`, `cts`, `route`, `clock-eco` and `gds`,
each with its database in `build/galaxite_ice` (B0: `b0-*`, in
`build/galaxite_ice_b0`). `make handoff` builds the hand-off set of both
revisions (GDS, abstract, routed netlist, SPEF, SDC and timing models) in
`build/handoff/a0` and `build/handoff/b0`, each with a `manifest.txt` of sizes,
checksums and the commit (`doc/integration.rst`). `make ir-study` repeats the
bump-pitch study, and `make unit-cells-routed` counts the routed cells by unit.
After `make signoff`, `make clock-levels` reports the routed `clk` tree level by
level with sign-off's parasitics and power (`runs/tree-01.rst`).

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
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `runs/` | Run table and records |
| `tools/` | Tool-specific scripts and settings |

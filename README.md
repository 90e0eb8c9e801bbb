# Galaxite-ICE

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
Fibre Channel frames from the fabric egress queue, compresses each payload on its
own with a four-lane LZ coder, sends the compressed or the raw copy as a length
monitor decides, and carries it under an ESP header with AES-256-GCM to the port
MAC. It is one flat block, `galaxite_ice`, in ASAP7 at 909 ps (1.1 GHz), with 20
SRAM macros on an L-shaped outline whose south-east corner is left to the MAC and
PCS. A0 is the greedy parse; B0 adds lazy matching inside A0's outline.

![Routed A0](doc/layout.png)

**Status.** A0's and B0's routed databases both pass the sign-off command
(`SIGNOFF PASS`, runs `route-11` and `b0-route-04`, B0 in A0's frozen outline,
pins and macro placement), and both pass the project's own scan, reset, clock
and floorplan checks. The outline for RTL freeze is an L with a bounding box
of 274.0 x 182.52 um and its inside corner at x 178.09, y 82.62 um; the core lies
2.16 um inside it (269.68 x 178.20 um across, 40,133 um2 of L, of which the
macros take 14,607 um2). A0 reads 50.2% in it by the plan's definition, and B0
49.7%. The design is **not signed off** as a whole: B0's 54% and the drop at the
chip's real bump pitch are still open (below). The figures of both revisions come
from builds of commit `83e505e`, and `make signoff` in a fresh clone of `d205e34`
rebuilt A0 to the same final DEF and passed again (`clean-01`); `runs/runs.csv`
lists every run.

## Targets and results

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +17.1 ps, TNS 0 | +16.8 ps, TNS 0 | route-11, b0-route-04 |
| Hold at SS and FF | at least 0 | +13.6 ps (FF) | +12.0 ps (FF) | route-11, b0-route-04 |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s | 4,349 MB/s | bench `workload` |
| Static IR drop | 3% per rail | 2.47% (17.3 mV) | 2.47% (17.3 mV) | route-11, b0-route-04 |
| SLVT share | at most 25% of cells | 17.4% | 16.5% | own floorplan check |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 | M2 to M7 | own floorplan check |
| Utilization at RTL freeze | 50% | 50.2% (274.0 x 182.52 um) | | route-11 |
| Utilization after B0 | 54% | | 49.7% | b0-route-04 |
| Zone density (plan) | at most 55% | 55.0% worst | 53.8% worst | own floorplan check |
| SRAM clock lead at FF (plan) | 50 ps, own band 20 to 80 ps | 34 to 56 ps | 30 to 62 ps | own clock check |
| Clock-pin slew at TT | 60 ps | 25.6 ps registers, 39.0 ps SRAMs | 29.3 ps registers, 40.0 ps SRAMs | own clock check |
| Clock-tree pins at TT (own rule) | 60 ps | 56.0 ps worst | 54.2 ps worst | own clock check |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.1% | 99.5% and 99.1% | route-11, b0-route-04 |
| Mutants caught | 85% of all, 70% of control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | route-11, b0-route-04 |
| Sign-off command | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks with frozen | route-11, b0-route-04 |

Power on the workload is 127.5 mW at TT for both, of which the SRAMs take about
98 mW. The synthesized netlist holds about 70,900 cells (`runs/synth-01.rst`),
against the statement of work's estimate of 46,000, and 88,188 cells after scan,
the tree and repair (`runs/route-11.rst` has them by unit). The own checks (scan
shift through all 16 chains, four-state reset, clocks per mode and corner, the
routed floorplan) ran on both final databases (`runs/route-11.rst`,
`runs/b0-route-04.rst`).

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with five
reviews of the plan (`doc/design_review.rst`), the reference model and its
self-test, the RTL of every unit at full size, the self-checking testbench
(twelve runs), the constraints of both modes, the flow from RTL to GDS with
scan, clock tree, grid, routing and a clock repair stage after routing, the
freeze outline, the hand-off views of both revisions (`make views`,
`make b0-views`, `doc/integration.rst`), and the passing sign-off runs of A0 and
of B0 in A0's frozen floorplan. RTL freeze was declared at commit `fe3d3a5`. One
RTL change came after it, with its reason: the SA context's fresh-key rule
(`025b76f`, review case T9), after which A0 and B0 were rebuilt and signed off
again.

Open, each with its figure in `signoff/pending`:

- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 49.7% in A0's outline. No logic is added to reach a size.
- Three surviving mutants (5, 25 and 90) have no test, because no rule of the
  specification makes them visible at the ports (`runs/function-03.rst`).
- The drop at the chip's real bump pitch (review case T6) is not analysed.

Noticed and left alone: the late-`pclk` bench run (review case T7) shows the
block works under the power-up rule, but a variant that breaks the rule also
passes, so the bench would not catch a breach. The flow's own routed timing
reads a few ps below sign-off's (+10.1 against +17.1 ps on route-11). A0's
payload-buffer zone sits exactly at the 55% limit after the clock repair's hold
buffers, so any later change there must take cells out first.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`:
lock, design, bench, coverage, mutants), the model self-test (`make unit`) and the
flow through global placement with its floorplan, scan, equivalence and early
sign-off checks (`make ci-flow`). `make signoff` rebuilds A0 to GDS, runs the
whole sign-off and then the project's own checks on the routed build
(`signoff-checks`: scan shift, four-state reset, clocks and the routed floorplan;
`checks/README.rst`). The layout stages are `floorplan`, `place`, `cts`, `route`,
`clock-eco` and `gds`, each with its database in `build/galaxite_ice`.
`make views` writes the abstract, netlist, SPEF, SDC and a timing model for each
mode and corner, and `make unit-cells-routed` counts the routed cells by unit. The `b0-*` targets build, sign off and
write the views of B0 (`eco/b0/README.rst`).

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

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
(`SIGNOFF PASS`, runs `route-05` and `b0-route-02`, RTL frozen at `fe3d3a5`, B0 in
A0's frozen outline, pins and macro placement). The design is **not signed off**
as a whole: targets of the statement of work and the plan that the command does
not judge, and the project's own clock check, are still missed (below). The
figures come from the runs named, built from commit `90bab6d` (A0) and `d01afc0`
(B0); `runs/runs.csv` lists every run.

## Targets and results

| Target | Specification | A0 | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 909 ps, setup slack at least 0 | +11.9 ps (func), TNS 0 | route-05 |
| Hold at SS and FF | at least 0 | +12.4 ps (FF) | route-05 |
| Sustained ingress rate | at least 3,200 MB/s | 4,349 MB/s | bench `workload` |
| Static IR drop | 3% per rail | 2.19% (15.3 mV) | route-05 |
| SLVT share | at most 25% of cells | 15.7% | route-04 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 signal | route-05 |
| Utilization at RTL freeze | 50% | 48.6% (276 x 184 um) | route-04 |
| Utilization after B0 | 54% | 48.9% in A0's outline | b0-route-01 |
| Zone density (plan) | at most 55% | 52.1% placed, 55.4% routed | route-04 |
| SRAM clock lead at FF (plan) | 50 ps | 18 to 64 ps, two branches -19 and +7 ps | route-04 |
| Coverage of the RTL | 90% of lines and branches | 99.5% and 99.0% | function-01 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | function-02 |
| Sign-off command, A0 | SIGNOFF PASS | PASS, 28 checks | route-05 |
| Sign-off command, B0 | SIGNOFF PASS | PASS, 29 checks, frozen included | b0-route-02 |

Power on the workload is 127 mW at TT, of which the SRAMs take 98 mW. The
synthesized netlist holds about 70,700 cells (`runs/synth-01.rst`), against the
statement of work's estimate of 46,000.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with both design
reviews (`doc/design_review.rst`), the reference model and its self-test, the RTL
of every unit at full size, the self-checking testbench (twelve runs), the
constraints of both modes, the flow from RTL to GDS with scan, clock tree, grid
and routing, and the passing sign-off runs of A0 and of B0 in A0's frozen
floorplan. RTL freeze is declared at commit `fe3d3a5`; after it an RTL change
needs a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending` or in the table above:

- The outline for freeze. A0 reads 48.6% at 276 x 184 um. An outline of 273.7 x
  182.5 um would give 50%, but the two-port cluster's zone, already at 55.4% when
  routed, would pass the plan's 55%. The outline has not been moved.
- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 48.9% in A0's outline. No logic is added to reach a size.
- Two SRAM clock branches of the two-port cluster's north row lead by -19 and +7
  ps instead of 50 ps at FF; hold into them is met by buffers.
- The project's own clock check fails on the routed database: 12 pins of the SRAM
  clock branch buffers are over 60 ps at TT (worst 78.6 ps), while register clock
  pins are at 27 ps, and in shift mode the timer gives most registers no clock
  edge through the clock gates, so shift skew is not measured by it. The scan
  shift check and the four-state reset check pass on the routed netlist.
- Five surviving mutants have no test yet (`runs/function-02.rst`).
- The third plan review left three cases open (`doc/design_review.rst`, T6, T7
  and T9): the drop at the chip's real bump pitch, power-up with a late `pclk`,
  and a partial key rewrite after a complete one, which leaves the SA fresh.
- The project's own scan, reset and clock checks take A0's build folder only and
  have not been run on B0.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`:
lock, design, bench, coverage, mutants), the model self-test (`make unit`) and the
flow through global placement with its floorplan, scan, equivalence and early
sign-off checks (`make ci-flow`). `make signoff` rebuilds A0 to GDS and runs the
whole sign-off; `make checks` runs the project's own scan shift, four-state reset
and clock checks; the `b0-*` targets build and sign off B0 (`eco/b0/README.rst`).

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

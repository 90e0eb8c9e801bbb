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
x 178.09, y 82.62 um. A0 reads 50.2% in it by the plan's definition and B0 50.0%.
The design is **not signed off** as a whole, because two items stay open: B0's
54% and one surviving mutant (below). The figures below come from release 1.2's
builds; release 1.2 is commit `e81c902`, and `make signoff` rebuilt and signed off
both revisions from a fresh clone of it (`runs/release-1.2.rst`). `runs/runs.csv`
lists every run.

## Release 1.2

Release 1.2 fixes B0's clock tree at its cause, opens the bench for the cases and
checks that it lacked, and hands off at its own figures. It changes no function:
every port and register shows what it showed in 1.1, cycle for cycle.

- **The clock tree.** B0's clock repair of 1.1 had split seven tree nets after
  routing, six of them the tree builder's own nets of 12 to 14 loads over up to
  108 um, and its relays and copies moved subtrees by -43 to +30 ps at SS
  (`runs/tree-02.rst`). The tree stage now gives the builder BUFx16f, a 45 ps
  slew aim for its own nets, 80 um between its cells and the double-width rule on
  every level above the registers, and every SRAM branch starts with a feed
  buffer beside its tap. Routing then leaves both trees within their limits, and
  the repair, kept as a guard that reports what each edit moves, made no edit on
  either revision. Register skew at SS fell from 41.9 to 26.4 ps on A0 and from
  96.5 to 36.0 ps on B0, setup at SS rose to +24.2 and +29.6 ps, and the worst
  tree pin at TT to 39.5 and 42.2 ps. The cost is clock power: 14.1 mW on A0
  (10.9 in 1.1) and 13.7 mW on B0 (12.7).
- **The SRAM branch rule** is stated in the plan with every figure derived in a
  table; a branch's delay is its own part plus a measured 0.30 ps per um of feed,
  so one branch changed tap after the first round on A0 and ten on B0
  (`doc/plan.rst`, eighth review in `doc/design_review.rst`).
- **Hold margins** come from `make hold-study` and the new `make b0-hold-study`
  on the gated builds (`runs/hold-02.rst`): 5 ps on the flow's extraction and 8
  ps on estimated wires. A0 holds 4,728 hold buffers (5,284 in 1.1), B0 3,800.
- **The bench** declares its clocks and resets at 0, covers a command while
  `presetn` is asserted and a `KEY_ROW` cut by each reset, and the macro models
  now flag a clock edge on a port whose enable is low and a read and write of one
  row, armed in every run on the RTL and both netlists (`runs/function-08.rst`).
  Three of the four survivors of 1.1 are caught.
- **The hand-off** takes release 1.2's routes, and `make handoff` compares the
  timing models' port arcs with sign-off's timing on the same SPEF
  (`runs/views-06.rst`, `doc/integration.rst`). B0's own power at the link's
  rate and idle was run (`runs/activity-02.rst`).

Releases 1.1 (`149e5d0`) and 1.0 (`ff93a7f`) stay buildable releases;
`runs/release-1.1.rst` and `runs/release-1.0.rst` record their builds.

## Release 1.1

Release 1.1 takes out the power that the function does not need and changes no
function: every port and register shows what it showed in 1.0, cycle for cycle,
and the bench's twelve runs give the same figures.

- **SRAM clock gates.** Each macro clock pin has a clock gate on its port's enable
  in the SRAM wrapper, so a macro is clocked only in the cycles that access it.
  The macros' views charge every clock edge, so their power on the workload fell
  from 97.6 to 26.9 mW on A0 (own Liberty figure of sign-off's power check), and
  the block's from 127.5 to 55.7 mW. Sign-off's `power_mw` reads 88.5 mW because
  its drop now adds to each macro the shortfall under the statement's 3 and 2 mW.
- **The SRAM clock branch** hangs the gates on taps of the tree behind a trim
  buffer, with feeds, shared branches and a relay every 80 um. Every SRAM pin of
  both revisions is inside the plan's lead bands (A0 25.6 to 54.3 ps at FF and
  49.4 to 93.2 ps at SS, B0 34.6 to 51.3 and 60.9 to 93.5 ps); B0's 120.5 ps at SS
  of 1.0 is gone. The SS band's floor is now 45 ps, from sign-off's read and hold
  paths (`doc/plan.rst`, reviewed in `doc/design_review.rst`).
- **Hold repair at its need.** The flow's extraction and the clock check take
  sign-off's cut resistances, and the hold margins (7 ps estimated, 5 ps
  extracted) come from the measured difference (`runs/hold-01.rst`): A0 holds
  5,284 hold buffers against 7,040, and its payload-buffer zone reads 53.7%
  against 55.0%.
- **The bump array.** With the gates the block holds 3% at a 43.2 um array, so
  that is the array the chip must give (`doc/integration.rst`), and sign-off feeds
  it for both revisions.
- **The clock tree** was read level by level (`runs/tree-01.rst`, `make
  clock-levels`): its depth is set by the 2,066 register gates and distance,
  not by balancing. A0's insertion at SS fell from 387.1 to 379.0 ps and its skew
  from 44.9 to 41.9 ps. B0's clock repair made seven edits, and its skew at SS
  rose to 96.5 ps and its clock power to 12.7 mW (see Open).

In a fresh clone of `149e5d0` with an empty HOME, `make signoff` passed both
revisions with the own checks in 119 minutes (A0 29 checks, B0 30 with frozen,
record 17 of 17 each), and `signoff run --release` passed both configurations
(`runs/release-1.1.rst`). The block's own power at TT is 52.2 mW at the link's
rate and 26.7 mW idle on A0, against 127.6 and 122.7 mW in release 1.0.

Release 1.0 (commit `ff93a7f`) stays a buildable release; `runs/release-1.0.rst`
records its build.

## Release 1.0

Release 1.0 is commit `ff93a7f`. In a fresh clone with an empty HOME, `make
signoff` rebuilt and signed off both revisions in 98.5 minutes and `make
handoff` wrote both hand-off sets; `signoff run --release` passed on both.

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

Power on the workload at TT, from sign-off's power check: `power_mw` reads
91.8 mW on A0 and 91.6 mW on B0 (88.5 and 90.5 in 1.1), with each macro counted
at its floor for the drop. The clock network takes 14.1 and 13.7 mW, registers
9.6 and 9.7 mW, logic 8.3 and 8.5 mW and leakage 2.7 mW. The routed netlists
hold 85,702 (A0) and 85,342 (B0) placed cells.

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with eight
reviews of the plan and a review of the SRAM lead band's change
(`doc/design_review.rst`), the reference model and its self-test, the RTL of
every unit at full size, the self-checking testbench (twelve runs) and the
macro models' own checks (`runs/function-08.rst`), the constraints of both
modes, the flow from RTL to GDS with scan, clock tree, the gated SRAM clock
branch, grid, routing and a clock repair stage after routing, the freeze outline
in the locked limits, the passing sign-off runs of A0 and of B0 in A0's frozen
floorplan, `make signoff` over both revisions, the power delivery that the block
requires of the chip, the hand-off set of both revisions with the integration
notes and the timing models' comparison, and releases 1.0, 1.1 and 1.2. RTL
freeze was declared at commit `fe3d3a5`. Three RTL changes came after it, each
with its reason: the SA context's fresh-key rule (`025b76f`, review case T9), the
SRAM clock gates of release 1.1, and the removal of the two-port wrapper's
simulation-only row check in release 1.2 (the macro model checks the same rule);
none changes a port's behaviour.

Open, each with its figure in `signoff/pending`:

- B0's 54%. B0 adds about 120 cells, not the 4,000 that the plan assumed, so it
  reads 50.0% in A0's outline. No logic is added to reach a size.
- One surviving mutant (`runs/function-08.rst`). Mutant 5 (a lost reset on an
  event whose counter is reset on the same edges) shows only with `rst_n`
  shorter than its minimum.

Noticed and left alone: release 1.2's tree costs clock power, 14.1 mW on A0
against 10.9 mW in 1.1, so `power_mw` rose by 3.3 mW, and hold at FF fell to +7.2
ps on A0 (+10.2 in 1.1), on an input path whose cause was not traced. The hold
study on release 1.2 itself reads up to 8.50 ps between sign-off and the flow's
extraction on A0's fed endpoints, more than the 5 ps margin set from release 1.1
(`runs/hold-02.rst`); the margins were not set again. B0's highest SRAM lead at
SS is 104.4 ps, 0.6 ps under the band's top. The eighth review's findings that
stay open (Y2, Y3, Y5 to Y8) are listed with what covers them in
`doc/design_review.rst`. B0's timing model of 1.1 was up to 6.6 ps tighter than
sign-off on `egress_ready` hold, and release 1.2's comparison is in
`runs/release-1.2.rst`. The own power of A0 at the link's rate and idle was not
run on release 1.2 (release 1.1's A0: 52.2 and 26.7 mW). The flow's own routed
timing reads below sign-off's, because the layout tool's extractor reads 8.4%
more capacitance than sign-off's with the same rules (`runs/hold-01.rst`).
Sign-off's equivalence check is not a full proof: 100 of about 52,000 compare
points rest on 20,000 random cycles. The minimum-frame bound of 57 cycles a pair
equals what the design does today, so any change that adds a cycle to that loop
fails `limits`. Whether a `KEY_ROW` cut by the core reset wrote its row can't
be seen at the ports, because the key must be written again in full before it
is used; the bench checks that it can't be armed. The macro models can arm
before the first reset in `reset_pair`, which starts from its random state with
both resets released (`doc/plan.rst`, "Macro models"). Mutant 21 is caught
because a stuck enable keeps the model from ever arming, not by a flagged edge.
The AES, GHASH and LZ unit benches take behavioural memories in place of the
SRAM wrappers, so of the unit benches only the frame bench and the smoke test
exercise the wrappers' clock gates (`tests/unit/README.rst`).
`tools/verilator_run.sh` serves `make unit` only; the bench runs as sign-off
builds it.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`:
lock, design, bench, coverage, mutants), the model self-test and the six unit
benches (`make unit`, `tests/unit/README.rst`) with their bad input (`make
unit-bad`), the power-up rule's bad input (`make power-up-breach`), the macro models' row and
clock checks on their bad inputs (`make row-collision`, `make gate-enable`) and
the flow through global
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
level with sign-off's parasitics and power (`runs/tree-01.rst`). `make hold-study`
and `make b0-hold-study` compare the flow's hold slack with sign-off's on each
kind of wire (`runs/hold-02.rst`), and `make model-compare` and `make
b0-model-compare`, which `make handoff` runs, compare the timing models' port
arcs with sign-off's timing (`runs/views-06.rst`).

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

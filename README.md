# Galaxite-ICE

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
Fibre Channel frames from the fabric egress queue, compresses each payload on its
own with a four-lane LZ coder, sends the compressed or the raw copy as a length
monitor decides, and carries it under an ESP header with AES-256-GCM to the port
MAC. It is one flat block, `galaxite_ice`, in ASAP7 at 909 ps (1.1 GHz), with 20
SRAM macros on an L-shaped outline whose south-east corner is left to the MAC and
PCS. A0 is the greedy parse; B0 adds lazy matching inside A0's outline.

![Placed A0](doc/layout_placed.png)

The design is **not signed off**. Figures below come from the commit named in
each row's run; `runs/runs.csv` has every run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 909 ps at SS, 0.63 V, 100 C | placed WNS +17.8 ps, ideal clocks | place-04 |
| Sustained ingress rate | at least 3,200 MB/s | open | bench `workload` |
| Utilization | 50% at RTL freeze, 54% after B0 | 45.8% placed at 276 x 184 um | place-04 |
| SLVT share | at most 25% of cells | 13.1% placed | place-04 |
| Zone density | at most 55% | 47 to 52% | place-04 |
| IR drop | 3% per rail | open | |
| Sign-off | SIGNOFF PASS, A0 and B0 | not run in full | |

## What is closed and open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`) with its two
design reviews (`doc/design_review.rst`), the reference model and its self-test,
the RTL of every unit at full size, the constraints of both modes, and the flow
through placement with scan, whose netlist is proved equal to the RTL.

Open: the top-level testbench's runs, clock tree, routing, GDS and the whole
sign-off run, B0, and RTL freeze. `signoff/pending` lists each open sign-off item
with its figure.

## Use

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the sign-off command's function checks on the RTL (`make function`), the
model self-test (`make unit`) and the flow through global placement with its
floorplan, scan, equivalence and early sign-off checks (`make ci-flow`).
`make signoff` rebuilds every level to GDS and runs the whole sign-off.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
which also says which tool runs each step. OpenROAD, KLayout and Verilator do the
rest.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Reference model |
| `tb/` | Top-level testbench and the macros' simulation models |
| `tests/` | Unit benches, model self-test, test inputs |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, scan, placement and clock tree scripts |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `runs/` | Run table and records |
| `tools/` | Tool-specific scripts and settings |

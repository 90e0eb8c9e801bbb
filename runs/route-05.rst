route-05: sign-off of the route-04 database
===========================================

The RTL's owners listed ``apb_penable`` under ``[[allow]]`` with their reason, and the layout scripts
were rearranged so that the steps that the tool does its own way (clock tree, route mending, extracted
timing, repair on extracted wires) stand in ``tools/``. The rebuild from synthesis gave a netlist,
database and DEF byte for byte equal to those of route-04, so this run judges the same layout
(``build/signoff_a0_05``, 33 minutes, ``--record``)::

    PASS  lock, design, bench, size, coverage, structure, crossings, equiv, placement, lvs, grid,
          electrical, parasitics, corners, slack, rtl, power, macros, routing, gatesim, ir, drc, mutants,
          exceptions, clocks, constrained, sdc, goals
    figures: bench_ingress_mbyte_per_s=4349 bench_minimum_frames_per_us=38.8 synth_cells=70748 cell_area_um2=12502
             power_mw=127.06 setup_slack_ns=0.011931 hold_slack_ns=0.012411
    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of ``route-04``. Two targets of the plan that the command does not judge stay in
``signoff/pending``: two SRAM clock branches short of the planned 50 ps lead, and the two-port cluster
zone at 55.4% on the routed database.

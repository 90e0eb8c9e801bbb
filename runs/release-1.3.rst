release-1.3: spare cells in both bases, and the A1 and B1 steppings
===================================================================

Release 1.3 is commit ``1a204da``. Its four configurations were built and signed off in this work tree, one
after another, each with ``--record``, so that ``runs/signoff.csv`` holds the figures below. The spare cells changed
the inputs of every layout stage, so ``make`` rebuilt each database from the scripts as committed; no script that a
stage reads changed after the builds.

Sign-off and the own checks
---------------------------

``make a0-signoff``, ``make b0-signoff``, ``make a1-signoff`` and ``make b1-signoff`` (the four steps of ``make
signoff``)::

    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check reads "not applicable" in these runs because each wrote its figures to ``runs/signoff.csv``. The own
checks:

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
     - A1
     - B1
   * - Frozen floorplan: macros, spare cells, rows and grid against the base
     -
     - pass
     - pass, against A0
     - pass, against B0
   * - Scan shift through every chain
     - pass
     - pass
     - pass
     - pass
   * - Four-state reset run, RTL and netlist
     - pass
     - pass
     - pass
     - pass
   * - Clocks
     - FAIL: 2 of 32 SRAM pins over 105 ps at SS (113.3 ps)
     - pass
     - FAIL: A0's 2 SRAM pins over 105 ps at SS
     - pass
   * - Routed floorplan
     - FAIL: payload-buffer zone 55.3%
     - pass
     - FAIL: A0's zone at 55.3%, 34 spares used
     - pass, 33 spares used

A0's two misses are in ``signoff/pending`` (``zone_density_a0``, ``sram_clock_lead_a0``) and the README's list of open
items. A1 shares them, since it keeps A0's cells and clock tree.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - A1
     - B1
   * - Setup at SS
     - +23.9 ps
     - +18.3 ps
     - +23.9 ps
     - +5.1 ps
   * - Hold at FF
     - +7.9 ps
     - +8.0 ps
     - +7.9 ps
     - +8.0 ps
   * - ``power_mw`` at TT
     - 91.2 mW
     - 91.8 mW
     - 91.1 mW
     - 91.7 mW
   * - Static drop, VDD and VSS
     - 2.84%, 1.85%
     - 2.81%, 1.92%
     - 2.84%, 1.84%
     - 2.81%, 1.92%
   * - Register skew at SS (own clock check)
     - 31.7 ps
     - 43.6 ps
     - as A0
     - as B0
   * - SRAM leads at FF, at SS
     - 39.5 to 64.5, 70.7 to 113.3 ps
     - 39.5 to 57.7, 69.4 to 100.7 ps
     - as A0
     - as B0
   * - Utilization, worst zone (spare cells left out)
     - 50.1%, 55.3%
     - 50.1%, 54.2%
     - as A0
     - as B0
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     -
     - against A0: 8,892, 8,701, 50,857, 76,586; 94,640
     - 0, 0, 0, 0; 59
     - 0, 0, 0, 0; 58
   * - Coverage, mutants
     - 99.5%, 99.3%; 29 of 30, 20 of 20
     - the same
     - the same, on the patched RTL
     - the same, on the patched RTL

B0's frozen figures count against A0 because B0 re-places every standard cell by design; its ``[frozen]`` table keeps
only pins, pin order and outline, and ``eco/b0/check_frozen.py`` holds its macros, spare cells, rows and grid.

Hand-off: ``make -j4 handoff-a0 model-compare`` and ``make -j2 handoff-b0 b0-model-compare`` passed: views 18 of 18
on each, and the models' port arcs lie within -4.0 to +3.7 ps of sign-off's on A0 and -2.0 to +1.9 ps on B0 outside
the reset inputs. For the steppings, ``make -j2 handoff-a1 a1-model-compare handoff-b1 b1-model-compare`` wrote both
hand-off folders with their manifests, after the views check passed 18 of 18 on each and failed on its bad inputs
as it must. The steppings' model comparisons were still running when the release landed, so their result is not
given here.

What was not run
----------------

``make signoff`` and ``make handoff`` in a fresh clone with an empty HOME were not run for this release, and neither
was ``signoff run --release`` on the four configurations: the four sign-offs take about three hours in turn, which
did not fit after the bases' last rebuild. Releases 1.2 (``e81c902``), 1.1 (``149e5d0``) and 1.0 (``ff93a7f``) were
not built again; nothing that they build from was removed.

release-1.3: spare cells in both bases, and the A1 and B1 steppings
===================================================================

Release 1.3 is commit ``RELEASE_COMMIT``. Its four configurations were built and signed off in this work tree, one
after another, each with ``--record``, so that ``runs/signoff.csv`` holds the figures below. The spare cells changed
the inputs of every layout stage, so ``make`` rebuilt each database from the scripts as committed; no script that a
stage reads changed after the builds.

Sign-off and the own checks
---------------------------

``make a0-signoff``, ``make b0-signoff``, ``make a1-signoff`` and ``make b1-signoff`` (the four steps of ``make
signoff``)::

    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    RELEASE_A1_LINE
    RELEASE_B1_LINE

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
     - RELEASE_A1_FROZEN
     - RELEASE_B1_FROZEN
   * - Scan shift through every chain
     - pass
     - pass
     - RELEASE_A1_SCAN
     - RELEASE_B1_SCAN
   * - Four-state reset run, RTL and netlist
     - pass
     - pass
     - RELEASE_A1_XPROP
     - RELEASE_B1_XPROP
   * - Clocks
     - FAIL: 2 of 32 SRAM pins over 105 ps at SS (113.3 ps)
     - pass
     - RELEASE_A1_CLOCKS
     - RELEASE_B1_CLOCKS
   * - Routed floorplan
     - FAIL: payload-buffer zone 55.3%
     - pass
     - RELEASE_A1_FLOORPLAN
     - RELEASE_B1_FLOORPLAN

A0's two misses are in ``signoff/pending`` (``zone_density_a0``, ``sram_clock_lead_a0``) and the README's list of open
items. A1 shares them, since it keeps A0's cells and clock tree.

Figures
-------

RELEASE_FIGURES

What was not run
----------------

``make signoff`` and ``make handoff`` in a fresh clone with an empty HOME were not run for this release, and neither
was ``signoff run --release`` on the four configurations: the four sign-offs take about three hours in turn, which
did not fit after the bases' last rebuild. Releases 1.2 (``e81c902``), 1.1 (``149e5d0``) and 1.0 (``ff93a7f``) were
not built again; nothing that they build from was removed.

B0: lazy matching as an ECO
===========================

B0 is A0 with lazy matching turned on. A0's RTL, testbench and scripts stay as they are, so that make
still rebuilds A0's databases. B0 is built from them as follows:

1. ``lazy.patch`` (``patch -p1``) is applied to a fresh copy of A0's sources under
   ``build/galaxite_ice_b0/src``. It sets the top's ``LAZY`` default to 1 and builds the testbench's
   model with lazy = 1. ``sources.py`` makes the copy and holds ``designs/galaxite_ice_b0.json`` to the
   file lists and bench runs of ``design.json``.
2. Synthesis runs A0's script on the copy.
3. ``floorplan.tcl`` reads A0's floorplan DEF (die, rows, tracks, pins, macros, taps and power grid)
   under B0's netlist, then runs A0's scan swap. Nothing of the floorplan is computed again.
4. Placement, the clock tree, routing, the clock ECO and the GDS merge are A0's scripts on B0's
   databases.

The targets come from ``b0.mk``, which the Makefile includes at its end. Every B0 target depends on
A0's databases, so make rebuilds A0 first where A0's inputs have changed. To take A0 as it is built,
add ``-o build/galaxite_ice/floorplan.odb -o build/galaxite_ice/final.odb``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``b0-src``
     - Patched copy of the sources
   * - ``b0-synth``, ``b0-floorplan``, ``b0-place``, ``b0-cts``, ``b0-route``, ``b0-clock-eco``, ``b0-gds``
     - ``build/galaxite_ice_b0/synth.v`` to ``final.gds``, at ``B0_THREADS`` (4)
   * - ``b0-unit-cells``, ``b0-unit-cells-routed``
     - Cells of each unit, as ``unit-cells`` and ``unit-cells-routed`` count them for A0
   * - ``b0-check-floorplan``
     - A0's floorplan and scan checks on B0's placed DEF
   * - ``b0-check-frozen``
     - Macros, rows and power grid of B0's DEF (``B0_CHECK_STAGE=place`` or ``final``) against A0's
       routed DEF
   * - ``b0-check-frozen-bad``
     - The same check on a copy with a moved macro, a turned macro and a shifted M5 strap, which must
       fail on macros and grid (``tests/cases/b0_frozen_moved.py``)
   * - ``b0-signoff``
     - ``b0-check-frozen`` on the routed DEF, then ``signoff/galaxite_ice_b0.toml`` and the own checks
       (``b0-signoff-checks``), each run after a failure of the one before; ``make signoff`` runs it
       after A0's sign-off
   * - ``b0-views``
     - The abstract, netlist, SPEF, SDC and timing models of B0's routed build

The sign-off configuration freezes pins, pin order and outline against A0's routed DEF. Sign-off has
no item for macro placement or the power grid of a changed netlist, so ``check_frozen.py`` holds those.
It compares the macros' names, masters, places and orientations, the rows (which carry the macro
halos), and every wire and via of the supply nets with the vias' definitions and the supply pins.

release-1.0: both revisions from a fresh clone at the release commit
====================================================================

Release 1.0 is commit ``ff93a7f``. We cloned it into an empty folder, with an empty HOME and no build folder,
and ran ``make signoff``, then ``make handoff``, then ``signoff run --release`` on each revision's
configuration, one after another on this machine.

``make signoff`` rebuilt A0 from synthesis to GDS, signed it off and ran the own checks, then built B0 from
its patch in A0's frozen floorplan and did the same, in 98.5 minutes (A0 43 min, B0 55 min)::

    SIGNOFF PASS galaxite_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice PASS
    frozen summary: 4 passed, 0 failed
    SIGNOFF PASS galaxite_ice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice_b0 PASS
    signoff: A0 and B0 passed sign-off and the own checks

Both final DEFs are byte for byte those of ``route-11`` and ``b0-route-04`` in the working build folder (the
GDS files differ only in their creation date). Sign-off's record check compared its 17 main figures of each
revision with ``runs/signoff.csv`` and passed both (17 of 17).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - README before the run
   * - Setup WNS at SS, func (ps)
     - +17.1
     - +16.8
     - +17.1, +16.8
   * - Hold WNS at FF (ps)
     - +13.6
     - +12.0
     - +13.6, +12.0
   * - Static drop at the 32.4 um array, VDD and VSS
     - 2.77%, 2.14%
     - 2.77%, 2.34%
     - the same (``power-01``)
   * - Power at TT on the workload
     - 127.5 mW
     - 127.5 mW
     - 127.5 mW
   * - Cell area (sign-off)
     - 12,554 um2
     - 12,444 um2
     - the same
   * - Die area (locked goal at most 50,010 um2)
     - 50,009.7 um2
     - 50,009.7 um2
     - the same
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - the same
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - the same
   * - Minimum frames
     - 38.6 frames/us
     - 38.6 frames/us
     - the same
   * - Utilization (own check)
     - 50.2%
     - 49.7%
     - the same
   * - Worst zone, SLVT share (own check)
     - 55.0%, 17.4%
     - 53.8%, 16.5%
     - the same
   * - Worst clock-tree pin at TT (own check)
     - 56.0 ps
     - 54.2 ps
     - the same

No figure differs from the README's.

``make handoff`` then wrote ``build/handoff/a0`` and ``build/handoff/b0`` in 3.5 minutes: GDS, abstract, routed
netlist, SPEF, both modes' SDC and five timing models each, with a manifest naming commit ``ff93a7f`` and a
clean tree. The views check passed on both sets (18 of 18), and the damaged copies and the manifest's bad input
failed as they must::

    views PASS: 18 passed, 0 failed                   (A0; SS minimum period of clk 892 ps)
    views-bad: fails as it must
    views PASS: 18 passed, 0 failed                   (B0; SS minimum period of clk 892 ps)
    b0-views-bad: fails as it must
    handoff-bad: fails as it must

``signoff run --release`` then ran on each configuration in the same clone (A0 28 minutes, B0 46 minutes)::

    SIGNOFF PASS galaxite_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galaxite_ice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``release: true`` with the same figures as the runs above. The release bars count only the
rows of ``signoff/pending`` whose keys name a check (``NAME:CHECK``), and the two rows left there are the
project's own (``utilization_b0`` and ``mutant_survivors``), so they did not make the release runs fail. We
still list them as open, and the README says that the design is not signed off as a whole while they stand.
Start to end, the release build took 176 minutes.

Not run in this record: ``make ci`` (it ran in a clean clone of ``3ce6780``, whose tested files equal the
release's, in 8.5 minutes), the views' bad inputs beyond those that ``make handoff`` runs, and the V12 bench
case, which landed after the release (``function-06``).

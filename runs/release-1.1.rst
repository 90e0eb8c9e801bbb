release-1.1: both revisions from a fresh clone at the release commit
====================================================================

Release 1.1 is commit ``149e5d0``. We cloned it into an empty folder, with an empty HOME and no build folder, and
ran ``make signoff``, then ``make handoff``. Beside it, in the work tree at the same commit and on the same builds,
``signoff run --release`` ran on each configuration.

``make signoff`` rebuilt A0 from synthesis to GDS, signed it off and ran the own checks, then built B0 from its
patch in A0's frozen floorplan and did the same::

    SIGNOFF PASS galaxite_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice PASS
    frozen summary: 4 passed, 0 failed
    SIGNOFF PASS galaxite_ice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice_b0 PASS
    signoff: A0 and B0 passed sign-off and the own checks

It took 119 minutes (A0 47, B0 72) beside the work tree's release runs and a gate simulation, so longer than
release 1.0's 98.5.

Both final DEFs are byte for byte those of the work tree's release-1.1 builds (``power-02``), and sign-off's record
check compared each revision's 17 main figures with ``runs/signoff.csv`` as recorded there and passed both.

``signoff run --release`` in the work tree::

    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both reports carry ``release: true``. In the work tree the lock check had nothing to compare, so it stood as not
applicable there; the clone's runs passed it. The release bars read only the pending
rows that name one of sign-off's checks, and the two rows left (``utilization_b0`` and ``mutant_survivors``) are
the project's own, so they did not make the release runs fail; the design is still not called signed off as a
whole while they stand.

Own power of the routed A0 at TT by ``make own-power`` (the routed netlist's gate simulation, sign-off's TT SPEF,
the timer's power report), at the link's rate (the workload bench with a 55% ingress gap, 3,238 MB/s on the RTL)
and idle (both clocks running, no frames, from 10 to 30 us)::

    link   total 52.2 mW: macros 23.2, clock 10.8, registers 9.4, logic 8.9, leakage 2.7
    idle   total 26.7 mW: macros 2.6 (their leakage alone), clock 10.5, registers 8.3, logic 5.3, leakage 2.7

On release 1.0 the same runs read 127.6 mW at the link's rate and 122.7 mW idle (``activity-01``).

B0's own power at the link's rate and idle was not run on release 1.1 (about 80 minutes of gate simulation).
``make handoff`` then wrote both hand-off sets in the clone, and its views check passed 18 of 18 items on each
revision, with its bad inputs failing as they must (a manifest with a changed file fails on it).

Changes
-------

Release 1.1 takes out the power that the function does not need. It changes no function: every port and register
shows what it showed in 1.0, cycle for cycle, and the bench's twelve runs give the same figures.

* SRAM clock gates. Each macro clock pin has a clock gate on its port's enable in the SRAM wrapper, so a macro is
  clocked only in the cycles that access it. The macros' views charge every clock edge, so their power on the
  workload fell from 97.6 to 26.9 mW on A0 (own Liberty figure of sign-off's power check) and the block's from 127.5
  to 55.7 mW (``power-02``). Sign-off's ``power_mw`` reads 88.5 mW, because its drop now adds to each macro the
  shortfall under the statement's 3 and 2 mW.
* The SRAM clock branch hangs the gates on taps of the tree behind a trim buffer, with feeds, shared branches and a
  relay every 80 um. Every SRAM pin of both revisions is inside the plan's lead bands (A0 25.6 to 54.3 ps at FF and
  49.4 to 93.2 ps at SS, B0 34.6 to 51.3 and 60.9 to 93.5 ps, ``power-02`` and ``b0-power-02``), and B0's 120.5 ps
  at SS of 1.0 is gone. The SS band's floor is now 45 ps, from sign-off's read and hold paths (``doc/plan.rst``,
  with its review in ``doc/design_review.rst``).
* Hold repair at its need. The flow's extraction and the clock check take sign-off's cut resistances, and the hold
  margins (7 ps on estimated wires, 5 ps on the flow's extraction) come from the measured difference (``hold-01``).
  A0 holds 5,284 hold buffers against 7,040, and its payload-buffer zone reads 53.7% against 55.0%.
* The bump array. With the gates the block holds 3% at a 43.2 um array, so that is the array the chip must give
  (``doc/integration.rst``), and sign-off feeds it for both revisions.
* The clock tree was read level by level (``tree-01``, ``make clock-levels``). Its depth is set by the 2,066 register
  gates and distance, not by balancing. A0's insertion at SS fell from 387.1 to 379.0 ps and its skew from 44.9 to
  41.9 ps. B0's clock repair made seven edits, and its skew at SS rose to 96.5 ps and its clock power to 12.7 mW.
  Release 1.2 took this up at its cause (``tree-02``).

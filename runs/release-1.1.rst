release-1.1: both revisions from a fresh clone at the release commit
===================================================================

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

release-1.2: both revisions from a fresh clone at the release commit
====================================================================

Release 1.2 is commit ``e81c902``. We cloned it into an empty folder, with an empty HOME and no build folder, and
ran ``make signoff SIGNOFF_FLAGS=--release``, which runs ``signoff run --release`` on each configuration inside the
same build, and then ``make -j4 handoff``.

``make signoff`` rebuilt A0 from synthesis to GDS, signed it off and ran the own checks, then built B0 from its
patch in A0's frozen floorplan and did the same::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galaxite_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice PASS
    frozen summary: 4 passed, 0 failed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS galaxite_ice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    result: signoff-checks build/galaxite_ice_b0 PASS
    signoff: A0 and B0 passed sign-off and the own checks
    make signoff: exit 0 after 99 minutes

Both reports carry ``release: true``. The lock check compared the project with the locked limits beside the clone
and passed. The release bars read only the pending rows that name one of sign-off's checks; the two rows left
(``utilization_b0`` and ``mutant_survivors``) are the project's own, so the design is still not called signed off as
a whole while they stand.

The record check compared each revision's 17 main figures with ``runs/signoff.csv``, recorded from the work tree's
builds of the same commit, and passed; both final DEFs are byte for byte the work tree's. The clone's figures
against the README's:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 in the clone
     - B0 in the clone
     - README
   * - Setup at SS, hold at FF
     - +24.2, +7.2 ps
     - +29.6, +8.4 ps
     - the same
   * - ``power_mw``, clock power
     - 91.8, 14.1 mW
     - 91.6, 13.7 mW
     - the same
   * - IR drop, worst rail
     - 2.89%
     - 2.84%
     - the same
   * - Register skew at SS, worst clk tree pin at TT (own clock check)
     - 26.4, 39.5 ps
     - 36.0, 42.2 ps
     - the same
   * - Utilization (own floorplan check)
     - 50.2%
     - 50.0%
     - the same
   * - Coverage of lines and branches, mutants caught
     - 99.53%, 99.33%, 29 of 30 and 20 of 20
     - the same
     - the same

``make -j4 handoff`` then wrote both hand-off sets in the clone in 17 minutes. The views check passed 18 of 18
items on each revision, and its bad inputs failed as they must (``views-bad``, ``b0-views-bad``, ``handoff-bad``).
The timing models are release 1.2's, from these routes, and ``make model-compare`` and ``make b0-model-compare``
compared them with sign-off's timing of the same ports on the same SPEF at SS and FF in both modes (method in
``views-06``). Every flat timing session reproduced sign-off's own slack at every output (228 checks in ``func``,
244 in ``shift``), and ``model-compare-bad`` failed as it must::

    model_compare: 2052 rows, 1612 equal, 400 tighter, 8 looser, 32 one-sided   (A0)
    model_compare: 2052 rows, 1625 equal, 368 tighter, 27 looser, 32 one-sided  (B0)

.. list-table::
   :header-rows: 1

   * - Model minus block (ps), port arcs outside the resets
     - A0
     - B0
   * - Ingress
     - -0.4 to +1.1
     - -0.6 to +0.7
   * - Egress
     - -0.3 to +3.6 (``egress_ready`` hold, shift, SS)
     - -0.6 to +1.0
   * - APB
     - -0.5 to +1.7
     - -4.0 to +5.3 (``apb_paddr[9]`` hold and setup, func, SS)
   * - Scan
     - -1.2 to +1.4
     - -1.0 to +1.2
   * - Minimum periods of ``clk`` and ``pclk``
     - 0.0 to +0.1
     - 0.0 to +0.6
   * - Arcs within 0.5 ps
     - 1,618 of 2,008
     - 1,717 of 2,008

A positive difference is a model tighter than the block. The reset inputs' arcs differ by far more because the
models turn the ``set_max_delay`` bounds on ``rst_n`` and ``presetn`` into plain setup arcs, and the 32 one-sided rows
are the ``scan_out`` outputs, whose setup false path the models leave out (both as in ``views-06``). The models'
minimum period of ``clk`` at SS is 885 ps on A0 and 879 ps on B0.

Changes
-------

Release 1.2 fixes B0's clock tree at its cause, opens the bench for the cases and checks that it lacked, and hands
off at its own figures. It changes no function: every port and register shows what it showed in 1.1, cycle for
cycle.

* The clock tree. B0's clock repair of 1.1 had split seven tree nets after routing, six of them the tree builder's
  own nets of 12 to 14 loads over up to 108 um, and its relays and copies moved subtrees by -43 to +30 ps at SS
  (``tree-02``). The tree stage now gives the builder BUFx16f, a 45 ps slew aim for its own nets, 80 um between its
  cells and the double-width rule on every level above the registers, and every SRAM branch starts with a feed
  buffer beside its tap. Routing then leaves both trees within their limits. The repair is kept as a guard that
  reports what each edit moves, and it made no edit on either revision. Register skew at SS fell from 41.9 to 26.4 ps
  on A0 and from 96.5 to 36.0 ps on B0, setup at SS rose to +24.2 and +29.6 ps, and the worst tree pin at TT to 39.5
  and 42.2 ps. The cost is clock power, 14.1 mW on A0 (10.9 in 1.1) and 13.7 mW on B0 (12.7).
* The SRAM branch rule is stated in the plan with every figure derived in a table (``doc/plan.rst``, eighth review
  in ``doc/design_review.rst``). A branch's delay is its own part plus a measured 0.30 ps per um of feed at FF (0.48
  at SS, ``tree-02``). After the first round one branch changed tap on A0 and ten on B0.
* The hold margins come from ``make hold-study`` and the new ``make b0-hold-study`` on the gated builds
  (``hold-02``), 5 ps on the flow's extraction and 8 ps on estimated wires. A0 holds 4,728 hold buffers (5,284 in
  1.1) and B0 3,800 (5,270).
* The bench declares its clocks and resets at 0, and covers a command while ``presetn`` is asserted and a
  ``KEY_ROW`` cut by each reset. The macro models now flag a clock edge on a port whose enable is low and a read and
  write of one row, and they are armed in every run on the RTL and both netlists (``function-08``). The two-port
  wrapper's simulation-only row check went, because the macro model checks the same rule. Three of the four
  survivors of 1.1 are caught.
* The hand-off takes release 1.2's routes, and ``make handoff`` compares the timing models' port arcs with sign-off's
  timing on the same SPEF (above, ``views-06`` and ``doc/integration.rst``). B0's own power at the link's rate and
  idle was run (``activity-02``).

What was not run
----------------

A0's own power at the link's rate and idle (B0's is ``activity-02``). The TT models were not compared with
sign-off. The hold study of release 1.2 ran in the work tree on builds equal to the clone's (``hold-02``).

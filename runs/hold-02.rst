hold-02: hold margins from the gated builds
===========================================

``hold-01`` set the flow's hold margins on release 1.0's ungated A0: 7 ps on estimated wires (after the tree and at
global route) and 5 ps on the flow's own extraction after routing. Release 1.1 kept them without measuring again,
although review row W8 said that it had. We ran ``make hold-study`` on A0 and ``make b0-hold-study`` on B0 of
release 1.1, rebuilt from ``f60dd0a`` with their own sign-off runs (A0's passed its record check 17 of 17, so the
build is ``power-02``'s), set the margins from them, and ran the same study again on release 1.2.

The study times every endpoint at FF on each kind of the flow's wires and compares it with sign-off's slack on the
same routed database. Sign-off minus the flow, in ps, on the endpoints that hold buffers feed (fed) and on those
under 20 ps on the flow's extraction (near):

.. list-table::
   :header-rows: 1

   * - Release 1.1, sign-off minus the flow
     - A0 worst, p99
     - B0 worst, p99
   * - Flow's extraction, fed endpoints
     - -4.69, -3.01
     - -3.66, -2.34
   * - Flow's extraction, near
     - -2.76, -1.50
     - -2.19, -1.47
   * - Tree stage's estimates, near
     - -6.23, -3.43
     - -5.83, -3.08
   * - Global-route estimates, near
     - -4.95, -2.59
     - -3.76, -2.34
   * - Extraction minus the tree stage's estimates, near (p99)
     - -2.88
     - -2.57
   * - Extraction minus global route's, near (p99)
     - -2.14
     - -1.70

The extracted margin covers the worst fed endpoint on either revision, 4.69 ps, so it stays 5 ps. The estimated
stages get that margin plus what the extraction then moved near the margin, 2.88 ps at p99 after the tree and 2.14
ps after global route, both rounded up to 8 ps (``doc/plan.rst``, review row Y12). Hold at SS kept at least 42.9 ps
at sign-off on ``route-11`` and far more than FF on these builds, so FF sets every margin.

Before and after
----------------

Release 1.2 also changed the clock tree (``tree-02``), so the hold buffers below move with both changes. Zones are
the own floorplan check's, limit 55%.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.1
     - A0 1.2
     - B0 1.1
     - B0 1.2
   * - Hold buffers (area)
     - 5,284 (314.6 um2)
     - 4,728 (282.7 um2)
     - 5,270 (312.7 um2)
     - 3,800 (228.7 um2)
   * - Zones: two-port cluster, key tier, payload buffers, framer
     - 53.4, 51.9, 53.7, 51.5%
     - 54.1, 52.5, 54.0, 51.6%
     - 53.8, 52.1, 53.7, 52.0%
     - 53.9, 52.2, 53.9, 52.0%
   * - Sign-off hold at FF
     - +10.2 ps
     - +7.2 ps
     - +11.5 ps
     - +8.4 ps

On release 1.2 the same study gives a larger difference than the one that set the margin: on A0 sign-off reads up
to 8.50 ps less than the flow's extraction on a fed endpoint (p99 2.63 ps), and the estimates after the tree moved
by up to 3.89 ps at p99 near the margin. The worst fed endpoint still holds 7.15 ps at sign-off, because the repair
overshoots its aim. The margins were not set again from release 1.2's figures, which would take another release
build; a later change should take them from this study. On B0 of release 1.2 the fed endpoints read at most 4.00 ps less
than the extraction (p99 2.33 ps), within the margin, and the estimates after the tree moved by up to 3.18 ps at
p99 near it.

What was not run
----------------

Hold at SS was not studied again. The release 1.1 studies ran on the rebuilt builds, whose B0 sign-off run stopped
before its power check (the slack check that the study reads had passed).

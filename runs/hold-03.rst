hold-03: hold margins on release 1.3's bases, and the cause of A0's +7.2 ps of 1.2
==================================================================================

A0's worst hold of release 1.2
------------------------------

Release 1.2's A0 held +7.2 ps at FF from ``ingress_data[25]`` to ``u_ingress.port_data[25]``, in both modes
(``release-1.2``'s record run). We read that path in the record run's FF report. The input's minimum delay is 0
against the mean clock arrival at the registers, which the constraints take from a reference register
(``u_compressor.slot_last[7]``, 207 ps at FF). The port register sits in the ingress strip at the west edge, on a
leaf that the tree reaches at 255.5 ps, 48.5 ps after that mean, so the path starts with 48.5 ps of hold to make up.
Hold repair put a hold buffer on the input's buffer and an HB3 behind it (66 ps of data delay in all) and stopped once
the flow's extraction read 9.4 ps, above its 5 ps margin (``hold_study`` of release 1.2). Sign-off reads 2.3 ps less
on that endpoint, hence +7.2 ps. So the figure is the repair's margin on the port register that the tree reaches
latest after the mean, and not a fault: the path is repaired to its aim like the other fed endpoints. A later leaf
for a west-edge port register only moves the hold buffers, since the input's budget counts from the mean.

On release 1.3's A0 that path holds +41.3 ps, and the worst hold at FF is +7.9 ps on a scan-in path
(``u_compressor.slot_index[2][1]`` to ``compare_distance[2]/SI``), another fed endpoint at the repair's aim.

The study on release 1.3
------------------------

``make hold-study`` and ``make b0-hold-study`` ran on release 1.3's bases with their own sign-off runs. Sign-off minus
the flow, in ps, on the endpoints that hold buffers feed (fed) and on those under 20 ps on the flow's extraction
(near):

.. list-table::
   :header-rows: 1

   * - Release 1.3, sign-off minus the flow
     - A0 worst, p99
     - B0 worst, p99
   * - Flow's extraction, fed endpoints
     - -4.91, -3.30
     - -6.52, -2.43
   * - Flow's extraction, near
     - -3.30, -1.60
     - -4.14, -1.53
   * - Extraction minus the tree stage's estimates, near (p99)
     - -3.95
     - -3.05
   * - Extraction minus global route's, near (p99)
     - -3.23
     - -2.53
   * - Hold buffers
     - 4,714 (281.5 um2)
     - 4,815 (288.5 um2)

By the rule of ``hold-02`` the extracted margin must cover the worst fed endpoint on either base, 6.52 ps on B0, so
it would go from 5 to 7 ps. The estimated margin is that plus the larger p99 shift after the tree, 3.95 ps on A0,
so it would go from 8 to 11 ps. We did not change them in this release. New margins rebuild both bases from the
tree stage, and both would then need sign-off again, which did not fit after the bases had passed. On the release's
bases the worst fed endpoint holds +9.2 ps at sign-off on A0 and +10.1 ps on B0, and the worst hold at FF is +7.9 ps
on A0 (``release-1.3``), so the miss that the study allows for did not occur. The next change to the bases should
take 7 and 11 ps.

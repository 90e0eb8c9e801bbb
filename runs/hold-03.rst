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
     - B0_FED
   * - Flow's extraction, near
     - -3.30, -1.60
     - B0_NEAR
   * - Extraction minus the tree stage's estimates, near (p99)
     - -3.95
     - B0_TREE
   * - Extraction minus global route's, near (p99)
     - -3.23
     - B0_GROUTE
   * - Hold buffers
     - 4,714 (281.5 um2)
     - B0_BUFFERS

By the rule of ``hold-02`` the extracted margin must cover the worst fed endpoint, 4.91 ps on A0, so it stays 5 ps.
The estimated margin is that plus the p99 shift after the tree, 5 + 3.95 ps, which rounds up to 9 ps against the 8
ps that the flow uses. We did not change it in this release: a new margin rebuilds both bases from the tree stage,
after which both would need sign-off again, and sign-off's hold at FF on the release's A0 is +7.9 ps with the 8 ps
margin. The next change to the bases should take 9 ps.

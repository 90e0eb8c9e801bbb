spares-01: spare cells in the base layers of A0 and B0
======================================================

Release 1.3 puts spare cells into both bases before global placement, by the rule in ``doc/plan.rst`` ("Spare
cells"), so that a late change of the control logic can be made in the metal layers alone. This record gives how
the rule came to its final form, what it cost each base against release 1.2, and the one miss that it caused on the
way.

How the rule settled
--------------------

The first draft had 20 clusters of 27 cells of the smallest sizes on a grid of six by four, with the pitch derived
at a fixed 20 ps input slew. The ninth review (``doc/design_review.rst``, Z1 to Z13) showed that the reach was about
40 um, not 52, once slews are counted, and that the xp33 gates break the slew limit on such wires. The gates went
to the x1 and x2 sizes, ``flow/spare_reach.py`` now derives the reach from the SS tables with slews (46 um from an
INVx1), and the grid went to seven by five.

The A1 change was then mapped onto that mix of 31 cells a cluster. It took 33 gates, spread over five clusters,
and its paths hopped between clusters 33 to 37 um apart: the layout ECO on release 1.3's first A0 missed setup by
up to 144 ps on the flow's extraction. The mix was raised to 39 spares a cluster (six inverters, four AND2, three
AND4 and two of each AOI21 and OAI21 among them), so that a status bit with its ten-bit address decode fits in
about one cluster, and the ECO script now fills the cluster nearest the joined registers before the next.

The miss on B0
--------------

With that rule both bases were built and signed off. A0 passed, and B0 missed setup at SS by 20.6 ps on six
endpoints of the ingress queue::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.020621 ns (at least 0), u_ingress.fifo_read[0]$_SDFFE_PP0P_/QN to
          u_ingress.u_queue.entry_data[564]$_DFFE_PP_/D; 6 of 37102 endpoints miss, by 0.06696 ns in all

Release 1.2's B0 had passed at +29.6 ps. The flow saw it coming: after the tree B0 read -65.5 ps (TNS -40.2 ns)
against +14.4 ps in release 1.2, and the tree's latency was 461 to 486 ps at SS against 371 to 395 ps. Two of the
clusters, 1 and 6, had gone into the ingress strip, the 9.72 um along the west edge that the floorplan keeps for
the ingress registers under their pins, because their grid points fall on the payload buffers. In B0 the queue's
registers then sat in the payload buffers' channels (``entry_data[564]`` at x 37 um, against x 20 um in 1.2). We
did not trace why the tree's latency grew by so much.

The rule now keeps the strip clear, and clusters 1 and 6 stand in the channel east of the first payload buffer, 11.8
um from their grid points. With that change alone B0's tree came out at 387 to 407 ps, the tree stage read +16.1
ps, and both bases passed sign-off (below). The farthest point of the rows from a cluster grew from 42.8 to 49.0
um, at the strip's west edge, which the plan now states.

Cost against release 1.2
------------------------

Sign-off and the own checks on release 1.3's bases (``release-1.3``), and release 1.2's (``release-1.2``).
Utilization and zone density are the own floorplan check's, judged without the spares.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.2
     - A0 1.3
     - B0 1.2
     - B0 1.3
   * - Spare cells, area
     -
     - 1,240 cells, 132.0 um2
     -
     - 1,240 cells, 132.0 um2
   * - Spare cells' leakage at TT
     -
     - 0.13 uW
     -
     - 0.13 uW
   * - Setup at SS
     - +24.2 ps
     - +23.9 ps
     - +29.6 ps
     - +18.3 ps
   * - Hold at FF
     - +7.2 ps
     - +7.9 ps
     - +8.4 ps
     - +8.0 ps
   * - Utilization, and with the spares
     - 50.2%
     - 50.1% (50.6%)
     - 50.0%
     - 50.1% (50.6%)
   * - Worst zone, and with the spares
     - 54.1%
     - 55.3% (56.0%), payload buffers
     - 53.9%
     - 54.2% (54.9%)
   * - ``power_mw``
     - 91.8 mW
     - 91.2 mW
     - 91.6 mW
     - 91.8 mW

The spares draw no dynamic power, since every input is tied and no clock reaches them, and their leakage is 0.005% of
the block's 2.72 mW at TT.

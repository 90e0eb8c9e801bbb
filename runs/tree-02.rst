tree-02: B0's clock tree at its cause
=====================================

Release 1.1's B0 (``b0-power-02``) was the only build whose clock repair edited the tree after routing. We rebuilt
both revisions of release 1.1 from ``f60dd0a`` on this machine (A0's sign-off record check passed 17 of 17, so the
build equals ``power-02``), read the seven nets that B0's repair edited, found why the tree stage left them so, and
changed the tree stage until routing left the tree within its limits on both revisions with no edit.

The seven nets
--------------

Routed slew at TT is the clock check's, on the routed DEF before the repair. The estimate is the tree stage's own
at SS on ``cts.odb``. Distances are from the net's driver.

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Farthest load, wire (um)
     - Routed at TT, estimate at SS (ps)
     - SRAM branch cells
     - The repair's edit, and what it moved at SS
   * - ``clknet_3_1_0_clk``
     - 3 tree BUFx12f, 4 feed buffers
     - 92.8, 183.4
     - 62.1 at ``clkbuf_4_4_0_clk/A``, 71.5
     - ``sram_clock_feed_0``, ``_10``, ``_16``, ``_18``, six macros with their sharers
     - Relay halfway to ``clkbuf_4_4_0_clk``: +28.7 ps on its subtree
   * - ``clknet_leaf_0_clk``
     - 11 buffers, 3 gates
     - 39.5, 107.3
     - 62.0, 65.1
     - none on the net, nearest 25.3 um
     - Copy for 5 of 14 loads: -4.7 to -0.8 ps
   * - ``clknet_leaf_6_clk``
     - 8 buffers, 5 gates
     - 51.0, 139.8
     - 60.7, 69.1
     - none, nearest 31.9 um
     - Relay halfway to one far load: +30.2 ps
   * - ``clknet_leaf_8_clk``
     - 10 buffers, 2 gates
     - 42.6, 123.6
     - 57.4, 62.8
     - none, nearest 66.2 um
     - Copy for 5 of 12: -21.6 to -18.8 ps
   * - ``clknet_leaf_9_clk``
     - 9 buffers, 3 gates
     - 49.4, 177.3
     - 58.4, 71.5
     - none, nearest 7.1 um (a relay)
     - Copy for 4 of 12: -18.0 to -14.5 ps
   * - ``clknet_leaf_10_clk``
     - 10 buffers, 2 gates
     - 55.2, 140.1
     - 64.7, 68.7
     - none, nearest 22.9 um
     - Copy for 6 of 12: -11.7 to -5.2 ps
   * - ``clknet_leaf_34_clk``
     - 1 buffer, 13 gates
     - 21.0, 63.4
     - 62.5, 64.4
     - none, nearest 72.9 um
     - Copy for 7 of 14: -43.2 to -39.0 ps

The moves come from the repair stage's new report (each edit with the arrival that it moves), run on the same
routed database. Together they explain B0's register skew of 96.5 ps at SS: subtrees went 43 ps earlier and 30 ps
later than the builder had balanced them.

Six of the seven are the tree builder's own nets one level above the leaves, each a BUFx12f driving 12 to 14
buffers and clock gates spread over 80 to 108 um, with no SRAM branch cell on them. Only ``clknet_3_1_0_clk``
carries branches, four feed buffers beside its driver, on a net whose tree loads already lie 93 um away. The
builder aims only at the slew at the registers (37.8 ps, its log says) and has no larger cell than BUFx12f, so it
leaves nets of many loads over a wide area at the largest size, and they route near or over the limit. A0's tree
has nets of the same kind, but its builder made 715 leaf buffers against B0's 913 and put at most 11 loads on a
net one level up, over at most 78 um; its worst routed tree pin was 54.7 ps, on ``clknet_3_1_0_clk``, which also
carries feeds. Which revision gets such nets follows from where the builder clusters, so a standard-cell change
such as B0 can get them without any change to the rule. The tree stage's own estimate already showed them: all
seven were above 62 ps at SS at the tree stage, and on every tree pin of both revisions the routed slew at TT lay
between 0.66 and 1.08 times that estimate.

What was tried
--------------

Each try changed the tree stage of both revisions from their placed databases and ran them through routing and the
clock repair, at A0's 8 and B0's 4 threads, in scratch build folders. A try counts the repair's edits (tree nets
over 57 ps at TT on the routed DEF) and, where it got that far, the own clock check's register skew at SS and SRAM
leads on the final DEF. Only the last row went on to sign-off's slack, power and IR checks.

.. list-table::
   :header-rows: 1

   * - Tree builder and SRAM branch
     - Repair edits, A0 and B0
     - What else
   * - Release 1.1
     - 0, 7
     - Skew at SS 41.9 and 96.5 ps
   * - BUFx16f among the sizes
     - 1, 1
     - Both on ``clknet_1_0_0_clk``, a level-1 net 134 um long with four feeds; 74.8 ps of estimate without them
   * - BUFx16f, no more than 40 um between tree cells
     - not routed
     - Mean arrival 536 ps at SS, 150 ps later; setup -132 ps on the flow's estimate
   * - BUFx16f, 100 um
     - 1, 3
     -
   * - BUFx16f, 80 um
     - 1, 1
     - B0's on a tap net whose own estimate was 65.8 ps before its three feeds
   * - BUFx16f, double-width rule on all levels
     - 3, 1
     -
   * - Register slew aim 30 ps, or load ratio 0.45 (BUFx12f)
     - B0 only: 4, 1
     - The aim moved the worst nets up the tree, to the root's net among them
   * - BUFx16f, 80 um, the rule, 45 ps aim for the tree's own nets
     - 0, 0
     - Skew 28.9 and 56.3 ps: B0's latest registers, 5% of them 21 ps after the mean, all sat under one level-4 net
       that carried three SRAM branches hung directly within 30 um
   * - The same with every branch fed from beside its tap
     - 0, 0
     - Leads inside both bands at the tree stage
   * - BUFx16f, 80 um, 52 ps aim without the rule
     - 0, 0
     - A0's key macro 0 routed at 123.7 ps at SS, outside its band
   * - SRAM taps limited to nets under 52 ps of estimate
     - not routed
     - Most taps excluded; leads from 4 to 79 ps at FF
   * - Always fed, one delay for every fed branch whatever its length, no shares
     - 0, 0 (with the 45 ps tree)
     - Leads at SS up to 111.9 ps on B0 at the tree stage
   * - Always fed, branch delay as own part plus wire per um, 52 ps aim with and without the rule
     - 0, 0
     - A0's table bank at 38.2 ps at SS, one branch moving every round; B0's leads up to 119 ps
   * - The same, 47 ps aim with the rule
     - 0, 0
     - A0's tree a level deeper, 450 ps mean at SS
   * - The same, 45 ps aim with the rule (release 1.2)
     - 0, 0
     - Leads inside both bands, skew 26.4 and 36.0 ps

The slope of 0.30 ps per um at FF and 0.48 at SS, and the trims' 16 and 30 ps, come from release 1.1's tree stage:
the delay from each feed's input to its trim's input against the feed's length, over all 24 fed branches of A0 and
B0 (40 to 200 um, relays included, worst residual 7.3 ps at FF).

Release 1.2
-----------

The last row is release 1.2's flow. Its tree stage and routed figures on both revisions, against release 1.1's.
The 1.2 builds here are bit for bit those of the work tree at the release commit (same final DEFs), with the own
clock check and sign-off's slack, power and IR checks on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.1
     - A0 1.2
     - B0 1.1
     - B0 1.2
   * - Clock repair edits after routing
     - 0
     - 0
     - 7
     - 0
   * - Branches that changed tap in each round after the first choice
     - 10, 3, 0
     - 2, 1, 0
     - not kept
     - 13, 8, 2, 0
   * - Branches sharing another's
     - 6
     - 0
     - not kept
     - 0
   * - Worst tap net's estimate after hanging at SS
     -
     - 41.2 ps (4 branches)
     -
     - 41.3 ps (4 branches)
   * - Register skew at SS (own clock check)
     - 41.9 ps
     - 26.4 ps
     - 96.5 ps
     - 36.0 ps
   * - Mean register arrival at SS
     - 379.0 ps
     - 389.9 ps
     -
     - 383.1 ps
   * - Worst clk tree pin at TT
     - 54.7 ps
     - 39.5 ps
     - 56.6 ps
     - 42.2 ps
   * - SRAM lead at FF, at SS
     - 25.6 to 54.3, 49.4 to 93.2 ps
     - 38.0 to 59.9, 62.6 to 101.1 ps
     - 34.6 to 51.3, 60.9 to 93.5 ps
     - 44.6 to 63.2, 71.8 to 104.4 ps
   * - Routed lead minus the tree stage's, at FF and SS
     - -4.5 to +5.7, -9.8 to +2.4 ps
     - -2.6 to +4.3, -6.9 to +2.4 ps
     -
     - -1.8 to +5.5, -7.1 to +3.3 ps
   * - Clock tree buffers (builder, clk)
     - not kept
     - 1,351
     - 1,112
     - 1,202
   * - Clock power (sign-off, TT)
     - 10.9 mW
     - 14.1 mW
     - 12.7 mW
     - 13.7 mW
   * - ``power_mw`` (sign-off)
     - 88.5 mW
     - 91.8 mW
     - 90.5 mW
     - 91.6 mW
   * - Setup at SS, hold at FF (sign-off)
     - +14.7, +10.2 ps
     - +24.2, +7.2 ps
     - +7.5, +11.5 ps
     - +29.6, +8.4 ps
   * - IR drop, VDD (sign-off, 43.2 um array)
     - 2.92%
     - 2.89%
     - 2.88%
     - 2.84%

In release 1.1's A0 column the round counts come from its tree stage on this machine, and its sharers from the same
log; B0's release 1.1 tree-stage log was overwritten before it was read. After the first round, one branch changed
tap on A0 and ten on B0. The targets hold on both revisions: register skew at SS within 51.9 ps (A0's 41.9 plus 10), B0's tree power
within 0.3 mW of A0's (13.7 against 14.1 mW), and setup at SS above release 1.0's +17.1 and +16.8 ps. The cost is
3.2 mW of clock power on A0 and 1.0 mW on B0, from more and larger tree buffers and the double-width rule, so sign-off's
``power_mw`` rises by 3.3 and 1.1 mW while the drop stays under 3%. Hold at FF fell to +7.2 ps on A0, on the
input path from ``ingress_data[25]`` to ``u_ingress.port_data[25]``; its cause was not traced. B0's highest
lead at SS, 104.4 ps on a pin of key macro 1, keeps 0.6 ps under the band's top.

What was not run
----------------

The tries above ran the flow and the own clock check only, never the whole sign-off. Whether the 45 ps aim would
hold for another standard-cell change was not tried beyond B0. The tree-stage moves were not traced branch by
branch, and the reason that B0's first choice was moved 13 times in its first round was not looked into. A copy's
effect on its driver's other loads is not in the repair's report.

tree-01: the clk tree level by level, and lighter SRAM feeds
=============================================================

``flow/clock_levels.tcl`` walks the ``clk`` tree from the port and reports each level's cells, sizes, fanout,
wire, arrival at SS, worst load slew at TT and power, with the gates, the register depths, insertion and skew at
three corners, the worst tree pin and the SRAM lead. ``make clock-levels`` runs it on a routed build with
sign-off's SPEF and instance power. On the release build of ``route-11`` it gives sign-off's own figures: mean
register arrival 387.1, 274.9 and 212.1 ps at SS, TT and FF, skew 44.9 ps at SS, worst tree pin 54.7 ps at TT,
SRAM lead 33.7 to 55.7 ps at FF, and 11.89 mW of tree power from sign-off's table against its
``clock_power_mw`` of 11.92 (the rest is ``pclk``'s 22 buffers, 0.02 mW). A routed DEF without a SPEF stops the report.

The routed A0 tree (``route-11``, sign-off's SPEF; power in mW from sign-off's table)::

    level   buf  gate masters                            fanout    fo1  fo2  wire um  arrival SS     slew  sinks  power
    1         1     0 BUFx12f:1                          1/1/1       1    0       59  35.3-35.3      22.2      0  0.011
    2         1     0 BUFx12f:1                          1/1/1       1    0       60  69.8-69.8      21.1      0  0.011
    3         1     0 BUFx12f:1                          2/2/2       0    1      105  107.7-107.7    29.7      0  0.015
    4         2     0 BUFx12f:2                          4/5/6       0    0      196  150.4-154.8    33.7      0  0.036
    5        10     0 BUFx12f:8 BUFx6f:2                 1/3/7       6    0      842  181.7-214.4    54.7      0  0.146
    6        31     0 BUFx12f:29 BUFx6f:1 BUFx8:1        1/4/12     17    1     2619  217.8-281.2    54.0      2  0.518
    7       117     5 BUFx12f:86 BUFx4f:22 BUFx6f:8 ...  1/6/14     39   15     3474  277.0-325.4    46.4     30  1.817
    8       484   183 BUFx12f:109 BUFx6f:308 ... ICG:183 1/3/11    177   12     5413  311.7-370.2    42.1      0  4.687
    9       409  1878 BUFx12f:186 BUFx4f:160 ... ICG:1878 1/7/26    28   26    36067  341.2-406.1    28.1  15963  4.475
    10      111     0 BUFx4f:100 BUFx6f:9 ...            1/2/6      38   39      850  370.2-406.2    18.9    248  0.177

Levels 1 and 2 are the root buffer and the clock repair's relay on the root's net. B0 (``b0-route-04``, with its
own sign-off's SPEF and power) has the same depth, a mean of 389.8 ps and a skew of 31.4 ps at SS and 11.75 mW,
but another mix: 837 buffers instead of 1,167, of which 576 are BUFx12f instead of 424, and 108 gated subtrees
instead of 188.

Reading
-------

Every register sits eight or nine cells below the port at the cts stage, and one more after the clock repair's
relay on the root's net, as in the table above. The tree carries no stage that delays a whole branch to match
another. The registers' depth is set by the 2,066 gates from synthesis, each a leaf that drives about seven
registers, and by five levels of buffers that spread the clock over the outline. In the routed table, levels 1
to 3 (root to the first split) take 108 ps at SS over 224 um from the south pin, for distance, and levels 8 and
9 (gates and leaves) take 9.2 of the 11.9 mW. What only balances or detours is small and sits in four places.
The table below counts them on the placed tree at the cts stage, whose level numbers are one lower, with the
timer's power at TT and the clock's own activity (12.23 mW in all):

.. list-table::
   :header-rows: 1

   * - Structure
     - Cells
     - Power (mW)
     - Cost to the registers
     - Cause
   * - SRAM branch (buffers, feeds, relays)
     - 43 BUFx12f
     - 0.84
     - +15.5 ps mean at SS, +10.0 ps skew, worst tree pin 56.8 to 61.2 ps at TT
     - Our own branch: its taps sit on levels 3 to 5, and each feed hangs a BUFx12f input on a tree net driven by
       a BUFx6f or BUFx12f that the builder sized for the registers alone
   * - Gated subtrees
     - 188 gates with 337 buffers below
     - 0.83
     - 9.9 mm of wire for 1,306 registers
     - Gates whose registers lie far apart get a BUFx12f below, then leaves of one or two registers (100
       BUFx4f on the last level)
   * - Buffers that drive one gate alone
     - 25 (level 6)
     - 0.08
     - one stage on those gates' path
     - A BUFx4f placed beside a lone gate, driving only it
   * - Other single-load buffers
     - 5
     - 0.02
     - none measured
     - The root's buffer, one on level 6 and three in gated subtrees

The builder balances as tightly as it can. Under the 30 ps skew bound it keeps back 67 ps for what cells,
legalizing and routing may add, more than the bound itself (its log says so), so it builds 22.5 ps of skew, and
the SRAM branches then add the 10 ps above. The branch's cost comes from two cut-down copies of the cts step,
one ending after the tree builder (mean 373.8 ps and skew 23.4 ps at SS, worst tree pin 56.8 ps at TT) and one
after the SRAM branch (389.3, 33.4 and 61.2). The second equals the full step's tree, because repair leaves the
tree cells as they are. Changing the 30 ps bound or the 60 ps sink slew was not tried. The bound is also the own
clock check's SRAM band, and by the builder's log the leaves already aim at 37.8 ps, taken from the libraries,
far under 60.

Changes
-------

Each change starts from ``before/a0/place.odb`` and runs ``flow/cts.tcl`` at three threads (the unchanged run
gives the same ``cts.def`` at three and four threads). Figures are from ``clock_levels.tcl`` in the layout tool's
own session on ``cts.odb`` (placement estimates), and setup and hold from ``cts.log`` after the stage's repair.

A. Feeds and relays as BUFx6f (``sram_clock_feed_buffer``), kept. Each feed drives only its wire (8 to 15 fF)
and one BUFx12f input, so a BUFx6f is enough, and its input is 1.2 fF against 2.3. The mean and the skew fall
by 6.6 and 4.0 ps, about 40% of what the branch cost, and the branch's power from 0.84 to 0.76 mW. The SRAM
lead at FF spreads to 27.8 to 59.4 ps (26.1 to 55.9 ps in ``cts.log``), within the own check's 20 to 80 ps.

B. Gate copies, the builder's option for the gated subtrees. The builder had not finished after 6 minutes
of CPU (the tree takes 3 s otherwise), so the run was stopped. The copies would also need the equivalence check.

C. No BUFx12f in the buffer list (the root keeps it), for the 422 BUFx12f that drive 15 fF on average. The
builder then needed 1,392 buffers instead of 1,122, and its latency rose to 441 to 467 ps from 367 to 390 ps, so
the large buffers are there for speed. Dropped.

D. At most two branches on a tap net (A with ``sram_clock_tap_loads 2``), to spread the feeds' load. The mean
stays, the skew rises to 32.7 ps, and the SRAM lead reaches 82.4 ps at FF, over the own check's 80. Dropped.

.. list-table::
   :header-rows: 1

   * - Figure (cts stage)
     - Unchanged
     - A
     - D
   * - Mean register arrival at SS, TT, FF (ps)
     - 389.3, 276.1, 212.3
     - 382.7, 271.7, 208.9
     - 382.9, 271.7, 208.9
   * - Register skew at SS, TT, FF (ps)
     - 33.4, 22.2, 19.4
     - 29.4, 20.2, 19.6
     - 32.7, 21.1, 21.3
   * - Worst tree pin at TT (ps)
     - 61.2
     - 61.1
     - 61.1
   * - SRAM lead at FF (ps)
     - 35.0 to 58.3
     - 27.8 to 59.4
     - 24.3 to 82.4
   * - Tree cells (buffers, gates)
     - 1,165, 2,066
     - 1,165, 2,066
     - 1,162, 2,066
   * - BUFx12f, BUFx6f
     - 422, 385
     - 399, 408
     - 399, 405
   * - Tree power, timer at TT (mW)
     - 12.23
     - 12.15
     - 12.12
   * - Setup WNS at SS, hold WNS (ps), after repair
     - +19.2, +10.0
     - +15.9, +10.0
     - +19.6, +10.0

The worst tree pin, 61.2 ps on ``clkbuf_4_2__f_clk`` by the estimate, is the net that the clock repair splits
after routing on ``route-11``. It is the builder's own (56.8 ps before the branch) and A does not change it.

A routed
--------

To see whether A's gain holds, its database went on through the route and clock repair stages at three threads,
and the own clock check ran on its ``final.def``. On ``route-11`` that check gives sign-off's own figures, so the
two columns are read the same way.

.. list-table::
   :header-rows: 1

   * - Figure (routed, own clock check)
     - route-11
     - A
   * - Mean register arrival at SS, TT, FF (ps)
     - 387.1, 274.9, 212.1
     - 368.5, 264.5, 205.6
   * - Register skew at SS, TT, FF (ps)
     - 44.9, 30.1, 25.7
     - 40.4, 29.2, 25.4
   * - SRAM lead at FF (ps)
     - 33.7 to 55.7
     - 30.7 to 58.5
   * - Worst tree pin at TT (ps)
     - 54.7 (``clkbuf_4_6__f_clk/A``)
     - 56.3 (``sram_clock_buffer_17/A``)
   * - Register and SRAM clock pins at TT, worst (ps)
     - 25.6, 39.0
     - 25.5, 39.0
   * - Setup WNS, hold WNS after the clock repair, flow's own (ps)
     - +10.1, +14.7
     - +2.8, +14.9
   * - Setup and hold WNS, sign-off's slack check (ps)
     - +17.1, +13.6
     - +12.6, +13.6

The mean falls by 18.6 ps at SS and the skew by 4.5 ps, and sign-off's slack check passes (36 of 36 items,
``signoff_a3``). Most of that mean comes from the clock repair, not from A. The root's net ends at 55.1 ps at TT
this time (58.2 ps on ``route-11``'s routing), under the repair's 57 ps, so it got no relay, and the level report
on sign-off's SPEF shows the first split at 95.0 ps at SS against 107.7 ps behind ``route-11``'s relay. That
depends on how the root's net is routed, and 6.6 ps is the part to count on. The timer puts the tree at 11.80 mW
against 11.89 mW.

The worst tree pin is now the far end of a BUFx6f feed, 56.3 ps against the 57 ps at which the clock repair
would split it. Setup is 4.5 ps lower. A's worst path runs in the AES ring (``u_unit2`` to
``u_unit3``), whose capture register is clocked 65 ps before its launch register, where ``route-11``'s ran in
the ingress queue. The cause was not looked into.

Not done: A's routed database had only the own clock check and sign-off's slack check, not the whole sign-off,
the other own checks or B0's flow. The level report's power at the cts stage is the timer's with no activity
file, a relative figure only. The script was not run on B0's placed tree.

Change A did not go into release 1.1. There the SRAM clock gates replaced the per-macro branch buffers, each branch
drives its gates through a BUFx12f trim beside them, and the feeds stay BUFx12f because their far ends now carry
that trim's input over up to 80 um of wire (``power-02``). The level report on release 1.1 reads 379.0 ps of mean
insertion and 41.9 ps of skew at SS on A0, and 10.92 mW of tree power from sign-off's table.

checks-01: the project's own checks on the routed A0
====================================================

The three own checks ran on the route-04 database (``final.v`` and ``final.def``, RTL frozen at
``fe3d3a5``), the one that passed sign-off in ``route-05``::

    make SCAN_STAGE=final scan-shift     PASS 16 chains, 16492 flops, each gives back its input after its length
    make XPROP_STAGE=final xprop         PASS no control output unknown after reset and scrub (RTL and netlist)
    make CLOCKS_STAGE=final clocks       FAIL 12 problems

The scan chains hold 1,080 or 1,081 flops on ``clk`` and 287 on ``pclk``, and those with an odd
count of inverting hops give their input back inverted, as the stitch expects. The four-state run held
``rst_n`` for 60 ns and ``presetn`` for 40 ns from an unknown start, then saw 519 ``clk`` and 48
``pclk`` samples of every control output with no X, and a STATUS read of 0 without an error. With the
40 ns ``rst_n`` of the earlier interface, the placed netlist's core had taken the APB side's request
while it was still unknown, which set the 60 ns minimum.

The clock check's misses:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Clock-tree pins over 60 ps at TT
     - 12, all on SRAM branch buffers (worst ``sram_clock_buffer_4/Y`` 78.6 ps); register clock pins at most 27 ps
   * - SRAM clock pins outside 20 to 80 ps of lead at FF
     - 5 of 32
   * - Shift mode
     - The timer gives 14,109 of 16,211 register clock pins no rising edge through the clock gates, whose test enable the mode holds at 1, so skew and the SRAM lead are not measured there

Sign-off's own clock check (clock-pin slew at registers and macros, port skew) passed on the same
database. The misses stand in ``signoff/pending``.

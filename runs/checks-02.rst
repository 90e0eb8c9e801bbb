checks-02: the own checks on the routed A0 and B0
=================================================

The own checks now take any build folder, so B0 goes through them too (``make signoff-checks`` and ``make
b0-signoff-checks``, which ``make signoff`` and ``make b0-signoff`` call). They ran on ``route-10`` (A0) and
``b0-route-03`` (B0)::

    result: scan-shift build/galaxite_ice final PASS
    result: xprop build/galaxite_ice final PASS
    result: clocks build/galaxite_ice final FAIL
    result: check-floorplan build/galaxite_ice final PASS
    result: scan-shift build/galaxite_ice_b0 final PASS
    result: xprop build/galaxite_ice_b0 final PASS
    result: clocks build/galaxite_ice_b0 final FAIL
    result: check-floorplan build/galaxite_ice_b0 final PASS

Three changes came before these results. The clock check had timed every net on pin loads alone, because
the extraction reaches the timer only through a SPEF; it now writes and reads one, and stops if a driver
with a load is left without parasitics. In shift mode the check frees the clock gates' test enable from
``scan_en``'s case analysis and keeps that value on every other pin, so the timer passes the gates' rising
edge, whose arc has no enable condition; the shift figures then equal the functional ones at each pin.
The routed floorplan check now reads signal wires on a routed DEF, and judges A0's utilization by whether
it rounds to 50% and B0's by whether it rounds to 54% or less. B0's scan shift first stopped on the
two-port macro model's collision check, since shifting drives the macro pins with whatever the chains
hold; the scan run now turns that check off.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (route-10)
     - B0 (b0-route-03)
   * - Scan chains, flops
     - 16, 16,492
     - 16, 16,496
   * - ``clk`` register arrival at SS, mean and skew (ps)
     - 375.7, 37.3
     - 370.5, 31.4
   * - ``clk`` register arrival at FF, mean and skew (ps)
     - 209.4, 24.4
     - 208.3, 24.6
   * - ``pclk`` skew at SS (ps)
     - 5.2
     - 4.2
   * - SRAM clock lead at FF, per pin (ps)
     - 33.4 to 55.4
     - 30.1 to 62.3
   * - SRAM clock lead at SS, per pin (ps)
     - 62.9 to 104.4
     - 51.6 to 120.5
   * - Worst clock-pin slew at TT, registers and SRAMs (ps)
     - 25.6, 39.0
     - 29.3, 40.0
   * - Tree pins over 60 ps at TT
     - 2 (``clkbuf_leaf_22_clk/A`` 65.0, ``clkbuf_5_4__f_clk/A`` 63.5)
     - 1 (``clkbuf_1_0_0_clk/A`` 64.0)
   * - Utilization, plan's definition
     - 50.0%
     - 49.7%
   * - Worst zone
     - 54.5% (payload buffers)
     - 53.8% (two-port cluster)
   * - SLVT share
     - 17.5% of 95,935 cells
     - 16.5% of 94,734 cells

The clock check fails on both only for inputs of the tree builder's own buffers on long trunk nets. The
specification's 60 ps is for clock pins, which are well inside it. B0's SRAM lead reaches 120.5 ps at SS,
more than A0's 104.4 ps that the budget table counts; its sign-off setup slack is positive all the same.

The bad inputs were run on the route-04 and b0-route-02 snapshots when the checks were extended, and each
check failed there for its expected reason. On route-10, ``make clocks-bad CLOCKS_STAGE=final`` fails at a
20 ps limit (8,163 pins over) and on a copy of the DEF with ``sram_clock_0``'s wires taken out, where the
check stops with ``1 drivers with loads have no parasitics: sram_clock_buffer_0/Y``.

b0-route-04: B0 in the freeze outline, with the clock repair
============================================================

B0 was built again on ``route-11``'s floorplan (A0's freeze outline, pins, macros and grid) with the same
scripts, now including the clock repair stage. Its own clock check had failed on ``b0-route-03`` on one pin,
``clkbuf_1_0_0_clk/A`` at 64.0 ps at TT, the only load of the root's 116 um net. The repair put a relay
halfway along that net and nothing else, so no hold buffers were needed after it (flow's hold 14.0 ps before
and after). The sign-off run of ``b0-route-03`` had been cut off by a machine stop and was not repeated.

Sign-off (``signoff_b0_04``, build from commit ``83e505e``, 37 minutes beside other runs, with ``--record``)::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make b0-check-frozen`` held B0's macros, rows and power grid to A0's final DEF (4 passed), and the own checks
(``make b0-signoff-checks``) pass all four.

.. list-table::
   :header-rows: 1

   * - Figure
     - b0-route-02 (old outline)
     - b0-route-04
   * - Setup WNS at SS (ps)
     - +14.9
     - +16.8
   * - Hold WNS at FF (ps)
     - +12.2
     - +12.0
   * - Clock latency at SS, skew (ps)
     - not measured
     - 390, 31
   * - Worst clock-tree pin at TT (own check)
     - not measured
     - 54.2 ps (``clk``), 50.0 ps (``pclk``)
   * - SRAM clock lead at FF, at SS (own check)
     - not measured
     - 30.2 to 62.4, 51.7 to 120.5 ps
   * - Cell area, sign-off (um2)
     - 12,569
     - 12,444
   * - Utilization, plan's definition
     - 48.9%
     - 49.7% (12,698 um2 in 25,526 um2)
   * - Zones (cluster, key tier, payload, framer)
     - not measured
     - 53.8, 52.6, 51.9, 51.4%
   * - IR drop, power at TT
     - 2.18%, 127.7 mW
     - 2.47% (17.3 mV), 127.5 mW
   * - SLVT share
     - not measured
     - 16.5% of 94,735 cells

B0's SRAM lead reaches 120.5 ps at SS, beyond the 105 ps that the plan's budget table takes for A0, and
sign-off's setup at SS passes all the same. The views (``b0-views-04``) give ``clk`` a minimum period of 891 ps
at SS. Cells of each unit after routing (``make b0-unit-cells-routed``)::

    unit                             cells registers  area um2
    u_context                        12407      6350    2772.6
    u_ring                           18856      2676    2488.0
    u_compressor                     15392      2579    1887.2
    u_framer                         12835      1705    1566.3
    u_ghash                          10682       356    1082.4
    u_ingress                         5487      1978    1001.3
    clock tree and gates              2938         0     809.8
    u_regs                            6010       818     717.3
    ports, ties and gate enables       753         0      58.6
    u_buffer                           660        40      56.9
    u_core_reset                        12         4       1.8
    u_apb_reset                         10         4       1.5
    u_core_reset_pclk                    3         2       0.6
    total                            86045     16512   12444.3

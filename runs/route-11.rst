route-11: clock repair after routing
====================================

The own clock check on ``route-10`` failed on two inputs of the tree builder's own buffers, 65.0 and 63.5 ps at
TT against the 60 ps that we hold every clock-tree pin to. Both sat on ``clknet_4_2__f_clk``, which one BUFx12f
drove to eleven buffers up to 74 um away. A third pin, ``clkbuf_1_0_0_clk/A`` at 58.2 ps (64.0 ps on B0), was
the only load of the root's net, 116 um from the root buffer. Upsizing the first net's driver to BUFx16f on a
copy of the database brought its far pin only to 60.3 ps, because the wire, not the driver, sets that slew.

The new ``clock-eco`` stage (``e19e02b``, comments ``83e505e``) reads the TT pin list of the clock check's own
session on ``route.def``. The root's net got a relay halfway, and ``clknet_4_2__f_clk`` a copy of its driver,
placed among the three farthest loads, which it now drives. After routing the edits the flow's hold fell from
14.6 to 8.3 ps, and the repair on extracted wires added 941 hold buffers (56 um2) to restore its 10 ps margin.
The route stage itself is unchanged, and its database equals ``route-10``'s.

Sign-off (``signoff_a0_12``, commit ``83e505e``, 34 minutes beside other runs, with ``--record``)::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make signoff-checks``) pass all four on this database, the clock check included::

    func  tt     clk       54.7    47.9     25.6    39.0  clkbuf_4_6__f_clk/A 54.7, 0 over 60
    func  tt     pclk      56.0    17.5     21.1       -  clkbuf_1_0__f_pclk/A 56.0, 0 over 60
    result: signoff-checks build/galaxite_ice PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
   * - Setup WNS at SS, func (ps)
     - +17.4
     - +17.1
   * - Hold WNS at FF (ps)
     - +12.9
     - +13.6
   * - Clock latency at SS, skew (ps)
     - 376, 37
     - 387, 45
   * - Worst clock-tree pin at TT (own check)
     - 65.0 ps, 2 over 60
     - 54.7 ps (``clk``), 56.0 ps (``pclk``)
   * - SRAM clock lead at FF, at SS (own check)
     - 33.4 to 55.4, 62.9 to 104.4 ps
     - 33.7 to 55.7, 63.4 to 104.9 ps
   * - Cell area, sign-off (um2)
     - 12,499
     - 12,554
   * - Utilization, plan's definition
     - 50.0% (12,752 um2)
     - 50.2% (12,808 um2)
   * - Zones (cluster, key tier, payload, framer)
     - 53.5, 52.2, 54.5, 51.5%
     - 53.7, 52.4, 55.0, 51.6%
   * - IR drop, power at TT
     - 2.47%, 127.5 mW
     - 2.47% (17.3 mV), 127.5 mW
   * - SLVT share
     - 17.5%
     - 17.4% of 96,878 cells

The relay adds about 11 ps to every register's clock at SS, and the copy's three subtrees now arrive apart from
the rest, so the register skew at SS rose by 8 ps. The payload-buffer zone reaches the 55.0% limit exactly, with
the hold buffers. The views (``views-03``) were written from this database, and the SS model's minimum period of
``clk`` is still 912 ps on the views' own extraction.

Cells of each unit after scan, the tree and routing (``make unit-cells-routed``, review case R9). Registers and
macros keep their unit in the flat netlist. Every other cell is counted with the first unit whose register or
macro input it reaches going back through the logic, so a select that one unit's module holds but another
unit registers counts with the second (the SA table's read selects into the framer, for example)::

    unit                             cells registers  area um2
    u_context                        11900      6350    2714.0
    u_ring                           19418      2676    2520.8
    u_compressor                     15546      2575    1889.4
    u_framer                         14537      1705    1690.3
    u_ghash                          10360       356    1051.4
    u_ingress                         5774      1978    1018.0
    clock tree and gates              3259         0     834.4
    u_regs                            5900       818     710.5
    ports, ties and gate enables       832         0      62.8
    u_buffer                           634        40      58.7
    (three reset synchronizers)         28        10       4.2
    total                            88188     16508   12554.4

The total equals sign-off's cell area, 27% above the 9,916 um2 of ``synth-01`` (before the scan swap, without
the tree or repair). The clock tree and gates take 834 um2 of the difference. Unit by unit the two tables
compare only loosely, since synthesis with the units kept apart counts shared logic by module.

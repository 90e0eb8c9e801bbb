b0-route-01: B0 in A0's floorplan
=================================

B0 turns on lazy matching (``LAZY`` = 1 at the top, the testbench's model built with lazy = 1). It is
built as an ECO on A0's floorplan: ``eco/b0/lazy.patch`` is applied to a copy of the sources under
``build/galaxite_ice_b0/src``, and the B0 floorplan reads A0's floorplan DEF (die, rows, tracks, pins,
macros, taps and power grid) under B0's netlist before the scan swap. Placement, the clock tree and
routing are A0's scripts on B0's databases. The make targets are in ``eco/b0/b0.mk``.

B0 was placed three times at 4 threads, each time on A0's floorplan DEF of 20:51 or 21:34, which
hold the same floorplan. The first placement (21:01) was on the RTL of commit 3ad30d9. The second
(21:26), on the RTL with the framer change of fe3d3a5, went on through the clock tree, routing and
sign-off. Its route stage ran the route script as it stood uncommitted in the work tree, with its ECO
on extracted wires. The third (22:17, commit 02bdb40) repeated the second, as far as the clock tree
stage shows (the same figures to 0.1 ps after the tree), and its tree and route (22:45) ran the
committed scripts of 920f53f. The table sets each B0 run beside the A0 run of
the same scripts (A0's place of 20:51 and its route of 20:52 before the routed ECO, its place of 21:34
and route of 21:38 with it).

Size and timing
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0, place 20:51, route 20:52
     - B0, place 21:01, route 21:29
   * - Synthesized cells, flat (incl. 20 macros)
     - 70,753
     - 70,435
   * - ``lz_compressor`` cells and registers (``unit-cells``)
     - 12,662 and 2,575
     - 12,786 and 2,579
   * - Whole design (``unit-cells``), standard-cell area
     - 70,713 cells, 9,915.8 um2
     - 70,834 cells, 9,918.0 um2
   * - Placed cells (taps in), area, utilization in A0's outline
     - 88,894, 12,055 um2, 45.9%
     - 88,921, 12,054 um2, 45.9%
   * - Placed setup WNS and TNS (SS, ideal clocks)
     - +21.0 ps, 0
     - +27.9 ps, 0
   * - Placed decision loop (``carry`` to ``carry``)
     - +392.9 ps
     - +347.1 ps
   * - Placed decision (lane lengths and deferrals to ``carry``)
     - +99.7 ps
     - +78.1 ps
   * - Routed cells (fill out), utilization
     - 93,055, 47.9%
     - 97,050, 48.9%
   * - Routed setup and hold WNS (extracted)
     - +14.7 ps, +10.0 ps
     - +9.1 ps, +12.7 ps
   * - Routed decision loop
     - +388.9 ps
     - +335.1 ps
   * - Routed decision (lane registers to ``carry``)
     - +244.0 ps
     - +259.9 ps

The routed rows of B0 come from the second placement, whose placed figures follow below.

B0 adds about 120 cells and 4 registers to the compressor, 0.2% of the design, where the plan expects
about 4,000 cells. The RTL already carries the lanes' stage that holds the neighbour's length and the
distance at A0, and B0 adds only a 5-bit comparison per lane (``defer``) and one more term in each
lane's ``take``. The flat counts differ by less than synthesis moves between runs of the same RTL (the
units that B0 does not touch moved by up to 100 cells), and B0's utilization in A0's outline is the
same as A0's at placement, well under the plan's 54%.

The select that lazy matching adds sits in ``take``, ahead of the parse, and not in the loop through
``carry``. At A0 the decision path from the lanes' registers to ``carry[1]`` had 99.7 ps at placement,
above the 10% of the period (91 ps) that the plan keeps for B0. B0 used 22 ps of it and keeps 78 ps.
The worst path from a ``defer`` register has 86.8 ps. The loop through ``carry`` alone has over 330 ps.
After the tree and routing, with propagated clocks on extracted wires, the decision path has 260 ps
at B0 and 244 ps at A0, since repair sized it up. The decision rows come from a query of the worst
paths into ``lz_advance``'s registers on the placed and routed databases, as the flow's timing report
gives only the loop through ``carry``.

The second placement turned the order round::

    A0 (21:34)  timing: setup WNS 16.3 ps, TNS 0.0 ps   decision loop 402.1 ps   decision to carry[2]  89.3 ps
    B0 (21:26)  timing: setup WNS 24.6 ps, TNS 0.0 ps   decision loop 327.9 ps   decision to carry[1]  93.4 ps
    A0 (21:34)  check utilization  46.0% (12088 um2 of cells in 26269 um2)
    B0 (21:26)  check utilization  45.9% (12065 um2 of cells in 26269 um2)

So the 20 ps between A0's and B0's decision paths is the spread of placement and repair, and not the
term that B0 adds. A0's 89.3 ps in this run is 2 ps under the plan's 10%. With the routed ECO in both,
A0's route of 21:38 ended at setup +5.3 ps, hold +13.6 ps and 96,419 cells, and B0's route of 22:45 at
setup +6.0 ps, hold +12.7 ps and 96,818 cells, with the loop through ``carry`` at 397.3 and 336.4 ps.

Frozen floorplan
----------------

``eco/b0/check_frozen.py`` held B0's placed and routed DEFs to A0's routed DEF::

    frozen macros       pass  20 macros in A0, 0 differ []
    frozen rows         pass  3980 rows in A0, 0 missing, 0 extra [][]
    frozen power_grid   pass  nets ['VDD', 'VSS'], 89932 wires in A0, 0 missing, 0 extra, 0 via definitions and 0 supply pins differ []

With one macro moved, one turned and one M5 strap shifted (``make b0-check-frozen-bad``) it failed on
macros and power_grid, as it must. A B0 floorplan built from an earlier A0 floorplan DEF failed on the
grid (1,538 wires missing after A0's M8 and M9 straps were widened), which is how we found that B0 has
to be rebuilt after every A0 floorplan run.

Sign-off
--------

``make b0-signoff`` (``signoff run signoff/galaxite_ice_b0.toml -j 4``, 44 minutes,
``build/signoff_galaxite_ice_b0``) ran with nothing else heavy on the machine. Against A0's last
sign-off run (``build/signoff_a0_03``, on the same A0 routed DEF)::

    PASS  lock, design, size, crossings, equiv, bench (12 runs), coverage, frozen, lvs, placement, grid,
          macros, electrical, parasitics, corners, rtl, power, ir, gatesim, routing, exceptions, clocks,
          constrained, sdc, drc, mutants, goals
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    FAIL  slack        fail hold/func/SS: -0.000738 ns (at least 0), scan_in[4] to u_framer.back_rx_crc[13]$_DFFE_PP_/SI
                       fail hold/shift/SS: -0.000738 ns (at least 0), the same path
    ERROR record       runs/signoff.csv has no row for galaxite_ice_b0
    SIGNOFF FAIL galaxite_ice_b0 (not signed off): 27 passed; failed: structure, slack, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - A0 (signoff_a0_03)
     - B0
   * - Cells (logic, placed)
     - 70,541, 84,278
     - 70,483, 88,273
   * - Cell area, utilization as sign-off counts it
     - 12,333 um2, 55.7%
     - 12,589 um2, 56.2%
   * - Setup WNS func SS
     - +20.0 ps
     - +18.0 ps
   * - Hold WNS (worst corner)
     - -7.9 ps (FF)
     - -0.7 ps (SS)
   * - IR drop, power
     - 2.19%, 127.2 mW
     - 2.18%, 127.7 mW

The frozen check kept A0's pins, pin order and outline, with 12,355 cells added, 8,360 removed and
75,907 moved. ``apb_penable`` was unread in A0's run too, so that miss lay in the APB RTL and not in
B0. The hold miss is the same kind as A0's (0.4 ps at ``scan_in[0]``): a scan input with no input
delay into the first flop of its chain. The record check needs a ``--record`` run of B0, a second
whole sign-off run, which was not made.

The placed cell count (88,273) is 4,000 over A0's in ``signoff_a0_03``, whose routed DEF predates
the routed ECO. A0's later run with that ECO (``signoff_a0_05``, routed DEF of 21:38, SIGNOFF PASS)
counted 87,642. Since then A0's configuration allows ``apb_penable`` unread, and B0's follows it.

The utilization by the plan's rule
(taps in, fill out) was 48.9% for B0 and 47.9% for A0, read from ``flow/check_floorplan.tcl`` on the
routed DEFs, which then stopped at its routing-layer check (an OpenROAD wire method that it calls is
missing). On those DEFs its zone check reported 55.4% and 55.8% for B0's two-port cluster and
payload buffers and 55.6% for A0's payload buffers, over the 55% that it holds at placement.

power-01: static drop against the bump pitch
============================================

Up to ``route-11`` sign-off fed the grid from bumps on a 21.6 um array, VDD and VSS alternating, so each
rail's bumps stood 30.5 um apart. That is denser than the chip can be expected to give, and the chip's real
array was stated nowhere. We ran sign-off's IR check alone (``--only ir``, each in its own folder) on the
routed A0 (the build of ``83e505e``, whose final DEF equals ``route-11``'s) with the same workload power and
the bumps moved to coarser regular arrays. ``flow/bumps.py --pitch P`` writes each array: 16 um pads wholly
inside the L-shaped core, the array centred on the bounding box, and each pad fed at three points on every
M9 strap of its net that lies under it. ``make ir-study`` repeats the present grid's rows and
``flow/ir_table.py`` prints them. Its 21.6 um row takes that array centred on the freeze outline, 0.81 um
south of the sites of ``route-03`` in the first row, and has not been run.

The hot spot is the same in every run. The twelve two-port macros in the north-west draw 73 mW of the
block's 128 mW, and the worst VDD point is the supply pin of table bank 1's macro (41.5, 163.5 um). Fed over
every M9 strap, with no bump array at all, that pin already drops 13.2 mV (1.89%) through M8 down to the
macro's M4 pins. The array then only adds the spread from each bump through M8 and M9, whose sheet resistance
is 0.401 ohm a square in sign-off's rules.

.. list-table:: Worst static drop at TT on the workload (VDD / VSS, % of 0.7 V)
   :header-rows: 1

   * - Array pitch (um)
     - One rail's bumps apart (um)
     - Bumps (VDD, VSS)
     - Present grid (M8, M9: 2 um every 10.8 um)
     - Densest grid (M8, M9: 2 um every 6.0 um)
   * - 21.6 (sites of ``route-03``, as signed off)
     - 30.5
     - 38, 38
     - 2.47 / 1.73
     - not run
   * - 32.4
     - 45.8
     - 20, 19
     - 2.77 / 2.67
     - 2.41 / 1.78
   * - 32.4, 1.64 um west of centre
     - 45.8
     - 20, 19
     - 2.77 / 2.14
     - not run
   * - 43.2
     - 61.1
     - 10, 10
     - 6.11 / 4.34
     - 3.52 / 2.29
   * - 64.8
     - 91.6
     - 4, 4
     - 6.61 / 9.76
     - 3.23 / 5.72
   * - every M9 strap
     - none
     - none
     - 1.89 / 1.34
     - not run

The present M8 and M9 straps are already at the layers' maximum width (2 um, MAXWIDTH in the technology
LEF). The only way to add metal on those layers is to close the gaps to the wide-metal spacing of 1 um, which
gives 2 um of each rail every 6.0 um on both layers. We built A0 once with that grid in a scratch worktree
(two lines of ``flow/power.tcl``, ``-pitch 6.0`` in place of ``-pitch 10.8`` for M8 and M9) and ran the same
IR checks on it. It cut the drop at 43.2 um from 6.11 to 3.52% and at 64.8 um from 6.61 to 3.23% on VDD, but
held 3% at neither, and VSS at 64.8 um stayed at 5.72%. Its flow timing after routing read +1.7 ps of setup
against +10.1 ps on the present grid. It was not signed off.

So the grid cannot buy a coarser array than 32.4 um. What limits the drop is the macro cluster's current
density, about 10 W/mm2 over the 106 x 68 um that it spans, which leaves 1.1% for the spread from the bumps, and the M8 and M9
sheet resistance, which the rules cap by the 2 um width and 1 um spacing. The present grid holds 3% at 32.4 um
with 0.2% to spare on VDD, so it stays as it is and no layout was rebuilt.

Centred on the block, the 32.4 um array lands every VDD pad on two straps of its net but every VSS pad on one,
so VSS was fed at 57 points against VDD's 120, and B0's VSS read 2.88%. ``bumps.py --align`` moves the array
sideways by the least amount that puts two straps of its net under every pad, 1.64 um west here, and VSS is
then fed at 114 points. The sign-off configurations of A0 and B0 now take that array, and the chip must give
the block exactly these sites.

Sign-off's IR check at the chosen array (``--only ir``, on ``route-11`` and ``b0-route-04``)::

    run                VDD %  VDD mV   VSS %  VSS mV  worst VDD point
    galaxite_ice        2.77    19.4    2.67    18.7  u_compressor.u_table.g_bank[1].u_bank.u_macro  (centred)
    galaxite_ice_b0     2.77    19.4    2.88    20.2  u_compressor.u_table.g_bank[1].u_bank.u_macro  (centred)
    pitch_32.4_aligned  2.77    19.4    2.14    15.0  u_compressor.u_table.g_bank[1].u_bank.u_macro
    b0_..._aligned      2.77    19.4    2.34    16.4  u_compressor.u_table.g_bank[1].u_bank.u_macro

The IR figures are not among the figures that sign-off records, so ``--record`` had nothing to write.

Not run: the densest grid at 21.6 um and fed over every strap, arrays with another phase against the block,
and any array that is not square. The worst points of all runs lie in the two-port cluster, so an array
shifted by half a pitch may read differently; the integration notes therefore fix the sites in the block's
own coordinates.

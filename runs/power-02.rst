power-02: SRAM clock gates, the gated SRAM branch and hold repair at its need
==========================================================================

The macros' Liberty views charge 1.345 pJ on every edge of every clock pin whatever the enables, so on release 1.0
the 20 SRAMs took 97.6 of A0's 127.5 mW on the workload, clocked or not. From the duty counts of
``activity-01`` the ports are accessed in 20.3% of the workload's cycles on average (2.5 to 49% by port) and in none
when the link is idle. Each macro clock pin now has a clock gate (``clock_gate``, one ICGx8DC) in the SRAM wrapper
on the same enable as the macro's own pin, so a macro is clocked only in the cycles that access it. The two-port
wrapper repeats the model's row check on the core clock, since the gated ``rclk`` never arms the model's own; ``make
row-collision`` shows it failing a copy of ``lz_window`` that reads the row it writes (the model's check stays
silent there). The bench passed 16 of 16 items with the gates in the RTL (``exp/gates_bench``, figures equal to
release 1.0's), and sign-off's equivalence, gate simulation and the own scan check take them.

The SRAM branch
---------------

The gates sit between the tree and the macro pins, so the branch gained a stage and the cell had to drive a 25 fF
pin. Each attempt below was built to the clock repair and judged by the own clock check (leads at FF and SS are
the registers' mean less the SRAM pin's arrival):

.. list-table::
   :header-rows: 1

   * - Branch
     - What it showed
   * - ICGx2 behind the per-macro BUFx12f
     - 44.5 ps and 81.8 ps of slew into the pin at FF; leads at FF 0.6 to 80 ps on the placed tree
   * - ICGx8DC behind the BUFx12f
     - one stage too many for the taps near the two-port cluster: 8.9 to 55.6 ps at FF
   * - ICGx8DC on the taps, no buffer
     - the gates' 6 fF inputs, six on one tree net or two at a feed's end, read 67 to 89 ps at TT once routed
   * - ICGx5 on the taps, with trims
     - 57.7 ps at a gate's own pin at TT; the repair's upsizing then overloaded its sibling (63.8 ps); B0's north-west
       corner macros ran as little as 1.5 ps ahead at FF
   * - ICGx8DC, trims, shared branches
     - routed feeds with several gates at their far end read 58 to 91 ps at TT, and the repair's relays put up to six
       SRAM pins of A0 under the SS band
   * - ICGx8DC behind a trim on every branch, shares one deep (release 1.1)
     - A0 25.6 to 54.3 ps at FF and 49.4 to 93.2 ps at SS; B0 34.6 to 51.3 and 60.9 to 93.5 ps

The release's branch: the gates stand beside their pins, each macro's gates hang behind one or two trim buffers
beside them on a tap of the tree, through a feed with a relay every 80 um for taps up to 240 um away, and a branch
still off its aim may share another macro's branch. After two rounds a branch moves only for a clear gain, since
B0's branches kept moving to the last of eight rounds. The clock repair relays a single far load a third of the
way, since halfway (61.8 ps) and a copy on the net above (61.5 ps) each left one B0 pin over 60 ps at TT.

Three A0 pins routed at 49.4 and 49.5 ps at SS against the band's floor of 50 ps. With sign-off's parasitics and 5%
OCV (``flow/sram_paths.tcl``) the worst read path out of any macro keeps 114 ps of slack at SS (232 ps out of table
bank 3, 612 ps out of key macro 2), and the worst hold into any macro 21.6 ps at FF, so the plan's floor is now 45 ps
(reviewed, ``doc/design_review.rst``, X1 to X7). B0 before the gates (``b0-route-04``) fails the new SS band with 4
of 32 pins outside, which is the check's bad input for it.

Hold repair at its need
-----------------------

``hold-01`` gave the flow's extraction and the clock check sign-off's cut resistances, measured sign-off minus the
flow's hold at FF over the endpoints that hold buffers fed on ``route-11``, and set the margins to 7 ps on estimated
wires and 5 ps after routing. On release 1.1 A0 holds 5,284 hold buffers against 7,040 on ``route-11``, and the
payload-buffer zone reads 53.7% against 55.0%.

Figures
-------

Sign-off with ``--record`` on the release-1.1 builds, both modes at every corner (``build/signoff_galaxite_ice``,
``build/signoff_galaxite_ice_b0``)::

    SIGNOFF PASS galaxite_ice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 1.0
     - A0 1.1
     - B0 1.0
     - B0 1.1
   * - Setup at SS, TT, FF (ps)
     - +17.1, +187.2, +249.4
     - +14.7, +190.3, +252.2
     - +16.8, +176.0, +248.2
     - +7.5, +168.6, +232.0
   * - Hold at SS, TT, FF (ps)
     - +42.9, +27.0, +13.6
     - +34.3, +21.2, +10.2
     - +33.0, +25.3, +12.0
     - +33.3, +22.7, +11.5
   * - Power on the workload at TT, macros' own views (mW)
     - 127.5
     - 55.7
     - 127.5
     - 57.7
   * - Macros, clock, registers, logic, leakage (mW)
     - 97.6, 11.9, 9.6, 8.4, 2.7
     - 26.9, 10.9, 9.6, 8.2, 2.7
     - 98.0, 11.8, 9.6, 8.1, 2.7
     - 26.9, 12.7, 9.6, 8.4, 2.7
   * - Sign-off's ``power_mw``, macros at their floors (mW)
     - 127.5
     - 88.5
     - 127.5
     - 90.5
   * - Drop at 32.4 um, VDD and VSS
     - 2.77%, 2.14%
     - 1.46%, 1.49%
     - 2.77%, 2.34%
     - 1.39%, 1.44%
   * - Drop at 43.2 um (aligned), VDD and VSS
     - 
     - 2.92%, 2.05%
     - 
     - 2.88%, 2.00%
   * - ``clk`` insertion at SS, skew (ps)
     - 387.1, 44.9
     - 379.0, 41.9
     - 389.8, 31.4
     - 393.9, 96.5
   * - Worst clock-tree pin at TT (ps)
     - 54.7
     - 54.7
     - 54.2
     - 56.6
   * - Tree power, sign-off's table (mW)
     - 11.89
     - 10.92
     - 11.75
     - 12.72
   * - Cells, cell area (um2)
     - 88,188, 12,554
     - 85,694, 12,428
     - 86,045, 12,444
     - 86,088, 12,501
   * - Utilization, zones (cluster, key tier, payload, framer)
     - 50.2%; 53.7, 52.4, 55.0, 51.6%
     - 49.7%; 53.4, 51.9, 53.7, 51.5%
     - 49.7%; 53.8, 52.6, 51.9, 51.4%
     - 50.0%; 53.8, 52.1, 53.7, 52.0%
   * - SLVT share
     - 17.4%
     - 12.5%
     - 16.5%
     - 17.9%
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 99.5%, 99.3%
     - 99.5%, 99.1%
     - 99.5%, 99.3%
   * - Mutants caught, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20

The drop at 43.2 um is sign-off's IR check alone (``--only ir``) with the bumps moved by ``flow/bumps.py --pitch
43.2 --align`` and each macro at its floor; the configurations of both revisions now feed that array. A0's worst
VDD point is an input buffer at the north-west corner (26.9, 179.0 um), B0's a trim buffer beside it. Cells of
each unit, from ``flow/unit_table_routed.py`` on the routed netlists::

    unit                             cells registers  area um2      (A0)
    u_context                        11210      6350    2676.4
    u_ring                           19357      2676    2513.5
    u_compressor                     15036      2575    1868.3
    u_framer                         14083      1705    1663.7
    u_ghash                          10386       356    1054.0
    u_ingress                         5358      1978     990.6
    clock tree and gates              2977         0     834.8
    u_regs                            5834       818     705.6
    u_buffer                           643        40      59.2
    total                            85694     16508   12428.2

B0's clock repair relayed or copied seven tree nets after routing (A0's none), and its register skew at SS rose from
31.4 to 96.5 ps and its tree power to 12.7 mW; its setup at SS fell to +7.5 ps. Sign-off and the own checks pass,
and the repair was not tuned again for this release.

What was not run
----------------

The own power figures at the link's rate and idle (``make own-power``) were run on A0 only, after this record's
runs: 52.2 mW at the link's rate and 26.7 mW idle (``release-1.1``), against 127.6 and 122.7 mW on release 1.0
(``activity-01``). B0's were not run. The
hold margins were not measured again on the gated builds (``make hold-study``). The model's own row check cannot
arm with a gated ``rclk``, and gate-level runs have no row check at all; the bench is locked, so that waits for its
next change.

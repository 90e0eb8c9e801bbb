hold-01: hold repair at its need
================================

``route-11`` holds 7,040 hold buffers (416 um2), added in four repairs that each aimed at 10 ps of hold slack on
the flow's own wires: 1,470 after the tree, 1,815 at global route, 2,814 on extracted wires after routing and
941 after the clock ECO. Sign-off read at least 17.5 ps at FF on every endpoint that they feed, and the
payload-buffer zone ended at exactly its 55.0%. We measured how far the flow's hold slack lies from sign-off's
on those endpoints, set the margins from that, and ran the flow again from ``route-11``'s placed database.

Cut resistances
---------------

The technology LEF gives the cuts no resistance. Sign-off and the views set them before extracting, while the
flow's own extraction after routing did not. The values now sit in one list in ``flow/settings.tcl``, set by
``set_cut_resistances`` before every extraction of the flow, the views and the clock check. The clock check
already had V1 to V8 at these values from the platform's ``set_layer_rc -via``, but not V9.

On ``route-11``'s final database the flow's extraction, written as SPEF and compared net by net with sign-off's
``FF.spef``, gives:

.. list-table::
   :header-rows: 1

   * - Flow's extraction against sign-off's (90,176 nets)
     - Without cut resistances
     - With them
   * - Total resistance
     - 52.5%
     - 98.4%
   * - Resistance of the median net
     - 33.1%
     - 98.1%
   * - Total capacitance
     - 108.4%
     - 108.4%
   * - Capacitance of the median net
     - 115.3%
     - 115.3%

So the resistance now agrees within 2%, but the layout tool's extractor reads 8.4% more capacitance than
sign-off's with the same rules (``tools/README.rst``). Defining the process corner, reading the DEF instead of
the database, and giving the coupling threshold of sign-off's log (0.1 fF) with a coupling reach of 10 tracks and
a context of 5 layers left every figure unchanged. The clock check extracts with sign-off's own extractor. A
session that reads and extracts as the check does, with the list, wrote a SPEF that equals ``FF.spef`` on all
90,176 nets in total capacitance, summed resistance and resistor count (names with a '/' renamed as the check
does). Its TT pin list
on ``route-11``'s routed DEF, which the clock ECO reads, is byte for byte the release's.

The same database timed by the flow's timer with sign-off's ``FF.spef`` reads +17.09 ps setup and +13.58 ps hold,
and on the endpoints below is within 0.16 ps of sign-off. The timing method therefore agrees, and what remains
comes from the wires.

Sign-off minus flow at FF
-------------------------

Each hold buffer's output was followed through further hold buffers to the pins that it feeds: 5,556 pins, of
which 5,495 are register or macro endpoints that sign-off times (61 are logic pins). The table gives sign-off's
hold slack at FF in ``func`` (``signoff_a0``, release 1.0) minus the flow's, per endpoint. ``shift`` gives the
same slack on every one of these endpoints. The near rows take every endpoint whose flow slack is under 20 ps,
because those are the ones that a margin acts on.

.. list-table::
   :header-rows: 1

   * - Flow's view (``route-11``)
     - Endpoints
     - Worst (ps)
     - p99 (ps)
     - Mean (ps)
   * - (a) tree stage as repaired: ``cts.odb``, placement estimates
     - 5,494 fed
     - -12.41
     - -2.99
     - +10.96
   * - (a) the same, near
     - 7,279
     - -3.66
     - -2.23
     - +7.13
   * - final netlist, placement estimates
     - 5,494 fed
     - -26.74
     - -8.12
     - -1.90
   * - final netlist, placement estimates, near
     - 2,857
     - -3.84
     - -2.71
     - -0.54
   * - final netlist, global-route estimates
     - 5,494 fed
     - -24.03
     - -6.75
     - -1.25
   * - final netlist, global-route estimates, near
     - 2,945
     - -4.05
     - -2.19
     - -0.45
   * - (b) extracted, old (no cut resistances)
     - 5,494 fed
     - -9.21
     - -4.66
     - -1.55
   * - (b) extracted, new (cut resistances)
     - 5,494 fed
     - -4.66
     - -2.13
     - -0.62
   * - (b) extracted, new, near
     - 3,014
     - -2.19
     - -1.51
     - -0.46

The tree stage's mean is positive because the later repairs added buffers on top of what it saw. Every miss
of the estimates beyond 8 ps lies on an endpoint with at least 29 ps on the estimate and 19.7 ps at sign-off,
so the near rows are far smaller. One of them, ``u_ingress.port_data[26]``, times its input delay from a
register on another branch of the tree, and sign-off reads its hold 24 ps below the global-route estimate. At
SS sign-off reads at least 42.9 ps of hold, so FF sets every margin.

Margins
-------

After routing, the flow times on its own extraction with the cut resistances, and sign-off read at worst 4.66 ps
less on the fed endpoints and 2.19 ps less on the near ones. A margin of **5 ps** covers both. On ``hold-01``
below the worst fed endpoint read 5.11 ps less, but every fed endpoint there has at least 16.7 ps on the flow's
extraction, and the near ones read at most 3.00 ps less.

On estimated wires (the tree stage and global route) the repair only has to leave little for the repair after
routing. Near the margin the extraction moved the slack by 2.13 ps (placement) and 1.71 ps (global route) at
p99, so these stages get the routed margin plus that move, **7 ps**. Sign-off minus these views near the margin
is at worst -3.84 and -4.05 ps, so 7 ps also holds against sign-off for those endpoints.

Rerun
-----

The flow ran from ``route-11``'s ``place.odb`` through ``cts``, ``route`` and ``clock-eco`` with the cut
resistances and the margins of 7 and 5 ps, at 4 threads, in the build folder ``h_hold/galaxite_ice``. Up to the
hold repair after the tree its log equals ``route-11``'s. Sign-off ran ``slack``, ``electrical`` and
``parasitics`` on the final DEF (``signoff_hold01``)::

    PASS  electrical   13 of 13 items passed, 472 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  slack        36 of 36 items passed, 478 s
    figures: period_ns=0.909 setup_slack_ns=0.021719 hold_slack_ns=0.011345

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - hold-01
   * - Hold buffers after the tree (flow's hold WNS)
     - 1,470 (10.0 ps)
     - 1,088 (7.1 ps)
   * - Zones after the tree (cluster, key tier, payload, framer)
     - 52.6, 51.1, 52.9, 50.7%
     - 52.5, 51.0, 52.8, 50.7%
   * - Hold buffers at global route, after routing, after the clock ECO
     - 1,815, 2,814, 941
     - 2,184, 1,019, 384
   * - Hold buffers in all (area)
     - 7,040 (416.2 um2)
     - 4,675 (278.1 um2)
   * - Zones, final
     - 53.7, 52.4, 55.0, 51.6%
     - 53.3, 51.9, 54.3, 51.3%
   * - Flow's final hold WNS, setup WNS (own extraction, without and with cut resistances)
     - +14.7, +10.1 ps
     - +11.9, +12.4 ps
   * - Sign-off setup WNS at SS, hold WNS at FF
     - +17.1, +13.6 ps
     - +21.7, +11.3 ps

On ``hold-01`` the fed endpoints give -5.11 ps worst, -2.53 ps p99 and -0.67 ps mean for sign-off minus the
flow's extraction, and -3.00 ps worst near the margin. The repair after routing overshoots its margin by 5 to
7 ps (it ended at +12.0 ps with 5, and at +14.6 ps with 10 on ``route-11``), so sign-off's +11.3 ps is mostly
that overshoot.

Hold buffers by zone and cause
------------------------------

A buffer counts as scan shift when it feeds an ``SI`` pin, as SRAM input when it feeds a macro pin, and as
register to register otherwise (the 61 logic pins included).

.. list-table::
   :header-rows: 1

   * - Zone
     - SRAM input
     - Scan shift
     - Register
     - route-11
     - hold-01
   * - Two-port cluster
     - 2 / 0
     - 1,463 / 1,026
     - 112 / 98
     - 1,577
     - 1,124
   * - Key tier
     - 0 / 0
     - 2,878 / 1,762
     - 30 / 22
     - 2,908
     - 1,784
   * - Payload buffers
     - 0 / 0
     - 1,586 / 1,063
     - 243 / 254
     - 1,829
     - 1,317
   * - Framer
     - 0 / 0
     - 698 / 419
     - 28 / 31
     - 726
     - 450

Cells are route-11 / hold-01. Nine in ten hold buffers sit on scan shift paths. The payload-buffer zone would
read 52.2% without its hold buffers in both runs.

A control run with the cut resistances but 10 ps at every stage (build folder ``h_hold/control``, same
placement and threads) repeats ``route-11`` through global route, then adds 2,845 hold buffers after routing
and 1,613 after the clock ECO, 7,743 in all, and leaves the payload-buffer zone at 55.2%, over the limit. The cut
resistances alone therefore cost buffers, because the flow then sees its extracted hold slack nearer to
sign-off's, and the saving of ``hold-01`` comes from the margins.

.. list-table::
   :header-rows: 1

   * - Run
     - Cut resistances
     - Margins (ps)
     - Hold buffers
     - Payload zone
   * - route-11
     - no
     - 10, 10
     - 7,040
     - 55.0%
   * - control
     - yes
     - 10, 10
     - 7,743
     - 55.2%
   * - hold-01
     - yes
     - 7, 5
     - 4,675
     - 54.3%

Not checked
-----------

The rest of sign-off, the own checks (clocks, scan, reset, floorplan), GDS and B0 were not run on ``hold-01``,
and sign-off was not run on the control. The reruns used 4 threads against the release's 8. How many buffers the
new margins remove was counted by the rerun, not estimated from the measured differences.

The figures come from ``make hold-study`` (``flow/hold_study.tcl``, one session per database and kind of wires,
and ``flow/hold_study.py``), run on ``route-11``'s folder with ``signoff_a0`` and on ``hold-01``'s with
``signoff_hold01``, each in about a minute at 4 threads.
The SPEF comparisons were one-off sessions in our build folder (the flow's extraction and the clock check's,
written as SPEF on ``route-11``'s final database), and are not in the repository.

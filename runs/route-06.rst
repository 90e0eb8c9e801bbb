route-06: the outline for RTL freeze
====================================

The routed A0 of ``route-04`` read 48.6% by the plan's definition at 276 x 184 um, and the outline that
would give 50% (about 273.7 x 182.5 um) looked blocked by the zone limit, since the two-port cluster's zone
was already at 55.4%. Reading the two figures side by side showed the cause. Utilization divides by the
core less the macro footprints, and the zones divide by their rows. The 1.08 um halo round twenty macros
kept 10.2% of the free area out of the rows (23,583 of 26,269 um2), so every zone ran 1.11 times the
utilization, and at 50% the rows would have averaged 55.7%. No placement could have met both.

We cut the halo to 0.54 um, which gives the rows 94.6% of the free area, and moved the outline to 274.0 x
182.52 um (``71ff93a``). The same run also rebuilt the SRAM clock branch, because the own clock check had
failed on it (``checks-01``). The branch buffers went from BUFx6f to BUFx12f, since a BUFx6f took about 55
ps at FF to drive a two-port macro's two 25 fF clock pins and its output slew reached 78.6 ps at TT. A first
try with taps up to 120 um away hung eleven long wires on one tree net, and the registers under it arrived
21 ps later. A tap more than 30 um away now feeds the branch through a buffer beside the tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-04
     - route-06
   * - Outline (um)
     - 276.0 x 184.1
     - 274.0 x 182.5
   * - Utilization, plan's definition
     - 48.6%
     - 49.9%
   * - Zones, routed (cluster, key tier, payload, framer)
     - 55.4, 54.2, 54.7, 51.7%
     - 53.6, 52.3, 54.3, 51.2%
   * - SRAM clock lead at FF, per macro pin
     - -14.9 to 68.4 ps
     - 26.3 to 63.9 ps
   * - Setup WNS at SS (sign-off)
     - +11.9 ps
     - +20.1 ps
   * - Hold WNS at FF (sign-off)
     - +12.4 ps
     - +13.2 ps
   * - IR drop, worst rail
     - 2.19%
     - 2.47% (17.3 mV)
   * - Power at TT
     - 127.1 mW
     - 127.4 mW

Sign-off (``signoff_a0_06``, commit ``71ff93a``, 40 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galaxite_ice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The router left no marker at the smaller halo, and the DRC deck found nothing beyond the classes that stock
blocks break. The drop rose by 0.3 points with the denser core and stays under 3%.

A review of the changed plan then found that the notch's inside corner, snapped to the nearest row pair,
left the MAC 44.97% of the height, and that the branch's tap choice could leave a macro short of the lead
(one ended at 3.4 ps in a first rebuild). Both were fixed in ``route-07``. The own clock check was not run
on this database.

route-10: the notch, the SRAM clock branch and the port buffers
===============================================================

A review of ``route-06``'s plan found that the notch's inside corner, snapped to the nearest row pair, left
the MAC and PCS 44.97% of the height. The notch now snaps outward, to y 82.62 um (45.3%), which takes 52 um2
off the core. ``route-07`` was built so and passed sign-off (``signoff_a0_07``, 29 checks, setup +9.6 ps,
hold +13.7 ps), but its SRAM branch for the lane 0 odd window led by only 3.4 ps: the tap choice had ignored
that a branch through a feed is about 25 ps slower than a direct one. Each branch's delay is now measured
for its kind, the best tap seen is kept, and taps may lie 160 um away.

Running the own clock check on ``route-07`` showed that it had never timed extracted wires: the extraction
reached the timer only through a SPEF, which the check did not write, so every net was timed on pin loads.
With that fixed (``f667dc7``), ``route-04`` shows 39 tree pins over 60 ps at TT and ``route-07`` six, all on
the level-2 net that carried eleven feed buffers. ``route-08`` limited a tap net to four branches, and
``route-09`` added a relay buffer halfway along any feed over 100 um, which left no SRAM branch pin over
60 ps. ``route-09`` then failed sign-off's electrical check: repair after the tree had moved the loads of
``apb_paddr[3]``'s port buffer back onto the port's own net. Placement now fixes the port nets once the
ports are buffered (``be96303``).

Sign-off of ``route-10`` (``signoff_a0_10``, commit ``be96303``, 25 minutes, with ``--record``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS galaxite_ice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - route-06
     - route-10
   * - Setup WNS at SS, func (ps)
     - +20.1
     - +17.4
   * - Hold WNS at FF, func (ps)
     - +13.2
     - +12.9
   * - Clock latency at SS, skew (ps)
     - 396, 46
     - 376, 37
   * - Utilization, plan's definition
     - 49.9%
     - 50.0% (12,752 um2 in 25,526 um2)
   * - Zones (cluster, key tier, payload, framer)
     - 53.6, 52.3, 54.3, 51.2%
     - 53.5, 52.2, 54.5, 51.5%
   * - SRAM clock lead at FF, per pin (own check)
     - not measured
     - 33.4 to 55.4 ps
   * - Tree pins over 60 ps at TT (own check)
     - not measured
     - 2 (worst 65.0 ps)
   * - IR drop, power at TT
     - 2.47%, 127.4 mW
     - 2.47% (17.3 mV), 127.5 mW
   * - SLVT share
     - 14.8%
     - 17.5%

The worst setup path at SS runs from the ingress queue's read index to an SA's exhausted flag (+17.4 ps);
the worst hold at FF is a scan hop in the SA table (+12.9 ps). The own checks on this database pass scan
shift, four-state reset and the routed floorplan check, and fail the clock check on two inputs of the tree
builder's own buffers (``clkbuf_leaf_22_clk/A`` 65.0 ps, ``clkbuf_5_4__f_clk/A`` 63.5 ps at TT). Register and
SRAM clock pins are at most 25.6 and 39.0 ps. That miss stands in ``signoff/pending``.

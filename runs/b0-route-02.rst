b0-route-02: B0 signed off in A0's floorplan
============================================

B0 was routed again with the committed layout scripts (setup +6.0 ps, hold +12.7 ps at the flow's
own last report, ``b0-route-01``), and its configuration allows ``apb_penable`` unread as A0's does.
The whole sign-off run (``signoff run signoff/galaxite_ice_b0.toml --record``, 24 minutes,
``build/signoff_galaxite_ice_b0_02``) gave::

    PASS  lock, design, size, bench, structure, placement, crossings, coverage, frozen, electrical,
          parasitics, slack, corners, equiv, grid, lvs, power, rtl, macros, routing, ir, gatesim, drc,
          mutants, exceptions, clocks, constrained, sdc, goals
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` held B0's pins, pin order and outline to A0's routed DEF, and the project's own check held
its macros and power grid to A0's (``make b0-check-frozen``, ``b0-route-01``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A0 (``route-05``)
     - B0
   * - Setup WNS (ps)
     - +11.9
     - +14.9
   * - Hold WNS (ps)
     - +12.4
     - +12.2
   * - Synthesized cells
     - 70,748
     - 70,681
   * - Cell area (um2)
     - 12,502
     - 12,569
   * - IR drop
     - 2.19%
     - 2.18%
   * - Power (mW)
     - 127.1
     - 127.7

The run's figures are recorded in ``runs/signoff.csv`` under ``galaxite_ice_b0``. The own scan, reset
and clock checks take A0's build folder only and were not run on B0.

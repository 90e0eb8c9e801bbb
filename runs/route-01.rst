route-01: first routed A0 and its sign-off run
==============================================

This run took A0 through every stage for the first time: synthesis with inferred clock gates, the
floorplan of ``place-03`` (276 x 184 um), placement at a bin density of 0.50, the clock tree with the
SRAM clocks on their own buffers, repair at SS and FF, global and detailed routing, fill, the GDS merge
and a full sign-off run in both modes (``signoff run``, 33 minutes, ``build/signoff_a0_01``).

Synthesis now turns register enables into 2,070 ICGx1 gates (14,140 of 16,507 register bits), which
took the netlist from 82,249 to 70,513 cells. The scan swap ties every gate's test enable to
``scan_en``, and the placed netlist was proved equal to the RTL with the synthesis hints. With the
placer's bin density at 0.50 instead of 0.60, every zone stays at 50 to 52% placed and at 55% or less
after the tree and hold repair; the two-port cluster had reached 56.3% at 0.60 on the RTL without
clock gates.

The first routes found two floorplan faults. The macros' M4 pins lay off the M4 tracks (2,328 pins
without access), because the macro origins sat on the row grid; they now sit on the 0.048 um grid.
The pins on the notch's edges touched the router's blockage of the notch; they now stand one M4 pitch
in. Sign-off then gave::

    FAIL  structure    fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], ingress_keep[1]
    FAIL  lvs          fail shorts: 2 shorts: VDD to _017412_ to _017476_ to _018100_, VSS to _017436_ to _017468_ to _017484_
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst hold25557/Y 0.3566 ns (at most 0.32)
                       fail port_buffers: 9 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_penable, egress_ready, ingress_first and 4 more
    FAIL  slack        fail hold/shift/SS: -0.002293 ns (at least 0), rst_n to u_core_reset/stage1$_DFF_P_/D
    FAIL  routing      fail rules/Metal_Spacing/M4: 11, fail rules/Short/M4: 11 (all at the pins of the unturned two-port macros)
    PASS  drc          note: 65685 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  clocks, sdc, constrained, exceptions, equiv, rtl, crossings, grid, macros, placement
    SIGNOFF FAIL galaxite_ice (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, structure, routing, power, ir, lvs, slack, electrical, goals, record

Bench, coverage, mutants, gatesim, power, IR and the goal all stop at the workload test, which fails on
the RTL as well (``ERROR frame 1 (random, SA 1, L=2048): next header fd``): the testbench is still
being finished, so power and IR drop were not measured.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +2.9
     - +230.2
     - +4215
     - +4595
   * - Hold WNS (ps)
     - +24.0
     - +1.2
     - -2.3
     - +1.2

The worst setup path runs from ``u_regs.core_word[3]`` to ``u_regs.core_rdata[24]``, and the worst
hold at FF from ``scan_in[0]``. Clock skew was 35 ps, latency 391 ps at SS and clock-pin slew 32 ps.

Fixes for the next run: the unturned two-port macros' origins move so that no M3 track runs through
their 0.024 um pins (the router had entered them from inside the macro's M4 obstruction and touched its
supply pins), every port gets a buffer, hold repair is followed by ``repair_design``, the flow keeps
hold checks on the reset pins as shift mode does, and the inputs that the specification leaves unread
are listed under ``[[allow]]``.

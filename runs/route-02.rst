route-02: routed A0 with clean routing, and its sign-off run
============================================================

The floorplan now puts each unturned two-port macro 0.128 um past a multiple of 0.144 um, so that no M3
or M5 track runs through its 0.024 um edge pins, as for the turned ones. The router then leaves no
marker. Every port has a BUFx2, hold repair is followed by slew repair, and the flow keeps the hold
checks on ``rst_n`` and ``presetn``. The testbench's workload run passed in this run, so power and IR
drop were measured for the first time (``signoff run --record``, 35 minutes, ``build/signoff_a0_02``)::

    PASS  bench, coverage, structure, placement, crossings, equiv, parasitics, electrical, slack, corners,
          grid, lvs, gatesim, power, rtl, macros, routing, drc, exceptions, clocks, constrained, sdc, goals
    ERROR mutants      error run: with no mutant on, run test=workload of galaxite_ice_tb does not pass on the RTL as Yosys reads it:
                       BENCH FAIL: 5 errors, after: [8179.182 ns] ERROR frame 0 (compressible, SA 0, clear 0, L=2048): egress has 1520 bytes,
                       model 1520, first difference at byte 1500
    FAIL  ir           fail drop/VDD: 8.3804 % (at most 3), 58.7 mV at u_compressor.g_lane[0].u_lane.u_window.u_odd.u_macro (6.34, 165.168)
                       fail drop/VSS: 6.695 % (at most 3), 46.9 mV at u_compressor.u_table.g_bank[3].u_bank.u_macro (68.388, 164.784)
    figures: bench_ingress_mbyte_per_s=4349 synth_cells=70555 cell_area_um2=12464 power_mw=128.42 setup_slack_ns=0.007851 hold_slack_ns=0.006665
    SIGNOFF FAIL galaxite_ice (not signed off): 26 passed; failed: mutants, ir

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +7.9
     - +237.8
     - +4084
     - +4528
   * - Hold WNS (ps)
     - +30.2
     - +6.7
     - +30.2
     - +6.7

Clock skew was 41 ps, latency 424 ps at SS and 239 ps at FF, clock-pin slew 29.5 ps, port skew 19 ps.
Power is 128.4 mW at TT, of which the SRAMs take 98.0 mW and the clock tree 12.2 mW.

The drop map shows the cause of the IR miss. The twelve two-port macros draw 6.06 mW each by their
Liberty view (two clock pins at 2.69 pJ a cycle each), 73 mW in the north-west corner, where the drop is
35 to 59 mV. It is 4 to 10 mV at the east end and 12 mV in the south, where the cells alone draw.
The plan counts 2 mW for each of these macros, a third of what its view gives. The bump array of that
run (43.2 um, first column 27.8 um in) left the corner over 40 um from a VDD bump, and the M8 and M9
straps were 1.6 um every 21.6 um. The next run widens both to 2 um every 10.8 um and puts the bumps on a
21.6 um array.

The mutant run fails on the RTL as Yosys reads it (the same bench passes in the sign-off simulator), so
that check stays with the testbench and RTL owners.

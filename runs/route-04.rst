route-04: timing ECO on extracted wires
=======================================

The routing stage now ends with a timing ECO on extracted wires, and reads the SDC again on each new
set of wires, so that the port budgets count from the mean arrival of the tree as routed. The ECO
added 2,800 cells, nearly all hold buffers for the 10 ps margin, and the router left no marker after
it or after fill. The flow's own last report, on its extraction::

    timing: routed, before the ECO: setup WNS -9.7 ps, hold WNS 9.1 ps
    timing: hold WNS 13.6 ps, propagated clocks
    timing: setup WNS 5.3 ps, TNS 0.0 ps
    slvt: 15.7% of 96419 cells

Sign-off (``build/signoff_a0_04``, 31 minutes)::

    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_ingress_mbyte_per_s=4349 cell_area_um2=12502 power_mw=127.06 setup_slack_ns=0.011931 hold_slack_ns=0.012411
    SIGNOFF FAIL galaxite_ice (not signed off): 27 passed; failed: structure

The unread ``apb_penable`` comes from the RTL, and its owners have since listed it under ``[[allow]]``
with their reason. Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +11.9
     - +164.0
     - +236.4
     - +4213
     - +4588
   * - Hold WNS (ps)
     - +38.0
     - +24.9
     - +12.4
     - +38.0
     - +12.4

Both modes have no negative slack, so TNS is 0. The worst setup path runs from ``u_regs.core_word[1]``
to ``u_regs.core_rdata[28]``, then the AES ring's unit 3 to unit 0 (+13.1 ps). The worst hold at FF
is in the SA table (``g_entry[21].seq[8]`` to ``g_entry[23].seq[8]``, a scan hop).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock latency, SS / TT / FF (ps)
     - 377 / 271 / 211
   * - Clock skew (ps)
     - 70
   * - Clock-pin slew, TT (ps)
     - 26.8
   * - Port skew (ps)
     - 28.5
   * - IR drop
     - 2.19% (15.3 mV)
   * - Power, TT (mW)
     - 127.1, of which the SRAMs 97.6 and the clock 11.5
   * - Utilization, plan's definition
     - 48.6% (12,758 um2 of cells and taps in 26,269 um2)
   * - SLVT share
     - 15.7% of 96,419 cells
   * - Router markers, DRC deck violations
     - 0, 0 (83,050 markers in the rules that stock blocks break)

At FF, 18 of the 20 SRAM clock branches lead the registers' mean by 18 to 64 ps (the payload buffers 48
to 64 ps, the two-port macros about 35, the key macros 18 to 29). The branches of the lane 0 and lane 1
odd windows, on the north row of the two-port cluster, lead by -19.4 and +7.2 ps, because no tap of the
tree near them arrives early enough; hold into those macros is met by buffers. On the routed database
the two-port cluster zone holds 55.4% (52.1% placed), over the 55% limit. Both stand in
``signoff/pending``.

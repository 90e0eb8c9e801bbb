route-03: wider M8 and M9 straps and a denser bump array
========================================================

The M8 and M9 straps went from 1.6 um every 21.6 um to 2 um (their widest) every 10.8 um, and the bumps
from a 43.2 um array to a 21.6 um array, VDD and VSS alternating, each fed at three points of the M9
strap under its pad (``flow/bumps.py`` writes them from the routed DEF). The SRAM clock branches may now
tap the tree up to 60 um away. The sign-off run (``build/signoff_a0_03``, 32 minutes) gave::

    PASS  ir           2 of 2 items passed
                       note: static, with ideal supplies: VDD at the 114 points of power.sources; VSS at the 114 points of power.sources
    PASS  drc          note: 82386 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": apb_penable
    FAIL  slack        fail hold/func/FF: -0.007916 ns (at least 0), scan_in[0] to u_ingress.u_queue.entry_data[924]$_DFFE_PP_/SI
                       (the same endpoint at SS and TT, in both modes)
    ERROR mutants      error run: with no mutant on, run test=workload,seed=1 of galaxite_ice_tb does not pass on the RTL as Yosys reads it
    figures: power_mw=127.24 setup_slack_ns=0.019997 hold_slack_ns=-0.007916
    SIGNOFF FAIL galaxite_ice (not signed off): 25 passed; failed: mutants, structure, slack

.. list-table::
   :header-rows: 1

   * - Figure
     - route-02
     - route-03
   * - IR drop, VDD
     - 8.38% (58.7 mV)
     - 2.19% (15.3 mV)
   * - Setup WNS, func SS (ps)
     - +7.9
     - +20.0
   * - Hold WNS (ps)
     - +6.7
     - -7.9
   * - Clock skew (ps)
     - 41
     - 53
   * - Power (mW)
     - 128.4
     - 127.2

The hold miss is a port path. The routing stage had read the SDC before any wire was estimated, so the
reference pin of the port budgets came from a tree without wires, and its last timing report still
used the global route's estimates. The stage now reads the SDC again on each new set of wires and ends
with a timing ECO on extracted wires, which routes its changes and extracts again. ``apb_penable`` became unread with the
RTL of that day, which takes an access in its access phase without looking at ``apb_penable``.

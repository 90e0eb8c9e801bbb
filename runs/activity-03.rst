activity-03: own power of the four steppings of release 1.3
===========================================================

``make own-power`` ran on each build of release 1.3 with the TT parasitics of its own sign-off run, and with the
bench and model of its own sources (the patched copies for B0, A1 and B1)::

    make own-power POWER_BUILD=build/galaxite_ice POWER_SIGNOFF=build/signoff_galaxite_ice
    make own-power POWER_BUILD=build/galaxite_ice_b0 POWER_SIGNOFF=build/signoff_galaxite_ice_b0 \
        POWER_TB=build/galaxite_ice_b0/src/tb/galaxite_ice_tb.sv POWER_MODEL=build/galaxite_ice_b0/src/model/ice_model_pkg.sv

and the same for A1 and B1 from ``build/galaxite_ice_a1`` and ``build/galaxite_ice_b1``. The routed netlist runs the
workload bench, its link variant (a 55% ingress gap, the link's rate) and its idle variant (both clocks running, no
frames, measured from 10 to 30 us) with the kit's cell models, and the timer reads each activity dump with the DEF
and the SPEF. Every run that finished ended in ``BENCH PASS``. A1's idle run and B1's link and idle runs were still
running when the release landed, so their figures are not given.

.. list-table::
   :header-rows: 1

   * - mW at TT
     - Workload
     - Link's rate
     - Idle
     - Clock at the link's rate
   * - A0
     - 60.5
     - 55.0
     - 29.4
     - 13.2
   * - B0
     - 61.0
     - 55.5
     - 30.0
     - 14.0
   * - A1
     - 60.4
     - 54.9
     - not finished at landing
     - 13.2
   * - B1
     - 60.9
     - not finished at landing
     - not finished at landing
     -

Release 1.2's B0 read 55.2 mW at the link's rate and 29.4 mW idle (``activity-02``), and release 1.1's A0 52.2 and
26.7 mW (``release-1.1``). The spare cells take none of it but their leakage, 0.13 uW. Sign-off's power check on A0
reads 91.2 mW, with each macro counted at its floor for the drop; without the floors the two agree within 1.3 mW in
every other group.

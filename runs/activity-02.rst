activity-02: B0's own power at the link's rate and idle
=======================================================

``make own-power`` ran on release 1.2's B0 (``build/galaxite_ice_b0``, whose final DEF equals the fresh clone's of
``release-1.2``), with B0's own bench and model from its patched sources and the TT parasitics of sign-off's slack
check on the same build::

    make own-power POWER_BUILD=build/galaxite_ice_b0 POWER_SIGNOFF=build/record_b0 \
        POWER_TB=build/galaxite_ice_b0/src/tb/galaxite_ice_tb.sv POWER_MODEL=build/galaxite_ice_b0/src/model/ice_model_pkg.sv

The routed netlist runs the workload bench, its link variant (a 55% ingress gap, the link's rate) and its idle variant
(both clocks running, no frames, measured from 10 to 30 us) with the kit's cell models, and the timer reads each
activity dump with the DEF and the SPEF. Every run ended in ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Run (mW at TT)
     - Total
     - Macros
     - Clock
     - Registers
     - Logic
     - Leakage
   * - Workload
     - 60.8
     - 27.4
     - 13.8
     - 10.0
     - 9.6
     - 2.7
   * - Link's rate
     - 55.2
     - 23.2
     - 13.5
     - 9.4
     - 9.1
     - 2.7
   * - Idle
     - 29.4
     - 2.6
     - 13.3
     - 8.3
     - 5.3
     - 2.8

Sign-off's power check on the same build reads 91.6 mW, with each macro counted at its floor for the drop (59.7 mW of
macros); without the floors the two agree within 1.3 mW in every other group. Release 1.1's A0 read 52.2 mW at the
link's rate and 26.7 mW idle (``release-1.1``); the 3 mW between them is mostly release 1.2's clock tree (13.3 to 13.5
mW here against 10.5 to 10.8 mW there). A0's own power was not run on release 1.2.

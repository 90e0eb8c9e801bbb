views-05: the hand-off of A0 and B0
===================================

``make handoff`` builds the hand-off set of both revisions in ``build/handoff/a0`` and ``build/handoff/b0``. It
depends on each revision's GDS and on ``views-bad`` and ``b0-views-bad``, which run the views check on the set and
on a damaged copy, so from a clean checkout it builds everything from synthesis on. It then copies the files
into the two folders and writes a manifest in each with ``flow/manifest.py``. Last, ``make handoff-bad`` runs
the manifest step on a copy of A0's folder without its SPEF and with a changed SDC, and the step must refuse it.
The B0 set is ``b0-views-05``. Nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Kind
   * - ``galaxite_ice.gds``
     - Layout, ``final.gds`` of the build
   * - ``galaxite_ice.lef``
     - Abstract cut to the L outline, pins by edge, obstructions
   * - ``galaxite_ice.v``
     - Routed netlist
   * - ``galaxite_ice.spef``
     - Parasitics, the only SPEF, read by every model
   * - ``galaxite_ice_func.sdc``, ``galaxite_ice_shift.sdc``
     - Constraints of each mode
   * - ``galaxite_ice_func_{ss,tt,ff}.lib``, ``galaxite_ice_shift_{ss,ff}.lib``
     - Timing models, estimates
   * - ``manifest.txt``
     - Size, sha256, source, source date and kind of every file, with the commit, the state of the tracked
       tree, the date, the run, the views check's verdict and the notes on extraction and estimates

The manifest step checks each copy against its source in the build folder and fails on a missing or empty
file, a file that differs from its source, a file that is not on the list, or a views check that did not pass.
It writes nothing then::

    manifest bad: galaxite_ice.spef: missing or empty in build/handoff/bad
    manifest bad: galaxite_ice_func.sdc: differs from its source build/galaxite_ice/views/galaxite_ice_func.sdc
    manifest bad: not written, 2 faults
    handoff-bad: fails as it must

Cause and fix
-------------

The views' SPEF came from sign-off's extractor and rules, but it was 137 MB where sign-off's was 147 MB. One net
(``apb_irq``) compared line by line showed why. Sign-off sets the cut layers' resistances (17.2 ohms on V1 to
V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9) before it extracts, and the technology LEF gives
none, so the views took well under an ohm for a via from the rules. ``flow/views_spef.tcl`` now sets them as
sign-off does. A0's SPEF then equals ``signoff_a0_12/parasitics/SS.spef`` line for line but for the date and
the divider, and B0's equals ``signoff_b0_04``'s. Sign-off's SS, TT and FF SPEFs are the same file, since
ASAP7 has one set of rules, so one SPEF serves every model, as the manifest says.

The models are now a little slower, and the SS sessions read sign-off's own setup slack.

.. list-table::
   :header-rows: 1

   * - Functional mode
     - A0 views-04
     - A0 views-05
     - B0 b0-views-04
     - B0 b0-views-05
   * - Clock to outputs at SS (ps)
     - 278.7 to 798.0
     - 281.9 to 813.0
     - 325.9 to 721.6
     - 329.5 to 736.0
   * - Clock to outputs at TT (ps)
     - 194.4 to 544.1
     - 197.7 to 559.7
     - 223.7 to 495.8
     - 227.4 to 510.2
   * - Clock to outputs at FF (ps)
     - 145.5 to 400.9
     - 148.8 to 417.0
     - 165.3 to 368.7
     - 168.9 to 382.5
   * - Minimum period of ``clk``, SS, TT, FF (ps)
     - 888, 636, 506
     - 892, 645, 516
     - 891, 617, 499
     - 892, 638, 519
   * - SS session setup WNS (ps)
     - +20.9
     - +17.1
     - +17.6
     - +16.8

Sign-off reads +17.1 ps for A0 and +16.8 ps for B0 (``signoff_a0_12``, ``signoff_b0_04``). The sessions' hold figures are at or below sign-off's (at FF,
A0 +9.1 ps against +13.6 and B0 +12.0 against +12.0) because they time without input drivers, as in
``views-01``. The TT and FF setup figures are 3 to 8 ps above sign-off's, which was not looked into.

Checks
------

The views check has a new item, ``sessions``. It reads each model's log for the corners loaded in its
session, which must be its own alone, and each mode's model SDC for a ``set_driving_cell`` left in. Both sets
pass all 18 items, and both damaged copies fail on that SDC, the dropped pin and the swapped corner alone::

    views sessions               PASS  5 models, each in a session with its own corner alone; set_driving_cell lines left out of the models' SDC: func 1, shift 1
    views corners func           PASS  clock-to-output ff 148.8 to 417.0 ps, tt 197.7 to 559.7 ps, ss 281.9 to 813.0 ps; minimum period ff clk 516 pclk 317 ps, tt clk 645 pclk 407 ps, ss clk 892 pclk 574 ps
    views PASS: 18 passed, 0 failed
    views sessions               FAIL  func_no_driver.sdc still sets a driving cell: set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
    views lef_pins               FAIL  missing egress_valid
    views corners func           FAIL  apb_irq early ff 362.1 ps not under tt 251.8 ps; ...

We also read ``egress_valid``'s clock-to-output arcs at the least clock slew and load from the functional
models by hand. The FF model has the fast figures.

.. list-table::
   :header-rows: 1

   * - Model
     - ``nom_voltage``
     - A0 (ps)
     - B0 (ps)
   * - ``func_ss``
     - 0.63
     - 583.5 to 639.8
     - 613.0 to 655.2
   * - ``func_ff``
     - 0.77
     - 305.2 to 323.6
     - 321.3 to 339.4

Times
-----

Every run was ``make handoff THREADS=4 HANDOFF_RUN=views-05`` on ``route-11`` and ``b0-route-04``. Before each,
every layout stage's input list was hashed again and found equal to the one recorded in the build, and its
output newer, so make had no stage to redo. The runs also gave make ``-o`` on every stage's output, as a
guard, and no layout session ran. The first run, on ``dc83732`` with these changes not yet committed
(``1a54542`` had landed by B0's manifest), wrote both sets of views again for the new SPEF and took 4 min 50 s. With the views up to date,
the runs at ``8f7cc1e`` and ``34cd1d4`` took 1 min 3 s and 1 min 8 s, most of it the four views checks. Their
manifests give the tree as changed, since ``flow/bumps.py`` and the bench were being edited in the working
tree at the time. Each folder holds about 295 MB.

Not checked
-----------

No top level has read the hand-off set, and the GDS is checked only as a copy of the build's. The port arcs
were not compared with sign-off's timing. B0's abstract is the same file as A0's (the same sha256), as the
frozen outline and pins would give. The bench commit ``1a54542`` came in during these runs and changed an
input of B0's copied sources, so the next B0 target will copy and patch them again. The guard kept this run
from doing so.

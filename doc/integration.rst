Integration notes
=================

Galaxite-ICE sits between a port's fabric egress queue and its MAC, and the port
ASIC carries eight copies. This page collects what the chip's integrators need
beyond ``interface.rst``, which stays the reference for ports and registers.

Placement and pins
------------------

The block is an L whose bounding box is 274.0 x 182.52 um at 1.5:1, with the
south-east corner (35% of the width, 45% of the height) left open for the MAC
and PCS next to their SerDes. Pins are placed by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ingress_*``
   * - Both notch edges, near the inside corner
     - ``egress_*``
   * - North
     - ``apb_*``, ``pclk``, ``presetn``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals use M1 to M7. M8 and M9 carry the block's power mesh, which is fed from
bumps on a 21.6 um array, VDD and VSS alternating. The chip's bump plan must
keep that pitch over the block, because the two-port macros in the north-west
draw about 73 mW in one corner and the 3% drop limit was met only at that pitch.

Timing at the boundary
----------------------

Every port meets a register directly. The budgets in the constraints count from
the mean clock arrival at the block's registers (about 376 ps after the
``clk`` pin at SS on the routed database). The ingress ports leave 455 ps to the
queue's side, the egress ports 320 ps to the MAC's side and the APB ports 5 ns.
``pclk`` is asynchronous to ``clk``, and the block's own crossings need no
constraint outside it.

Views
-----

The block ships with its own views for the chip's top level. ``make views``
writes A0's into ``build/galaxite_ice/views`` from its routed database, and
``make b0-views`` writes B0's into ``build/galaxite_ice_b0/views``. Each view is
written by the router in a session of its own on four threads, and a whole set
takes about two minutes. The stage is redone only when the database, the DEF,
the constraints or the scripts change.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``galaxite_ice.lef``
     - Abstract, 274.0 x 182.52 um, signal pins on M4 and M5, ``VDD`` and
       ``VSS`` on the M9 straps, every layer obstructed over the L
   * - ``galaxite_ice.v``
     - Routed netlist, the same as ``final.v``
   * - ``galaxite_ice.spef``
     - Parasitics of the routed wires, from the extractor and rules that
       sign-off uses. The rules have a single process corner, so one file
       serves SS, TT and FF. The divider is ``|``, because the synchronizers'
       flat instance names contain a ``/``
   * - ``galaxite_ice_func.sdc``, ``galaxite_ice_shift.sdc``
     - Constraints of each mode as signed off, written back by the timer with
       the SS and FF libraries loaded. Every port budget names its reference
       register, so the files need no script from outside
   * - ``galaxite_ice_func_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing model of the functional mode at SS, TT and FF
   * - ``galaxite_ice_shift_ss.lib``, ``_ff.lib``
     - Timing model of scan shift at SS and FF

The abstract writer obstructs the whole bounding box, which would close the
notch to the MAC and PCS. We cut the obstructions back to the L. The notch edges
do not fall on the M4 and M5 tracks, so the 71 egress pins there stand 48 nm
inside the outline, while the pins on the outer edges touch it. In front of
each of these pins the abstract leaves a slot of the pin's layer open up to the
edge, one track pitch wider than the pin on both sides. The top's wire to such
a pin must run its last 48 nm inside the block's outline, where the routed DEF
has no metal of another net.

Each timing model is written in a session that loads its own corner's
libraries alone, from a copy of the mode's SDC without ``set_driving_cell``.
The arcs are measured from the ``clk`` and ``pclk`` pins and include the
block's clock insertion (387 ps at SS and 212 ps at FF on ``route-11``), which is why the hold
arcs of the inputs are large. The port budgets assume that the neighbours are
clocked like the block's registers, so the top's clock tree must reach the
block's clock pins earlier than its own registers by about that insertion.
Setup and hold arcs carry the derates of the SDC. Clock-to-output arcs do not,
so the top's own derates apply to them as to any cell. Clock uncertainty is in
no port arc, only in the minimum period. Unread inputs (``apb_paddr[1:0]``,
``apb_penable``, ``ingress_keep[1]``) and the test controls held by the mode
have no arcs. In the functional models the scan inputs have hold arcs only, and
``rst_n`` and ``presetn`` setup arcs only, as the SDC asks.

The figures below come from runs ``views-01`` (A0, the signed-off ``route-04``
database) and ``b0-views-01`` (B0, the ``b0-route-02`` database), functional
mode, at the least clock slew and load of each table.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A0 SS
     - A0 TT
     - A0 FF
     - B0 SS
     - B0 TT
     - B0 FF
   * - ``clk`` to outputs
     - 495 to 795
     - 355 to 551
     - 273 to 411
     - 502 to 823
     - 358 to 572
     - 275 to 429
   * - ``pclk`` to outputs
     - 320 to 619
     - 220 to 410
     - 164 to 292
     - 306 to 490
     - 216 to 337
     - 165 to 249
   * - ``egress_valid``, clock to output
     - 574 to 613
     - 404 to 428
     - 306 to 322
     - 565 to 619
     - 402 to 432
     - 307 to 328
   * - ``ingress_valid``, setup and hold
     - -10, 271
     - -33, 206
     - -39, 168
     - -92, 278
     - -80, 205
     - -67, 164
   * - Minimum period of ``clk``
     - 916
     - 662
     - 530
     - 907
     - 661
     - 545

The views of the builds now signed off, ``route-11`` for A0 (``views-04``) and
``b0-route-04`` for B0 (``b0-views-04``), give these figures in functional mode.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - A0 SS
     - A0 TT
     - A0 FF
     - B0 SS
     - B0 TT
     - B0 FF
   * - Clock to outputs, both clocks
     - 279 to 798
     - 194 to 544
     - 146 to 401
     - 326 to 722
     - 224 to 496
     - 165 to 369
   * - Minimum period of ``clk``
     - 888
     - 636
     - 506
     - 891
     - 617
     - 499

Every model has all 268 signal ports. The functional ones have 122 setup, 136
hold and 122 clock-to-output arcs, and the shift ones 138, 138 and 122.

Some of the views are estimates. The SRAM macros have only the typical Liberty
of the kit, so every model times them with that view and the SDC's 10% derate.
No port arc runs through a macro, but the minimum periods do. The models carry
no power. Up to ``views-03`` the SPEF came from the router's own extraction,
which guesses via resistances from the via sizes. On it the SS session timed
A0's worst functional path at -3.4 ps on ``route-11``, where sign-off has +17.1
ps, and A0's SS model gave ``clk`` a minimum period of 912 ps, over the 909 ps
period. The SPEF now comes from sign-off's extractor and rules, and the same
session reads +20.9 ps. The port arcs have not been compared with sign-off's
timing. A model session stops if a driver with loads has no parasitics in the
SPEF (``make views-bad`` takes ``sram_clock_0``'s out to see it stop).

``flow/check_views.py`` compares each set with the routed DEF. It passes on both
builds (17 checks) and checks the following:

- the abstract's size against the DEF's outline, with no obstruction outside the L
- every pin's layer, shape and direction against the DEF, and its edge
- a free approach to each pin inside the outline, in the abstract and in the DEF
- the netlist's ports and the SDC's clocks and ports
- in every model, each port and an arc for each clocked input and output on its own clock
- clock-to-output and minimum period falling from SS through TT to FF

It reports PASS or FAIL for each and exits non-zero on a failure or on a
missing or unparsed file. ``make views-bad`` drops ``egress_valid`` from a copy
of the abstract and puts the SS cell under the FF model's header, and the check
must then fail on those two alone. In a trial on A0 with SS and FF loaded
together, the FF model came out with the SS minimum period of ``clk`` (916 ps
for 530) while its clock-to-output arcs stayed right, and the check failed it on
that period. A model written in the same trial with ``set_driving_cell`` kept
came out equal to the one without it.

Resets and start-up
-------------------

Both resets are synchronized inside the block, assertion included, so the
neighbours see ``ingress_ready``, ``egress_valid`` and ``apb_pready`` change only
at their own clock edges. At power-up both resets must be asserted together and
``rst_n`` held for at least 60 ns. After that either reset may be pulsed alone.
A core reset cuts an egress frame short: the next frame starts with
``egress_first``, and the MAC must end the cut frame as aborted. The queue may
offer the rest of a frame that the reset cut; the block takes and discards words
until the next ``ingress_first``.

Software
--------

Software expands each SA's AES-256 key (the 15 round keys and H) and writes the
16 rows in order with ``KEY_ROW``, then loads SPI, salt and first sequence
number and ends with ``ARM``. An SA cannot be armed again without a new key,
after a core reset or after it exhausted its sequence numbers, so a GCM nonce is
never repeated under one key. To change an SA in use, software disarms it,
stops the queue's traffic on it, waits until its ``SA_BUSY`` bit is 0 and then
loads the new key. ``apb_irq`` reports an exhausted SA.

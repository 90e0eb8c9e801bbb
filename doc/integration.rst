Integration notes
=================

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
frames from the port's fabric egress queue, compresses each payload, encrypts it
under ESP with AES-256-GCM and hands the frame to the MAC. It is one flat block,
``galaxite_ice``, in ASAP7 at 909 ps, with 20 SRAM macros, and the port ASIC
carries eight copies. ``interface.rst`` stays the reference for ports, registers
and resets, and ``plan.rst`` for how the block works. These notes give what the
chip's top level needs beyond them.

The figures are those of release 1.1 (commit ``149e5d0``), and each names the
run that made it. Where no run of release 1.1 measured a figure, release 1.0's
is given and named as such. Earlier releases are under `Release history`_.

The block and its revisions
---------------------------

The outline is an L in a bounding box of 274.0 x 182.52 um. Its south-east
corner, from x 178.09 um and below y 82.62 um, is left to the MAC and PCS next
to their SerDes. Two revisions are delivered. A0 parses greedily. B0 adds lazy
matching and is built as a change on A0's database, inside A0's frozen outline,
pins, pin order, macro placement and power grid, so the top can take either one
(see `Replacing A0 with B0`_).

Release 1.1 changes no port, register or timing budget. Every SRAM macro clock
pin is behind a clock gate on its port's enable, so a macro draws its clock
power only in the cycles that access it. The block's power and the bump array
that it needs changed with the gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``power-02``)
     - B0 (``b0-power-02``)
   * - Parse
     - Greedy
     - Lazy matching
   * - Sign-off result in a fresh clone (``release-1.1``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks with the frozen items
   * - Setup at SS, hold at FF
     - +14.7 ps, +10.2 ps
     - +7.5 ps, +11.5 ps
   * - Cell area, utilization
     - 12,428 um2, 49.7%
     - 12,501 um2, 50.0%

In ``release-1.1`` both revisions were rebuilt from a fresh clone of the release
commit, and their final DEFs equal those of ``power-02`` and ``b0-power-02``.
Sign-off feeds the grid from the 43.2 um bump array that the block asks of the
chip. The drop there is given under `Power delivery`_, and the block's power
under `Macros and their power`_.

Pins and port budgets
---------------------

Every port meets a register directly, so no slice is needed on either stream.
Signal pins are 24 x 192 nm shapes on M4 (west edge and the notch's east-facing
edge) and M5 (the other edges). ``VDD`` and ``VSS`` are pins on the M9 straps.
The counts below are release 1.0's, read from the routed DEF of ``route-11``
(``final.def``), and ``b0-route-04``'s DEF gives the same pins in the same
places. The views check's pin-side item reported the same counts on both builds
(``views-05``, ``b0-views-05``). No run of release 1.1 recorded the counts,
though the views check passed all 18 items on both release 1.1 sets
(``release-1.1``).

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Layer
     - Pins
     - Ports
     - Budget outside the block
   * - West (x = 0)
     - y 4.7 to 85.7
     - M4
     - 77
     - ``ingress_*``
     - 455 ps in and out
   * - Notch, east-facing (x = 178.09)
     - y 43.1 to 81.1
     - M4
     - 39
     - ``egress_data[63:32]``, ``egress_valid``, ``egress_ready``,
       ``egress_keep``, ``egress_first``, ``egress_last``, ``egress_error``
     - 320 ps in and out
   * - Notch, south-facing (y = 82.62)
     - x 179.2 to 188.0
     - M5
     - 32
     - ``egress_data[31:0]``
     - 320 ps out
   * - North (y = 182.52)
     - x 6.7 to 102.1
     - M5
     - 84
     - ``apb_*``, ``pclk``, ``presetn``
     - 5 ns in and out, in the 10 ns ``pclk`` period
   * - South (y = 0)
     - x 123.6 to 175.2
     - M5
     - 36
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - None in functional mode

The 268 signal pins match the netlist's ports (``route-11``). With the 27 ps
setup uncertainty, the ingress budget leaves 427 ps inside the block and the
egress budget 562 ps. ``rst_n`` and ``presetn`` are asynchronous. The
constraints only bound each to 909 ps from the pin to its synchronizer. The scan
ports and the resets are timed in the shift mode (see `Scan`_).

The notch edges do not fall on the M4 and M5 tracks, so the 71 egress pins there
stand 48 nm inside the outline, while the pins on the outer edges touch it. The
router's abstract writer obstructs the whole bounding box, which would close the
notch, so the flow cuts the obstructions back to the L (151 obstructions in
``views-01``, none outside it). In front of each notch pin the abstract leaves a
slot of the pin's layer open up to the edge, one track pitch wider than the pin
on both sides. The top's wire to such a pin must run its last 48 nm inside the
block's outline, where the routed DEF has no metal of another net. The views
check confirms a free approach to each of the 71 pins in the abstract and in the
DEF.

Clocks
------

``clk`` enters on the south edge and ``pclk`` on the north edge, and each has
its own tree inside the block. ``pclk`` is asynchronous to ``clk``. The
crossings between them are all inside the block, through two-flop synchronizers
with held data, so the top needs no constraint between the two clocks on the
block's behalf.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The figures below come from the clock check on the final
databases after the clock repair (``clocks_final.log`` in the ``checks`` folder
of ``power-02`` and of ``b0-power-02``). Arrivals are of the rising edge at each
register's clock pin, midway between early and late, with a BUFx2 driving the
clock port as the constraints assume for all inputs. The SRAM clock lead is the
registers' mean less the arrival at a macro clock pin.

.. list-table::
   :header-rows: 1

   * - Build, corner
     - ``clk`` mean (ps)
     - ``clk`` earliest to latest (ps)
     - ``clk`` skew (ps)
     - ``pclk`` mean (ps)
     - SRAM clock lead (ps)
   * - A0 (``power-02``), SS
     - 379.0
     - 361.7 to 403.6
     - 41.9
     - 166.8
     - 49.4 to 93.2
   * - A0, TT
     - 271.6
     - 257.3 to 294.7
     - 37.4
     - 120.5
     - 33.8 to 66.8
   * - A0, FF
     - 210.9
     - 196.3 to 233.8
     - 37.5
     - 93.7
     - 25.6 to 54.3
   * - B0 (``b0-power-02``), SS
     - 393.9
     - 334.5 to 431.0
     - 96.5
     - 153.9
     - 60.9 to 93.5
   * - B0, TT
     - 283.8
     - 242.1 to 313.4
     - 71.2
     - 112.7
     - 44.2 to 66.2
   * - B0, FF
     - 221.2
     - 189.2 to 246.0
     - 56.9
     - 88.8
     - 34.6 to 51.3

The top's tree must reach the block's ``clk`` pin earlier than the neighbours'
registers by about the mean insertion, 379.0 ps at SS and 210.9 ps at FF on A0,
and 393.9 ps and 221.2 ps on B0. Any difference from that comes out of the port
budgets. B0's skew is wider because its clock repair relayed or copied seven
tree nets after routing, where A0's made no edit (``power-02``).

The constraints written with the views name a reference register for each clock,
the one nearest the mean at all three corners, and the budgets assume that the
queue, the MAC and the APB master are clocked at that point. In release 1.0
(``views-05``, ``b0-views-05``) these were
``u_compressor.g_lane[1].u_lane.u_window.offset[3]`` for ``clk`` (387.0, 275.1
and 212.1 ps at SS, TT and FF) and ``u_regs.salt_stage[15]`` for ``pclk`` on A0,
and ``u_context.g_entry[41].seq[2]`` (389.7, 278.9 and 216.8 ps) and
``u_regs.held_write`` on B0. ``make handoff`` wrote release 1.1's constraints
(``release-1.1``), and the registers that they name were not recorded.

The timing models carry the insertion as clock-tree path arcs on ``clk`` and
``pclk``. Read at the least input slew of their tables, release 1.0's models
(``views-05``, ``b0-views-05``) give the spread from the earliest to the latest
clock pin, SRAM clock pins included. These paths were not read from release
1.1's models.

.. list-table::
   :header-rows: 1

   * - Model corner
     - A0 ``clk`` (ps)
     - A0 ``pclk`` (ps)
     - B0 ``clk`` (ps)
     - B0 ``pclk`` (ps)
   * - SS
     - 262.1 to 406.6
     - 143.9 to 158.1
     - 249.3 to 406.3
     - 144.3 to 158.0
   * - TT
     - 188.8 to 287.4
     - 106.4 to 118.7
     - 183.1 to 291.7
     - 107.0 to 117.0
   * - FF
     - 146.6 to 224.6
     - 84.2 to 95.8
     - 144.9 to 230.1
     - 84.8 to 93.4

The two sets are not measured alike. The model sessions time the clock port
without a driver and give early and late bounds, while the clock check drives
the port with the BUFx2 and takes each pin midway. In release 1.0 they differed
by up to 23 ps (the earliest ``pclk`` pin at SS), which was not traced further.
The budgets count from the clock check's means.

The SRAM macros are clocked ahead of the registers' mean so that their 50 ps
input hold is met. The plan aims at 50 ps at FF, and the clock check holds each
macro clock pin within 20 to 80 ps at FF and within 45 to 105 ps at SS, where
the registers' deeper tree slows more than the SRAM branch. A0 lands at 25.6 to
54.3 ps at FF and 49.4 to 93.2 ps at SS, and B0 at 34.6 to 51.3 ps and 60.9 to
93.5 ps (``power-02``). The lead is internal and reaches no port, but it is part
of the minimum period in the models.

All clock-tree pins stay under the 60 ps slew that we hold the trees to at TT,
since the clock check passed on both release 1.1 builds (``release-1.1``). The
worst ``clk`` tree pin is 54.7 ps on A0 and 56.6 ps on B0 (``power-02``). No run
of release 1.1 recorded the worst ``pclk`` pin. In release 1.0 it was 56.0 ps on
A0 and 50.0 ps on B0 (``route-11``, ``b0-route-04``).

Resets and power-up
-------------------

Each reset acts on its own domain alone. Both are synchronized inside the block,
assertion and release, so the neighbours see ``ingress_ready``, ``egress_valid``
and ``apb_pready`` change only at their clock edges, and no port accepts a
transfer while the logic behind it is in reset. The reset inputs need no
synchronizer at the top. In ``test_mode`` the raw reset inputs drive their
domains directly, so scan controls them.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect seen at the top
   * - ``rst_n``
     - 60 ns and 8 ``clk`` cycles
     - Frames in flight are lost and an egress frame is cut short. All SAs are
       disarmed. The hash table is scrubbed for 128 cycles after the release,
       with ``ingress_ready`` low
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB side is cleared. A command that had reached the core still runs
       there once, and its answer is dropped

At power-up both resets are asserted together, and ``rst_n`` must stay low for
60 ns and 8 ``clk`` cycles counted from the first ``pclk`` edge with both clocks
running. Until the APB side's reset acts, its request register holds a random
value that the core would take as a command. With both resets falling together
that register is cleared at the fifth ``pclk`` edge (up to 50 ns), and the core
sees it two ``clk`` edges later. The bench keeps a breach of this rule as a bad
input: from a start whose request register holds a ``CTRL`` write, releasing
``rst_n`` 35 ns after ``pclk`` starts must make the run fail on ``CTRL``
(``tests/bench/power_up_breach.sh``). After power-up either reset may be asserted
alone at any time.

A core reset cuts an egress frame short. The next frame starts with
``egress_first``, and the MAC must end the cut frame as aborted. The queue may go
on offering the rest of a frame that the reset cut. The block takes those words
and discards them until the next ``ingress_first``. An APB access to a core
register ends at once with ``apb_pslverr`` while the core reset is seen on the
APB side, which lasts until three ``pclk`` cycles after ``rst_n`` rises.

A ``KEY_ROW`` command can be on its way to the core when either reset falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome of the ``KEY_ROW``
   * - ``rst_n``
     - Ends with ``apb_pslverr`` unless it was answered first, and may have
       written its row. The key load ends, and ``ARM`` of the SA is refused
       until all 16 rows are written again from row 0
   * - ``presetn``
     - Runs in the core once if its request had reached the core, and otherwise
       not at all. Its answer is dropped and the load is kept. A row that waits
       in the core while held egress stops the ring runs when the ring moves,
       even long after ``presetn`` ends, and before any later access
       (``function-06``)

Software cannot tell these cases apart, so after either reset it starts a key
load again at row 0.

Power delivery
--------------

Signals route on M2 to M7 (``power-02``). M8 and M9 carry only the block's power
mesh, 2 um straps of each rail every 10.8 um, fed from bumps. The block meets
its 3% static drop per rail when the chip gives it this array:

- a square array of 43.2 um, VDD and VSS alternating like a checkerboard, so
  each rail's bumps are 61.1 um apart
- pads 16 um across, each landing on the two M9 straps of its net under it
- the first VDD bump at (32.57, 26.46) um in the block's coordinates
- 10 VDD and 10 VSS bumps over the L

Each copy must be placed so that its bumps fall on these sites. Copies that are
not mirrored need origins that differ by (43.2a, 43.2b) um with a + b even, so
that VDD bumps land on VDD sites. The nearest legal spacing east to west is
345.6 um, or 302.4 um with the next copy one pitch north or south. No run gives
the sites of a mirrored copy on this array. The sign-off configurations of both
revisions list the feed points, and ``flow/bumps.py --pitch 43.2 --align``
writes them from the routed DEF (``power-02``).

Sign-off's IR check gives the worst static drop at TT on the workload below,
with each macro counted at no less than its floor (see `Macros and their
power`_). The figures are estimates, because the macros' power comes from their
views alone. The 32.4 um array is the one that release 1.0 needed (see `Release
history`_).

.. list-table::
   :header-rows: 1

   * - Bump array (um)
     - A0, VDD and VSS
     - B0, VDD and VSS
     - Run
   * - 43.2, as above
     - 2.92%, 2.05%
     - 2.88%, 2.00%
     - ``power-02``, ``b0-power-02``
   * - 32.4, 1.64 um west of centre
     - 1.46%, 1.49%
     - 1.39%, 1.44%
     - ``power-02``, ``b0-power-02``

A0's worst VDD point is an input buffer at the north-west corner (26.9, 179.0
um), and B0's is a trim buffer beside it (``power-02``). No coarser array than
43.2 um was run on release 1.1.

The block's 3% counts from the bumps, on each rail. The drop ahead of them, in
the package, the bumps and the chip's grid, belongs to the chip and adds to the
block's. The chip may add 2% (14 mV) on each rail at TT on the block's workload,
so that no rail drops more than 5% in all. The rails' drops add across a cell,
so a cell sees at most 9.0% (63 mV) less than the supply, which is A0's two
worst drops at 43.2 um and the chip's two shares added together.

Macros and their power
----------------------

The block holds 20 SRAM macros of two kinds, placed by the floorplan and frozen
with it for B0. Each macro clock pin has a clock gate on its port's enable in
the SRAM wrapper. The macros' Liberty views charge 1.345 pJ on every edge of
every clock pin whatever the enables, so a macro draws its clock power only in
the cycles that access it (``power-02``).

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Place
     - Floor (specification)
     - Each at TT, A0
     - Each at TT, B0
     - Added to each for the drop
   * - ``fakeregfile_128x64``
     - 12
     - 8.36 x 33.6
     - North-west, two high (lane windows and table banks)
     - 2 mW
     - 1.02 to 2.27 mW
     - 1.03 to 2.27 mW
     - 0.99 mW
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - Four on the south edge (payload buffers), four on the north edge (keys)
     - 3 mW
     - 0.39 to 1.62 mW
     - 0.39 to 1.63 mW
     - 2.62 mW

The power of each macro is from sign-off's power check on the workload
(``power-02``, ``b0-power-02``). The quietest copies are below the
specification's floor, so for the drop sign-off adds to every copy the shortfall
of the quietest copy of its type (the last column, set in both sign-off
configurations), and every copy counts at least its floor. The block's power at
TT on the workload divides as follows (``power-02``, ``b0-power-02``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - A0
     - B0
   * - Macros
     - 26.9
     - 26.9
   * - Clock network
     - 10.9
     - 12.7
   * - Registers
     - 9.6
     - 9.6
   * - Logic
     - 8.2
     - 8.4
   * - Leakage
     - 2.7
     - 2.7
   * - Block, macros' own views
     - 55.7
     - 57.7
   * - Sign-off's power, each macro held to its floor
     - 88.5
     - 90.5

At the link's rate (3,200 MB/s) the macro ports are accessed in 16.9% of the
cycles on average against 20.3% on the workload, and in none when the link is
idle (``activity-01``, counted on the RTL before the gates). The macros then
take less than on the workload, down to their leakage when idle. ``make
own-power`` runs the routed A0 netlist at TT with sign-off's SPEF
(``release-1.1``):

.. list-table::
   :header-rows: 1

   * - Load (mW)
     - Block
     - Macros
     - Clock
     - Registers
     - Logic
     - Leakage
   * - Link's rate (3,238 MB/s on the RTL)
     - 52.2
     - 23.2
     - 10.8
     - 9.4
     - 8.9
     - 2.7
   * - Idle
     - 26.7
     - 2.6
     - 10.5
     - 8.3
     - 5.3
     - 2.7

B0's own power at the link's rate and idle was not run on release 1.1. All these
figures rest on the macros' Liberty views alone and are estimates.

Timing models
-------------

The models are Liberty views of the routed block, one for each mode and corner.
``make views`` writes A0's into ``build/galaxite_ice/views`` with the abstract,
netlist, SPEF and constraints, and ``make b0-views`` writes B0's into
``build/galaxite_ice_b0/views``. Each model is written in a session that loads
its corner's libraries alone, reads the single SPEF and a copy of the mode's
constraints without ``set_driving_cell``. All models have the 268 signal ports.
The functional ones have 122 setup, 136 hold and 122 clock-to-output arcs, and
the shift ones 138, 138 and 122.

The arcs are measured from the ``clk`` and ``pclk`` pins and include the block's
clock insertion, which is why the hold arcs of the inputs are large and their
setup arcs negative. Setup and hold arcs carry the constraints' derates.
Clock-to-output arcs do not, so the top's derates apply to them as to any
cell. Clock uncertainty is in no port arc, only in the minimum period. Unread
inputs (``apb_paddr[1:0]``, ``apb_penable``, ``ingress_keep[1]``) and the test
controls held by the mode have no arcs. In the functional models the scan inputs
have hold arcs only, and ``rst_n`` and ``presetn`` setup arcs only, as the
constraints ask. Each model session warns that path exceptions with ``-through``
or ``-to`` are left out, so a model may be tighter than the constraints. That
was not followed up.

Every figure in the models is an estimate, for two reasons. The SRAM macros have
only the typical Liberty view of the kit, so all models, the SS and FF ones
included, time the macros with that view and the constraints' 10% derate. No
port arc runs through a macro, but the minimum periods do. The models are also
timed in separate sessions, not in sign-off's. Since ``views-05`` the SPEF is
extracted with sign-off's rules and cut resistances, and it equals the SPEF of
``signoff_a0_12`` and of ``signoff_b0_04`` but for its date and divider. ASAP7
has one set of extraction rules, so one SPEF serves SS, TT and FF, as it does in
sign-off. The models carry no power.

The figures below are from ``views-05`` (A0, ``route-11``) and ``b0-views-05``
(B0, ``b0-route-04``), functional mode, at the least clock slew and load of each
table. The ``ingress_valid`` arcs and the clock-tree paths above were read from
the same models for these notes. The ``ingress_valid`` figures are the larger
of the rising and falling constraints, and the clock-tree paths are those of the
rising edge.

.. list-table::
   :header-rows: 1

   * - Figure (ps, estimates)
     - A0 SS
     - A0 TT
     - A0 FF
     - B0 SS
     - B0 TT
     - B0 FF
   * - Clock to outputs, both clocks
     - 281.9 to 813.0
     - 197.7 to 559.7
     - 148.8 to 417.0
     - 329.5 to 736.0
     - 227.4 to 510.2
     - 168.9 to 382.5
   * - ``egress_valid``, clock to output
     - 583.5 to 639.8
     - Not read
     - 305.2 to 323.6
     - 613.0 to 655.2
     - Not read
     - 321.3 to 339.4
   * - ``ingress_valid``, setup and hold
     - -57, 277
     - -52, 201
     - -47, 160
     - -42, 249
     - -48, 184
     - -52, 153
   * - Minimum period of ``clk``
     - 892
     - 645
     - 516
     - 892
     - 638
     - 519
   * - Minimum period of ``pclk``
     - 574
     - 407
     - 317
     - 641
     - 449
     - 344

Both SS models give ``clk`` 892 ps, under the 909 ps period. The SS sessions
read the same setup slack as sign-off (+17.1 ps on A0, +16.8 ps on B0). Their
hold figures are at or below sign-off's, because they time without input
drivers (at FF, A0 reads +9.1 ps against +13.6 ps and B0 +12.0 ps against
+12.0 ps). Their TT and FF setup figures are 3 to 8 ps above sign-off's, which
was not looked into. The port arcs have not been compared with sign-off's
timing.

``flow/check_views.py`` compares each set with its routed DEF, in 18 items, and
passes on both revisions (``views-05``, ``b0-views-05``). It checks the
abstract's size and its obstructions against the L, each pin's layer, shape,
direction and edge, a free approach to each pin inside the outline, the
netlist's ports, the constraints' clocks and ports, the arcs of each model,
clock-to-output and minimum period falling from SS through TT to FF, and that
each model's session loaded only its corner with no driving cell left in
its constraints. It exits non-zero on a failure or on a missing or unparsed
file. ``make views-bad`` damages a copy of the set (a dropped pin, the SS cell
under the FF model's header and a driving cell added to the functional
constraints), and the check must fail on those three items alone. The same
target also takes ``sram_clock_0``'s parasitics out of a copy of the SPEF, and a
model session must stop on it, since a session writes no model while a driver
with loads has no parasitics.

Hand-off set
~~~~~~~~~~~~

``make handoff`` copies the views of both revisions into ``build/handoff/a0``
and ``build/handoff/b0``. It depends on each revision's GDS and on the views
check and its bad inputs, so from a clean checkout it builds everything from
synthesis on.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``galaxite_ice.gds``
     - Layout, the build's ``final.gds``
   * - ``galaxite_ice.lef``
     - Abstract, 274.0 x 182.52 um, cut to the L, pins by edge, obstructions
   * - ``galaxite_ice.v``
     - Routed netlist
   * - ``galaxite_ice.spef``
     - Parasitics, the only SPEF, read by all models. The divider is ``|``,
       because the synchronizers' flat instance names contain a ``/``
   * - ``galaxite_ice_func.sdc``, ``galaxite_ice_shift.sdc``
     - Constraints of each mode as signed off, written back with the SS and FF
       libraries loaded. Every port budget names its reference register, so the
       files need no script from outside
   * - ``galaxite_ice_func_{ss,tt,ff}.lib``, ``galaxite_ice_shift_{ss,ff}.lib``
     - Timing models, estimates
   * - ``manifest.txt``
     - Size, sha256, source, date and kind of each file, with the commit, the
       state of the tracked tree, the run, the views check's verdict and the
       notes on extraction and estimates

The manifest step checks each copy against its source and writes nothing if a
file is missing, empty, changed or not on the list, or if the views check did
not pass. ``make handoff-bad`` gives it a copy of A0's folder without its SPEF
and with a changed constraints file, and the step must refuse it. In
``views-05`` the set of both revisions took 4 min 50 s with the views written
again, and about a minute once they were up to date. Each folder holds about
295 MB.

Scan
----

The block has full scan in 16 chains that never mix clocks. Chains 0 to 14 hold
the ``clk`` flops, stitched by location, and chain 15 holds the ``pclk`` flops.
The 16 synchronizer flops stay off the chains. Every scan flop is an SDFH, which
has only a QN output, so each flop inverts and a chain of odd length inverts
from ``scan_in`` to ``scan_out``. Repair adds only buffers or inverter pairs to
a chain. The scan shift check shifts a walking one, a walking zero and 256
random bits through each chain of the final netlist and finds each stream
returned after its length and at no other delay. It passed on both release 1.1
builds (``release-1.1``), but no run of release 1.1 recorded the lengths. The
table below is release 1.0's (``scan_shift_final.log`` of ``route-11`` and
``b0-route-04``).

.. list-table::
   :header-rows: 1

   * - Revision
     - Flops
     - ``clk`` chains of 1,081 flops, inverting
     - ``clk`` chains of 1,080 flops, not inverting
     - Chain 15 (``pclk``)
   * - A0 (``route-11``)
     - 16,492
     - 1, 4, 7, 10, 13
     - The other ten
     - 287, inverting
   * - B0 (``b0-route-04``)
     - 16,496
     - 0, 2, 4, 5, 7, 9, 10, 12, 14
     - The other six
     - 287, inverting

Shift runs at 100 MHz (10 ns) on both clocks, with ``scan_en`` and
``test_mode`` high. ``test_mode`` opens the clock gates and passes ``rst_n`` and
``presetn`` straight to their domains. In the shift constraints the scan ports
and both resets have 2.5 ns budgets from the registers' mean arrival, the stream
ports are held by the tester under 2.5 ns budgets, and the APB ports keep 5 ns.
The shift models cover SS and FF. The check shifted each clock's chains with that
clock alone running, so shifting both clocks together was not simulated.

In functional mode the top must hold ``scan_en`` and ``test_mode`` at 0, as the
functional constraints assume. ``scan_in`` has no effect then and can be tied to
0 or driven by the chip's test logic. The functional constraints keep its hold
check. ``scan_out`` can be left open or taken to the test logic. The RTL drives
``scan_out`` to 0, because the chains are stitched only in the netlist, so a
simulation of the top with the block's RTL sees zeros there.

Replacing A0 with B0
--------------------

B0 takes A0's place with no change at the top. Its database is built on A0's
floorplan DEF, and these are held to A0's routed DEF:

- the outline, the pins and the pin order, by sign-off's frozen items
  (``b0-power-02``, and again in ``release-1.1``)
- the 20 macros' places and orientations, the rows and all wires and vias of the
  supply nets, by ``make b0-check-frozen`` (4 of 4, ``release-1.1``)
- the bump array, since both sign-off configurations list the same feed points
  (``power-02``)

In release 1.0 B0's abstract was the same file as A0's, with the same sha256
(``views-05``). No run compared the two abstracts of release 1.1. B0's views are
in ``build/handoff/b0``.

What differs is inside the block. The netlist, GDS, SPEF and timing models are
B0's. B0's constraints name other reference registers for the port budgets, each
the one nearest B0's mean arrival. B0's mean ``clk`` insertion at SS is 393.9 ps
against A0's 379.0 ps, its register skew there 96.5 ps against 41.9 ps, and its
SRAM clock lead at SS 60.9 to 93.5 ps against 49.4 to 93.2 ps (``power-02``).
The two revisions' timing models are compared under `Timing models`_. The scan
chains have the same ports and clocks, but in release 1.0 B0 had four more flops
than A0 and other lengths and polarities (``route-11``, ``b0-route-04``), so the
test program needs B0's chain table.

Release history
---------------

Release 1.0 is commit ``ff93a7f`` and stays a buildable release. Release 1.1 is
commit ``149e5d0``. Each was rebuilt and signed off from a fresh clone
(``release-1.0``, ``release-1.1``). The table gives release 1.0's figures where
release 1.1 changed them, and what changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Change in release 1.1
   * - Routed builds
     - ``route-11`` (A0) and ``b0-route-04`` (B0), SIGNOFF PASS with 29 and 30
       checks (``release-1.0``)
     - New builds with the SRAM clock gates, and hold repair margins of 7 and
       5 ps (``hold-01``)
   * - Setup at SS, hold at FF
     - A0 +17.1 and +13.6 ps, B0 +16.8 and +12.0 ps (``release-1.0``)
     - Lower on both revisions (see `The block and its revisions`_)
   * - Cell area, utilization
     - A0 12,554 um2 and 50.2%, B0 12,444 um2 and 49.7% (``release-1.0``)
     - New builds. A0 holds 5,284 hold buffers against 7,040 (``power-02``)
   * - Power at TT on the workload
     - 127.5 mW on both, of which the macros took 97.6 mW (A0) and 98.0 mW (B0)
       and the clock network 11.9 and 11.8 mW (``route-11``, ``b0-route-04``)
     - The SRAM clock gates
   * - Each macro at TT
     - 3.09 to 3.19 mW (256x128) and 6.06 to 6.07 mW (128x64) on A0. The twelve
       128x64 macros took 72.7 mW on both, the eight 256x128 macros 24.9 mW (A0)
       and 25.3 mW (B0) (``route-11``, ``b0-route-04``)
     - Each macro clocked only in the cycles that access it
   * - Sign-off's power for the drop
     - 127.5 mW, every macro above its floor (``route-11``, ``b0-route-04``)
     - Each macro held to its floor
   * - Own power at TT, link's rate and idle
     - A0 127.6 and 122.7 mW, B0 idle 121.8 mW (``activity-01``)
     - The SRAM clock gates
   * - Bump array
     - 32.4 um, 1.64 um west of centre, first VDD bump at (21.96, 10.26) um, 20
       VDD and 19 VSS bumps, chosen from a study of coarser arrays
       (``power-01``, table in ``plan.rst``). Unmirrored copies 324.0 um apart
       east to west, or 291.6 um one pitch north or south, and a mirrored
       copy's sites 3.28 um east in phase
     - 43.2 um, which the gated block holds
   * - Static drop at the array
     - A0 2.77% and 2.14%, B0 2.77% and 2.34% (``power-01``). With the chip's
       share a cell saw up to 9.1% (64 mV) less than the supply
     - The new array and power
   * - ``clk`` mean insertion at SS, TT and FF, skew at SS
     - A0 387.1, 274.9, 212.1 and 44.9 ps, B0 389.8, 279.2, 216.9 and 31.4 ps
       (``route-11``, ``b0-route-04``)
     - New builds with the gated SRAM branch. B0's clock repair made seven
       edits (``power-02``)
   * - ``pclk`` mean at SS
     - A0 170.1 ps, B0 184.2 ps (``route-11``, ``b0-route-04``)
     - New builds
   * - SRAM clock lead at FF and SS
     - A0 33.7 to 55.7 and 63.4 to 104.9 ps, B0 30.2 to 62.4 and 51.7 to
       120.5 ps (``route-11``, ``b0-route-04``)
     - The gated SRAM branch. The SS band's floor is now 45 ps, and B0's
       120.5 ps at SS is gone
   * - Worst ``clk`` tree pin at TT
     - A0 54.7 ps, B0 54.2 ps (``route-11``, ``b0-route-04``)
     - A0's is the same, B0's is higher

Not checked
-----------

No top level has read the hand-off set, and the GDS is checked only as a copy of
the build's. The port arcs of the models were not compared with sign-off's
timing, and the difference between the models' clock-tree paths and the clock
check's arrivals was not traced further. The drop at the chosen bump array rests
on the runs named in `Power delivery`_. B0's own power at the link's rate and
idle was not run on release 1.1.

No run of release 1.1 recorded the pin counts, the worst ``pclk`` tree pin, the
reference registers, the models' clock-tree paths, the scan chain table or
whether B0's abstract is A0's file, so these notes give release 1.0's. The pin
counts and spans, the ``ingress_valid`` arcs and the models' clock-tree paths
were read from release 1.0's routed DEFs and models with short scripts that are
not part of the repository.

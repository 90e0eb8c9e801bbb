Integration notes
=================

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
frames from the port's fabric egress queue, compresses each payload, encrypts it
under ESP with AES-256-GCM and hands the frame to the MAC. It is one flat block,
``galaxite_ice``, in ASAP7 at 909 ps, with 20 SRAM macros, and the port ASIC
carries eight copies. ``interface.rst`` stays the reference for ports, registers
and resets, and ``plan.rst`` for how the block works. These notes give what the
chip's top level needs beyond them.

The block and its revisions
---------------------------

The outline is an L in a bounding box of 274.0 x 182.52 um. Its south-east
corner, from x 178.09 um and below y 82.62 um, is left to the MAC and PCS next
to their SerDes. Two revisions are delivered. A0 parses greedily. B0 adds lazy
matching and is built as a change on A0's database, inside A0's frozen outline,
pins, pin order, macro placement and power grid, so the top can take either one
(see `Replacing A0 with B0`_).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Parse
     - Greedy
     - Lazy matching
   * - Routed build, sign-off run
     - ``route-11``, rebuilt and signed off in ``release-1.0``
     - ``b0-route-04``, rebuilt and signed off in ``release-1.0``
   * - Sign-off result (``release-1.0``)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks with the frozen items
   * - Setup at SS, hold at FF
     - +17.1 ps, +13.6 ps
     - +16.8 ps, +12.0 ps
   * - Cell area, utilization
     - 12,554 um2, 50.2%
     - 12,444 um2, 49.7%
   * - Power at TT on the workload (estimate)
     - 127.5 mW
     - 127.5 mW

The release build's sign-off feeds the grid from the 32.4 um bump array that the
block asks of the chip, and its drop there is given under `Power delivery`_.
The earlier runs ``signoff_a0_12`` and ``signoff_b0_04`` fed it from a 21.6 um
array and give the same timing, area and power.

Release 1.1 for the chip
------------------------

Release 1.1 changes no port, register or timing budget. Every SRAM macro clock
pin is now behind a clock gate on its port's enable, so a macro draws its clock
power only in the cycles that access it, and the block's power and the bump array
that it needs changed with it. The figures below come from sign-off's runs on
the release-1.1 builds (``power-02``). The other sections keep release 1.0's
figures where they say so, and the timing models and views are those of ``make
handoff``.

.. list-table::
   :header-rows: 1

   * - Figure at TT, workload
     - A0 1.0
     - A0 1.1
     - B0 1.1
   * - Block, macros' own views
     - 127.5 mW
     - 55.7 mW
     - 57.7 mW
   * - Macros
     - 97.6 mW
     - 26.9 mW
     - 26.9 mW
   * - Each 256x128 macro
     - 3.09 to 3.19 mW
     - 0.39 to 1.62 mW
     - 0.39 to 1.63 mW
   * - Each 128x64 macro
     - 6.06 to 6.07 mW
     - 1.02 to 2.27 mW
     - 1.03 to 2.27 mW
   * - Clock network
     - 11.9 mW
     - 10.9 mW
     - 12.7 mW
   * - Sign-off's power, each macro held to its floor
     - 127.5 mW
     - 88.5 mW
     - 90.5 mW

The drop is judged with each macro at no less than the statement's 3 mW
(256x128) or 2 mW (128x64): sign-off adds to every copy the shortfall of the
quietest copy, 2.62 and 0.99 mW. At the link's rate (3,200 MB/s) the ports are
accessed in 16.9% of the cycles against 20.3% on the workload, and idle in none
(``activity-01``, on the RTL), so the macros then take less than on the
workload, down to their leakage when idle. The block's own power on A0 at the link's rate
is 52.2 mW and idle 26.7 mW (``release-1.1``, ``make own-power``), against 127.6
and 122.7 mW on release 1.0 (``activity-01``); B0's was not measured.

The chip must give the block a square bump array of 43.2 um, VDD and VSS
alternating like a checkerboard (each rail's bumps 61.1 um apart), pads 16 um
across each landing on the two M9 straps of its net under it, with the first
VDD bump at (32.57, 26.46) um in the block's coordinates: 10 VDD and 10 VSS
bumps over the L. ``flow/bumps.py --pitch 43.2 --align`` writes the feed points
from the routed DEF, and both sign-off configurations list them. Copies that are
not mirrored need origins that differ by (43.2a, 43.2b) um with a + b even; the
nearest legal spacing east to west is 345.6 um, or 302.4 um with the next copy
one pitch north or south. At this array sign-off reads 2.92% on VDD and 2.05% on
VSS for A0, and 2.88% and 2.00% for B0, with the macros at their floors. The
32.4 um array of release 1.0 reads 1.46% and 1.49% (A0) and 1.39% and 1.44% (B0).
The chip's own share of 2% per rail stands as in release 1.0, so a cell in the
worst place sees up to 9.0% (63 mV) less than the supply.

``clk`` insertion and skew at the registers, and the SRAM clock lead, from the
clock check on the final databases:

.. list-table::
   :header-rows: 1

   * - Build, corner
     - ``clk`` mean (ps)
     - earliest to latest (ps)
     - skew (ps)
     - ``pclk`` mean (ps)
     - SRAM clock lead (ps)
   * - A0, SS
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
   * - B0, SS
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

The top's tree must reach the block's ``clk`` pin earlier than its neighbours'
registers by about the mean insertion, 379 ps at SS on A0 and 394 ps on B0. The
revisions now differ by 15 ps in mean insertion at SS, and B0's skew is wider,
because B0's clock repair relayed and copied seven tree nets after routing.

Pins and port budgets
---------------------

Every port meets a register directly, so no slice is needed on either stream.
Signal pins are 24 x 192 nm shapes on M4 (west edge and the notch's east-facing
edge) and M5 (the other edges). ``VDD`` and ``VSS`` are pins on the M9 straps.
The counts below were read from the routed DEF of ``route-11``
(``final.def``), and ``b0-route-04``'s DEF gives the same pins in the same places.
The views check's pin-side item reports the same counts on both builds
(``views-05``, ``b0-views-05``).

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

The 268 signal pins match the netlist's ports. With the 27 ps setup uncertainty,
the ingress budget leaves 427 ps inside the block and the egress budget 562 ps.
``rst_n`` and ``presetn`` are asynchronous. The constraints only bound each to
909 ps from the pin to its synchronizer. The scan ports and the resets are timed
in the shift mode (see `Scan`_).

The notch edges do not fall on the M4 and M5 tracks, so the 71 egress pins there
stand 48 nm inside the outline, while the pins on the outer edges touch it. The
router's abstract writer obstructs the whole bounding box, which would close the
notch, so the flow cuts the obstructions back to the L (151 obstructions, none
outside it). In front of each notch pin the abstract leaves a slot of the pin's
layer open up to the edge, one track pitch wider than the pin on both sides. The
top's wire to such a pin must run its last 48 nm inside the block's outline,
where the routed DEF has no metal of another net. The views check confirms a free
approach to each of the 71 pins in the abstract and in the DEF.

Clocks
------

``clk`` enters on the south edge and ``pclk`` on the north edge, and each has
its own tree inside the block. ``pclk`` is asynchronous to ``clk``. The
crossings between them are all inside the block, through two-flop synchronizers
with held data, so the top needs no constraint between the two clocks on the
block's behalf.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The figures below come from the clock check on the final
databases after the clock repair (``build/galaxite_ice/checks`` and
``build/galaxite_ice_b0/checks``, ``clocks_final.log``). Arrivals are of the
rising edge at each register's clock pin, midway between early and late, with a
BUFx2 driving the clock port as the constraints assume for all inputs.

.. list-table::
   :header-rows: 1

   * - Build, corner
     - ``clk`` mean (ps)
     - ``clk`` earliest to latest (ps)
     - ``clk`` skew (ps)
     - ``pclk`` mean (ps)
     - SRAM clock lead (ps)
   * - A0 (``route-11``), SS
     - 387.1
     - 361.9 to 406.8
     - 44.9
     - 170.1
     - 63.4 to 104.9
   * - A0, TT
     - 274.9
     - 259.0 to 289.1
     - 30.1
     - 125.2
     - 44.0 to 72.0
   * - A0, FF
     - 212.1
     - 198.6 to 224.3
     - 25.7
     - 98.9
     - 33.7 to 55.7
   * - B0 (``b0-route-04``), SS
     - 389.8
     - 378.8 to 410.2
     - 31.4
     - 184.2
     - 51.7 to 120.5
   * - B0, TT
     - 279.2
     - 269.1 to 292.6
     - 23.5
     - 131.9
     - 37.7 to 82.7
   * - B0, FF
     - 216.9
     - 206.0 to 230.6
     - 24.6
     - 102.2
     - 30.2 to 62.4

The constraints written with the views name a reference register for each clock,
the one nearest the mean at all three corners. For A0 these are
``u_compressor.g_lane[1].u_lane.u_window.offset[3]`` for ``clk`` (387.0, 275.1
and 212.1 ps at SS, TT and FF) and ``u_regs.salt_stage[15]`` for ``pclk``. For B0
they are ``u_context.g_entry[41].seq[2]`` (389.7, 278.9 and 216.8 ps) and
``u_regs.held_write``. The budgets assume that the queue, the MAC and the APB
master are clocked at that point. The top's tree must therefore reach the
block's ``clk`` pin earlier than the neighbours' registers by about the mean
insertion, 387 ps at SS and 212 ps at FF on A0. Any difference from that comes
out of the port budgets. The two revisions differ by 2.7 to 4.8 ps in ``clk``
insertion.

The timing models carry the insertion as clock-tree path arcs on ``clk`` and
``pclk``. Read at the least input slew of their tables (``views-05``,
``b0-views-05``), they give the spread from the earliest to the latest clock
pin, SRAM clock pins included.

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
the port with the BUFx2 and takes each pin midway. They differ by up to 23 ps
(the earliest ``pclk`` pin at SS), which was not traced further. The budgets
count from the clock check's means.

The SRAM macros are clocked ahead of the registers' mean so that their 50 ps
input hold is met. The plan aims at 50 ps at FF, and the clock check holds each
macro clock pin within 20 to 80 ps there. A0 lands at 34 to 56 ps and B0 at 30
to 62 ps. The lead grows at SS, where the registers' deeper tree slows more than
the SRAM branch, to 105 ps on A0 and 120.5 ps on B0. B0's figure is beyond the
105 ps that the plan's budget for register-to-SRAM paths takes, and sign-off's
setup at SS passes on it all the same (``b0-route-04``). The lead is internal and
reaches no port, but it is part of the minimum period in the models.

All clock-tree pins stay under the 60 ps slew that we hold the trees to at TT.
The worst is 54.7 ps on ``clk`` and 56.0 ps on ``pclk`` for A0, and 54.2 and
50.0 ps for B0.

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

Release 1.1 needs the 43.2 um array given under `Release 1.1 for the chip`_.
The rest of this section is release 1.0's. Signals route on M2 to M7. M8 and M9
carry only the block's power mesh, 2 um straps of each rail every 10.8 um, fed
from bumps. Release 1.0 met its 3% static drop per rail only with bumps close
together, so the chip had to give it this array:

- a square array of 32.4 um, VDD and VSS alternating like a checkerboard, so
  each rail's bumps are 45.8 um apart
- pads 16 um across, each landing on the two M9 straps of its net that run under it
- the first VDD bump at (21.96, 10.26) um in the block's coordinates, which puts
  the array 1.64 um west of the block's centre line
- 20 VDD and 19 VSS bumps over the L

Each copy must be placed so that its bumps fall on these sites. Copies that are
not mirrored need origins that differ by (32.4a, 32.4b) um with a + b even, so
that VDD bumps land on VDD sites. Two copies abutted east to west (274.0 um
apart) cannot share one array; the nearest legal spacing is 324.0 um, or 291.6
um with the next copy one pitch north or south. A copy mirrored about its
north-south axis takes the mirror image of the sites, whose array stands 3.28 um
east of an unmirrored copy's phase. The sign-off configurations of both
revisions list the feed points, and ``flow/bumps.py --pitch 32.4 --align``
writes them from the routed DEF.

The block's 3% counts from the bumps, on each rail. The drop ahead of them, in
the package, the bumps and the chip's grid, belongs to the chip and adds to the
block's. The chip may add 2% (14 mV) on each rail at TT on the block's workload,
so that no rail drops more than 5% in all. The rails' drops add across a cell:
in the two-port cluster A0 loses 34 mV between its supply pins (4.9%) and B0 36
mV (5.1%), and with the chip's share on both rails a cell there sees up to 64 mV
(9.1%) less than the supply.

The array was chosen from sign-off's IR check on the routed A0 with the bumps
moved to coarser arrays (``power-01``). Each figure is the worst static drop of
VDD and VSS at TT on the workload, an estimate because the macros' power comes
from their views alone.

.. list-table::
   :header-rows: 1

   * - Bump array (um)
     - Present grid, VDD and VSS
     - M8 and M9 at 2 um every 6.0 um
   * - 21.6
     - 2.47%, 1.73%
     - Not run
   * - 32.4, centred
     - 2.77%, 2.67%
     - 2.41%, 1.78%
   * - 32.4, 1.64 um west (chosen)
     - 2.77%, 2.14%
     - Not run
   * - 43.2
     - 6.11%, 4.34%
     - 3.52%, 2.29%
   * - 64.8
     - 6.61%, 9.76%
     - 3.23%, 5.72%
   * - Fed over every M9 strap
     - 1.89%, 1.34%
     - Not run

The worst point is always in the two-port cluster, at the supply pin of table
bank 1's macro. The grid keeps its present straps, and B0 keeps A0's grid and
takes the same array. At the chosen array sign-off's IR check reads 2.77% on
VDD and 2.14% on VSS for A0, and 2.77% and 2.34% for B0 (``power-01``). Centred,
the VSS pads covered one strap each, and B0's VSS read 2.88%. Other phases
against the block, and arrays that are not square, were not run, and an array
shifted by half a pitch may read differently. That is why the sites are fixed in
the block's coordinates.

Macros and their power
----------------------

The block holds 20 SRAM macros of two kinds, placed by the floorplan and frozen
with it for B0.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Place
     - Floor (specification)
     - Each at TT (A0)
     - All at TT, A0 and B0
   * - ``fakeregfile_128x64``
     - 12
     - 8.36 x 33.6
     - North-west, two high (lane windows and table banks)
     - 2 mW
     - 6.06 to 6.07 mW
     - 72.7 mW, 72.7 mW
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84
     - Four on the south edge (payload buffers), four on the north edge (keys)
     - 3 mW
     - 3.09 to 3.19 mW
     - 24.9 mW, 25.3 mW

In release 1.0 sign-off's power check on the workload gave 127.5 mW at TT for
the block, of which the macros took 97.6 mW on A0 (``signoff_a0_12``) and 98.0 mW
on B0 (``signoff_b0_04``), summed by macro type from each run's per-instance
report; release 1.1's figures are under `Release 1.1 for the chip`_.
Each macro is above the specification's floor, so the sign-off configurations
add no power to them. Each two-port macro charges about 2.7 pJ a cycle on each
of its two clock pins. The SRAM clock branch has no clock gate, so in these
views the macros draw this power whenever ``clk`` runs. The twelve two-port
macros put 73 mW into the north-west corner, which is what sets the bump array.
All these figures rest on the macros' Liberty views alone and are estimates.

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
Clock-to-output arcs do not, so the top must derate them as it derates any
cell. For example, a session set up as A0's functional SS model session reads
735.9 ps from ``clk`` to ``egress_data[31]`` with the derates and 700.8 ps
without them, and the model's table gives 701 ps there. Clock uncertainty is in
no port arc, only in the minimum period. Unread inputs (``apb_paddr[1:0]``,
``apb_penable``, ``ingress_keep[1]``) and the test controls held by the mode
have no arcs. In the functional models the scan inputs have hold arcs only, and
``rst_n`` and ``presetn`` setup arcs only.

Every figure in the models is an estimate, for two reasons. The SRAM macros have
only the typical Liberty view of the kit, so all models, the SS and FF ones
included, time the macros with that view and the constraints' 10% derate. No
port arc runs through a macro, but the minimum periods do. The models are also
timed in sessions of their own, not in sign-off's. The SPEF is extracted with
sign-off's rules and cut resistances, and on release 1.1 it equals sign-off's
``parasitics/SS.spef`` of the same build but for its date. ASAP7 has one set of
extraction rules, so one SPEF serves SS, TT and FF, as it does in sign-off. The
models carry no power.

The figures below are from ``views-06`` (A0) and ``b0-views-06`` (B0), the
release-1.1 builds, as the views check reads them.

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
     - 308.4 to 808.0
     - 212.7 to 558.7
     - 157.5 to 417.0
     - 308.6 to 797.2
     - 213.1 to 542.7
     - 158.5 to 400.2
   * - Minimum period of ``clk``
     - 894
     - 643
     - 521
     - 902
     - 629
     - 518
   * - Minimum period of ``pclk``
     - 586
     - 409
     - 314
     - 590
     - 415
     - 319

Both SS models give ``clk`` a minimum period under the 909 ps period. In
functional mode the model sessions read sign-off's setup slack at SS within 0.2
ps (+14.6 ps on A0, +7.4 ps on B0) and its hold slack at every corner (+10.2 ps
and +11.5 ps at FF). Their setup figures at TT and FF, and in shift, are 4 to
11 ps above sign-off's. There sign-off's worst path starts at an input port (an
ingress input in functional mode, an APB address bit in shift), and the
sessions time the inputs without drivers and count their budgets from reference
registers of their own. A0's shift session at SS reads 1.2 ps less hold slack
than sign-off (+30.2 ps against +31.4 ps), which was not traced.

``flow/check_views.py`` compares each set with its routed DEF, in 18 items, and
passes on both revisions (``views-06``, ``b0-views-06``). It checks the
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

Models against sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make model-compare`` (A0) and ``make b0-model-compare`` (B0) compare every port
arc of the SS and FF models of both modes with sign-off's timing of the routed
block. Sign-off must have run on the same build. For each mode and corner, one
session times the block flat on the routed DEF with sign-off's SPEF, sign-off's
libraries and the mode's constraints as sign-off's timer held them at that
corner (its ``effective.sdc``, with the reference registers that it chose).
Another times the model inside a wrapper netlist that has the block's ports and
the constraints' clocks, uncertainty, derates, drivers and loads. Each budget
there counts from the reference register's arrival in the flat session, so
both sides see the same external arrival and required time at every port. The
flat session must give sign-off's own slack at every output port (228 checks in
functional mode and 244 in shift on each revision, all equal). The comparison
fails on a report line that it cannot read, a missing figure, a budget that
differs between the two sides, or a check that sign-off makes and the model
has no arc for. ``make model-compare-bad`` shows it failing on a model without
``egress_valid``'s arcs and on flat reports with an unknown line and a path
without its slack.

For each port and check the table gives the model's arc as the top times it,
at the drivers' slews and the loads, and the block's arc, which is the value
that would give the model sign-off's slack. The difference is model minus
block. A positive difference makes the model tighter on setup, hold,
clock-to-output maximum and minimum period, and looser on clock-to-output
minimum. Functional mode on A0 (``views-06``), in ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - SS model
     - SS block
     - SS difference
     - FF model
     - FF block
     - FF difference
   * - ``ingress_valid``
     - setup
     - -54.3
     - -54.5
     - 0.2
     - -51.2
     - -51.2
     - -0.1
   * - ``ingress_valid``
     - hold
     - 259.6
     - 259.6
     - -0.1
     - 152.7
     - 152.5
     - 0.2
   * - ``ingress_data[0]``
     - setup
     - -104.0
     - -104.0
     - 0.0
     - -85.4
     - -85.4
     - 0.0
   * - ``ingress_data[0]``
     - hold
     - 222.6
     - 222.7
     - 0.0
     - 146.7
     - 146.6
     - 0.1
   * - ``ingress_ready``
     - clock-to-output max
     - 607.3
     - 607.2
     - 0.1
     - 317.9
     - 317.6
     - 0.3
   * - ``ingress_ready``
     - clock-to-output min
     - 500.9
     - 501.6
     - -0.7
     - 269.7
     - 269.7
     - 0.0
   * - ``egress_ready``
     - setup
     - 105.4
     - 105.2
     - 0.2
     - 22.4
     - 22.5
     - -0.1
   * - ``egress_ready``
     - hold
     - 260.8
     - 260.8
     - 0.0
     - 150.4
     - 150.1
     - 0.2
   * - ``egress_valid``
     - clock-to-output max
     - 737.3
     - 736.7
     - 0.6
     - 375.1
     - 374.4
     - 0.7
   * - ``egress_valid``
     - clock-to-output min
     - 600.7
     - 601.4
     - -0.7
     - 319.6
     - 319.8
     - -0.2
   * - ``egress_data[63]``
     - clock-to-output max
     - 726.8
     - 726.1
     - 0.7
     - 357.0
     - 356.8
     - 0.3
   * - ``egress_data[63]``
     - clock-to-output min
     - 593.8
     - 594.5
     - -0.7
     - 304.7
     - 305.0
     - -0.3
   * - ``apb_psel``
     - setup
     - 342.9
     - 342.9
     - 0.0
     - 181.2
     - 181.2
     - 0.0
   * - ``apb_psel``
     - hold
     - 39.7
     - 39.5
     - 0.2
     - 29.5
     - 29.4
     - 0.1
   * - ``apb_paddr[2]``
     - setup
     - 454.3
     - 454.4
     - -0.1
     - 231.3
     - 231.3
     - 0.0
   * - ``apb_paddr[2]``
     - hold
     - -4.5
     - -5.9
     - 1.4
     - 8.2
     - 7.6
     - 0.6
   * - ``apb_prdata[0]``
     - clock-to-output max
     - 404.4
     - 404.0
     - 0.4
     - 198.5
     - 198.3
     - 0.2
   * - ``apb_prdata[0]``
     - clock-to-output min
     - 337.6
     - 337.4
     - 0.2
     - 170.5
     - 170.3
     - 0.2
   * - ``clk``
     - minimum period
     - 894.4
     - 894.3
     - 0.0
     - 520.8
     - 520.6
     - 0.2
   * - ``pclk``
     - minimum period
     - 585.7
     - 585.6
     - 0.1
     - 313.7
     - 313.6
     - 0.0

Over every port of both modes at SS and FF, 2,016 arcs on each revision are
timed by both sides without an exception. On A0, 1,780 agree within 0.5 ps, 229
are tighter in the model by up to 1.5 ps (the APB address and data hold arcs)
and 7 looser by up to 2.3 ps (``rst_n``'s setup in shift at SS and ``scan_in[0]``'s
hold, 1.3 ps). The minimum periods agree within 0.2 ps. On B0, 1,586 agree, 405
are tighter and 25 looser. B0's largest differences are these:

.. list-table::
   :header-rows: 1

   * - Port and arc (B0)
     - Model (ps)
     - Block (ps)
     - Model is
   * - ``egress_ready`` hold, functional, SS
     - 303.9
     - 297.3
     - 6.6 ps tighter
   * - ``apb_paddr[9]`` setup, SS
     - 498.3
     - 493.3
     - 5.0 ps tighter
   * - ``apb_paddr[9]`` hold, FF
     - 13.4
     - 17.4
     - 4.0 ps looser
   * - ``apb_paddr[6]`` hold, FF
     - 13.2
     - 15.6
     - 2.4 ps looser
   * - Minimum period of ``clk``, SS
     - 901.6
     - 901.5
     - 0.1 ps tighter

B0's ``apb_paddr[9]``, ``apb_paddr[6]`` and ``apb_paddr[2]`` reach their first
cell over long nets with no buffer at the pin, and the models hold those nets
as pin capacitances of 10.4, 7.2 and 6.8 fF, where A0's same pins read 0.75 fF.
The top's driver then sees a lumped load where sign-off sees the wire, which
gives these pins the largest differences on the inputs, and ``scan_in[0]``
(5.2 fF on A0) its 1.1 to 1.3 ps. B0's ``egress_ready`` hold differs in
functional mode alone, and agrees within 0.2 ps in shift. On its worst path the
last gate (an ``O2A1O1Ixp33``) takes 16.4 ps in sign-off's session and 10.7 ps
in the model's, which we did not trace further. The other differences, under
1.5 ps, were not traced path by path.

Exceptions and the models
~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints hold the exceptions below. The model sessions warn that they
leave out those with ``-to`` or ``-through``, and the comparison shows what
each one does to the arcs that it touches. Slacks are at SS, A0 first and B0 in
brackets.

- ``set_case_analysis`` on ``scan_en`` and ``test_mode`` (0 in functional mode,
  1 in shift) is read. Neither side has arcs on the two ports, and each model
  holds only with them at its mode's values.
- ``set_false_path -setup -from scan_in[*]`` (functional) is read. Neither side
  times a scan input's setup, and the hold arcs agree within 1.3 ps.
- ``set_false_path -setup -to scan_out[*]`` (functional) is left out. The
  functional models have a clock-to-output maximum arc on all 16 scan outputs,
  which sign-off does not time. With the constraints' 2,500 ps budget, the top
  sees ``scan_out[0]`` to ``scan_out[14]`` miss the 909 ps cycle by up to 2,117
  ps (2,096 ps) unless it repeats the false path. ``scan_out[15]`` on
  ``pclk`` meets. The models are tighter here.
- ``set_max_delay 909 -ignore_clock_latency -from`` ``rst_n`` and ``presetn``
  (functional) is read, but each model turns the bound into ordinary setup arcs
  against the capturing clocks. Sign-off bounds the path from each pin to its
  synchronizers to 909 ps without clock latency, and ``rst_n`` meets it by 302.8
  ps (202.8 ps) and ``presetn`` by 564.0 ps (530.8 ps). In the models ``presetn``
  has a setup arc against ``pclk``, which meets the 10 ns period by 9,817.9 ps
  (9,788.7 ps), so the 909 ps bound is lost and the model is looser. ``rst_n``
  has setup arcs against ``clk`` and against ``pclk``. Its budget counts from
  ``clk``, which shares no period with ``pclk``, and its ``pclk`` arc misses by
  461.9 ps (495.7 ps), so the model is tighter there. The top must repeat the
  bound on both pins.
- ``set_false_path -hold -from`` ``rst_n`` and ``presetn`` (functional) is read.
  Neither side has hold arcs on them.
- ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` between
  ``clk`` and ``pclk`` (909 ps in functional mode, 10,000 ps in shift) are left
  out. The only port that they reach is ``rst_n``, whose ``clk``-timed input
  also feeds the ``pclk`` copy of the core reset synchronizer. In functional
  mode the pin's own bound above covers that path in sign-off. In shift, sign-off
  bounds it to 10,000 ps without latency (+6,913.2 ps, +6,891.4 ps) and checks
  no hold, where the model times a setup arc against ``pclk`` (+7,037.1 ps,
  +7,003.3 ps) and a hold arc (+257.3 ps, +301.0 ps). The model is looser on
  that setup and adds a hold check that passes.

The constraints have no multicycle paths, clock groups or disabled arcs.
``make model-compare`` lists every exception with the arcs that it touches in
``model_compare/exceptions.tsv`` of the build folder.

Port budgets and reference registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off counts each port budget from its reference register's late arrival on
max paths and from its early arrival on min paths, for inputs and outputs
alike. On A0 at SS these are 415.1 and 342.8 ps for ``clk``, around the mean of
379.0 ps. An input's budgets are therefore about 36 ps stricter than counted
from the mean, and an output's about 36 ps more lenient, at SS. The comparison
takes the budgets as sign-off times them. The models carry no budget, so the
top applies its own against its own clock.

The hand-off constraints name other reference registers than sign-off's own
sessions. They are written with the SS and FF libraries loaded together, and
the register nearest the mean at both corners is
``u_context.g_entry[5].seq[15]`` for ``clk`` and ``u_regs.spi_stage[18]`` for
``pclk`` on A0. Sign-off, one corner a session, chose
``u_context.g_entry[46].spi[15]`` and ``u_regs.spi_stage[13]`` at SS and
``u_context.g_entry[33].seq[22]`` and ``u_regs.seq_stage[15]`` at FF.

Hand-off set
~~~~~~~~~~~~

``make handoff`` copies the views of both revisions into ``build/handoff/a0``
and ``build/handoff/b0``. It depends on each revision's GDS and on the views
check and its bad inputs, so from a clean checkout it builds everything from
synthesis on. It also runs the comparison of both revisions' models with
sign-off's timing and its bad inputs, which read each revision's sign-off run
(``build/signoff_galaxite_ice`` and ``build/signoff_galaxite_ice_b0``), so
``make signoff`` must come first.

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
       files need no script from outside. These registers differ from the ones
       that sign-off chose at each corner (`Port budgets and reference
       registers`_)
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
295 MB. The model comparison adds 11 to 12 minutes a revision with ``make -j4``,
most of it in the four flat sessions (``views-06``).

Scan
----

The block has full scan in 16 chains that never mix clocks. Chains 0 to 14 hold
the ``clk`` flops, stitched by location, and chain 15 holds the ``pclk`` flops.
The 16 synchronizer flops stay off the chains. Every scan flop is an SDFH, which
has only a QN output, so each flop inverts and a chain of odd length inverts
from ``scan_in`` to ``scan_out``. Repair adds only buffers or inverter pairs to
a chain. The lengths below come from the scan shift check on the final netlists
(``scan_shift_final.log`` of both builds), which shifted a walking one, a
walking zero and 256 random bits through each chain and found each stream
returned after its length and at no other delay.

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

B0 takes A0's place with no change at the top. Its database was built on A0's
floorplan DEF, and these are held to A0's routed DEF:

- the outline, the pins and the pin order, by sign-off's frozen items (3 of 3,
  ``signoff_b0_04``)
- the 20 macros' places and orientations, the rows and all wires and vias of the
  supply nets, by ``make b0-check-frozen`` (4 of 4, ``b0-route-04``)
- the bump array, since both sign-off configurations list the same feed points

B0's abstract is the same file as A0's, with the same sha256 (``views-05``), and
its pins in the DEF have the same names, layers and places. B0's views are in
``build/handoff/b0``.

What differs is inside the block. The netlist, GDS, SPEF and timing models are
B0's, with the figures given above. B0's constraints name other reference
registers for the port budgets, each the one nearest B0's mean arrival. The
``clk`` insertion is 2.7 to 4.8 ps later than A0's, and the SRAM clock lead at
SS reaches 120.5 ps where A0's reaches 105 ps. At SS, B0's clock-to-output
spread is 329.5 to 736.0 ps against A0's 281.9 to 813.0 ps, and ``pclk``'s
minimum period rises from 574 to 641 ps. Both still give ``clk`` 892 ps at SS.
The scan chains have the same ports and clocks, but four more flops and other
lengths and polarities, so the test program needs B0's chain table.

Not checked
-----------

No top level has read the hand-off set, and the GDS is checked only as a copy of
the build's. The port arcs of the models were not compared with sign-off's
timing, and the difference between the models' clock-tree paths and the clock
check's arrivals was not traced further. The drop at the chosen bump array rests
on the runs named in `Power delivery`_. The pin counts and spans, the
``ingress_valid`` arcs and the clock-tree paths in these notes were read from the
routed DEFs and the models with short scripts that are not part of the
repository.

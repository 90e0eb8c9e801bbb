Integration notes
=================

Galaxite-ICE is the transmit-side engine of a 32GFC inter-switch link. It takes
frames from the port's fabric egress queue, compresses each payload, encrypts it
under ESP with AES-256-GCM and hands the frame to the MAC. It is one flat block,
``galaxite_ice``, in ASAP7 at 909 ps, with 20 SRAM macros, and the port ASIC
carries eight copies. ``interface.rst`` stays the reference for ports, registers
and resets, and ``plan.rst`` for how the block works. These notes give what the
chip's top level needs beyond them.

This section and `Steppings`_ give release 1.4's figures (``release-1.4``), each
with the run that made it. The later sections keep release 1.2's figures where
releases 1.3 and 1.4 did not measure them again, and say so. ``release-1.2`` stands for
sign-off's checks and our own clock check on the release's builds of A0 and B0,
and for what was read from their routed DEFs and netlists. Where no run of
release 1.2 measured a figure, the earlier one is given with its run and listed
under `Not checked`_. Earlier releases' figures are under `Release history`_.

The block and its revisions
---------------------------

The outline is an L in a bounding box of 274.0 x 182.52 um. Its south-east
corner, from x 178.09 um and below y 82.62 um, is left to the MAC and PCS next
to their SerDes. Two bases are delivered. A0 parses greedily. B0 adds lazy
matching and is built as a change on A0's database, inside A0's frozen outline,
pins, pin order, macro placement and power grid, so the top can take either one
(see `Replacing A0 with B0`_). From release 1.3 both bases carry spare cells in
their base layers, and A1 and B1 are metal-only steppings of them.

Every SRAM macro clock pin is behind a clock gate on its port's enable, so a
macro draws its clock power only in the cycles that access it. Releases 1.3
and 1.4 change no port, pin or timing budget of the bases.

Steppings
---------

.. list-table::
   :header-rows: 1

   * - Stepping
     - Base
     - Function
     - What differs
     - How software tells it apart
   * - A0
     - None
     - Greedy parse
     - The reference
     - ``IRQ_ENABLE`` bit 1 reads 0 after a write of 1
   * - B0
     - A0's floorplan
     - Lazy matching
     - Standard cells placed and routed anew, in A0's outline, pins, macros,
       grid and spare sites
     - As A0; no register tells B0 from A0
   * - A1
     - A0
     - A0 with the drop interrupt
     - Metal layers M2 to M7 and their vias only: 28 spare gates, two spare
       flip-flops and four spare buffers wired in
     - ``IRQ_ENABLE`` bit 1 reads 1 after a write of 1
   * - B1
     - B0
     - B0 with the drop interrupt
     - As A1, on B0
     - As A1; no register tells B1 from A1

A1 and B1 keep their base's LEF, pins, pin order, outline, cells and grid, so the
top's floorplan, power grid and bumps are the same for a base and its stepping.
Their netlists, SPEF and timing models differ, and each has its own hand-off
set. Software that needs the drop interrupt writes 1 to ``IRQ_ENABLE`` bit 1 and
reads it back (``interface.rst``, "Steppings").

.. list-table::
   :header-rows: 1

   * - Figure (``release-1.4``)
     - A0
     - B0
     - A1
     - B1
   * - Sign-off
     - SIGNOFF OPEN, 27 checks pass and ``size`` is open
     - SIGNOFF PASS, 29 checks with frozen
     - SIGNOFF OPEN, 28 checks with frozen pass and ``size`` is open
     - SIGNOFF PASS, 29 checks with frozen
   * - Setup at SS, hold at FF
     - +14.5 ps, +12.8 ps
     - +19.3 ps, +8.1 ps
     - +14.5 ps, +12.8 ps
     - +11.3 ps, +8.1 ps
   * - ``power_mw`` at TT on the workload
     - 91.7 mW
     - 91.2 mW
     - 91.6 mW
     - 91.1 mW
   * - Static drop, VDD and VSS
     - 2.76%, 1.89%
     - 2.76%, 1.81%
     - 2.75%, 1.89%
     - 2.76%, 1.80%
   * - Utilization, spare cells left out (with them)
     - 50.4% (51.0%)
     - 50.4% (50.9%)
     - As A0
     - As B0
   * - Spare cells left after the change
     - 1,209 of 1,209
     - 1,209 of 1,209
     - 1,175 of 1,209
     - 1,174 of 1,209

The own floorplan, clock, scan and reset checks pass on all four. A0 and A1
miss the statement of work's planned size (``signoff/pending``). That is no
limit of the chip's: the outline, pins and power are as given here.

Pins and port budgets
---------------------

Every port meets a register directly, so no slice is needed on either stream.
Signal pins are 24 x 192 nm shapes on M4 (west edge and the notch's east-facing
edge) and M5 (the other edges). ``VDD`` and ``VSS`` are pins on the M9 straps.
The counts and spans below were read from release 1.2's routed DEFs
(``final.def``, ``release-1.2``), and B0's DEF gives the same pins in the same
places as A0's. They are the counts that the views check's pin-side item
reported on release 1.0's builds (``views-05``, ``b0-views-05``). No views
check of release 1.2 is recorded.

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

The 268 signal pins match the routed netlist's ports on both revisions
(``release-1.2``). With the 27 ps setup uncertainty, the ingress budget leaves
427 ps inside the block and the egress budget 562 ps. ``rst_n`` and ``presetn``
are asynchronous. The constraints only bound each to 909 ps from the pin to its
synchronizer. The scan ports and the resets are timed in the shift mode (see
`Scan`_).

The notch edges do not fall on the M4 and M5 tracks, so the 71 egress pins there
stand 48 nm inside the outline, while the pins on the outer edges touch it. The
router's abstract writer obstructs the whole bounding box, which would close the
notch, so the flow cuts the obstructions back to the L (151 obstructions in
``views-01``, none outside it). In front of each notch pin the abstract leaves a
slot of the pin's layer open up to the edge, one track pitch wider than the pin
on both sides. The top's wire to such a pin must run its last 48 nm inside the
block's outline, where the routed DEF has no metal of another net. The views
check confirmed a free approach to each of the 71 pins in the abstract and in
the DEF on release 1.1's sets (``views-06``, ``b0-views-06``).

Clocks
------

``clk`` enters on the south edge and ``pclk`` on the north edge, and each has
its own tree inside the block. ``pclk`` is asynchronous to ``clk``. The
crossings between them are all inside the block, through two-flop synchronizers
with held data, so the top needs no constraint between the two clocks on the
block's behalf.

The port budgets count from the mean clock arrival at the block's registers, not
from the clock pins. The figures below come from the clock check on the final
databases (``clocks.rpt`` in the ``checks/clocks_final`` folder of each build,
``release-1.2``). Arrivals are of the rising edge at each register's clock pin,
midway between early and late, with a BUFx2 driving the clock port as the
constraints assume for all inputs. The SRAM clock lead is the registers' mean
less the arrival at a macro clock pin.

.. list-table::
   :header-rows: 1

   * - Build, corner
     - ``clk`` mean (ps)
     - ``clk`` earliest to latest (ps)
     - ``clk`` skew (ps)
     - ``pclk`` mean (ps)
     - SRAM clock lead (ps)
   * - A0, SS
     - 389.9
     - 375.7 to 402.1
     - 26.4
     - 173.0
     - 62.6 to 101.1
   * - A0, TT
     - 285.8
     - 269.1 to 296.6
     - 27.5
     - 123.7
     - 46.6 to 74.2
   * - A0, FF
     - 226.7
     - 208.8 to 238.0
     - 29.2
     - 95.6
     - 38.0 to 59.9
   * - B0, SS
     - 383.1
     - 365.1 to 401.0
     - 36.0
     - 197.6
     - 71.8 to 104.4
   * - B0, TT
     - 281.8
     - 266.1 to 296.4
     - 30.3
     - 141.9
     - 54.4 to 77.6
   * - B0, FF
     - 224.4
     - 209.5 to 238.3
     - 28.8
     - 110.3
     - 44.6 to 63.2

The top's tree must reach the block's ``clk`` pin earlier than the neighbours'
registers by about the mean insertion, 389.9 ps at SS and 226.7 ps at FF on A0,
and 383.1 ps and 224.4 ps on B0. Any difference from that comes out of the port
budgets.

The tree is built so that routing leaves every tree net within the 57 ps that
the clock repair allows at TT. On release 1.2 the repair found no such net and
made no edit on either revision (``clock_eco.log``, ``release-1.2``), so the
registers keep the balance that the tree stage gave them. The register skew at
SS is 26.4 ps on A0 and 36.0 ps on B0. In sign-off's power check at TT on the
workload the clock network takes 14.1 mW on A0 and 13.7 mW on B0
(``release-1.2``). How the tree stage's settings were chosen is in ``tree-02``.

The constraints written with the views name a reference register for each clock,
the one nearest the mean at all three corners, and the budgets assume that the
queue, the MAC and the APB master are clocked at that point. In release 1.0
(``views-05``, ``b0-views-05``) these were
``u_compressor.g_lane[1].u_lane.u_window.offset[3]`` for ``clk`` (387.0, 275.1
and 212.1 ps at SS, TT and FF) and ``u_regs.salt_stage[15]`` for ``pclk`` on A0,
and ``u_context.g_entry[41].seq[2]`` (389.7, 278.9 and 216.8 ps) and
``u_regs.held_write`` on B0. No run of release 1.1 or 1.2 recorded the registers
that their constraints name.

The timing models carry the insertion as clock-tree path arcs on ``clk`` and
``pclk``. Read at the least input slew of their tables, release 1.0's models
(``views-05``, ``b0-views-05``) give the spread from the earliest to the latest
clock pin, SRAM clock pins included. These paths were not read from release
1.1's or 1.2's models.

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
the registers' deeper tree slows more than the SRAM branch. A0 lands at 38.0 to
59.9 ps at FF and 62.6 to 101.1 ps at SS, and B0 at 44.6 to 63.2 ps and 71.8 to
104.4 ps (``release-1.2``). B0's highest lead at SS is on the clock pin of key
macro 1 (``u_ring.u_keys.g_macro[1]``). The lead is internal and reaches no
port, but it is part of the minimum period in the models.

All clock-tree pins stay under the 60 ps slew that we hold the trees to at TT,
since the clock check passed on both release 1.2 builds (``release-1.2``). The
worst ``clk`` tree pin at TT is 39.5 ps on A0 (the input of
``clkbuf_2_1_0_clk``) and 42.2 ps on B0 (the input of ``sram_clock_relay_7``).
The worst ``pclk`` pin is 20.3 ps on A0 and 28.5 ps on B0, both at the input of
``clkbuf_2_0__f_pclk`` (``release-1.2``).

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
     - The APB side is cleared. A command that the core had taken still runs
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
     - Runs in the core once if the core had taken its request, and otherwise
       not at all. A request that waits behind a command still running in the
       core is dropped unless that command ends within about two ``clk`` cycles
       of the reset's fifth ``pclk`` edge. Its answer is dropped and the load is kept. A row that waits
       in the core while held egress stops the ring runs when the ring moves,
       even long after ``presetn`` ends, and before any later access
       (``function-06``)

Software cannot tell these cases apart, so after either reset it starts a key
load again at row 0.

Power delivery
--------------

Signals route on M2 to M7 (``release-1.2``). M8 and M9 carry only the block's
power mesh, 2 um straps of each rail every 10.8 um, fed from bumps. The block
meets its 3% static drop per rail when the chip gives it this array:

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
writes them from the routed DEF (``power-02``). Release 1.2's IR check fed the
same 60 points on each revision (``release-1.2``).

Sign-off's IR check gives the worst static drop at TT on the workload below,
with each macro counted at no less than its floor (see `Macros and their
power`_). The figures are estimates, because the macros' power comes from their
views alone. The 32.4 um array is the one that release 1.0 needed (see `Release
history`_), and it was run on release 1.1's builds only.

.. list-table::
   :header-rows: 1

   * - Bump array (um)
     - A0, VDD and VSS
     - B0, VDD and VSS
     - Run
   * - 43.2, as above
     - 2.89%, 1.85%
     - 2.84%, 1.79%
     - ``release-1.2``
   * - 32.4, 1.64 um west of centre
     - 1.46%, 1.49%
     - 1.39%, 1.44%
     - ``power-02``, ``b0-power-02``

On both revisions the worst VDD point is the SRAM clock trim buffer
``sram_clock_trim_5`` at the north-west corner (11.66, 179.01 um). A0's worst
VSS point is a clock gate at (47.03, 176.04 um) and B0's the trim buffer
``sram_clock_trim_13`` at (46.87, 178.74 um) (``release-1.2``). No coarser array
than 43.2 um was run on release 1.1 or 1.2.

The block's 3% counts from the bumps, on each rail. The drop ahead of them, in
the package, the bumps and the chip's grid, belongs to the chip and adds to the
block's. The chip may add 2% (14 mV) on each rail at TT on the block's workload,
so that no rail drops more than 5% in all. The rails' drops add across a cell,
so a cell sees at most the block's two worst drops at 43.2 um in the table above
and the chip's two shares added together.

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
     - 1.02 to 2.27 mW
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
(``instances.tsv``, ``release-1.2``). The quietest copies are below the
specification's floor, so for the drop sign-off adds to every copy the shortfall
of the quietest copy of its type (the last column, set in both sign-off
configurations), and every copy counts at least its floor. The block's power at
TT on the workload divides as follows in sign-off's power check
(``release-1.2``). Each group includes its leakage.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - A0
     - B0
   * - Macros, each with its type's addition for the drop
     - 59.8
     - 59.7
   * - Clock network
     - 14.1
     - 13.7
   * - Registers
     - 9.6
     - 9.7
   * - Logic
     - 8.3
     - 8.5
   * - Leakage
     - 2.7
     - 2.7
   * - Sign-off's power, each macro held to its floor
     - 91.8
     - 91.6

The macros' total and the block's total on the macros' own views, without the
additions, were not read for release 1.2. In release 1.1 they were 26.9 and
55.7 mW on A0 and 26.9 and 57.7 mW on B0 (``power-02``, ``b0-power-02``).

At the link's rate (3,200 MB/s) the macro ports are accessed in 16.9% of the
cycles on average against 20.3% on the workload, and in none when the link is
idle (``activity-01``, counted on the RTL before the gates). The macros then
take less than on the workload, down to their leakage when idle. ``make
own-power`` runs a routed netlist at TT with sign-off's SPEF. It ran on release
1.2's B0 (``activity-02``) and on release 1.1's A0 (``release-1.1``), and not on
release 1.2's A0:

.. list-table::
   :header-rows: 1

   * - Load (mW)
     - Block
     - Macros
     - Clock
     - Registers
     - Logic
     - Leakage
   * - B0 at the link's rate (``activity-02``)
     - 55.2
     - 23.2
     - 13.5
     - 9.4
     - 9.1
     - 2.7
   * - B0 idle (``activity-02``)
     - 29.4
     - 2.6
     - 13.3
     - 8.3
     - 5.3
     - 2.8
   * - A0 at the link's rate, release 1.1 (3,238 MB/s on the RTL)
     - 52.2
     - 23.2
     - 10.8
     - 9.4
     - 8.9
     - 2.7
   * - A0 idle, release 1.1
     - 26.7
     - 2.6
     - 10.5
     - 8.3
     - 5.3
     - 2.7

Most of the 3 mW between them is release 1.2's clock tree.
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

The hand-off of release 1.2 carries models written from its own routes
(``release-1.2``). ``make handoff`` compared them with sign-off's timing of the
same ports on the same SPEF at SS and FF in both modes. Outside the reset
inputs, the models' port arcs lie within -1.2 to +3.6 ps of the block on A0
(tightest: ``egress_ready`` hold in shift at SS) and -4.0 to +5.3 ps on B0
(``apb_paddr[9]``, whose long pin net the model lumps into its pin), with
1,618 and 1,717 of 2,008 arcs within 0.5 ps, and the minimum periods within
0.6 ps; a positive difference is a model tighter than the block. The
models' minimum period of ``clk`` at SS is 885 ps on A0 and 879 ps on B0. The
rest of this section, its table and the exceptions below give release 1.1's
models (``views-06``, ``b0-views-06``), which were compared the same way.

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
max paths and from its early arrival on min paths, for inputs and outputs alike.
On release 1.1's A0 at SS these are 415.1 and 342.8 ps for ``clk``, around that
release's mean of 379.0 ps. An input's budgets are therefore about 36 ps
stricter than counted from the mean, and an output's about 36 ps more lenient,
at SS. The comparison takes the budgets as sign-off times them. The models carry
no budget, so the top applies its own against its own clock.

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
a chain. The scan shift check shifts a walking one, a walking zero and 256
random bits through each chain of the final netlist and finds each stream
returned after its length and at no other delay. It passed on both release 1.1
builds (``release-1.1``). No run of release 1.2 recorded the scan shift check.
The table below was read from release 1.2's routed netlists (``final.v``,
``release-1.2``), by following each chain from ``scan_out`` back to ``scan_in``
through the flops' ``SI`` pins and the buffers and inverters between them. Every
chain reaches its ``scan_in`` through these cells alone, and every flop on a
chain is clocked from the clock given for it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Flops
     - ``clk`` chains of 1,081 flops, inverting
     - ``clk`` chains of 1,080 flops, not inverting
     - Chain 15 (``pclk``)
   * - A0
     - 16,492
     - 1, 4, 7, 10, 13
     - The other ten
     - 287, inverting
   * - B0
     - 16,496
     - 0, 2, 4, 5, 7, 9, 10, 12, 14
     - The other six
     - 287, inverting

Shift runs at 100 MHz (10 ns) on both clocks, with ``scan_en`` and ``test_mode``
high. ``scan_en`` opens the clock gates, and ``test_mode`` passes ``rst_n`` and
``presetn`` straight to their domains. In the shift constraints the scan ports
and both resets have 2.5 ns budgets from the registers' mean arrival, the stream
ports are held by the tester under 2.5 ns budgets, and the APB ports keep 5 ns.
The shift models cover SS and FF. The check shifted each clock's chains with
that clock alone running, so shifting both clocks together was not simulated.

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
  (``power-02``, and fed to both in ``release-1.2``)

Neither the frozen items nor ``make b0-check-frozen`` ran on release 1.2. Its
routed DEFs of A0 and B0 give the same outline and the same 268 pins on the same
layers in the same places (``release-1.2``). In release 1.0 B0's abstract was
the same file as A0's, with the same sha256 (``views-05``). No run compared the
two abstracts of release 1.1 or 1.2. B0's views are in ``build/handoff/b0``.

What differs is inside the block. The netlist, GDS, SPEF and timing models are
B0's. B0's constraints name other reference registers for the port budgets, each
the one nearest B0's mean arrival. B0's mean ``clk`` insertion at SS is 383.1 ps
against A0's 389.9 ps, its register skew there 36.0 ps against 26.4 ps, and its
SRAM clock lead at SS 71.8 to 104.4 ps against 62.6 to 101.1 ps
(``release-1.2``). The two revisions' timing models are compared under `Timing
models`_. The scan chains have the same ports and clocks, but B0 has four more
flops than A0 and other lengths and polarities (``release-1.2``), so the test
program needs B0's chain table.

Release history
---------------

Release 1.0 is commit ``ff93a7f`` and stays a buildable release. Release 1.1 is
commit ``149e5d0``. Each was rebuilt and signed off from a fresh clone
(``release-1.0``, ``release-1.1``). The table gives the figures of releases 1.0
and 1.1 that a later release changed, and what changed in release 1.2. The
current figures are in the sections above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Change in release 1.2
   * - Routed builds
     - ``route-11`` (A0) and ``b0-route-04`` (B0), SIGNOFF PASS with 29 and 30
       checks (``release-1.0``)
     - ``power-02`` (A0) and ``b0-power-02`` (B0), with the SRAM clock gates and
       hold repair margins of 7 and 5 ps (``hold-01``). SIGNOFF PASS with 29
       and 30 checks in a fresh clone (``release-1.1``)
     - New builds with the tree stage of ``tree-02`` and a hold margin of 8 ps
       on estimated wires
   * - Setup at SS, hold at FF
     - A0 +17.1 and +13.6 ps, B0 +16.8 and +12.0 ps (``release-1.0``)
     - A0 +14.7 and +10.2 ps, B0 +7.5 and +11.5 ps (``power-02``,
       ``b0-power-02``)
     - Setup higher and hold lower on both revisions (see `The block and its
       revisions`_)
   * - Cell area, utilization
     - A0 12,554 um2 and 50.2%, B0 12,444 um2 and 49.7% (``release-1.0``)
     - A0 12,428 um2 and 49.7%, B0 12,501 um2 and 50.0% (``power-02``,
       ``b0-power-02``). A0 held 5,284 hold buffers against 7,040 in 1.0
     - New builds, with a larger clock tree
   * - Power at TT on the workload
     - 127.5 mW on both, of which the macros took 97.6 mW (A0) and 98.0 mW (B0)
       and the clock network 11.9 and 11.8 mW (``route-11``, ``b0-route-04``)
     - On the macros' own views, A0 55.7 mW and B0 57.7 mW, of which the macros
       took 26.9 mW on both, the clock network 10.9 and 12.7 mW, the registers
       9.6 mW on both and the logic 8.2 and 8.4 mW (``power-02``,
       ``b0-power-02``)
     - The new clock tree
   * - Each macro at TT
     - 3.09 to 3.19 mW (256x128) and 6.06 to 6.07 mW (128x64) on A0. The twelve
       128x64 macros took 72.7 mW on both, the eight 256x128 macros 24.9 mW (A0)
       and 25.3 mW (B0) (``route-11``, ``b0-route-04``)
     - As now, but B0's 128x64 macros at 1.03 to 2.27 mW (``b0-power-02``)
     - New builds
   * - Sign-off's power for the drop
     - 127.5 mW, every macro above its floor (``route-11``, ``b0-route-04``)
     - 88.5 mW (A0) and 90.5 mW (B0), each macro held to its floor
       (``power-02``, ``b0-power-02``)
     - The new clock tree
   * - Own power at TT, link's rate and idle
     - A0 127.6 and 122.7 mW, B0 idle 121.8 mW (``activity-01``)
     - A0's, given under `Macros and their power`_ (``release-1.1``)
     - Not run
   * - Bump array
     - 32.4 um, 1.64 um west of centre, first VDD bump at (21.96, 10.26) um, 20
       VDD and 19 VSS bumps, chosen from a study of coarser arrays
       (``power-01``, table in ``plan.rst``). Unmirrored copies 324.0 um apart
       east to west, or 291.6 um one pitch north or south, and a mirrored
       copy's sites 3.28 um east in phase
     - 43.2 um, which the gated block holds (``power-02``)
     - None
   * - Static drop at the array
     - A0 2.77% and 2.14%, B0 2.77% and 2.34% at 32.4 um (``power-01``). With
       the chip's share a cell saw up to 9.1% (64 mV) less than the supply
     - A0 2.92% and 2.05%, B0 2.88% and 2.00% at 43.2 um (``power-02``,
       ``b0-power-02``). With the chip's share a cell saw up to 9.0% (63 mV)
       less than the supply. A0's worst VDD point was an input buffer at
       (26.9, 179.0) um and B0's a trim buffer beside it
     - Lower on both rails of both revisions
   * - ``clk`` mean insertion at SS, TT and FF, skew at SS
     - A0 387.1, 274.9, 212.1 and 44.9 ps, B0 389.8, 279.2, 216.9 and 31.4 ps
       (``route-11``, ``b0-route-04``)
     - A0 379.0, 271.6, 210.9 and 41.9 ps, B0 393.9, 283.8, 221.2 and 96.5 ps
       (``power-02``, ``b0-power-02``). B0's clock repair made seven edits
     - The new tree stage. The clock repair made no edit on either revision
       (``tree-02``)
   * - ``pclk`` mean at SS
     - A0 170.1 ps, B0 184.2 ps (``route-11``, ``b0-route-04``)
     - A0 166.8 ps, B0 153.9 ps (``power-02``, ``b0-power-02``)
     - New builds
   * - SRAM clock lead at FF and SS
     - A0 33.7 to 55.7 and 63.4 to 104.9 ps, B0 30.2 to 62.4 and 51.7 to
       120.5 ps (``route-11``, ``b0-route-04``)
     - A0 25.6 to 54.3 and 49.4 to 93.2 ps, B0 34.6 to 51.3 and 60.9 to
       93.5 ps (``power-02``, ``b0-power-02``), with the gated SRAM branch and
       the SS band's floor at 45 ps
     - Every SRAM branch fed from beside its tap
   * - Worst ``clk`` tree pin at TT
     - A0 54.7 ps, B0 54.2 ps (``route-11``, ``b0-route-04``)
     - A0 54.7 ps, B0 56.6 ps (``power-02``, ``b0-power-02``)
     - The new tree stage
   * - Worst ``pclk`` tree pin at TT
     - A0 56.0 ps, B0 50.0 ps (``route-11``, ``b0-route-04``)
     - Not recorded
     - Recorded again (``release-1.2``)

Not checked
-----------

No top level has read the hand-off set, and the GDS is checked only as a copy of
the build's. The difference between the models' clock-tree paths and the clock
check's arrivals was not traced further. The drop at the chosen bump array rests
on the runs named in `Power delivery`_.

Release 1.3 measured again only what its `Steppings`_ table and its run records
give (``release-1.3``, ``eco-a1``, ``activity-03``). The sections after
`Steppings`_ keep release 1.2's figures for pins, budgets, clocks, power delivery
and the timing models, since release 1.3 changes none of the bases' pins,
budgets, grid or clock settings, and the spare cells draw only leakage. The
steppings' timing models and hand-off folders were written after the release
commit and are reported in ``release-1.3``.

These figures have no run of release 1.2 and are given from the run named with
each:

- the full sign-off with every check, in a fresh clone or in the work tree
  (``release-1.1``), since release 1.2's sign-off ran nine checks
- the views' figures in the table under `Timing models`_, the abstract's
  obstructions and pin approaches (``views-06``, ``b0-views-06``), the reference
  registers and the models' clock-tree paths
  (``views-05``, ``b0-views-05``), and whether B0's abstract is A0's file
  (``views-05``)
- the scan shift check (``release-1.1``)
- the frozen items and ``make b0-check-frozen`` (``release-1.1``)
- the drop at the 32.4 um array (``power-02``, ``b0-power-02``)
- A0's own power at the link's rate and idle (``release-1.1``)
- the macros' total and the block's total on the macros' own views
  (``power-02``, ``b0-power-02``)

The pin counts and spans and the scan chain table of release 1.2 were read from
its routed DEFs and netlists, and the ``ingress_valid`` arcs and the models'
clock-tree paths from release 1.0's models, with short scripts that are not part
of the repository.

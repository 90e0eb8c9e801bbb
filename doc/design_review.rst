Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and reviewed again, the same way, after the changes
that ``plan.rst`` records (a window that always advances by four, reset
assertion synchronized, software key expansion, store-and-forward ingress). S1
came from a separate reading of the plan. Each row gives the failing case they worked, its
severity, the fix now in ``plan.rst`` and ``interface.rst``, and the test or run
that covers it. Bench tests are runs of ``tb/galaxite_ice_tb.sv`` selected by
``+test=NAME``. A row whose cover is marked open has no passing result yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane at position 100 with a candidate at 96 compared window bytes 100 to 103 that still held the previous frame, so a corrupt match of 8 could be sent
     - Critical
     - Bytes at or past the window's write pointer come from the lane's lookahead register. The bench decodes every compressed payload with its own decoder
     - ``close_match`` (repeats at distances 1 to 7, in a frame and after a matching frame), and every run's decoder
   * - R2
     - Serial descriptor, context and keystream start held back-to-back 2,048-byte frames at about 4,100 MB/s, and short frames fell behind the link
     - Major
     - Headers, tag and CRC at 8 bytes a cycle, the next descriptor taken early, a per-unit cycle budget
     - ``workload`` prints ``ingress_mbyte_per_s`` (goal at least 3,200), and ``limits`` holds 24 back-to-back minimum frames to 684 cycles at egress (38.6 frames/us at 909 ps, against the link's 33.3, ``function-05``)
   * - R3
     - Sequence wrap, and a core reset that restarted sequence numbers under a kept key, repeated GCM nonces
     - Critical
     - An SA whose next number would be 2^32 - 1 is exhausted and only ``ARM`` clears it. A core reset disarms every SA
     - ``seq_wrap`` (exhaustion, interrupt, then a core reset with traffic on an SA not re-armed)
   * - R4
     - A0 sized to 50% on synthesized area left B0 at 54.35% before repair
     - Critical
     - The outline is fixed at RTL freeze from A0's routed area, so A0 rounds to 50% and B0's estimate to 54% or less
     - The routed A0 reads 50.2% at 274.0 x 182.52 um with every zone at 55.0% or less (``route-11``, after the clock repair; 50.0% and 54.5% on ``route-10``), after the halo went from 1.08 to 0.54 um (U2, U3). B0 reads 49.7% (``b0-route-04``), and its own 54% stays open because it adds about 120 cells
   * - R5
     - Unwritten table banks gave X into the decision, and a reset in mid-frame left entries that came back within 32 frames
     - Major
     - The banks are scrubbed empty in 128 cycles after every core reset release, with ``ingress_ready`` low
     - ``core_reset`` (64 frames compared after a mid-frame reset), and the four-state run after reset (``make xprop``)
   * - R6
     - With synchronous resets and registered ready, a reset arriving mid-cycle let a port complete one more transfer
     - Critical
     - Ready and valid outputs are cleared one cycle before the logic behind them is reset (see S1 for how)
     - ``core_reset``, ``apb_reset`` and ``reset_pair`` assert that no handshake completes in reset
   * - R7
     - An APB access to core state hung while the core was held in reset, or replayed after its release
     - Major
     - The core reset is synchronized into ``pclk``; core accesses then end at once with ``apb_pslverr`` and a waiting request is withdrawn
     - ``reset_pair`` (core reset in each cycle of one crossing) and ``core_reset`` (``rst_n`` in each ``clk`` cycle of a ``KEY_ROW`` crossing's first 20 ns and in each ``pclk`` cycle after it, 29 places, ``function-04``)
   * - R8
     - The 84 um macros of the key tier and the payload buffers overlapped by 13 um where they shared columns
     - Critical
     - Each 84 um group has columns of its own and the height is at least about 160 um
     - The floorplan check on the routed DEF: 20 macros in their orientations, no cell in a halo or the notch, zones at 55.0% or less (``route-11``, ``b0-route-04``)
   * - R9
     - The unit estimates gave far more cells than the planned 46,000, and the scan swap adds area after sizing
     - Major
     - Per-unit estimates in ``plan.rst``, the outline sized on scan-swapped, tapped area
     - The per-unit cell table of the first synthesis (``synth-01``) and of the routed netlist after scan, tree and repair (``route-11``, ``make unit-cells-routed``)
   * - R10
     - The grid assumed 48 mW of macros, while the macros' Liberty charges 53 to 71 mW for twelve busy two-port macros
     - Major
     - Macro power from sign-off's workload figure, with the specification's 3 mW and 2 mW as a floor
     - Sign-off's power and IR on the workload: 127 mW with the SRAMs at 97.6 mW, and 8.4% drop on the first grid (``route-02``), 2.2% after wider M8 and M9 straps and a 21.6 um bump array (``route-03``, ``route-04``)
   * - R11
     - The decision loop as first drawn held about 27 gate levels against about 20 that fit, and FF hold at the SRAMs was near -2 ps
     - Major
     - Work for every possible advance moved a cycle earlier, B0's comparison registered in the lanes
     - The loop through the carry has over 330 ps of slack; the decision path from the lanes' registers to the carry has 244 ps at A0 and 260 ps at B0 after routing, against the 91 ps reserve, though one placement left A0 at 89 ps before repair (``b0-route-01``); hold at FF, SRAM inputs included, +12.4 ps at sign-off (``route-04``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``rst_n`` asserted alone just before a ``clk`` edge, the asynchronous gate pulled ``egress_valid`` and ``ingress_ready`` low inside the neighbours' setup window, so a MAC or queue that keeps running could sample a half-changed handshake
     - Major
     - Reset assertion is synchronized as well as its release. The synchronized reset clears the port's ready and valid registers first and resets the logic one cycle later, so the neighbours see only changes timed to their clock
     - ``core_reset`` and ``apb_reset`` check that ``ingress_ready``, ``egress_valid`` and ``apb_pready`` change only at their clock's rising edge
   * - S2
     - After a core reset the SA's staging registers still held the old salt and first sequence number, so an ``ARM`` with no new key sent S = 1 again under the same key and nonce. Re-arming after exhaustion did the same, and ``ARM`` with 0xFFFFFFFF wrapped to 0
     - Critical
     - ``ARM`` needs a fresh key: rows 0 to 15 written in order since the last ``ARM`` or core reset. ``ARM`` with 0xFFFFFFFF leaves the SA exhausted
     - ``seq_wrap`` and ``keys`` (``ARM`` refused without a fresh key, after a reset and after exhaustion); model self-test
   * - S3
     - Window 0's insert into a bucket lands in the cycle in which window 1 reads that bucket, so a period-4 run (``41 42 43 44`` repeated) lost the insert and gave 12 bytes instead of 8
     - Major
     - The compressor forwards an insert still in flight to a later window's lookup of the same bank and row, as the lookup rule requires
     - ``close_match`` and every run's byte comparison with the model; the interface's example in the model self-test
   * - S4
     - The interface said the port is cleared two edges after the reset, while two synchronizer flops, the clear and the reset take four, and it left the first core access after ``rst_n`` undefined
     - Major
     - ``interface.rst`` counts the edges of assertion and release, including the ``pclk`` lag before core registers answer
     - ``core_reset``, ``apb_reset`` and ``reset_pair`` at the minimum lengths
   * - S5
     - After a reset in mid-frame, the queue's tail of the cut frame (no ``ingress_first``) had no stated outcome
     - Major
     - Words between frames without ``ingress_first`` are taken and discarded uncounted; ``ingress_first`` inside a frame is part of that frame
     - ``core_reset`` (traffic resumes mid-frame after the reset)
   * - S6
     - A non-clear frame with a payload of 8,200 bytes needed 513 words of the 512-word raw ring, and nothing is freed until the frame ends, so ingress stalled for good
     - Major
     - Payload bytes past 2,112 are not stored; the frame is taken in full and dropped
     - ``mixed`` (oversized frames)
   * - S7
     - Raw payloads carried next header 59, which ESP reserves for dummy packets that a receiver may discard
     - Major
     - Raw payloads carry 0xFD, from the range kept for experiments, until the receive side assigns a number
     - Every run's comparison with the model
   * - S8
     - The reason given for four hash lanes (three would change the format) was wrong: groups are by position, and three lanes give the same bytes
     - Minor
     - ``plan.rst`` gives the real reasons (encoder grouping and rate) and weighs the lane count against the first synthesis
     - First synthesis cell table (``runs/``)
   * - S9
     - Under steady traffic on an SA, frames overlap, so after ``DISARM`` its busy bit never read 0 and the rekey procedure hung; whether clear frames count was unstated
     - Minor
     - Clear frames count; software stops the SA's traffic before polling ``SA_BUSY``
     - ``keys``
   * - S10
     - The plan and the interface gave opposite priorities to a ``DISARM`` meeting the framer's start of a frame on that SA
     - Minor
     - The framer's context read goes first, in both documents; a frame's first word at ingress counts after a command in the same cycle
     - Not testable at the ports to the cycle; the rule is in ``sa_context``
   * - S11
     - A write of 1 to ``IRQ_STATUS`` in the cycle of a new exhaustion could lose the interrupt, and the ``CTRL`` sampling point was unstated
     - Minor
     - The set wins over the clear; ``CTRL`` is sampled when the compressor finishes a frame
     - ``seq_wrap`` (interrupt), ``config`` (margin and enable)
   * - S12
     - The interface called 2,112 bytes the largest frame, while a clear frame with a 2,112-byte payload is 2,140 bytes long
     - Minor
     - The limit is stated for the data field: 2,084 bytes encrypted, 2,112 clear
     - ``mixed`` (largest clear and encrypted frames)

Third review
------------

The plan was reviewed a third time, the same way, after the changes that the
runs forced: the S-box split between the round unit's stages, clock gates
inferred by synthesis, the reset edges and the 60 ns core reset, ingress framing,
the corrected size, the power grid and the fresh-key rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan let a block that only passes a unit skip stage B's map and MixColumns but not stage A's ShiftRows and inversion, which would corrupt it
     - Major
     - Text: such a block skips the whole round; H does not enter the ring
     - The ring's unit bench (FIPS 197 C.3, GCM test case 14 through ring and GHASH) and every bench run's byte comparison
   * - T2
     - Issue into every free slot bunches eight blocks into eight cycles after idle, and a plain four-cycle spacing gives 4.5 cycles a block
     - Major
     - Text: the issue rule that gives gaps of 4, 5, 4, 5, 4, 5, 4 and 1 a turn
     - Ring unit bench: four 130-block jobs in 2,081 cycles; ``workload`` at 4,349 MB/s
   * - T3
     - A four-entry output queue with no stop into the ring would lose blocks while the MAC holds ``egress_ready`` low
     - Major
     - Text: the ring stops when a leaving block would meet a full queue
     - ``backpressure`` and ``mixed`` (random egress back-pressure)
   * - T4
     - Inferred clock gates could keep the gated-clock race in netlist simulation
     - Major
     - None needed: sign-off's gate-level runs of the synthesized and routed netlists pass the bench with the 2,070 inferred gates
     - ``gatesim`` in ``route-05``
   * - T5
     - B0's lane 3 needs the next window's lane 0, which the lanes' stage does not have yet
     - Major
     - Text: the comparison has a stage of its own and the decision waits one window
     - B0's bench runs against the lazy model (``b0-route-01``), and the model's hand-worked deferral vectors
   * - T6
     - The 2.2% drop rests on bumps 21.6 um apart; at 43.2 um the same straps would drop about 4.3% by scaling
     - Major
     - Text: the specification states the array as a requirement on the chip (32.4 um, checkerboard, sites in the block's coordinates) and the 2% that the chip may add ahead of the bumps. The densest M8 and M9 mesh that the rules allow missed 3% at 43.2 um, so the grid stays
     - ``power-01``: sign-off's IR check at 21.6, 32.4, 43.2 and 64.8 um on both grids; at the chosen array A0 2.77% and 2.14%, B0 2.77% and 2.34%
   * - T7
     - With ``pclk`` starting 30 ns after both resets fall, a 60 ns ``rst_n`` ends before the APB side's request is cleared
     - Major
     - Text: the power-up times count from the moment both clocks run
     - ``config`` starts ``pclk`` 40 ns after ``clk``, holds both resets by the rule counted from the first ``pclk`` edge, and reads every core register against its reset value straight after power-up. ``tests/bench/power_up_breach.sh``: from a start whose request register holds a ``CTRL`` write, ``rst_n`` released 35 ns after ``pclk`` starts fails the run (``CTRL`` reads 00002200) and the rule passes; the write lands for releases up to 37.6 ns (``function-04``)
   * - T8
     - After ``presetn``, an access taken before the reset could not be told from a new one without a flag that survives the reset
     - Minor
     - Text: the flag needs no reset and is cleared with ``apb_psel`` low
     - ``apb_reset``, ``reset_pair`` and the APB unit bench (67 reset offsets)
   * - T9
     - After a complete key, a partial rewrite of rows 0 to 7 left the SA fresh, so ``ARM`` would take a mixed key
     - Minor
     - Any accepted ``KEY_ROW`` of an SA clears its freshness unless it completes an in-order load (RTL change after freeze, ``025b76f``)
     - ``keys``: rewrites of rows 0 to 7, of row 5 and of row 15 after a complete key, and another SA's row inside a load, each make ``ARM`` end with ``apb_pslverr``; the run fails on the RTL before the change

Fourth review
-------------

The plan was reviewed a fourth time, the same way, after the changes for RTL
freeze: the outline of 274.0 x 182.52 um, the 0.54 um halo, the SRAM clock
branch with feed buffers and the exact fresh-key rule.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan still gave B0's 48.9% from the old outline, below A0's new 49.9%, which B0 cannot be since it only adds cells
     - Major
     - The figure comes from B0 routed in the frozen outline
     - ``b0-route-03``
   * - U2
     - Zones had no stated extent, and at B0's 54% target the rows would average 57%, over the zone limit everywhere
     - Major
     - Zone extents, rows and both revisions' densities are tabulated; B0's 54% stays open because B0 adds about 120 cells
     - ``route-10`` and ``b0-route-03`` zone reports, and the floorplan check on the routed DEF
   * - U3
     - The halo's stated basis did not give 0.54 um, and 390 pins of each 256x128 macro had to escape past cells 0.54 um away
     - Major
     - Text: the halo is ten sites and two rows; the pins keep their channels and enter along M4
     - ``route-06`` and ``route-10``: no router marker, and sign-off's DRC passed at 0.54 um
   * - U4
     - The notch's inside corner at 82.08 um gave the MAC 44.97% of the height
     - Minor
     - The notch snaps outward: 82.62 um (45.3%)
     - The floorplan check's outline item (``route-10``)
   * - U5
     - The halo share was stated as 10% where drawn halos give 11.4%, and the wording read as though halos were taken from the free area
     - Minor
     - Text: measured shares (10.2% before, 5.4% after) and the wording of the definition
     - ``route-04``, ``route-10``
   * - U6
     - The budget table used one offset, while the lead is 23 to 54 ps at FF and up to 105 ps at SS in the changed plan
     - Major
     - The table gives the lead at SS for both SRAM paths; short leads at FF are met by hold buffers
     - Sign-off's setup and hold at SS and FF, and the own clock check's lead for each macro pin: 33 to 55 ps at FF, 63 to 104 ps at SS (``route-10``)
   * - U7
     - A tap up to 120 um away could lie behind a clock gate, which would clock a macro only when that gate opens
     - Major
     - Text: taps are buffers reached from the ``clk`` pin through buffers alone, as the flow's search is written
     - The search in the tree stage, and sign-off's gate-level runs of the bench on the routed netlist (``route-10``)
   * - U8
     - The feed buffer's size and slew at its far end were not stated
     - Minor
     - Text: BUFx12f for both buffers of a branch
     - The own clock check's slew at TT on every clock-tree pin: no SRAM branch pin over 60 ps after a relay went on feeds over 100 um (``route-10``)
   * - U9
     - "Until the next ARM" could be read as any SA's ``ARM``, or a refused one
     - Major
     - Text: an accepted ``ARM`` of that SA
     - ``keys`` (a second ``ARM`` without a new key is refused, another SA's load leaves SA 4 fresh)
   * - U10
     - An out-of-order row of the same SA inside a load was not said to end it
     - Major
     - Text: any accepted ``KEY_ROW`` other than the next row of that SA ends the load, as the RTL does
     - ``keys``: rows 0 to 9 of SA 6, row 3 again, rows 10 to 15, then ``ARM`` is refused; the run fails on a tracker that keeps the load
   * - U11
     - A reset in the middle of a key load left its state unstated
     - Minor
     - Text: a core reset ends a load, and software starts again at row 0 after either reset, and the outcome of a ``KEY_ROW`` met by either reset on its way to the core (``ed19019``)
     - ``core_reset``: rows 0 to 7, a core reset, rows 8 to 15, then ``ARM`` is refused; ``rst_n`` in 29 places of a ``KEY_ROW`` crossing, each followed by rows 1 to 15 and a refused ``ARM``. ``apb_reset``: ``presetn`` between rows keeps the load, and ``presetn`` in each ``pclk`` cycle of row 15's crossing leaves the row run once or not at all (``function-04``)
   * - U12
     - Rewriting the same key and arming with the same salt and sequence number repeats GCM nonces, which freshness cannot see
     - Minor
     - Text: software gives every ``ARM`` a new key or a new salt
     - A software rule; the block cannot check it

Fifth review
------------

The plan was reviewed a fifth time after the clock repair stage was added, by
two reviewers who had only the requirements and the changed plan. Their
findings overlap and are merged below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The repair reads slews at TT, while the requirements ask for the tree to meet a clock-path limit at the slow corner, and the plan did not say which limit applies
     - Major
     - Text: the SDC sets no clock-path limit, so the requirement's slow-corner rule does not apply. The project's own rule is 60 ps at TT on every tree pin, read in both modes at SS, FF and TT
     - The own clock check on the final database (``route-11``, ``b0-route-04``), which also prints every corner's worst pin
   * - V2
     - A relay on a one-load net other than the root's delays only that subtree, and could push an SRAM lead out of its band or past the 105 ps that the budget table takes at SS
     - Major
     - Text: a relay elsewhere delays its subtree only, and the clock check judges the leads again after the repair
     - The own clock check after the repair: leads of 34 to 56 ps at FF and 63 to 105 ps at SS (``route-11``); sign-off's setup and hold
   * - V3
     - A copied driver could be a clock gate, whose enable and test enable the plan left unconnected, so a chain would lose its shift clock
     - Major
     - Text: only buffers are split, and a net driven by a clock gate or a port stops the stage
     - The stage's own stop; both runs split buffer-driven nets only
   * - V4
     - The copy's place and loads, and the 3 ps margin, were undefined, and a long input wire to the copy could slow the other loads of the parent net with no second reading
     - Minor
     - Text: the copy sits at the far cluster's centroid, and the clock check on the final database is that second reading
     - The own clock check (``route-11``: worst tree pin 54.7 ps at TT)
   * - V5
     - The plan did not say whether B0 runs the stage, or whether sign-off and the views take its output
     - Minor
     - Text: the stage is part of both flows, and sign-off, the own checks and the views take its database
     - ``b0-route-04`` and the views runs after it
   * - V6
     - The added cells were not budgeted against A0's 50% and the zones' 55%
     - Minor
     - Utilization and zone density are measured on the final database
     - The floorplan check on the final DEF (``route-11``, ``b0-route-04``)

Sixth review
------------

The plan was reviewed a sixth time after the closure changes, by a reviewer who
had only the requirements and the changed specification: the bump array that
the chip must give the block, the minimum-frame rate and the compressed ring's
bound, and the outcome of a ``KEY_ROW`` met by either reset.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V7
     - The chip's 2% was added to "5% of the supply in all", but VDD and VSS drops add across a cell: A0 already loses 2.77% plus 2.14%, B0 2.77% plus 2.34%
     - Major
     - Text: every share is per rail (block 3%, chip 2%, 5% a rail), and the loss between a cell's supply pins is given (A0 34 mV, B0 36 mV, up to 64 mV with the chip's share)
     - ``power-01`` (both rails of both revisions at the chosen array)
   * - V8
     - Two copies abutted east to west sit 8.46 pitches apart, so the second copy's sites miss the chip's array by 14.8 um
     - Minor
     - Text: origins differ by (32.4a, 32.4b) um with a + b even; 324.0 or 291.6 um spacings; mirrored copies take the mirrored sites, 3.28 um east in phase
     - Arithmetic in the text; no run
   * - V9
     - 32GFC's line carries 3,400 MB/s of transmission words, 35.4 minimum frames/us, so the 16% headroom over 33.3 is overstated
     - Minor
     - Text: the statement of work's 3,200 MB/s stays the link's rate, and the headroom over the line's 35.4 (9%) is given too
     - ``limits`` (38.6 frames/us, ``function-05``)
   * - V10
     - The rate was stated as exact and the bench's interval was undefined, so a 58-cycle loop (37.9 frames/us) fails ``limits`` and a 56-cycle one breaks the text
     - Minor
     - Text: at least two frames every 57 cycles; of 32 frames the interval runs from the 8th's last egress word to the 32nd's; the limit has no margin
     - ``limits`` (``function-05``)
   * - V11
     - If the front stage's frame left the encoder's result queue, egress held behind frame A would keep four compressed copies (512 words)
     - Minor
     - Text: a result leaves the queue only when the back stage takes its frame (the RTL pops the queue on the back stage's take), so three copies and 384 words stand
     - ``limits`` (two frames whole behind the held one, ingress stopped inside the next; the ring read 384 words on an instrumented copy, ``function-05``)
   * - V12
     - A ``KEY_ROW`` waiting in the core behind a ring stopped by held egress outlives a 4-cycle ``presetn``, and software's new load from row 0 could take its late answer or be ended by it
     - Major
     - Text: the cut command runs in the core once it can, on the staging taken when its request arrived, before any later access, and gets no answer (the RTL's withdrawn flag), so the new load follows it undisturbed
     - ``apb_reset``: the row-5 ``KEY_ROW`` held by stopped egress, ``presetn``, a new load from row 0, ``ARM`` accepted and frames under the new key (``function-06``)
   * - V13
     - A ``KEY_ROW`` issued while ``presetn`` is asserted is taken after the release and writes the cleared staging registers without an error
     - Minor
     - Text: such an access runs on the staging as ``presetn`` left it (zero), and software writes the staging registers again after ``presetn`` before a command
     - ``apb_reset``: ``KEY_ROW`` 6 of SA 10 set up while ``presetn`` is asserted is answered without ``apb_pslverr`` after the release, and ``ARM`` after rows 7 to 15 and frames under the key with a zero row 6 show that it wrote zeros and counted in the load (``function-08``)
   * - V14
     - A ``KEY_ROW`` cut by the core reset ends with ``apb_pslverr`` after writing its row, while the registers section said such an access does nothing
     - Minor
     - Text: "does nothing" holds for an access that starts during the core reset; an error on a cut access may come with a change
     - ``core_reset`` (``rst_n`` in 29 places of a ``KEY_ROW`` crossing, ``function-04``)

Seventh review
--------------

The plan was reviewed a seventh time for release 1.1, by a reviewer who had
only the requirements and the changed specification: the SRAM clock gates, the
gated SRAM clock branch with its taps, trims and shared branches, the clock
repair's rules for the gates' nets, and the hold margins measured against
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With its clock gated a raw payload macro is enabled in at most a quarter of the cycles, about 0.8 mW against the statement's 3 mW, so the drop would be judged on less macro power than the statement takes, and the 32.4 um array rested on ungated figures
     - Major
     - Sign-off's configuration adds to every copy of each macro the shortfall of its quietest copy on the workload, so each counts at least 3 or 2 mW; the drop and the array were measured again on the gated builds, and the ungated figures are marked as such
     - Sign-off's IR check on release 1.1 at 32.4 and 43.2 um (``power-02``)
   * - W2
     - A gate's enable tied to 1, or the macro's own enable pin tied to 1 behind its gate, changes no output, so such mutants can't be caught
     - Major
     - Text: sign-off replaces a mutant that a proof shows changes no output (a power-saving enable) and sets aside one that only changes a RAM's pins while idle; the mutant draw on the gated RTL is recorded with its verdicts. No bench assertion counts macro clock edges, since the bench is locked
     - ``mutants`` on the release-1.1 RTL (``power-02``); since ``function-08`` the macro models flag an edge on a port whose enable is low and a model that never arms, which catch both mutants, and ``make gate-enable`` is the first's bad input
   * - W3
     - A relay that the clock repair adds on a feed can move an SRAM lead out of its band after routing, and the stage neither retunes nor stops; the gate's limit (57 or 60 ps) and "loads in one place" were undefined
     - Major
     - Text: the gate's own net is judged at 60 ps and the stage stops on a gate-driven net over it; loads in one place are those that the clustering can't split; the stage does not retune, and the own clock check on the routed database fails ``make signoff`` on any lead outside its bands
     - Own clock check on both routed release-1.1 builds; its bad input ``b0-route-04`` fails the SS band (``power-02``)
   * - W4
     - The budget table had no row for the path into a gate's enable, which is shorter than the data pins' by the gate's setup and delay; the text said the gate ran "the branch's delay" ahead of the pin
     - Minor
     - Table row "Register to SRAM clock gate enable" (about 630 ps); wording fixed to the gate's own delay; the SRAM rows' OCV share is stated
     - Sign-off's gating checks at SS and FF in both modes (``release-1.1``)
   * - W5
     - At the stated SS/FF ratio of 1.9 the SS band of 50 to 105 ps admits only about 26 to 55 ps at FF, so the FF band of 20 to 80 ps never decides
     - Minor
     - Text: the SS band decides; the FF band stays as the tree's own skew bound round the aim
     - Own clock check (``power-02``)
   * - W6
     - The payload-buffer zone was already at 55.0%, and the change adds gates, feeds and trims beside the payload macros
     - Minor
     - The measured hold margins take about a third of the hold buffers out, and the zones are given on the routed builds
     - Own floorplan check on release 1.1 (``power-02``)
   * - W7
     - With taps one level earlier a north-row two-port macro may need a tap over 200 um away, where one relay halfway leaves two halves over 100 um; branch buffers could be taken for taps; a branch out of band after the rounds did not stop anything
     - Minor
     - A relay every 80 um and taps up to 240 um; taps are found once, before any branch is hung; the clock check, not the tree stage, stops the build
     - Tree stage logs and the own clock check on both routed builds (``power-02``)
   * - W8
     - The hold margins rest on one ungated A0 sample with 0.3 ps to spare, and 5 + 2.1 ps exceeds the 7 ps on estimated wires
     - Minor
     - Release 1.1 kept the margins of ``hold-01`` without measuring them again, although this row said otherwise. For release 1.2 they were measured on the gated builds of both revisions with ``make hold-study`` and ``make b0-hold-study``: sign-off read at most 4.69 ps less than the flow's extraction on the fed endpoints, and the estimates moved by up to 2.88 ps (p99) near the margin, so the margins are 5 ps extracted and 8 ps estimated. Hold at SS keeps far more than at FF, so FF sets them
     - ``hold-02`` (release 1.1's builds rebuilt from ``f60dd0a``)
   * - W9
     - The model's read-and-write row check can no longer arm, gate-level runs have none, and the arming rule of the wrapper's copy was undefined
     - Minor
     - Text: the arming rule; no run turns it off, since scan shift runs only on netlists; the locked model's check should count on ``wclk`` or go at the next change of the bench; gate-level runs stay without it
     - ``make row-collision`` (``power-02``). Since ``function-08`` the check is the model's own, armed on the enables in every run on the RTL, in mutant runs and on both netlists, and the wrapper's copy is gone
   * - W10
     - "The bench passes with the gates" named no run, several delays were unmeasured, and the new SS band was never seen to fail
     - Minor
     - Runs named in the text; the clock check fails the SS band on ``b0-route-04``
     - ``power-02``
   * - W11
     - The test enable of the gates that the RTL instantiates had no stated connection and no test: tied low and left so, a macro would be clocked in shift only when its chain-driven enable is 1
     - Minor
     - The scan step moves every gate's test enable, these included, to ``scan_en``; the floorplan check in CI now holds every clock gate's test enable to ``scan_en``, and its bad input cuts one
     - ``make check-floorplan`` and ``check-floorplan-bad`` in CI

The band change that followed the seventh review (the SS floor from 50 to 45 ps)
was reviewed once more on its own, by a reviewer with only the requirements and
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The floor also sets hold into the macros at FF, and the reason gave only read slack: a payload macro at 46 ps SS would take hold buffers in a zone with no room
     - Major
     - Text: the hold into every macro at FF after repair is given (21.6 ps worst, 23.7 and 41.0 ps into the two low macros), and the zones are given on the routed builds
     - ``flow/sram_paths.tcl`` at FF and the own floorplan check on release 1.1 (``power-02``)
   * - X2
     - A write clock pin launches no read, so read slack says nothing of table bank 3's ``wclk``
     - Minor
     - The paths into each macro (setup at SS, hold at FF) are given beside the reads, and they cover the ``wclk`` inputs
     - ``flow/sram_paths.tcl`` (``power-02``)
   * - X3
     - With the gate's own delay the SS/FF ratio is nearer 1.9 times plus an offset, so a pin at 45 ps SS may sit under 20 ps at FF
     - Minor
     - None in the text: the clock check judges both bands on every routed pin, so such a pin fails there
     - Own clock check on both routed builds (``power-02``)
   * - X4
     - The read row of the budget table takes no 5% OCV from the logic
     - Minor
     - None in this release; the row is a planning figure and sign-off times every read path with OCV
     - Sign-off's ``slack``
   * - X5
     - The FF aim of 50 ps lands near the SS ceiling, which has little room, while the floor gained 5 ps
     - Minor
     - None: the tree step aims at 55 to 100 ps at SS and weighs a ps outside that four times a ps of FF miss; the routed leads are given
     - Own clock check (``power-02``)
   * - X6
     - A share feed may run 100 um without a relay while feeds take one every 80 um
     - Minor
     - None in this release; no routed share feed was over the clock repair's limit on either build
     - Clock repair logs and the own clock check on release 1.1
   * - X7
     - The floor applies to B0 on A0's evidence alone
     - Minor
     - The same read and hold figures are given for the gated B0
     - ``flow/sram_paths.tcl`` on B0 (``power-02``)

Eighth review
-------------

The plan was reviewed an eighth time for release 1.2, by a reviewer who had only the requirements and the changed
specification: the tree builder's settings, the SRAM branch rule with every figure derived in a table, the clock
repair as a guard, and the hold margins from the study on the gated builds. The reviewer read the text before the
release builds, so the figures of release 1.2 were not yet in it; each row says what the release runs gave.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - The repair reads slews at TT only, so a net at 56 ps at TT passes while it may be 70 to 80 ps at SS
     - Major
     - None in the text. The statement of work asks sign-off's slew check, which judges every pin against the
       libraries' limits at SS, TT and FF; the 60 ps at TT is the plan's own, tighter rule for the tree, and the own
       clock check reports the worst tree pin at every corner in both modes
     - Sign-off's ``electrical`` and the own clock check on both release builds (``release-1.2``)
   * - Y2
     - The FF aim of 50 ps lies near the top of the SS aim, so a branch kept within the tolerance at FF can leave
       the SS aim, and the search may stop at a reach with no tap inside the SS aim
     - Major
     - A tap that keeps the SS aim now always wins over one that does not, and a branch counts its SS miss in full.
       Aiming at the SS band's centre was not tried in this release
     - Own clock check: every SRAM pin of both revisions in both bands (``tree-02``, ``release-1.2``)
   * - Y3
     - The share fallback is triggered by the FF miss, and a sharer 60 um from a host at the aim lands under the SS floor
     - Major
     - None in the code: a share is taken only where the predicted lead beats the branch's own by the tolerance.
       No branch of either release build shares
     - The tree stage's log (``tree-02``)
   * - Y4
     - The repair may split a trim net, which moves a lead under its floor, and a copy shifts the driver's other loads
       unreported
     - Major
     - The repair now stops on a feed, relay or trim net instead of editing it, and reports each edit with the
       arrival that it moves on the loads it takes. A copy's effect on the driver's other loads is not reported. The
       own clock check runs on the final database in ``make signoff``
     - The repair's log on release 1.1's B0 (seven edits, moves of -43.2 to +30.2 ps) and on release 1.2 (no edit)
   * - Y5
     - The lead is taken against the registers' mean, not the registers on each macro's own paths
     - Major
     - None in this release. Sign-off's slack check times every path into and out of each macro with its own clock
       arrivals and 5% OCV, so the lead is a planning measure and the paths are checked one by one
     - Sign-off's ``slack`` (``release-1.2``)
   * - Y6
     - The FF band never decides, since the SS band's image at FF is narrower, so it does not bound hold's cost
     - Major
     - None in this release: the FF band stays as the own check's bound and the hold study counts the buffers by cause
     - ``make hold-study`` (``hold-02``)
   * - Y7
     - The figures rest on release 1.1 data, mostly A0's, and several margins are thin (52 against 52.8 ps, 5 against
       4.69 ps, a tolerance under the 5.7 ps error)
     - Major
     - The release record gives release 1.2's tree-stage and routed leads and slews for both revisions against the
       same figures
     - ``tree-02``, ``release-1.2``
   * - Y8
     - Two branches can swap taps every round, and the best choice seen per macro may combine into a set never timed
     - Minor
     - None in the code; the log gives the moves of each round, and the final offsets are timed after the restore
     - The tree stage's log
   * - Y9
     - The cap of four branches counts branches, not load, and no tap net's slew is checked after hanging
     - Minor
     - The tree stage now reports every tap net's slew after hanging; the routed tree needed no edit
     - The tree stage's log (``tree-02``)
   * - Y10
     - The branch model has one fed delay whatever the feed's length, and a direct figure unused without direct branches
     - Minor
     - The model is now the branch's own part plus 0.30 and 0.48 ps per um of feed and the trims' delay, and direct
       branches and their figure are gone
     - The tree stage's log: far fewer moves after the first choice (``tree-02``)
   * - Y11
     - The 80 um comes from one load at a feed's end, not from nets of many loads; a run is cited for a figure it
       does not hold
     - Minor
     - The citation is corrected. The tree's nets are judged routed, where no edit was needed
     - Own clock check, repair log (``release-1.2``)
   * - Y12
     - 5 + 2.14 ps is rounded down to 7
     - Minor
     - Both estimated stages take 8 ps
     - ``hold-02``

Ninth review
------------

The plan was reviewed a ninth time for release 1.3, by a reviewer who had only the requirements and the changed
specification: the spare-cell rule. The reviewer read a first draft with 27 spares a cluster of the smallest sizes
on a grid of six by four, derived without slew. The rule was then changed as the rows say, before either base was
built with it, and the counts were raised to 39 spares a cluster once the A1 change, mapped onto the mix, was seen
to spread over five clusters and miss setup on their wires.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - The statement of work asks for no stepping or spare cell, and says that every cell serves the function
     - Major
     - The plan now states the steppings of release 1.3 that the spares serve, and names the spares as the one
       exception to that rule, with their area reported apart and judged against no target
     - Own floorplan check, which reports every figure with and without the spares
   * - Z2
     - The pitch was derived at a 20 ps input slew; with slews a change adds 246 ps at the 52 um reach, and reaches
       200 ps at about 40 um
     - Major
     - ``flow/spare_reach.py`` now times each stage at its own slew and load. The gates are of the x1 and x2 sizes,
       the reach is 46 um from an INVx1, and the grid is seven by five, with every point of the rows within 49.0 um
       of a cluster (46 um but at the ingress strip's west edge, which is kept clear of spares)
     - ``spare_reach.py``; the A1 and B1 changes at sign-off (``eco-a1``)
   * - Z3
     - NOR2xp33 and NOR3xp33 spares break the 320 ps slew limit at about 40 um, and a tap slows the paths already on
       the tapped net
     - Major
     - No spare is smaller than x1. The tap's cost is printed by ``spare_reach.py`` (46 ps at the INVx1's reach), and
       sign-off times every path on a tapped net
     - Sign-off's ``slack`` and ``electrical`` on A1 and B1 (``eco-a1``)
   * - Z4
     - A median slack lets half of a unit's paths miss, and ``sa_context``'s 104 ps is under the change's cost at its
       nearest cluster
     - Major
     - The rule no longer argues from medians. Each change is judged at sign-off against the slack of the paths it
       joins, and takes the register's output or the BUFx2 on a long wire. ``sa_context`` now has a cluster within
       11 and 28 um of its registers' median on A0 and B0
     - Sign-off of each stepping
   * - Z5
     - Leaving spares out of zone density hides a zone that reaches 55.4% with them
     - Major
     - The floorplan check gives each zone's worst density with the spares beside the judged figure; the bases of
       release 1.3 are built with the spares, and their figures replace the earlier ones
     - Own floorplan check on both bases (``release-1.3``)
   * - Z6
     - A used spare joins no chain, the base's patterns no longer hold for the stepping, and the used flip-flop is an
       uncontrolled source in capture
     - Major
     - The plan now says that only the chains' order and length (the flush) carry over, that each stepping gets its
       own patterns with the used flip-flops outside the chains, and that their coverage loss is listed
     - Own scan shift check on A1 and B1 (``eco-a1``)
   * - Z7
     - A used spare clocked from a gated leaf misses events outside the gate's cycles, and its clock wire is unbounded
     - Major
     - The ECO takes the leaf of a register written in every cycle, and the script stops if a clock gate drives that
       leaf. The leaf's slew and skew are judged by sign-off and the own clock check
     - The ECO's report and the own clock check on A1 and B1 (``eco-a1``)
   * - Z8
     - The point north of the notch lies 52 um from its centre, not within 45.6 um
     - Minor
     - The floorplan stage now measures the farthest point of the rows from its nearest placed cluster
     - The floorplan stage's log
   * - Z9
     - Wire resistance given as 0.04 ohm per um
     - Minor
     - Corrected to 41 ohm per um, with the source of the values named
     - None needed
   * - Z10
     - The mix counts the AO22x1 twice and leaves out the inverters that a QN-only flip-flop needs
     - Minor
     - The table now lists the read-mux cells apart and four inverters, and the plan notes the QN output. The A1
       change was mapped onto this mix by synthesis (``eco-a1``)
     - ``eco-a1``
   * - Z11
     - The tie cell drives 60 inputs, with no limit stated
     - Minor
     - The plan gives the tie's load (89 pins, about 45 fF); it is a constant net, and sign-off's electrical check
       judges its capacitance and fanout on both bases
     - Sign-off's ``electrical`` on A0 and B0 (``release-1.3``)
   * - Z12
     - The cluster table can't be checked without the clusters' numbering and places
     - Minor
     - The plan gives the numbering, and the floorplan stage prints every cluster's site and its offset
     - The floorplan stage's log
   * - Z13
     - 46,000 cells instead of the placed count, no Vt named, claims without runs, two faults in one bad copy
     - Minor
     - The share is against release 1.2's 85,700 placed cells, the spares are RVT, and the claims name their runs.
       The one bad copy stays, and the check must name each of its two faults
     - ``make check-floorplan-bad``

Tenth review
------------

The plan was reviewed a tenth time for release 1.4, by a reviewer who had only the requirements and the changed
plan: the per-frame budget of incompressible frames, the planned size against the measured counts, the hold margins
of the study on release 1.3's bases, and the fourth reach of the SRAM branch. The reviewer read the text before the
release's sign-off runs. The rows give what was done about each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AA1
     - The incompressible rate of 4,203 MB/s is derived, and no run measures it
     - Major
     - The bench's ``limits`` run now sends 32 raw frames of 2,048 bytes back to back, checks that each leaves raw,
       and fails above 24 x 536 cycles from the 8th frame on. It measured 536.0 cycles a frame, 4,203.4 MB/s
     - ``limits`` run (``function-11``)
   * - AA2
     - The framer's loop sets the rate until a copy saves about 78 bytes, not whenever the payload compresses
     - Minor
     - The budget now gives the loop as 23 cycles plus one a chunk, and the point where the ingress port's 516 cycles
       take over
     - None needed
   * - AA3
     - The data flow's 4.4 GB/s is the engine's block rate, which raw frames do not sustain
     - Minor
     - The data flow now gives 4.4 GB/s as the payload path's peak and points to the per-frame budget
     - None needed
   * - AA4
     - The unit table sums to 70,460 cells, and the text gives 71,000 without the revision
     - Minor
     - The text gives 70,975 cells with the top level's glue and the synchronizers, from A0's RTL
     - None needed
   * - AA5
     - A0 misses the 1.5-times bar by 2.2%, not its planned size
     - Minor
     - Reworded
     - None needed
   * - AA6
     - A1 and B1 count fewer cells than their bases, though a stepping only adds spares
     - Major
     - The plan now says that each revision's size is its own synthesis of its RTL, which moves by a few hundred
       cells between runs, and that the spare cells are placed in the floorplan and are not in that netlist. The
       steppings' layouts keep their bases' cells, as sign-off's frozen check shows
     - Sign-off's ``size`` and ``frozen`` on A1 and B1 (``release-1.4``)
   * - AA7
     - A0's miss is accepted after one alternative, while both revisions must pass sign-off
     - Major
     - Open. A0 and A1 are not signed off: their sign-off reads OPEN on ``size``, the rows stand in
       ``signoff/pending``, and the README says so. Meeting the bar needs RTL changes to the largest units, which this
       release does not make
     - ``signoff/pending``; README
   * - AA8
     - The 1.5-times bar and "buffers and ties aside" are not in the statement of work
     - Minor
     - The plan names the locked limit files that set the planned size, and the bar is sign-off's
     - None needed
   * - AA9
     - Larger hold margins add buffers in zones that stood at 55%
     - Major
     - The zones were measured on the rebuilt bases with the new margins: A0's worst is 54.0% (two-port cluster) and
       the payload buffers' 53.1%
     - Own floorplan check on A0 and B0 (``release-1.4``)
   * - AA10
     - The margins come from release 1.3's bases and only from fed endpoints
     - Minor
     - ``make hold-study`` was run again on release 1.4's A0 (``release-1.4``). Unfed endpoints are judged by sign-off's
       hold at FF
     - Sign-off's ``slack`` on the four revisions
   * - AA11
     - 244 um lies beyond three spacings, so the 43.7 ps could not come from that tap, and the new lead is not given
     - Minor
     - The plan names the second-level tap that gave 43.7 ps and the root net's 37.9 and 71.6 ps with the fourth
       reach
     - Own clock check on B0 (``release-1.4``)
   * - AA12
     - The order of the stop rule and the fourth reach is not stated
     - Minor
     - The plan states that the fourth reach is searched only when the best of the first three lies outside the aim
       band, in the first choice and in every round, by the same comparison
     - None needed
   * - AA13
     - The wire slope was fitted on branches of 40 to 200 um, and the fourth reach goes to 320 um
     - Minor
     - Not refitted. Each round measures the branch as built, and the own clock check judges the routed lead
     - Own clock check on B0 (``release-1.4``)
   * - AA14
     - A branch from a first-level tap shares little of the tree, so OCV falls on more of its path
     - Minor
     - Sign-off times every path into the macro with its derate, and the own clock check gives its lead at SS and FF
     - Sign-off's ``slack`` on B0 and B1 (``release-1.4``)

Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives the failing case they worked, its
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
     - ``workload`` prints ``ingress_mbyte_per_s`` (goal at least 3,200)
   * - R3
     - Sequence wrap, and a core reset that restarted sequence numbers under a kept key, repeated GCM nonces
     - Critical
     - An SA whose next number would be 2^32 - 1 is exhausted and only ``ARM`` clears it. A core reset disarms every SA
     - ``seq_wrap`` (exhaustion, interrupt, then a core reset with traffic on an SA not re-armed)
   * - R4
     - A0 sized to 50% on synthesized area left B0 at 54.35% before repair
     - Critical
     - The outline is fixed at RTL freeze from A0's routed area, so A0 rounds to 50% and B0's estimate to 54% or less
     - Open: the utilization script on A0's routed database at freeze
   * - R5
     - Unwritten table banks gave X into the decision, and a reset in mid-frame left entries that came back within 32 frames
     - Major
     - The banks are scrubbed empty in 128 cycles after every core reset release, with ``ingress_ready`` low
     - ``core_reset`` (64 frames compared after a mid-frame reset), and the four-state run after reset (open)
   * - R6
     - With synchronous resets and registered ready, a reset arriving mid-cycle let a port complete one more transfer
     - Critical
     - Ready and valid outputs are cleared one cycle before the logic behind them is reset (see S1 for how)
     - ``core_reset``, ``apb_reset`` and ``reset_pair`` assert that no handshake completes in reset
   * - R7
     - An APB access to core state hung while the core was held in reset, or replayed after its release
     - Major
     - The core reset is synchronized into ``pclk``; core accesses then end at once with ``apb_pslverr`` and a waiting request is withdrawn
     - ``reset_pair`` (core reset in each cycle of one crossing)
   * - R8
     - The 84 um macros of the key tier and the payload buffers overlapped by 13 um where they shared columns
     - Critical
     - Each 84 um group has columns of its own and the height is at least about 160 um
     - The floorplan script's macro legality and zone density report (``runs/``)
   * - R9
     - The unit estimates gave far more cells than the planned 46,000, and the scan swap adds area after sizing
     - Major
     - Per-unit estimates in ``plan.rst``, the outline sized on scan-swapped, tapped area
     - The first synthesis's per-unit cell table (``runs/``)
   * - R10
     - The grid assumed 48 mW of macros, while the macros' Liberty charges 53 to 71 mW for twelve busy two-port macros
     - Major
     - Macro power from sign-off's workload figure, with the specification's 3 mW and 2 mW as a floor
     - Open: sign-off's power and IR on the workload
   * - R11
     - The decision loop as first drawn held about 27 gate levels against about 20 that fit, and FF hold at the SRAMs was near -2 ps
     - Major
     - Work for every possible advance moved a cycle earlier, B0's comparison registered in the lanes
     - Placed timing of the decision loop with its 10% reserve (``runs/``); SRAM input hold at FF open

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

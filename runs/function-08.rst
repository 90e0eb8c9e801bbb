function-08: the bench's clocks at a value, KEY_ROW cases at both resets and the macro models' own checks
========================================================================================================

The bench and the macro models were opened for one change, which adds checks and stimulus and removes none. The
design's function is unchanged. The one RTL edit takes the simulation-only row check out of ``sram_2p_128x64``,
because sign-off's design rule keeps ``translate_off`` out of the RTL and the two-port model now does that check
in every run. The twelve runs keep their names and figures (``workload`` 4,349 MB/s, ``limits`` 38.6
frames/us).

The bench
---------

``clk``, ``pclk``, ``rst_n`` and ``presetn`` are declared at 0, as ``function-07`` proposed, so no start state
gives an edge at time 0. We checked it on ``apb_reset``, which prints how many cycles after egress is held
ingress stops. Both benches were built as sign-off builds them, and the random starts used
``+verilator+rand+reset+2``:

.. list-table::
   :header-rows: 1

   * - Start
     - Committed bench
     - Changed bench
   * - Zero
     - 851
     - 851
   * - All ones
     - 848
     - 851
   * - Seeds 1, 2, 3, 7 and 8
     - 848
     - 851
   * - Seeds 4, 5 and 6
     - 851
     - 851

With the changed bench all twelve runs pass from the zero start, all ones and seeds 1 to 3, and the figures and
the lines that ``apb_reset`` and ``core_reset`` print are the same from every start.

Three cases were added:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Outcome checked
   * - ``apb_reset``
     - ``KEY_ROW`` 6 of SA 10 set up in an 80 ns ``presetn`` once the APB port has stopped, with the master outside
       the reset (review V13)
     - Answered without ``apb_pslverr`` after the release, staging reads 0, rows 7 to 15 and ``ARM`` accepted,
       three frames under the key with row 6 at zero match the model
   * - ``apb_reset``
     - Rows 0 to 4 of SA 12, egress held until ingress stops, row 5 held in the core and cut by ``presetn``, row 6
       on staging written after the reset, then egress released
     - Row 5 unanswered, row 6 waits while egress is held and is then answered, rows 7 to 15 and ``ARM``
       accepted, three frames under the key with row 5 as staged before the reset match the model
   * - ``core_reset``
     - ``rst_n`` at 0.3 ns after the setup edge of row 15 of SA 6 (after rows 0 to 14), then at a random point in
       each ``pclk`` cycle of the access, 7 places
     - ``ARM`` refused after every reset, answered or not, then a load from row 0 arms and carries three frames

The runs print::

    [39666.133 ns] egress held, ingress stopped 846 cycles later
    [86538.217 ns] core reset in 7 places of the last KEY_ROW of a load, answered in 4

Whether a ``KEY_ROW`` cut by the core reset wrote its row can't be seen at the ports: the key can't be armed
until all 16 rows are written again, which rewrites that row. ``doc/interface.rst`` now says so, and says that
a command cut by ``presetn`` writes the value staged for it. Its V13 row named a ``SET_CONTEXT`` command, which
does not exist, and now names ``ARM``. An ``ARM`` set up during ``presetn`` was not run.

``apb_reset`` grew from 37.3 to 53.5 us and ``core_reset`` from 88 to 104 us of simulated time.

The macro models
----------------

Each model flags a clock edge on a port whose enable is not high, and the two-port model flags a read and a
write of one row at the same simulation time. Both arm once every enable of the macro has been low for 32
periods of ``+period_ns``, and fail a run that ends unarmed (``doc/plan.rst``, "Macro models"). The scan-shift
check passes ``+no_macro_checks`` in place of ``+no_macro_collision_check``, and the X check passes
``+period_ns=0.909``. In the scan-shift simulation of A0's final netlist with the checks left on (a probe, not
committed) the models flagged 24 edges without their enable, 8 of each kind of port, and 4 never armed, so the
checks must stay off in shift.

Every run of every build below printed one arming line for each of the 20 models. In eleven runs all arm at
29.997 ns, in the power-up reset. In ``reset_pair`` 16 arm at 29.997 ns (one at 31.815 ns in a start of the
final netlist), in the stretch before the first reset, and the four table banks at 140.895 ns, inside that
reset, from the zero start and from random starts alike. 40 random starts of ``reset_pair`` passed on the RTL
with every model armed.

Bad inputs
----------

The first three are copies of the RTL in a scratch folder, not committed. Each was run on the changed bench
and on the committed one, all twelve runs.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
     - Committed bench
   * - ``sa_context`` keeps ``key_fresh`` through the core reset
     - ``core_reset``: ``core reset 16.150 ns into row 15 of SA 6, ARM after the reset: command 1 on SA 6 row 0
       ended without pslverr``
     - 12 of 12 pass
   * - ``apb_regs`` takes the key row from the staging registers in every cycle, not when the request arrives
     - ``apb_reset``: frame 49 (SA 12, after the cut row 5) differs from the model at byte 40
     - 12 of 12 pass
   * - ``apb_regs`` counts a ``CMD`` write selected during the APB side's reset as taken, so it is refused
     - ``apb_reset``: ``KEY_ROW 6 of SA 10 issued in presetn ended with pslverr``
     - 12 of 12 pass
   * - ``make row-collision`` (``lz_window`` without its even guard)
     - ``close_match`` at 2,617 ns: ``u_window.u_even.u_macro: read and write of row 1 in one cycle``
     - Failed on the wrapper's copy
   * - ``make gate-enable`` (``sram_sp_256x128``'s gate enable tied to 1)
     - ``config`` at 30 ns: ``u_raw.g_macro[0].u_sram.u_macro: clk rose with ce_in 0``
     - No target
   * - The bench run without ``+period_ns``
     - At 0 ns: ``no +period_ns, so the macro check can't arm``
     - No such check

Mutants and coverage
--------------------

``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` on A0, and on B0 with its sources from ``make
b0-src``. The draw did not move. "Before" is the committed bench on this draw for A0, and ``power-02`` for B0.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 before
     - A0 after
     - B0 before
     - B0 after
   * - Mutants caught, all
     - 27 of 30 (one set aside)
     - 29 of 30
     - 27 of 30
     - 29 of 30
   * - Mutants caught, control
     - 19 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - Lines covered
     - 1,488 of 1,495 (99.53%)
     - 1,480 of 1,487 (99.53%)
     - 99.5%
     - 1,480 of 1,487 (99.53%)
   * - Branches covered
     - 743 of 748 (99.33%)
     - 738 of 743 (99.33%)
     - 99.3%
     - 738 of 743 (99.33%)

The lines and branches that went are the wrapper's copy of the row check. Caught now, by the first run that
fails (``close_match`` for all four):

* Mutant 16 (the write gate's enable of lane 0's even window macro stuck at 1): ``wclk rose with wen_in 0`` at
  30 ns.
* Mutant 21, B0's 22 (``wen_in`` of table bank 1 stuck at 1 behind its gate): the model never sees its enables
  low, so it fails the run at its end with ``macro checks never armed``. The enable is high at every edge that
  reaches that macro in every run of the unchanged design, which the armed check shows, so this mutant is caught
  by the arming rule and not by a wrong edge.
* Mutant 96, B0's 97 (the guard of lane 2's even window read removed): ``read and write of row ... in one
  cycle``.
* Mutant 26 of the committed bench's draw (``ce_in`` of a compressed-ring macro stuck at 1), which sign-off had
  set aside and redrawn as 30, is now caught like mutant 21.

Mutant 5, both draws, survives: the lost reset of ``u_framer.ev_compressed``. Its inputs clear at the first edge
of the core's logic reset and its counter stays in reset through every edge, so it shows only with a logic reset
of one edge, from an ``rst_n`` far below its 60 ns minimum, for which the interface gives no outcome.
``signoff/pending`` has it.

Gate level
----------

Sign-off's gatesim check, ``-j 4``, on the release builds in ``/var/cache/galaxite_build`` (read only) through
copies of the configurations whose ``[files]`` name them. A0's ``final.def`` begins its SHA-256 with
``cafa5912``, its ``synth.v`` with ``c1a14d36``; B0's with ``c42f2e66`` and ``4d6f39ab``.

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
     - Time
   * - Gatesim, synthesized and final netlists, three random starts and all ones
     - A0
     - 24 of 24 items, 96 runs, 20 arming lines in each
     - 780 s
   * - Gatesim
     - B0
     - 24 of 24 items, 96 runs, 20 arming lines in each
     - 798 s

On A0's final netlist ``apb_reset`` took 48 to 52 s and ``core_reset`` 88 to 97 s per run, four at a time on a
machine with a load of 20 to 27; both print the RTL's lines and figures from every start.

The project's own checks with the models, on A0's release build: ``make scan-shift SCAN_STAGE=final`` passed (16
chains, 16,492 flops), ``make xprop`` on the placed and on the final netlist passed with every model armed in the
RTL and the netlist runs, and ``make xprop-bad`` still fails on ``egress_valid``. The bench's twelve runs in the
four-state simulator (``tests/bench/run.sh``) pass. ``make bench-variant`` and ``bench-variant-bad`` work on the
changed bench. ``make macro-duty`` had stopped at its build since release 1.1, because its file lists lacked the
kit's clock gate; with the cell models added it passes, with ingress at 4,349 and 3,238 MB/s and every model
armed in its three runs.

The twelve runs took 9.2 s together in sign-off's bench check on A0 (9.5 s with the committed bench) and 19.6 s
in the last ``make function``, each on a machine with a load of about 20, and 8.1 s in our own build of the same
bench, one run at a time. The longest single run was ``reset_pair`` at 3.9 s.

Not run or not checked
----------------------

* A ``KEY_ROW`` cut by ``presetn`` at a place where the bench can't tell whether it reached the core; the held
  row is the one place where it knows.
* The rows' contents after a ``KEY_ROW`` cut by ``rst_n``, which the ports can't show.
* Sub-minimum resets, so mutant 5 stays.
* ``tests/unit/frame`` and ``tests/unit/top`` do not build since release 1.1 (the kit's clock gate is missing
  from their file lists) and would also need ``+period_ns`` now. Nothing runs them, and they were not mended.
* ``make own-power``, and the own checks on B0's build.
* B0's function checks ran on the models before a change to their comments alone; A0's were run again on the
  final commit (``make function``).

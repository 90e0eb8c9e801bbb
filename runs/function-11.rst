function-11: the sustained rate of incompressible frames (review finding AA1)
=============================================================================

The plan derives that back-to-back frames whose 2,048-byte payloads do not compress, and so leave raw at 2,112
bytes, take 536 cycles each because of the framer's back-stage loop (``doc/plan.rst``, Per-frame cycle budget).
No run measured it. This run adds the case to the testbench's ``limits`` run. The RTL was not changed.

The case
--------

After the minimum-frame case, the ``limits`` run sends 32 frames with random 2,048-byte payloads, back to back,
on SA 0 and 1 in turn, with ``egress_ready`` high throughout. It counts the clk cycles from the last egress word
of the 8th frame to that of the 32nd, as the minimum-frame case does, and waits for the block to go idle. It
then prints the cycles a frame and the payload rate, and fails if the 24 frames took more than 24 x 536 = 12,864
cycles. The line is printed without the ``FIGURE`` prefix, so sign-off records no figure from it and it is read
from the run's log.

That every one of these frames went out raw is checked twice. The reference model must decide raw for each
frame when its first word goes in, and the bench's egress decoder must see no compressed frame (next header
``6C``) among them. It does not rest on the payloads being random alone.

Result
------

``signoff run signoff/galaxite_ice.toml --only bench -j 4``, with its own ``--out`` outside the work tree, on
commit 11978b2::

    PASS  bench        16 of 16 items passed, 37 s
    figures: bench_ingress_mbyte_per_s=4349 bench_minimum_frames_per_us=38.6

The ``limits`` log holds::

    FIGURE minimum_frames_per_us 38.6
    incompressible frames: 536.00 cycles a frame, 4203.4 MB/s
    [33368.217 ns] 79 frames compared, 2 of them decompressed by the bench
    BENCH PASS

The 24 frames took 12,864 cycles, exactly the plan's 536 a frame, and 2,048 bytes in 536 cycles of 909 ps give
4,203.4 MB/s. The same check on the commit before (2fea645) gives the left column.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2fea645
     - 11978b2
   * - Bench
     - 16 of 16
     - 16 of 16
   * - ``limits``, simulated
     - 17.1 us
     - 33.4 us
   * - ``limits``, frames compared
     - 47
     - 79
   * - ``limits``, run time of the built bench
     - 0.35 s
     - 0.93 s
   * - All twelve runs (sign-off's ``rtl_simulation_s``)
     - 9.0 s
     - 11.8 s
   * - ``bench_ingress_mbyte_per_s``, ``bench_minimum_frames_per_us``
     - 4,349, 38.6
     - 4,349, 38.6

The longest run is still ``apb_reset`` at 137.8 us, under the bench's watchdog of 250 us, and the twelve runs
stay well under the 40 s that sign-off asks of them together.

Bad inputs
----------

Both were built from a scratch edit of the bench with ``tests/bench/run.sh`` and ``tools/verilator_run.sh``,
``limits`` alone, and then put back. With the bound at 24 x 535 cycles the run failed::

    [26458.217 ns] ERROR 24 incompressible frames took 12864 cycles, more than 12840
    BENCH FAIL: 1 errors

With the 21st of the 32 frames made compressible, both raw checks failed and the cycle bound did not, because a
shorter frame only speeds the run up::

    [26328.217 ns] ERROR incompressible frame 20: the model sends it compressed
    [26328.217 ns] ERROR 1 incompressible frames left compressed
    BENCH FAIL: 2 errors

``tools/verilator_run.sh`` stops on the bench's width warnings, which sign-off's own build lets pass, so these
runs passed it ``-Wno-fatal``.

Steppings
---------

``eco/a1/irq_drop.patch`` still applies with ``patch -p1 --dry-run --fuzz=0`` to a copy of the changed sources,
and on top of ``eco/b0/lazy.patch``, with line offsets alone, so it was not regenerated.

Not run or not checked
----------------------

* Coverage, mutants and ``gatesim``, and the benches of B0, A1 and B1. The patch was only applied, not run.
* The twelve runs in the four-state simulator (``tests/bench/run.sh`` with the simulator of ``tools/``).
* Other seeds, other clock periods and ``egress_ready`` below 100%. The bound is the plan's figure with no
  margin, so a loss of one cycle a frame fails the run. There is no lower bound, so a faster loop passes
  silently.
* The README's targets table still calls the incompressible rate derived, and ``doc/design_review.rst`` still
  gives AA1 as open. Neither was changed here.

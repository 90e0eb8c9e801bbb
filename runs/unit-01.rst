unit-01: the six unit benches back on today's RTL and in make unit
==================================================================

The unit benches under ``tests/unit`` had not been run by any target. The frame bench and the smoke test no
longer built, because release 1.1 put a clock gate of the kit (``ICGx8DC_ASAP7_75t_R``, through ``clock_gate``)
into each SRAM wrapper, and release 1.2's macro models want the bench's clock period before their checks arm. The
other four still built. ``make unit`` now runs the model self-test and all six benches. All seven pass from an empty
build folder in 157 s, so the target stays in ``make ci``. No RTL was changed.

Runs
----

Both targets ran in a fresh clone of ``unit-13`` at ``97ffc3b`` with an empty ``build/``, one after the other,
on two threads::

    make unit        unit: 7 passed, 0 failed     157 s (2 min 39 s with make)
    make unit-bad    unit_bad: the ghash bench fails on tests/cases/ghash_sum_or.patch as it must     20 s

.. list-table::
   :header-rows: 1

   * - Bench
     - Result
     - Time (s)
     - What it printed
   * - ``model``
     - pass
     - 17
     - 80 passed, 0 failed
   * - ``apb``
     - pass
     - 9
     - ``APB PASS`` at ``clk_ns`` 0.909 (170 commands, 40 key rows) and 25 (127 commands, 1 key row)
   * - ``aes``
     - pass
     - 22
     - 14 passed, 0 failed; four jobs of 130 ring blocks in 2,081 cycles
   * - ``ghash``
     - pass
     - 18
     - 12 passed, 0 failed
   * - ``lz``
     - pass
     - 40
     - 162 frames checked and 0 errors for each of ``LAZY`` 0 and 1 at seeds 1, 2 and 3
   * - ``frame``
     - pass
     - 25
     - ``FRAME TB PASS``, 168 frames out, ``framer_cycles_per_2048_frame`` 536.0, four macro models armed
   * - ``top``
     - pass
     - 26
     - ``SMOKE PASS``, all 20 macro models armed

A second ``make unit`` in the same folder took 13 s, because every build is kept and Verilator skips one whose
sources, by their content, and options are unchanged.

The bad input
-------------

``make unit-bad`` copies the sources into ``build/unit_bad``, applies ``tests/cases/ghash_sum_or.patch``, which
turns ``assign sum = acc_q ^ block`` in ``ghash.sv`` into an OR, and runs the GHASH bench through the same runner.
The runner reported ``ghash: FAIL`` and exited 1, and the bench failed four of its twelve checks::

    FAIL: twelve messages of 1 to 12 random blocks equal the bitwise GF(2^128) reference
    FAIL: twelve messages with random gaps between blocks
    FAIL: corner operands with H all ones
    FAIL: a new start in mid-block clears the accumulator

The GCM test case 14 tag still matched, because its second block's bits meet few set bits of the accumulator.

What changed in each bench
--------------------------

.. list-table::
   :header-rows: 1

   * - Bench
     - Change
     - Why
   * - ``frame``
     - ``rtl/clock_gate.sv`` in the file list, the kit's cell models from ``checks/cell_models.py``, ``+period_ns=10``
     - The wrapper's gate and its cell were missing, and the macro models fail a run that never arms
   * - ``frame``
     - The held egress word's flag is cleared in reset
     - From an all-ones start it was left set, and the check fired at 55 ns on the first cycle after reset
   * - ``top``
     - Cell models, ``+period_ns=0.909``, runs through ``SIM`` on the design's file list
     - As ``frame``; the script called the simulator itself
   * - ``top``
     - Header bytes summed at 32 bits before the cast to a byte
     - A width warning, which the wrapper keeps fatal; the bytes are the same
   * - ``apb``
     - ``files.f``, runs through ``SIM``, both clocks from one build as plusargs
     - The script called the simulator itself
   * - ``lz``
     - ``+seed=N`` takes the place of the ``SEED`` parameter, which stays the default
     - One build per revision for three seeds, which took ``lz`` from 3 min 24 s to 40 s. The copy byte counts
       equal those of the parameter runs (``LAZY`` 1: 29,990, 30,958 and 31,444)
   * - ``aes``, ``ghash``
     - A build folder of their own and the top named
     - Kept builds

No check was removed or loosened. ``tools/verilator_run.sh`` now takes plusargs for the run, keeps a build folder
(``SIM_DIR``), builds with sign-off's bench options for unknowns and runs from a random start at seed 1 (``doc/plan.rst``,
"Macro models", has the memories start unknown). The build options that made the time were found on the frame
bench:

.. list-table::
   :header-rows: 1

   * - Build
     - C++
     - Build (s)
     - Run (s)
   * - As before
     - 44 MB
     - 191
     - 0.4
   * - Loops over 100 statements kept as loops
     - 6 MB
     - 44
     - 0.6
   * - Also the C++ at ``-O0``
     -
     - 24
     - 3.5

The last row had the run-time library at ``-O0`` too. ``make unit`` leaves that library at Verilator's default, and
there the frame run took 2.6 s. Before this change the AES bench built in 2 min, GHASH in 27 s and the model
self-test in 47 s, against 22, 18 and 17 s now. The AES, frame and LZ outputs above equal those of the builds
without the options.

What failed or went unchecked
-----------------------------

No committed bench fails. The AES, GHASH and LZ benches keep their behavioural SRAM models, so at the unit level
the wrappers' clock gates and the macro models are exercised only by the frame bench and the smoke test. As a
probe, not committed, the AES bench ran on the RTL wrapper with the kit's gate and the macro model: 14 passed with
all four models armed. The LZ bench on the two-port wrapper and macro model failed at its second frame::

    empty: result len 12 words 1 start 1 compressed 1, want 8 1 1 0

It failed the same way from a zero start, with a behavioural gate in place of the kit's cell and with the macro
clocked straight from ``clk``, while the block testbench passes on the same RTL and models. The cause was not
found. The stand-in and the macro model read and write alike on paper, so the difference lies somewhere we did not
look, in the bench, the model or the design.

From the random start the register test counts one command and one key row more than from a zero start (169
and 39, 126 and 0). The bench's responder counts ``cmd_valid`` and ``kw_valid`` from time 0, and both start high
in the core's random state until its reset synchronizer asserts (``cmd_valid`` at the first ``clk`` edge,
``kw_valid`` at the first three, seen in a copy of the bench that prints them). The bench's checks count runs
per access and passed. In the block, whatever these reach is held in the same core reset, and a key row must be
written again before it is used, so we left it.

The unit benches run only in Verilator; ``SIM`` takes another simulator, which was not tried. The A1 patch
(``eco/a1``) is not in ``rtl/``, so the smoke test checks ``IRQ_STATUS`` bit 0 alone. The stand-in's unknown read
data after a write now draws a random value, but no bad input was run to show that this catches a design that
reads after a write.

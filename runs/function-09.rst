function-09: the drop interrupt of A1 and B1, its testbench cases and the function sign-off
==========================================================================================

A1 and B1 are A0 and B0 with a drop interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 1
(``doc/interface.rst``, Registers). Their sources are A0's, with ``eco/b0/lazy.patch`` for B1, and then
``eco/a1/irq_drop.patch``. The patch's RTL and model hunks (``u_regs`` and the model's ``irq_drop_status``)
are as they came. This run added the testbench's hunks to the same patch, so that the patched bench checks the
interrupt on both steppings while A0's and B0's bench stays as it is. Nothing in the RTL was changed.

What was run
------------

::

    make a1-src b1-src a1-synth b1-synth
    make a1-function        # signoff run signoff/galaxite_ice_a1.toml -j 4 --only lock,design,bench,coverage,mutants
    make b1-function        # the same on signoff/galaxite_ice_b1.toml
    signoff run signoff/galaxite_ice.toml --only bench -j 4 --out build/signoff_bench_a0
    signoff run signoff/galaxite_ice_b0.toml --only bench -j 4 --out build/signoff_bench_b0

``signoff validate`` accepts both new configurations, and ``signoff lock`` passes. The regenerated patch
applies with ``--fuzz=0`` to A0's sources and on top of ``lazy.patch`` (whose one bench hunk lands 868 lines
from its stated place, as it does for B0). The bad inputs below were built with Verilator as
``tests/bench/patched_run.sh`` builds its copies, one run at a time.

The testbench's cases
---------------------

The cases run at the end of ``seq_wrap``, so the bench keeps its twelve runs. Every counter check in every
run now also reads ``IRQ_STATUS`` against the model, and two monitors hold ``apb_irq`` low from edge 5 of
``presetn`` to edge 4 after its release (the reset rule for the APB side's logic) and, while a case expects no
interrupt, in every ``pclk`` cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome checked
   * - An encrypted frame, a clear frame, a clear frame with a wrong CRC and an ordinary frame with a wrong CRC,
       bit 1 enabled
     - Bit 1 stays 0 and ``apb_irq`` low in every cycle (``CRC_ERRORS`` is not a drop counter)
   * - Five drops with bit 1 disabled and bit 0 enabled: a short frame, an ordinary frame with L = 2,052, a
       clear frame with L = 2,116 (``DROP_FORMAT``), an SA not armed and an SA exhausted (``DROP_SA``)
     - Bit 1 set, counters as the model, ``apb_irq`` low in every cycle, then a write of 1 clears the bit
   * - The same five drops with bit 1 enabled
     - ``apb_irq`` rises, and a read of the counter started at that moment already shows the drop; the clear
       takes ``apb_irq`` low
   * - Bits 0 and 1 set together, bit 1 alone and bit 0 alone, each under ``IRQ_ENABLE`` 0 to 3 (bit 0 from an
       SA armed at 0xFFFFFFFE and one frame)
     - ``IRQ_STATUS`` as the model, ``apb_irq`` high exactly when an enabled bit is set, and a write of 1 to one
       bit leaves the other
   * - The cycle rule for each kind of drop (below)
     - Bit 1 set in the cycle in which the counter counts the drop, and a write of 1 in that cycle leaves it set
   * - ``rst_n`` in mid-traffic (12 frames, four of them drops) with both enables and bit 1 set
     - ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0, ``apb_irq`` is low, all counters read 0
   * - ``rst_n`` with bit 1 set, then a short frame offered from the release on
     - The frame is taken in the first cycle of ``ingress_ready``, ``DROP_FORMAT`` reads 1, bit 1 is set, and
       ``apb_irq`` rises once bit 1 is enabled again
   * - ``presetn`` (40 ns) in mid-traffic with bit 1 set and enabled
     - ``apb_irq`` high before it, low from edge 5, high again after the release, and both registers kept
   * - ``presetn`` of 2 us with four drops inside it (the last word of each taken at least 1 us before the
       release)
     - Bit 1 set after the release, counters as the model
   * - ``config``: ``IRQ_ENABLE`` written with 2 and with all ones, ``IRQ_STATUS`` with all ones while clear
     - Reads 2, 3 and 0

The interface gives no cycle in which a drop is decided, so the bench finds it at the ports. A drop's frame
goes to ingress a number of clk cycles before or after a core access starts, and a search on that offset
finds the last one at which a read of the drop counter still misses the drop. That read meets the core in the
drop's own cycle. At that offset, one before it and two after it, a read of the counter, a read of
``IRQ_STATUS`` and a write of 1 to bit 1 are each made with a drop of their own. This rests on a core read and
a core write that start alike meeting the core in the same cycle, a read seeing the registers as they stood at
the start of that cycle and a write taking effect at its end. Each access starts at a ``pclk`` edge that lies
at least 60 ps from a clk edge for its length, so a step of the offset moves it by exactly one cycle. Both
steppings print::

    [55158.217 ns] DROP_FORMAT drop met by core accesses at offsets 2 to 5: counted 0011, IRQ_STATUS bit 1 read 0011, kept by a clear 1100
    [65588.217 ns] DROP_SA drop met by core accesses at offsets 3 to 6: counted 0011, IRQ_STATUS bit 1 read 0011, kept by a clear 1100

The second of the four offsets is the drop's own cycle, where the counter still misses the drop and the clear
leaves bit 1 set.

No drop can come in the literal first cycle after ``rst_n``, since ``ingress_ready`` stays low through the
128-cycle table scrub. The case takes the earliest one that the ports allow.

A simulator quirk
~~~~~~~~~~~~~~~~~

In the first version of the search, its two ends were plain ``int`` locals set before a loop that waits on
clocks and changed inside it. Verilator 5.046 read the values set inside the loop within later loops, but
read back the first values (-200 and 440) in statements after the loop. The ends are now kept in an array,
which reads correctly, and the bench says why. The lines printed above come from the bench with the array.

Bad inputs
----------

Each is a copy of A1's sources in a scratch folder with one change to ``rtl/apb_regs.sv`` (not committed),
run on the patched bench's ``seq_wrap`` and ``config``. All ten fail ``seq_wrap``, first as below, and only
A0's ``apb_regs.sv`` also fails ``config``. The first two fail nowhere but in the cycle search.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure
   * - A clear of bit 1 wins over a new drop in the same cycle
     - ``seq_wrap`` at 51,758 ns: ``a write of 1 to IRQ_STATUS bit 1 at offset 3 of a DROP_FORMAT drop leaves it 0, with the drop not yet counted``
   * - Bit 1 set one cycle after the drop, from a registered drop event
     - ``seq_wrap`` at 52,778 ns: ``IRQ_STATUS bit 1 is 0 at offset 4 of a DROP_FORMAT drop, which the counter read there finds counted``
   * - Bit 1 set by ``DROP_FORMAT``'s event alone
     - ``seq_wrap`` at 7,018 ns (the first check after a ``DROP_SA`` drop): ``after exhaustion IRQ_STATUS reads 00000001, expected 00000003``
   * - Bit 1 set by ``DROP_SA``'s event alone
     - ``seq_wrap`` at 24,288 ns: ``DROP_FORMAT drop of kind 0 with bit 1 disabled IRQ_STATUS reads 00000000, expected 00000002``
   * - ``apb_irq`` from bit 1 without its enable
     - ``seq_wrap`` at 7,238 ns: ``interrupt disabled: apb_irq is 1, IRQ_STATUS 3 and IRQ_ENABLE 0``
   * - Bit 1 without its reset
     - ``seq_wrap`` at 11,408 ns: ``after core reset IRQ_STATUS reads 00000002, expected 00000000``
   * - ``IRQ_ENABLE`` bit 1 without its reset
     - ``seq_wrap`` at 66,748 ns: ``IRQ_ENABLE after rst_n in mid-traffic reads 00000002, expected 00000000``
   * - Bit 1 cleared by a write of 1 to bit 0
     - ``seq_wrap`` at 7,518 ns: ``interrupt cleared IRQ_STATUS reads 00000000, expected 00000002``
   * - Bits 0 and 1 swapped in the read of ``IRQ_STATUS``
     - ``seq_wrap`` at 6,188 ns: ``exhausted IRQ_STATUS reads 00000002, expected 00000001``
   * - A0's ``apb_regs.sv`` (no bit 1) under A1's model and bench
     - ``seq_wrap`` at 7,018 ns: ``after exhaustion IRQ_STATUS reads 00000001, expected 00000003``; ``config`` at 4,008 ns: ``IRQ_ENABLE bit 1 readback reads 00000000, expected 00000002``

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (``function-08``)
     - A1
     - B1
   * - Mutants caught, all
     - 29 of 30
     - 29 of 30
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - Lines covered
     - 1,480 of 1,487 (99.53%)
     - 1,487 of 1,494 (99.53%)
     - 1,487 of 1,494 (99.53%)
   * - Branches covered
     - 738 of 743 (99.33%)
     - 741 of 746 (99.33%)
     - 741 of 746 (99.33%)

The patch adds seven lines and three branches, and all are covered: the uncovered lists of A1 and B1 are
A0's, two lines further down in ``apb_regs.sv``. No mutant of either draw lies in the new logic, so the draws
say nothing about it. The bad inputs above stand in for it.

Mutant 5 survives in both draws, as in A0 and B0: the lost reset of ``u_framer.ev_compressed``. It shows only
with a logic reset of one edge, from an ``rst_n`` far below its 60 ns minimum, for which the interface gives
no outcome (``function-08``).

Run times
---------

The twelve runs' own times in sign-off's bench check, on a machine with a load of 3 to 6:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - A1
     - B0
     - B1
   * - All twelve runs
     - 8.92 s
     - 10.15 s
     - 9.57 s
     - 9.63 s
   * - ``seq_wrap`` (22 us simulated on A0 and B0, 76 us on A1 and B1)
     - 0.50 s
     - 1.57 s
     - 0.47 s
     - 1.71 s
   * - Longest run
     - 2.03 s (``reset_pair``)
     - 2.07 s (``reset_pair``)
     - 2.08 s (``core_reset``)
     - 1.73 s (``core_reset``)

A0 and B0 are the unchanged bench in the bench-only runs above, made right after A1's and B1's function runs.
Both passed 16 of 16 items. ``seq_wrap`` adds about 1.1 s, so all runs stay far below 40 s. A1's function run
took 7 min 11 s (bench 93 s, coverage 99 s, mutants 426 s) and B1's 6 min 56 s (88, 92 and 411 s). The
figures ``bench_ingress_mbyte_per_s`` (4,349) and ``bench_minimum_frames_per_us`` (38.6) are A0's on both
steppings.

Not run or not checked
----------------------

* Gate-level simulation of A1 and B1. The synthesized netlists exist (``make a1-synth b1-synth``), but the
  routed ones come with the layout ECO.
* That bit 1 reads 0 and ignores writes on A0 and B0. The unchanged bench does not look at it. The patched
  bench on A0's ``apb_regs.sv`` reads ``IRQ_ENABLE`` 0 after a write of 2 and ``IRQ_STATUS`` 1 where the
  drops would have set bit 1 (the last bad input), and B0 was not probed.
* The set-and-clear race of ``IRQ_STATUS`` bit 0 against an exhaustion, which neither bench makes.
* The cycle search assumes the 909 ps clock, where a ``pclk`` cycle is 11 clk cycles and 1 ps.
* A drop while a ``rst_n`` is asserted but before its logic reset (edges 1 to 4): its bit is cleared at
  edge 5 with the rest, and no case looks for it in between.

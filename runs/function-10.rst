function-10: commands queued behind a KEY_ROW that presetn cut (issue 26)
========================================================================

A command can reach the core while a ``KEY_ROW`` waits there behind a stopped ring. When ``presetn`` then
drops its request, the core still sees the request for two clk edges after the APB side's fifth edge, and the
command runs if the held ``KEY_ROW`` ends in that window. Before commit f93ed9f the staging registers were
cleared at that same fifth edge, so such an ``ARM`` took SPI, salt and first sequence number 0, and such a
``KEY_ROW`` a row of zeros. The mend holds the staging until one ``pclk`` cycle after the request has fallen.
This run adds the case to the testbench and shows it failing before the mend and passing after it. The RTL was
not changed here.

The cases
---------

Two sweeps close ``apb_reset``. In every step one frame of 2,048 bytes on SA 0 with egress held stops the
ring. A ``KEY_ROW`` is set up and waits in the core, and a ``presetn`` of five ``pclk`` cycles cuts it eight
cycles after its setup edge. Eight cycles after the release the staging is written again and a second command
is set up. Its request reaches the core and waits behind the held one. A second ``presetn`` falls just after
the second ``pclk`` edge from that setup edge and lasts six cycles. Egress is released so that the first clk
edge to take a word lies a given number of clk cycles before that reset's fifth edge. Offset 1 is the last
clk edge before it, and "edge 1 after" is the first one after it. The master keeps both accesses through the
resets, and both must end with ``apb_pslverr`` after the release.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Held command
     - Queued command
     - Offsets
     - Outcome checked
   * - Queued ``ARM``
     - ``KEY_ROW`` row 0 of SA 13 (unarmed, idle)
     - ``ARM`` of SA 14, whose 16 rows were written before
     - 14 cycles before edge 5 to clk edge 5 after it (19 steps)
     - ``SA_ARMED`` tells whether it ran. If it ran, ``SA_SEQ`` must read the staged number and a frame on SA 14
       must equal the model's, told that SA 14 was armed with the staged SPI, salt and number. If it did not
       run, ``SA_SEQ`` must read 0
   * - Queued ``KEY_ROW``
     - ``KEY_ROW`` row 14 of SA 15, after rows 0 to 13
     - ``KEY_ROW`` row 15 of SA 15 (the hash subkey), on a new key in every step
     - 12 to 4 cycles before edge 5 (9 steps)
     - ``ARM`` of SA 15 is accepted exactly when row 15 ran. If it ran, a frame on SA 15 must equal the model's
       with the staged row 15. If not, row 15 is written again, ``ARM`` is accepted and the frame is checked
       the same way

Each sweep must see its command run in some steps and not in others. The bench also fails a step in which the
held command is answered before the reset (the ring still ran) or in which the ports took the first egress
word at another offset than intended. The bench does not look inside the block. It learns whether the command
ran from ``SA_ARMED`` and from whether ``ARM`` is accepted.

Before and after the mend
-------------------------

The old RTL is ``rtl/apb_regs.sv`` of commit 4bc0a97 in a scratch clone of the branch. Sign-off's bench check
stops a run at five errors, so the table comes from the same build run again with ``+max_errors=100``. A bench
built on its own and ``apb_reset`` in the four-state simulator printed the same lines on both RTL versions.

.. list-table::
   :header-rows: 1

   * - Offset
     - ``ARM``, before
     - ``ARM``, after
     - ``KEY_ROW`` 15, before
     - ``KEY_ROW`` 15, after
   * - 14 and 13
     - Armed as staged
     - Armed as staged
     - Not swept
     - Not swept
   * - 12 to 10
     - Armed as staged
     - Armed as staged
     - Ran as staged
     - Ran as staged
   * - 9
     - **Armed with zeros**
     - Armed as staged
     - **Ran, frame differs**
     - Ran as staged
   * - 8
     - **Armed with zeros**
     - Armed as staged
     - **Ran, frame differs**
     - Ran as staged
   * - 7 to 4
     - Not armed
     - Not armed
     - Not run
     - Not run
   * - 3 to 1, and clk edges 1 to 5 after edge 5
     - Not armed
     - Not armed
     - Not swept
     - Not swept

Before the mend the bench fails ``apb_reset`` with 12 errors. At offsets 9 and 8, ``SA_SEQ`` reads 0 and the
next frame on SA 14 carries SPI 0 and sequence number 0::

    ERROR ARM of SA 14 queued behind a cut KEY_ROW, egress released 9 clk cycles before edge 5 SA_SEQ[14] reads 00000000, expected 00000ee0
    ERROR frame 66 (SA 14 after a queued ARM, SA 14, L=240): SPI 00000000, SA has 7e900e1e

At the same offsets of the ``KEY_ROW`` sweep the frame on SA 15 differs from the model's from the first byte
of its ICV on (byte 120 of 140, and 168 of 188). Everything before the ICV matches, so the round keys are right
and the hash subkey is not the staged row. After the mend all 28 steps pass::

    [105338.217 ns] queued ARM cut by presetn at 19 release points, run at 7
    [137408.217 ns] queued KEY_ROW cut by presetn at 9 release points, run at 5

``make staging-clear`` keeps this bad input. It runs ``apb_reset`` on the RTL with
``tests/cases/staging_clear_with_request.patch``, which puts the old clear back, and must see the frame with
SPI 0. It did so here, in 50 s.

Each step meets edge 5 at the clk phase that its place in the run gives it, so every offset was tried at one
phase. The issue reported zeros at 9 cycles, and once at 10, with a stop of four frames. Here it was 9 and 8,
at the phases of these steps.

The bench's own checks were each seen to fail on a scratch copy of the bench. With no wait after the frame
reaches egress, the held row 14 was answered before the reset from the first step of the ``KEY_ROW`` sweep on.
With a wait of 20 cycles it was answered at all 9 steps, and with 50 at none, so the bench waits 200. The
``ARM`` sweep stages four words in that time and passed without the wait. Releasing egress one cycle early
failed the offset check from the first step. A sweep cut at offset 8 failed the check that the command must
run somewhere and not everywhere. A master that drops its access at the reset failed both pslverr checks.

Function checks
---------------

``signoff run signoff/galaxite_ice.toml --only bench,coverage,mutants -j 3`` on the final commit of this
branch, against the same check on f93ed9f (bench and coverage only):

.. list-table::
   :header-rows: 1

   * - Figure
     - f93ed9f
     - This branch
   * - Bench
     - 16 of 16
     - 16 of 16
   * - Lines covered
     - 1,480 of 1,487 (99.53%)
     - 1,480 of 1,487 (99.53%)
   * - Branches covered
     - 738 of 743 (99.33%)
     - 739 of 743 (99.46%)
   * - Mutants caught, all
     - 29 of 30 (``function-08``, before the mend)
     - 29 of 30
   * - Mutants caught, control
     - 20 of 20 (``function-08``, before the mend)
     - 20 of 20
   * - ``apb_reset``, simulated
     - 53 us
     - 138 us
   * - ``apb_reset``, run time
     - 1.0 s
     - 2.9 s
   * - All twelve runs
     - 8.9 s
     - 10.7 s

The branch newly covered is the end of a command other than ``KEY_ROW`` whose request was withdrawn
(``apb_regs.sv``, the ``CORE_COMMAND`` state). Mutant 5 survives as before (``signoff/pending``). The run
times come from a machine with a load of about 15, and the check took 89 s for the bench, 93 s for coverage
and 496 s for mutants. The watchdog moves from 150 to 250 us of simulated time, because ``apb_reset`` now takes
138 us. The figures ``bench_ingress_mbyte_per_s`` (4,349) and ``bench_minimum_frames_per_us`` (38.6) are
unchanged.

The twelve runs also pass in the four-state simulator (``tests/bench/run.sh``), and ``apb_reset`` passes from
a start of all ones and from random starts with seeds 2 and 3, each with the same outcome at every step.

A1 and B0
---------

``eco/a1/irq_drop.patch`` still applies with ``--fuzz=0`` to A0's sources and on top of ``lazy.patch``, with
line offsets alone, so it was not regenerated. ``make a1-function A1_THREADS=3``, with ``build/`` a link to a
folder of our own, passed bench (16 of 16), coverage and mutants: lines 1,487 of 1,494 (99.53%), branches 742 of
746 (99.46%, against 741 in ``function-09``), mutants 29 of 30 and 20 of 20, with mutant 5 the survivor. The
sweeps printed A0's lines. The lock check was not applicable, because this worktree has no ``../shared/lock``.

B0's sources from ``make b0-src`` need no layout, and ``signoff run signoff/galaxite_ice_b0.toml --only
design,bench,coverage,mutants -j 3`` passed with A0's figures: lines 1,480 of 1,487, branches 739 of 743,
mutants 29 of 30 and 20 of 20, mutant 5 the survivor. Both sweeps printed A0's lines there too.

Not run or not checked
----------------------

* Gate-level simulation of the new cases. Sign-off's ``gatesim`` needs the synthesized and final netlists,
  which this branch did not build.
* B1's function checks, and the lock check of A0 and B0.
* ``presetn`` of other lengths than five and six cycles in these sweeps, and the queued command's request
  rising inside the reset's first four edges.
* The cycle at which the outcome changes is not held to any value, since the interface gives none. A sweep
  only has to see its command run at some steps and not at others.
* Key rows 0 to 14 of SA 15, and all 16 rows of SA 14, hold one value in each step, so these sweeps say
  nothing about the order of rows. Other cases of the bench load real keys.
* ``doc/interface.rst`` (Where requests meet, the row of a ``KEY_ROW`` on its way to the core when
  ``presetn`` falls, and Resets, the row of ``presetn``) says that a command whose request had reached the
  core runs there once. The queued command's request had reached the core about 10 ns before the second reset
  fell and stayed there until the fifth edge, 50 ns later, yet at offsets 7 and later it did not run, on both
  RTL versions. It runs only if the core can take it within two clk edges of the fifth edge. The document was
  left to its owners.

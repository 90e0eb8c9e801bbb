function-04: resets in a KEY_ROW crossing and inside a key load, and the power-up breach as a bad input
=======================================================================================================

The bench still holds the twelve runs that sign-off allows, so the new cases went into ``config``,
``core_reset`` and ``apb_reset`` (``1a54542``, ``27f465d``). ``doc/interface.rst`` now gives the outcome of a
``KEY_ROW`` that either reset meets on its way to the core (``ed19019``). For the core reset it follows
review case R7: the access ends at once with ``apb_pslverr`` and the request is withdrawn. For the APB reset it
follows from each reset acting on its own domain: the load is followed in the core, so it is kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
   * - ``config``
     - Review case T7. Every core register, the staging registers and ``apb_irq`` are read against their reset
       values straight after power-up, before any other access.
   * - ``core_reset``
     - ``rst_n`` of 60 ns falls in 29 places of a ``KEY_ROW`` of row 0 of SA 7: in each clk cycle of the first
       20 ns after the setup edge (23 places), where the request leaves at the next ``pclk`` edge and runs in
       the core within seven clk cycles, then at a random point in each ``pclk`` cycle of the access
       (6 places). The access must end within five ``pclk`` edges of the fall, and with
       ``apb_pslverr`` only if the reset fell first. After the release, rows 1 to 15 must leave ``ARM``
       refused, so a row 0 run again after the release would show as an armed SA. In every fourth place a
       load from row 0 must arm, and at the end a new key carries three frames that match the model.
   * - ``apb_reset``
     - ``presetn`` of 40 ns between two rows of a load of SA 8, after which the remaining rows and ``ARM``
       must be accepted. Then ``presetn`` just before the setup edge of row 15 (after rows 0 to 14) and at a
       random point in each of the six ``pclk`` cycles of its crossing, with the master reset along with the
       APB side. ``ARM`` then tells whether row 15 ran once. If it is refused, row 15 written again must make
       ``ARM`` accepted, so a row that ran twice fails both ways.

In the RTL and in both netlists the core reset ended row 0 with ``apb_pslverr`` when it fell up to 19.4 ns
after the setup edge (24 places), and row 0 was answered normally from 20.3 ns on (5 places). Row 15
did not run when ``presetn`` fell before its setup edge, and ran once in the six places after it, even at
4.1 ns, because the request leaves at the next ``pclk`` edge and the APB side's reset acts only from the fifth.

Power-up breach
---------------

``function-03`` said that a stray request would show only in registers that nothing reads back. That was
wrong: ``config`` already read ``CTRL``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` at reset, after the ``pclk``
registers. The variant passed because the simulator starts the RTL from zeros, where the APB side's request
register is empty, so no stray request existed. One needs the request bit set with the waiting bit clear,
which only power-up can give, since in operation the request is never set without waiting. The held access
must also be a write of ``CTRL`` or ``IRQ_ENABLE``, and the APB reset synchronizer must start as if
``presetn`` were high. By a count of those flops a random start gives this well under once in 10,000, so the
gate-level runs from random starts cannot be relied on to show it.

``tests/cases/power_up_stray_request.sv`` sets that state before the first ``pclk`` edge, with a ``CTRL``
write of 0x00002200 held. ``tests/bench/power_up_breach.sh`` builds the bench with it and runs ``config``
twice, and exits 0 only if the early release fails on the stray write and the release by the rule passes::

    [78.688 ns] rst_n released 35.470 ns after pclk started, against the power-up rule
    [258.217 ns] ERROR CTRL after power-up reads 00002200, expected 00000801
    power_up_breach: the config run fails on the early release and passes under the rule

From this start the stray write lands when ``rst_n`` is released up to 37.60 ns after the first ``pclk``
edge, and not from 38.19 ns on (``+power_up_release_ns`` stepped from 30 to 55 ns). The core's logic runs
from the fifth clk edge after the release, and that edge must come no later than the second clk edge after
the request falls at the fifth ``pclk`` edge (40 ns). A release after the clk edge at 38.14 ns misses it. The
rule's 60 ns leaves 22 ns. From the zero start, a release at 35 ns passes, as before.

Bad inputs
----------

Each new check was seen to fail on a mutated copy of the RTL or bench in a scratch folder, not committed.
The bench before ``27f465d`` was run on two of them as well.

.. list-table::
   :header-rows: 1

   * - Bad input
     - First failure of a new check
     - Bench before
   * - The core reset's ``pclk`` copy no longer withdraws a waiting request
     - ``core_reset``: ``core reset 0.300 ns into row 0 of SA 7, ARM after rows 1 to 15: command 1 on SA 7
       row 0 ended without pslverr``, then ``SA_ARMED`` 1
     - Passed ``core_reset`` and ``reset_pair``
   * - The same, and no answer to a waiting access on that copy
     - ``core_reset``: ``core reset 0.300 ns into row 0 of SA 7: ended only after the release``
     - Not run
   * - The load tracker loses its reset
     - ``core_reset``: ``ARM after rows 1 to 15`` accepted at 0.300 ns
     - Not run
   * - ``presetn`` resets the load tracker
     - ``apb_reset``: ``ARM of SA 8 after presetn between rows 2 and 3: command 1 on SA 8 row 0 ended with
       pslverr``
     - Passed ``apb_reset``, ``core_reset``, ``keys`` and ``reset_pair``
   * - ``presetn`` sets the waiting bit, so the held access is sent again after the release
     - ``apb_reset``, after six failures of the earlier rounds (``CTRL`` right after ``presetn``):
       ``presetn 4.142 ns into row 15 of SA 8, ARM after row 15 again`` refused
     - Not run
   * - The bench without the ``CTRL`` read after power-up
     - ``power_up_breach.sh`` exits 1: ``the config run passed with rst_n released 35 ns after pclk started``
     - No target before

Two more copies passed, and they show what the new cases cannot reach. With ``presetn`` leaving the waiting bit
as it was, no request was sent twice, because in every place the handshake had completed at the fourth ``pclk``
edge after the setup edge, one edge before the APB reset could clear the request. A ``KEY_ROW`` held
longer in the core, by a busy ring, would be needed to reach it. Without the answer to a waiting access on the
core reset's ``pclk`` copy, the access still ended one cycle later through the path for a resumed access,
within the five edges that the bench allows.

Results
-------

On ``27f465d``, with the RTL:

* Sign-off's bench check (``--only design,bench``): 16 of 16 items, 43 s with the build, the twelve runs
  7.3 s together.
* ``tests/bench/run.sh`` with the four-state simulator (``tools/sim_four_state.sh``): all twelve pass, 8.9 s.
* Sign-off's coverage and mutants checks (``--only coverage,mutants``): both pass, in 52 and 396 s, with the
  same three survivors as in ``function-03`` (5, 25 and 90).

Gate-level, on the routed builds ``route-11`` and ``b0-route-04`` (read only):

* A0, ``--only gatesim``: 24 of 24 items, 96 runs (synthesized and final netlist, three random starts and all
  ones), 786 s with ``-j 4``.
* B0: its design description names the copy of the sources in ``b0-route-04``'s build folder, which holds the
  bench from before this change. A copy made by ``eco/b0/sources.py`` and ``lazy.patch`` in a scratch folder, and a
  copy of ``signoff/galaxite_ice_b0.toml`` naming it, gave design, bench (16 of 16) and gatesim (24 of 24,
  798 s). The patch's hunk now applies 513 lines below its stated line.

Wall times are for one run. The gate-level runs went four at a time beside other work.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - After (us)
     - Wall time after, RTL (s)
     - Wall time after, final netlist (s)
   * - ``config``
     - 18.06
     - 18.32
     - 0.36
     - 15 to 18
   * - ``core_reset``
     - 32.3
     - 88.0
     - 1.38
     - 80 to 87
   * - ``apb_reset``
     - 12.2
     - 24.9
     - 0.45
     - 21 to 24

Not checked
-----------

* Whether a ``KEY_ROW`` that ended with ``apb_pslverr`` wrote its row. The interface leaves it open, and a load
  from row 0 writes every row again.
* A stray ``KEY_ROW`` of row 0 at power-up, which would show only through rows 1 to 15 of its SA, and a stray
  ``KEY_ROW`` of another row, which leaves no mark.
* ``power_up_breach.sh`` is not yet called by ``make ci``.

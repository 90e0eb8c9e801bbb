function-06: a KEY_ROW cut by presetn while the core still holds it
===================================================================

``function-04`` could not reach a ``KEY_ROW`` that the core still held when ``presetn`` fell, because every
row it tried had finished its handshake by the fourth ``pclk`` edge after the setup edge. The core holds a
``KEY_ROW`` in its key-write state until the ring advances (``kw_ready`` in ``aes_ring``), and the ring stops
while a finished block would meet a full output queue. So the row waits as long as ``egress_ready`` is held
low with an encrypted frame at egress. On the APB side ``presetn`` drops ``req``, the core marks the command
withdrawn, and the command then completes without an acknowledge, so that a later request does not take its
answer.

The case
--------

The bench still has the twelve runs that sign-off allows, so the case went at the end of ``apb_reset``
(``2beeab6``). It runs with SA 0 and SA 1 armed and ``egress_ready`` at 80%.

#. Eight 2,048-byte frames of SA 0 are queued and rows 0 to 4 of SA 9 are written under one key while they
   move.
#. Egress is held until ``ingress_ready`` has stayed low for 1,000 cycles with a word offered. The framer is
   then stuck on the held frame, so the ring has stopped.
#. Row 5 of SA 9 is issued and must still be waiting 4 us later. ``presetn`` then falls for 40 ns and the
   master drops the access, which must end aborted and unanswered. The APB master's hang check is raised
   from 200 to 1,000 ``pclk`` cycles for this step.
#. With egress still held, row 0 of a second key is issued. It must still be waiting 1 us later, when egress
   is released. Its answer, rows 1 to 15 and ``ARM`` must all end without ``apb_pslverr``.
#. Three frames of SA 9 are checked against the model under the second key, then the counters and
   ``SA_SEQ[9]``.

The model takes the cut row 5 right after ``presetn``, ahead of the new row 0. The run prints::

    [27280.099 ns] egress held, ingress stopped 851 cycles later
    [31358.217 ns] KEY_ROW 5 of SA 9 still waiting after 4000.0 ns with egress held, presetn falls
    [32568.217 ns] KEY_ROW 0 of SA 9 after presetn answered 50.0 ns after egress was released

A copy of the sources in a scratch folder, with print statements on the core side of ``apb_regs`` (not
committed), showed the row 5 command in the key-write state with ``kw_valid`` high and ``kw_ready`` low
from 27,379 ns on. The new row 0's request reached the core at 31,535 ns, while row 5 was still waiting.
The first cycle in which the ring moved again (32,524 ns) finished row 5 with no acknowledge, and row 0 was
taken in the next cycle and answered.

Bad input
---------

In a copy of ``rtl/apb_regs.sv`` in the scratch folder, ``answer`` was set to ``req_core``, so the cut
command is answered as soon as a new request stands. The cut row 5 then acknowledges the new row 0, which
never runs. Rows 1 to 15 follow row 5 out of order, so the load ends and ``ARM`` is refused::

    [34788.217 ns] ERROR command 1 on SA 9 row 0  refused, model accepts
    [34788.217 ns] ERROR ARM of SA 9 after presetn cut row 5: command 1 on SA 9 row 0 ended    with pslverr
    [34848.217 ns] ERROR ARM of SA 9 after presetn cut row 5: SA_ARMED bit of SA 9 is 0, expected 1
    [34908.217 ns] ERROR ARM of SA 9 after presetn cut row 5 SA_ARMED_LO reads 00000003, expected 00000203
    [54611.002 ns] ERROR apb_reset after the cut KEY_ROW: no word moved for 20001 cycles, 0 frames queued, ...
    BENCH FAIL: 5 errors

The bench before ``2beeab6`` passed all twelve runs on that copy. Seeds 2 to 7 of ``apb_reset`` pass on the
RTL and fail on the copy in the same way.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Design
     - Result
     - Time
   * - Sign-off's design and bench checks on the RTL (``--only design,bench -j 4``)
     - A0
     - 14 of 14 and 16 of 16
     - 33 s with the build, the twelve runs 7.4 s together
   * - ``apb_reset`` with the four-state simulator (``tests/bench/run.sh``)
     - A0
     - pass
     - 1.2 s
   * - Sign-off's gatesim check (``--only gatesim -j 4``)
     - A0
     - 24 of 24
     - 691 s
   * - Sign-off's design and bench checks on the RTL
     - B0
     - 14 of 14 and 16 of 16
     - 32 s with the build, the twelve runs 6.5 s together
   * - Sign-off's gatesim check
     - B0
     - 24 of 24
     - 647 s

The gate-level runs used existing routed builds of A0 and B0, read only, whose ``final.def`` files begin
their SHA-256 sums with ``7d95992c`` (A0) and ``2fbbc7ea`` (B0). For B0 we made a copy of the sources with
``eco/b0/sources.py`` and ``eco/b0/lazy.patch`` in the scratch folder, and a copy of
``signoff/galaxite_ice_b0.toml`` naming it, as in ``function-04``. The patch's bench hunk now applies 676
lines below its stated line.

On both netlists, from all four starts, ``apb_reset`` printed the row 5 and row 0 lines at the same times as
the RTL, but ingress stopped 3 cycles earlier (``[27277.372 ns] ... 848 cycles later``). The four-state
simulator on the RTL gives 848 as well, and so does the RTL in Verilator with
``+verilator+rand+reset+2``. A copy of the bench with per-cycle prints of the ports (not committed) put the
first difference at 4,972 ns, long before the new case, where the ingress driver's random gap before word 1
of the run's third frame came out differently. So the run's stimulus depends on some state that starts at
zero in the plain RTL build and otherwise not. We did not find which.

Wall times are for one run. The gate-level runs went four at a time beside other work (load average about
12).

.. list-table::
   :header-rows: 1

   * - ``apb_reset``
     - Before (``function-04``)
     - After
   * - Simulated time
     - 24.9 us
     - 37.3 us
   * - RTL, sign-off's bench
     - 0.45 s
     - 0.59 s
   * - Synthesized netlist
     -
     - 10 to 13 s
   * - Final netlist
     - 21 to 24 s
     - 26 to 31 s

Not checked
-----------

* Whether the cut row 5 wrote its row. The new load writes row 5 again, so by our reading a copy in which the
  cut command never runs would pass this case (not tried). Only the print statements above showed it
  running, in the RTL.
* ``presetn`` at one place in a held ``KEY_ROW`` (4 us after the issue) and egress released at one place
  (1 us after the new row 0 was issued).
* ``doc/interface.rst`` does not yet say that a command cut by ``presetn`` runs ahead of any later access and
  is never answered. The case checks that outcome.

function-03: bench runs for the key rules, power-up with a late pclk, and the surviving mutants
==============================================================================================

The bench already held the twelve runs that sign-off allows, so the new cases went into existing runs.
They were written from ``doc/interface.rst`` by someone other than the author of the SA context's change
(``025b76f``).

.. list-table::
   :header-rows: 1

   * - Run
     - Added
   * - ``keys``
     - Review cases T9 and U10: after a complete key, a rewrite of rows 0 to 7, of row 5 with its own value, or
       of row 15, and another SA's accepted row inside a load, each make ``ARM`` end with ``apb_pslverr`` and
       leave the SA's ``SA_ARMED`` bit at 0. Rows 0 to 9 of SA 6, row 3 again, then rows 10 to 15 are refused the
       same way. Refused rows inside a load do not break it. A load from row 0 then arms, and the frames match
       the model.
   * - ``core_reset``
     - Review case U11: rows 0 to 7 of SA 2, a core reset, then rows 8 to 15; ``ARM`` is refused, and a load from
       row 0 arms.
   * - ``config``
     - Review case T7: ``pclk`` starts 40 ns after ``clk``, both resets are asserted from time zero and held by
       the power-up rule counted from the first ``pclk`` edge, and the port edges are judged from the first
       ``clk`` edge.
   * - ``close_match``
     - Four frames whose matches are found through row 0 of each table bank.
   * - ``backpressure``
     - Egress held on a compressed frame while 2,048-byte frames queue behind it.

The two-port macro model now stops on a read and a write of one row in one cycle, which the plan says the
design never issues. Each key case was seen to fail on a copy of the SA context with the rule taken out:
the ``keys`` cases on the context before ``025b76f``, U10 on a tracker that keeps a load through an earlier
row of the same SA, and U11 on one that keeps a load through a core reset.

Mutants (sign-off's mutants check on the bench as it now stands, ``signoff_a0_10``)::

    all      28 of 30 caught (at least 85%)
    control  19 of 20 caught (at least 70%)

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Reason
   * - 20, table bank 1's write enable stuck at 1
     - Caught by ``close_match``
     - Idle writes overwrite row 0, so a match through row 0 of that bank is lost
   * - 96, lane 2's even-window read enable stuck
     - Caught by ``close_match``
     - The macro model's collision check fires on a read and write of one row
   * - 5, the framer's compressed-frame event loses its reset
     - Survives
     - The counter that it feeds is reset on the same edges, and nothing reads the event during reset. It
       would show only with ``rst_n`` shorter than the 8-cycle minimum
   * - 25, the compressed ring's odd macro always enabled
     - Survives
     - A stray write lands on a word still in use only with 511 or more of 512 words full, and a run built to
       fill the ring reached 382. No rule makes idle memory cycles visible
   * - 90, the ring's H reservation term inverted
     - Survives
     - The framer never has more than two jobs waiting for H, so the two-entry queue cannot overflow. The only
       effect is an occasional cycle before a job's J0, which moved ``minimum_frames_per_us`` from 38.8 to 38.1;
       no requirement bounds that rate

The late-``pclk`` run shows that the block works under the rule, but not that the bench would catch a
breach of it. A variant that released ``rst_n`` 35 ns after ``pclk`` started also passed, because a stray
request would show only as a write to ``CTRL``, ``IRQ_ENABLE`` or ``IRQ_STATUS``. Neither key case resets the
core while a ``KEY_ROW`` is crossing into it, and no case applies an APB reset inside a load.

Function-05: the minimum-frame rate and the compressed ring's bound
===================================================================

Mutants 25 and 90 survived ``function-03`` because no requirement bounded what they change. We derived
both bounds from the design, wrote them into ``plan.rst`` and ``interface.rst``, and made the ``limits``
run hold the block to them. The bench still has twelve runs.

Minimum-frame rate
------------------

A trace of the ``limits`` run's 32 back-to-back empty payloads (a copy of the RTL with print statements,
not committed) showed the back stage taking frames 21 and 36 cycles apart in turn. The front stage decides
a frame only after the back stage takes the one before, so each J0 (3 cycles to its issue, 33 through the
ring) overlaps one back-stage pass of 21 cycles, and two frames take 57 cycles. ``plan.rst`` (Minimum
frames) gives the steps. That is 38.6 frames/us at 909 ps, against the 33.3 that 32GFC carries with 96
bytes a frame on the wire (review case R2).

The run now counts cycles between the last egress words of the 8th and the 32nd minimum frame and fails
above 684, or below the link's rate. The figure used to come from first words at ingress from the 5th
frame on, a window that still held the queue's start-up, and read 38.8. It now reads 38.6, which is within
sign-off's 2% of the recorded figure. ``runs/signoff.csv`` still holds 38.8.

Mutant 90 frees an H reservation on idle cycles instead of when H leaves, so the reservation count drifts
and now and then holds a J0 back one cycle. The framer never has more than two jobs in the ring, so the H
queue still cannot overflow, but each loop takes 58 cycles (``mutants/runs/90.log``)::

    24 minimum frames took 696 cycles, more than 684

Compressed ring bound
---------------------

The stray write of mutant 25 lands on the word at the write pointer or the one after it, which are in use
only with 511 or more of the 512 words full. The ring holds the copy of the frame in the framer's back
stage and those of the two frames in the encoder's two-entry result queue, and the compressor stops while
that queue is full. A copy is at most 128 words, so at most 384 words are in use and the stray write never
reaches a word in use. By this bound no input can show the mutant at the ports, and it stays a survivor.

At the ports the bound shows as ingress stopping. With egress held, the ``limits`` run now sends five
frames with random 2,048-byte payloads and checks that exactly three are taken whole (the one at egress and
two more) and that the fourth has started. Random payloads give copies of 128 words, and a copy of the RTL
that reports the ring's occupancy read 384 in this run and in ``backpressure``. ``function-03`` gave 382
for ``backpressure``. We did not trace where that figure came from.

The check failed, with 4 whole frames, on a copy of the encoder whose result queue has three entries, and
that copy's ring reached 512 words. The same copy with mutant 25 added still passed ``limits``,
``backpressure`` and ``workload``. We did not trace which words its stray writes hit. By our reading a full
ring in that copy always has a frame in the back stage, and the stray write can reach only the first words
of that frame's copy, which are read as the frame starts, or never read when it goes raw.

Each new check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - 24 minimum frames in 684 cycles or fewer
     - Mutant 90 applied to a copy of ``aes_ring.sv``
     - 696 cycles, fails
   * - At least 33.3 minimum frames/us
     - The run at a 1.1 ns clock
     - 31.9, fails
   * - Three frames whole with egress held
     - Result queue of three entries in a copy of ``lz_encoder.sv``
     - 4 whole, fails
   * - The next frame started
     - Three frames sent instead of five, in a copy of the bench
     - Fails

Runs
----

All twelve runs pass on the RTL (``tests/bench/run.sh`` with Verilator, warnings not fatal, as sign-off
builds the bench). The runs themselves take about 8.8 s together, and ``limits`` went from 0.3 to 0.5 s.
Sign-off's design and bench checks pass on the same commit (``--only design,bench``, 31 s)::

    figures: bench_ingress_mbyte_per_s=4349 bench_minimum_frames_per_us=38.6

B0's sources from ``eco/b0/lazy.patch`` also pass ``limits`` with 38.6 frames/us. The bench was not run
on netlists, and coverage was not measured.

Mutants (sign-off's mutants check on the bench as committed, ``a692ab0``, 360 s with 4 jobs)::

    all      28 of 30 caught (survivors 5 and 25)
    control  20 of 20 caught (one more proved equivalent and replaced)

Before the change the same check gave 28 of 30 and 19 of 20, with 90 the control survivor.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Reason
   * - 90, the ring's H reservation term inverted
     - Caught by ``limits``
     - Each pair of minimum frames takes 58 cycles, 696 for 24 frames
   * - 25, the compressed ring's odd macro always enabled
     - Survives
     - The ring never holds more than 384 of its 512 words, and the stray write reaches a word in use only
       at 511
   * - 5, the framer's compressed-frame event loses its reset
     - Survives
     - As in ``function-03``. Not worked on here

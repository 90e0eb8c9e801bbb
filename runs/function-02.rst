function-02: mutants on the RTL as written
==========================================

The mutant check had stopped because its reading of the framer turned the store of a ciphertext lane
into the keystream buffer (an indexed part-select into a memory word, ``function-01``) into zeros,
so every ICV differed with no mutant on. The framer now selects its 32-bit lanes by constant slices
(``fe3d3a5``), which is the same function, and the bench and the frame unit bench pass as before.
The real check then ran (``signoff run --only mutants``, RTL at fe3d3a5, 188 s)::

    PASS  mutants      2 of 2 items passed, 188 s
          all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
          control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The pending row for this check is removed. Five mutants survive, and none has a test yet:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no run catches it yet
   * - 5
     - The framer's compressed-frame event register loses its reset
     - The event is a one-cycle pulse; it shows only if a core reset lands in the cycle of that pulse
   * - 20
     - Table bank 1's write enable stuck at 1
     - The write port then rewrites the last written word while idle, which changes nothing the bench can see
   * - 25
     - The compressed ring's odd macro enable stuck at 1
     - Idle accesses at the last address; reads that nobody uses
   * - 90
     - The ring's H reservation term inverted
     - Shows only when a job's J0 refill meets an H push in the same cycle
   * - 96
     - Lane 2's even window read enable stuck
     - The read data is used only when the lookahead does not supply the bytes

These are open: a surviving mutant gets a better test, never a design change.

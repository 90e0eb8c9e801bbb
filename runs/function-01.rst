function-01: testbench, coverage and mutants on the revised reset rules
======================================================================

The testbench was brought in line with the revised reset text of ``interface.rst``: ports take no
transfer from edge 5 of either reset and stay low until edge 5 after its release, ``rst_n`` lasts
60 ns and 8 cycles, both resets fall together at power-up and are released at their own minimum
lengths (``presetn`` at 40 ns, ``rst_n`` at 60 ns), and an APB master that is not reset with the APB
side keeps an access waiting through ``presetn``, or starts one during it, and must get an answer
after the release.

On the RTL as committed before the fixes (``2a53363``) four runs failed, each on an RTL fault:

.. list-table::
   :header-rows: 1

   * - Run
     - Failure
     - Fixed in
   * - ``mixed``
     - ``no word moved for 20001 cycles``: ingress locked after the oversized frame and stray words, or at the frame cut by a first word
     - ``afa8937``
   * - ``core_reset``
     - ``FRAMES_IN reads 00000002, expected 00000001``: the tail of the cut frame was counted after the core reset
     - ``afa8937``
   * - ``apb_reset``
     - ``APB access to 0x100 hung``: every access waiting at the release of ``presetn``, or started in it, hung
     - ``861f365``
   * - ``reset_pair``
     - ``APB access to 0x108 hung``: the same fault, from a STATUS read at the release
     - ``861f365``

After those commits every run passes in both simulators. The interface does not say whether an access
answered after ``presetn`` carries ``apb_pslverr``, so the testbench accepts either and holds only an
answer without it to the register's contents.

Sign-off
--------

All three runs were on ``d19007f`` with the RTL of ``861f365`` and ``afa8937``, each with its own
output folder (``build/signoff_bench``, ``build/signoff_cov``, ``build/signoff_mut``)::

    PASS  bench        16 of 16 items passed, 25 s
    PASS  coverage     3 of 3 items passed, 45 s
          lines 99.526 % (at least 90), 1469 of 1476 covered
          branches 99.048 % (at least 90), 728 of 735 covered
    ERROR mutants      0 of 1 items passed
          error run: with no mutant on, run test=workload,seed=1 of galaxite_ice_tb does not pass on the RTL as Yosys reads it

The twelve runs take 3.3 s together in the sign-off build (``reset_pair`` 1.2 s, the others 0.3 s or
less), against the 15 s given in ``design.json``. The workload gives 4,349 MB/s of ingress payload and
the limits run 38.8 minimum frames per microsecond. Coverage needs no exclusion. What stays uncovered
is five arms of the APB side's core access state machine (its default arm and arms of its answer
selection), one arm of the framer's GHASH input and one of the encoder's.

The mutant check cannot judge this RTL. It simulates Yosys's reading of the RTL in Verilator, and
there every encrypted frame's ICV differs with no mutant on, while the RTL itself passes. The framer
stores each ciphertext unit into its keystream buffer by an indexed part-select
(``ks_block[ks_read_index][127 - 32 * unit_lane -: 32]``). Yosys writes that store as a part-select
whose base lies below bit 0, and Verilator reads such a select as zeros where Icarus reads the bits in
range, so GHASH is fed zeros for the stored units. A one-register module with the same store shows it
too. The item is pending as a tool fault.

As a stand-in, the same check was run on a scratch copy of the configuration, not committed, that adds
only this to it::

    [[mutants.keep]]
    module = "esp_framer"
    reason = "preview of the draw with the framer simulated as written"

No mutant is then drawn inside the framer, so this is weaker than the real check.

.. list-table::
   :header-rows: 1

   * - Draw
     - First draw (``c9fbfd4``)
     - After the new tests (``d19007f``)
     - Bar
   * - All modules
     - 23 of 30
     - 28 of 30
     - 26
   * - Control logic
     - 16 of 20
     - 17 of 20
     - 14

Survivors of the first draw and the test that now catches each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Caught by
   * - 1
     - ``apb_regs``: a waiting core access is not answered by the pclk copy of the core reset
     - ``reset_pair``: a waiting core access ends no later than one set up after the reset is seen (edge 5 against edge 4)
   * - 2
     - ``sa_context``: bit 29 of SA 62's sequence number stuck at 0
     - ``config``: SA 62 armed at 0x3FFFFFC0, and every ``SA_SEQ`` read back
   * - 12
     - top: SA 21's busy bit inverted while a frame is taken
     - ``keys``: ``SA_BUSY`` read while long frames of SAs 0 to 3 are in flight
   * - 13
     - ``reset_sync``: the APB reset inverted in test mode
     - ``test_mode``: the block in test mode with ``scan_en`` low
   * - 26
     - ``apb_regs``: ``apb_psel`` stuck at 1
     - ``test_mode``
   * - 99
     - ``aes_ring``: replay stuck on
     - ``keys``, once its traffic was made longer

Still surviving, with no test found yet: 18 (write enable of table bank 1 stuck at 1), 23 (chip enable
of compressed buffer macro 1 stuck at 1), 90 (``aes_ring``, ``h_push`` inverted in the H reservation),
93 and 108 (``lz_window`` of lane 2, its read beside a write of the same row). Tried without effect on
these five: seeds 1 to 4 of seven runs, ``close_match`` with distances up to 40 and 70% ingress gaps,
short frames under 40% egress ready with key rows written meanwhile, and a two-port macro model that
returns unknown data for a read of the word being written in the same cycle (the design never issued
one).

Not run here: gatesim, and the B0 configuration's function checks.

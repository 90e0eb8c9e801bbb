function-07: the apb_reset stimulus that depends on the start state
===================================================================

``function-06`` found that, with egress held, ``apb_reset`` stops ingress 851 cycles after the hold from a
zero start and 848 cycles after it from the other start states, and that the two runs part at 4.97 us. The
state behind it is the bench's own ``clk``, not a register of the design. Nothing in the repository was
changed for this record. The bench and its models are locked, so every probe and fix below was made in a copy
of the sources in a scratch folder.

Cause
-----

The bench declares ``clk`` without a value, and its clock process sets it to 0 at time 0. From a zero start
that assignment changes nothing. From a start of 1 (a random start that happens to give 1, or all ones) or of
X (the four-state simulator), it is a falling edge at time 0. The ingress driver runs on every falling edge
of ``clk``, and with ingress idle each pass offers a junk word that takes six draws from the ingress
generator. So the extra edge leaves that generator exactly one junk word ahead of the zero start for the rest
of the run.

Nothing shows while the bus is idle, because the junk goes out with ``ingress_valid`` low. The first frames
then take the 20% gap decisions from shifted draws. They happen to agree until word 1 of the run's second
frame, where the zero start offers the word and the other start inserts a gap. From then on the two runs
differ in timing. Frame contents come from the stimulus generator, which never parts, so every check passes
either way. ``function-06`` named this frame the third one, but the trace shows frames starting at
4,959.050 ns and 4,968.140 ns.

We added per-cycle prints of every port and of the four generators' states at each rising edge of ``clk``
and ``pclk`` to the copy of the bench, and compared a zero start with a random start whose ``clk`` started at
1. The first differences in ``apb_reset`` were:

.. list-table::
   :header-rows: 1

   * - Time (ns)
     - What differs
   * - 0.000
     - A falling edge of ``clk`` in the random start only
   * - 0.455
     - The ingress generator's state, and the junk on the idle ingress bus
   * - 4,959.959
     - ``ingress_sa`` on word 1 of the first frame, which the design ignores on a word without ``ingress_first``
   * - 4,971.776
     - ``ingress_valid``, from the gap before word 1 of the second frame (the first differing bench decision)
   * - 4,975.412
     - ``ingress_ready``, the first design output to differ, after the stimulus has parted
   * - 5,057.222
     - ``egress_valid``

The stimulus, egress and APB generators had equal states in both runs from the first edge to the end.

Whether a random start reproduces the zero start's stimulus follows the start value of ``clk`` alone. In
Verilator with ``+verilator+rand+reset+2``, seeds 1, 2, 3, 7 and 8 started ``clk`` at 1, showed the edge at
time 0 and gave 848, and seeds 4, 5 and 6 started it at 0 and gave 851. The sign-off command's gate-level runs
use seeds 1 to 3 and all ones, which fits the 848 that ``function-06`` saw from all four starts. In our own
build of A0's netlist with the committed bench, seed 1 and all ones started ``clk`` at 1 and gave 848, and
the zero start and seed 4 gave 851. Seeds 2 and 3 were not run on the netlist.

The fix for the next change to the bench
-----------------------------------------

Declare the clock with its value, so that no start state gives an edge at time 0::

    logic clk = 1'b0;

We tried this in the copy, once alone and once with ``pclk``, ``rst_n`` and ``presetn`` declared the same
way. Both gave the results below, so ``clk`` alone is enough for the twelve runs. ``pclk`` also fell at time
0 in some random starts, and by the same reading ``rst_n`` and ``presetn`` can, although no traced port
changed for it. Declaring all four keeps the bench's processes alike from every start.

The design
----------

With the bench fixed, no design register that reset leaves unset reached the stimulus or a control output.
In all twelve runs, after 100 ns (200 ns for ``reset_pair``), every port and every generator state traced the
same from every start, with one exception. ``egress_data`` comes from a register in ``egress_packer`` with no
reset, which loads every cycle while ``egress_valid`` is low. It differed between starts only in such cycles,
in ``apb_reset`` until the first egress word (4,988.138 ns) and in other runs as late as 11.4 us
(``config``). In the four-state simulator its upper half reads X until that first word. We did not trace
which unwritten state it shows in the later cycles. ``apb_prdata`` differed only at the first ``pclk`` edge,
before ``presetn`` had acted.

``doc/plan.rst`` ("Clocks, resets and modes") asks reset to clear only the registers that drive
``ingress_ready``, ``egress_valid`` and ``apb_pready``, and ``doc/interface.rst`` ("Ports") puts both streams
under the usual valid and ready rules, so a data bus carries nothing while its valid is low. The bench
compares ``egress_data`` only when ``egress_valid`` is high, and the own X check samples only the control
outputs. No RTL change is proposed.

Results
-------

The fingerprint is a hash of the traced ports after 100 ns, with ``egress_data`` left out while
``egress_valid`` is low and ``apb_prdata`` while ``apb_pready`` is low. Starts are zero, all ones and
Verilator seeds 1 to 3.

.. list-table::
   :header-rows: 1

   * - Runs
     - Bench as committed
     - ``clk`` declared at 0
   * - ``apb_reset`` in Verilator, zero start and eight random seeds
     - 851 from zero and seeds 4 to 6, 848 from the others
     - 851 from all nine
   * - The twelve runs in Verilator, five starts each
     - 60 of 60 pass, and in every run the zero start's fingerprint differs from the other four
     - 60 of 60 pass, one fingerprint for each run, equal to the committed bench's zero start
   * - The twelve runs in the four-state simulator from X
     - 12 of 12 pass, fingerprints equal to the non-zero starts (848 in ``apb_reset``), ``reset_pair``
       from 200 ns on
     - 12 of 12 pass, fingerprints equal to the zero start (851). ``reset_pair`` agrees from 200 ns on,
       because it starts with both resets high and ``apb_irq`` stays X until ``presetn`` acts
   * - ``apb_reset`` on A0's final netlist
     - 4 of 4 pass. Zero and seed 4 give 851, and all ones and seed 1 give 848 with the edge at time 0. Each
       fingerprint from 200 ns equals the RTL's from the same start of ``clk``
     - 5 of 5 pass (zero, all ones, seeds 1 to 3), all 851, fingerprint from 200 ns equal to the RTL's zero
       start

The netlist is the flattened final netlist from the sign-off run of the release build, read only, compiled in
Verilator with the copy of the bench and the project's macro models, with the options of the sign-off
command's own gate-level build. Each netlist run took 70 to 76 s with the prints, and each RTL run about 1 s.

Not checked
-----------

* On the netlist, only ``apb_reset``, and only A0. B0 was not run, nor seeds other than 1 for the bench's own
  generators.
* Coverage and mutants with the fixed bench. Sign-off's bench check runs from a zero start, whose traces
  did not change, but the gate-level runs from random starts will then follow the zero start's stimulus, so
  gatesim must be run again after the change.

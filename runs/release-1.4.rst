release-1.4: the staging repair, the planned size, and all four revisions laid out again
=========================================================================================

Release 1.4 is commit ``849bc51``. It carries the repair of the APB staging registers (issue 26), the
sign-off limits that hold each revision to the statement of work's planned size (issue 25), and the interface's
register cycle rules as the design has them (issue 24). The repair is an RTL change, so A0 and B0 were laid out
again and A1 and B1 made again on them by their ECO, and all four were signed off in this work tree, one after
another, each with ``--record``. Two more changes went into the same layout run, each found on it: the SRAM branch
may take a third relay, and hold repair works to the margins of the study on release 1.3 (``hold-03``).

The repair
----------

``presetn`` cleared the staging registers at the ``pclk`` edge at which it dropped the request to the core, while
the core still saw the request for two ``clk`` edges. A command queued behind a held ``KEY_ROW`` could then run with
a zero SPI, salt and sequence number. The clear now waits while the request is raised, one ``pclk`` cycle later
and still inside the reset, so every value that the core takes is stable while the core can see the request. It
costs a gate. The bench's sweeps of the case fail on the old RTL at two offsets and pass on the new
(``function-10``).

Layout changes found on the first run
-------------------------------------

The first layout of the repaired RTL passed every own check on A0 but left lane 0's odd window macro on B0 at a
lead of 44.3 ps at SS, against the band's 45 ps. The tree stage had already read 43.7 ps: the macro sits in the
die's north-west corner, 244 and 275 um from the two first-level taps, beyond the 240 um that a feed and two relays
reach, and the nearer of the two was full. A branch that no nearer tap keeps inside the SS aim band may now take a
third relay. On the rebuilt B0 it hangs on the root net, at 37.9 ps at FF and 71.6 ps at SS after the tree. No
branch of A0 takes a third relay.

Since both bases were built again anyway, the hold margins went to 7 ps extracted and 11 ps estimated. A0's hold
buffers rose from 4,714 to 6,307 and its worst zone reads 54.0%. ``make hold-study`` on the new A0 reads sign-off at
most 4.44 ps below the flow's extraction on the fed endpoints, inside the 7 ps.

The A1 ECO on the new A0 first missed setup at SS by 105 ps (``core_word[2]`` to ``core_rdata[1]``), with 19 pins
over the 320 ps slew limit, because every spare without a load of the base came from the cluster nearest the
joined registers, 80 um from the read path's join gate. Those spares now sit at the middle of their inputs' drivers
and the placed spares that take their output. The next try missed by 6.4 ps on ``core_rdata[3]``, since it tapped
``core_word[5]``'s own SDFHx1 output; a buffered copy now wins over a flip-flop's output. Sign-off's slack and
electrical checks then passed on A1 and on B1.

Sign-off and the own checks
---------------------------

``make a0-signoff``, ``make b0-signoff``, ``make a1-signoff`` and ``make b1-signoff``::

    SIGNOFF OPEN galaxite_ice: 27 passed; open: size; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN galaxite_ice_a1: 28 passed; open: size; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS galaxite_ice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The size check on A0 and A1::

    fail cells: 70538 cells (at most 69000), buffers and ties aside; 46000 planned
    fail cells: 70334 cells (at most 69000), buffers and ties aside; 46000 planned

The testbench gained the sweeps of ``function-10`` while B0's and A1's sign-offs ran, and the timed run of
incompressible frames of ``function-11`` after all four, so the function checks (bench, coverage, mutants, gatesim)
were run again on the final bench for all four with ``--only`` and ``--record``. The coverage and mutant figures
below are from those runs. The own checks (frozen floorplan, scan
shift, four-state reset, clocks, routed floorplan) pass on all four.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - A1
     - B1
   * - Setup at SS
     - +14.5 ps
     - +19.3 ps
     - +14.5 ps
     - +11.3 ps
   * - Hold at FF
     - +12.8 ps
     - +8.1 ps
     - +12.8 ps
     - +8.1 ps
   * - Synthesized logic cells, and sign-off's bar
     - 70,538 of 69,000
     - 70,706 of 75,000
     - 70,334 of 69,000
     - 70,423 of 75,000
   * - ``power_mw`` at TT
     - 91.7 mW
     - 91.2 mW
     - 91.6 mW
     - 91.1 mW
   * - Static drop, VDD and VSS
     - 2.76%, 1.89%
     - 2.76%, 1.81%
     - 2.75%, 1.89%
     - 2.76%, 1.80%
   * - Register skew at SS (own clock check)
     - 36.5 ps
     - 30.3 ps
     - as A0
     - as B0
   * - SRAM leads at FF, at SS
     - 43.9 to 57.9, 73.7 to 94.5 ps
     - 43.0 to 64.0, 72.5 to 100.1 ps
     - as A0
     - as B0
   * - Utilization, worst zone (spare cells left out)
     - 50.4%, 54.0%
     - 50.4%, 54.5%
     - as A0
     - as B0
   * - SLVT share
     - 18.7%
     - 21.6%
     - as A0
     - as B0
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     -
     - against A0: 9,086, 9,902, 51,689, 77,840; 97,044
     - 0, 0, 0, 0; 62
     - 0, 0, 0, 0; 61
   * - Spare cells used
     -
     -
     - 34 (1,175 left)
     - 35 (1,174 left)
   * - Coverage of lines and branches, mutants
     - 99.5%, 99.5%; 29 of 30, 20 of 20
     - 99.5%, 99.5%; 29 of 30, 20 of 20
     - 99.5%, 99.5%; 29 of 30, 20 of 20
     - 99.5%, 99.5%; 29 of 30, 20 of 20

B0's frozen figures count against A0 because B0 re-places every standard cell by design; its ``[frozen]`` table keeps
only pins, pin order and outline, and ``eco/b0/check_frozen.py`` holds its macros, spare cells, rows and grid.

A fresh clone of commit ``0ef2897``, which holds every input of the layout stages as committed, ran ``make gds
b0-gds a1-gds b1-gds`` in 35 minutes. Its synthesized netlist and all four final DEFs equal this work tree's byte
for byte, so the sign-off figures above are those of the committed scripts.

Hand-off: ``make -j4 handoff`` on commit ``27b018a`` in this work tree wrote the four hand-off folders with their
manifests. The views check passed 18 of 18 on each and failed on its bad inputs as it must, and so did the hand-off
and model comparison checks. The models' port arcs lie within -3.7 to +3.9 ps of sign-off's on A0 and A1 and -3.1 to
+3.1 ps on B0 and B1, outside the reset inputs.

What was not run
----------------

``make signoff`` in a fresh clone was not run: the fresh clone rebuilt the layouts, and the sign-offs ran in this
work tree. ``signoff run --release`` was not run, since it fails on A0's and A1's open size. The own power runs of
``activity-03`` and the later sections of ``doc/integration.rst`` that give release 1.2's and 1.3's figures were
not made again for this release's layouts.

eco-a1: the drop interrupt as a metal-only ECO (A1 and B1)
==========================================================

A1 is A0 of release 1.3 with the drop interrupt (``doc/interface.rst``, "Steppings"), and B1 is B0 with it. Each is
made by one script on its base's routed database, ``make a1-gds`` and ``make b1-gds`` (``eco/a1/README.rst``), and
signed off by ``make a1-signoff`` and ``make b1-signoff``. The function side, with the bench's cases, coverage and
mutants, is ``function-09``.

The gate-level change
---------------------

The RTL patch adds two registers to ``apb_regs`` (``irq_drop_status``, ``irq_drop_enable``), ORs their product into
``irq_line`` and puts them on bit 1 of the ``IRQ_STATUS`` and ``IRQ_ENABLE`` reads. ``eco/a1/irq_drop_delta.sv`` is
that change written at the base's register boundary: the new registers' next states, the term for ``irq_line`` and
the term for read-data bit 1, over the nets that the base already has. No tool derives such a patch, so we wrote
it from the RTL patch, and sign-off's equivalence check proves the result against the patched RTL.

``joins.py`` finds those nets in the routed netlist. Registers are found by name and give their QN nets and every
copy of them that repair made. The core reset and the terms of the access decode are found by simulating the
netlist's logic over 1,024 columns of chosen and random register states. Neither base has a decode term of its own
on a cell of x1 or larger, so the change decodes exec, the two addresses and the strobes itself. The last gate
before ``irq_line`` is a NOR3 whose third input is the reset, and the last gate before ``core_rdata[1]`` (behind a
hold buffer) is a NAND5, on both bases. The terms join there, ANDed into the NOR3's two other inputs and into the
NAND5's earliest input, so the base's reset path into ``irq_line`` keeps its single gate: it had 3 ps of setup at
SS on B0 under the reset pin's one-cycle bound. Synthesis maps the logic onto the spares' masters alone, for depth.
A1's change is 29 gates and B1's 29, and the two registers, plus the BUFx2 that the script puts on long wires.

The layout change
-----------------

``spare_eco.tcl`` on each base (``eco_report.txt``, with the flow's extraction for its timing):

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 on A0
     - B1 on B0
   * - Joined registers' middle (the anchor)
     - x 111.5, y 151.6 um
     - x 108.8, y 159.7 um
   * - Core reset tap
     - ``net7172``, 655 ps at SS, 23.5 um from the anchor
     - ``net23023``, 774 ps at SS, 24.4 um away
   * - Clock of the two new registers
     - ``clknet_leaf_515_clk``, ungated, the leaf of ``irq_line``
     - ``clknet_leaf_571_clk``, likewise
   * - ``irq_line`` term joins
     - ``_099971_`` (NOR3xp33) at A and B
     - ``_089389_`` (NOR3xp33) at A and B
   * - Read term joins
     - ``_121673_`` (NAND5xp2) at E, its first input (990 ps)
     - ``_120683_`` (NAND5xp2) at C (974 ps)
   * - Spares used: gates, flip-flops, buffers
     - 29, 2, 3
     - 29, 2, 2
   * - Spares used by cluster
     - 26 of cluster 27, 4 of 28, 1 of 20, and 3 BUFx2
     - 25 of cluster 27, 3 of 28, 3 of 20, and 2 BUFx2
   * - Distance of each spare from the anchor or its load
     - 1.4 to 34.3 um
     - 1.4 to 34.3 um
   * - Nets rerouted
     - 59
     - 58
   * - New paths at SS, setup (flow)
     - +15.2 ps (``core_rdata[1]``) to +210.7 ps
     - +7.8 ps (``core_rdata[1]``) to +143.8 ps
   * - New paths at FF, hold (flow)
     - +45.9 to +65.4 ps
     - +46.5 to +82.1 ps
   * - Spares left
     - 1,175 of 1,209: 37 in cluster 20, 12 in 27, 34 in 28, 39 in every other
     - 1,176 of 1,209: 36 in cluster 20, 13 in 27, 35 in 28, 39 in every other

The register taps come from the copies of each register's output with the most setup slack, none driven by a cell
under x1 (``core_word[4]`` and ``[5]`` of B0 have the least, 33 ps). The first run on B0 tapped the registers' own
outputs and missed setup at sign-off by 13.2 ps on ``core_word[1]`` to ``core_rdata[16]``, a read path of the base
that the tap's load slowed, and the first run on A0 tapped an INVxp33 copy of ``core_state[2]`` and broke the 320 ps
slew limit at SS on five spare inputs. Both rules are in the script now.

Every net that gained or lost a pin was routed again, and detailed routing left no marker. No hold fix was needed,
so both hold buffers of every cluster stay free: the new paths' hold at FF is at least +45.9 ps on the flow's
extraction.

Sign-off
--------

``make a1-signoff`` and ``make b1-signoff`` ran the frozen-floorplan check against the base, sign-off with the
stepping's ``[frozen]`` table, and the own checks (``release-1.3``)::

    frozen spares       pass  1240 spare cells in A0, 0 differ []
    frozen summary: 5 passed, 0 failed
    SIGNOFF PASS galaxite_ice_a1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    frozen spares       pass  1240 spare cells in B0, 0 differ []
    frozen summary: 5 passed, 0 failed
    SIGNOFF PASS galaxite_ice_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - A1
     - B1
   * - Frozen items: base layers, pins, pin order, outline, M8, V8, M9
     - 0 changes each
     - 0 changes each
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - 59
     - 58
   * - Equivalence with the patched RTL's netlist, and ``rtl`` with the patched RTL
     - pass, pass
     - pass, pass
   * - Bench on the routed netlist (gatesim)
     - 24 of 24
     - 24 of 24
   * - Setup at SS, and its worst path
     - +23.9 ps, A0's own (``u_ring.u_unit1`` to ``u_unit2``)
     - +5.1 ps, ``core_word[5]`` to ``core_rdata[10]``
   * - Hold at FF
     - +7.9 ps
     - +8.0 ps
   * - ``power_mw``, static drop on VDD and VSS
     - 91.1 mW, 2.84% and 1.84%
     - 91.7 mW, 2.81% and 1.92%

B1's worst setup is a read path of its base from ``core_word[5]``, whose output the change taps where B0 had 33 ps
of slack by the flow's extraction; with the tap's load on it that path reads +5.1 ps at sign-off. It passes, and no
spare was used on it.

What was not run
----------------

The used spare flip-flops are outside the scan chains by the rule, so each stepping's capture patterns would need
the two registers as non-scan cells. No pattern generation was run for any stepping.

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

ECO_LAYOUT_TABLE

Every net that gained or lost a pin was routed again, and detailed routing left no marker. No hold fix was needed:
the new paths' hold at FF is at least ECO_MIN_HOLD on the flow's extraction.

ECO_SIGNOFF_TABLE

What was not run
----------------

The used spare flip-flops are outside the scan chains by the rule, so each stepping's capture patterns would need
the two registers as non-scan cells. No pattern generation was run for any stepping.

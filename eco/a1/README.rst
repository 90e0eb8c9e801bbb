A1 and B1: the drop interrupt as a metal-only ECO
=================================================

A1 is A0 and B1 is B0 with a drop interrupt: ``IRQ_STATUS`` bit 1 is set by
every frame that ``DROP_FORMAT`` or ``DROP_SA`` counts, and ``IRQ_ENABLE`` bit 1
enables it (``doc/interface.rst``, Registers). A0's RTL, testbench and model stay
as they are, so that make still rebuilds A0 and B0. The steppings are built from
them as B0 is (``eco/b0/README.rst``):

1. ``irq_drop.patch`` (``patch -p1 --fuzz=0``) is applied to a fresh copy of A0's
   sources under ``build/galaxite_ice_a1/src``. For B1, ``eco/b0/lazy.patch`` is
   applied first, to a copy under ``build/galaxite_ice_b1/src``. The patch adds
   the two registers to ``u_regs``, the interrupt bit to the model, and the
   testbench's cases for the interrupt. ``eco/b0/sources.py`` makes each copy and
   holds ``designs/galaxite_ice_a1.json`` and ``designs/galaxite_ice_b1.json`` to
   the file lists and bench runs of ``design.json``.
2. Synthesis runs A0's script on each copy. These netlists are the ones that
   equivalence compares with the routed ECO.
3. The function sign-off (lock, design, bench, coverage and mutants) runs on each
   copy with its own configuration, ``signoff/galaxite_ice_a1.toml`` and
   ``signoff/galaxite_ice_b1.toml``.

The targets come from ``a1.mk``, which the Makefile includes after ``b0.mk``.
The source copies are made again only when the content of one of their inputs
changes: ``design.json``, the stepping's design description, A0's sources, the
patches and ``sources.py``.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``a1-src``, ``b1-src``
     - Patched copies of the sources
   * - ``a1-synth``, ``b1-synth``
     - ``build/galaxite_ice_a1/synth.v`` and ``build/galaxite_ice_b1/synth.v``,
       at ``A1_THREADS`` (4)
   * - ``a1-function``, ``b1-function``
     - Function sign-off in ``build/signoff_function_a1`` and
       ``build/signoff_function_b1``

The testbench's cases
---------------------

The cases run at the end of the ``seq_wrap`` run, so the runs keep their number
and names. Every counter check also reads ``IRQ_STATUS`` against the model, so
every run holds bit 1 to the model wherever it checks the counters. The model
sets the bit when it is given the frame, so it is compared only once the frames
have left.

The cycle rule is checked at the ports. A drop's frame is handed to ingress a
number of clk cycles before or after a core access starts, and a search finds
the last offset at which a read of the drop counter still misses the drop. That
read meets the core in the drop's own cycle. Around it, a read of ``IRQ_STATUS``
must show bit 1 exactly where the counter shows the drop, and a write of 1 to
bit 1 must leave it set at that offset and at earlier ones. This rests on a core
read and a core write to a register other than ``CMD`` that start alike meeting
the core in the same cycle, a read seeing the registers as they stood at the
start of that cycle and a write taking effect at its end. Each access starts at
a ``pclk`` edge that lies at least 60 ps from a clk edge for the access's
length, so the offset moves the access by exactly one cycle a step.

Layout
------

The layout ECO is a script on the base's routed database, and one script serves
both bases (``layout.mk``). It changes connections and the wires of the signal
layers only: no cell is added, removed, moved or resized, and fill and the power
grid stay as they are. The steps, with the files they write under
``build/galaxite_ice_a1`` or ``build/galaxite_ice_b1``:

1. ``joins.py`` reads the base's routed netlist and finds what the change joins.
   Registers are found by name and give their QN nets. The core reset, high out
   of reset, and any term of the access decode that the base already has are
   found by simulating the netlist's logic at chosen and random register states.
   It also finds the gate before ``irq_line`` and before ``core_rdata[1]``, where
   the terms can join without lengthening the base's tightest paths. It writes
   ``eco/joins.tcl`` and ``eco/joins.svh``.
2. ``irq_drop_delta.sv`` is the logic that the RTL patch adds, written over those
   nets, with ``joins.svh`` included. Synthesis maps it onto the masters of the
   spare cells alone, every other cell barred (``eco/delta.v``), under
   ``irq_drop_delta.sdc``, which asks for depth rather than area.
3. ``spare_eco.tcl`` opens the base's ``final.odb``. Each mapped cell takes a free
   spare of its master: the cells that drive a register or a joined gate of the
   base beside it, the cells that take an old next state beside that net's
   driver, and the rest beside the middle of their inputs' drivers and the loads
   already placed. The two new registers are spare flip-flops, clocked from the ungated
   leaf of ``irq_line``'s clock and left out of the chains. Every net that gained
   or lost a pin loses its wires and is routed again. The script reports each
   spare used and its distance, the nets rerouted, the spares left in each
   cluster and the new paths' setup and hold at SS and FF (``eco_report.txt``).
4. The GDS is merged from the new DEF as for the base.

``a1-signoff`` and ``b1-signoff`` then hold the DEF to its base's macros, rows and
grid (``eco/b0/check_frozen.py``), run sign-off with the stepping's ``[frozen]``
table, which starts from the base's final DEF and keeps its base layers, pins, pin
order and outline and every shape of M8, V8 and M9, and run the own checks with
spare cells allowed in use.

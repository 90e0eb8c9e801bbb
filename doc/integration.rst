Integration notes
=================

Galaxite-ICE sits between a port's fabric egress queue and its MAC, and the port
ASIC carries eight copies. This page collects what the chip's integrators need
beyond ``interface.rst``, which stays the reference for ports and registers.

Placement and pins
------------------

The block is an L whose bounding box is 274.0 x 182.52 um at 1.5:1, with the
south-east corner (35% of the width, 45% of the height) left open for the MAC
and PCS next to their SerDes. Pins are placed by edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``ingress_*``
   * - Both notch edges, near the inside corner
     - ``egress_*``
   * - North
     - ``apb_*``, ``pclk``, ``presetn``
   * - South
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Signals use M1 to M7. M8 and M9 carry the block's power mesh, which is fed from
bumps on a 21.6 um array, VDD and VSS alternating. The chip's bump plan must
keep that pitch over the block, because the two-port macros in the north-west
draw about 73 mW in one corner and the 3% drop limit was met only at that pitch.

Timing at the boundary
----------------------

Every port meets a register directly. The budgets in the constraints count from
the mean clock arrival at the block's registers (about 377 ps after the
``clk`` pin at SS on the routed database). The ingress ports leave 455 ps to the
queue's side, the egress ports 320 ps to the MAC's side and the APB ports 5 ns.
``pclk`` is asynchronous to ``clk``, and the block's own crossings need no
constraint outside it.

Resets and start-up
-------------------

Both resets are synchronized inside the block, assertion included, so the
neighbours see ``ingress_ready``, ``egress_valid`` and ``apb_pready`` change only
at their own clock edges. At power-up both resets must be asserted together and
``rst_n`` held for at least 60 ns. After that either reset may be pulsed alone.
A core reset cuts an egress frame short: the next frame starts with
``egress_first``, and the MAC must end the cut frame as aborted. The queue may
offer the rest of a frame that the reset cut; the block takes and discards words
until the next ``ingress_first``.

Software
--------

Software expands each SA's AES-256 key (the 15 round keys and H) and writes the
16 rows in order with ``KEY_ROW``, then loads SPI, salt and first sequence
number and ends with ``ARM``. An SA cannot be armed again without a new key,
after a core reset or after it exhausted its sequence numbers, so a GCM nonce is
never repeated under one key. To change an SA in use, software disarms it,
stops the queue's traffic on it, waits until its ``SA_BUSY`` bit is 0 and then
loads the new key. ``apb_irq`` reports an exhausted SA.

Galaxite-ICE specification
==========================

Galaxite-ICE sits between a 32GFC port's fabric egress queue and its MAC on an
inter-switch link. It compresses each frame's payload on its own with a small
LZ coder, sends the compressed or the raw copy as a length monitor decides, and
carries it under an ESP header with AES-256-GCM. The block is one flat level,
``galaxite_ice``, in ASAP7 at 909 ps, and eight copies sit on the port ASIC. Two
revisions come from this repository: A0, and B0 with lazy matching, inside A0's
outline, pins, macro placement and power grid. What the ports and registers do
is in ``interface.rst``; this document says how the block does it.

Data flow
---------

The payload path moves at most 4 bytes a cycle, 4.4 GB/s at 1.1 GHz, against
the 3,200 MB/s of 32GFC. Whole frames take longer (Per-frame cycle budget).

1. ``ingress_port`` registers the stream, checks and strips the CRC-32, writes
   the payload to the raw buffer and streams it, 4 bytes a cycle, to the
   compressor. The header and a descriptor go into the header queue.
2. ``lz_compressor`` looks at four consecutive positions a cycle, one per hash
   lane, writes tokens as 16-byte words into the compressed buffer, and
   ``length_monitor`` decides per frame whether the compressed or the raw copy is
   sent.
3. ``esp_framer`` takes the next descriptor, reads and advances the SA's
   context, and sends the header, the ESP header and IV, the ciphertext, the tag
   and a new CRC-32.
4. ``aes_ring`` gives one keystream block every four cycles, and ``ghash``
   absorbs the additional data and the ciphertext 32 bits a cycle.

Ingress takes the payload no faster than the compressor, so the raw buffer and
the compressor move together and the queue sees ``ingress_ready`` low about half
the time during a payload. Header words move at 8 bytes a cycle.

Per-frame cycle budget
~~~~~~~~~~~~~~~~~~~~~~

For back-to-back frames whose 2,048-byte payloads do not compress, so that each
is sent raw at 2,112 bytes:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Work
   * - ``ingress_port``
     - 516
     - 3 header words, 512 payload cycles at the compressor's rate, the CRC word
   * - ``lz_compressor``
     - 516
     - 512 windows and 4 cycles between frames
   * - ``aes_ring``
     - 520
     - J0 and 129 counter blocks, four cycles each
   * - ``ghash``
     - 524
     - Additional data, 129 ciphertext blocks and the length block
   * - ``esp_framer``
     - 521
     - 5 header cycles at 8 bytes, 513 ciphertext cycles at 4 bytes, 3 for tag and CRC

The front stage decides the next frame while the back stage sends the current
one, so the ring starts the next J0 before the last tag leaves. The back stage,
however, takes an encrypted frame only when the last word of the frame before
has left, so its own work, the end of GHASH and the egress registers add up in
one loop:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - The back stage takes the frame
     - 1
   * - Header chunks
     - 5
   * - Ciphertext chunks, one a cycle, GHASH taking each block as it ends
     - 513
   * - GHASH ends block 128 (3), takes block 129 and the length block (4 each) and registers that it is done (1)
     - 12
   * - Tag and CRC chunks
     - 3
   * - The CRC chunk through the chunk register and the egress register, where the MAC takes the last word
     - 2
   * - One frame
     - 536

This loop is the slowest path and sets 2,048 bytes in 536 cycles of 909 ps, or
4,203 MB/s. A payload that compresses shortens the framer's part by a cycle
for each 4 bytes saved, so the loop takes 23 cycles plus one for each
ciphertext chunk. Once the copy saves more than about 78 bytes (493 chunks or
fewer) the ingress port's 516 cycles set the rate instead. The bench's limits
run measures this case with 32 back-to-back random payloads, and the 24 frames
from the 8th on took 536.0 cycles a frame, or 4,203.4 MB/s (``function-11``).

Minimum frames
~~~~~~~~~~~~~~

An encrypted frame with an empty payload still carries 4 bytes of ciphertext
(two pad bytes, the pad length and the next header), so it leaves as 64 bytes.
Each unit's work on it is small:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cycles
     - Work
   * - ``ingress_port``
     - 4
     - 3 header words and the CRC word
   * - ``aes_ring``
     - 8
     - J0 and one counter block
   * - ``ghash``
     - 12
     - Additional data, one ciphertext block and the length block
   * - ``esp_framer``
     - 9
     - 5 header chunks, the ciphertext chunk, 2 tag chunks and the CRC, in 8 egress words

The rate is set instead by a loop through the framer's two stages and the
ring. The front stage holds one frame, so it decides the next frame in the
cycle after the back stage takes the current one, and the back stage takes an
encrypted frame only when the last word of the frame before has left. Each J0
therefore overlaps one pass of the back stage, and two frames take 57 cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Front stage decides the next frame, the ring takes its job and issues J0
     - 3
   * - J0 from its issue to the ring's output queue: the rest of unit 1, unit 2 (load and K0), unit 3, and 14 rounds of two cycles
     - 33
   * - E(K, J0) to the back stage's next take: the keystream block 4 cycles behind it, the ciphertext chunk, GHASH's ciphertext and length blocks, the tag and CRC chunks, and the chunk and egress registers
     - 21
   * - Two frames
     - 57

The header chunks and GHASH's first block go out while the back stage waits for
H, so they add nothing. A frame takes 28.5 cycles, which is 38.6 frames/us at
909 ps. On the link each such frame also takes its SOF and EOF (4 bytes each)
and at least six Idles before the next, 96 bytes in all, so 32GFC's 3,200 MB/s
carries at most 33.3 of them per us. The block stays 16% above that, and 9%
above the 35.4 that the line's 3,400 MB/s of transmission words would carry, so
back-to-back minimum frames do not fall behind the link (``design_review.rst``,
R2). The rate is a floor: at least two frames every 57 cycles. The bench's
``limits`` run sends 32 such frames, counts from the last word of the 8th to
the last word of the 32nd and fails above 684 cycles, twelve turns of the loop. The limit has no margin, so a change that adds a cycle to
the loop fails it until this section is updated.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Macros
     - Cells
   * - ``ingress_port``
     - Stream slice, CRC-32 check, header queue
     -
     - 5,300
   * - ``lz_compressor``
     - Four ``lz_lane``, ``lz_table``, ``lz_window`` per lane, ``lz_advance``, ``lz_encoder``, ``length_monitor``
     - 12 two-port 128x64
     - 12,700
   * - ``payload_buffer``
     - Raw and compressed rings of 16-byte words over two macros each
     - 4 single-port 256x128
     - 560
   * - ``esp_framer``
     - Frame assembly, keystream XOR, trailer, tag, CRC-32, egress slice
     -
     - 6,500
   * - ``aes_ring``
     - Four ``aes_round_unit``, counter scheduler, ``key_store``
     - 4 single-port 256x128
     - 17,600
   * - ``ghash``
     - 128 x 32 digit-serial multiply into a 128-bit accumulator
     -
     - 9,200
   * - ``sa_context``
     - SPI, salt, sequence number and state for 64 SAs in clock-gated registers
     -
     - 15,100
   * - ``apb_regs``
     - APB slave, staging, counters, crossings into ``clk``
     -
     - 3,500

The counts come from a synthesis of A0's RTL that keeps the units apart (``make
unit-cells``, release 1.4), 70,975 cells with the top level's 575 and the
synchronizers', and 9,950 um2 of standard cells before the scan swap. The
statement of work plans about 46,000 cells for A0 and 50,000 for B0. The
sign-off limits (``signoff/galaxite_ice.limits.toml`` and
``galaxite_ice_b0.limits.toml``) take these as the planned size and allow each
revision's own flat synthesis of its RTL 1.5 times that, buffers and ties aside.
The spare cells are placed in the floorplan and are not in that netlist. A0's
netlist holds 70,538 such cells against 69,000, so A0 misses the bar by 2.2%,
and A1's, synthesized from A0's RTL with the drop interrupt, misses it with
70,334. The two syntheses differ by a few hundred cells in either direction.
B0's 70,706 and B1's 70,423 lie under their 75,000 (``release-1.4``). The plan's own
estimates had already reached 50,000 to 58,000, and the SA table (15,100 cells
for 64 entries and their read selects), the AES ring (17,600) and GHASH (9,200
for the 128 x 32 product) came out larger still. Three hash lanes would save
about 2,500 cells, enough for A0's bar, but take the rate to 3.3 GB/s and change
the macros of the frozen floorplan, so the lane count stays at four and the miss
stands in ``signoff/pending``. A flag byte
covers eight positions, exactly two windows of four, which keeps the encoder's grouping fixed.

Wrappers hide every special cell: ``sram_2p_128x64`` (fakeregfile_128x64),
``sram_sp_256x128`` (fakeram_256x128), ``clock_gate``, ``sync_2ff`` and
``reset_sync``. Register clock gates (ICGx1) are inferred by synthesis from
register enables, and the scan step ties every gate's test enable to
``scan_en``. An earlier version instantiated them in the RTL behind a
``clock_gate`` wrapper, but the sign-off simulator of that time evaluated a
register behind a gated clock after the ungated registers of the same edge, so
the SA table took the next frame's sequence number one edge late. The SRAM
wrappers now instantiate ``clock_gate`` (one ICGx8DC) for each macro clock pin,
described under "Clock and power". The sign-off simulator models the gate as a
latch and an AND in the same step as the clock's edge, and the bench passes with
the gates in the RTL and in both netlists, so the macros sample their inputs of
the edge as before. The platform's models of both macros have wrong ports or OR
their writes, so the project has its own in ``tb/models``, which also check how
the design clocks and addresses each macro ("Macro models" under Verification).

Compressor
----------

The compressor treats the payload as a string of positions 0 to L - 1 (at most
the first 2,048 bytes; a longer payload's later bytes are not seen). Window k
covers positions 4k to 4k + 3, and lane i takes position p = 4k + i. Every rule
below is stated per window, so the reference model and the RTL agree byte for
byte whatever the stalls.

Hash
  A position with at least four payload bytes left (p + 3 < L) is hashed from
  its bytes b0 to b3 (b0 at p): v = b0 ^ (b1 << 1) ^ (b2 << 2) ^ (b3 << 3),
  an 11-bit value, and h = v[8:0] ^ v[10:9]. Bits 1:0 of h choose the bank
  and bits 8:2 the row. A position with fewer than four bytes left has no hash,
  makes no lookup and no insert, and can only be a literal.

Table
  Four banks of 128 rows, each row a bucket of four 16-bit ways (way 0 in bits
  15:0 is the newest). A way holds a 5-bit epoch tag in bits 15:11 and a
  position in bits 10:0. Tag 0 marks an empty way.

Arbitration
  When lanes of one window hash to the same bank, the lowest lane wins. A lane
  that loses sees no candidate and inserts nothing.

Lookup
  A winning lane reads its bucket. Its candidate is the first way, from way 0
  to way 3, whose tag equals the current epoch and whose position is below p.
  The lookup depth is that one candidate.

Insert
  A winning lane writes its bucket back as {way 2, way 1, way 0, new} (way 3
  drops out), the new way holding the epoch and p. A lookup in window k sees the
  inserts of all windows before k and none of window k.

Match length
  The candidate c is compared with p byte by byte, over at most eight bytes and
  never past the end of the payload. The length is the number of leading equal
  bytes, and a length of 4 or more is a match at distance p - c. Both sides
  are bytes of the current frame, including bytes that have not reached the
  window's memory yet: those come from the lane's lookahead register, so a
  close match never compares the previous frame's bytes.

Epoch
  The epoch runs from 1 to 31 and then wraps to 1, and advances after every
  frame that is not clear, including frames that are later dropped. A core reset
  sets it to 1 and the table is scrubbed (every way empty) in 128 cycles after
  the release.

Parse (A0)
  A carry tells how many positions at the start of window k lie inside a match
  from an earlier window (0 to 7; a carry of 4 or more covers the whole window
  and leaves carry - 4). From the first free position the parse is greedy: a
  match is taken where there is one, and otherwise the position is a literal.

Parse (B0, lazy matching)
  As A0, except that a match at position j is deferred when position j + 1
  (possibly the next window's lane 0) has a match at least two bytes longer:
  j becomes a literal and the parse goes on at j + 1 under the same rule.

Tokens
  In position order as ``interface.rst`` gives them, one flag byte for each pair
  of windows, written into the compressed buffer as 16-byte words from byte 0 of
  the frame's first word. Every frame's compressed copy starts on a new word.

Length monitor
  The frame goes compressed when compression is enabled in ``CTRL``, the
  compressed copy has at most 2,048 bytes, and its length plus the margin M is at
  most L. Otherwise it goes raw. The compressor stops writing a copy that has
  passed 2,048 bytes, since it will go raw anyway.

The lanes work in a pipeline, and window k's hashes and bank arbitration are
done a cycle ahead of its table read. The decision in ``lz_advance`` is one
cycle: it takes the four registered match lengths (and for B0 the four
registered deferral flags) and the carry, and gives the one-hot token starts and
the next carry. A window is decided every cycle, so the window base always
advances by four and the loop that has to close in one cycle holds only the
carry. The table read and insert addresses are set a cycle earlier and do not
wait on the decision. B0's neighbour comparison is registered in a stage of its
own after the lanes' lengths, where window k's lane 3 meets window k + 1's lane
0, so the decision of window k waits one window and the loop still holds only
the carry. It adds one term to each position's match flag ahead of the parse.
The earlier plan counted about 4,000 cells for it, but A0 already registers
each lane's length in that stage, so B0 adds a 5-bit comparison a lane, about
120 cells and 4 registers (``runs/b0-route-01.rst``). Routed in A0's frozen
outline, B0 reads 49.7% (``b0-route-04``), a little under A0's 50.2%
(``route-11``), because repair after the tree and routing varies by more than
those 120 cells.

Each lane has a 2 KB copy of the frame in two two-port macros, even and odd
8-byte words, so any unaligned 8 bytes take one read of each. The four copies
are written together and read by their own lanes. The four table banks are one
two-port macro each.

AES ring
--------

Each ``aes_round_unit`` has two stages and holds two blocks, and the four units
form a ring of eight slots that moves one position a cycle. A slot carries a
counter block through rounds 1 to 14, three and a half laps, leaves after unit
1, and passes units 2 and 3 empty before unit 0 refills it. Sixteen slot
positions for fourteen rounds give exactly one block every four cycles.

Unit u runs rounds u + 1, u + 5, u + 9 and u + 13 (those up to 14) and reads only
its own key macro. A key row r of SA s lies in macro ``(r - 1) mod 4`` at row
``s * 4 + (r - 1) / 4`` for r from 1 to 14. K0 lies in macro 2 and H in macro 3,
each at row ``s * 4 + 3``. Macro 2 is read for K0 as a slot passes unit 2 empty,
and macro 3 for H as the framer starts a frame.

Stage A presents the key address a cycle ahead, applies ShiftRows and the
S-box up to its GF((2^4)^2) inversion, and registers the key as it arrives from
the macro. Stage B applies the S-box's output map (the basis change back with
the affine step folded in), MixColumns (skipped in round 14 by a select) and
adds the registered key. The SRAM access is therefore never in series with the
S-box. The first trial synthesis put the whole S-box in stage A and missed the
period by about 50 ps, so its output map moved into stage B, which was short.
A block that is only loaded at a unit, or passes it between its rounds, skips
the whole round by a select at each stage's output, so neither ShiftRows nor
the inversion touches it. H does not pass through the ring at all: it goes from
its macro to a two-entry queue in front of the output.

The counter scheduler takes a job (SA, nonce, number of blocks) from the framer,
issues J0 and then counters 2, 3 and so on, and returns the encrypted blocks in
order: first H, then E(K, J0), then the keystream. Eight slots with a 32-cycle
turn give one block every four cycles. A slot that comes back empty is refilled
at once, and an idle ring starts four cycles after its last issue, so a busy ring
settles into issue gaps of 4, 5, 4, 5, 4, 5, 4 and 1 in each turn, and a
four-entry output queue evens them out. Greedy issue into every free slot would
bunch eight blocks into eight cycles. The whole ring stops in any cycle in which
its output queue could not take a block that leaves unit 1, judged on the
queue's registered count, so back-pressure from the framer loses no block. A key row write takes its macro's read slot at a cycle in which
the ring moves, and the ring then stops for one cycle while that read is
repeated, because the macro's read data is undefined after a write.

GHASH
-----

``ghash`` multiplies by H 32 bits of the operand a cycle: the product of the
128-bit H with a 32-bit digit is reduced and added into the accumulator, and
four cycles finish a block. Each block starts from the registered result of the
last, so the first of its four cycles holds the XOR with the new block, a
partial product and the reduction. The framer feeds the additional data block,
the ciphertext blocks (the last padded with zeros) and the length block, and the
tag is the result added to E(K, J0).

SA context and commands
-----------------------

``sa_context`` holds for each of the 64 SAs its SPI, salt and next sequence
number and the bits armed and exhausted, in registers with one write enable
per SA, which synthesis turns into one clock gate per SA. Commands from ``apb_regs`` and the framer's read and update of an entry
never meet in one cycle: the framer reads an SA's entry when it starts a frame
and writes the next sequence number in the same cycle, and a command that
arrives in that cycle waits one cycle. Busy bits come from the SAs of the frames
in flight, held in the ingress frame register, the header queue and the framer.

Payload buffers
---------------

Each buffer is a ring of 512 words of 16 bytes over two single-port macros,
even words in one and odd words in the other, so a read and a write in one cycle
pass together when they fall in different macros. When they meet in one macro
the read goes first and the write waits a cycle in the writer's register. The
raw ring holds three frames with a 2,112-byte payload (132 words each). The
compressed ring has room for four copies of up to 128 words but holds at most
three: the copy of the frame in the framer's back stage, and those of the two
frames whose results wait in the encoder's two-entry result queue, which stops
the compressor when full. A result leaves that queue only when the back stage
takes its frame, so the frame that the front stage has already decided still
holds its entry. At most 384 of its 512 words are therefore in use,
and compression of one frame still overlaps encryption of the one before it.
A frame's words are freed when the framer has sent or dropped it. With egress
held, ingress stops inside the third 2,048-byte frame behind the one at egress,
which the bench's ``limits`` run checks.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Core clock
     - 909 ps in ``func``, 10 ns in ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns
   * - ``rst_n``
     - Core reset, active low
     - Assertion and release synchronized to ``clk``
   * - ``presetn``
     - APB reset, active low
     - Assertion and release synchronized to ``pclk``
   * - ``func``
     - Functional mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Scan shift at 100 MHz
     - ``scan_en`` = 1, ``test_mode`` = 1

Each reset input goes through ``reset_sync``, two flip-flops with no reset of
their own, so that the domain sees the reset only at its clock edges. Its output
first clears the registers that drive ``ingress_ready``, ``egress_valid`` and
``apb_pready``, and one cycle later resets the logic behind them. A neighbour that
keeps running through the reset therefore sees only changes timed to its clock,
and no transfer completes while the logic is in reset. An earlier version of the
plan gated these outputs with an asynchronously asserted reset, which changed
them inside the neighbours' setup window (``design_review.rst``, S1). In
``test_mode`` the raw reset input drives the domain's reset directly, so scan
controls it. No flip-flop has an asynchronous reset, since ASAP7's scan flops
have none.

The core reset is also synchronized into ``pclk``. While it is seen there, an
APB access to a core register ends at once with ``apb_pslverr`` and clears any
request that is waiting. The minimum lengths in ``interface.rst`` follow from
these chains. When both resets fall together, the APB side's request register
is cleared at the fifth ``pclk`` edge (up to 50 ns) and the core sees it two
``clk`` edges later, so ``rst_n`` lasts at least 60 ns. Eight ``clk`` cycles
cover the core's synchronizer, hold and reset stages. A four-state run of the
placed netlist with a 40 ns ``rst_n`` showed the core's access machine taking
the request while it was still unknown, which set the longer minimum.

Crossings between ``pclk`` and ``clk`` use a request and acknowledge pair, each
through ``sync_2ff``, with the data held in the source register until the
acknowledge returns. They are bounded by ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``. No clock group or blanket
false path is used.

Scan is full scan in 16 chains that never mix clocks, stitched by location after
the first global placement. Synchronizer flip-flops stay off the chains.

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps setup and
8 ps hold uncertainty and 5% OCV. The SRAM views are typical only and carry a
10% derate, so their 218 ps access counts as 240 ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Register to register
     - 909 - 27 = 882 ps, less about 5% OCV: about 840 ps of logic and wire
   * - SRAM read to register
     - 882 - 240 + the lead at SS (at least 45 ps): about 685 ps of logic
   * - Register to SRAM input
     - 882 - 50 (SRAM setup) - the lead at SS (at most 105 ps): about 730 ps
   * - Register to SRAM clock gate enable
     - 882 - 110 (the gate's setup at SS) - the lead at SS (at most 105 ps) - the gate's own delay at SS (about 40 ps): about 630 ps
   * - Ingress ports
     - 455 ps outside, 909 - 455 - 27 = 427 ps inside
   * - Egress ports
     - 320 ps outside, 562 ps inside
   * - APB ports
     - 5 ns outside, in a 10 ns period

The SRAMs' 50 ps input hold is met by clocking the macros a planned offset ahead
of the registers' mean arrival. The offset is derived from hold at FF, where
buffers are about 45% faster than at SS, and is checked at every corner. The
SRAM rows take their share of the 5% OCV from the part of the clock path that
the macro and the registers do not share, which sign-off applies path by path.
``lz_advance`` keeps 10% of the period as slack at A0 for B0's extra select.

The layout flow repairs hold past zero by what its own wires miss against
sign-off's at FF: 11 ps on estimated wires, after the clock tree and at global
route, and 7 ps on its own extraction after routing. These come from ``make
hold-study`` and ``make b0-hold-study`` on the bases of release 1.3
(``hold-03``). On the endpoints that hold buffers feed, sign-off read at most
4.91 ps (A0) and 6.52 ps (B0) less than the flow's extraction, which sets 7 ps.
Near the margin (endpoints under 20 ps) the extraction then moved the slack by
up to 3.95 ps (p99) against the tree stage's estimates and 3.23 ps against
global route's, so both stages get 7 + 3.95 ps, rounded up.
Hold at SS keeps far more than at FF, so FF sets every margin.

Floorplan
---------

The outline is an L with a 1.5:1 bounding box, whose southeast corner (35% of
the width, 45% of the height) belongs to the MAC and PCS. Utilization is
standard-cell area (taps in, fill and decap out) over the L-shaped core less the
macro footprints, on the routed database.

.. code-block:: text

    +-------------------------+---------------------------------------------+ H
    | 2P cluster, two macros  | key tier: K0 u0 K1 u1 K2 u2 K3 u3     ghash |
    | high, lanes, lz_advance | (84 um, round units in the channels)        |
    | apb_regs under APB pins | sa_context, lz_encoder      framer, egress  |
    +-------------------------+                    +------------------------+ 0.45 H
    | ingress at west pins    | framer, crc,       |                        |
    | RAW RAW CMP CMP (84 um) | egress registers   |  notch: MAC and PCS    |
    +-------------------------+--------------------+                        |
    0      clk, rst_n and scan pins on the south 0.65 W                     W

The twelve two-port macros (8.36 x 33.6 um) sit in the north-west, two high,
pins facing the lanes and ``lz_advance``, the table banks nearest the decision.
The payload buffers (16.72 x 84 um) stand on the south edge with pins facing
east toward the framer, and the key macros stand on the north edge, each round
unit in the channel at its own macro's pin edge. Two 84 um macros cannot share a
column, so the height is at least 84 um plus the two-port cluster's 67 um plus
halos, about 160 um. Egress registers sit along both notch edges near the inside
corner. The floorplan script finds objects by query and reports each zone's
density, which stays at 55% or less.

Utilization counts the halos as free area, since it divides by the core less the
macro footprints, but a zone's density is its cells over the rows that lie in
it. With a 1.08 um halo round each of the twenty macros, 10.2% of the free area
had no rows (``route-04``), so at 50% utilization the rows would average 55.7%
and every zone would pass its limit. The halo is therefore 0.54 um, ten sites
across and two rows high, which keeps the rows' end caps and the first cells
off the macro's edge. The pins still have their channels, so the router enters
them along M4 as before, and the routed A0 at this halo left no router marker
and passed sign-off's DRC (``route-10``). The rows then hold 94.6% of the free
area. Rows cut at a macro's top or bottom edge lose up to one row more, because
the macros are not a whole number of rows high, and the figure is measured with
that loss.

The zones follow the drawing above and are found from the placed macros, so
they move with the floorplan. The north and south parts split at the notch's
height, the north part at the two-port cluster's east edge plus the halo, and
the south part at the payload buffers' pin channel.

.. list-table::
   :header-rows: 1

   * - Zone
     - Extent (um)
     - Rows (um2)
     - A0 routed
     - B0 routed
   * - Two-port cluster
     - x 0 to 107.24, y 82.62 to 182.52
     - 6,096
     - 53.7%
     - 53.8%
   * - Key tier
     - x 107.24 to 274.0, y 82.62 to 182.52
     - 9,815
     - 52.4%
     - 52.6%
   * - Payload buffers
     - x 0 to 122.89, y 0 to 82.62
     - 3,978
     - 55.0%
     - 51.9%
   * - Framer
     - x 122.89 to 178.09, y 0 to 82.62
     - 4,268
     - 51.6%
     - 51.4%

A0's fullest zone, the payload buffers, reaches the 55% limit exactly after the
clock repair's hold buffers (``route-11``), so it has no room left. B0's lazy matching adds about
70 um2 to the two-port cluster, where it moved that zone by 0.3 points. B0's own target of 54% utilization cannot be reached by B0's logic and
is kept open with its figure, and the zone limit is held at 55% for both.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding box
     - 274.0 x 182.52 um (1.501:1)
   * - Inside corner of the notch
     - x 178.09 um (35.0% of the width left), y 82.62 um (45.3% of the height), each snapped outward
   * - Core
     - 2.16 um inside the outline, 40,133 um2 by the plan's count, of which the macros take 14,607
   * - Macro halo
     - 0.54 um, and 1.08 um between macros on edges without pins
   * - Utilization, A0 routed
     - 50.2% (12,808 um2 of cells and taps in 25,526 um2, ``route-11``)
   * - Utilization, B0 routed
     - 49.7% (12,698 um2, ``b0-route-04``)

Spare cells
~~~~~~~~~~~

From release 1.3 both bases carry spare cells in their base layers, so that a
late change of the control logic can be made in the metal layers alone, as a
stepping of its base (A1 on A0, B1 on B0). They are placed by one rule before
global placement, at the same sites in A0 and B0, and take no part in the
function, the scan chains, the clock tree or any repair. They are the one
exception to the rule that every cell serves the function. A stepping uses
some of them, and the rest wait for the next change.

The mix follows the changes that this block's control logic can need. A status
or enable bit needs a register and its set, clear or load term. A term in a
control path or an address decode needs gates and inverters. A read-mux term
needs an AND-OR into the read data. A hold miss on a new path needs a delay.
Each cluster therefore holds the cells below, 39 spares and the tie cell that
ties them, all RVT. The counts are sized so that one status or enable bit with
a ten-bit address decode fits in about one cluster: the A1 change, mapped onto
this mix by synthesis, takes 29 gates, two flip-flops and three buffers, 27 of
them from the cluster nearest its registers (``eco-a1``). The gates are of the x1 and x2 sizes, not the smallest,
because a spare drives a longer wire than the cell it stands in for. The
flip-flops have only an inverted output (QN), so a change also takes
inverters.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells in each cluster
   * - Status or enable bit
     - 2 SDFHx1 (scan flip-flops), 2 AOI21x1, 2 OAI21x1
   * - Term in a control path or an address decode
     - 6 INVx2, 4 NAND2x1, 3 NOR2x1, 2 NAND3x1, 2 NOR3x1, 4 AND2x2, 3 AND4x1
   * - Read-mux term, or an OR into an existing next state
     - 2 AO22x1, 3 OR2x2
   * - Delay on a hold path, or a long wire
     - 2 HB1xp67, 1 BUFx2
   * - Constant
     - 1 TIEHIx1
   * - Tie of the cluster's inputs
     - 1 TIELOx1 (not a spare)

A cluster is 4.26 um2, laid out as a block of four rows about 4.0 um wide. The
31 clusters are 1,240 cells and 132.0 um2, 0.5% of the free area and 1.4% of the
85,700 placed cells of release 1.2's A0. They are not logic added to reach a
size. Utilization, zone density and the SLVT share are judged without them, and
the floorplan check reports each with and without them.

The cluster pitch comes from the delay that a two-gate change adds at SS. Such a
change taps a net of the base, runs a distance *d* to a spare, through a second
spare and back *d* to its endpoint. ``flow/spare_reach.py`` times each stage
from the SS tables at its own input slew and load, and each wire by its Elmore
delay, with the slew grown along the wire (M2 and M3 at 41 ohm and 0.17 fF per
um, from the flow's layer values). The budget is 200 ps, about a fifth of the
909 ps period, and the slew limit is the libraries' 320 ps.

.. list-table::
   :header-rows: 1

   * - Driver of the tapped net
     - Spares
     - Reach (um)
     - Worst slew (ps)
   * - INVx1
     - NAND2x1, NAND2x1
     - 46
     - 134
   * - INVx1
     - AO22x1, OR2x2
     - 52
     - 134
   * - NAND2xp5
     - NAND2x1, NAND2x1
     - 36
     - 157
   * - NOR2xp33
     - NAND2x1, NAND2x1
     - 22
     - 200

The clusters stand at the centres of a grid of seven columns and five rows over
the outline's bounding box, 39.1 um by 36.5 um, and the four centres in the
notch are dropped. A cluster goes where its block of rows fits nearest its
centre, clear of the macros' halos, the taps and the ingress strip, which stays
for the ingress registers under their pins. That moves it by up to 11.8 um, for
clusters 1 and 6, whose centres fall on the payload buffers and which go to the
channel east of the first one. Every point of the rows then lies within 49.0 um
of a cluster (the floorplan stage measures it). The far points are at the west
edge of the ingress strip, 3 um past the 46 um reach from an INVx1, so a change
there takes the register's own output or the BUFx2. Everywhere else the reach
holds. With the clusters in the strip, B0's ingress registers were pushed into
the payload buffers' channels, and B0 missed setup at SS by 20.6 ps on an
ingress path (``release-1.3``), so the strip is kept clear. A change that taps a weaker driver, or must stay
close to a tight path, takes the register's own output or the spare BUFx2 on
its longer wire, and every change is judged at sign-off against the slack of
the paths it joins, not by this rule. The tap also loads the tapped net, which
slows the paths already on it by up to 46 ps at the INVx1's reach
(``spare_reach.py`` prints it), and sign-off times those paths too.

The grid also follows the data flow. Every control unit of the plan has a
cluster within 34 um of the median of its registers in release 1.2's routed A0
and B0. Clusters are numbered west to east and south to north.

.. list-table::
   :header-rows: 1

   * - Unit
     - Nearest cluster, A0
     - Nearest cluster, B0
   * - ``apb_regs``, under the APB pins
     - 28, 17 um
     - 27, 20 um
   * - ``sa_context``
     - 23, 11 um
     - 21, 28 um
   * - ``esp_framer``
     - 8, 29 um
     - 13, 17 um
   * - Egress registers at the notch
     - 9, 13 um
     - 14, 26 um
   * - ``length_monitor``
     - 12, 15 um
     - 12, 18 um
   * - ``lz_advance``
     - 18, 13 um
     - 18, 14 um
   * - ``ingress_port``, at the west pins
     - 7, 34 um
     - 11, 21 um

The key store's control sits with its macros on the north edge, where clusters
28 to 31 stand in the channels of the key tier.

Every input of a spare, the flip-flops' clock, data, scan-enable and scan-in pins
included, is tied low by its cluster's TIELOx1, which then drives 89 pins and
about 45 fF. The flip-flops' clock pins go to the tie and not to the clock, so
that the spares cost no clock power, add no load to a leaf of the tree, are not
sinks that the tree builder would balance (and it stops on a do-not-touch
sink), and are no timing endpoints. The flow's own check of unclocked register
pins therefore allows exactly the spares' clock pins. A used spare flip-flop
takes its clock in the change itself, from the leaf net of a register that
joins the same logic and is written in every cycle, so that no clock gate lies
behind it. Sign-off's timing and the project's clock check then judge that
leaf's slew and skew.

A used spare flip-flop joins no scan chain, so the chains' order and length stay
those of the base, and the base's chain flush runs unchanged on every stepping.
The base's capture patterns do not carry over, since a stepping changes what
some registers capture. Each stepping therefore gets its own patterns, with the
used spare flip-flops as registers outside the chains, and the coverage that
they lose is listed with the stepping.

The cells are named ``spare_cNN_FUNCTION_K`` (``spare_c28_nand2x1_0``), each
tie ``spare_cNN_tie`` and its net ``spare_cNN_low``, so ``get_cells spare_*``
finds them. They are placed FIRM and set do-not-touch, as are the tie nets, so
global and detailed placement, the tree and every repair pass them by. The scan
stitch skips them, and the SLVT count leaves them out. B0's floorplan takes them
with A0's taps from A0's floorplan and ties them in the same way.

The floorplan check that CI runs holds the placed design to this rule: 31
clusters of this mix, each a block of four rows within a third of a pitch of its
centre, every input on its cluster's tie net, no output used, and no spare on a
chain or on the tree. It fails on a copy with one spare moved 20 um and one input
untied (``make check-floorplan-bad``), and names each of the two faults.

Clock and power
---------------

One ``clk`` tree starts at the south pin, with gated branches for the SA context,
the key staging and idle units. The SRAM clock pins hang on their own branch at
the planned offset, each behind a clock gate of its own. ``pclk`` has its own
small tree.

Each macro clock pin is driven by a ``clock_gate`` (ICGx8DC) in the SRAM wrapper,
which passes the clock edge only in the cycles in which that port is read or
written. The macros' views charge every clock edge whatever the enables, so an
ungated macro costs as much idle as in use.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock pin
     - Enable
   * - ``u_gate`` in ``sram_sp_256x128``
     - ``clk`` of fakeram_256x128
     - ``en``, the macro's chip enable (read or write)
   * - ``u_read_gate`` in ``sram_2p_128x64``
     - ``rclk`` of fakeregfile_128x64
     - ``rd_en``
   * - ``u_write_gate`` in ``sram_2p_128x64``
     - ``wclk`` of fakeregfile_128x64
     - ``wr_en``

Each enable is the same signal as the macro's own enable pin, logic of
registers of the same ``clk`` edge, so it settles within the cycle before the
edge that it gates. The gate's latch is open while ``clk`` is low and closes at
the rising edge, so the enable must settle before the gate's own clock edge,
which runs the gate's own delay ahead of the macro pin, and the gate's setup at
SS is about 110 ps. The budget table gives that path its own row. Sign-off times
it as a gating check at SS and FF in both modes. The gate is an ICGx8DC, which
drives the macro's 25 fF pin in about 29 ps at TT. An ICGx5 was tried first: its
pin reached 57.7 ps of slew at TT on A0 and its slower edge left two-port macros
of B0 as little as 1.5 ps ahead at FF. The ICGx8DC's clock input takes 6 fF, so
two of them stand at the end of each feed and count as one branch on a tap. In ``shift`` the scan step ties every
gate's test enable to ``scan_en``, so each macro gate then passes every clock
edge and the macros see the clock as before the gates were added, with their
enables driven from the chains. A macro whose enable is low keeps its read data,
as it did with the clock running.

The tree builder takes the buffer sizes up to BUFx16f, an aim of 45 ps for the
slew of its own nets at SS, at most 80 um of wire between two of its cells, and
the double-width rule on every level but the nets at the registers. Release 1.1
gave it BUFx12f as the largest size, no aim for its own nets (only the 37.8 ps
that it sets at the registers) and the rule on half of the levels. On B0 it then
left six nets one level above the leaves, each a BUFx12f driving 12 to 14
buffers and gates spread over 80 to 108 um, which routed at 57.4 to 64.7 ps at
TT, and the clock repair split them (``tree-02``).

The aim comes from the limit that the repair holds after routing, 57 ps at TT.
On the tree stage's estimates at SS, the routed slew at TT of every tree pin of
both revisions of release 1.1 lay between 0.66 and 1.08 times the estimate, so
an estimate under 57 / 1.08 = 52.8 ps routes under the limit. The SRAM branches
hang on the tree after it is built: three feeds raised two tap nets' estimates
by 2.9 and 4.0 ps, so four may add 5.4 ps, and the builder may aim at 47 ps at
most. Of the aims
tried under that bound, 47 ps built A0's tree a level deeper (450 ps of mean
arrival at SS against 389) and 45 ps kept release 1.1's depth on both
revisions, so the tree takes 45 ps. The larger buffer alone did not cure the
long nets: the nets that still routed over the limit were bound by their wire,
and a BUFx24 in place of a BUFx16f lowered their estimate by only 2 to 4 ps,
so the double-width rule halves that wire's resistance on every level that
drives other tree cells. The 80 um is the relay spacing of the SRAM branch
below, the wire that a buffer of this size drives within the limit with one
buffer's input at its end. The cost is clock power: the tree of release 1.2
draws 14.1 mW on A0 against release 1.1's 10.9 mW (``release-1.2``).

The SRAM branch is built after the tree. Each macro's gates stand beside the
clock pins that they drive and hang on a tap of the tree: the output of a buffer
that the search reaches from the ``clk`` pin through buffers alone, so no tap
lies behind a register clock gate. The taps are found once, before any branch is
hung, so no feed, relay or trim is a tap. Every branch runs from its tap through
a feed buffer (BUFx12f) beside the tap, a relay at every 80 um of the way, and
one or two trim buffers beside the gates, so that a tree net carries one
buffer's input and no wire, and the far end of a feed carries one buffer's input
and not the gates' 12 fF. Without the feed, a branch within 30 um hung its wire
and trim on the tree net: on B0 three of them on one level-4 net made the
registers below it the latest of the tree (``tree-02``). Without the trim, the
routed gates' inputs read 58 to 91 ps of slew at TT.

The tap and the trims are chosen for the aim at FF, with the lead at SS kept
inside its band, since the lead at SS runs about 1.9 times the lead at FF. The
search reaches first as far as a feed goes without a relay, then with one and
with two relays, and stops at the first reach that offers a tap within twice
the tolerance of the aim. A branch that no tap in those reaches keeps inside
the aim band at SS may take a third relay. That fourth reach is searched only
when the best choice of the first three lies outside the aim band, in the first
choice and in every round, and its tap wins only by the same comparison. A tap that keeps the lead at SS inside the aim band
wins over one that does not. A second trim is a buffer more, so it is taken
only where it gains the tolerance. A tap net takes at most four branches. Up to
eight rounds retime the tree, measure each branch and move it to a better tap.
A branch within the tolerance of its aim stays, and from the third round on a
branch moves only for a gain of twice the tolerance, because every move changes
the tree's load and the others' timing. Each macro ends on the best choice seen
unless that is worse by more than the tolerance. A branch still off its aim by
twice the tolerance may then share the branch of a macro inside both bands, its
gates hanging on the net that drives that macro's gates, through a feed buffer
beside that macro's gates and a trim beside its own, within the relay spacing.
Nothing hangs ahead of a trim, where it would load the far end of a feed. A
second pass corrects each sharer by what the first one missed. A shared branch
stays where it is and serves one sharer at most, and a sharer serves no other.
The same rule and settings build A0 and B0. The tree stage does not stop on a
branch outside a band. The own clock check judges every pin on the routed
database, and ``make signoff`` fails there.

Every figure of the rule is one of the following.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Setting (``flow/settings.tcl``)
     - Value
     - Derived from
   * - ``sram_clock_offset_ff``
     - 50 ps
     - The planned SRAM lead at FF (budget table)
   * - ``sram_clock_aim_ss``
     - 55 to 100 ps
     - The SS band of 45 to 105 ps less what routing moved. On release 1.1's A0
       the routed lead at SS lay 9.8 ps under to 2.4 ps over the tree stage's
       figure, so the aim keeps 10 ps above the floor and 5 ps under the top
   * - ``sram_clock_tolerance``
     - 4 ps
     - The tree stage's lead at FF against the routed lead on the same build:
       within 5.7 ps, with a standard deviation of 2.9 ps, over the 20 macros
       of release 1.1's A0. A branch within 4 ps is as close as the estimate can
       tell, and a change must gain twice that, 8 ps, at both ends of the
       comparison. The same 4 ps prices a buffer more in a choice
   * - ``sram_clock_relay_spacing``
     - 80 um
     - A fed wire of 100 um left 65 to 80 ps at TT at its end with the gates'
       12 fF there (``power-02``); with one buffer's input at the end, 80 um
       stays under 57 ps. Reaches are one, two and three spacings (a feed and up
       to two relays), and four for a branch that no nearer tap keeps inside
       the SS aim band: B0's corner window macro lay 244 and 275 um from the
       two first-level taps, and the best tap in reach, a second-level net, left
       its lead at 43.7 ps at SS. With the fourth reach it hangs on the root net
       at 37.9 ps at FF and 71.6 ps at SS after the tree (``release-1.4``). A
       shared feed has no relay
   * - ``sram_clock_tap_loads``
     - 4
     - Eleven feed buffers on one level-2 net raised the slew at its level-3
       buffers to 89 ps at TT, and two at most put a lead at 82.4 ps at FF, out
       of its band (``tree-01``)
   * - ``sram_clock_trim_delay``
     - 16 and 30 ps at FF and SS
     - The trims' own delay on release 1.1's tree stage, 13.7 to 20.2 ps at FF
       and 25.3 to 37.6 ps at SS over 24 trims of A0 and B0, mean 16.3 and 30.1
   * - ``sram_clock_wire_delay``
     - 0.30 and 0.48 ps per um at FF and SS
     - The slope of the delay from feed to trim against its length over the
       same 24 branches (40 to 200 um, relays included)
   * - ``sram_clock_branch_delay``
     - 21.5 and 46.3 ps at FF and SS
     - The first choice only: a branch's own part (feed buffer, gates and pins).
       Release 1.1's direct branch from tap to pin (30 and 56 ps) less its trim
       (16 and 30 ps), plus the fit's feed at 0 um (7.5 and 20.3 ps). Each round
       then measures every branch as built
   * - ``clock_max_skew``
     - 30 ps
     - The tree builder's skew bound, and the FF band of the own clock check
       round the offset; a branch shares only a macro within it less the
       tolerance

The rounds are bounded at eight as a guard; release 1.2's A0 ended after three
rounds and its B0 after four (``tree-02``).
The tree stage's log gives, for each round, how many branches moved to another
tap, and in all how many changed tap after the first choice.

The tree builder balances arrival but not the slew at its own buffers' inputs,
and the SRAM branch adds loads after it. A clock repair stage (``clock-eco``)
therefore follows routing in the flow of both A0 and B0, as a guard. It reads
the clock check's TT slews on the routed design and splits every tree net with a
pin over 57 ps, which leaves 3 ps of the limit for the edits' effect on
neighbouring nets. A net with one load, or with loads in one place such as an
SRAM's two gates, gets a relay buffer halfway to them, and a single load far
from the rest gets one a third of the way, near the driver. A net with a
cluster of loads far from its driver gets a copy of its driver on the same
input net, placed at the cluster's centroid. Only buffers are split. An SRAM
gate's own net, from the gate to its macro pin, is judged at the 60 ps limit
itself, since no edit changes its load. A net driven by a clock gate or a port
stops the stage. The new buffers are placed, routed and extracted, timing is
repaired as after routing, and fill is laid again. Each edit is reported with
the arrival that it moves at SS and FF on the loads that it takes. Every such
edit shifts a subtree against the rest of the tree: on release 1.1's B0 the
seven edits moved subtrees by -43.2 to +30.2 ps at SS, and the register skew at
SS rose to 96.5 ps. The tree settings above are there so that the stage finds
nothing to do, and on release 1.2 it made no edit on either revision.

The aim is 50 ps at FF, and the own clock check holds every SRAM clock pin to
20 to 80 ps at FF and to the budgets' 45 to 105 ps at SS, where the registers'
deeper tree slows more than the branch. The tree step aims at 55 to 100 ps at
SS, inside that band, for what routing moves. With the lead at SS about 1.9
times that at FF, the SS band admits about 24 to 55 ps at FF, so the SS band
decides. The FF band stays as the tree's own skew bound round the aim, and a lead
under 24 ps at FF would cost hold buffers on most of a macro's inputs.

The SS band's floor was 50 ps until release 1.1. On the gated A0 three SRAM
pins (table bank 3's ``rclk`` and ``wclk`` and key macro 2's ``clk``) routed at
49.4 and 49.5 ps at SS. A shorter lead costs the paths out of a macro at SS and
the hold of the paths into it at FF. With sign-off's parasitics and 5% OCV
(``flow/sram_paths.tcl``, ``power-02``) the worst read path out of each macro
keeps 114 ps of slack or more at SS (232 ps out of table bank 3, 612 ps out of
key macro 2), and after hold repair the worst hold into any macro keeps 21.6 ps
at FF (23.7 ps into table bank 3, 41.0 ps into key macro 2). The floor is
therefore 45 ps. It is not derived from those slacks alone: it keeps the read
row of the budget table within 5 ps of its planned figure, and the FF band,
which the clock check judges as well, still holds hold's cost in check. A path into a macro whose lead is short
of its 50 ps hold gets hold buffers, and the register-to-SRAM paths absorb the
larger lead at SS. Sign-off times both at every corner. Before the gates the
branches landed between 34 and 56 ps at FF and 63 and 105 ps at SS on A0
(``route-11``), and B0's reached 120.5 ps at SS (``b0-route-04``), which no
check then judged.

Signals route on M1 to M7. M8 and M9 carry only power, a mesh fed at bump sites
on a regular array. Rails are on M1 and M2, straps on M5 and M6, via stacks
through M7, and M5 straps cross every macro's M4 supply pins. The IR limit is 3%
per rail, with 3 mW for each 256x128 macro and 2 mW for each 128x64 macro as
the floor of each macro's power.

Before the gates the macros' own views gave more than that floor. Each two-port
macro charged about 2.7 pJ a cycle on each of its two clock pins, 6.06 mW at 1.1
GHz, so the twelve in the north-west corner drew 73 mW, and each 256x128 macro
3.09 mW; the workload's power was 127 mW at TT, of which the SRAMs took 98 mW and
the clock tree 12 mW (``runs/route-04.rst``). With the gates the macros draw 0.39
to 2.27 mW each and 27 mW in all, and the block 56 to 58 mW (``power-02``), so
sign-off adds to every copy of a macro the shortfall of its quietest copy under
the floor, 2.62 mW for the 256x128 and 0.99 mW for the 128x64, and the drop is
judged at 88.5 mW (A0) and 90.5 mW (B0). A first grid with 1.6 um M8 and M9 straps
every 21.6 um and bumps on a 43.2 um array dropped 8.4% in that corner. The
straps are now at the layers' maximum width, 2 um of each rail every 10.8 um.

Power delivery
~~~~~~~~~~~~~~

Since release 1.1 the chip must give the block a square array of 43.2 um, VDD
and VSS alternating like a checkerboard, pads 16 um across on the two M9 straps
of their net, with the first VDD bump at (32.57, 26.46) um in the block's
coordinates (10 VDD and 10 VSS bumps). With the SRAM clocks gated and every
macro counted at no less than its floor of 3 or 2 mW, sign-off's IR check reads
2.92% on VDD and 2.05% on VSS for A0 there, and 2.88% and 2.00% for B0
(``power-02``), and both configurations feed that array. The rest of this
section is the study of release 1.0, when the block met its 3% only with bumps
close together. The bumps then stood on a square array of 32.4 um, VDD and VSS alternating like
a checkerboard, so each rail's bumps are 45.8 um apart. Each pad is 16 um across
and lands on the two M9 straps of its net that run under it. In the block's own
coordinates the first VDD bump is at (21.96, 10.26) um, and the array covers
the L with 20 VDD and 19 VSS bumps. Centred on the block, the array would put
the VSS pads over one strap each, so it stands 1.64 um west of centre, where
every pad covers two. The sign-off configuration lists the feed points, and
``flow/bumps.py --pitch 32.4 --align`` writes them from the routed DEF. The chip
places every copy so that its bumps fall on these sites. At this array sign-off
reads 2.77% on VDD and 2.14% on VSS for A0, and 2.77% and 2.34% for B0
(``power-01``).

The block's 3% counts from the bumps, on each rail. The drop ahead of them, in
the package, the bumps and the chip's own grid, belongs to the chip and adds to
the block's. The chip may add 2% (14 mV) on each rail at TT on the block's
workload, so that no rail drops more than 5% of the supply in all, which is
sign-off's own limit for each supply net. The two rails' drops also add across
a cell: in the two-port cluster A0 loses 2.77% on VDD and 2.14% on VSS, 4.9%
(34 mV) between its supply pins, B0 5.1% (36 mV), and with the chip's share on
both rails a cell there sees up to 9.1% (64 mV) less than the supply. The
cells' timing at SS is characterized at 0.63 V, 10% under the 0.7 V supply.

The chip places every copy on its array. Copies that are not mirrored must have
origins that differ by (32.4a, 32.4b) um with a + b even, so that VDD bumps fall
on VDD sites; abutted copies (274.0 um apart) cannot share one array, and the
nearest legal spacing east to west is 324.0 um, or 291.6 um with the next copy
one pitch north or south. A copy mirrored about its north-south axis takes the
mirror image of the sites, whose array stands 3.28 um east of an unmirrored
copy's phase.

We chose the array from sign-off's IR check on the routed A0 with the bumps
moved to coarser arrays (``runs/power-01.rst``). Each figure is the worst
static drop of VDD and VSS at TT.

.. list-table::
   :header-rows: 1

   * - Array pitch (um)
     - Present grid
     - M8 and M9 at 2 um every 6.0 um
   * - 21.6
     - 2.47%, 1.73%
     - not run
   * - 32.4, centred
     - 2.77%, 2.67%
     - 2.41%, 1.78%
   * - 32.4, 1.64 um west
     - 2.77%, 2.14%
     - not run
   * - 43.2
     - 6.11%, 4.34%
     - 3.52%, 2.29%
   * - 64.8
     - 6.61%, 9.76%
     - 3.23%, 5.72%
   * - Fed over every M9 strap
     - 1.89%, 1.34%
     - not run

The worst point is always in the two-port cluster, at the supply pin of table
bank 1's macro. Fed over every M9 strap the cluster already drops 1.89%, which
leaves about 1% of the limit for the spread from the bumps through M8 and M9.
Those layers have 0.401 ohm a square, and their straps can be neither wider than
2 um nor closer than 1 um. The densest mesh that the rules allow, 2 um of each
rail every 6.0 um, held 3% at no array coarser than 32.4 um, so the grid stays as
it is. B0 keeps A0's grid and takes the same array.

Verification
------------

The reference model (``model/``) follows these rules window by window and frame
by frame, and the testbench compares every egress frame with it byte for byte,
and also decompresses every compressed payload with its own decoder. Sign-off is
``signoff/galaxite_ice.toml`` for A0; B0 gets its own configuration with the same
limits and a frozen outline, pins and pin order.

Macro models
~~~~~~~~~~~~

A read of either macro model returns the addressed word after the clock edge and
holds it until the next read. The memory and the read data start unknown, as in
the macro, so a two-state run fills them randomly. Each model also checks how the
design uses it, because a fault there changes no port that the bench watches:

.. list-table::
   :header-rows: 1

   * - Check
     - Models
     - Message
   * - A port is clocked while its enable is not high. A macro is clocked only in
       the cycles that access it, and its wrapper's gate passes an edge only with
       the port's enable, so an edge without it points at a wrong gate enable
     - Both
     - ``rclk rose with ren_in 0``, ``wclk rose with wen_in 0``, ``clk rose with ce_in 0``
   * - One row is read and written in one cycle, whose read data the macro leaves
       undefined. Both clocks are gated copies of ``clk``, so one cycle means
       ``rclk`` and ``wclk`` rising at the same simulation time
     - ``fakeregfile_128x64``
     - ``read and write of row N in one cycle``
   * - The checks never armed in the run
     - Both
     - ``macro checks never armed``

The checks arm once every enable of the macro has been low for 32 periods of
``clk``. The model takes the period from ``+period_ns``, which every bench run
gets as its last plusarg, samples its enables once a period until it arms, and
starts the count again at any rise between two samples. A core reset holds every
enable low from edge 5 of the reset to edge 4 after its release, about 64
periods for the shortest ``rst_n`` (60 ns at 909 ps), so every model has armed
by the end of a run's first reset, with half that stretch to spare. An enable
stuck high keeps its model from arming. The eleven runs that assert ``rst_n``
from time zero have their reset acting by the fifth edge, long before 32
periods, so a start from random states is judged only after reset has acted.
``reset_pair`` first runs its start state with both resets released, and there a
model whose enables stay low for 32 periods arms before the first reset. The
clock check can't fail a correct design there, since a gate passes an edge only
while its enable is high, whatever the state. The row check rests on the
window's and the table's guards, which are combinational, and on the table's
scrub, which the guard does not cover but which starts only with a reset, or at
time zero, where it keeps the table's model from arming. 40 random starts of
``reset_pair`` passed on the RTL (``function-08``). A model whose checks have
not armed by the end of the run fails it, and a model given no ``+period_ns``
fails at once.

In scan shift every gate's test enable is ``scan_en``, so each port is clocked in
every shift cycle while the chains drive its enable and addresses, and both
checks would fire. The scan-shift check (``checks/scan_shift``) therefore turns
them off with ``+no_macro_checks``. The ``test_mode`` run of the bench keeps
``scan_en`` low, so its gates work as in ``func`` and the checks run there.

The checks run wherever the models do: in the bench's runs and mutant runs on
the RTL, in sign-off's gate-level runs on both netlists, in the X check after
reset (``checks/xprop``, which passes the period of its own clock) and in the
activity studies. ``make row-collision`` runs ``close_match`` on a copy of
``lz_window`` that reads the row it writes, and ``make gate-enable`` runs
``config`` on a copy of ``sram_sp_256x128`` whose gate enable is tied to 1. Each
must fail on its model's message.

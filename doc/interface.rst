Galaxite-ICE interface
======================

Galaxite-ICE takes Fibre Channel frames from the fabric egress queue, compresses
each payload on its own, encrypts it under ESP with AES-256-GCM and hands the
frame to the port MAC. This document gives everything that is seen at the
block's ports and registers. Byte order is network order throughout: on a 64-bit
stream word, byte 0 of the word is bits 63:56 and byte 7 is bits 7:0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 909 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ingress_valid``
     - in
     - 1
     - ``clk``
     - A word is offered
   * - ``ingress_ready``
     - out
     - 1
     - ``clk``
     - The word is taken at this edge if ``ingress_valid`` is high
   * - ``ingress_data``
     - in
     - 64
     - ``clk``
     - Frame word, byte 0 in bits 63:56
   * - ``ingress_keep``
     - in
     - 2
     - ``clk``
     - Valid 32-bit halves of the last word (``10`` upper half only, ``11`` both); ``11`` on every other word
   * - ``ingress_first``
     - in
     - 1
     - ``clk``
     - First word of a frame
   * - ``ingress_last``
     - in
     - 1
     - ``clk``
     - Last word of a frame
   * - ``ingress_sa``
     - in
     - 6
     - ``clk``
     - Security association, sampled with the first word
   * - ``ingress_clear``
     - in
     - 1
     - ``clk``
     - Send this frame unchanged, sampled with the first word
   * - ``egress_valid``
     - out
     - 1
     - ``clk``
     - A word is offered
   * - ``egress_ready``
     - in
     - 1
     - ``clk``
     - The MAC takes the word at this edge
   * - ``egress_data``
     - out
     - 64
     - ``clk``
     - Frame word
   * - ``egress_keep``
     - out
     - 2
     - ``clk``
     - As ``ingress_keep``
   * - ``egress_first``
     - out
     - 1
     - ``clk``
     - First word of a frame
   * - ``egress_last``
     - out
     - 1
     - ``clk``
     - Last word of a frame
   * - ``egress_error``
     - out
     - 1
     - ``clk``
     - With ``egress_last``: the frame is a clear frame whose received CRC was wrong; the MAC ends it as invalid
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid while ``apb_pready`` is high in the access phase
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - Ends the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - The access was refused; valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - Level interrupt: ``IRQ_STATUS & IRQ_ENABLE`` is not zero. It follows them within three ``pclk`` cycles and one ``clk`` cycle, and has followed a write to either register by the ``pclk`` edge that ends the write
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable; 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode; 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - Scan chain outputs

Both streams follow the usual valid and ready rules. A word moves at a rising
edge of ``clk`` where valid and ready are both high. Once ``egress_valid`` is
high it stays high, with the word unchanged, until the word is taken, except
when the core reset cuts the frame (see Resets). The block asks nothing of the
queue's valid, and takes ``ingress_sa`` and ``ingress_clear`` only from a word
with ``ingress_first`` high. Every port meets a register directly, so both
streams can be connected without slices.

Ingress frames
--------------

An ingress frame is the Fibre Channel frame content between SOF and EOF: the
24-byte frame header, the payload and the 4-byte CRC. The frame is a whole
number of 32-bit words, so its last stream word carries 4 or 8 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 23
     - Frame header, taken and sent unchanged
   * - 24 to 24 + L - 1
     - Payload, L bytes, L a multiple of 4
   * - last 4
     - CRC-32 of header and payload

The CRC is the CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final complement), computed over the header and payload bytes
in order, and carried most significant byte first. For the bytes
``31 32 33 34 35 36 37 38 39`` it is 0xCBF43926.

The block sorts every frame into exactly one of these outcomes:

.. list-table::
   :header-rows: 1

   * - Frame
     - Outcome
     - Counter
   * - Fewer than 28 bytes
     - Dropped
     - ``DROP_FORMAT``
   * - ``ingress_clear`` = 1, L up to 2,112, CRC good
     - Sent unchanged
     - ``FRAMES_CLEAR``
   * - ``ingress_clear`` = 1, L up to 2,112, CRC wrong
     - Sent unchanged with ``egress_error`` on its last word
     - ``FRAMES_CLEAR``, ``CRC_ERRORS``
   * - ``ingress_clear`` = 1, L over 2,112
     - Dropped
     - ``DROP_FORMAT``
   * - ``ingress_clear`` = 0, CRC wrong
     - Dropped
     - ``CRC_ERRORS``
   * - ``ingress_clear`` = 0, L over 2,048
     - Dropped
     - ``DROP_FORMAT``
   * - ``ingress_clear`` = 0, SA not armed or exhausted
     - Dropped
     - ``DROP_SA``
   * - ``ingress_clear`` = 0, otherwise
     - Encrypted, compressed or raw
     - ``FRAMES_ENCRYPTED``, and ``FRAMES_COMPRESSED`` if compressed

The checks apply in the order of the table, so a short frame is counted only
under ``DROP_FORMAT``. Every frame taken is counted in ``FRAMES_IN``. An empty
payload (L = 0) is legal and is encrypted like any other. A frame of any length
is taken in full and its CRC checked, but payload bytes past 2,112 are not
stored, so an oversized frame never fills the raw buffer. The block looks at
``ingress_first`` only between frames. A word offered between frames without
``ingress_first`` is taken and discarded without being counted, so the tail of a
frame cut by a reset vanishes, and a word with ``ingress_first`` inside a frame
is taken as part of that frame (whose CRC will then fail). Frames leave in the
order in which they arrived, dropped frames aside.

Egress frames
-------------

A clear frame leaves exactly as it arrived. An encrypted frame carries the
header unchanged and an ESP data field in place of the payload:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 23
     - Frame header
   * - 24 to 27
     - SPI of the SA
   * - 28 to 31
     - Sequence number S of this frame
   * - 32 to 39
     - IV: four zero bytes, then S
   * - 40 to 40 + N - 1
     - Ciphertext of N bytes
   * - next 16
     - ICV, the GCM tag
   * - last 4
     - CRC-32 of everything before it

The plaintext that is encrypted is the payload as sent (the compressed payload,
or the raw one), then padding bytes 1, 2, 3 and so on, then a pad-length byte and
a next-header byte. The padding is the fewest bytes (0 to 3) that make N a
multiple of 4. The next-header byte is 0x6C for a compressed payload and 0xFD
for a raw one. 0xFD lies in the range kept for experiments, and is used until
the link's receive side assigns its own number. The ESP value 59 (no next
header) is avoided, because a receiver may discard such packets as dummies.

The GCM inputs are:

.. list-table::
   :header-rows: 1

   * - Input
     - Value
   * - Key
     - The SA's 256-bit key
   * - Nonce (96 bits)
     - The SA's 32-bit salt, then the 8-byte IV
   * - Additional data
     - SPI, then S (8 bytes)
   * - Plaintext
     - N bytes as above

So J0 is the salt, the IV and 0x00000001, the first ciphertext block uses the
counter 2, and the tag is taken in full (16 bytes). The largest encrypted frame carries a raw 2,048-byte payload: N = 2,052, a data
field of 2,084 bytes and 2,112 bytes with header and CRC. Every data field,
clear or encrypted, therefore stays within the 2,112 bytes of one Fibre Channel
data field, so one credit covers one frame.

Compressed payload
------------------

The compressed payload is a series of groups. Each group covers eight payload
positions (byte offsets) and starts with a flag byte whose bit 7 belongs to the
group's first position and bit 0 to its last. The positions are then taken in
order:

* a position inside an earlier match has no token, and its flag bit is 0;
* otherwise a flag bit of 0 means one literal byte, the payload byte itself;
* and a flag bit of 1 means a two-byte match token.

A match token gives a length LEN of 4 to 8 and a distance D of 1 to 2,047. Its
first byte holds LEN - 4 in bits 7:5, zeros in bits 4:3 and bits 10:8 of D in
bits 2:0. The second byte holds bits 7:0 of D. The match copies LEN bytes, one at
a time, starting D bytes before the match's position, so a match may overlap its
own output. The last group ends with the payload. Its flag byte has zeros for
positions past the end, and the compressed payload ends after the last token,
so a decoder stops where its input stops. An empty payload compresses to no
bytes.

Every group has its flag byte, even a last group whose positions all lie inside
earlier matches. For example, the 12-byte payload
``41 42 43 44 41 42 43 44 41 42 43 44`` gives four literals and a match of
length 8 at distance 4 at position 4, which covers positions 4 to 11. The first
group is ``08 41 42 43 44 80 04`` (flag 0x08 marks position 4) and the second,
positions 8 to 11, is the single byte ``00``.

Rates and buffering
-------------------

With ``egress_ready`` high, back-to-back encrypted frames with an empty
payload leave at least two every 57 cycles, 38.6 frames/us at 909 ps. Of 32
such frames the bench counts the cycles from the last word of the 8th to the
last word of the 32nd, 24 frames in steady flow, and allows at most 684 (24
times 28.5, with no margin, so a loop that took one cycle more would fail). Each frame takes 96 bytes on a 32GFC link with its
delimiters and the Idles before the next, so at the statement of work's 3,200
MB/s the link carries at most 33.3 of them per us. Counted at the line's 3,400
MB/s of transmission words it carries 35.4, and the block still keeps ahead.

While ``egress_ready`` is held low, the block goes on taking frames until its
buffers fill. Behind an encrypted frame whose words wait at egress it takes
two more encrypted frames with 2,048-byte payloads whole, and holds
``ingress_ready`` low inside the next one. The framer keeps one frame's
compressed copy, and the compressor stops while two more wait for the framer.
A result leaves the compressor's two-entry queue only when the framer's back
stage takes its frame, so the frame that the front stage has decided still
holds its entry, and at most three compressed copies (384 of the ring's 512
words) are ever kept.

Registers
---------

The address space is 4 KB. Registers in the ``pclk`` domain answer with no wait
state. Registers marked core live in the ``clk`` domain: their accesses cross
into the core and take 4 wait states (a ``KEY_ROW`` up to one more, and longer
while the ring is stopped), and an access that starts while the core reset is
asserted ends at once with ``apb_pslverr`` (a read then returns 0, and a write
does nothing). An access that the core reset cuts short
also ends with ``apb_pslverr``, but it may already have run (see Where requests
meet), so there the error does not mean that nothing changed. An access to an address that is not listed ends at once
with ``apb_pslverr``. Writes to read-only registers are ignored without an
error. Bits that a register does not define read 0, and writes to them are
ignored. Reset values are given for the register's own reset: ``presetn`` for
``pclk`` registers and ``rst_n`` for core registers.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - ``pclk``
     - RO
     - 0x47494345
     - Block identifier
   * - 0x010 to 0x01C
     - ``KEY_STAGE0`` to ``KEY_STAGE3``
     - ``pclk``
     - RW
     - 0
     - 128-bit key row to be written; ``KEY_STAGE0`` holds bits 127:96 (bytes 0 to 3)
   * - 0x020
     - ``SPI_STAGE``
     - ``pclk``
     - RW
     - 0
     - SPI for ``ARM``
   * - 0x024
     - ``SALT_STAGE``
     - ``pclk``
     - RW
     - 0
     - Salt for ``ARM``
   * - 0x028
     - ``SEQ_STAGE``
     - ``pclk``
     - RW
     - 0
     - First sequence number for ``ARM``
   * - 0x100
     - ``CTRL``
     - core
     - RW
     - 0x0000_0801
     - Bit 0: compression enable. Bits 15:8: margin M in bytes
   * - 0x104
     - ``CMD``
     - core
     - WO
     -
     - Runs a command on an SA (below); the write ends when the command has run. A read returns 0
   * - 0x108
     - ``STATUS``
     - core
     - RO
     - 0
     - Bit 0: table scrub in progress. Bits 11:8: frames in flight
   * - 0x10C
     - ``IRQ_STATUS``
     - core
     - RW1C
     - 0
     - Bit 0: an SA became exhausted. Bit 1 (A1 and B1): a frame was dropped
   * - 0x110
     - ``IRQ_ENABLE``
     - core
     - RW
     - 0
     - Bit 0 enables ``IRQ_STATUS`` bit 0, and bit 1 (A1 and B1) enables bit 1
   * - 0x120, 0x124
     - ``SA_BUSY_LO``, ``_HI``
     - core
     - RO
     - 0
     - Bit i: a frame of SA i (or 32 + i) is in flight
   * - 0x128, 0x12C
     - ``SA_ARMED_LO``, ``_HI``
     - core
     - RO
     - 0
     - Bit i: SA armed
   * - 0x130, 0x134
     - ``SA_EXHAUSTED_LO``, ``_HI``
     - core
     - RO
     - 0
     - Bit i: SA exhausted
   * - 0x140
     - ``FRAMES_IN``
     - core
     - RO
     - 0
     - Frames taken at ingress
   * - 0x144
     - ``FRAMES_ENCRYPTED``
     - core
     - RO
     - 0
     - Frames sent under ESP
   * - 0x148
     - ``FRAMES_COMPRESSED``
     - core
     - RO
     - 0
     - Of those, frames sent compressed
   * - 0x14C
     - ``FRAMES_CLEAR``
     - core
     - RO
     - 0
     - Clear frames sent
   * - 0x150
     - ``CRC_ERRORS``
     - core
     - RO
     - 0
     - Frames that the outcome table counts under ``CRC_ERRORS``
   * - 0x154
     - ``DROP_FORMAT``
     - core
     - RO
     - 0
     - Frames dropped for their length
   * - 0x158
     - ``DROP_SA``
     - core
     - RO
     - 0
     - Frames dropped for an SA not armed or exhausted
   * - 0x200 + 4i
     - ``SA_SEQ[i]``
     - core
     - RO
     - 0
     - Next sequence number of SA i, i from 0 to 63, and 0 while the SA is not armed

``IRQ_STATUS`` bit 0 is set in the cycle after an SA becomes exhausted, and a
write of 1 to it in that cycle leaves it set. ``CTRL`` is sampled for a frame
when the compressor finishes it.

A1 and B1 add a drop interrupt. ``IRQ_STATUS`` bit 1 is set in the cycle in
which ``DROP_FORMAT`` or ``DROP_SA`` counts a dropped frame, and ``IRQ_ENABLE``
bit 1 enables it. It is cleared by a write of 1 with the same rule as bit 0, so a
write of 1 in the same cycle as a new drop leaves it set. A frame dropped for its
CRC counts only in ``CRC_ERRORS`` and does not set it. ``apb_irq`` is asserted
while either enabled bit is set. Bit 1 of both registers resets to 0 under
``rst_n``, as bit 0 does, and ``presetn`` leaves it as it is. In A0 and B0, bit 1
of both registers reads 0 and a write to it does nothing.

Counters are 32 bits wide and wrap. ``FRAMES_IN`` counts a frame at the end of
the cycle after its last word is taken. The other counters count it at the end
of the cycle after the framer's back stage takes it, one cycle after a dropped
frame stops being busy.

Steppings
~~~~~~~~~

The block has four steppings. A1 and B1 are metal-only changes of A0 and B0,
so each keeps its base's cells where they are, with its pins and outline.

.. list-table::
   :header-rows: 1

   * - Stepping
     - Base
     - Function
     - Seen by software
   * - A0
     -
     - Greedy parse
     - ``IRQ_ENABLE`` bit 1 reads 0 after a write of 1
   * - B0
     - A0's floorplan
     - Lazy matching
     - As A0. No register tells B0 from A0
   * - A1
     - A0
     - A0 with the drop interrupt
     - ``IRQ_ENABLE`` bit 1 reads 1 after a write of 1
   * - B1
     - B0
     - B0 with the drop interrupt
     - As A1. No register tells B1 from A1

``ID`` reads the same in every stepping, so software that needs the drop
interrupt writes 1 to ``IRQ_ENABLE`` bit 1 and reads it back.

Commands
~~~~~~~~

``CMD`` holds an operation in bits 1:0, an SA in bits 13:8 and a key row in bits
19:16, and its other bits are ignored. A command runs in the core and the APB
write ends when it has run, with ``apb_pslverr`` if it was refused. A command
runs one cycle after a register read or write that starts at the same ``pclk``
edge would meet the core, and one cycle later still if the framer updates an
SA's context in that cycle.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Refused when
     - Effect
   * - 0
     - ``KEY_ROW``
     - The SA is armed or busy
     - Writes ``KEY_STAGE`` into the SA's key row (0 to 14: round key K0 to K14; 15: the hash subkey H)
   * - 1
     - ``ARM``
     - The SA is busy, or its key is not fresh
     - Sets SPI, salt and next sequence number from the staging registers, clears exhausted and arms the SA
   * - 2
     - ``DISARM``
     - Never
     - Clears armed
   * - 3
     -
     - Always
     - Nothing

The block follows one key load at a time. An accepted ``KEY_ROW`` of row 0
starts a load for its SA, and each later accepted ``KEY_ROW`` must be the next
row of that SA. Any other accepted ``KEY_ROW`` ends the load, and a row 0 starts
a new one. A refused ``KEY_ROW`` does not count. Row 15 of a load that reached
it in order makes the SA's key fresh. The key stays fresh until an accepted
``ARM`` of that SA, any other accepted ``KEY_ROW`` of that SA, or a core reset,
which also ends a load in progress. ``DISARM`` leaves freshness as it is. A
partial rewrite of a complete key therefore leaves it stale, and ``ARM`` is
refused until all 16 rows are written again in order. An APB reset neither ends
a load nor makes a key stale, because both are kept in the core, but a
``KEY_ROW`` that it cuts short runs once or not at all (see Where requests
meet). Software cannot tell which, so it starts the load again at row 0 after
either reset.

Because an accepted ``ARM`` consumes freshness, a core reset, an exhaustion or a
``DISARM`` of an armed SA can be followed only by a new load. Freshness counts
writes, not values, so loading the same 16 rows again and arming with the same
salt and first sequence number would repeat GCM nonces. Software must give every
``ARM`` a new key or a new salt.

An SA is busy while any of its frames is in flight, clear frames included: from
the cycle after its first word is taken at ingress to the cycle in which its
last egress word is taken or, for a dropped frame, the framer's back stage
takes it. Frames that keep arriving for a disarmed SA keep it busy until each is
dropped, so software first stops the queue's traffic on that SA (or moves it to
another SA number). Because ``ARM`` and ``KEY_ROW`` are refused on a
busy SA, a key or context change always applies to whole frames: every frame
that is in flight when it completes was taken before it and uses the old
values, or is dropped because the SA was disarmed. Software changes an SA by
``DISARM``, stops its traffic, polls ``SA_BUSY`` until the SA's bit is 0, writes
the 16 key rows and ends with ``ARM``. The round keys and H are expanded by software (FIPS 197,
section 5.2, for the round keys; H is the encryption of the zero block).

An SA whose next sequence number would be 0xFFFFFFFF after a frame is sent
becomes exhausted at that moment, which sets ``IRQ_STATUS`` bit 0 (see
Registers). The last sequence number sent on an SA is therefore 0xFFFFFFFE.
Frames of an exhausted SA are dropped and counted in ``DROP_SA``. Only ``ARM``
clears exhausted, and an ``ARM`` whose ``SEQ_STAGE`` is 0xFFFFFFFF leaves the SA
armed and exhausted at once, without setting ``IRQ_STATUS``, so that number is
never sent.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two hash lanes on one table bank in one window
     - The lowest lane reads and inserts; the others see no candidate and insert nothing (plan, Compressor)
   * - An insert and a lookup on one bucket
     - A lookup sees every insert of earlier windows and none of its own window's
   * - A key row write against the ring's key reads
     - The ring stops for one cycle while the row is written; no block is lost or changed
   * - ``ARM`` or ``KEY_ROW`` on an SA in use
     - Refused with ``apb_pslverr``, nothing changes
   * - ``DISARM`` on an SA in use
     - Accepted; frames of the SA that the framer has not started are dropped and counted, the frame being sent completes
   * - A raw or compressed buffer read and write on one macro in one cycle
     - The read goes first and the write waits one cycle; both complete, in order
   * - A command, and a frame's first word taken at ingress, on one SA in one cycle
     - The frame counts as started after the command, so ``ARM`` is accepted and the frame uses the new context
   * - ``DISARM``, and the framer's read of that SA's context, in one cycle
     - The framer's read goes first and its frame is sent; the command runs in the next cycle
   * - A ``KEY_ROW`` on its way to the core when ``rst_n`` falls
     - Ends with ``apb_pslverr`` unless it was answered first, and may have written its row. The load ends, and ``ARM`` of the SA is refused until all 16 rows are written again from row 0, even where the cut command was row 15 and ran. Whether the row was written can't be seen at the ports, because the key can't be used again before every row of it is written
   * - A ``KEY_ROW`` on its way to the core when ``presetn`` falls
     - Runs in the core once if the core had taken its request, and otherwise not at all. The core takes a request when it is idle, so a request that waits behind a command still running there (a ``KEY_ROW`` waits while the ring is stopped by a held ``egress_ready``) is taken only if that command ends while the core still sees the request, up to about two ``clk`` cycles after the fifth ``pclk`` edge of ``presetn``, and is dropped otherwise. Its answer is dropped and the load is kept. A command that the core has taken runs there as soon as it can, even long after ``presetn`` ends, on the staging registers that the core took with the request, and before any later access, so its row holds the value staged for it and the load goes on from the next row. It gets no answer, so a load that software starts again at row 0 after ``presetn`` follows it and is not disturbed by it
   * - A core access from APB while ``rst_n`` is asserted
     - Ends at once with ``apb_pslverr``; a request already sent to the core is withdrawn
   * - An APB access while ``presetn`` is asserted
     - ``apb_pready`` is low from the fourth ``pclk`` edge after ``presetn`` falls, so no access completes from then on. An access that is still waiting when the APB side leaves reset is answered then: with ``apb_pslverr`` if it had already been taken before the reset (it may have run once), and normally if the reset kept it from being taken. The APB side keeps the flag that tells the two apart through ``presetn``, since it needs no reset: it is set when an access is taken and cleared in any cycle with ``apb_psel`` low. An access answered normally after the reset runs on the staging registers as ``presetn`` left them (zero), so a ``KEY_ROW`` issued while ``presetn`` may be asserted writes a row of zeros, which counts in a key load like any accepted ``KEY_ROW``, and such an ``ARM`` takes a zero SPI, salt and first sequence number. Software must write the staging registers again after ``presetn`` before it issues a command

Resets
------

Each reset acts on its own domain alone. The assertion and the release of each
reset are both synchronized to its clock by two flip-flops, so every output
changes only at a clock edge. Counting from the first rising edge of the
domain's clock after the reset input falls as edge 1, the two synchronizer
flip-flops take edges 1 and 2, a hold register rises at edge 3, the port's
ready or valid register is low from edge 4, and the logic behind it is reset
from edge 5. A word taken at edges 1 to 4 is taken by logic that is still
running and is lost with the rest of the frame. On release, counted the same
way, the logic leaves reset at edge 4 and the port's ready or valid output can
rise from edge 5.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 60 ns and 8 ``clk`` cycles
     - Clears the core: frames in flight are lost (an egress frame is cut short), every SA is disarmed, counters and ``CTRL`` take their reset values. The key rows keep their contents. The hash table is scrubbed in the 128 cycles after the logic leaves reset, and ``ingress_ready`` rises at edge 133 after the release
   * - ``presetn``
     - 4 ``pclk`` cycles
     - Clears the APB side: staging registers (at edge 6 instead of 5 if a request to the core was still raised), the access in progress and the interrupt output. A command that the core had taken before it still runs there, once, and its result is dropped. A key load in progress is kept

At power-up both resets are asserted together, and the times below count from
the moment both clocks run. Until the APB side's reset acts,
its request register holds a random value that the core would take as a command,
so ``rst_n`` must stay asserted until that register is cleared and the core has
seen it. With both resets falling together that is the fifth ``pclk`` edge (up
to 50 ns) and two ``clk`` edges more, which sets the 60 ns of ``rst_n``. After
power-up either reset can be asserted alone at any time. The 60 ns also cover
the two ``pclk`` cycles in which the core reset reaches the APB side and the
cycle that aborts a waiting access. After ``rst_n`` is released, the first
egress frame starts with ``egress_first`` and a MAC treats the earlier, cut frame
as aborted. The first ingress word can be taken in the cycle in which
``ingress_ready`` rises. ``apb_pready`` can rise from the fifth ``pclk`` edge
after ``presetn`` rises. The ``pclk`` copy of the core reset lags ``rst_n`` by up
to three ``pclk`` edges, so an access to a core register ends with
``apb_pslverr`` until three ``pclk`` cycles after ``rst_n`` rises.

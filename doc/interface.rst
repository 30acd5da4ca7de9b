Sanetsch-RDD interface
======================

Sanetsch-RDD takes packets from a host network processor on a 16-bit link,
rebuilds 16x16 tiles of 24-bit pixels and sends them out on a
source-synchronous pixel port in the order in which the tiles arrived. This
document gives what you see at the ports, in the configuration registers and
on the status outputs, fully enough to write a host, a receiver or a
testbench. The plan gives the units, clocks, floorplan and budgets behind it.

Ports
-----

Every signal passes through a pad cell. Inputs use ``sg13g2_IOPadIn`` and
outputs ``sg13g2_IOPadOut16mA``. The slot of each pad is in the
Sanetsch-RDD pinout. The die also has the supply ports ``VDD``, ``VSS``,
``IOVDD`` and ``IOVSS`` (Sanetsch-RDD integration notes, section Supplies).

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 14 30 18

   * - Port
     - Dir
     - Width
     - Side
     - Timing
     - Function
     - Reset or idle value
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
     - Core clock, 118 MHz. Also clocks the link domain while ``test_mode``
       is 1.
     - runs through reset
   * - ``core_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Core reset, active low.
     - high in operation
   * - ``link_rst_n``
     - in
     - 1
     - south
     - asynchronous
     - Link reset, active low.
     - high in operation
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     - 1 selects ``core_clk`` for the link domain and bypasses the reset
       synchronizers.
     - 0 in operation
   * - ``scan_en``
     - in
     - 1
     - south
     - ``core_clk``
     - Scan shift enable. Also the test enable of every clock gate.
     - 0 outside scan test
   * - ``scan_in``
     - in
     - 2
     - south
     - ``core_clk``
     - Scan chain inputs.
     - any level outside scan test
   * - ``scan_out``
     - out
     - 2
     - south
     - ``core_clk``
     - Scan chain outputs.
     - 0 in reset. Outside scan test it follows the last flip-flop of its
       chain in the netlist, and it is 0 at RTL.
   * - ``mbist_start``
     - in
     - 1
     - south
     - asynchronous
     - Starts the memory self-test.
     - 0 in operation
   * - ``mbist_done``
     - out
     - 1
     - south
     - static
     - Memory self-test finished.
     - 0 after ``core_rst_n``
   * - ``mbist_fail``
     - out
     - 1
     - south
     - static
     - Memory self-test found a fault.
     - 0 after ``core_rst_n``
   * - ``status_error``
     - out
     - 1
     - south
     - static
     - Sticky flag, set by any packet error and cleared by a
       ``status_clear`` write.
     - 0 after either reset
   * - ``rx_clk``
     - in
     - 1
     - west
     - clock
     - Link clock, 100 MHz, forwarded by the host with the data.
     - runs through reset
   * - ``rx_valid``
     - in
     - 1
     - west
     - ``rx_clk``
     - A link word is on ``rx_data``.
     - 0 when the link is idle
   * - ``rx_data``
     - in
     - 16
     - west
     - ``rx_clk``
     - Link word.
     - any level while ``rx_valid`` is 0
   * - ``rx_afull``
     - out
     - 1
     - west
     - ``rx_clk``, synchronized by the host
     - Receive flow control. While it is high the host must stop sending.
     - 1 in reset, until the link has been idle for 64 cycles after it, and
       during the self-test
   * - ``pix_clk``
     - out
     - 1
     - east, north end
     - clock
     - Forwarded pixel clock, the inverted link clock delayed by about 2 ns.
     - runs whenever the link clock runs, also in reset
   * - ``pix_valid``
     - out
     - 1
     - east
     - ``pix_clk``
     - A beat is on ``pix_data``.
     - 0 in reset and between tiles
   * - ``pix_sot``
     - out
     - 1
     - east
     - ``pix_clk``
     - The beat is a tile header.
     - 0 in reset and between tiles
   * - ``pix_data[15:0]``
     - out
     - 16
     - east
     - ``pix_clk``
     - Beat data, low half.
     - 0 in reset and between tiles
   * - ``pix_data[31:16]``
     - out
     - 16
     - north, in the 16 eastmost signal slots
     - ``pix_clk``
     - Beat data, high half. Bits 31:24 are always 0.
     - 0 in reset and between tiles

Receive inputs are valid from 1.0 ns to 4.5 ns after the rising edge of
``rx_clk`` at the pins. A receiver samples ``pix_valid``, ``pix_sot`` and
``pix_data`` on the rising edge of ``pix_clk`` and needs 4.0 ns of setup and
1.0 ns of hold at its pins.

Status outputs
--------------

Three levels report status to software or a tester. They change in the core
domain and are not timed to their pins, so you read them some cycles after
they change. No other register can be read from outside the chip.

.. list-table::
   :header-rows: 1

   * - Output
     - Set when
     - Cleared by
     - Reset value
   * - ``status_error``
     - a packet is dropped (section Packet errors), or a configuration write
       is refused (section Configuration packet)
     - either reset pin, or a ``status_clear`` write with value bit 0 at 1
       (section Clearing status_error)
     - 0
   * - ``mbist_done``
     - the self-test has tested every port
     - ``core_rst_n``
     - 0
   * - ``mbist_fail``
     - with ``mbist_done``, if any read of the self-test differed
     - ``core_rst_n``
     - 0

Link words and packets
----------------------

A link word is transferred on each rising edge of ``rx_clk`` at which
``rx_valid`` is 1. Two consecutive link words form one 32-bit word, the first
in bits 15:0. Every packet starts with a header word and has an even number
of link words, so a packet always starts in bits 15:0 of a 32-bit word.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - ``type``
     - 1 configuration, 2 lossless tile, 3 refinement. Other values are errors.
   * - 27:16
     - ``length``
     - Link words in the whole packet, header included.
   * - 15:0
     - type fields
     - See each packet type.

A tile packet (lossless or refinement) has a second word, the position word:
bits 7:0 are the tile column ``x``, bits 15:8 the tile row ``y`` and bits
31:16 are zero. Payload follows in the third word.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

Type 1. Bits 15:0 of the header are zero. Each payload word writes one
register, with the register address in bits 31:24 and the value in bits 23:0.
``length`` is 2 plus twice the number of register writes.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Address
     - Register
     - Bits used
     - Reset value
     - Meaning
   * - 0x01
     - ``frame_width``
     - 7:0
     - 0
     - Frame width in tiles.
   * - 0x02
     - ``fb_base``
     - 23:0
     - 0
     - Framebuffer base address, in pixels.
   * - 0x03
     - ``cache_log2``
     - 2:0
     - 4
     - Color cache size of lossless tiles, 2 to the power of the value. 0 to 4 are valid.
   * - 0x04
     - ``status_clear``
     - 0
     - none
     - Bit 0 at 1 clears ``status_error``, and 0 changes nothing (section
       Clearing status_error). Nothing is stored.

A write to any other address, or a ``cache_log2`` value whose bits 2:0 are
above 4, changes no register and sets ``status_error``. Unused value bits are
ignored, and the other writes of the same packet still apply. The writes of a
packet take effect in link order, at most one per core cycle.

A tile takes the configuration in force when the header of its last packet is
parsed. A configuration packet therefore applies to every tile whose last
packet follows it on the link, and to none before it, whatever state those
tiles are in.

Lossless tile packet
~~~~~~~~~~~~~~~~~~~~

Type 2. Bits 15:0 of the header are zero. The header and the position word are
followed by at least one payload word, so ``length`` is at least 6. The payload
is the bit string of one arithmetic-coded tile, read from each link word's bit
15 down to bit 0, in link order. Bits after the last payload word read as 0,
and payload left over after the 256th pixel is discarded.

A lossless tile arrives in one packet, so its header is also its last header.

Refinement packet
~~~~~~~~~~~~~~~~~

Type 3. A picture tile is built in one of eight refinement slots by one or more
refinement packets, and the last carries the ``final`` flag.

.. list-table:: Refinement header fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15
     - ``first``
     - The packet replaces every coefficient of the slot.
   * - 14
     - ``final``
     - The tile is complete after this packet.
   * - 13:11
     - ``slot``
     - Refinement slot, 0 to 7.
   * - 10:7
     - ``shift``
     - Bit position of the values' least significant bit, 0 to 15.
   * - 6:4
     - ``width_log2``
     - Each value has n = 2 to the power of this field bits. 0 to 4 are valid.
   * - 3:0
     -
     - Zero.

``length`` must be exactly 4 + 48n link words, which are the header, the
position word and 24n payload words. The position word is read from every
packet and used only from the final one.

Coefficients
^^^^^^^^^^^^

A picture tile has three planes (p = 0 for Y, 1 for Co, 2 for Cg) of 16 x 16
signed 16-bit coefficients c[p][r][k], with row r and column k. A refinement
packet carries one n-bit two's complement value v for every coefficient, and
applies

* ``c = sext(v) << shift`` in a first packet, and
* ``c = c + (sext(v) << shift)`` in any other packet,

with all results taken modulo 2^16. A refinement header for a queued slot
waits until the slot is empty, so one without ``first`` is then an error. A
first packet never reads the slot, so nothing of an earlier tile or of the
power-up contents remains.

Payload order
^^^^^^^^^^^^^

The coefficients are refined in 64 groups. Group g (0 to 63) covers rows
2 x (g / 8) and 2 x (g / 8) + 1, columns 2 x (g mod 8) and 2 x (g mod 8) + 1, of
all three planes. Lane b (0 to 5) of a group is plane b / 2, row
2 x (g / 8) + (b mod 2), and its chunk is 2n bits wide, with the value of the
even column in bits n-1:0 and that of the odd column in bits 2n-1:n.

Payload word w (0 to 24n - 1) belongs to lane w mod 6 and holds 16 / n chunks
of that lane, for groups (w / 6) x (16 / n) onwards, chunk i in bits
2n(i+1)-1:2n i.

Packet errors
~~~~~~~~~~~~~

The packets below are dropped whole and set ``status_error``:

* an unknown ``type``
* an odd ``length``
* a ``length`` below 2, below 6 for a lossless tile, or other than 4 + 48n for a
  refinement packet
* a refinement packet with ``width_log2`` above 4
* a refinement packet without ``first`` for a slot that holds no tile

A dropped packet occupies max(1, (``length`` + 1) / 2) 32-bit words, header
included, and the next packet starts after them. A host must send an even
number of link words per packet, so for an odd ``length`` it sends
``length`` + 1 link words.

Reserved bits (header bits 15:0 of configuration and lossless packets,
refinement header bits 3:0, position word bits 31:16) are ignored. When a
packet breaks several rules, the outcome is the same. The flag is set and the
packet dropped.

``status_error`` stays set until either reset, or until a ``status_clear``
write clears it.

Clearing status_error
~~~~~~~~~~~~~~~~~~~~~

A configuration write to ``status_clear`` (address 0x04) with value bit 0 at 1
clears ``status_error`` without a reset, so the configuration registers and
the tiles in flight are kept. The write is never refused, does not set the
flag and changes no other register. A write with bit 0 at 0 changes nothing,
whatever the level of the flag.

The parser takes one packet at a time in link order. It decodes a header and
reads a configuration word in different core cycles, and both the drop of a
packet and a register write reach ``config_regs`` one core cycle later, so an
error and a ``status_clear`` write never reach the flag in the same core cycle
from the ports. Where they meet, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - an error and a clear in the same core cycle
     - The flag stays set, because a set wins. This can't happen from the
       ports and is tested on ``config_regs`` alone, by the unit testbench
       ``tests/config_regs_tb.sv`` (``scripts/config_regs_sim``).
   * - a refused write and a clear in one configuration packet
     - The writes apply in link order. The flag ends set if the refused write
       follows the clear and clear if it precedes it, and the pin shows the
       level between them for at least one core cycle.
   * - a clear inside a packet that is dropped
     - Not applied, as none of a dropped packet's writes are. The flag is set
       at the dropped packet's header.
   * - a clear in the configuration packet behind a dropped packet
     - The flag is set when the dropped header is decoded, before any of the
       packet's words are discarded. The clear applies only after the last
       discarded word, also when it is already in the payload FIFO while the
       discard runs, so the flag ends clear. It is high for at least three
       core cycles plus one for each 32-bit word after the dropped header.
   * - a clear with the flag already low
     - Nothing changes.

Tile ordering
-------------

A tile gets its arrival number when the header of its last packet is parsed,
and the pixel port sends tiles strictly in that order. Each tile takes one of
four commit slots at that moment. The parser waits at that header while all
four commit slots are taken, and the link backs up behind it.

The refinement slots work as follows.

.. list-table:: Refinement slot states
   :header-rows: 1

   * - State
     - Entered when
     - A refinement header for the slot
   * - empty
     - reset, or the transform has read the slot's tile
     - is taken with ``first`` and is an error without it
   * - filling
     - a header with ``first`` is taken
     - is taken, and with ``first`` it starts the tile again
   * - queued
     - a header with ``final`` is taken
     - waits until the slot is empty again

A header that waits holds up the parser, and every packet behind it. Packets
for different slots may interleave on the link, at packet boundaries. Section
Requests that meet gives the outcome wherever two requests meet on one slot,
memory word or port.

Lossless tiles
--------------

A lossless tile is coded as 256 pixels in raster order with a binary
arithmetic code. Every decision (bin) uses one of 128 adaptive contexts. All
decoder state is set up again at the start of each tile.

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

The decoder keeps a 9-bit range ``R`` and a 9-bit offset ``V``, and each
context a 6-bit state ``s`` and a most probable bin ``m``.

At the start of a tile ``R`` = 510, ``V`` is the first 9 payload bits, and
every context is ``s`` = 0, ``m`` = 0.

A bin with context (``s``, ``m``) is decoded as follows, where ``q`` =
(``R`` >> 6) & 3 and ``rlps`` = LPS[``s``][``q``]:

1. ``R`` = ``R`` - ``rlps``.
2. If ``V`` < ``R``, the bin is ``m`` and ``s`` = min(``s`` + 1, 62).
3. Otherwise the bin is 1 - ``m``, ``V`` = ``V`` - ``R``, ``R`` = ``rlps``,
   and ``s`` = max(``s`` - 1 - ``s`` / 4, 0). If ``s`` was 0, ``m`` is inverted.
4. While ``R`` < 256, ``R`` = 2 x ``R`` and ``V`` = 2 x ``V`` + the next payload bit.

A payload that no encoder produces, one that makes ``V`` reach ``R``, gives
undefined pixels, but the decoder still ends the tile after 256 pixels.

The table is computed with integers. P[0] = 31000, and P[i+1] =
(P[i] x 62208) >> 16 for i = 0 to 62. Then LPS[i][q] =
max(6, (P[i] x (288 + 64 q)) >> 16). The table for ``s`` = 63 is computed
the same way, but state 63 is never reached.

Syntax
~~~~~~

Each pixel starts with a repeat bin. The context numbers are:

.. list-table::
   :header-rows: 1

   * - Bin
     - Contexts
     - Context number
   * - repeat
     - 0 to 31
     - ``h``, the last five repeat bins of the tile, the latest in bit 0
   * - hit
     - 32 to 63
     - 32 + ``g``, the last five hit bins of the tile, the latest in bit 0
   * - index bit j
     - 64 to 79
     - 64 + 4 j + 2 ``b`` + ``x``
   * - literal bit j of channel c
     - 80 to 127
     - 80 + 16 c + 2 j + ``b``

``b`` is the bin decoded just before this one in the tile (0 for the first),
``x`` is 1 when the previous pixel was a cache hit (a repeat or a literal
pixel is not), j counts from the most
significant bit (0), and c is 0 for red, 1 for green and 2 for blue. ``h``,
``g`` and ``x`` start at 0 in each tile.

A pixel is decoded as follows.

1. Decode the repeat bin. If it is 1, the pixel equals the previous pixel in
   raster order (0x000000 for the first pixel), and the cache is unchanged.
2. Otherwise decode the hit bin. If it is 1, decode the k = ``cache_log2``
   bits of an index i, most significant first. The pixel is cache entry i, and
   that entry moves to the front, and entries 0 to i - 1 move down by one.
3. Otherwise decode 24 literal bits, red bit 7 first and blue bit 0 last. The
   pixel is that color. It goes to the front of the cache, every entry moves
   down by one, and entry 15 is lost.

The color cache has 16 entries, which are 0x000000 at the start of each tile.
With ``cache_log2`` below 4, entries beyond 2^k can't be addressed but still
shift. A pixel takes one bin for a repeat, 2 + k for a hit and 26 for a literal.

Picture tiles
-------------

Once its final packet has been applied, a picture tile is transformed with one
level of the integer 5/3 inverse lifting, first along each row and then along
each column, and converted from YCoCg-R to RGB.

In each row (and then each column) of 16 values x[0..15], the even positions
hold the low-pass values s[i] = x[2i] and the odd positions the high-pass
values d[i] = x[2i+1]. The inverse is

* x[2i] = s[i] - ((d[i-1] + d[i] + 2) >> 2), with d[-1] = d[0], then
* x[2i+1] = d[i] + ((x[2i] + x[2i+2]) >> 1), with x[16] = x[14].

Shifts are arithmetic. The bracketed sums are exact (18 bits hold them), and
every result x[...] is taken modulo 2^16 as a signed 16-bit value before it is
used again. The row pass runs on all three planes,
and the column pass runs on its results.

Each pixel is then converted, with Y, Co and Cg as signed 16-bit values and
the arithmetic in 18 bits:

* t = Y - (Cg >> 1), G = Cg + t, B = t - (Co >> 1), R = B + Co,

and each of R, G and B is clamped to 0 to 255. 18 bits hold every
intermediate value exactly, so nothing wraps.

Framebuffer address
-------------------

When a tile gets its arrival number, its framebuffer address is computed as
``fb_base`` + 256 x (``y`` x ``frame_width`` + ``x``), modulo 2^24.

Pixel port
----------

The pixel port is clocked by the link clock and forwards ``pix_clk``. It sends
each tile as 257 beats with ``pix_valid`` high, a header beat with ``pix_sot``
high and the framebuffer address in bits 23:0, then 256 pixel beats in raster
order with ``pix_sot`` low, red in bits 23:16, green in 15:8 and blue in 7:0.
Bits 31:24 are zero in every beat. The beats of one tile are consecutive.
Between tiles ``pix_valid`` is low for at least one cycle, and for any number
of cycles while no tile is ready, so a tile takes at least 258 link clock
cycles. While ``pix_valid`` is low, ``pix_sot`` and ``pix_data`` are 0. The
port has no flow control, and the receiver must take every beat.

A tile is sent once it has been written completely, and only after every tile
with a lower arrival number.

Receive flow control
--------------------

``rx_afull`` rises when the payload FIFO holds 472 or more 32-bit words. After
it rises at the pin the host may send up to 64 more link words, to cover its
synchronizer. ``rx_afull`` falls when the FIFO holds fewer than 472 words
again. A word that arrives while the FIFO holds all 512 words is dropped
without a flag, and the packet stream is then out of step until a reset.

Resets
------

Each reset pin is asynchronous and active low. Either pin resets the whole
tile datapath of both domains at once, which is the receive logic, the payload
FIFO, the parser, the refinement slots, the transform, the commit slots, the
pixel port, the configuration registers and ``status_error``. Only
``core_rst_n`` clears the self-test result.

The datapath of each domain leaves reset through its own two-flop
synchronizer once both pins are high, on the second rising edge of its own
clock. The order in which the pins rise is free. While ``test_mode`` is 1 the
synchronizers are bypassed and the pins act directly.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` alone
     - Every tile in flight is lost and the configuration registers and
       ``status_error`` return to their reset values. A tile that the pixel
       port is sending is cut, and ``pix_valid`` stays low until the next
       header beat. ``mbist_done`` and ``mbist_fail`` are cleared.
   * - ``link_rst_n`` alone
     - The same, except that ``mbist_done`` and ``mbist_fail`` keep their
       values.
   * - both pins
     - The same as ``core_rst_n`` alone. The datapath leaves reset when the
       later pin rises.

After either reset ``rx_afull`` is high, and words on the link are discarded
until ``rx_valid`` has been low for 64 consecutive link clock cycles.
``rx_afull`` then falls, one link cycle after the 64th idle cycle. A word in the first cycle after a reset ends is
discarded too, and so restarts the count. The host abandons any packet that
it was sending when a reset began, waits for ``rx_afull`` to fall, and starts
again with a header, with the configuration first, because the registers are
back at their reset values. Words in flight from before the reset are never
taken as a header, provided that none of them follows 64 consecutive idle
link cycles after the reset ends. Such a word is taken as data.

No port takes a transfer while the logic behind it is in reset, because
``rx_afull`` is high and ``pix_valid`` low.

Test modes
----------

``test_mode`` may change only while both resets are low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - functional
     - 0
     - 0
     - Normal operation.
   * - scan
     - 1
     - 1 to shift, 0 to capture
     - ``core_clk`` clocks both domains, at 25 MHz for shift. The reset pins
       reach the flip-flops directly and must be high while you shift. The
       chains are described in the integration notes (Sanetsch-RDD
       integration notes, section Scan test).
   * - memory self-test
     - 0
     - 0
     - Both clocks run at their functional rates.

Memory self-test
~~~~~~~~~~~~~~~~

After both resets, raise ``mbist_start`` and hold it high until
``mbist_done`` rises. The self-test runs March C- (write 0 up, read 0 and
write 1 up, read 1 and write 0 up, read 0 and write 1 down, read 1 and write
0 down, read 0) with an all-zero and an all-one word, on every port of all
eleven memories in turn, each port at its own clock. The eleven core-domain
ports come first, then the three link-domain ports. While the test runs, the
link drops every word and ``rx_afull`` is high. At the end ``mbist_done``
rises, and ``mbist_fail`` is 1 if any read differed. Both hold until
``core_rst_n``, and the test runs once after each ``core_rst_n``.
``mbist_start`` is a level: a test starts once it is high after
``core_rst_n``, also when it stayed high through the reset. The test
takes 75,000 to 78,000 core clock cycles from ``mbist_start`` to
``mbist_done``, depending on the phase of the two clocks.

Send no packets while ``mbist_start`` is high, and start the test only when
no tile is in flight, so that ``pix_valid`` stays low. To return to
functional operation, reset both domains.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Resource
     - Requests
     - Outcome
   * - refinement slot
     - a first packet while the transform still reads the slot's previous tile
     - The header waits until the row pass has read the whole slot, and every
       packet behind it waits too.
   * - refinement slot
     - a second ``first`` packet before ``final``
     - The slot starts again. The earlier packets of the tile are lost without
       an error.
   * - refinement slot
     - a packet without ``first`` for an empty slot
     - The packet is dropped and ``status_error`` is set.
   * - refinement slots
     - packets for different slots, interleaved at packet boundaries
     - The order is free. Each slot keeps its own state.
   * - bank word
     - the transform's row pass and a refinement read or write in one cycle
     - The transform has priority. It never reads in two cycles running, so
       the refinement waits at most one cycle.
   * - bank word
     - two packets for one slot, back to back
     - The second reads each word after the first has written it, because
       each packet walks the 64 groups in order and writes each word three or
       four cycles after it reads it.
   * - transpose buffer
     - the next tile's row pass and the previous tile's column pass
     - The row pass starts only when its first write follows the column
       pass's last read. The two column lanes use the two buffers in
       alternate cycles and never meet on one.
   * - commit slot
     - a tile's last header while all four slots are taken
     - The parser waits for the oldest tile to leave the pixel port.
   * - commit buffer word
     - the column pass and a lossless pixel in one cycle
     - The column pass writes. The lossless pixel waits in a four-entry FIFO,
       and the lossless path stalls while that FIFO is full.
   * - commit buffer, both ports
     - the pixel port reading and the core writing
     - They never meet on one word. The core writes only into slots that it
       has taken, and a slot is taken again only after the pixel port has
       read its last pixel and its release pointer has crossed into the core
       domain.
   * - payload FIFO, both ports
     - a link write and a core read in one cycle
     - They never meet on one word. The core reads only words whose write it
       has seen through the synchronized write pointer, and the link writes a
       word only after the synchronized read pointer has passed it.
   * - payload FIFO
     - a link word while the FIFO is full
     - The word is dropped without a flag (section Receive flow control).
   * - payload FIFO
     - the parser needs a word and the FIFO is empty
     - The parser waits, also in the middle of a packet, for as long as it
       takes. There is no timeout.
   * - configuration register
     - a configuration write and a tile header in flight
     - The order on the link decides (section Configuration packet).
   * - ``status_error``
     - an error and a ``status_clear`` write
     - The order on the link decides, and an error wins in one core cycle
       (section Clearing status_error).
   * - memory port
     - the self-test and a functional access
     - The self-test takes the port under test. A functional access to that
       port is lost, and a functional read returns test data. The other ports
       keep working.
   * - link
     - link words during a reset, or before the link has been idle for 64
       cycles after it
     - The words are discarded (section Resets).
   * - any port
     - a reset during a transfer
     - The transfer is cut (section Resets).
   * - self-test
     - ``core_rst_n`` during the test
     - The test stops, and ``mbist_done`` and ``mbist_fail`` stay 0 until a
       new test finishes.
   * - self-test
     - ``link_rst_n`` alone during the test
     - The link engine starts its ports again when the reset ends, and the
       test goes on to ``mbist_done``, which comes after them. This holds
       up to the core clock cycle in which the core engine takes the link
       ports' result, so a reset at the hand-over never loses a failing
       read.
   * - link clock
     - ``test_mode`` changing while a reset pin is high
     - Not allowed. The clock multiplexer can glitch, and the state of both
       domains is then undefined.

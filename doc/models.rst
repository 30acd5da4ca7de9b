Sanetsch-RDD protocol models
============================

Tile ordering and the refinement pipeline are the two places where requests
from different packets meet on one slot, bank word or commit slot. Each is
described by a small Murphi model in ``model/murphi/``, which rumur explores
exhaustively at a reduced size where those requests still collide. Run
``make model`` in ``model/murphi`` (the Debian package ``rumur`` must be
installed). It generates each verifier, compiles it with ``cc -O2 -mcx16``,
runs it on two threads and fails when a model reports an error, leaves a
cover point unreached, or runs for more than five minutes. Logs and
counterexample traces go to ``build/model/``.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Run time
   * - ``tile_ordering.m``
     - 2 refinement slots, 2 commit slots, payload FIFO of 2 packets, up to
       2 packets per picture tile, one reset
     - 7,416,628
     - 88 s
   * - ``refine_pipeline.m``
     - one bank, 2 slots of 4 words, 2 words in flight
     - 185,485
     - 10 s

Tile ordering model
-------------------

The host sends lossless tiles, first and further refinement packets for
either slot (a first packet on an open slot restarts the tile), and packets
without ``first`` for a slot in which it has no open tile. Each step of the
model is one message: the parser taking a header, the refinement unit
applying a packet, the transform reading a slot and later writing its commit
slot, the decoder finishing a lossless tile, each synchronizer passing a
pointer across, and the pixel port sending a header beat and a last beat.
Either reset pin may fall at any point, and the two domains leave reset in
either order. A message that the receiving state does not expect is an
assertion failure.

Every tile carries its source, its packet count and its arrival number
modulo 4, counted by the host in the order of last packets. The receiver
checks each tile that leaves against the host's list, which checks order and
content together. A tile from an earlier lap of the commit ring, a lost or
repeated packet and a tile sent twice all fail this check. A liveness
property requires that every tile in flight can still leave, and rumur's
deadlock check is on.

The model leaves out configuration capture, the framebuffer address, packet
lengths, packet errors other than a missing ``first``, partial packets at a
reset, the lossless pixel FIFO and the beats inside a tile. The bench covers
these.

Refinement pipeline model
-------------------------

The model advances one core clock cycle per step. In each cycle the
surroundings choose whether a payload chunk arrives, which header the parser
offers, and whether the transform starts on a finished slot. In the bank, the
row pass takes every other cycle. In the remaining cycles the oldest ready
write goes first, and a read of the next word follows when its payload chunk
is in the unit and the queue has room. A first packet's words enter the same
queue without a read. A read's sum is ready two cycles after the read.

Each bank word holds a generation bit, which a first packet flips, and the
number of packets added, modulo 4. Every word that the row pass reads must
equal the slot's expected value, so a lost refinement, a word of an earlier
tile, or a read before the final packet's write landed fails. The model also
fails when a write comes later than six cycles after its read, and when a
word is read while its own write is still queued.

The six banks follow one schedule, and lanes differ only in when their
payload arrives, which the model leaves free. One bank therefore stands for
all six. The shift, the value width, the column pass and the transpose
buffers are left out.

Decisions
---------

The specification does not say the following, and both models rest on it.
Record it in the interface specification before the RTL is written.

#. The core tells the pixel port about finished tiles through a Gray-coded
   publish pointer. The pointer advances over ready commit slots in arrival
   order, and a slot is freed when the synchronized release pointer passes
   it. Per-slot ready levels, cleared when the release pointer comes back,
   send a tile twice in the model. In silicon they would work only because
   the pixel port sends three other tiles (771 beats) before it returns to a
   slot, which is far longer than the round trip through two synchronizers.
#. The parser checks the slot state before it takes a commit slot. A header
   for a queued slot waits without a commit slot, and a packet without
   ``first`` for an empty slot is dropped without an arrival number. Such a
   packet for a queued slot waits until the slot is empty and is then
   dropped.
#. A refinement slot becomes empty when the row pass has read it, so the
   next tile's first packet can run during the column pass.
#. The refinement unit holds one packet and the transform one job. A final
   packet waits in the refinement unit while the job register holds the job
   of another slot.
#. A word is read only when its payload chunk is already in the refinement
   unit, so a stalled link never holds a word between read and write.
#. Every write, a first packet's included, leaves through one in-order queue
   of two words per bank. The row pass goes first, then a ready write, then
   a read. A write then lands at most four cycles after its read. With reads
   ahead of writes and four words in flight, a write lands seven cycles after
   its read.
#. The next header is taken in the cycle in which the previous packet issues
   its last word.
#. The transform starts on a slot once no write of the slot is queued. The
   model also passes when it starts right after the final packet's last
   read, because the row pass walks the words in the same order and trails
   every write.

The specification's statement that a refinement waits at most one cycle
holds for a single collision with the row pass. A read can also wait behind
queued writes, and the bound that matters is the six cycles from read to
write.

Findings
--------

Neither model finds a fault at the stated sizes. Order, content, the
six-cycle bound, liveness and freedom from deadlock hold, and every cover
point is reached (the parser waiting for a commit slot, a first packet
waiting for a queued slot, a younger tile finishing first, back-to-back
packets and restarts with writes in flight, and a row pass colliding with a
write).

A word cannot be read again while its write is in flight, as the
specification claims, but only because fewer words are in flight (two, and
at most six by the bound) than a packet walks per bank (64). With reads
ahead of writes, five words in flight and four words per slot, the model
finds two back-to-back packets on one slot in which the second reads word 0
while the first's write of it is still queued. Every packet covers all 64
groups, because its length is exactly 4 + 48n, so the claim holds. A shorter
packet would need the bypass that the plan mentions.

Each model fails on a seeded fault. With tiles published in the order in
which they finish, a lossless tile that finishes before an older picture
tile lets the pixel port send the picture tile's commit slot before the
transform has written it. With a first packet accepted on a queued slot, the
transform is given a slot that is no longer queued. With a first packet that
reads and adds, the first tile after power-up reads unknown bank contents.

Bench cases to add
------------------

Each case below comes from a counterexample or a cover point of the models.
Add it to ``tests/cases/`` and to the reference model.

#. Ring full of finished tiles. Eight short lossless tiles (every pixel a
   repeat) follow each other directly. The decoder finishes them faster than
   the pixel port sends them, so all four commit slots are ready while the
   port is busy. Each tile leaves exactly once, in arrival order.
#. Younger tile finishes first. A one-packet picture tile (``first`` and
   ``final``) is directly followed by a short lossless tile. The picture tile
   leaves first.
#. First packet behind a final packet. A one-packet picture tile for slot 3
   is directly followed by a first packet for slot 3. The second tile waits
   until the row pass has read the slot, and both tiles leave with their own
   pixels.
#. Parser waits for a commit slot. Four tiles get arrival numbers while the
   oldest, a picture tile, is still in the transform, and a fifth tile's last
   header follows. The parser waits at that header until the oldest tile has
   left, and no tile is lost.
#. Packet without ``first`` for a queued slot. It follows the slot's final
   packet, waits until the row pass has read the slot, is then dropped and
   sets ``status_error``. The queued tile is unchanged.
#. First picture tile after either reset, also in the four-state run. A
   one-packet tile in a slot that was never written gives known pixels that
   depend on that packet alone.
#. Restart with writes in flight. A further packet for a slot is directly
   followed by a first packet for the same slot, and then a final packet. The
   tile equals the last two packets alone.
#. Back-to-back packets on one slot at full payload rate. Three or more
   packets for one slot, first with no row pass running and then with the row
   pass of another slot starting in the middle of a packet. Every coefficient
   equals the sum of all packets.

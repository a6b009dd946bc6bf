Batur-VFE interface
===================

Batur-VFE takes one tile of nine clutter-filtered frames at a time on its tile
input and returns one displacement vector for it on its vector output. A host
on the AHB-Lite fabric enables the engine and reads its status and counters.
This document gives what is seen at the ports and registers, at the level a
testbench needs. The arithmetic that turns a tile into a vector is given in the
plan, section Arithmetic.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - engine clock, 80 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - engine reset, active low, asserted asynchronously, released through a reset synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 50 MHz, asynchronous to ``clk_core``
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low, asserted asynchronously, released synchronously to ``hclk`` as AHB requires of ``HRESETn``
   * - ``tile_data``
     - in
     - 32
     - clk_core
     - four axial samples of one line, signed 8-bit, byte ``b`` holds row ``4w + b``
   * - ``tile_tag``
     - in
     - 16
     - clk_core
     - frame and line tag of the word, see Tile format
   * - ``tile_valid``
     - in
     - 1
     - clk_core
     - word on ``tile_data`` and ``tile_tag`` is valid
   * - ``tile_ready``
     - out
     - 1
     - clk_core
     - engine takes the word at this edge if ``tile_valid`` is high
   * - ``vec_data``
     - out
     - 32
     - clk_core
     - vector word, see Vector format
   * - ``vec_valid``
     - out
     - 1
     - clk_core
     - ``vec_data`` holds a vector
   * - ``vec_ready``
     - in
     - 1
     - clk_core
     - the receiver takes the vector at this edge if ``vec_valid`` is high
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs, all from registers
   * - ``scan_en``
     - in
     - 1
     - hclk
     - scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - hclk
     - test mode, 0 in functional operation; bypasses the reset synchronizers
   * - ``scan_in[7:0]``
     - in
     - 8
     - see note
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - see note
     - scan chain outputs, driven low until the chains are stitched

Scan chains 0 to 6 hold clk_core flip-flops and chain 7 the hclk flip-flops,
so ``scan_in[6:0]`` and ``scan_out[6:0]`` are timed on ``clk_core`` and bit 7
on ``hclk``. ``scan_en`` and ``test_mode`` are timed on ``hclk``.

Both streams follow the usual valid/ready rule. A word moves at a rising edge of
``clk_core`` at which valid and ready are both high. A source must hold valid,
data and tag until the word moves. ``tile_ready`` and ``vec_valid`` come from
registers, and ``vec_ready`` acts on the output register in the same cycle, so
every vector crosses exactly once however ``vec_ready`` moves.

Tile format
-----------

A tile is 1,458 words: nine frames (0 to 8), each of 27 lines (0 to 26), each
of six words (0 to 5). Words arrive frame by frame, line by line, and word by
word within a line. Word ``w`` of line ``L`` of frame ``f`` holds rows ``4w``
to ``4w + 3`` of that line, row ``4w + b`` in byte ``b`` as a signed 8-bit
sample. Row 23 is stored but never used.

.. list-table::
   :header-rows: 1

   * - Tag bits
     - Field
     - Value
   * - 15
     - ``start``
     - 1 on the first word of a tile (frame 0, line 0, word 0), else 0
   * - 14:12
     - reserved
     - 0
   * - 11:8
     - ``frame``
     - 0 to 8
   * - 7:3
     - ``line``
     - 0 to 26
   * - 2:0
     - ``word``
     - 0 to 5

The loader expects the tags of a tile in the order above. The kernel of a tile
is frame ``p``'s lines 10 to 17 and rows 4 to 19, for each pair ``p`` from 0 to
7, and the search window is frame ``p + 1``'s lines 0 to 26 and rows 0 to 22.

Tag checking and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word's position is tag bits 11:0 (frame, line and word), and positions
follow each other in the order of the tile format. Lines are counted across
frames, so line 0 of frame f + 1 is the line after line 26 of frame f. A tile
begins with one of two words:

* the start word, whose tag is exactly ``16'h8000``, which is stored as word 0
  of the new tile;
* the second of two words in order (the second at the position right after
  the first, both with tag bits 15:12 at 0) when the first lies at least two
  lines behind the line of the reference position. This is a tile whose first
  word, and possibly more of its first line, was lost. It ends there with a
  tag error and stores nothing.

The reference position is that of the last word in order. It is set by every
stored word and by the second word of a tile that lost its start word, and a
dropped word at the position right after it (tag bits 15:12 at 0) moves it on.
After a reset there is no reference until a word is stored.

With a tile open, each word is compared with the next expected tag:

* A word with the expected tag is stored. After word 5 of line 26 of frame 8
  the tile is complete.
* A start word ends the tile with a tag error and begins the next one. For
  example, 500 words of tile N followed by all 1,458 words of tile N + 1 give a
  vector of 0 for tile N and the vector of tile N + 1.
* Any other word ends the tile with a tag error and is dropped.

With no tile open, a word that begins no tile is dropped, counts as no tag
error and yields no vector. This covers the words after a reset until a start
word, the rest of a tile after a tag error, and stray words. The two-line
distance tells these cases apart. A tile that lost its first line shows up
about a whole tile behind the reference, a word or line sent twice lies on the
reference's line or the line before it, and the rest of a tile after a wrong
tag lies ahead of the reference. Some examples, each after a whole tile N:

* Tile N + 1 from line 1 of frame 0 on (first tag ``16'h0008``) gives a vector
  of 0 for tile N + 1, because ``16'h0008`` lies 241 lines behind the reference
  (line 26 of frame 8) and ``16'h0009`` follows it. The rest of that tile moves
  the reference on to its last word, so a next tile that also lost its first
  line gives a vector of 0 as well.
* Tile N + 1 with the tag of word 93 sent as ``16'h017B`` instead of
  ``16'h007B`` gives a vector of 0 and one tag error. Word 93 ends the tile, and
  words 94 to 1,457 lie ahead of the reference (word 92), so they begin
  nothing. The same holds for a wrong tag from behind.
* Tile N + 1 with words 0 to 275 followed by words 270 to 1,457 (line 18 of
  frame 1 sent twice) gives a vector of 0 and one tag error. Word 270 ends the
  tile, words 271 to 275 lie on the reference's line, and words 276 on follow
  the reference in order.
* Tile N's last line sent again after it (words 1,452 to 1,457) lies on the
  reference's line and yields nothing.

Words sent again from two or more lines back are read as a tile that lost its
start word, so they cost a further vector of 0 and a further tag error. For
example, tile N + 1 with words 270 to 287 sent again after word 287 gives two
vectors of 0 and two tag errors. A tag whose word field is above 5, line field
above 26 or frame field above 8 lies outside the tile format. Such a word ends
an open tile. Whether it can take part in a tile that lost its start word, or
move the reference position on, is not defined.

``STATUS`` bit 0 (loader out of step) is 1 from an engine reset, and from each
dropped word, until the loader next stores a word.

A tile that ended with a tag error still produces exactly one vector, whose
``vec_data`` is ``32'h0000_0000``, so that vectors and tiles stay aligned. The
tag-error counter counts such tiles. A missing line therefore costs the tile it
is in, and the tiles after it are unaffected.

While ``CONTROL.ENABLE`` is 0, ``tile_ready`` is low. Clearing the bit stops the
loader between two words, and setting it again lets it go on where it stopped.
Tiles already loaded and vectors in progress are not affected by the bit.

Vector format
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Encoding
   * - 11:0
     - ``lateral``
     - lateral displacement in lines, two's complement with six fraction bits (-10.5 to +9.5)
   * - 23:12
     - ``axial``
     - axial displacement in samples, two's complement with six fraction bits (-4.5 to +3.5)
   * - 27:24
     - ``quality``
     - 0 to 15, from the peak correlation (plan, section Arithmetic)
   * - 31:28
     - reserved
     - 0 in the base revision, the quality code in the final revision (see Quality code)

A positive lateral displacement means the speckle moved to higher line numbers
from frame ``p`` to frame ``p + 1``, and a positive axial displacement to
higher rows. Vectors leave in tile order, one per tile.

Quality code
~~~~~~~~~~~~

In the final revision bits 31:28 carry the result of the quality gate (plan,
section Final revision). Each bit has its own meaning.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 28
     - ratio low
     - the peak ratio is below ``RATIO_THRESHOLD``
   * - 29
     - energy low
     - the kernel energy of the used pairs is below ``ENERGY_FLOOR`` times their count, which happens only when no pair is used
   * - 30
     - pairs left out
     - fewer than eight pairs are used
   * - 31
     - measured
     - always, except for a tile that ended with a tag error

A vector is flagged when bit 28 or 29 is set. The quality field (bits 27:24)
keeps its base definition, taken from the peak of the map over the used pairs.
A tile that uses no pair gives 0 in bits 27:0. A tile that ended with a tag
error still gives ``vec_data = 0``, so bit 31 tells it apart from a measured
vector of zero displacement and quality 0. The codes that can occur are:

.. list-table::
   :header-rows: 1

   * - Bits 31:28
     - Vector
   * - ``0000``
     - tile with a tag error, the whole word is 0
   * - ``0001`` to ``0111``
     - never given
   * - ``1000``
     - all eight pairs used, not flagged
   * - ``1001``
     - all eight pairs used, ratio low
   * - ``1010``, ``1011``
     - never given, since eight used pairs always pass the floor test
   * - ``1100``
     - one to seven pairs used, not flagged
   * - ``1101``
     - one to seven pairs used, ratio low
   * - ``1110``
     - no pair used, ``RATIO_THRESHOLD`` sampled as 0
   * - ``1111``
     - no pair used, ``RATIO_THRESHOLD`` sampled above 0, since the ratio of such a tile counts as 0

With ``RATIO_THRESHOLD`` and ``ENERGY_FLOOR`` at their reset value of 0, every
measured vector has code ``1000`` and bits 27:0 equal to those of the base
revision.

Throughput
~~~~~~~~~~

The correlator takes 8,192 ``clk_core`` cycles per tile (163,840 multiply-
accumulates over 20 lanes). With tiles arriving at full rate and ``vec_ready``
held high, the correlator finishes a map exactly every 8,192 cycles, and
vectors leave 8,192 cycles apart whenever consecutive peak fits do the same
work. A peak on the grid edge skips one fit, so its vector leaves about 16
cycles early. The last vector of a burst can come earlier still, because its
normalizer then has the map banks to itself. The loader takes one word every
second cycle on average (four in each eight-cycle row period). A source at full
rate therefore delivers a tile in about 2,916 cycles, about 2.8 times as fast
as the correlator uses tiles. In the workload run of the bench the first and
last words of a tile are taken 2,913 cycles apart, with the correlator busy or
idle. The latency from the last word of a tile to its vector is
at most about 8,192 cycles for the correlator plus 6,000 for the normalizer
and peak fit, when nothing waits.

In the final revision the second pass and the peak ratio add at most about
270 cycles to the normalizer and peak fit, so the latency above still holds. A
tile that uses no pair skips them and its vector leaves a few cycles after its
map closes, as for a tag error. A vector whose ratio needs no division (a peak
of 0 or below, or a second value of 0 or below) leaves 14 cycles early. The
drain words of unused pairs leave the map banks free, so the normalizer of the
vector before such a tile can finish a little earlier. Vectors still leave
8,192 cycles apart whenever consecutive tiles use every pair and their peak
fits and ratios do the same work.

Back-pressure
~~~~~~~~~~~~~

While a tile loads, ``tile_ready`` is high in half of the cycles, at the
loader's rate (section Throughput). It stays low whenever both window buffers
hold tiles that the correlator has not finished. That is the normal pace of
the stream, because the loader is faster than the correlator.

The engine holds one finished vector in the output register and one in the peak
fit. While ``vec_ready`` is low, finished vectors queue there, then the
normalizer waits, then the correlator waits before it starts a new tile, and
finally ``tile_ready`` falls. No vector is lost or repeated, and no tile word
is dropped because of back-pressure.

Registers
---------

The register file sits on ``clk_core``. The AHB-Lite slave on ``hclk`` passes
each access through a handshake to it, so every access that completes takes a
few wait states (typically six to eight ``hclk`` cycles). Addresses are byte
addresses in a 4 KB window. Only word transfers (``hsize = 3'b010``) are
supported; a byte or halfword transfer gets the ERROR response and changes
nothing. ``haddr[1:0]`` is ignored. An address that no register uses reads as
zero and ignores writes, with an OKAY response. The table gives the registers
of the base revision, and Final revision registers below gives the
differences.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CAPABILITY``
     - RO
     - ``0x0000_0014``
     - [7:0] lane count (20), [15:8] revision (0 base, 1 final), others 0
   * - ``0x004``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``, others read 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - 1
     - [0] loader out of step, [1] correlator busy, [2] normalizer or peak fit busy, [3] ``vec_valid``
   * - ``0x00C``
     - ``VECTOR_COUNT``
     - RO
     - 0
     - vectors transferred on the vector output, wraps at 2^32
   * - ``0x010``
     - ``TAG_ERROR_COUNT``
     - RO
     - 0
     - tiles ended with a tag error, wraps at 2^32
   * - ``0x014``
     - ``LAST_VECTOR``
     - RO
     - 0
     - the last vector word transferred
   * - ``0x020``
     - ``RATIO_THRESHOLD``
     - RO
     - 0
     - reserved for the final revision's peak-ratio threshold, reads 0 here
   * - ``0x024``
     - ``ENERGY_FLOOR``
     - RO
     - 0
     - reserved for the final revision's kernel-energy floor, reads 0 here
   * - ``0x028``
     - ``REJECT_COUNT``
     - RO
     - 0
     - reserved for the final revision's rejected-vector counter, reads 0 here

A write to a read-only register is ignored with an OKAY response. Every
register's reset is that of ``rst_core_n``, applied at the ``clk_core`` edges
while the engine is held in reset. The status bits are sampled when the
register file acts on the read.

Final revision registers
~~~~~~~~~~~~~~~~~~~~~~~~

The final revision changes these registers and keeps the others as above.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - ``CAPABILITY``
     - RO
     - ``0x0000_0114``
     - [7:0] lane count (20), [15:8] revision (1), others 0
   * - ``0x020``
     - ``RATIO_THRESHOLD``
     - RW
     - 0
     - [11:0] peak-ratio threshold, unsigned with eight fraction bits (``0x180`` is 1.5), others read 0
   * - ``0x024``
     - ``ENERGY_FLOOR``
     - RW
     - 0
     - [21:0] kernel-energy floor of a frame pair, others read 0
   * - ``0x028``
     - ``REJECT_COUNT``
     - RW
     - 0
     - flagged vectors transferred on the vector output, stops at ``0xFFFF_FFFF``; a write loads the written value

A write sets only the bits listed and ignores the others. A threshold register
reads back what was last written to its bits, even while tiles in flight still
use older values.

The engine samples ``RATIO_THRESHOLD`` and ``ENERGY_FLOOR`` together when it
starts to correlate a tile, and the tile keeps the sampled values until its
vector has left. A write therefore applies to every tile whose correlation
starts after the register file has acted on it, and never to a tile that is
being correlated, normalized or fitted, or waits at the output. With tiles at
full rate and ``vec_ready`` high, tile ``k`` starts to correlate when the
correlation of tile ``k - 1`` ends, every 8,192 cycles. Vector ``k - 1``
leaves between about 60 cycles (a tile that uses no pair, or one with a tag
error) and 5,117 cycles after that start (the workload run of the bench),
and at least 3,000 cycles before
tile ``k + 1`` starts. A write made when vector ``k - 1`` leaves thus applies
from tile ``k + 1`` on. For example, with
``ENERGY_FLOOR`` at 0 and a write of 100,000 done as vector 4 leaves, tiles 0
to 5 use every pair and tiles 6 onward leave out each pair whose kernel energy
is below 100,000.

``REJECT_COUNT`` counts a vector whose bit 28 or 29 is set when it moves on
the vector output, one cycle after the transfer, like ``VECTOR_COUNT``. Tiles
with a tag error are never counted. At ``0xFFFF_FFFF`` the count stops and
stays until a write. A write of 0 clears it, and a test can preset it near its
end. If a count falls in the cycle in which the register file acts on a write,
the register takes the written value plus one, limited to ``0xFFFF_FFFF``.

AHB-Lite behaviour
~~~~~~~~~~~~~~~~~~

A transfer starts when ``hsel``, ``hready`` and ``htrans[1]`` are high at a
rising edge of ``hclk`` (NONSEQ or SEQ). IDLE and BUSY with ``hsel`` high get a
zero-wait OKAY. The data phase holds ``hreadyout`` low until the register file
has acted, and then has one cycle with ``hreadyout`` high and ``hresp`` low,
with read data on ``hrdata``. The ERROR response is two cycles: ``hresp`` high
with ``hreadyout`` low, then ``hresp`` high with ``hreadyout`` high. Outside
its own data phases the slave holds ``hreadyout`` high and ``hresp`` low.
``hrdata`` is zero outside the last cycle of a read. ``hreadyout`` is high and
``hresp`` low while ``hresetn`` is asserted, and an address phase at a rising edge of
``hclk`` at which ``hresetn`` is low is ignored, since AHB masters drive IDLE
during reset.

Resets
------

Each reset acts at once when asserted and ends, through its own synchronizer,
two edges of its own clock after it is released. The AHB slave's response
logic is the exception, because it leaves reset with the ``hresetn`` pin
itself, so that it can hold an access that comes while the synchronizer still
runs. ``test_mode`` passes both reset pins straight through.

.. list-table::
   :header-rows: 1

   * - Event
     - Engine (clk_core)
     - AHB slave (hclk)
   * - ``rst_core_n`` alone
     - every register returns to its reset value, tiles in progress and vectors not yet transferred are lost, ``tile_ready`` and ``vec_valid`` are low until the reset ends, and the loader starts out of step
     - sees the engine in reset two ``hclk`` edges after a rising edge of ``hclk`` that falls while the bridge's running flag is low, which is from the reset until the third ``clk_core`` edge after ``rst_core_n`` rises (at least 25 ns); from then until it sees the reset end, every new access and any access waiting in its data phase ends with ERROR, and writes change nothing. With an ``hclk`` period over 25 ns a short reset can fall between two ``hclk`` edges and pass unseen. Accesses then end as if there had been no reset, except that one whose request the engine sees before it has re-armed is refused and ends with ERROR
   * - ``hresetn`` alone
     - keeps its registers and goes on processing; a request that was not yet acted on is dropped, and an access already acted on (a write done) is not undone
     - returns to idle, ``hreadyout`` high, ``hresp`` low; an access in the two cycles after the release is held, see below
   * - both
     - as for ``rst_core_n``
     - as for ``hresetn``; once it ends, accesses get ERROR until the engine's reset has ended too

Accesses at the edge of a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric releases ``hresetn`` just after a rising edge of ``hclk``, which we
call h0 here, and h1, h2 and so on are the rising edges that follow. In
functional mode the slave answers as follows.

.. list-table::
   :header-rows: 1

   * - Address phase completes at
     - Outcome
   * - h0 or earlier (``hresetn`` low)
     - ignored, with ``hreadyout`` high and ``hresp`` low in the following cycle
   * - h1 or h2
     - taken. ``hreadyout`` is low from the following cycle on. A byte or halfword transfer ends with ERROR at once (``hresp`` high from the following cycle, ``hreadyout`` high one cycle later). A word transfer waits until the reset synchronizer and the handshake have settled, so its request leaves for the register file at h5 at the earliest, and then it ends like any other access: OKAY with the data for a read, OKAY for a write that is done, or ERROR if the engine is in reset
   * - h3 or later
     - served normally

Since the master sees ``hreadyout`` low, it holds ``hwdata`` and issues nothing
new until the data phase ends. For example, a read of ``CAPABILITY`` whose
address phase completes at h1, with the engine running, has ``hreadyout`` low
from h1 on and typically ends after h9 with OKAY and ``0x0000_0014``. With
``test_mode`` at 1 the synchronizer is bypassed, so every address phase from
h1 on is served normally.

For the engine reset, the rules are these.

* An access whose address phase completes at the seventh or a later rising
  edge of ``hclk`` after ``rst_core_n`` rises is served normally, unless the
  engine is reset again. The slave learns of the start and the end of an
  engine reset through a synchronizer, so an earlier access, including one
  whose data phase spans the reset, may end with ERROR.
* An access that ends with ERROR leaves no trace in the registers. Either the
  register file never acted on it, or it acted just before an engine reset
  that then returned every register to its reset value. This holds for an
  engine reset of any length, however short, and wherever it falls in the
  access. An access that ends with OKAY has been acted on, possibly also just
  before such a reset.
* Each answer from the register file belongs to the request that it was
  raised for. After an engine reset the register file refuses any request that
  it sees high before it has re-armed, including one that the slave has already
  ended on the answer from before the reset. The slave raises no request before
  the fourth rising edge of ``hclk`` after the previous one ended, by which
  time such a refusal has reached it while no request is up, so it never
  answers the next access. This holds for an ``hclk`` period from 17.5 ns to
  35 ns.
* A read that ends with OKAY returns the register's value from before the
  reset or after it, whole. The register file is cleared at ``clk_core`` edges
  while the engine is in reset, and at those edges the bridge acts on no
  access. ``STATUS`` is the exception, since its bits are the engine's own
  flags: near an engine reset each bit may show its value from before or after
  the reset.
* Software waits for an OKAY read of ``CAPABILITY`` before relying on the
  engine. A testbench accepts OKAY with correct data or ERROR for an access
  near an engine reset, never a wrong value, a hang or a register written by
  an access that ended with ERROR.
* A tile word offered in the first ``clk_core`` cycle after ``rst_core_n``
  ends is not taken (``tile_ready`` rises at the earliest one cycle later). A
  vector can only appear after a full tile has been loaded after the reset.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - loader write and window read on one window bank in one cycle
     - cannot happen; reads own fixed slots of each eight-cycle row period and the loader writes only in the others, into the buffer that is not being read
   * - ensemble read-modify-write and normalizer access on one map bank
     - the ensemble wins; the normalizer waits a cycle. They never use the same half of a bank, so the result is independent of the order
   * - two AHB accesses back to back
     - served in order; the second address phase overlaps the first data phase and waits for it
   * - an AHB write to ``CONTROL`` and a tile word in the same cycle
     - the word is taken or not according to ``ENABLE`` as it was before the write
   * - a register read of a counter in the cycle the counter changes
     - returns either the value before or the value after the change
   * - an AHB write to ``RATIO_THRESHOLD`` or ``ENERGY_FLOOR`` acted on at the edge at which a tile starts to correlate (final revision)
     - the tile takes the value from before the write
   * - an AHB write to ``REJECT_COUNT`` in the cycle in which a flagged vector is counted (final revision)
     - the written value plus one, limited to ``0xFFFF_FFFF``
   * - a tag error and a read of ``TAG_ERROR_COUNT``
     - while the vector output moves, the count follows the offending word by up to one vector period, because tags are checked as words leave the skid buffer and the loader waits there for a free window buffer. While ``vec_ready`` is low the correlator stops and both window buffers stay full. A start word at the head of the skid buffer then waits for a buffer, and the count of an error in a word behind it waits just as long. The count includes a tile before the tile's vector leaves.

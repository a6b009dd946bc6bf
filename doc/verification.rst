Batur-VFE verification
======================

We verify the engine at its ports against a bit-exact reference model. The
model (``model/vfe_model.py``) follows Batur-VFE plan, section Arithmetic, step
by step, and the tile format and tag rules of Batur-VFE interface. A generator
(``model/gen_cases.py``) builds a small library of tiles, runs them through the
model and writes the tiles and the expected vectors as ``$readmemh`` files in
``tests/cases``. The testbench (``tb/vfe_tb.sv``) feeds those tiles to ``vfe``,
follows the tag rules on every word that the engine takes, and compares every
vector with the model's, in order. The bench rests on those two documents
alone and not on the RTL.

Reference model
---------------

The model works on plain Python integers, with numpy only for the sums. For
each tile it forms ``P``, ``Ew`` and ``Ek``, normalizes every lag with the five
steps of the plan (the reciprocal square root is built bit by bit exactly as
written), finds the peak with ties going to the first lag in scan order, fits
the parabola on each axis and packs the vector word. A tile takes a few
milliseconds.

The loader part takes a stream of tagged words, as after a core reset, and
returns the vectors that the engine must produce, with 0 for a tile that ended
with a tag error. It follows the interface's rule on which words begin a tile,
including a tile whose start word was lost.

``python3 model/vfe_model.py --self-test`` checks the model against results
worked by hand, for example:

.. list-table::
   :header-rows: 1

   * - Input
     - Worked result
   * - ``Ek = Ew = P = 1``
     - ``D = 1``, ``m = 24``, ``Dn = 2^22``, ``R = 2^16``, ``rho = 16384``
   * - ``Ek = 3``, ``Ew = 5``, ``P = -2``
     - ``D = 15``, ``m = 23``, ``Dn = 15 x 2^20``, ``R = 33842``, ``rho = -67684 >> 3 = -8461``
   * - ``Ek = Ew = P = 2^24`` (all samples -128)
     - ``D = 2^48``, ``m = 0``, ``R = 2^16``, ``rho = 16384``
   * - ``l = 8000``, ``c = 16000``, ``r = 12000``
     - ``num = 4000``, ``den = 24000``, offset ``floor(256000 / 24000) = 10``
   * - a noise-free tile shifted by 3 lines and -1 row per frame
     - peak at lag ``(13, 3)``, vector lateral +3.0, axial -1.0

It also checks the tag rules on a clean stream, a missing line, a restart in
mid-tile, a stream that begins out of step, a tile without its first line
after a whole tile and after a tile cut short, two such tiles in a row, a
tile's last word and its last line sent twice, a line sent twice inside a
tile, a wrong tag from behind and from ahead inside a tile, and a start word
with a wrong frame field. An earlier library of the
same kinds of tile was also run through a behavioural stand-in for ``vfe``
(kept out of the repository) with its own SystemVerilog version of the
arithmetic, which produced every expected vector. The present library has been
checked against the RTL only.

The model also holds the quality gate of the final revision (Batur-VFE plan,
section Final revision). ``tile_vector``, the loader part and ``run_stream``
take ``variant="final"`` and the values of ``RATIO_THRESHOLD`` and
``ENERGY_FLOOR`` that a tile samples, and a caller may change them between
tiles. The base results do not change. The self-test adds these worked
results for the final revision:

.. list-table::
   :header-rows: 1

   * - Input
     - Worked result
   * - ``c = 12000``, ``s = 8000``
     - ratio ``floor(3072000 / 8000) = 384``
   * - ``c = 16384``, ``s = 1025`` and ``s = 1024``
     - ratio ``floor(4194304 / 1025) = 4092``, and 4096 limited to 4095
   * - peak 12000 at ``(10, 3)``, 9000 at ``(11, 4)``, 8000 at ``(12, 3)`` and ``(8, 5)``
     - second value 8000 at ``(12, 3)``, the diagonal neighbour left out
   * - peak 9000 at ``(0, 7)``, 500 at ``(1, 6)``, 400 at ``(2, 7)``, -100 elsewhere
     - second value 400 at ``(2, 7)``
   * - the shifted tile at both register values 0
     - the base vector with bit 31 set
   * - a tile whose pair 0 moves on its own at half amplitude, with the floor at ``Ek_0`` and at ``Ek_0 + 1``
     - the base vector with code ``1000``, then seven pairs, ``Ek_used = Ek - Ek_0``, the rho map of pairs 1 to 7 and code ``1100``
   * - the same tile with the floor above every pair
     - ``0xE000_0000``, and ``0xF000_0000`` with ``RATIO_THRESHOLD`` at 1
   * - ``REJECT_COUNT`` at ``0xFFFF_FFFE`` and three flagged vectors
     - ``0xFFFF_FFFF``

With the distance rule of the second pass set to one lag, the self-test failed
on all three second values. With the floor left out of the sums, it failed on
the rho map of pairs 1 to 7. It compares the whole map because the vector
alone did not show that fault in this tile, whose peak sits at 1.0.

Test cases
----------

``python3 model/gen_cases.py`` writes the cases, and
``python3 model/gen_cases.py --check`` rebuilds them in memory and fails if any
committed file differs. The speckle is made from integer noise on a grid four
times finer than the samples, smoothed and then sampled, so that displacements
in quarter samples are exact and the files come out the same on any machine.
Each frame is the previous one moved by the displacement of its pair, with a
little independent noise.

In the workload tiles (0 to 7) every frame pair has its own motion and weight.
Pair ``p`` of tile ``t`` moves by the tile's displacement plus entry
``(p + t) mod 8`` of the lateral offsets (0, +2, -1, +3, -2, +1, -3, +1) and of
the axial offsets (+1, -1, +2, 0, -2, +1, 0, -1), in quarter samples. Frame
``f`` is scaled by entry ``(f + t) mod 9`` of the gains (100, 85, 115, 70, 130,
90, 110, 80, 120 percent). A map that misses a pair, or holds one twice,
therefore gives another vector, where with eight identical pairs it would only
be scaled. The other tiles move the same way in every pair.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Content
     - Displacement (lines, rows)
   * - 0 to 7
     - speckle, amplitude full, full, half, half, full, full, half, half, with pair offsets and frame gains
     - +2.25 +0.5, -3.5 -1.25, +5.75 +1.0, -1.0 +2.25, +0.5 -2.75, -6.25 +1.75, +7.5 -0.5, -8.75 -3.25
   * - 8
     - all zero (zero kernel energy)
     - none
   * - 9
     - all -128 (every sum at its largest, ``rho = 1.0`` everywhere)
     - none
   * - 10
     - speckle clipped to -128 and +127
     - +4.0 -2.0
   * - 11
     - frames alternately +127 and -128 (negative peak, quality 0)
     - none
   * - 12 to 15
     - speckle with the peak on lateral lag 0, lateral lag 19, axial lag 0 and axial lag 7
     - -10.0 +1.25, +9.0 -1.5, +1.25 -4.0, -2.5 +3.0
   * - 16
     - faint speckle (samples within -4 to +4), so that ``D = Ek x Ew`` lies below 2^24 at every lag
     - +1.5 -0.75

The generator refuses a library that a run could not use. It checks that:

* every speckle tile peaks within one lag of its displacement, and tiles 12 to
  15 on their edge,
* no workload tile peaks on the grid edge, because a peak there skips a fit and
  the vector leaves early, which the workload run would take for a throughput
  fault,
* every workload vector changes if its map is normalized with the kernel energy
  of the tile two ahead or two behind (design review R3), which is why the
  amplitude changes in pairs,
* every workload vector changes if its map lacks any one pair, holds any one
  pair twice, or (from tile 2 on) starts from the rho and energy values that
  the tile two ahead of it left in its map half (design review R4),
* tile 16 has at least one lag with ``D`` below 2^24.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tiles.hex``
     - 17 tiles of 1,458 words in stream order, then an end marker
   * - ``vectors.hex``
     - the expected vector of each tile
   * - ``tag_errors_plan.hex``
     - the spoiled stream of the tag_errors run, one tile per line
   * - ``tag_errors_vectors.hex``
     - the model's vectors for that stream
   * - ``sweep_tiles.hex``
     - the 20 lane sweep tiles, with only the nonzero words listed, each run after its word address (``@`` line), then an end marker
   * - ``sweep_vectors.hex``
     - the expected vector of each lane sweep tile

The bench clears its copy of the sweep tiles before it reads the file, so the
words left out are zero. The sweep file is about 29 KB against 225 KB for
``tiles.hex``.

Lane sweep
~~~~~~~~~~

A lane reaches the vector only when its lateral lag is the peak or next to it.
With speckle at full amplitude its sums run to hundreds of thousands, so a
change in one of their low bits moves rho by far less than one step of the
fitted offset (1/64 of a lag) and the vector rarely shows it. The lane sweep
therefore has 20 tiles of its own, one with the peak at each lateral lag ``j``
from 0 to 19. Each holds a few small samples, and every other sample is zero.

In the tile for lag ``j`` each even pair (0, 2, 4 and 6) carries a kernel bar
of eight samples along one row of frame ``p`` and a window bar of constant
level in frame ``p + 1``, from line ``j - 1`` to line ``j + 8``. Lags ``j - 1``,
``j`` and ``j + 1`` then have equal sums. Two trim samples in pair 0, on lines
``j - 1`` and ``j + 8``, add a few units to the energy of one neighbour each,
so the peak stays at ``j`` but is very flat. With ``c - l`` about three times
``c - r``, or the reverse, one unit in the product or energy sum of any of the
three lanes moves the lateral offset by a step or more.

For example, in the tile for lag 10 (axial lag 3) lags 9, 10 and 11 all have
``P = 254``, with ``Ew`` of 824, 820 and 821, ``Ek = 1161`` and rho of 4254,
4265 and 4262. The model gives these lateral displacements for single changes
of one unit:

.. list-table::
   :header-rows: 1

   * - Change
     - rho of that lag
     - Lateral displacement
   * - none
     -
     - +0.281
   * - lane 9 product sum +1
     - 4271
     - -0.516 (the peak moves to lag 9)
   * - lane 10 energy sum +1
     - 4262
     - +0.500
   * - lane 11 energy sum +1
     - 4259
     - +0.141
   * - lane 11 energy sum -1
     - 4265
     - +0.500

The other samples serve the register bits:

* the kernel samples are 2 to 6, one of them negative in one pair, and pair 6
  has a negative kernel (-1 or -2), so its product sums are negative and set
  the high bits,
* the window levels are 1 to 5,
* each pair has two spikes on lines that the three lags share, which vary the
  low bits of the energy sums, and pair 0 has a spike of 15, whose square
  (225) sets bits 5 to 7 of the squarer,
* signs alternate from pair to pair. An odd pair sees part of a window bar as
  its kernel and the next kernel bar as its window, so its sums are negative
  and never compete with the peak.

Lags 0 and 19 have no lateral fit. In their tiles the window bar covers three
rows over exactly the kernel lines, and the trims lower the axial neighbours.
The peaks lie at axial lags 4, 1, 6, 3, 0, 5, 2, 7, 1, 6, 3, 0, 5, 2, 7, 1, 6,
3, 5 and 2 for lateral lags 0 to 19. Only the tile for lag 0 uses axial lag 4,
because elsewhere the next kernel bar would fall into the energy of the lags
around the peak.

The generator tries up to 50 variants of each tile from a generator seeded by
the lag and keeps the first one that passes both of the checks below. It
refuses the library if any tile fails them.

* The peak is at the intended lag, and flipping any one of bits 0 to 7 of any
  pair's product or energy sum in lanes ``j - 1``, ``j`` and ``j + 1`` (lane
  ``j`` alone at the two edges) changes the model's vector.
* For lane ``j``, and for lanes 0 and 19 in the tiles of lags 1 and 18, each
  of bits 0 to 7 is set somewhere at the peak's axial lag: in some pair's
  product sum, in some energy sum, in some square and in some product. Bit 1
  of a square is always 0 and is not asked for. A stuck-at-0 fault can only
  show where its bit is set.

Lanes 0 and 19 are covered through their neighbours because an edge tile fits
only across the axial lags of one lane, and a stuck bit in that lane moves all
of those lags together, which the offset does not see. The whole library takes
about 8 s to build or check.

Final revision cases
~~~~~~~~~~~~~~~~~~~~

``python3 model/gen_cases.py --variant final`` writes the cases of the quality
gate in ``tests/cases/final``, and ``--check`` compares them as for the base.
CI runs both checks. The whole library takes about 2 s.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tiles.hex``
     - 25 tiles of 1,458 words, with only the nonzero words listed after their word address, then an end marker
   * - ``cases.hex``
     - the 53 cases of the gate run in stream order, one per line: tile (16 bits), ``RATIO_THRESHOLD`` (16), ``ENERGY_FLOOR`` (32) and the expected vector (32), and a comment with the name and the decoded vector

The ratio itself never leaves the engine, only its comparison with the
threshold. A case therefore pins the ratio ``R`` of its tile by running it
twice, with the threshold at ``R`` (not flagged) and at ``R + 1`` (flagged),
so any other ratio fails one of the two.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Content
     - Used for
   * - 0 to 2
     - speckle with one motion, with the workload's offset in each pair, and with two motions (five pairs and three)
     - ratios 923 and 415 (tiles 0 and 2) at and next to the threshold, strong maps ahead of the floor cases (tiles 0 and 1)
   * - 3 to 6
     - all samples -128 (``rho = 1.0`` everywhere), unrelated frames, zero data, alternating +127 and -128 frames
     - ratio 256 of a flat map, 347 of a map with no peak, and 0 for a peak of 0 and of -16383
   * - 7 to 14
     - pixel tiles with the second value on lateral lags 0 and 19, axial lags 0 and 7, and in the four corners
     - eight different ratios, 333 to 572
   * - 15, 16
     - pixel tiles with the second value two lags from the peak and neighbours above it, with the peak inside the grid and in corner ``(0, 0)``. Tile 15 has the neighbour below the peak ``(8, 4)`` and the diagonal neighbour ``(9, 4)`` above it, tile 16 the diagonal neighbour ``(1, 1)``
     - the distance rule, in tile 15 for an even and an odd lateral lag next to the peak
   * - 17 to 20
     - pixel tiles with a negative second value, none above 0, one below a sixteenth of the peak, and one just above it
     - ratio 4095 without a division and through bit 12 of the divider, and 3621 from the divider's high bits
   * - 21, 22
     - speckle whose pair energies rise from pair 0 to pair 7, and whose pairs 6 and 7 lie above the others
     - the floor at a pair's energy and one above it, pair 0, pairs 0 to 3 and all pairs left out, and the floor test scaled by ``n``
   * - 23, 24
     - speckle with pairs 6 and 7 strong, and weak
     - consecutive tiles whose late pairs have opposite use flags at a floor of 120,000

In a pixel tile frame 0 holds one kernel sample and frame 1 a few samples, so
that ``P`` at lag ``(j, a)`` is that kernel sample times window sample
``(j, a)`` and the map is drawn lag by lag. Samples outside rows 0 to 7 only
add energy to the lags whose footprint covers them, which sets the ``rho`` of
each drawn lag.

The generator refuses a library in which:

* a second-value tile has its second value elsewhere than intended, or keeps
  its ratio when the second pass skips the grid edge of that value (unless the
  ratio is 4095), or, for tiles 15 and 16, when the pass takes lags one or
  three lags away or counts the diagonal neighbours as two lags away, or, for
  tile 15, when the pass reads the axial lag of every even, or every odd,
  lateral lag with bit 0 inverted,
* a tile misses its purpose (for example a ratio of 256 for the flat map, a
  negative second value for tile 17, a ratio from 3072 to 4094 for tile 20) or
  the eight edge tiles share a ratio,
* the pair energies of tiles 21 to 24 do not lie where the floor cases need
  them,
* a floor case with pairs left out, or with none used, keeps its vector when
  its first used pair adds onto the rho and energy values that the last vector
  of its half left there (design review R4),
* the case with a pair at the floor keeps its vector when that pair is left
  out, the case with pairs 0 to 5 left out keeps its vector when normalized
  with the kernel energy of all eight pairs, or would pass a floor test scaled
  by 8 instead of ``n`` (design review R15),
* a case of tiles 23 and 24 keeps its vector when its pairs 6 and 7 take the
  use flags, or the energies, of the tile after it,
* the first two cases differ in their register values, or fewer than three
  changes of either register would show if the write landed one tile late or
  one tile early,
* a tile of the base library gives another vector in the final revision at
  both register values 0 than its base vector with bit 31 set, or a workload
  tile skips the ratio division.

In the present library 30 changes of ``RATIO_THRESHOLD`` and 8 of
``ENERGY_FLOOR`` show either way, and 20 vectors are flagged. With the
distance rule of the model set to one lag, the generator refused the library
on tiles 15, 16 and 17. With tile 15 drawn without its neighbour below the
peak, the generator refused the library on that tile, whose ratio stays 451
when the axial lag of the even lateral lags has bit 0 inverted. ``--check``
failed with one expected vector changed, with ``tiles.hex`` missing and with a
stray file in the folder.

Testbench
---------

The bench instantiates ``vfe`` alone. clk_core runs at ``+period_ns`` (12.5 ns)
and hclk at 20 ns, started 3.3 ns late so that the edges of the two clocks
stay apart. Both resets are asserted at 1 ns, and each run releases them, waits
for an OKAY read of ``CAPABILITY`` and sets ``CONTROL.ENABLE``. The bench
drives ``hready`` as a fabric does: from ``hreadyout`` while ``vfe`` is in a
data phase, and high while no slave is in one.

The tile source offers the words of the run's tiles with their tags and holds
each word until it is taken. The bench keeps its own copy of the tag rules and
feeds it every word that the engine takes. Each completed tile queues the
tile's expected vector, and each tile that ends with a tag error queues 0. A
core reset empties the queue. The sink checks every vector against the head
of the queue, so every vector must appear exactly once and in order, and none
may appear unexpected. At the end of a run the bench reads ``VECTOR_COUNT``,
``LAST_VECTOR``, ``TAG_ERROR_COUNT`` and ``STATUS`` and compares them with what
it has seen.

Note that every input is driven, and every output sampled, at a falling edge.
Transfers are counted at the rising edge from those samples. Verilator can let
a testbench process see register values from after a rising edge at that same
edge, so no output is read there. Reset pins move 2 to 3 ns after a rising
edge for the same reason.

Runs
----

Each run is selected with ``+test=NAME``. The cycle counts are clk_core cycles
of simulated time. The last column names the section of Batur-VFE interface or
the item of Batur-VFE design review that the run covers. The workload run
leaves the last vector out of its steady state, because with no tile behind it
the normalizer has the map banks to itself and finishes about a thousand
cycles early.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - tiles 0 to 7 at full rate, ``vec_ready`` high, ``STATUS`` read 100 cycles after vectors 2, 3 and 4 and 1,000 cycles before the next one
     - every vector, the five intervals between vectors 1 to 6 each equal to 8,192 cycles, ``STATUS`` of 2 (correlator busy) and then 6 (correlator and normalizer busy), ``FIGURE lanes`` from ``CAPABILITY[7:0]``, ``FIGURE vector_cycles`` as their mean
     - Throughput, Registers, R3, R4
   * - ``backpressure``
     - tiles 0 to 7 with random gaps and random ``vec_ready`` until vector 0, then ``vec_ready`` low until no word has been taken for 12,288 cycles, then each vector taken one to eight cycles into a read of ``VECTOR_COUNT``
     - every vector once and in order, vector held until taken, ``STATUS[3]`` while a vector waits, ``STATUS`` of 12 in the stall, the words taken at the stall, every word of the eight tiles taken, ``VECTOR_COUNT`` old or new and both seen
     - Back-pressure, Conflicts and ordering, R1
   * - ``core_reset``
     - ``rst_core_n`` for 10 cycles in mid-tile after the first vector, source and sink running, then six short resets, each followed by a write of ``ENABLE`` one to six hclk cycles after the reset ends, then writes of ``ENABLE`` cut by a core reset of one, two or three cycles 0.25 to 79.75 ns into the data phase in steps of 0.5 ns (480 writes)
     - later vectors, no word taken for three edges after the release, a write in the first hclk cycle after each reset (OKAY and done, or ERROR and ``CONTROL`` either 0 or 1), at least one OKAY within four hclk cycles, OKAY at six, counters cleared, an OKAY read of ``CONTROL`` six hclk cycles after each cut write, reading 0 after ERROR, and after OKAY ``ENABLE`` shown on ``tile_ready`` before the reset or in ``CONTROL`` after it, at least one cut write answered with ERROR
     - Resets, Accesses at the edge of a reset, R6, R7
   * - ``host_reset``
     - ``hresetn`` in the data phase of a write, later ``hresetn`` while idle, tiles flowing, then a write of 0 to ``CONTROL`` and a read of ``CAPABILITY`` with the address phase at the first and at the second edge after ``hresetn`` rises
     - the cut access ends, a read in the first hclk cycle after each reset gets OKAY, ``CONTROL`` keeps its value, every vector, the accesses at the release served with OKAY (``CONTROL`` reads 0 after the write, ``CAPABILITY`` reads right)
     - Resets, R7
   * - ``ahb``
     - accesses while the engine is in reset, IDLE and BUSY with ``hsel`` high, NONSEQ with ``hready`` low, byte and halfword transfers, every register, back-to-back transfers, a core reset in mid-access, ``hresetn`` while idle, then at clk_core periods of 50, 75 and 100 ns with hclk at 20 ns a write of ``CONTROL`` followed by reads of ``CAPABILITY``, ``STATUS``, ``CAPABILITY`` and ``CONTROL`` and a back-to-back pair of ``CAPABILITY`` and ``STATUS`` (in the final revision also a write and a read of ``RATIO_THRESHOLD``), and last a read whose address phase meets the first edge after ``hresetn`` rises, with ``test_mode`` at 0 and at 1
     - responses and read data per register, no write from ERROR, IDLE or unselected transfers, no alias from ``haddr[11:2]``, every read at the slow clk_core giving its own register's value and not the answer of the access before, the read at the release served with OKAY and the right data in both modes
     - AHB-Lite behaviour, Registers, Resets, R2, D2
   * - ``tag_errors``
     - tile 0 with a line left out, tile 1, tile 2 with a wrong tag, tile 3 cut short by tile 5's start word, tile 5 cut after its start word, tile 6 cut after 58 words, tile 4, then tile 5 cut after 1,000 words by tile 6's start word, tile 6 and tile 7, with ``TAG_ERROR_COUNT`` read back to back while the tiles go in
     - vectors 0, tile 1, 0, 0, 0, 0, tile 4 (the bench's tag rules against the model's), then 0, tile 6 and tile 7, ten vectors in all, every count read no less than the one before and no more than the tag errors sent, ``TAG_ERROR_COUNT`` of 6
     - Tag checking and realignment, Conflicts and ordering, R6
   * - ``extremes``
     - tiles 8 to 16, ``vec_ready`` high 90% of cycles
     - zero energy, full-scale sums, negative peak, peaks on all four grid edges, small ``D``
     - Arithmetic
   * - ``lanes``
     - lane sweep tiles 0 to 19 at full rate, ``vec_ready`` high
     - every vector, so that a change in the low eight bits of any lane's sums shows
     - Arithmetic (lane sums)
   * - ``pause``
     - tiles 0 and 1, then ``tile_valid`` low for three vector periods, then tile 2
     - both vectors come out during the pause, tile 2 afterwards
     - R5
   * - ``enable``
     - tiles 0 to 2 at full rate, sixteen short clears of ``ENABLE`` within tile 1 at random hclk spacing, then ``ENABLE`` cleared until vector 0 has come out, then set
     - no word taken while clear, vector 0 during the stop, tile 1 correct after the stops
     - ``CONTROL.ENABLE``, Conflicts and ordering
   * - ``lost_start``
     - at full rate with ``vec_ready`` high, tile 0, tile 1 without line 0 of frame 0, tile 2, tile 3 without line 26 of frame 8, tile 4 without line 0 of frame 0, tile 5, tile 6 with its last word sent twice, tile 7 and one word tagged ``16'h0008``. Then a core reset, tile 0 with its start word tagged ``16'h0001``, and tile 1. Then tile 8, tile 9 with word 93 tagged ``16'h017B``, tile 10, tile 11 with words 270 to 275 sent again after word 275, tile 12 with its last line sent again, tile 13; tiles 14 and 15 each without line 0 of frame 0, tile 16; tile 3 with words 318 to 329 sent again (one line back, across a frame end), tile 4 with words 270 to 287 sent again (two lines back), tile 5. Last a core reset, tile 6 with its start word tagged ``16'h0000``, tile 7 without line 0 of frame 0, and tile 2
     - every vector against the run's own list on arrival and by the bench's tag rules. Vectors tile 0, 0, tile 2, 0, 0, tile 5, tile 6 and tile 7 and ``TAG_ERROR_COUNT`` 3 before the first reset, then only tile 1's vector. Then tile 8, 0, tile 10, 0, tile 12, tile 13 with a count of 2, then 0, 0, tile 16 (4), then 0, 0, 0, tile 5 (7). After the last reset only tile 2's vector and a count of 0, since no word was stored before tile 7
     - Tag checking and realignment
   * - ``short_core_reset``
     - with the engine idle and ``ENABLE`` at 0, a read of ``STATUS`` and a write of 1 to ``CONTROL`` back to back (1.5 to ``RATIO_THRESHOLD`` in the final revision), and ``rst_core_n`` low for 0.19, 0.6 or 2.5 ns, starting 0.1 ns to ten hclk periods after the read's address phase in steps of 0.5 ns, at hclk periods of 25.7, 31.28 and 31.9 ns (5,334 pairs, each after both resets)
     - no hang, the read OKAY with ``0x0000_0001`` or ERROR, then an OKAY read of the written register eight hclk edges later, reading 0 after an ERROR write and the written value after an OKAY one, or either value when the reset came after the write's data phase began
     - Resets, Accesses at the edge of a reset

The tile source steps over a left-out line only when a word moves. A run
that adds a tile without its first line after the schedule has run out must
therefore call ``settle_source`` itself, as lost_start does, or the tile is
sent whole. The bench sends no tag outside the tile format, so the loader's
handling of such tags (undefined in the interface) is not exercised.

The tile source of the enable run never pauses, so every write of ``CONTROL``
meets a word on the port. A word that the engine took while ``tile_ready`` was
low, or dropped while it was high, would spoil tile 1, and its vector would be
0.

The stall of the backpressure run is judged by the words taken. The loader is
faster than the correlator, so both window buffers are full long before the
stall, but without back-pressure the correlator frees one within a vector
period. A gap of one and a half periods therefore shows that the correlator
itself waits. By then the queue holds exactly the vector in the output
register, one in the peak fit, a map at the normalizer, a tile at the
correlator and one in the other window buffer, so the bench expects five tiles
beyond the vectors taken, plus at most three words in the pin register and the
skid buffer.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``hreadyout`` high, ``hresp`` low and ``hrdata`` zero during ``hresetn``, at once on assertion
     - AHB-Lite behaviour, Resets
   * - zero-wait OKAY in any cycle without a transfer in its data phase
     - AHB-Lite behaviour
   * - ERROR exactly two cycles, the first with ``hreadyout`` low
     - AHB-Lite behaviour
   * - ``hrdata`` zero except in the last cycle of a read
     - AHB-Lite behaviour
   * - every access completes within 200 hclk cycles
     - no hang
   * - ``vec_valid`` and ``vec_data`` unchanged until the vector is taken
     - stream rule
   * - ``tile_ready`` and ``vec_valid`` low during ``rst_core_n``, at once on assertion
     - Resets
   * - ``tile_ready`` low for the first three edges after ``rst_core_n`` rises
     - Accesses at the edge of a reset
   * - ``tile_ready`` low after a completed write of 0 to ``ENABLE`` and after a core reset, until the next write of 1
     - Tag checking and realignment
   * - no unknown value on ``tile_ready``, ``vec_valid``, ``hreadyout`` and ``hresp`` after reset, nor on ``vec_data`` while valid
     - Resets
   * - a watchdog on simulated time
     - no hang

A failed check prints ``BENCH FAIL`` with the reason and ends the run. A run
that passes ends with ``BENCH PASS``.

Review items
------------

.. list-table::
   :header-rows: 1

   * - Item
     - Where it is checked
   * - R1 registered ``vec_ready``
     - backpressure run, and the hold check in every run
   * - R2 registered AHB inputs
     - ahb run, and the AHB checks in every run
   * - R3 kernel energy lifetime
     - workload run, with the generator's check that a kernel energy from two tiles away changes every workload vector
   * - R4 stale map
     - every vector of the workload run follows a vector with a strong peak, and the generator checks that a map starting from stale sums changes the vector. In the final revision, gate run cases 42 to 46
   * - R15 kernel energy in the final revision
     - gate run cases 41 to 50
   * - R5 clock gate and drain
     - pause run
   * - R6 realignment
     - core_reset and tag_errors runs
   * - R7 cross-domain reset
     - core_reset and host_reset runs
   * - R8 macro supplies
     - not checked here (floorplan and sign-off grid checks)
   * - R9 address channels
     - not checked here (global route of the floorplan)
   * - R10 crossbar at 10 lanes
     - not applicable, only 20 lanes are built
   * - R11 ``scan_en`` in the flow constraints
     - not checked here (sign-off shift-mode timing)
   * - D1 silent SRAM model
     - every run uses the project's model of the macro
   * - D2 byte and halfword transfers
     - ahb run
   * - D3 input budget of ``hclk`` and ``hresetn``
     - not checked here (sign-off constraint checks)

Final revision tests
--------------------

The final bench (``tb/final/vfe_tb.sv``) is a copy of the base bench that
differs only where the quality gate (Batur-VFE plan, section Final revision)
needs it. The bench may have twelve runs, so the final folds the base's
pause run into its enable run, which pauses the tile stream first and then
toggles ``ENABLE``, and adds the gate run, whose first part checks the
registers and ``REJECT_COUNT`` and whose second part runs the gate cases.

The base's runs keep their tiles and checks, with these changes. A vector of a
complete tile is expected as its base vector with bit 31 set, and a tile with
a tag error still as 0, since both gate registers stay at their reset value of
0. Every workload tile takes the ratio division, so the workload run still
expects vectors 8,192 cycles apart. The ahb run reads ``CAPABILITY`` as
``0x0000_0114`` and treats ``RATIO_THRESHOLD``, ``ENERGY_FLOOR`` and
``REJECT_COUNT`` as RW registers. The bench can no longer tell a short vector
file by bits 31:28 and must count the entries instead.

The ahb run checks the three registers after writes of all ones and of
``0xFFFF_FFFE``, with ``haddr[1:0]`` set, after a byte and a halfword write, and
after each reset: ``hresetn`` keeps them and ``rst_core_n`` clears them. Every
run reads them at its end and compares them with the values it last wrote and
the flagged vectors it has taken since.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
   * - ``enable``
     - the pause run's tiles 0 and 1 and its pause, then tile 2, and with ``ENABLE`` still set the enable run's tiles 0 to 2 with its stops
     - the checks of both runs above, and the counters read between the two parts
   * - ``gate``
     - first the counter part. It reads the registers after reset, writes all ones to each of the three and reads them back, presets ``REJECT_COUNT`` to ``0xFFFF_FFFD``, then sends gate tile 3 cut after 700 words and four tiles at a threshold of 4095: tiles 3 and 6 at the floor of all ones, and tile 3 at a floor of 2^21 and of 2^21 + 1, each floor written as the vector two tiles earlier leaves. It reads the counter after each vector, writes 0 to it, makes eight writes of ``REJECT_COUNT`` with a flagged vector taken 1 to 8 ``clk_core`` cycles into the write, then sets all three registers and asserts ``rst_core_n``. From that reset come the 53 cases of ``cases.hex`` at full rate with ``vec_ready`` high. The registers of the first two cases are written before the first tile, and those of case ``k + 1``, when they differ from case ``k``'s, as vector ``k - 1`` leaves. ``REJECT_COUNT``, ``RATIO_THRESHOLD`` and ``ENERGY_FLOOR`` are read at the end
     - in the counter part, 0 and no count for the cut tile, ``0xF000_0000`` where no pair is used, the vector of case 8 at the floor of 2^21 (every pair of tile 3 has exactly that energy), reset values 0 and ``CAPABILITY`` of ``0x0000_0114``, read-back values ``0x0000_0FFF``, ``0x003F_FFFF`` and ``0xFFFF_FFFF``, counts ``0xFFFF_FFFE``, ``0xFFFF_FFFF``, ``0xFFFF_FFFF`` and ``0xFFFF_FFFF``, 0 after the write, the written value up to some delay and one more from there on, all ones kept by a write of all ones at that delay, and 0 in all three after the reset. In the cases, every vector and its quality code, ``REJECT_COUNT`` of 20, both registers read back as last written

The writes across a count start at the falling edge of ``hclk`` closest after
a rising edge of ``clk_core``. The two clocks repeat their phase every 100 ns,
so every write meets the register file at the same cycle offset, and the
delays step the count through it one cycle at a time. A count before the write
acts is overwritten, and one in the same cycle or later adds one. The first
delay that adds one therefore puts the count in the cycle of the write.

The write rule of the gate run follows from the sampling point in Batur-VFE
interface, section Final revision registers. Vector ``k - 1`` leaves after
tile ``k`` has started to correlate and well before tile ``k + 1`` does, so
every register change in the run is a write made while vectors are in flight.
A write that landed one tile early or late would change a vector at 30 of the
changes of ``RATIO_THRESHOLD`` and at 8 of those of ``ENERGY_FLOOR``.

Each limit of the gate is covered by these cases of the gate run:

.. list-table::
   :header-rows: 1

   * - Limit
     - Cases
   * - ratio one above, at and one below the threshold
     - 4, 5 and 6, and each ratio pinned at ``R`` and ``R + 1`` in cases 2 and 3, 7 to 12 and 14 to 35
   * - ratio 256 of a flat map, ratio 0 for a peak of 0 and below 0
     - 7 and 8, 11 to 13
   * - second value on each grid edge and in each corner
     - 14 to 29
   * - distance rule, with the peak inside the grid and in a corner
     - 30 to 33
   * - ratio at its limit of 4095, through the divider's bit 12 and without a division, and just below it
     - 36 to 38, 34 and 35
   * - a pair's energy at the floor and one below it
     - 41 and 42
   * - pair 0 alone, pairs 0 to 3, and all eight pairs under the floor
     - 42, 43, 44 and 46, each after a strong map in its half (R4)
   * - ``Ek_used`` in ``rho`` and the floor test scaled by ``n``, with the pairs left out holding most of the energy
     - 45 (R15)
   * - late pairs taking their flags and energies from their own tile
     - 47 to 50 (R15)
   * - quality codes ``1000``, ``1001``, ``1100``, ``1101``, ``1110`` and ``1111``
     - 0, 3, 42, 51, 44 and 46
   * - register writes while vectors are in flight
     - every change of register values in the run
   * - register reset values and read-back, ``REJECT_COUNT`` at its end, its clear by a write
     - gate run, first part

The code ``0000`` of a tag error is covered by the tag_errors run, and with
both registers above 0 by the gate run's first part. No run covers a write to
``RATIO_THRESHOLD`` or ``ENERGY_FLOOR`` at the very edge at which a tile starts
to correlate, since the bench cannot place an access on a given ``clk_core``
cycle. The gate run's first part reaches a count in the very cycle of a write to
``REJECT_COUNT``, but it cannot tell the written value plus one there from a
write that acts one cycle later, because the ports do not show in which cycle
a write acts. A copy of the RTL that drops a count in the cycle of a write
passed that run.

Final revision results
~~~~~~~~~~~~~~~~~~~~~~

The table below is of the bench at commit ``096e021``, before the pause and
gate_counter runs were folded into the enable and gate runs.
``signoff run signoff/vfe-final.toml --only design,bench`` passed both groups
on the final RTL, with every vector equal to the model's, ``bench_lanes`` 20,
``bench_vector_cycles`` 8192 and 8.7 s of simulation for the twelve runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - clk_core cycles
   * - ``workload``
     - 8
     - 72,605
   * - ``backpressure``
     - 8
     - 88,000
   * - ``core_reset``
     - 3
     - 60,464
   * - ``host_reset``
     - 3
     - 31,645
   * - ``ahb``
     - 0
     - 1,623
   * - ``tag_errors``
     - 10
     - 87,197
   * - ``extremes``
     - 9
     - 80,797
   * - ``lanes``
     - 20
     - 170,893
   * - ``pause``
     - 3
     - 45,669
   * - ``enable``
     - 3
     - 37,333
   * - ``gate``
     - 53, 20 of them flagged
     - 441,301
   * - ``gate_counter``
     - 14
     - 119,699

In the gate_counter run the writes of ``REJECT_COUNT`` kept the written value
with the vector taken one to three cycles into the write and added one from
four cycles on.

The bench failed with ``cases.hex`` one case short, with one case too many,
with ``cases.hex`` missing and with the final ``tiles.hex`` cut short. It
failed at vector 45 with the last bit of that case's expected vector changed,
and at vector 5 with the threshold of case 5 raised by one, which the engine
then flags.

``--only coverage,mutants`` passed with 99.2% of lines (951 of 959) and 98.6%
of branches (416 of 422), on the RTL of commit ``096e021``, in which the
sequencer reads the loader's pair energies by select (before it: 953 of 961
and 422 of 428). What no run reaches is the limit of ``rho`` at plus
and minus 1.0 in the normalizer, the arm of its idle state without a start,
and in the peak fit the arm of its idle state without a start and both arms
that follow an axis whose fit is skipped. We have not shown whether any input
reaches those state arms. The default draw caught 30 of 30 mutants over all
modules and 17 of 20 in the control logic, once gate tile 15 had its
neighbour below the peak (16 of 20 before that on ``096e021``, with control
mutant 105 surviving, see the end of this document; 17 of 20 before
``096e021``, with a draw that the changed RTL no longer gives).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Reading
   * - ``vfe_sequencer``: ``lag_first`` inverted (control)
     - not visible at the ports, as in the base revision
   * - ``vfe_ensemble``: ``write_back`` stuck at 1 in the select of the product bank (control)
     - the product bank is read in every cycle that does not write it, and the extra reads only reload the product capture register, which the normalizer and the peak fit copy in the cycle their own read lands
   * - ``vfe_ensemble``: ``port_select_products`` stuck at 1 in the product capture (control)
     - the same capture register loads in every cycle without a write, which no output sees for the same reason

Two more draws were run with the same bench, on the RTL of ``096e021``
(before it, seed 2 gave 26 of 30 and 19 of 20, and seed 3 29 of 30 with one
set aside and 17 of 20).

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 30 of 30
     - 17 of 20 (16 of 20 before gate tile 15 was redrawn)
   * - seed 2
     - 26 of 30
     - 20 of 20
   * - seed 3
     - 29 of 30 (one set aside)
     - 18 of 20

Their survivors outside the quality gate are those of the base revision
(``hreadyout`` in the idle state, ``energy_close``, ``pair_nonzero[1]``,
``norm_start`` in the peak tracker, ``!request`` in ``handshake_idle`` and
``vector_moved``), and these:

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Reading
   * - seed 2
     - ``vfe_reg_bridge``: ``arming_delay[0]`` stuck at 1
     - the core side arms from the third edge after its reset instead of the fourth, which shows only when a request from the slave's old view of the engine rises at that edge. None of the cut writes of the core_reset run did
   * - seed 3
     - ``vfe_reset_sync``: ``stage`` of the hclk synchronizer stuck at 1 (control)
     - the slave leaves its reset one ``hclk`` edge early, which only moves the end of an access at the release within what the interface allows. The base ahb run caught it on the base RTL, but its sequence run unchanged on the final RTL with this mutant passes

Copies of the RTL with one planted fault each gave these results:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - the sequencer passes the live ``RATIO_THRESHOLD`` to the map half instead of the sampled one
     - gate run fails at vector 1 (``9a0420c0`` for ``8a0420c0``)
   * - a pair passes the floor only when above it
     - gate run fails at vector 11 (``e0000000`` for ``80f00d80``), gate_counter run at vector 3 (``f0000000`` for ``9ff00d80``)
   * - the second pass leaves out only the peak's own row of neighbours
     - gate run fails at vector 2 (``9d024088`` for ``8d024088``)
   * - ``REJECT_COUNT`` wraps at its end
     - gate_counter run fails after vector 3 (``00000000`` for ``ffffffff``)
   * - the second pass clears its axial lag to 1 instead of 0
     - gate run fails at vector 7 (``8ff00de0`` for ``8ff00d80``), extremes run at vector 1 (the same words)
   * - bit 0 of the second pass's axial lag inverted in every cycle without the clear (control mutant 105 of the default draw)
     - gate run fails at vector 30 (``98fd8f80`` for ``88fd8f80``). Before tile 15 had its neighbour below the peak, every run passed
   * - a count in the cycle of a write to ``REJECT_COUNT`` is lost
     - passes, see above

Four-state reset check
----------------------

Verilator has two states, so it cannot show a register that a reset misses.
``scripts/check_xprop.sh`` builds ``vfe`` in Icarus Verilog (``-g2012``) with
the PDK's own model of the clock gate cell, read in place from
``sky130_fd_sc_hd.v``, and the project's SRAM model. Its driver
(``tb/xprop_tb.sv``) starts with every register and both reset pins unknown,
asserts both resets at 20 ns with the clocks running, releases them after
eight hclk cycles, runs 400 clk_core cycles with idle inputs (``vec_ready``
low, so that an unknown ``vec_valid`` holds), and then reads ``CAPABILITY``,
``STATUS``, ``VECTOR_COUNT`` and ``LAST_VECTOR``. From 1 ns after the resets are
asserted it fails on any unknown value of ``tile_ready``, ``vec_valid``,
``hreadyout``, ``hresp`` or ``scan_out``, of ``vec_data`` while ``vec_valid``
is high, and of ``hrdata`` in the last cycle of a read. It also fails if the
outputs are already known before the resets, which would mean that the start
was not unknown.

The script exits non-zero on a failure, a missing tool or file, a compile
error, a time-out, or a log without the result line. An optional argument
names another RTL folder. On a copy of the RTL without the reset of
``vec_valid`` in ``vfe_vector_out`` it printed ``vec_valid is x`` from the
first sample on, read ``STATUS`` as ``0000000X`` and ended with ``XPROP FAIL``.
On the RTL it passes in about a second.

Back-end checks
---------------

Four scripts of our own cover what sign-off does not measure on the built
design. Each exits non-zero on a miss, and also on a missing tool, file or
variable, a read error or a report it cannot parse.

.. list-table::
   :header-rows: 1

   * - Script
     - Check
   * - ``scripts/check_capture_clock.tcl``
     - The read capture margin of the plan (Clock trees) for every read-data
       bit in use of the eight macros, at the slow and fast corners. It prints
       the worst bit of each macro and corner with its clock arrivals, hold
       time plus uncertainty and the credited common path.
   * - ``scripts/check_clock_tree.tcl``
     - Skew and insertion delay of clk_core and hclk against the plan's
       targets, at all register and ``clk0`` pins, and the same figures for
       information at the port registers, which it takes from the timed
       paths of func mode.
   * - ``scripts/check_read_reset.tcl``
     - Traces the fan-in of the bridge's 32 read-data flip-flops and fails on
       any register file flip-flop in it with an asynchronous reset or set
       pin, and on a trace that misses ``enable``, ``vector_count``,
       ``tag_error_count`` or ``last_vector``. It takes the database in
       ``VFE_ODB`` or a netlist in ``VFE_NETLIST``, and also runs in CI on
       the placed database.
   * - ``scripts/scan_shift.sh``
     - Traces the eight chains in the gate netlist (``scripts/scan_chains.py``)
       and shifts a random pattern 128 bits longer than the longest chain
       through all of them at once (``tb/scan_shift_tb.sv``, Icarus), with
       ``scan_en``, ``test_mode`` and both resets high. Every bit that leaves a
       chain must equal the bit that entered it one chain length earlier.

The clock scripts run as ``openroad -exit -no_init scripts/NAME.tcl`` on the
database in ``VFE_ODB``, with the parasitics of ``VFE_SPEF`` when it is set
and the placement estimate otherwise, in func mode. The scan script takes the
netlist as its argument (``build/base/final/vfe.v`` by default). The cell
models are those of the PDK with ``FUNCTIONAL`` and a unit delay on the
flip-flops only, so the clock trees have no skew in this simulation and the
shift timing is left to the sign-off timing of shift mode. The tracer also
fails when a scan flip-flop sits on no chain.

The read reset check failed on the base's hand-off netlist of run 64, built
before the register file lost its asynchronous reset: 97 register file
flip-flops in the cone, all 97 of them ``sdfrtp`` cells with ``RESET_B``. It
passed on the synthesized netlists of both revisions at commit ``1daff2f``
(97 flip-flops in the base, 163 in the final).

On a clock tree database of the base revision (placement estimate) the
capture check failed at the fast corner. Bank 4's bit 16 is
captured on a leaf of another branch than the one that feeds its ``clk0``,
and its margin is -0.014 ns, the only negative one. The worst margin of the
other macros is 0.027 ns (fast, bank 2) and 0.111 ns (slow, bank 4). The
clock tree check failed on clk_core and passed on hclk.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Port registers (ns)
   * - clk_core
     - slow
     - 3.917 to 6.009
     - 2.092
     - 4.201 to 5.142 (132)
   * - clk_core
     - fast
     - 1.526 to 2.337
     - 0.811
     - 1.632 to 2.037 (132)
   * - hclk
     - slow
     - 0.688 to 0.723
     - 0.036
     - 0.688 to 0.723 (49)
   * - hclk
     - fast
     - 0.275 to 0.292
     - 0.017
     - 0.275 to 0.292 (49)

The scan shift passed on a netlist written from the same database, with
chains of 738 flip-flops (0 to 5), 739 (6) and 70 (7) and all 5,237 scan
flip-flops on them. It took 12 s to compile and 99 s for 867 shift cycles.

On run 06's clock-tree database the clock-tree check gave clk_core skew of
1.754 ns (slow) and 0.704 ns (fast), the capture check missed by 30 ps and
9 ps at the fast corner on W2 and W4, and the scan shift passed on all eight
chains (5,240 flip-flops, 867 cycles). After those runs the clock-tree stage
moved every capture register of a macro onto the leaf of its ``clk0``, and on
run 05's stitched database the capture check then passed with 70 ps at the
fast corner and 369 ps at the slow one.

Each script was seen to fail on a bad input. With bank 0's ``clk0`` buffer
moved from its leaf net to the root net of the register tree, the capture
check gave -2.004 ns (slow) and -0.847 ns (fast) for bank 0. With the
``SCE`` pin of flip-flop 400 of chain 3 tied low, the scan shift reported
``scan_out x`` from the first compared cycle and 112 errors on chain 3. With
its ``SCD`` tied low instead, the tracer stopped after 400 flip-flops. A
missing database, a missing netlist and a SPEF with a syntax error each ended
in a failure.

On commit ``5a6a210`` (the final revision's ratio flag loaded in IDLE in
place of ``fit_start``), ``signoff run signoff/vfe-final.toml --only
design,bench,coverage,mutants`` passed all four: 99.2% of lines and 98.6% of
branches (957 of 965, 419 of 425), 100% of the mutants and 80% of the
control mutants (four survive, as listed in the mutants check).

Control mutant 105 of the default draw inverts bit 0 of the second pass's
axial lag in every cycle in which the pass is not cleared. In every run the
first read lands an even number of cycles after the clear, and the drain
bursts of the ensemble hold the port for an even number of cycles, so the
odd lateral lags carry their own axial lag and the even ones carry it with
bit 0 inverted, apart from the two reads that land inside each burst, which
swap. The pass reads the 160 lags in order and ends on lag ``(19, 7)`` with
no read in flight, as specified, but in the even lateral lags next to the
peak it leaves out the wrong neighbours: for a peak on an odd axial lag
``a`` it takes lag ``a + 1`` and leaves out ``a + 2``, for one on an even
lag it takes ``a - 1`` and leaves out ``a - 2``, and for a peak on axial lag
0 or 7 nothing changes. In the gate tiles that pin the ratio the lags taken
in lie below the second value (tiles 0 and 2) or hold 0 (the pixel tiles,
whose only neighbour above the second value was ``(9, 4)``, on an odd lateral
lag). The cases of tiles 1, 21, 22 and 24 (40 to 43, 45, 48 and 50 to 52)
change their second value but run at a threshold that both ratios pass or
both fail, and the other runs keep
``RATIO_THRESHOLD`` at 0. Batur-VFE plan, section Second pass, defines the
lags that take part, so tile 15 now has the neighbour ``(8, 4)`` above its
second value as well. A copy of the RTL that clears the axial lag to 1 ends the pass
on lag ``(19, 6)`` with two reads in flight. They stay in the read pipeline
while the normalizer's clock is stopped, and the next map takes the energy of
its first lag from a stale landing. The gate run already caught it.

On the commit that redraws tile 15, ``signoff run signoff/vfe-final.toml
--only design,bench,coverage,mutants`` passed all four: 99.2% of lines and
98.6% of branches (951 of 959, 416 of 422), 30 of 30 mutants and 17 of 20
control mutants. Mutant 105 fails the gate run. The survivors are 100
(``lag_first`` in the sequencer), 103 (``write_back`` stuck at 1 in the select
of the product bank) and 109 (``port_select_products`` stuck at 1 in the
product capture), read as in the table of final revision results.

The run-time SRAM views (``flow/common/kit_views.py``, see the floorplan
document) stop on a kit abstract that differs from the one they were written
for. With one more met4 obstruction in the data face's band, the script
stopped with 83 obstructions against 82; with one that crosses the band's
inner edge beside a pin, it stopped on that rectangle.

On the routed database of run 13 and its extraction, the scan shift passed
on the routed netlist (eight chains, 5,240 flip-flops, 867 cycles, 9 s to
compile and 55 s to simulate), the four-state reset check passed, and the
capture check passed with 78 ps at the fast corner (bank 2, bit 31) and 374
ps at the slow one. The clock-tree check failed with clk_core skew of 4.708 ns
(slow) and 1.958 ns (fast) and insertion up to 9.017 ns, since the clock nets
detour in the unfinished route. The sign-off command's gatesim, equiv and rtl
checks passed on the same netlist.

Results
-------

On the RTL and benches of commit ``22647aa`` (the loader's reference
position and the lost_start run's second part), ``make function`` passed on
both revisions with twelve runs each: ``--only design,bench,coverage,mutants``,
the case generator's checks and the four-state reset check.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - lines
     - 98.9% (887 of 897)
     - 99.2% (981 of 989)
   * - branches
     - 98.0% (385 of 393)
     - 98.6% (430 of 436)
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 19 of 20
     - 17 of 20
   * - simulation of all runs
     - 8.8 s
     - 12.8 s

The survivors are the ``lag_first`` inversion in the sequencer (both
revisions, below) and, in the final, ``write_back`` stuck at 1 in the
ensemble's port select and ``port_select_products`` stuck at 1 in its
capture. The command proves the base's copy of that last mutant equivalent
but left the final's undecided in this run, so it counts as a survivor there.
No drawn mutant falls in the loader's new reference logic. Five loader
mutants made by hand (a distance of one line or of three, no line carry at a
frame end, the reference left in place by a tile that lost its start word,
and a reference known from reset) are each caught by the lost_start run
alone. On the loader before the reference position (commit ``a3fffee``) the
lost_start run fails in both revisions at vector 11 (``00000000`` for
``0ef80100`` in the base, ``8ef80100`` in the final), where tile 9's words
after its wrong tag begin a second tile. A copy of the base bench with
non-fatal failures gave 9 vectors and 5 tag errors for that stream against 6
and 2. On the RTL before the mends of ``1daff2f`` (commit ``9aeb8a0``) the
lost_start run failed at vector 1 (``0c041178`` for ``00000000`` in the base,
``8c041178`` in the final), and the short_core_reset run failed 23 of its
5,334 trials in each revision, the first a write of ``CONTROL`` (final:
``RATIO_THRESHOLD``) that ended with ERROR and was then read back as written,
with hclk at 31.28 ns and a core reset of 0.19 ns 126.60 ns after the read's
address phase. A copy of the bridge without the ``acknowledge_seen`` term of
``handshake_idle`` failed the ahb run at a ``clk_core`` period of 50 ns
(``CAPABILITY`` read as ``00000000``). The results below are of earlier RTL.

``signoff run signoff/vfe.toml --only lock,design,bench`` passed all three
groups on the RTL of the review fixes, with ``bench_lanes`` 20 and
``bench_vector_cycles`` 8192 (163,840 lane cycles per vector). Every vector
matched the model. Coverage and mutants passed in a separate run of the same
RTL. The per-run seed sweeps (``+verilator+seed`` 1 and 2,
``+verilator+rand+reset`` 1 and 2) were last made on the RTL before the review
fixes. The new checks in ``core_reset``, ``tag_errors`` and ``host_reset`` were
run with seed 2 and ``rand+reset`` 2 only. After the final revision's model
and cases were added, ``--only design,bench`` passed again on the same RTL and
bench, with 5.6 s of simulation for the ten runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - clk_core cycles
   * - ``workload``
     - 8
     - 72,391
   * - ``backpressure``
     - 8
     - 87,786
   * - ``core_reset``
     - 3 (1 before the reset)
     - 60,250
   * - ``host_reset``
     - 3
     - 31,431
   * - ``ahb``
     - 0
     - 1,346
   * - ``tag_errors``
     - 10
     - 86,983
   * - ``extremes``
     - 9
     - 80,583
   * - ``lanes``
     - 20
     - 170,679
   * - ``pause``
     - 3
     - 45,455
   * - ``enable``
     - 3
     - 36,943

In the lanes run the vectors left 8,176 to 8,208 cycles apart, because a peak
on an axial edge skips a fit, and the last came 7,131 cycles after the one
before it, with its normalizer running alone.

A copy of the RTL with bit 4 of lane 8's squarer output stuck at 0 passed the
workload and extremes runs and failed the lanes run at vector 2, where lane 8
became the peak of the tile for lag 2. A copy with bit 6 of lane 13's drain
product stuck at 0, which also corrupts the sums of lanes 14 to 19 as they
pass, passed the same two runs and failed the lanes run at vector 12. The
generator refused a variant of the tile for lag 12 with trims of 1 and 6
(nine flips left the vector unchanged) and the chosen tile at eight times its
amplitude (19 flips). The bench failed with the sweep file cut short, with the
sweep vector file missing and with one expected vector changed.

In the workload run vector 0 left at cycle 15,979, which includes the reset and
the setup of ``CONTROL``. In the backpressure run the last word was taken
22,667 cycles into the hold, after 8,750 words (six tiles and two words, with
one vector out). The ``VECTOR_COUNT`` reads gave the new value with the vector
taken two to four cycles into the read and the old value from five cycles on.
In the core_reset run the writes started in the first three hclk cycles after a
core reset got ERROR and those from the fourth on got OKAY, so both branches of
the check were exercised.

Mutants
~~~~~~~

On the RTL of the review fixes (the AHB release, the bridge arming), the
default draw killed 30 of 30 mutants over all modules and 19 of 20 in the
control logic. The survivor is the known ``lag_first`` inversion below. The
other draws were not repeated on that RTL, and the table keeps the figures of
the RTL before it.

``signoff run signoff/vfe.toml --only coverage,mutants`` was run with all ten
runs, with the default draw and with ``--seed`` 2 and 3. Coverage passed each
time. The draws come from the RTL, which did not change, so the same mutants
were drawn as in the earlier runs with nine runs, whose counts are given for
comparison. Those earlier runs came before the last check of the ahb run (the
read at the second edge after ``hresetn`` rises), and seed 1 was not run
again.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules, nine runs
     - All modules, ten runs
     - Control logic, nine runs
     - Control logic, ten runs
   * - default
     - 28 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - seed 1
     - 28 of 30
     - not run
     - 20 of 20
     - not run
   * - seed 2
     - 25 of 30 (below the bar of 26)
     - 27 of 30
     - 19 of 20
     - 19 of 20
   * - seed 3
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 17 of 20

The lanes run caught both lane survivors of the default draw (bit 4 of lane
8's squarer output stuck at 0, bit 6 of lane 13's drain product stuck at 0).
In the seed 2 draw it also caught two normalizer mutants (a bit of the
multiplier's carry-save tree stuck at 1, and the scale's ``pair_nonzero[12]``
inverted), because in its tiles ``P`` and ``D`` are small (``D`` near 2^20)
at the lags that decide the vector. In the seed 3 draw the ahb run now catches
the stage of the hclk reset synchronizer stuck at 1.

.. list-table::
   :header-rows: 1

   * - Draw
     - Survivor
     - Reading
   * - default
     - ``vfe_sequencer``: ``lag_first`` inverted (control)
     - not visible at the ports, see below
   * - seed 2
     - ``vfe_ahb_slave``: ``hreadyout`` stuck at 1 where the idle state holds it
     - no effect, since every path into the idle state sets ``hreadyout``
   * - seed 2
     - ``vfe_tile_loader``: ``energy_close`` never reset
     - matters only from a nonzero start, see Not checked
   * - seed 2
     - ``vfe_normalizer``: ``product[3]`` stuck at 1 in ``pair_nonzero[1]``
     - changes ``m`` only for ``D`` from 1 to 3, which no tile has at a lag that decides the vector
   * - seed 2
     - ``vfe_normalizer``: ``norm_start`` stuck at 0 in the peak tracker, for ``peak_lateral`` (control)
     - no effect. ``norm_start`` comes only in the idle state, where ``rho_valid`` is always 0, so the other branch cannot load ``peak_lateral`` either
   * - seed 3
     - ``vfe_reg_bridge``: ``!request`` stuck at 1 in ``handshake_idle``
     - matters only when an access starts while a request cut by a core reset is still up. That access then shares the old request's answer, which is refused, and ends with ERROR, which the interface allows in the window after a core reset
   * - seed 3
     - ``vfe_regs``: ``vector_moved`` never reset (control)
     - ``VECTOR_COUNT`` would count one vector too many after a core reset asserted in the cycle after a transfer, which no run does
   * - seed 3
     - ``vfe_ensemble``: ``accept`` stuck at 0 in ``fit_grant`` (control)
     - needs a peak-fit read in a cycle in which the ensemble accepts a drain word and the normalizer is not asking. We have not shown whether such a cycle can occur
   * - seed 3
     - ``vfe_reg_bridge``: ``core_settled`` inverted where it sets ``armed`` (control)
     - arms on the reset value of the request synchronizer, so a request still up across a core reset is served instead of refused. The interface allows either answer in the window after a core reset

The survivor of the default draw in the sequencer (``lag_first`` inverted)
cannot be seen at the ports. The mutant inverts the output of the
``lag_first`` register, and the register's hold path takes that inverted
output, so the register toggles in every cycle in which it is not loaded. It
is loaded at the end of a lag and read only once, when the correlator loads
``drain_first`` two edges later, one toggle after the load. The toggle undoes
the inversion, and ``drain_first`` is right for every lag.

Not checked
-----------

* The latency from the last word of a tile to its vector, which only the
  watchdog bounds.
* The exact cycle in which the register file acts on an access. The counter
  reads accept the old or the new value, and ``TAG_ERROR_COUNT`` is only
  bounded, because the loader checks a tag when the word leaves its skid
  buffer.
* ``STATUS[1]`` while the correlator waits under back-pressure. The stall
  check expects 0 there, and no other idle case is read.
* The timing of the end of a core reset in test mode, which the bench sees only
  through the ERROR window of the bridge.
* Stuck-at-0 faults in the high bits of the lane energy sums (bit 9 and up)
  and of the squarer (bit 8 and up). Small samples cannot set them, and in the
  speckle tiles a change of that size in one lane moves the vector only by
  chance. A model of single stuck bits in each lane's multiplier, squarer and
  drain registers, applied to the sweep tiles in Python, showed every other
  bit (bit 1 of the squarer is always 0). It took the drain registers on the
  lane's own sums only, though in the RTL they also carry the sums of the
  lanes above.
* The lowest bits of the normalizer's scale. No tile has ``D`` from 1 to 3 at
  a lag that decides the vector.
* Registers whose reset only matters from a nonzero start (``energy_close`` in
  the loader). The four-state reset check does not see them either, since an
  unknown condition in Icarus leaves the register unchanged.
* The behaviour of the bridge when a reset of one domain meets a request that
  is in flight at particular cycles, beyond the cases of the core_reset,
  host_reset and ahb runs.
* A write of ``ENABLE`` done in the very ``clk_core`` cycle in which a core
  reset is asserted, and answered with OKAY, leaves no trace, so the
  core_reset run would take it for a lost write. No trial on the present RTL
  met that case, because its OKAY answers came only for writes done at least
  one cycle before the reset.
* ``scan_out`` and ``scan_en`` (held at 0) in the RTL runs, since the chains
  are stitched after placement. The scan shift simulation covers shift on the
  gate netlist, but no run covers capture in test mode.
* Design review R8, R9, R11 and D3, which the floorplan, route and sign-off
  checks cover, and R10, which does not apply.

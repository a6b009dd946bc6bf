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

The loader part takes a stream of tagged words, starting out of step as after a
core reset, and returns the vectors that the engine must produce, with 0 for a
tile that ended with a tag error. The interface does not say what becomes of a
word other than a start word that arrives between two tiles. The model drops
it and goes out of step without a vector or a count, since no tile had begun.
No run sends such a word.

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
mid-tile and a stream that begins out of step. An earlier library of the
same kinds of tile was also run through a behavioural stand-in for ``vfe``
(kept out of the repository) with its own SystemVerilog version of the
arithmetic, which produced every expected vector. The present library has been
checked against the RTL only.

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

Testbench
---------

The bench instantiates ``vfe`` alone. clk_core runs at ``+period_ns`` (12.5 ns)
and hclk at 20 ns, started 3.3 ns late so that the edges of the two clocks
stay apart. Both resets are asserted at 1 ns, and each run releases them, waits
for an OKAY read of ``CAPABILITY`` and sets ``CONTROL.ENABLE``.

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
     - ``rst_core_n`` for 10 cycles in mid-tile after the first vector, source and sink running, then six short resets, each followed by a write of ``ENABLE`` one to six hclk cycles after the reset ends
     - later vectors, no word taken for three edges after the release, a write in the first hclk cycle after each reset (OKAY and done, or ERROR and ``CONTROL`` either 0 or 1), at least one OKAY within four hclk cycles, OKAY at six, counters cleared
     - Resets, Accesses at the edge of a reset, R6, R7
   * - ``host_reset``
     - ``hresetn`` in the data phase of a write, later ``hresetn`` while idle, tiles flowing
     - the cut access ends, a read in the first hclk cycle after each reset gets OKAY, ``CONTROL`` keeps its value, every vector
     - Resets, R7
   * - ``ahb``
     - accesses while the engine is in reset, IDLE and BUSY with ``hsel`` high, NONSEQ with ``hready`` low, byte and halfword transfers, every register, back-to-back transfers, a core reset in mid-access, ``hresetn`` while idle, a read whose address phase meets the first edge after ``hresetn`` rises, with ``test_mode`` at 0 and at 1
     - responses and read data per register, no write from ERROR, IDLE or unselected transfers, no alias from ``haddr[11:2]``, the read at the release ignored in functional mode and served in test mode
     - AHB-Lite behaviour, Registers, Resets, R2, D2
   * - ``tag_errors``
     - tile 0 with a line left out, tile 1, tile 2 with a wrong tag, tile 3 cut short by tile 5's start word, tile 5 cut after its start word, tile 6 cut after 58 words, tile 4, with ``TAG_ERROR_COUNT`` read back to back while the tiles go in
     - vectors 0, tile 1, 0, 0, 0, 0, tile 4, the bench's tag rules against the model's, every count read no less than the one before and no more than the tag errors sent, ``TAG_ERROR_COUNT`` of 5
     - Tag checking and realignment, Conflicts and ordering, R6
   * - ``extremes``
     - tiles 8 to 16, ``vec_ready`` high 90% of cycles
     - zero energy, full-scale sums, negative peak, peaks on all four grid edges, small ``D``
     - Arithmetic
   * - ``pause``
     - tiles 0 and 1, then ``tile_valid`` low for three vector periods, then tile 2
     - both vectors come out during the pause, tile 2 afterwards
     - R5
   * - ``enable``
     - tiles 0 to 2 at full rate, sixteen short clears of ``ENABLE`` within tile 1 at random hclk spacing, then ``ENABLE`` cleared until vector 0 has come out, then set
     - no word taken while clear, vector 0 during the stop, tile 1 correct after the stops
     - ``CONTROL.ENABLE``, Conflicts and ordering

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
     - every vector of the workload run follows a vector with a strong peak, and the generator checks that a map starting from stale sums changes the vector. The final revision's skipped pairs are not part of this revision.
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

Results
-------

``signoff run signoff/vfe.toml --only design,bench`` passed both groups, with
``bench_lanes`` 20 and ``bench_vector_cycles`` 8192 (163,840 lane cycles per
vector). Every vector matched the model. The nine runs took 4.9 s of Verilator
time in all. Every run also passed with ``+verilator+seed`` 1 and 2 and
``+verilator+rand+reset`` 1 and 2, which change the random gaps and the
initial values.

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - clk_core cycles
     - Verilator time (s)
   * - ``workload``
     - 8
     - 72,391
     - 0.69
   * - ``backpressure``
     - 8
     - 87,786
     - 0.87
   * - ``core_reset``
     - 3 (1 before the reset)
     - 44,994
     - 0.56
   * - ``host_reset``
     - 3
     - 31,431
     - 0.41
   * - ``ahb``
     - 0
     - 1,335
     - 0.03
   * - ``tag_errors``
     - 7
     - 62,407
     - 0.58
   * - ``extremes``
     - 9
     - 80,583
     - 0.86
   * - ``pause``
     - 3
     - 45,455
     - 0.47
   * - ``enable``
     - 3
     - 36,943
     - 0.41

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

``signoff run signoff/vfe.toml --only coverage,mutants`` was run with the
default draw and with ``--seed`` 1, 2 and 3. Coverage passed each time. The
final check of the ahb run (the read at the second edge after ``hresetn``
rises) was added after these runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 28 of 30
     - 19 of 20
   * - seed 1
     - 28 of 30
     - 20 of 20
   * - seed 2
     - 25 of 30 (below the bar of 26)
     - 19 of 20
   * - seed 3
     - 29 of 30
     - 16 of 20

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
* Single bits of the lane sums and of the normalizer's multiplier and scale.
  They move a rho value by far less than one step of the fitted offset, so a
  vector shows them only by chance (lane 8 energy, lane 13 and lane 18
  products, ``D`` below 16).
* Registers whose reset only matters from a nonzero start (``energy_close`` in
  the loader). The four-state reset check does not see them either, since an
  unknown condition in Icarus leaves the register unchanged.
* The behaviour of the bridge when a reset of one domain meets a request that
  is in flight at particular cycles, beyond the cases of the host_reset and
  ahb runs.
* ``scan_out`` and ``scan_en`` (held at 0), since the chains are stitched after
  placement.
* Design review R8, R9, R11 and D3, which the floorplan, route and sign-off
  checks cover, and R10, which does not apply.

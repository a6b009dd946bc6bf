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
mid-tile and a stream that begins out of step. As a further check, a
behavioural stand-in for ``vfe`` (kept out of the repository) with its own
SystemVerilog version of the arithmetic produced every expected vector of the
library.

Test cases
----------

``python3 model/gen_cases.py`` writes the cases, and
``python3 model/gen_cases.py --check`` rebuilds them in memory and fails if any
committed file differs. The speckle is made from integer noise on a grid four
times finer than the samples, smoothed and then sampled, so that displacements
in quarter samples are exact and the files come out the same on any machine.
Each frame is the previous one moved by the tile's displacement, with a little
independent noise. The generator also refuses a library in which a tile misses
its intended peak or edge.

.. list-table::
   :header-rows: 1

   * - Tiles
     - Content
     - Displacement (lines, rows)
   * - 0 to 7
     - speckle, amplitude full, full, quarter, quarter, full, full, quarter, quarter
     - +2.25 +0.5, -3.5 -1.25, +5.75 +1.0, -1.0 +2.5, +0.5 -2.75, -6.25 +1.75, +7.5 -0.5, -8.75 -3.25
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

The workload tiles change amplitude in pairs, so that every tile differs from
the tiles two ahead and two behind. With a plain full, quarter alternation the
tile two ahead has the same amplitude, and a vector normalized with its kernel
energy could come out unchanged. The generator checks that such a mix-up
changes every workload vector.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``tiles.hex``
     - 16 tiles of 1,458 words in stream order, then an end marker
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
the item of the design review that the run covers. The workload run leaves the
last vector out of its steady state, because with no tile behind it the
normalizer has the map banks to itself and finishes about a thousand cycles
early.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks
     - Covers
   * - ``workload``
     - tiles 0 to 7 at full rate, ``vec_ready`` high
     - every vector, the five intervals between vectors 1 to 6 each equal to 8,192 cycles, ``FIGURE lanes`` from ``CAPABILITY[7:0]``, ``FIGURE vector_cycles`` as their mean
     - Throughput, kernel energy per vector (design review R3)
   * - ``backpressure``
     - tiles 0 to 5 with random gaps, ``vec_ready`` random, then low for 20,000 cycles, then random
     - every vector once and in order, vector held until taken, ``STATUS[3]`` while a vector waits
     - Back-pressure (R1)
   * - ``core_reset``
     - ``rst_core_n`` for 10 cycles in mid-tile after the first vector, source and sink running
     - later vectors, no word taken for three edges after the release, a write of ``ENABLE`` in the first hclk cycle after the reset (OKAY and done, or ERROR and ``CONTROL`` either 0 or 1), counters cleared
     - Resets (R6, R7)
   * - ``host_reset``
     - ``hresetn`` in the data phase of a write, later ``hresetn`` while idle, tiles flowing
     - the cut access ends, a read in the first hclk cycle after each reset gets OKAY, ``CONTROL`` keeps its value, every vector
     - Resets (R7)
   * - ``ahb``
     - accesses while the engine is in reset, IDLE and BUSY with ``hsel`` high, NONSEQ with ``hready`` low, byte and halfword transfers, every register, back-to-back transfers, a core reset in mid-access, ``hresetn`` while idle
     - responses and read data per register, no write from ERROR, IDLE or unselected transfers, no alias from ``haddr[11:2]``
     - AHB-Lite behaviour, Registers (R2)
   * - ``tag_errors``
     - tile 0 with a line left out, tile 1, tile 2 with a wrong tag, tile 3 cut short by tile 4's start word
     - vectors 0, tile 1, 0, 0, tile 4, the bench's tag rules against the model's, ``TAG_ERROR_COUNT`` of 3
     - Tag checking and realignment (R6)
   * - ``extremes``
     - tiles 8 to 15, ``vec_ready`` high 90% of cycles
     - zero energy, full-scale sums, negative peak, peaks on all four grid edges
     - Arithmetic
   * - ``pause``
     - tiles 0 and 1, then ``tile_valid`` low for three vector periods, then tile 2
     - both vectors come out during the pause, tile 2 afterwards
     - clock gating of the lane array (R5)
   * - ``enable``
     - ``ENABLE`` cleared in mid-tile 1 until vector 0 has come out, then set
     - no word taken while clear, vector 0 during the stop, tile 1 correct after it
     - ``CONTROL.ENABLE``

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
     - reset behaviour
   * - a watchdog on simulated time
     - no hang

A failed check prints ``BENCH FAIL`` with the reason and ends the run. A run
that passes ends with ``BENCH PASS``. To see the checks fail we put eight
faults, one at a time, into the behavioural stand-in: the kernel energy of the
vector two back, a vector sent twice, data changing while held, no vector for a
spoiled tile, ``tile_ready`` high during the reset synchronizer, a wait state
on IDLE, a one-cycle ERROR and a last vector that waits for the next tile.
Each made its run end with ``BENCH FAIL`` and the matching reason.

Results
-------

``signoff run signoff/vfe.toml --only design,bench`` on the first complete RTL
passed both groups, with ``bench_lanes`` 20 and ``bench_vector_cycles`` 8192
(163,840 lane cycles per vector). Every vector matched the model. The nine runs
took about 4 s of Verilator time in all.

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - clk_core cycles
     - Verilator time (s)
   * - ``workload``
     - 8
     - 72,391
     - 0.58
   * - ``backpressure``
     - 6
     - 56,424
     - 0.59
   * - ``core_reset``
     - 3 (1 before the reset)
     - 44,834
     - 0.43
   * - ``host_reset``
     - 3
     - 31,431
     - 0.42
   * - ``ahb``
     - 0
     - 1,291
     - 0.04
   * - ``tag_errors``
     - 5
     - 46,023
     - 0.46
   * - ``extremes``
     - 8
     - 72,375
     - 0.71
   * - ``pause``
     - 3
     - 45,455
     - 0.42
   * - ``enable``
     - 3
     - 36,935
     - 0.43

In the workload run vector 0 left at cycle 15,973, which includes the reset and
the setup of ``CONTROL``. The engine took 3,035 words during the 20,000 cycles
of the backpressure run with ``vec_ready`` low. In the core_reset run the write
in the first hclk cycle after the reset got ERROR, so only that branch of the
check was exercised. Every run also passed from random and from all-ones
initial values (``+verilator+rand+reset``).

Not checked
-----------

* The order of an AHB write to ``CONTROL`` and a tile word in the same cycle,
  and a counter read in the cycle the counter changes, since the bench cannot
  place the register file's action to a clk_core cycle.
* ``STATUS`` bits 1 and 2 while the engine is busy. They are only checked to be
  0 when everything has drained.
* The latency from the last word of a tile to its vector, which only the
  watchdog bounds.
* That ``tile_ready`` falls under long back-pressure. The backpressure run
  prints how many words were taken while ``vec_ready`` was low.
* ``scan_out``, ``scan_en`` and ``test_mode`` (held at 0), since the chains
  are stitched after placement.
* The rotate of a 10-lane crossbar (design review R10), since only 20 lanes
  are built.

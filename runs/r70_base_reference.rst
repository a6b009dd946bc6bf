Run 70: the base with the loader's reference position
=====================================================

The loader rule of ``1daff2f`` compared each word's position with that of
the word just before it, stray words included. The rest of a tile after a
wrong tag from ahead, a line sent twice inside a tile and a tile's last line
sent twice each began an extra tile with a vector of 0 and a count, so
every later vector left its map position. For the stream of tiles A, B
(word 93 tagged ``16'h017B``), C, D (words 0 to 275, then 270 to 1,457), E
(last line sent twice) and G the loader gave 9 vectors and a count of 5
against 6 and 2.

The mend (``66b608a``, both revisions) keeps a reference position, that of
the last word in order: every stored word sets it, so does the second word
of a tile that lost its start word, and a dropped word at the position right
after it moves it on. A tile that lost its start word begins only where the
first of two words in order lies at least two lines behind the reference's
line. A repeat of up to a line lies on the reference's line or the one
before it, and the rest of a tile after a wrong tag lies ahead of it. The
model, the interface and the bench follow the same rule. The bench's
lost_start run gained the stream above and five more cases (``22647aa``);
it fails on the loader of ``a3fffee`` at vector 11 in both revisions and
passes at ``66b608a``.

Build
-----

``make signoff THREADS=8`` in a fresh clone of ``66b608a`` with an empty
build folder. The ECO stage ran three times, each after a fix of the flow
pulled into the clone (the RTL did not change):

- at ``66b608a``, stopped by hand in round 3. Round 1's and 2's extracted
  slew at ``vec_data[0]`` and ``vec_data[5]`` stayed at 0.77 and 0.66 ns. The
  port buffers stand beside the vector register at (1884, 190), about 1,000
  um from the east pins, repair_design reads those nets by their
  estimates, and the long-wire step left ports alone
  (``long_wires.txt``: ``vec_data[0]: port, left``). Run 69 had the buffers
  in the same place, and its ``vec_data[3]`` at 0.53 ns was mended by the
  repair in round 1.
- at ``3744f28``, where the long-wire step gives such a port a buffer at
  the point that halves the way from its driver (round 1:
  ``vec_data[0]: port, driver at (1888.7 199.8), buffer at (1888.7 757.2)``,
  and the same for ``vec_data[5]`` and ``vec_data[4]``). Rounds 1 to 3 ran,
  and round 4 stopped in its second repair pass:

  ::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'place19678/X' and net 'net19678' at grid (1072950, 1431750): found
     route to 1 pins, expected 14

- at ``f74de3f``, where that error in a second pass leaves the pass out and
  is reported (``round_4/reports/repair_skipped.txt``), started again at
  round 4 with ``ECO_FIRST_ROUND=4``. Rounds 1 to 3 were kept. The fix
  changes nothing in a round without the error, so a clean run at
  ``f74de3f`` repeats them, but that was not run. Round 4 hit the same
  error on the same net, left the pass out, and cleared the last misses.
  Round 5 found none.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 49
     - 63,789 cells (run 69: 63,699)
   * - gplace to cts
     - 757
     -
   * - groute
     - 653
     - overflow 42 before repair and 69 after it, all over the macros (tied second-port pins); setup +0.735 ns at ss before and after repair; hold -0.004 ns at ff before repair, +0.062 ns after it
   * - droute
     - 2,207
     - 34,183 violations after the first pass, 0 after the twelfth
   * - route
     - 1,021
     - round 1: 405 antenna nets, 735 diodes; round 2: 24 nets, 70 diodes; 0 violations after each, no routed cell moved
   * - eco
     - about 4,200 and 730
     - rounds 1 to 4 at ``3744f28`` (stopped in round 4), round 4 again and round 5 at ``f74de3f``; the first attempt's three rounds at ``66b608a`` are not counted
   * - finish, gds
     - 115
     -

ECO rounds (``build/base/eco/rounds.txt``, the flow's own extraction):

.. code-block:: text

   round 1: setup 0.561 ns at ss, hold 0.382 ns at ss and 0.047 ns at ff, 34 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   round 2: setup 0.531 ns at ss, hold 0.383 ns at ss and 0.052 ns at ff, 14 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   round 3: setup 0.516 ns at ss, hold 0.380 ns at ss and 0.051 ns at ff, 12 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   round 4: setup 0.516 ns at ss, hold 0.380 ns at ss and 0.051 ns at ff, 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   eco: round 5 found no miss; build/base/eco/round_4.odb is the stage's database

Sign-off
--------

The first ``make signoff`` (at ``f74de3f``) passed 29 checks and every
project script, and failed two: rebuilt (0 of 11, since ``handoff/base``
still held run 69's set) and record (setup +0.643 ns against the recorded
+0.168 ns, outside its 0.25 ns band, and 1,206 excepted endpoints against
1,170, outside 2%). This run's hand-off set went into ``handoff/base``
(``db236b7``). On that commit ``signoff run signoff/vfe.toml --record -j 8``
passed 30 checks (rebuilt 11 of 11) with SIGNOFF PASS and wrote
``runs/signoff.csv``. The clone then moved to ``d40f01f``, which holds that
record and the documents, and ``make signoff THREADS=8`` rebuilt nothing
and passed in 20 minutes: SIGNOFF PASS, 31 checks, and every project script
passed (scan shift 900 cycles, four-state reset, read capture, clock tree,
floorplan 9 of 9, register file reset with 97 flip-flops and none
asynchronous).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 70
     - Run 69
   * - Setup, worst over modes and corners (ns)
     - +0.643
     - +0.168
   * - Hold, worst over modes and corners (ns)
     - +0.050
     - +0.054
   * - Cell area (um2)
     - 523,595
     - 523,413
   * - Utilization by the plan's rule (project script)
     - 43.2% (87,552 cells with taps)
     - 43.1%
   * - Wire length (um)
     - 2,317,370
     - 2,306,915
   * - Power on the workload at tt (mW, estimate)
     - 115.3
     - 114.9
   * - Static IR drop (estimate)
     - 0.695% (12.5 mV)
     - 0.692%
   * - Closest slew to the 0.5 ns limit at ss
     - W4 ``addr0[2]``, 0.448 ns
     - W4 ``wmask0[3]``, 0.427 ns
   * - clk_core skew at ss / ff (project script, extracted)
     - 1.166 / 0.417 ns, insertion 3.397 to 4.563 ns at ss
     - 0.934 / 0.319 ns
   * - Port register spread (sign-off's clocks figure)
     - 0.362 ns
     - 0.350 ns
   * - Read capture margin, least over the 8 macros, ss / ff (estimate)
     - 0.205 / 0.018 ns (W2, bit 31)
     - 0.209 / 0.021 ns (W5)
   * - Scan shift on the routed netlist
     - 900 cycles, eight chains, pass
     - 897 cycles, pass
   * - Register file flip-flops read by the bridge (project script)
     - 97, none with an asynchronous reset
     - 97

Figures that rest on the SRAM's typical-only Liberty (power, IR drop, the
half-cycle read path and the read capture margin) are estimates. The read
capture margin at ff (0.018 ns at W2) is again the smallest of the base's
runs so far, with the plan's limit at 0 ns. The 36 more excepted endpoints
were not traced.

Layout after the finish stage:

.. image:: images/r70_base_final.png
   :width: 100%

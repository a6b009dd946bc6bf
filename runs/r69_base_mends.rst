Run 69: the base with the loader, bridge and register file mends
================================================================

Three faults were found against the interface after the base had been signed
off, each with a failing input. A tile whose start word was lost gave neither
a vector nor a tag-error count, so every later vector moved one place in the
map. After an engine reset too short for the AHB slave to see, the core's
refusal of a request that the slave had already ended answered the next
access, and a write could end with ERROR and still be done. An engine reset
that reached some bits of a register file register before the bridge's
handshake flip-flops could let the bridge capture a value that the register
never held and, if an hclk edge fell inside the 0.6 ns acknowledge pulse,
end the read OKAY with it (the base's hand-off netlist at ss gave 5.48 to
7.42 ns from the reset synchronizer to the register file, 7.47 ns to the
bridge).

The mends (commit ``1daff2f``, both revisions):

- The loader also begins a tile at the second of two words in order that lie
  behind the word before them. That tile ends at once with a tag error and
  a vector of 0. A stray word such as a tile's last word sent twice, or a
  single wrong tag from behind, begins nothing.
- The hclk side of the bridge raises no request before the fourth ``hclk``
  edge after the previous one fell. A refusal comes at most three
  ``clk_core`` edges after the fall, so it shows in the acknowledge
  synchronizer while no request is up and is waited out (``hclk`` periods
  from 17.5 ns).
- The register file has no asynchronous reset. It is cleared at clock edges
  while the bridge's ``core_settled`` is low, and the bridge acts on no
  access at such an edge. ``scripts/check_read_reset.tcl`` checks in
  sign-off and CI that no register file flip-flop read by the bridge has an
  asynchronous reset or set. It failed on run 64's hand-off netlist (97 of
  97 on ``sdfrtp`` cells) and passes on this run's.

The bench runs ``lost_start`` and ``short_core_reset`` fail on the RTL of
``9aeb8a0`` and pass on ``1daff2f`` (``doc/verification.rst``, Results).

Build
-----

``make signoff THREADS=8`` in a fresh clone of ``1daff2f`` with an empty
build folder. The clone then moved to ``d9a9558`` (tests, documents, the
new check and this run's hand-off set; no flow input changed, so no stage
ran again) for the record and the final sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synth
     - 59
     - 63,699 cells (run 64: 63,304)
   * - gplace to cts
     - 971
     - 
   * - groute
     - 653
     - overflow 72 before repair and 60 after it, all over the macros (tied second-port pins); setup +0.308 ns before repair, +0.220 ns after it at ss; hold +0.019 ns at ff after it
   * - droute
     - 2,297
     - 34,496 violations after pass 1, 0 after pass 17
   * - route
     - 1,037
     - round 1: 452 antenna nets, 867 diodes, 5,035 to 0 in 7 passes; round 2: 20 nets, 69 diodes, 640 to 0 in 6 passes; no routed cell moved
   * - eco
     - 3,636
     - three rounds, the fourth found no miss (below)
   * - finish, gds
     - 128
     - 

The stage times ran beside bench, coverage and mutant runs on the other
cores, so gplace (800 s) and droute (2,297 s) took longer than run 68's
(649 s and 1,756 s).

ECO rounds (``build/base/eco/rounds.txt``, the flow's own extraction):

.. code-block:: text

   round 1: setup 0.031 ns at ss, hold 0.281 ns at ss and 0.026 ns at ff, 44 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   round 2: setup 0.131 ns at ss, hold 0.378 ns at ss and 0.056 ns at ff, 6 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   round 3: setup 0.131 ns at ss, hold 0.379 ns at ss and 0.056 ns at ff, 0 slew, 0 capacitance and 0 fanout misses, 0 antenna nets, 0 router markers
   eco: round 4 found no miss; build/base/eco/round_3.odb is the stage's database

Sign-off
--------

The first ``make signoff`` at ``1daff2f`` passed 29 checks and every project
script, and failed two: rebuilt (0 of 11, since ``handoff/base`` still held
run 64's set) and record (``runs/signoff.csv`` held run 53's wire length,
2,372,460 um against 2,306,915 um, and 1,338 excepted endpoints against
1,170; the register file's 97 reset pins, which ended reset paths, are gone,
and the other 71 of the difference were not traced). This run's
hand-off set went into ``handoff/base`` (``d9a9558``). On that commit
``signoff run signoff/vfe.toml --record -j 8`` passed 30 checks (rebuilt 11
of 11) with SIGNOFF PASS and wrote ``runs/signoff.csv``. The clone then
moved to ``94b0ac4``, which holds that record, and ``make signoff THREADS=8``
rebuilt nothing and passed: SIGNOFF PASS, 31 checks, and every project
script passed (scan shift 897 cycles, four-state reset, read capture,
clock tree, floorplan 9 of 9, register file reset with 97 flip-flops and
none asynchronous).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless noted)
     - Run 69
     - Run 64
   * - Setup, worst over modes and corners (ns)
     - +0.168
     - +0.228
   * - Hold, worst over modes and corners (ns)
     - +0.054
     - +0.053
   * - Cell area (um2)
     - 523,413
     - 524,634
   * - Utilization by the plan's rule (project script)
     - 43.1% (87,580 cells with taps)
     - 43.2%
   * - Wire length (um)
     - 2,306,915
     - 2,372,462
   * - Power on the workload at tt (mW, estimate)
     - 114.9
     - 114.9
   * - Static IR drop (estimate)
     - 0.692% (12.5 mV)
     - 0.691%
   * - Closest slew to the 0.5 ns limit at ss
     - W4 ``wmask0[3]``, 0.427 ns
     - W4 ``wmask0[1]``, 0.453 ns
   * - clk_core skew at ss / ff (project script, extracted)
     - 0.934 / 0.319 ns, insertion 3.602 to 4.536 ns at ss
     - 1.197 / 0.421 ns
   * - Port register spread (sign-off's clocks figure)
     - 0.350 ns
     - 0.360 ns
   * - Read capture margin, least over the 8 macros, ss / ff (estimate)
     - 0.209 / 0.021 ns (W5)
     - 0.331 / 0.065 ns
   * - Scan shift on the routed netlist
     - 897 cycles, eight chains, pass
     - 895 cycles, pass

Figures that rest on the SRAM's typical-only Liberty (power, IR drop, the
half-cycle read path and the read capture margin) are estimates. The read
capture margin at ff is the smallest of the base's runs so far (W5, 0.021
ns), with the plan's limit at 0 ns.

Layout after the finish stage:

.. image:: images/r69_base_final.png
   :width: 100%

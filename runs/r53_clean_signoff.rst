Run 53: make signoff of the base from a clean checkout
======================================================

Run 53 is the base's release rehearsal: a fresh clone with an empty build
folder (``build`` linked to an empty folder), ``make`` at 8 threads. The
route stage ran at commit ``50e6916``; the clone then moved to ``95dff67``
(no flow input changed) and ``make signoff THREADS=8`` ran the ECO stage,
finish, GDS, views and the hand-off set, then sign-off and the project's
scripts.

Result
------

- ``make signoff`` ran to its end. Sign-off's rebuilt check failed on its
  first pass (0 of 11), since ``handoff/base`` then held run 48's set, which
  came from a different ECO path. ``make handoff`` copied this run's set
  into ``handoff/base`` (commit ``ef9ada2``); the clone moved to that commit,
  and ``make signoff THREADS=8`` rebuilt nothing and ran the checks again:
  SIGNOFF PASS, 31 checks, and every script of the project passed (exit
  status 0).
- ``signoff run signoff/vfe.toml --record -j 8`` on the same database:
  SIGNOFF PASS, 30 checks; ``runs/signoff.csv`` holds it (commit
  ``774f432``).

Figures, all from sign-off's record run unless noted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 53
     - Run 48 (round 6, for comparison)
   * - Setup, worst over modes and corners (ns)
     - +0.228
     - +0.190
   * - Hold, worst over modes and corners (ns)
     - +0.053
     - +0.053
   * - Cell area, sign-off's (um2)
     - 524,634
     - 525,695
   * - Utilization by the plan's rule (project script)
     - 43.2% (542,872 um2, 87,283 cells with taps)
     - 43.3%
   * - Wire length (um)
     - 2,372,460
     - 2,380,798
   * - Power on the workload at tt (mW, estimate)
     - 114.9
     - 114.9
   * - Static IR drop, VPWR / VGND (estimate)
     - 0.682% / 0.691%
     - 0.682% / 0.691%
   * - Closest slew to the 0.5 ns limit at ss
     - W4 ``wmask0[1]``, 0.453 ns
     - W4 ``wmask0[2]``, 0.494 ns
   * - clk_core skew at ss / ff (project script, extracted)
     - 1.197 / 0.421 ns, insertion 3.476 to 4.673 ns at ss
     - 1.228 / 0.431 ns
   * - Port registers about their mean, ss / ff
     - 0.360 / 0.121 ns (spread)
     - 0.355 / 0.126 ns
   * - Read capture margin, least over the 8 macros, ss / ff
     - 0.331 / 0.065 ns
     - 0.316 / 0.060 ns
   * - Scan shift on the routed netlist
     - 895 cycles, eight chains, pass
     - pass

Figures that rest on the SRAM's typical-only Liberty (power, IR drop, the
half-cycle read path and the read capture margin) are estimates.

ECO stage
---------

``build/base/eco/rounds.txt`` of this run, figures of the flow's own
extraction after each round:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup ss (ns)
     - Hold ss / ff (ns)
     - Slew misses
   * - 1
     - +0.001
     - +0.187 / +0.027
     - 93
   * - 2
     - +0.078
     - +0.368 / +0.054
     - 42
   * - 3
     - +0.146
     - +0.368 / +0.053
     - 14
   * - 4
     - +0.146
     - +0.368 / +0.053
     - 0
   * - 5
     - no miss found; round 4's database is the stage's
     -
     -

Round 1 split two clock nets with a twin driver: ``eco_clock`` listed 16
register clock pins over 150 ps at tt and 9 clock pins over 0.490 ns at ss
(quad B's tap root net, at up to 0.506 ns). No later round found any. (This
paragraph first said that no round split a clock net; run 59, which repeats
this run exactly, shows the two splits in its round 1 log.)
Each round's detailed route took 3 to 6 minutes; the rounds took 33 to 54
minutes each with their extraction and repair.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 83
   * - floorplan
     - 13
   * - global placement (timing-driven)
     - 1,249
   * - repair, legalization
     - 48
   * - scan stitching
     - 65
   * - clock trees and repair
     - 193
   * - global route, repair and a second global route
     - 1,294
   * - detailed route and two antenna rounds
     - 7,987
   * - ECO, five rounds (four with changes)
     - 10,532
   * - finish (filler, extraction at three corners, reports)
     - 211
   * - GDS
     - 19
   * - views and hand-off set
     - about 240
   * - sign-off and the project's scripts (``-j 8``)
     - about 2,000 (DRC 1,725 of it)

In all about 6.6 hours of stages and 0.55 hours of checks at 8 threads.

Layout
------

.. image:: images/r53_final.png
   :width: 100%

The base after the finish stage of run 53 (the project's layout picture,
``build/base/final/reports/final.png``, scaled to 1,000 pixels).

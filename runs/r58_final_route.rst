Runs 58 to 61: the final's first long detailed route, and the base rebuilt
=========================================================================

The build folders of runs 53 and 56 were lost with the machine they ran on,
and run 56's detailed route with them. These runs started again from empty
build folders on a new machine of the same kind, which is about three times
faster per stage (global placement 588 s against 1,249 s for the base).

Run 59: the base from a clean checkout
--------------------------------------

``make signoff THREADS=8`` in a fresh clone of ``374b885`` with an empty
build folder. Every stage repeated run 53 exactly: the router's violation
counts pass by pass (12, 13 and 8 passes to 0), the ECO rounds' figures
(round 1 setup +0.001 ns and 93 slew misses, round 4 +0.146 ns and none,
round 5 no miss), and the hand-off set, which sign-off's rebuilt check
found equal to the committed one of run 53 (11 of 11). The end of the log:

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  slack        45 of 45 items passed, 211 s
    PASS  drc          3 of 3 items passed, 967 s
    SIGNOFF PASS vfe-base: 31 passed; not applicable: frozen, levels, faults
    SCAN PASS 895 cycles
    check_capture_clock: PASS 243 read-data bits of 8 macros at slow and fast
    check_clock_tree: PASS
    check_floorplan: 9 passed, 0 failed, 0 skipped

Sign-off's figures are those of run 53 to the last digit (setup +0.228 ns,
hold +0.053 ns, power 114.87 mW, IR drop 0.691%, wire 2,372,462 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis, floorplan
     - 45, 8
   * - global placement
     - 588
   * - repair and legalization, scan stitching, clock trees
     - 24, 32, 68
   * - global route
     - 569
   * - detailed route and two antenna rounds
     - 3,061
   * - ECO, rounds 1 to 4 and round 5 without a miss
     - 4,157
   * - finish, GDS
     - 77, 7
   * - views, hand-off set, sign-off (``-j 8``) and the project's scripts
     - about 1,100 (DRC 967)

About 2.8 hours in all, with run 58 beside it. In the ECO stage the routing
session of each round takes 610 to 1,482 s (eco/session_times.txt) and the
extraction, clock and repair sessions 12 to 75 s each.

Run 58: the final from a clean checkout
---------------------------------------

The final revision at ``e44749c`` from an empty build folder at 12 threads.
Synthesis to global routing repeated run 56 (6 threads) exactly: setup
+0.741 ns after the tree, 65 and 79 overflow before and after repair,
setup -0.201 ns and hold +0.001 ns after repair. So did the detailed route
through pass 10 (43,423 to 758 violations), which shows that the router
does not depend on the thread count here.

Router violations after each pass (passes 0 to 10 equal run 56's):

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 10
     - 43,423, 29,188, 29,032, 11,271, 4,807, 2,463, 1,479, 1,160, 1,046, 929, 758
   * - 11 to 20
     - 482, 403, 384, 291, 213, 189, 189, 129, 129, 100
   * - 21 to 26
     - 80, 79, 79, 79, 79, 79
   * - 27 (stubborn) to 34
     - 26, 18, 18, 18, 18, 15 (stubborn), 15, 15
   * - 35 (stubborn) to 42
     - 10, 10, 10, 10, 10, 10, 10, 10
   * - 43 (stubborn) to 52
     - 4 at every pass
   * - 53 (stubborn), 54
     - 2, 2

Passes 0 to 20 took 75 minutes and passes 21 to 52 about 100, with run 59
and at times runs 60 to 62 beside it.

The last markers sit in one spot. Of pass 20's 100 markers, 85 lie within
1,000 to 1,050 um in x and 800 to 900 um in y, at the spine's end of quad
A's address channel, and pass 40's 10 lie within 10 um of (1,032, 854), met1
and met2 shorts between pins of the reuse network's crossbar cells
(``u_reuse_network.crossbar[15]``, ``[112]``, ``[176]`` and their
drivers). There the final has 324 crossbar cells in a 30 x 70 um box and the
base 193; the 50 um bins around it hold 79 to 104% cell area against 64 to
86% in the base.

The route stage's watch was stopped by hand at pass 26 (79 violations for
five passes), to let the router go on to its pass limit; it would not have
stopped the route, since pass 27 brought a new lowest count. From pass 27 on
the passes that lower the count are the router's "stubborn tiles" passes,
which run on one thread and took 8 to 14 minutes each at first and over 24
minutes at pass 53.

Pass 53, a stubborn pass, took about 50 minutes on one thread and took the
count to 2. Had it not, the watch would have stopped the stage after it
(eight passes without a new lowest count) and failed it, losing the routed
database, since the router writes it only when it ends. The router
goes on to its limit of 63 passes; how it ends was not known when this was
written, and the run ends with the session.

Run 60 (rejected)
-----------------

Run 58's flow with the spot held to 80% in global placement (a partial
blockage of 150 x 214 um at the spine's west edge over the address
channel, final only). It lowered the spot's cell area as intended (the bin
at 1,000 x 800 um from 79% to 46%), but the displaced logic went across W4
to quad B's data channel, as in runs 49, 50, 54 and 57: 3,065 overflow
before repair, 2,842 of it over the macros. The change was reverted
(``2fc4c31``).

.. image:: images/r60_congestion.png
   :width: 100%

Run 61
------

Run 58's flow with legalization padding each crossbar cell in a 70 x 135 um
box around the spot by one site on each side, final only (``288d889``):
820 cells padded, average displacement 0.2 um. Setup and hold after the tree
are those of run 58 (+0.741 and +0.305 ns at ss).

The global route overflowed by 553 before repair (run 58: 65), around the
spine's west end at the crossing and in L-shaped detours over the corners
of P0 and P1, with setup -1.882 ns and hold -0.187 ns at ff before repair.
The padded cells took room that the crossing's routes had used. The run was
stopped there and the change reverted (``3577f29``).

.. image:: images/r61_congestion.png
   :width: 100%

Run 62 (rejected)
-----------------

Run 58's flow with a 17 x 17 um hard blockage on the spot itself, final
only. Made in global placement over the placed taps, it failed
legalization (DPL-0033, 6 cells not in rows); made at the floorplan with
its rows cut (``63fdb58``), it placed, with setup +1.072 ns after the tree.
But the whole placement moved: the global route overflowed by 844 before
repair, at both ends of the crossing and across W4 (the L-shaped detours of
run 47), with setup -3.027 ns before repair. The change was reverted
(``ca5fa87``).

.. image:: images/r62_congestion.png
   :width: 100%

Runs 60 to 62 tried three different ways to take cells out of the spot:
a lower density over the mouth, padding of its crossbar cells, and a
keep-out on the spot alone. Each moved logic into the crossing's routes or
across W4, and each global route overflowed by ten times run 58's or more.
The spine of the final has no room to give there, so the last violations
are left to the router and the ECO stage on run 58's placement.

Other changes
-------------

- The final's ``[frozen]`` check now starts from the base's hand-off DEF
  (``handoff/base/vfe.def.gz``), which the base's rebuilt check ties to its
  routed database, so ``make signoff VARIANT=final`` no longer builds the
  base first. On run 58's floorplan: 0 changes of pins, pin order and
  outline.
- ``signoff run signoff/vfe-final.toml --only equiv,rtl`` on run 58's
  clock-tree netlist passed both (19 and 40 s); no point was left undecided.
- The ECO stage runs a round's two clock sessions side by side and writes
  each session's time (run 59).
- The route watch now leaves a route with at most 100 violations to the
  router's pass limit, and is no longer among the route stage's inputs,
  since it decides only whether a route is stopped.
- The ECO stage counts the markers that the last detailed route left as a
  miss. Each cell within 1 um of a marker is pushed off its place, padded by
  a site on each side and legalized with every other cell locked, and its
  nets are routed again in the round. The step was tried on run 59's routed
  base with a stand-in report of two markers at the final's spot. A first
  version padded the two registers there but left them in place, since the
  legalizer keeps a legal cell where it stands whatever its padding; its
  round routed to 0 markers with round 1's figures of run 59 (setup
  +0.001 ns, 93 slew misses), and the rounds file gave the new count. With
  the push, the repair session alone was run again: the registers went to
  free rows 46 and 65 um away, since the spine around them is full; that
  round's routing was not run. A list of names with escaped brackets made
  the timer match none, so the cells are looked up one by one, and a
  missing router report stops the round (both seen). The step has not run
  on a final database.
- ``scripts/report_floor_paths.tcl`` reports the final's energy-floor paths
  at ss on extracted parasitics; it failed as it should on the base's
  database, which has no floor register.

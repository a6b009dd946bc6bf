Runs 63 to 65: the final's route to its pass limit, antennas, and the base's release build
==========================================================================================

Run 63: the final from a clean checkout, route to pass 44
---------------------------------------------------------

``make signoff VARIANT=final THREADS=12`` in a fresh clone of ``abab500``
with an empty build folder, with run 64 beside it. This commit ends the
final's main route after pass 44 and the routes after it (antenna and ECO
rounds) after 20 passes (``flow/vfe/route_config.tcl``). The ECO stage's
marker step is to take the markers that are left.

Synthesis to global routing repeated runs 56 and 58 exactly: the clock-tree
and global-route reports are equal to run 58's byte for byte but for the
run times (setup +0.741 ns after the tree; 65 and 79 overflow; setup
-0.201 ns and hold +0.001 ns after repair), and so is the route guide file.
The detailed route repeated run 58's counts pass by pass:

::

    passes 0 to 10    43423 29188 29032 11271 4807 2463 1479 1160 1046 929 758
    passes 11 to 26   482 403 384 291 213 189 189 129 129 100 80 79 79 79 79 79
    passes 27 to 42   26 18 18 18 18 15 15 15 10 10 10 10 10 10 10 10
    passes 43 to 44   4 4   (and the router's closing guide-tile pass: 4)

and left the same four markers as run 58's pass 52: three met1 and met2
shorts between the pins of crossbar cells and their drivers within 10 um of
(1,032, 854). The main route took 3 h 15 min (01:23 to 04:38), with run 64
beside it for all of it.

The route stage then checked antennas: 470 nets over the ratio with the
30% margin (559 pins), against 28 in the base's run 59. Of the 470, 424
are nets of buffers that the repair added; six are SRAM pin nets (csb0 of
bank 0's macro at 1,719 against 400 on met3 side area). ``repair_antennas``
inserted 740 diodes, and the legalizer's summary reported 215 cells
moved. (This record first read them as routed cells; run 67 repeated the
repair with every other cell locked, got the same summary and found no
routed cell moved, so they were diodes: see ``r66_final_antenna_rounds.rst``.)
The router's next passes found 13,698, 4,591 and 3,931 violations, where
the main route had needed 17 passes to go from 11,271 to 100 and 24 more to
reach 4.
The run was stopped there, at 04:55. Its routed
database before the antenna round (``route/routed.odb``) was kept.

The cause is that the global-route stage repairs antennas only on a route
without overflow, a rule made for runs 06 and 13 (25,000 overflow), where
the incremental route after the diodes did not end. The base, with 47
overflow, has so few antenna nets that the repair after detailed routing
costs 7 minutes; the final, with 79 overflow, has 470. The final's repair
now runs in the global-route stage on a route with at most 100 overflow
(``8427332``), where the diodes move cells before any detailed route. The
base's stage is unchanged. (Run 66 withdrew this again; the diodes crowded
the spine before the main route.)

.. image:: images/r63_route.png
   :width: 100%

The ECO's marker step on run 63's routed database
-------------------------------------------------

To try the marker step on the final's own markers, the ECO's extraction,
clock and repair sessions of round 1 were run by hand at 3 threads on run
63's ``route/routed.odb`` (before the antenna round) while run 65 ran. This
is not the flow's order: that database still has its 470 antenna nets,
which the ECO round met with 470 antenna buffers.

- On the extracted database before any repair: setup -0.464 ns at ss
  (TNS -0.626), hold -0.336 ns at ss and -0.155 ns at ff, and 267 pins
  over their slew, capacitance or fanout limit, against +0.189 ns,
  -0.057 ns, -0.095 ns and 89 for the base's run 64 at the same point. The
  worst setup path ends at a correlator lane's ``square[13]`` register
  (group 2, lane 13), behind a net with 3.35 ns of slew on the extraction;
  why that net is slow was not looked into.
- The step found 11 cells within 1 um of the four markers, all of the
  reuse network's crossbar but one buffer, and the legalizer put them 0 to
  13 um from where they stood (round_1/reports/marker_cells.txt); in the
  base's trial with a stand-in report the two registers went 46 and 65 um.

The round's routing session (``eco_route.tcl``, 3 threads) on that
repaired database failed in its first pass after 3 minutes: ``[ERROR
DRT-1231] Pin u_correlator.lane_group\[2\].lanes\[14\].u_lane._88_/B does
not have access point``. That xor2_2 at (1,085.14, 674.56) um, its
neighbours within 8 um and the net on its B pin (``_28825_``, which keeps its
wires) are the same in the routed and the repaired databases. The router's
pin access reports 2 standard-cell pins without an access point in the
final's route stage and 4 in the base's, and neither route stopped on them;
why the ECO's route does stop on this one was not found. It is a weakness
of the ECO stage on the final that the flow's own order may meet too: the
round's routing session stops on any router error but DRT-1010.

Run 64: the base's release build
--------------------------------

``make signoff THREADS=8`` in a fresh clone of ``abab500`` with an empty
build folder, with run 63 beside it at 12 threads. This commit adds the
ECO's marker step and the pass limits of the routes after the main one
(``flow/vfe/route_config.tcl``); neither changes the base. Every figure
repeated runs 53 and 59: the ECO rounds (round 1 setup +0.001 ns and 93
slew misses, round 4 +0.146 ns and none, 0 router markers in every round,
round 5 no miss), the hand-off set (rebuilt 11 of 11 against the committed
one) and sign-off's figures (setup +0.228 ns, hold +0.053 ns, wire
2,372,462 um, power 114.87 mW, IR drop 0.691%). The end of the log:

::

    PASS  rebuilt      11 of 11 items passed, 2 s
    PASS  slack        45 of 45 items passed, 113 s
    PASS  drc          3 of 3 items passed, 866 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vfe-base: 31 passed; not applicable: frozen, levels, faults
    SCAN PASS 895 cycles
    check_capture_clock: PASS 243 read-data bits of 8 macros at slow and fast
    check_clock_tree: PASS
    check_floorplan: 9 passed, 0 failed, 0 skipped

Stage times (s), with run 63 beside it for the whole run, so longer than
run 59's: synthesis 67, floorplan 9, global placement 922, legalization 33,
scan stitching 48, clock trees 89, global route 1,092, detailed route and
antenna round 3,843, ECO 4,755 (routing sessions 727 to 1,421 s), finish
74, GDS 7, then views, hand-off set, sign-off (DRC 866 s) and scripts.

Run 65: the final with its antenna repair before detailed routing
-----------------------------------------------------------------

Run 63's build folder through the clock trees (same inputs) in a fresh
clone of ``8427332``, ``make signoff VARIANT=final THREADS=12``; only the
global-route stage and those after it ran again.

The global route before antenna repair is run 58's (65 and 79 overflow;
the congestion map below). ``repair_antennas`` with the 30% margin found
791 nets on the global route's estimate, inserted 144 jumpers and 1,297
diodes, and routed 16,223 nets again; 44 nets were still over the margin
after its five iterations. After the repair, on global-route parasitics:
setup +0.352 ns and hold +0.175 ns at ss, hold -0.046 ns (TNS -0.080) at
ff, which the ECO is to repair; 46.4% utilization by the plan's rule
(run 63: 46.0%). The stage took 2,018 s against 1,388 s.

.. image:: images/r65_congestion.png
   :width: 100%

The detailed route started at 05:30 (pass 0: 43,112 violations, against
43,423 in run 63) and ended with the session after pass 1 (29,551). Run 66
took it up from the same global route; ``r66_final_antenna_rounds.rst``
has it.

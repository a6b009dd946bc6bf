Runs 66 and 67: the final's antennas before and after detailed routing
======================================================================

Both runs are of the final revision at 12 threads. Neither reached the ECO
stage; the final is not signed off.

Run 66: diodes at the global route
----------------------------------

``make signoff VARIANT=final THREADS=12`` at ``a8b6d83`` in run 65's build
folder (run 63's through the clock trees, run 65's global route with its
antenna repair: 1,297 diodes and 144 jumpers, the 30% margin, setup +0.352
ns at ss and hold -0.046 ns at ff after it). The commit differs from run
65's in documents only, so the make rule started at the detailed route
(06:25). Counts by pass, with run 63's (no diodes before the route) below:

::

    run 66, passes 0 to 9   43112 29551 28831 12734 6908 4738 3742 3386 3254 3011
    run 63, passes 0 to 9   43423 29188 29032 11271 4807 2463 1479 1160 1046  929

Run 66's passes took 8 to 17 minutes each against run 63's 2 to 11. Of the
3,254 markers in its report after pass 8, 2,681 lie in x 900 to 1,100 um,
y 600 to 1,000 um, the spine's end of quad A's address channel (run 63:
685 of 1,046 there). The spot of 60 by 120 um at x 1,000 to 1,060, y 760 to
880 is filled to 87% of its area by cells after the clock trees (6,296
um2, 686 of them crossbar cells of ``u_reuse_network``; the base's 75%,
611 crossbar cells), and the global-route repair put 56 diodes into it and
about 100 in each of the bins beside it. Pass 10 stood at 2,568 violations
when the run was stopped (08:57): at 10 to 16 minutes a pass, the 35 passes
to the limit would not have ended in the session. The global-route repair
is withdrawn (``38c2108``): the global-route stage is again the one of
``abab500``, and run 63's global route is the final's.

.. list-table:: Run 66, markers after pass 8 by 100 um bin (lower-left corner, um)
   :header-rows: 1

   * - Bin
     - Markers
   * - (1,000, 800)
     - 1,475
   * - (1,000, 700)
     - 531
   * - (1,700, 100)
     - 380
   * - (1,000, 600)
     - 241
   * - (900, 700)
     - 164
   * - (1,000, 900)
     - 126

The main route as a stage of its own
------------------------------------

The main detailed route is now the ``droute`` stage
(``flow/vfe/droute.tcl``), and the ``route`` stage holds the antenna rounds
and the filler on its database, so that a change to the antenna rounds
does not route the whole design again (3 h 15 min for the final). The
commands of ``droute.tcl`` are those of the main route in ``route.tcl``
before it, with the same arguments.

Run 67: diodes after detailed routing, routed cells locked
----------------------------------------------------------

Commit ``38c2108`` in a fresh clone. Its build folder took run 63's stages
through the global route (same content, so the make rule kept them), and
its ``droute`` stage was seeded by hand with run 63's main-route database
(``route/routed.odb``), its marker report and its log: the same commands on
the same global route at the same thread count, which runs 58 and 63 showed
to repeat pass for pass. A release build routes it again.

The route stage's antenna round found run 63's 470 nets. With every placed
cell locked, ``repair_antennas`` inserted 740 diodes, and the legalizer's
summary was run 63's (215 cells moved); no routed cell moved
(``antenna_moved_cells.txt`` empty). So the 215 cells of run 63 were diodes
too, as far as the equal summary tells; the earlier record's "215 routed
cells moved" was a misreading of that summary. The diodes cleared 456 of
the 470 antenna nets (14 left, SRAM pin nets among them).

The round's route stopped twice on a pin without an access point
(DRT-1231), the same two that run 63's ECO trial met, on a database without
any ECO change: the B pin of ``u_correlator.lane_group[2].lanes[14].u_lane._88_``
(xor2_2) and the RESET_B pin of ``u_tile_loader.energy_record[110]_reg``
(sdfrtp_1). The restarts of ``flow/vfe/reroute.tcl`` mirrored each (MX to
R180) and the route went on; each restart costs about 3 minutes of pin
access at 12 threads. The main route's pin access counts two pins without
an access point (``#stdCellPinNoAp = 2``) without stopping, most likely
these two: it routes every net from its guide, while a route on a routed
database meets their existing wires.

::

    antenna round 1, passes 0 to 20
    6587 2172 2120 1609 1541 1524 1521 1517 1516 1516 1516 1516 1516 1515
    1515 1515 1515 1515 1515 1515 1515

The count stopped falling at pass 7. Of the 1,423 markers in the round's
report, 1,415 name one of the 470 repaired nets. ``repair_antennas`` had
already removed those nets' wires and given them guides (470 of 470, read
in a trial session on the same database); they are routed from those
guides into a finished route. The shorts come in rows at the router's
worker pitch of 48.3 um (seven gcells), for instance ``net273`` (bank 0's
tied ``addr1[0]``) against ``net19374`` (a repair buffer's net) on met2 at
x 4.3 um every 48.3 um in y. The second antenna round started at 2,699 and
the run was stopped (09:35): with about 1,500 markers the ECO's marker step
would move several hundred cells.

Markers after the first antenna round, run 67 in red and the trial below in
blue (die outline; the rows of red dots at 48.3 um run along macro faces,
the die's edges and the channels, where the repaired nets were routed):

.. image:: images/r67_antenna_markers.png
   :width: 100%

A trial on the same database (by hand, 7 threads, not in the flow) kept
the repaired nets on their own guides from the main global route, saved
before ``repair_antennas`` and written back after it, with a bridge of
met1 and met2 guides from each diode's gcell to its net's nearest guide
(464 of the 740 diodes lay outside their net's guides). The route went:

::

    passes 0 to 20
    4260 1272 1163 962 932 927 926 926 923 918 914 910 910 910 910 910
    910 910 904 904 904

Better than run 67's 1,515 but stuck as well: 787 of its 808 markers name
a repaired net, spread over the spine (at most 45 in a 100 um bin). So
the repaired nets do not fit back into the finished route, whichever
guides they follow. Not tried yet, and next: fewer antenna nets in the
first place (the 424 repair-buffer nets run hundreds of um on one layer,
for instance ``net19374`` on met2 along the die's left edge from y 13 to
701 um; a layer change on long runs at the global route, which
``repair_antennas -jumper_only`` makes without cells), and the ECO's
antenna buffers in place of diodes.

Run 68: the base at ``1ac0bc5``
-------------------------------

``make signoff THREADS=8`` in a fresh clone with an empty build folder,
started at 10:00 beside the trial, to build the base with the split route
stage. By 11:40 its main route (``droute``, 1,756 s) had ended with 0
violations and the route stage (796 s) had run two antenna rounds to 0
(4,692 to 0 in 8 passes, then 891 to 0 in 5); the ECO stage was running.
The machine was replaced before the next session and its build folder went
with it, so the ECO and sign-off of run 68 gave no result. The base was next
built after the RTL mends of ``1daff2f`` (run 69, ``r69_base_mends.rst``). Its route stage's picture:

.. image:: images/r68_base_route.png
   :width: 100%

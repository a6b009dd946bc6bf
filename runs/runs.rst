Runs
====

Every run of the base revision that decided something. WNS and TNS are
slow-corner setup (ss_100C_1v60) at the last stage reached, hold is the fast
corner's, and area is the standard-cell area with taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - synthesis
     -
     -
     -
     -
     -
     - 397,550
     - ``r01_first_synthesis.rst``
   * - 02
     - global route
     - -2.882
     - -14.529
     - +0.031
     - 34,699
     - not run
     - 527,954
     - ``r02_first_placement.rst``
   * - 03a
     - global route
     - -7.753
     - -35.667
     - +0.039
     - 27,886
     - not run
     - 516,947
     - ``r03_held_port_registers.rst``
   * - 03b
     - global route
     - -0.021
     - -0.021
     - +0.021
     - 20,246
     - not run
     - 500,361
     - ``r03_held_port_registers.rst``
   * - 03c
     - global route
     - -1.890
     - -2.428
     - +0.028
     - 23,463
     - not run
     - 506,138
     - ``r03_held_port_registers.rst``
   * - 04
     - repair (failed, DPL-0036)
     -
     -
     -
     -
     - not run
     -
     - ``r04_address_channel_blockage.rst``
   * - 05
     - global route (repair stopped)
     - -2.958
     - -36.128
     - -1.293
     - 25,007
     - not run
     - 523,906
     - ``r05_transit_blockages.rst``
   * - 06
     - detailed route (two router passes)
     - -2.345
     - -2.345
     - -1.219
     - 26,699
     - 71,432 (router)
     - 523,506
     - ``r06_first_routed_pass.rst``
   * - 07
     - global route (stopped)
     - +0.173 (tree)
     - 0.000
     - +0.043
     - not read
     - not run
     -
     - ``r07_quad_a_data_channel.rst``
   * - 08
     - global route (experiment)
     - +0.131 (tree)
     - 0.000
     - +0.052
     - 14,810
     - not run
     -
     - ``r08_taller_address_channel.rst``
   * - 09
     - global placement (diverged, GPL-0305)
     -
     -
     -
     -
     - not run
     -
     - ``r09_placement_fences.rst``
   * - 10
     - global placement (stopped)
     -
     -
     -
     -
     - not run
     -
     - ``r09_placement_fences.rst``
   * - 11
     - global route (larger outline)
     - +1.002 (tree)
     - 0.000
     - +0.048
     - 16,435
     - not run
     - 528,909
     - ``r11_larger_outline.rst``
   * - 12
     - global placement (stopped)
     -
     -
     -
     -
     - not run
     -
     - ``r09_placement_fences.rst``
   * - 13
     - sign-off run on the routed database
     - -0.095 (extracted)
     - -0.645
     - -1.030
     - 25,244
     - 32,998 (KLayout deck)
     - 525,448
     - ``r13_first_signoff_run.rst``
   * - 14
     - clock trees (on run 11's placement)
     - +1.041 (tree)
     - 0.000
     - +0.044
     -
     - not run
     -
     - ``r14_clock_tree_sram_pins.rst``
   * - 15
     - sign-off run on the routed database (larger outline)
     - -1.082 (extracted)
     - -1.803
     - -0.630
     - 15,985
     - 21,401 (KLayout deck)
     - 526,994
     - ``r15_larger_outline_signoff.rst``
   * - 16
     - global route (channel density 30%)
     - -1.181
     - -3.951
     - -0.678
     - 3,768
     - not run
     - 528,569
     - ``r16_channel_density.rst``
   * - 17
     - clock trees (stopped before global route)
     - +0.895 (tree)
     - 0.000
     - +0.042
     - not run
     - not run
     -
     - ``r16_channel_density.rst``
   * - 18
     - global route (unit homes)
     - -5.315
     - -28.502
     - -0.372
     - 3,106
     - not run
     - 528,360
     - ``r18_unit_homes.rst``
   * - 18a
     - clock trees (tenfold initial density penalty; stopped)
     - not read
     - not read
     - not read
     - not run
     - not run
     -
     - ``r18_unit_homes.rst``
   * - 18b
     - global route without clock trees (buffers moved to the channels)
     - not read
     - not read
     - not read
     - 1,223 over the macros, 29 and 178 in quad B's channels
     - not run
     -
     - ``r18_unit_homes.rst``
   * - 19
     - repair and legalization (homes again; stopped)
     - -10.714
     - -252.136
     - -0.013
     - not run
     - not run
     -
     - ``r18_unit_homes.rst``
   * - 20
     - repair and legalization (homes again with buffers; stopped)
     - -4.677
     - -70.272
     - -0.013
     - not run
     - not run
     -
     - ``r18_unit_homes.rst``
   * - 21
     - global route (density 0.75); repair stopped in legalization
     - -1.307 (before repair)
     - -4.609
     - -0.647
     - 885
     - not run
     - 522,839 (after the tree)
     - ``r18_unit_homes.rst``
   * - 22
     - global route (not timing-driven)
     - -6.883 (before repair)
     - -70.847
     - -0.735
     - 2,957
     - not run
     - 536,675 (after the tree)
     - ``r18_unit_homes.rst``
   * - 23
     - global route, repair (incremental route stalled; stopped)
     - -3.741 (before repair)
     - -10.749
     - -0.629
     - 838
     - not run
     -
     - ``r23_crossing_mouths.rst``
   * - 24
     - global route (routability-driven placement; stopped)
     - -1.805 (before repair)
     - -9.464
     - -0.201
     - 301
     - not run
     - 525,941 (after the tree)
     - ``r23_crossing_mouths.rst``
   * - 25
     - global route, repair (incremental route stalled; stopped)
     - -2.312 (before repair)
     - -6.464
     - -0.352
     - 170
     - not run
     - 526,904 (after the tree)
     - ``r23_crossing_mouths.rst``
   * - 26
     - global route (spine end of the transit part held too; stopped)
     - -1.245 (before repair)
     - -6.868
     - -0.575
     - 707
     - not run
     -
     - ``r23_crossing_mouths.rst``
   * - 27
     - global route, repair and a second global route (landed flow)
     - -1.213
     - -3.794
     - -0.310
     - 498 (170 before repair)
     - not run
     - 542,381
     - ``r23_crossing_mouths.rst``
   * - 28
     - global route on run 27's tree, timing repair without ``repair_design``
     - -0.848
     - -2.403
     - -0.301
     - 200 (1 in quad B's address channel)
     - not run
     -
     - ``r23_crossing_mouths.rst``
   * - 29
     - global route (quad B's units home again before legalization; stopped)
     - -20.240 (before repair)
     - -981.394
     - -0.545
     - 91,939
     - not run
     -
     - ``r23_crossing_mouths.rst``
   * - 30
     - global route, repair and a second global route (W4 and W5 beside the spine)
     - -0.967
     - -4.180
     - -0.259
     - 118 (111 before repair)
     - not run
     - 535,527
     - ``r30_quad_b_arrangement.rst``
   * - 40
     - global route (trial route and repair in the placement stage; rejected)
     - -0.481
     - -1.006
     - -0.060
     - 1,350 (816 before repair)
     - not run
     - 544,905
     - ``r40_detour_repair.rst``
   * - 41
     - placement (40 with the normalizer's spine cells moved home; stopped)
     - -68.991 (trial route)
     - -1,246.788
     - -0.054 (ss)
     - 25,663 (trial route)
     - not run
     -
     - ``r40_detour_repair.rst``
   * - 32
     - global route, repair and a second global route (clock trunk on run 27's placement)
     - -0.924
     - -1.535
     - +0.042
     - 206 (129 before repair)
     - not run
     - 539,003
     - ``r32_clock_trunk.rst``
   * - 31
     - detailed route, pass 9 of the router (stopped)
     - +0.085 (global route)
     - 0.000
     - -0.161 (global route)
     - 114 (104 before repair)
     - 978 router violations
     - 537,611
     - ``r31_integration.rst``
   * - 33
     - global route before repair (stopped)
     - +0.303
     - 0.000
     - -0.349
     - 121
     - not run
     -
     - ``r31_integration.rst``
   * - 34
     - global route before repair, final revision (stopped)
     - -1.405
     - -2.699
     - -0.646
     - 246
     - not run
     -
     - ``r31_integration.rst``
   * - 35
     - detailed route, pass 8 of the router (stopped)
     - +0.353 (global route)
     - 0.000
     - -0.003 (global route)
     - 81 (41 before repair)
     - 654 router violations, 533 of them at the SRAM data faces
     - 524,751 (after the tree)
     - ``r31_integration.rst``
   * - 36
     - global route, repair and a second global route, final revision
     - -2.495
     - -8.013
     - -0.037
     - 87 (94 before repair)
     - not run
     - 568,916 (after the tree)
     - ``r31_integration.rst``
   * - 37
     - detailed route, pass 6 of the router (macro columns on the met4 grid; stopped)
     - +0.170 (global route)
     - 0.000
     - -0.108 (global route)
     - 39 (43 before repair)
     - 429 router violations
     - 527,087 (after the tree)
     - ``r31_integration.rst``
   * - 42
     - global route, repair and a second global route, final revision (ratio flag's enable)
     - -1.784
     - -11.951
     - -0.206
     - 752 (577 before repair)
     - not run
     - 567,951 (after the tree)
     - ``r44_open_pin_faces.rst``
   * - 43
     - global route, repair and a second global route, final revision (placement density 0.82)
     - -0.368
     - -0.368
     - -0.232
     - 353 (126 before repair)
     - not run
     - 565,180 (after the tree)
     - ``r44_open_pin_faces.rst``
   * - 44
     - sign-off, SIGNOFF FAIL (pin faces opened in the SRAM abstract; routing, antennas, DRC and LVS clean; slack, clocks and electrical from its ECO)
     - -2.324 (sign-off after the ECO; +0.107 extracted before it)
     - -5.275
     - -0.302 (ff, sign-off; +0.055 before the ECO)
     - 47 (45 before repair)
     - 0 router violations; DRC clean
     - 522,656 (sign-off's cell area)
     - ``r44_open_pin_faces.rst``
   * - 46
     - release build of the base on a new machine; ECO in four rounds (by hand from round 2); sign-off on round 3: SIGNOFF FAIL (one open net from the ECO's antenna buffer; slack, clocks, electrical open)
     - +0.037 (flow, after ECO round 4); -0.810 (sign-off, round 3)
     - -3.565 (sign-off, round 3)
     - +0.055 (ff, flow, round 4); -0.082 (ff, sign-off, round 3)
     - 47 (45 before repair; router's totals)
     - 0 router violations after each route; sign-off's DRC clean, routing and LVS one open net
     - 525,771 (after the tree); 543,974 after ECO round 3
     - ``r46_release_build.rst``
   * - 47
     - final revision beside run 46 (run 43's flow); detailed route, stopped at pass 18
     - -0.368 (global route after repair)
     - -0.368
     - -0.232
     - 353 (126 before repair)
     - 253 router violations at pass 17, 750 at pass 18 (stopped)
     - 565,180 (after the tree)
     - ``r46_release_build.rst``
   * - 48
     - run 46's routed database through the ECO stage again, six rounds (by hand, on four commits); sign-off on rounds 2 and 3: SIGNOFF OPEN (electrical); on round 6: SIGNOFF PASS, recorded
     - +0.190 (sign-off, round 6); +0.073 (round 3)
     - 0.000
     - +0.053 (sign-off, round 6)
     - 47 (run 46's)
     - 0 router violations after each round; sign-off's routing, DRC and LVS clean on rounds 2, 3 and 6
     - 525,695 (sign-off's cell area, round 6); 543,933 by the plan's rule
     - ``r48_eco_clock_nets.rst``
   * - 49
     - base with quad B's data channel held to 55% in global placement; stopped after global routing
     - -12.383 (global route after repair; -2.327 before)
     - -68.344
     - -0.906
     - 5,198 (1,050 before repair)
     - not routed
     - 527,248 (after the tree)
     - ``r49_quad_b_density.rst``
   * - 50
     - final revision with the same limit; stopped after global routing
     - -1.717 (global route after repair)
     - -19.287
     - -1.080
     - 123 (61 before repair)
     - not routed
     - 566,468 (after the tree)
     - ``r49_quad_b_density.rst``
   * - 51
     - final revision: run 47's global-route database routed again at 6 threads; ended with the session at pass 19
     - -0.368 (run 47's global route)
     - -0.368
     - -0.232
     - 353 (run 47's)
     - the same counts as run 47 through pass 18 (253 at pass 17, 750 at pass 18), 355 at pass 19
     - 565,180 (run 47's, after the tree)
     - ``r52_final_congestion.rst``
   * - 52
     - final revision, global route with the repair's new cells taken off the macros before legalization (rejected)
     - -0.344 (after repair)
     - 
     - -0.164 (ff)
     - 511 (126 before repair)
     - not routed
     -
     - ``r52_final_congestion.rst``
   * - 53
     - release build of the base: make from an empty build folder in a fresh clone at 8 threads, route stage at ``50e6916``, ``make signoff`` at ``95dff67`` (ECO rounds 1 to 4, round 5 found no miss), checks again at ``ef9ada2`` with its own hand-off set: SIGNOFF PASS, recorded (``774f432``)
     - +0.228 (sign-off)
     - 0.000
     - +0.053 (sign-off)
     - 47 (the route database is byte for byte run 46's)
     - 0 router violations after the route stage and each ECO round; sign-off's routing, DRC and LVS clean
     - 524,634 (sign-off's cell area); 542,872 by the plan's rule
     - ``r53_clean_signoff.rst``
   * - 54
     - final revision, placement target 0.82 in the spine only; stopped after the global route before repair (rejected)
     - -1.461 (before repair)
     - -34.796
     - -2.254 (ss)
     - 4,322 before repair
     - not routed
     -
     - ``r52_final_congestion.rst``
   * - 55
     - final revision, tile loader given 45% of quad A's address channel, target 0.79; stopped after the global route before repair (rejected)
     - -2.853 (before repair)
     - -27.858
     - -1.735 (ss)
     - 336 before repair
     - not routed
     -
     - ``r52_final_congestion.rst``
   * - 56
     - final revision, the sequencer reading the loader's pair energies by select (``096e021``), run 43's flow at 6 threads; detailed route started
     - -0.201 (global route after repair)
     - -0.201
     - +0.001
     - 79 (65 before repair)
     - 758 router violations at pass 10, still falling; the run ended with its machine (run 58 repeats it)
     - 561,184 (after the tree)
     - ``r56_final_energy_select.rst``
   * - 57
     - 56 with quad B's data channel south of its mouth held by an 86% blockage in global placement; stopped after global routing (rejected)
     - -0.194 (after repair; -1.539 before)
     - -0.194
     - -0.119
     - 1,540 (1,330 before repair)
     - not routed
     - 561,293 (after the tree)
     - ``r56_final_energy_select.rst``
   * - 58
     - final revision at ``e44749c`` from an empty build folder, 12 threads; synthesis to pass 10 of the detailed route repeat run 56 exactly; the route's watch stopped by hand at pass 26 so that the router runs to its pass limit
     - -0.201 (global route after repair)
     - -0.201
     - +0.001
     - 79 (65 before repair)
     - 4 router violations from pass 43, 2 from pass 53, all within 10 um at the spine's end of quad A's address channel (running)
     - 561,184 (after the tree)
     - ``r58_final_route.rst``
   * - 59
     - base from a clean checkout of ``374b885`` on a new machine, ``make signoff THREADS=8``: every stage, the hand-off set (rebuilt 11 of 11) and sign-off's figures equal run 53's; SIGNOFF PASS, every project script passed
     - +0.228 (sign-off)
     - 0.000
     - +0.053 (sign-off)
     - 47 (45 before repair)
     - 0 router violations after the route stage and each ECO round; sign-off's routing, DRC and LVS clean
     - 524,634 (sign-off's cell area)
     - ``r58_final_route.rst``
   * - 60
     - 58 with quad A's address-channel mouth in the spine held to 80% in global placement (150 x 214 um); stopped after the global route before repair (rejected)
     - not read
     -
     -
     - 3,065 before repair (2,842 over the macros)
     - not routed
     -
     - ``r58_final_route.rst``
   * - 61
     - 58 with the crossbar cells around the spot padded by a site on each side in legalization (820 cells); stopped after the global route before repair (rejected)
     - -1.882 (before repair)
     - -1.882
     - -0.187 (ff, before repair)
     - 553 before repair
     - not routed
     - 
     - ``r58_final_route.rst``
   * - 62
     - 58 with a 17 x 17 um keep-out on the spot, made at the floorplan with its rows cut; stopped after the global route before repair (rejected)
     - -3.027 (before repair)
     - -8.155
     - -0.204 (ff, before repair)
     - 844 before repair
     - not routed
     -
     - ``r58_final_route.rst``
   * - 63
     - final from a clean checkout of ``abab500`` at 12 threads, main route ended after pass 44: synthesis to global route and the route's counts pass by pass equal run 58's; the antenna round after it (470 nets, 740 diodes) gave the router 13,698 violations and was stopped
     - -0.201 (global route, after repair)
     - -0.201
     - +0.001 (global route, after repair)
     - 79 (65 before repair)
     - 4 router violations after pass 44 (run 58's four, in the crossbar at the spine's end of quad A's address channel)
     - 561,184 (after the tree)
     - ``r63_final_antennas.rst``
   * - 64
     - base's release build from a clean checkout of ``abab500``, ``make signoff THREADS=8``, with run 63 beside it: every figure and the hand-off set (rebuilt 11 of 11) equal runs 53 and 59; SIGNOFF PASS, every project script passed
     - +0.228 (sign-off)
     - 0.000
     - +0.053 (sign-off)
     - 47 (45 before repair)
     - 0 router violations after the route stage and each ECO round; sign-off's routing, DRC and LVS clean
     - 524,634 (sign-off's cell area)
     - ``r63_final_antennas.rst``
   * - 65
     - 63 with the final's antenna repair in the global-route stage (``8427332``): 1,297 diodes and 144 jumpers, 44 nets left on the estimate
     - +0.352 (global route, after antenna repair)
     - 0.000
     - -0.046 (global route, after antenna repair)
     - 79 (65 before repair)
     - detailed route ended with the session after pass 1 (29,551)
     - 582,450 (after antenna repair)
     - ``r63_final_antennas.rst``
   * - 66
     - 65's detailed route from its global route (``a8b6d83``): the diodes crowd the crossbar at the spine's end of quad A's address channel; stopped after pass 10 at 2,568 violations (run 63: 758), passes of 8 to 17 minutes; the global-route antenna repair withdrawn
     - +0.352 (global route, after antenna repair)
     - 0.000
     - -0.046 (global route, after antenna repair)
     - 79 (65 before repair)
     - 2,568 router violations at pass 10, 2,681 of pass 8's 3,254 in the spot 200 by 400 um at the spine's end
     - 582,450 (after antenna repair)
     - ``r66_final_antenna_rounds.rst``
   * - 67
     - ``38c2108``: main route as the ``droute`` stage (seeded with run 63's), antenna round with routed cells locked: 740 diodes, no routed cell moved, 456 of 470 antenna nets cleared; the round's route stopped at 1,515 violations from pass 13 to 20, 1,415 of 1,423 markers on repaired nets; stopped in the second round
     - -0.201 (global route, after repair)
     - -0.201
     - +0.001 (global route, after repair)
     - 79 (65 before repair)
     - 1,515 router violations after the first antenna round
     - 561,184 (after the tree)
     - ``r66_final_antenna_rounds.rst``
   * - 68
     - base's build at ``1ac0bc5`` (split route stage) from a clean checkout, 8 threads: main route 0 violations, both antenna rounds to 0; ECO and sign-off lost with the machine
     -
     -
     -
     -
     - 0 router violations after the route stage
     -
     - ``r66_final_antenna_rounds.rst``
   * - 69
     - base with the loader, bridge and register file mends (``1daff2f``), fresh clone, ``make signoff THREADS=8``; SIGNOFF PASS with ``--record`` after its hand-off set was committed, and ``make signoff`` at ``94b0ac4`` (31 checks, every project script)
     - +0.168 (sign-off)
     - 0.000
     - +0.054 (sign-off)
     - 60 (72 before repair)
     - 0 router violations after the main route, both antenna rounds and each ECO round; sign-off's routing, DRC and LVS clean
     - 523,413 (sign-off's cell area)
     - ``r69_base_mends.rst``
   * - 70
     - base with the loader's reference position (``66b608a``), fresh clone, ``make signoff THREADS=8``; ECO stage with the port split of ``3744f28`` and, from round 4, the repair skip of ``f74de3f``; SIGNOFF PASS with ``--record`` after its hand-off set was committed (``db236b7``), and ``make signoff`` at ``d40f01f`` (31 checks, every project script)
     - +0.643 (sign-off)
     - 0.000
     - +0.050 (sign-off)
     - 69 (42 before repair)
     - 0 router violations after the main route, both antenna rounds and each ECO round; sign-off's routing, DRC and LVS clean
     - 523,595 (sign-off's cell area)
     - ``r70_base_reference.rst``
   * - 71
     - final with the mends (``3744f28``), ``make groute VARIANT=final THREADS=6`` in the working tree, beside run 70
     - -2.058 (global route, after repair)
     - -7.224
     - -0.236 (global route, after repair)
     - 1,524 (821 before repair)
     - not run
     -
     - ``r71_final_groute.rst``

Runs 56 and 57: the final revision with the pair energies read by select
========================================================================

Run 47's record and runs 52 to 55 placed the final's routing trouble in the
spine's growth over the base (33,000 um2: the tile loader's per-pair energy
records, the sequencer and the register file) and proposed an RTL change to
lower that demand. Reading the final's RTL again showed the records held
three times: two buffers of eight 22-bit energies in the loader, and a third
copy of all eight in the sequencer, loaded over a 352-bit bus at each start
and shifted down one pair per cycle to the floor test.

The change (commit ``096e021``)
-------------------------------

The sequencer no longer copies the energies. At a start it samples the
floor and the number of the window buffer that it takes; in the eight
cycles after it, it reads one pair per cycle from the loader's records of
that buffer, through a pair and buffer select (``pair_select_buffer``,
``pair_select``, ``pair_energy``). The loader does not fill a taken buffer
again before its release at the end of the tile's correlation, thousands of
cycles later, so the records hold while they are read. The flags, count and
``Ek_used`` form in the same cycles from the same values as before, so the
vector stream does not change. Removed: the 176 flip-flops of the
sequencer's copy with their load muxes, and the 352-bit bus from the loader
to the sequencer, which crossed the spine. The final's design, bench (16
items), coverage and mutants checks of sign-off and the four-state reset
check passed on it (``make function``'s final part, run by hand with
``-j 6``).

Run 56 (adopted, detailed route running)
----------------------------------------

Run 43's flow (placement density 0.82), the final revision from synthesis
at 6 threads, with the change above (clone of ``096e021``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47 (reference)
     - Run 56
   * - Standard-cell area after the tree (um2)
     - 565,180 (45.0%)
     - 561,184 (44.7%, 89,681 cells)
   * - Setup at ss after the tree (ns)
     - +0.376
     - +0.741
   * - Global route overflow before / after repair (router's totals)
     - 126 / 353
     - 65 / 79
   * - Overflow by region after repair: spine / over the macros / quad B's data channel
     - 73 / 199 / 29
     - 18 / 25 / 2
   * - Setup at ss before / after repair (ns)
     - -0.586 / -0.368
     - +0.254 / -0.201
   * - Hold at ff before / after repair (ns)
     - -0.138 / -0.232
     - -0.142 / +0.001
   * - Repair at global route
     - 1,544 slew misses, 448 buffers, 1,423 resized, 48 hold buffers
     - 1,472 slew misses, 449 buffers, 1,357 resized, 76 hold buffers
   * - Stage times at 6 threads (s)
     - 
     - synthesis 129, floorplan 20, global placement 1,840, place 45, stitch 66, tree 197, global route 2,349

The area fell by only 4,000 um2, but the overflow at the crossing and over
the corners of W4 and W5 (the L-shaped detours of run 47) is gone; what
remains is single gcells at the tied second-port pins on the macros' outer
faces, as in the base (45 and 47), and a few in the spine at the crossing.
The one setup miss after repair is lane 13's ``square[13]`` register
(-0.201 ns at ss), left to the ECO stage.

Detailed routing started at 6 threads from this global route. The router's
violation counts after each pass, against run 51 (run 47's global route,
also at 6 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Run 56
     - 43,423
     - 29,188
     - 29,032
     - 11,271
     - 4,807
     - 2,463
     - 1,479
     - 1,160
     - 1,046
     - 929
     - 758
   * - Run 51
     - 46,509
     - 32,644
     - 31,486
     - 11,970
     - 5,183
     - 3,224
     - 2,455
     - 2,127
     - 1,560
     - 1,297
     - 712

Run 51 went on to 253 at pass 16 and rose to 750 at pass 17. Run 56 was at
pass 11, three and a half hours in, when this was written; whether it
reaches 0 is not known, and the run ends with the session if it has not
finished by then. The markers of run 56 have not been read by place.

.. image:: images/r56_congestion.png
   :width: 100%

Run 57 (rejected)
-----------------

Run 56's RTL and, in global placement of the final only, a partial blockage
of 86% over quad B's data channel south of its mouth, where run 51's
detailed route had kept 153 of its 253 markers (cells at 74 to 80% of the
rows). At the 0.82 target that should have held the stretch near 0.68.

The displaced logic went over W4 to the spine, as in runs 49, 50 and 54:
the global route overflowed by 1,330 before repair and 1,540 after it
(1,180 gcells over the macros before repair, long horizontal routes across
W4 from the spine), with setup -1.539 ns and hold -0.506 ns at ss before
repair. The change was never committed.

.. image:: images/r57_congestion.png
   :width: 100%

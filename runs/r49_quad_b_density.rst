Runs 49 and 50: quad B's data channel held lower in global placement
=====================================================================

Runs 49 (base) and 50 (final revision) tried the fix that run 46's record
proposed for the long routes in quad B's data channel: a density blockage
of 55% over the channel outside its two mouths, in global placement
(commit ``239c306``), beside the 40% mouth blockages. Both started from
the synthesis and floorplan databases of runs 46 and 47 (the same inputs),
at 8 and 6 threads. Both were stopped after global routing, and the
change was taken out again (commit ``6dce40c``).

What the placer did
-------------------

The placer held the channel far below the blockage's figure and moved the
cells into the spine, not into the empty north end of the channel.
Standard-cell area by region after the place stage, read from the
databases (20 x 50 um bins, filler and taps left out):

.. list-table::
   :header-rows: 1

   * - Region
     - Run 46
     - Run 49
   * - quad B's data channel, south half
     - 56,037 um2 (bands of 50 um at 58 to 81%)
     - 36,098 um2 (bands at 30 to 49%)
   * - quad B's data channel, north half
     - 24,209 um2
     - 17,194 um2
   * - spine, south half
     - 139,822 um2
     - 159,374 um2
   * - spine, north half
     - 154,371 um2
     - 160,737 um2

About 27,000 um2 of the normalizer, the ensemble and the peak fit left the
channel for the spine's east side, south of the address channel. Their
nets to P0's and P1's data pins then cross W4.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup ss before / after repair (ns)
     - Hold ff before / after repair (ns)
     - Overflow before / after repair (router's totals)
   * - 46 (base, reference)
     - +0.374 / +0.224
     - -0.022 / +0.056
     - 45 / 47, at the macros' tied pins
   * - 49 (base)
     - -2.327 / -12.383
     - -0.622 / -0.906
     - 1,050 / 5,198 (by region: spine 307 / 2,262, over the macros 703 / 2,859)
   * - 47 (final, reference)
     - -0.586 / -0.368
     - -0.138 / -0.232
     - 126 / 353
   * - 50 (final)
     - -1.443 / -1.717
     - -0.264 / -1.080
     - 61 / 123

Run 49's congestion map (``images/r49_congestion.png``) shows the cause:
a hot spot on the spine's east edge south of the address channel, where
the displaced cells stand, and routes across W4 to quad B's data channel.
Run 50 had less overflow than run 47, but missed setup by 1.717 ns from
the peak fit's state register to the normalizer's clock gate
(``u_normalizer.u_clock_gate.u_cell/GATE``), followed by the normalizer's
front address registers (-1.59 ns); where those cells stood was not read.

.. image:: images/r49_congestion.png
   :width: 100%

Conclusion
----------

A density limit over the whole channel outside the mouths does not lower
the hot spot; it moves the normalizer away from the pins that it serves.
The blockage was removed, and the base went on from run 46's routed
database (run 48's ECO rounds). A limit on the hot stretch alone, at a
figure that leaves the channel's cells in the channel, is not tried: at
55% the placer held the whole channel near 40%, so the relation between
the blockage's figure and the density reached is not known well enough to
pick one without another run.

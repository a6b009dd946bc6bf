Run 07: quad A's data channel kept for the port registers (stopped)
===================================================================

Run 05 left 453 nets across the transit part of quad A's address channel,
against about 300 tracks. Run 07 tested whether the logic that the placer put
in quad A's data channel causes the excess. In a copy of the floorplan stage,
hard blockages covered quad A's data channel except 20 um strips beside each
macro's data pins (the pin span plus 10 um), where the port registers are
held. Everything else was as in run 06 (the RTL of the review fixes, 4
threads).

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Time (s)
   * - global placement
     -
     -
     - 1,598
   * - repair, legalization
     -
     -
     - 66
   * - clock tree, repair
     - +0.173
     - +0.043
     - 165

The nets with pins on both sides of the transit parts of the clock-tree
database came to 436 in quad A and 364 in quad B, against 453 and 323 in run
05. The displaced logic went to quad A's address channel and to quad B, and
quad A's count hardly fell, so the blockage does not bring the demand near
the ~300 tracks. Global routing was stopped before its final report, so this
run has no overflow figure. The flow keeps the data channel open.

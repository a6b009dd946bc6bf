Run 03: port registers held beside the macros, and the placement density
========================================================================

Run 02 overflowed over the four macros beside the spine. Three placements of
the same netlist and floorplan followed, each taken through global routing.

* 03a held every flip-flop that drives or captures a macro pin (415 of them)
  just outside the halo next to its pin during global placement, at the
  stock target density of 0.50.
* 03b did the same at a target density of 0.68, the planned density of the
  spine.
* 03c added routability-driven placement to 03b.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS slow (ns)
     - Utilization
     - Overflow, total
     - Over macros
     - Address channels A, B
     - Global-route WNS slow (ns)
   * - 02
     - +1.359
     - 53.9%
     - 34,699
     - 24,334
     - 322, 547
     - -2.882
   * - 03a
     - -1.207
     - 52.8%
     - 27,886
     - 19,152
     - 485, 396
     - -7.753
   * - 03b
     - +2.374
     - 51.1%
     - 20,246
     - 16,874
     - 1,017, 100
     - -0.021
   * - 03c
     - +2.582
     - 51.7%
     - 23,463
     - 17,420
     - 655, 294
     - -1.890

In 03a the worst global-route path ran inside one lane's multiplier, over
nets of 0.8 pF. At a target density of 0.50 the placer spread the 20 lanes
from the spine (0.50 mm2) into both data channels, so single multipliers
were pulled apart across the macros. At 0.68 the lanes stay in the spine, the
slow-corner slack at global route is within 21 ps, and the overflow falls by
40%. Routability-driven placement did not help and costs a third more time.
03b's settings are now the flow's (``flow/vfe/gplace.tcl``, density 0.68).

.. image:: images/r03_place.png
   :width: 600

.. image:: images/r03_congestion.png
   :width: 600

The overflow that remains is still mostly over the macros beside the spine.
The global-route guides of 03b show 89 nets over W2, 92 over W3 and 50 over
P0, mostly on met1 and met2, which the SRAMs own. They link the quad A data
channel and the spine (crossbar inputs, lane inputs, bank addresses). Each
crosses about 60 gcells of zero capacity, which accounts for the 16,874. They
take the short way because quad A's address channel, their proper route, is
full: the placer filled it with cells, whose local wiring uses the met1 and
met2 tracks that the through routes need.

Next: keep the address channels for through routes with a partial placement
blockage (25% density), and widen them if that is not enough. Not checked:
detailed routing, the clock tree, hold after the tree.

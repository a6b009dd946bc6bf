Run 08: a taller address channel (experiment)
=============================================

Runs 05 and 07 showed about 450 nets across quad A's transit part and 320 to
360 across quad B's, against about 300 tracks in the 102.3 um address channel.
Run 08 asked how much of the overflow a taller channel removes. In a copy of
the floorplan stage the north macro row and the core's north edge moved up by
30 rows (81.6 um), which gives a 183.9 um address channel, a 2235.6 x 1580.32
um die and a 2212.6 x 1553.12 um core. Everything else was as in run 06 (RTL
of the review fixes, the flow of the time, 4 threads).

This outline breaks the specification's rule: it puts the base revision at
35.8% after synthesis, against about 42.5%, and the aspect ratio at 1.41. It is
an experiment only.

.. list-table::
   :header-rows: 1

   * - Region
     - Run 06 (102.3 um)
     - Run 08 (183.9 um)
   * - quad A address channel
     - 513
     - 275
   * - quad A data channel
     - 853
     - 394
   * - quad B address channel
     - 281
     - 67
   * - quad B data channel
     - 286
     - 81
   * - spine
     - 147
     - 41
   * - over macros
     - 18,943
     - 13,575
   * - total
     - 26,699
     - 14,810

.. image:: images/r08_congestion.png
   :width: 600

The channels nearly clear, but 13,575 of overflow stays over the macros. The
map shows straight runs across W2, W3 and P0 at the height of their data
pins, and stepped runs over W0 and W1 between the address channel and the
data channel and die margin. For those nets the route through the channels is
no longer than the one over the macro, yet the global router kept the
overflowing one after its 30 congestion passes. The clock-tree stage of this
run gave +0.131 ns slow setup and +0.052 ns fast hold (placement parasitics).
Global routing took 13 minutes; the antenna repair after it was stopped, since
only the overflow was wanted.

A second global route of the same database with 100 congestion passes in
place of 30 (run 08b; the router stopped after 68 without further gain) gave
13,489: 249 and 95 in the address channels and 12,366 over the macros. More
passes do not move the over-macro routes into the channels either.

Conclusion: the channel height is not the only cause. Next: find which nets keep
the over-macro routes (run 06's guides show anonymous logic, lane inputs,
crossbar outputs and clock-tree branches over the inner macros), keep each
unit's logic in its region (which needs instance paths on the combinational
cells after synthesis), build the clock tree around the macros, and only then
decide the outline.

Run 30: W4 and W5 beside the spine
==================================

Run 27 left most of its global-route overflow at the spine's end of quad B's
transit part, where every net between quad B's data channel and the spine
turns, and fell 3.9 ns from placement to global route. Quad B then had P0
and P1 in its west column and W4 and W5 in its east column. Each captured
row of W4 and W5 (64 nets) therefore ran west through the transit part to
the crossbar, and the loader's write data and the addresses came back the
same way, beside the drain chain and the normalizer's traffic.

Run 30 swaps quad B's columns. W4 and W5 stand in the west column with
their data pins on the spine, and P0 and P1 in the east column, facing quad
B's data channel, where the ensemble, normalizer and peak fit are. Only the
drain chain, control and the vector output's status now cross. The floorplan
finds the columns and each transit part by position, so the transit part
of quad B now lies between W4 and W5's address pins and quad B's data
channel (x 1532.16 to 1739.04 um). Netlist and every other script are those
of run 27 (commit ``38ce7a7``, 4 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 30
   * - Placed, setup at ss (ns)
     - +1.563
     - +1.425
   * - After the tree and repair, setup ss / hold ff (ns)
     - +0.806 / +0.040
     - +0.721 / +0.036
   * - Global route before repair, overflow (router's total)
     - 170
     - 111
   * - Global route before repair, setup ss / hold ff (ns)
     - -2.312 / -0.352
     - +0.208 / -0.200
   * - After repair and a second global route, overflow
     - 498
     - 118
   * - After repair, setup ss / hold ff (ns)
     - -1.213 / -0.310
     - -0.967 / -0.259
   * - Overflow by gcell: address channels, data channels, spine, over macros, margin
     - 0, 0 / 2 / 89 / 357 / 21
     - 0, 0 / 0 / 0 / 29 / 0
   * - Utilization after the tree
     - 42.0%
     - 42.7%

The turn at the transit part is gone, and so is the die-margin overflow. All
29 overflowing gcells lie in the top row of routing cells of the north
macros, y 1538.7 to 1545.6 um, each with capacity 0 and usage 1:

::

   violation type: Horizontal congestion
       srcs: net:net302
       comment: capacity:0 usage:1 overflow:1
       bbox = (1373.1000, 1538.7000) - (1380.0000, 1545.6000) on Layer -

These are the tied second-port pins on the outer faces of W1, W3, W5 and
P1. A macro is exactly 99 routing cells tall, and its inner face reaches
0.11 um into the address channel's cell, so its outer face stops 0.11 um
short of the next cell edge and the pins land in a cell with no free track.
The south row's outer faces leave 0.63 um and had no overflow. Run 31 moves
the north row one met3 track (0.68 um) lower, which leaves 0.79 um there and
lets the inner face reach 0.79 um into the address channel's cell, within
the 0.8 um that routed in earlier runs.

.. image:: images/r30_congestion.png
   :width: 600

Timing repair on the global route made setup worse, as in run 27. Before
repair the worst path had +0.208 ns. ``repair_design`` then resized 1,220
cells and added 261 buffers, and the worst path became the normalizer's
carry-save tree (``u_normalizer.multiplier[10]_reg`` to ``tree_carry[34]``,
-0.967 ns), which timing repair did not mend. That path spends 1.50 ns in
the clock-to-output of its enable flip-flop (``sedfxtp_4``), 0.88 ns in the
capture flip-flop's setup time and 8.5 ns in the seven levels of the tree.
The tree now has two stages (commit ``538b6f5``, the reason for that RTL
change). Hold after repair missed by 0.311 ns at ss and 0.259 ns at ff at
the SRAM inputs, where hold repair stopped with RSZ-0064 after three buffers.

Not run: detailed routing, since the route still overflowed.

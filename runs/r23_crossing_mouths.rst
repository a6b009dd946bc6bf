Runs 23 to 29: the mouths of quad B's crossing
==============================================

Run 23 is the flow of commit ``2d02344`` (unit homes, placement density 0.75,
clock trunk from ``clkbuf_16``) from an empty build folder at 8 threads. It
placed at +2.042 ns of setup at ss and had +0.565 ns setup at ss and +0.046
ns hold at ff after the tree. Its global route had no overflow in either
address channel and 838 in all (router's total): 131 gcells in quad B's data
channel, 3 in the spine, 656 over the macros and 12 in the die margin. Before
repair the slowest paths, -3.741 ns at ss, ran from the crossbar through the
logic shared by lanes 0 to 9, which still sat in quad B's data channel, to
lane 0's product registers.

Reading run 21's congestion report by gcell showed where quad B's data
channel overflows: all of it is vertical, within 200 um of the crossing
(y 500 to 700 and 860 to 950 um), and the nets through those gcells are
mostly the normalizer's own (622 of about 1,100) and the ensemble's (238).
The normalizer was placed densest around the crossing, through which every
net between quad B's channel and the spine has to turn. Run 25 holds the
channel to 40% density for 200 um either side of the crossing during global
placement, as the address channels are held to 30%.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (from run 23)
     - After the tree, setup ss / hold ff (ns)
     - Global route overflow (all / address channels / quad B data / spine / macros / margin)
     - Setup and hold at global route, before repair (ns)
     - Result
   * - 23
     - none
     - +0.565 / +0.046
     - 838 / 0, 0 / 131 / 3 / 656 / 12
     - -3.741 / -0.629
     - incremental route after repair not ended after 22 minutes; stopped
   * - 24
     - routability-driven global placement
     - +0.024 / +0.044
     - 301 / 0, 0 / 101 / 1 / 164 / 1
     - -1.805 / -0.201
     - stopped
   * - 25
     - quad B's data channel held to 40% within 200 um of the crossing
     - +0.806 / +0.040
     - 170 / 0, 0 / 1 / 61 / 49 / 20
     - -2.312 / -0.352
     - kept; incremental route after repair not ended after 22 minutes
   * - 26
     - 25, and the spine's last 60 um before the transit part held to 40%
     - not read
     - 707 / 0, 60 / 0 / 2 / 594 / 16
     - -1.245 / -0.575
     - rejected
   * - 27
     - 25 with a second whole global route after repair (commit ``1a929f8``)
     - +0.806 / +0.040
     - 170 / 0, 0 / 1 / 61 / 49 / 20; after repair 498 / 0, 0 / 2 / 89 / 357 / 21
     - -2.312 / -0.352; after repair -1.213 / -0.310
     - the landed flow; not routed in detail

The first overflow figure is the router's total over all layers; the
regions are counted per gcell from its congestion report
(``overflow_by_region.txt``), which gives a little less (802 for run 23's
838, 131 for run 25's 170).

.. image:: images/r25_congestion.png
   :width: 600

Run 25's global route: what is left is at the spine's end of quad B's
transit part, where every crossing net turns east (horizontal, 61 gcells),
at the outer faces of P0 and P1, whose second port's address pins are tied
from cells in quad B's channel, and one gcell in quad B's channel. Run 26
tried the same density limit at the spine's end; it pushed cells into quad
B's address channel instead.

After repair, run 23's and run 25's global-route stages both stalled in
``global_route -end_incremental`` (no output for 22 minutes, then stopped),
although the first route had taken about 6 minutes. A second whole global
route of the same database took 3 minutes in a separate session (run 25's
clock-tree database, 4 threads), so the stage now routes the repaired design
again from scratch.

Run 27 is the landed flow (commit ``1a929f8``) from an empty build folder at
8 threads, through the global-route stage. Up to the first global route it
equals run 25, figure for figure. Repair on the global-route parasitics then
inserted 394 buffers and resized 1,276 cells for slew, which left setup at
-3.659 ns, and timing repair took that to -0.895 ns before it stopped
(RSZ-0062); hold repair found 186
endpoints and inserted one buffer (RSZ-0064), and legalization moved one
buffer by 443.7 um. The second whole route of the repaired design overflowed
by 498: still none in the address channels, but 89 at the spine's end of
quad B's transit part and 357 over the corners of P0 and P1 beside it, with
setup -1.213 ns at ss (the normalizer's adder tree) and hold -0.310 ns at ff.
Utilization rose from 42.0% after the tree to 43.2%. The stage took 1,754 s.

.. image:: images/r27_congestion.png
   :width: 600

Run 27 after repair: the overflow gathers where the crossing nets turn from
the spine into quad B's transit part. Detailed routing was not started on
it. Next: thin the spine's cells at that turn without pushing them into quad
B's address channel (run 26 did), keep the shared lane logic in the spine,
and have the repair keep its buffers off the macros.

Run 28 repeated run 27's global-route stage on its clock-tree database with
timing repair alone (no ``repair_design``), in a separate session at 8
threads. After repair and the second route it overflowed by 200 in all: 1 in
quad B's address channel, 54 at the spine's end of quad B's transit part, 66
over the macros and 7 in the die margin, with setup -0.848 ns at ss and hold
-0.301 ns at ff. So most of run 27's growth from 170 to 498 comes from the
394 slew buffers and 1,276 resized cells of ``repair_design``, which also
made setup worse (-2.312 to -3.659 ns) before timing repair. Without it the
slew violations stay for a later stage. In both runs hold repair stopped
after one buffer (RSZ-0064) with 186 to 192 endpoints at ff still below the
margin; the reason was not found. The flow keeps ``repair_design``.

Run 29 put the cells of quad B's units that run 27's global placement had
left outside quad B's data channel (4,820 normalizer cells, most of them in
the address channel east of it, and 585 buffers on their nets) back into the
channel before legalization. Placed setup fell to -3.689 ns and -0.789 ns
after the tree, and the global route overflowed by 91,939 with setup at
-20.240 ns, so it was stopped there. The cause was not read further.

Run 02: first placement and global route on the planned floorplan
=================================================================

The synthesized netlist of run 01 was placed on the scripted floorplan
(core 2212.6 x 1471.5 um, two rotated quads, spine 340.6 um) with every
flip-flop swapped for its scan twin, then routed globally.

.. image:: images/r02_place.png
   :width: 600

Placement met timing at both corners. From ``place/reports/slack.txt``::

    corner   check    WNS (ns)   TNS (ns)
    slow     setup       1.359      0.000
    slow     hold        0.049      0.000
    fast     setup       3.571      0.000

The worst slow-corner path already shows the problem. It starts at the read
data of W4 at the falling edge and reaches its capture register through 14
buffers (``u_window_bank[4].capture[29]_reg``, 4.0 ns of wire), because the
placer pulled that register into the spine next to the lanes that use it.

Global routing failed. From ``groute.log`` and the region report::

    met1  demand 82.88%  overflow 23169
    met2  demand 82.42%  overflow  7747
    Total                overflow 34699

    quad A address channel   congested gcells 164   overflow   322
    quad B address channel   congested gcells 219   overflow   547
    over macros              congested gcells 15768 overflow 24334

.. image:: images/r02_congestion.png
   :width: 600

Most of the overflow lies over the four macros next to the spine (W2, W3, P0
and P1), where met1 to met4 belong to the SRAMs. The capture and port
registers of W2, W3 and W4 were placed in the spine, so 32-bit read buses and
the address and write buses cross those macros, and correlator flip-flops
spread into both data channels. With the wires of run 02 the slow-corner
setup slack at global route fell to -2.882 ns (TNS -14.5 ns).

Fix for the next run: placement regions that keep each bank's capture and
port registers in its data channel and the lane array in the spine. The
spine width is not the cause, since the spine itself shows little overflow.

Not checked in this run: hold after the clock tree, the address channels
with the regions in place.

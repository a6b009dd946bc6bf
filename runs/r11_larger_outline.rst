Run 11: the outline from the first full pass
============================================

The outline of runs 01 to 08 was sized from the synthesized cell area. The
first full pass (run 06, repeated as run 13) placed at 53.4% after its clock
tree, so the spine could not hold the lanes at the placement density and they
spilled into the channels (runs 05 and 09). Run 11 uses the outline derived
in the plan from that pass's area: the core grows from 2212.60 x 1471.52 um
to 2302.30 x 1534.08 um, the address channels from 102.30 to 164.86 um, the
spine from 340.62 to 395.82 um and quad B's data channel from 123.72 to
158.22 um. The macros keep their orientations and their alignment to the
routing grid. Netlist, scripts and settings are otherwise those of run 13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, old outline
     - Run 11, new outline
   * - Utilization after the tree
     - 53.6%
     - 42.1%
   * - Slow setup after repair (ns)
     - +2.916
     - +2.290
   * - Slow setup after the tree (ns)
     - +1.261
     - +1.002
   * - Fast hold after the tree (ns)
     - +0.047
     - +0.048
   * - Global route overflow
     - 25,244
     - 16,435
   * - quad A address channel
     - 525
     - 318
   * - quad B address channel
     - 220
     - 199
   * - quad A data channel
     - 695
     - 418
   * - quad B data channel
     - 85
     - 2
   * - spine
     - 105
     - 58
   * - over the macros
     - 18,791
     - 13,837

The overflow fell by a third, quad B's data channel and the spine are nearly
clean, and the utilization is where the rule puts it. The address channels
still overflow, so R9 is not met.

.. image:: images/r11_congestion.png
   :width: 600

The congestion map shows where the rest is. Straight horizontal guides cross
W2 and W3, and P0 and P1, at every height: the nets between the data channels
and the spine, which the router sends straight over the macros rather than
around through the address channel. Of the 276 nets with guides over a
macro, 56 and 67 cross W2 and W3, 48 and 56 cross P0 and P1, 53 cross W0 and
W1. Most join a repair buffer to lane or crossbar logic (``u_correlator``,
``u_reuse_network``), and 40 are clock-tree branches. Counting nets with pins
on both sides of each transit part gives 432 in quad A and 308 in quad B,
about 90% of the 485 tracks the taller channel has::

    quad_a: 432 nets cross (22 clock)
        180 (flow)
        156 (flow)+u_reuse_network
         35 (flow)+u_correlator
    quad_b: 308 nets cross (19 clock)
        159 (flow)
         59 (flow)+u_correlator

The "(flow)" nets are segments between repair buffers, so the real crossings
are the captured rows and write data of the banks, the tile input, the bank
addresses and the clock branches, each split by repair.

A variant (run 11b) lowered the met1 and met3 adjustments to 0.10 inside the
transit blockages, where no rows stand. OpenROAD's region adjustment then
reduced the capacity instead (met1 resource 208,100 against 212,455) and the
overflow rose to 20,503, so the change was dropped.

Next: fewer crossings per bank row, by keeping each bank's captured word
and its write byte beside the bank until the spine needs them, and clock
branches that stay in the channels.

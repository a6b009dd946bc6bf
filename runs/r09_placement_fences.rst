Runs 09, 10 and 12: placement fences for the spine and quad B (failed)
=====================================================================

Runs 05 and 06 showed that lane and normalizer logic spills from the spine
and from quad B's data channel into the other channels, and that the nets
back to it then cross the address channels. These runs fenced the units
into their areas for global placement only. Synthesis now names every mapped
cell after its instance path (``u_correlator._123_`` rather than ``_123_``),
so that a unit's cells can be found by name. The netlist is otherwise the
same (64,638 cells and equal area).

Two exclusive regions were made in the global-placement stage: the spine
(the correlator, reuse network, sequencer, registers, bridge, AHB slave and
reset synchronizers) and quad B's data channel (the normalizer, peak fit and
ensemble). Port buffers and tie cells joined the fence of the cells they
serve. The loader, the bank logic and the vector output stayed free.

Run 09 used the outline of run 06. The fences were full before the
timing-driven passes of the placer added 10.7% of area, and the placer then
diverged::

    [INFO GPL-1016] Region 'spine' placement finished at iteration 423
    [INFO GPL-1002] Placed Cell Area            350827.4717
    [INFO GPL-1003] Available Free Area         420638.2624
    [INFO GPL-1004] Minimum Feasible Density        0.8300 (cell_area / free_area)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

So the spine of that outline cannot hold its own units at a routable density,
whatever the placer does with the rest (quad B's channel reached 0.94).

Run 10 used the outline derived from the first full pass (see the plan), with
a spine of 395.82 um and quad B's data channel at 158.22 um. Both fenced
regions placed at 0.72 and 0.82, but the cells outside the fences never
spread. Their overflow stayed near 0.7 for more than 3,000 iterations while
the density penalty grew without bound::

     3680 |   0.6791 |  2.703358e+07 |   +0.00% |  5.25e+28 |

Run 12 first ran the initial placement alone and moved every free cell out of
the fences before the Nesterov passes. It stalled in the same way (overflow
0.80 at iteration 2,500, penalty 1.3e27). Both runs were stopped.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Spine fence
     - Quad B fence
     - Free cells
     - Result
   * - 09
     - run 06
     - 0.83
     - 0.94
     - not reached
     - diverged (GPL-0305)
   * - 10
     - first full pass
     - 0.72
     - 0.82
     - overflow 0.68 at 3,680 iterations
     - stopped
   * - 12
     - first full pass, free cells moved out
     - 0.72
     - 0.82
     - overflow 0.80 at 2,500 iterations
     - stopped

The flow keeps no fences. The instance-path names stay, since the congestion
and crossing reports can now name the unit of every cell. Run 11 places the
larger outline without fences. Not checked here: whether inclusive regions,
or fences that cover every cell, avoid the stall.

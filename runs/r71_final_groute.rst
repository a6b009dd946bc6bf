Run 71: the final revision with the mends, through global routing
==================================================================

The final revision carries the loader, bridge and register file mends of
``1daff2f`` and the loader's reference position of ``66b608a``. We ran its
flow through global routing beside run 70 to see whether it still
synthesizes and places as before. This is not a layout attempt, and no
setting was changed for it.

``make groute VARIANT=final THREADS=6`` in the working tree of ``3744f28``
(the flow and RTL of that commit), with the synthesis, floorplan and later
stages built afresh. The count is 6 threads against run 63's 12, so the
placement is not the same as run 63's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 71
     - Run 63
   * - Synthesized cells
     - 67,162
     - 67,114 (run 36)
   * - Global route overflow before / after repair
     - 821 / 1,524
     - 65 / 79
   * - Setup at ss before / after repair (ns)
     - -3.463 / -2.058
     - not recorded / -0.201
   * - Hold at ff after repair (ns)
     - -0.236
     - +0.001
   * - Register file flip-flops read by the bridge, with an asynchronous reset
     - 0 of 163 (synthesized netlist)
     -

Overflow after repair by region (``overflow_by_region.txt``): 1,240 over the
macros, 158 in the spine, 42 in quad B's data channel, 15 in quad B's address
channel, 42 in the die margin and none in quad A. The congestion map shows it
over quad B's two inner macros next to the spine and along the tops of quad
B's west macros, where nets run across the macros on met4:

.. image:: images/r71_final_groute_congestion.png
   :width: 100%

The worst setup endpoints after repair are lane 0's ``product[11]`` to
``product[15]`` (-0.68 to -2.06 ns). The worst path before repair is the
engine reset's recovery path to the ensemble, through a buf_4 driving 0.485
pF (2.08 ns of slew), which the repair mends.

Not done: the cause of the overflow was not traced, and no change was tried.
Whether it comes from the thread count, from the mends' cells or from
another change since run 63 is open. The final revision is not laid out and not signed
off.

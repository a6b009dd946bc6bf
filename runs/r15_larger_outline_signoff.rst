Run 15: the larger outline through sign-off
===========================================

Run 15 is ``make signoff THREADS=8`` in a fresh clone of commit ``de26c53``:
the outline from the first full pass (run 11), cells named by instance path,
SRAM clock pins off the tree builder (run 14), supplies of late cells
connected at the finish stage, and otherwise the flow of run 13. It ends in
``SIGNOFF OPEN``: every miss is on the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, old outline
     - Run 15, larger outline
   * - Utilization after the tree
     - 53.6%
     - 42.0%
   * - Global route overflow
     - 25,244
     - 15,985
   * - quad A and quad B address channels
     - 525, 220
     - 295, 180
   * - over the macros
     - 18,791
     - 13,852
   * - Router violations after two passes
     - 62,859
     - 43,167
   * - DRC markers (KLayout deck)
     - 32,998
     - 21,401
   * - LVS shorts
     - 2,717
     - 2,606
   * - Antenna nets
     - 442
     - 432
   * - Setup WNS at ss, extracted (ns)
     - -0.095
     - -1.082
   * - Hold WNS at ss / ff, extracted (ns)
     - -3.036 / -1.030
     - -2.030 / -0.630
   * - Removal WNS at ss (ns)
     - -1.026
     - met
   * - clk_core port skew at ss (ns)
     - 1.880
     - 1.156
   * - Stage time to the GDS (s)
     - 3,961
     - 3,653

.. image:: images/r15_final.png
   :width: 600

Twenty-two checks pass: lock, design, bench, coverage (98.8% of lines, 97.6%
of branches), mutants (100% and 95%), gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, power (118 mW on the workload, 58 mW of
it the SRAMs' estimate), ir (0.68%, an estimate), corners, parasitics, sdc,
constrained, exceptions and goals. Routing, antenna, DRC and LVS fail from
the unfinished detailed route, and slack, clocks and electrical from the
missing repair after global routing and from the tree.

The worst setup path now runs from the loader in quad A to bank 5's address
register in quad B, across the die (-1.082 ns). The worst hold misses are
at the SRAM address and select pins, whose registers stand beside the pins
and are clocked from the long capture leaves. The project's scripts: scan
shift passes on the routed netlist (867 cycles, 60 s), the four-state reset
check and the capture check pass (+0.085 ns at ff, bank 2), the floorplan
check passes at 42.0%, and the clock-tree check fails with 4.842 ns of skew
at ss, insertion up to 8.492 ns, since the clock nets detour in the
unfinished route.

.. image:: images/r15_congestion.png
   :width: 600

The overflow map is that of run 11. Tracing the nets that cross quad A's
transit part back through their buffers to the cell that drives them
(``scripts/report_crossings.tcl`` on the clock-tree database) shows what
crosses (430 nets)::

    127 u_reuse_network -> u_reuse_network
     50 u_correlator -> (buffers)
     42 u_reuse_network -> (buffers)
     41 u_window_banks -> (buffers)
     35 u_window_banks (captures) -> (buffers)
     30 u_window_banks (captures) -> u_reuse_network
     20 u_sequencer -> u_sequencer
     20 u_tile_loader -> (buffers)

The reuse network is placed on both sides: its first stage sits beside the
captures in quad A and the rest in the spine, so the captured rows cross
more than once, and about 60 lane and sequencer nets cross as well. In quad
B, 64 captured bits of W4 and W5 cross as planned, with 36 nets of lane logic
that the placer put east of the transit part. Keeping the whole reuse network
and the lanes in the spine would bring quad A's crossings near the 260 that
the plan expects. Fences failed in global placement (runs 09 to 12), so the
next step is to hold the reuse network's first-stage registers at the spine's
edge, as the port registers are held at the macro pins.

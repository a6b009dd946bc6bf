Run 14: clock trees without the SRAM clock pins
===============================================

Run 13's clk_core skew was 2.4 ns at the slow corner on placement estimates,
with the gated branches (normalizer, correlator) earliest and the SRAM clock
pins and the ungated registers latest. Reading the clock paths showed why.
The tree builder made a tree of its own for the eight SRAM clock pins and the
three clock gates, and put a chain of six to eight ``clkbuf_16`` delay
buffers ahead of the register tree to match it. The clock-tree stage then
moved each ``clk0`` onto a register leaf, so that chain only delayed the
ungated registers::

    delaybuf_45_clk_core  clkbuf_16  (1116.9   78.9)
    ...
    delaybuf_52_clk_core  clkbuf_16  (1057.5  636.5)
    clkbuf_regs_0_clk_core           (1049.3  712.6)
    clkbuf_0_clk_core_regs           (1052.0  720.8)
    ...
    clkbuf_leaf_18_clk_core_regs     ( 936.6  723.5)   15 levels in all

Run 14 builds the trees on run 11's stitched database with the SRAM clock
pins disconnected, and hangs each ``clk0`` on its capture registers' leaf
afterwards, as before. The register tree is then 10 levels deep. Other
variants were tried on the same database and judged the same way.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew ss (ns)
     - Skew ff (ns)
     - Latest at ss (ns)
     - Capture check
   * - run 11 as built
     - 2.387
     - 0.922
     - 6.666
     - pass
   * - ``-balance_levels``
     - 2.418
     - 0.936
     - 6.727
     - not run
   * - SRAM pins off the tree builder (adopted, run 14)
     - 1.712
     - 0.681
     - 5.627
     - pass, +0.076 ns at ff
   * - the same, capture registers left on their own leaves
     - 1.443
     - 0.578
     - 5.377
     - fails, -0.017 ns at ff (W3)
   * - the same, with ``clkbuf_1`` ahead of ``clk0``
     - 1.462
     - 0.581
     - 5.396
     - fails, -0.018 ns at ff
   * - adopted, ``-distance_between_buffers 100``
     - 1.305
     - 0.506
     - 7.308
     - pass
   * - that, with ``-branching_point_buffers_distance 200``
     - 2.219
     - 0.874
     - 9.261
     - pass

Buffering every 100 um lowers the skew but adds 2 ns of insertion, so it was
not taken. After repair, run 14 has +1.041 ns of setup slack at the slow
corner and +0.044 ns of hold slack at the fast one, and the port registers of
clk_core spread 0.652 ns.

The skew left comes from the register tree's shape. Its fifth level reaches
the loader's registers in quad A over an unbuffered wire of about 830 um
(``clkbuf_4_6_0`` at 954, 1028 to ``clkbuf_5_12`` at 312, 840), while its
sibling branches stay near the spine, and each ``clk0`` sits one
``clkbuf_2`` after its leaf, so the SRAMs are the latest sinks (about 4.9 to
5.6 ns).
Not checked here: the tree on extracted parasitics, which run 15 gives.

Run 06: first pass to a routed database
=======================================

Run 06 took the RTL of the review fixes (frozen at ``e24e268``) through every
stage on the floorplan of run 05 (transit blockages, taps removed under them;
the row cut came after this run). It is the first full pass: global routing
was known to overflow, so the route stage stops after 8 router passes and runs
no diode round, and global-route repair was left out, so that the pass reaches
the GDS and sign-off with its violations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Time (s)
   * - synthesis, 64,646 cells, 42.2% with taps
     -
     -
     - 138
   * - global placement
     -
     -
     - 1,931
   * - repair, legalization
     - +2.732
     - -0.029
     - 73
   * - scan stitching (5,240 flip-flops, eight chains)
     -
     -
     - 39
   * - clock tree, repair
     - +0.436
     - +0.039
     - 153
   * - global route, no repair or antennas
     - -2.345
     - -1.219
     - 1,516
   * - detailed route, two router passes
     -
     -
     - 4,700

The stage times are at 6 threads up to the clock tree and at 10 for routing,
with other runs beside them. The first global route stage was stopped after 40
minutes in the incremental reroute of 16,299 nets that followed 1,610 antenna
diodes, and run again without the diode repair (``r06b`` in the build folder).

Global routing overflowed by 26,699: 513 in quad A's address channel, 281 in
quad B's, 853 and 286 in the data channels, 147 in the spine and 18,943 over
the macros. The guides cross the inner macros with about 430 nets: anonymous
logic, lane inputs (``lane_kernel``, ``lane_window``), crossbar outputs, bank
data and clock-tree nets, so lane and crossbar logic sits in the channels and
the clock tree's branches cross the macros.

.. image:: images/r06_cts.png
   :width: 600

.. image:: images/r06_congestion.png
   :width: 600

Clock tree on placement parasitics (``scripts/check_clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew (ns)
     - Target
   * - clk_core
     - slow
     - 3.851 to 5.605
     - 1.754
     - missed (0.5, 3.0)
   * - clk_core
     - fast
     - 1.500 to 2.204
     - 0.704
     - missed (0.5)
   * - hclk
     - slow
     - 0.644 to 0.673
     - 0.029
     - met
   * - hclk
     - fast
     - 0.254 to 0.267
     - 0.013
     - met

The SRAM capture check missed at the fast corner by 30 ps (W2, bit 23) and 9
ps (W4, bit 27), on capture registers that sat on another leaf than their
macro's ``clk0``. The clock-tree stage now moves every capture register of a
macro onto one leaf; on run 05's stitched database the check then passes with
70 ps at the fast corner. That fix came after this run.

At global route the worst setup path ran from a chain's last flip-flop to its
``scan_out`` port, whose Q net had 2.96 ns of slew because no repair followed
the stitching (fixed since in the stitch stage). A leaf clock buffer drove a
0.69 pF detoured net at 1.77 ns of slew.

Detailed routing was started three times. The 8-pass route at 10 threads
(``r06b``) finished its first router pass with 92,950 violations after about
25 minutes and was stopped in its second, since 8 passes would not end in
time for this record. A route limited to ``-droute_end_iter 1`` (``r06c``, 5
threads) runs two passes, not one. It took 78 minutes and ended with 71,432
violations, 2.73 m of wire and 521,552 vias, and check_antennas found 479
nets and 511 pins over the ratio (no diode repair in this pass)::

    [INFO DRT-0199]   Number of violations = 92950.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 71432.
    [INFO ANT-0002] Found 479 net violations.

Its database was written just before this record. Extraction, the GDS and the
sign-off run of this pass had not run when the record was written, so none
of their figures is given here.

Run 32: a clock trunk along the channels, and SRAM inputs at clk0's depth
=========================================================================

Run 15 missed hold by up to 2.030 ns at ss on extracted parasitics, at 256
to 293 endpoints, most of them SRAM address and select pins, and run 27's
repair on global-route parasitics stopped after one hold buffer (RSZ-0064)
with 186 endpoints left. Each macro's ``clk0`` hung one ``clkbuf_2`` below
the leaf of its read-data capture registers, while the registers that launch
its address, control and write data sat on ordinary leaves. The stage now
reports, for each macro at ss and ff, the clock at ``clk0`` against those
launch registers and against the capture registers, with the hold slack at
the macro's inputs (``reports/sram_clocks_before_repair.txt`` and
``sram_clocks.txt``). On run 27's tree before repair::

    corner macro                                          clk0   clk0  launch  early   late    c-l  capt   late    c-c     hold fail
                                                         early   late  count                       count                  slack pins
    slow   u_window_banks.u_window_bank[1].u_sram.u_macro  4.165  4.604    23  3.369  4.050  1.235    32  4.293 -0.128   -0.088   24
    fast   u_window_banks.u_window_bank[4].u_sram.u_macro  1.631  1.803    23  1.336  1.643  0.467    32  1.696 -0.065   -0.069   39

The launch registers were clocked up to 0.8 ns ahead of ``clk0`` at ss,
early arrival against early arrival. The column c-l is the late ``clk0``
less the earliest launch register and also holds the derates, which
pessimism removal takes back in part. On placement estimates repair
covers this with delay cells, and on routed wires it could not. The column
c-c is the early ``clk0`` less the latest capture register, before
pessimism removal. The read capture check gives the margin itself.

The clock skew of clk_core was 1.211 ns at ss after run 27's tree, against
the plan's 0.5 ns. The tree builder made one H-tree over the whole die from
a root in the spine, with the lane array's gate on a separate macro tree, and
its leaves spread from 3.37 to 4.14 ns at ss before the ``clk0`` pins (up to
4.58 ns) were added.

Fix
---

The SRAM launch registers now hang behind the capture leaves, at the same
depth as ``clk0``, which has a ``clkbuf_4`` of its own. The first variant
(a) put them on ``clk0``'s own net and cleared every SRAM pin before repair
on the old tree. The trunk is laid out in the stage (plan, section Clock
trees): a root at the clock pin, a centre buffer in the middle of the
address channels and one arm each to the mouths of quad A's data channel,
the spine and quad B's data channel. Each mouth drives a tap for the
ungated registers of its region and the clock gates there, and
``clock_tree_synthesis -clk_nets`` builds a tree below each tap and gate.
Delay buffers at the taps and gates then balance their mean arrivals at ss.
The other steps below came from reading the spread of each variant by
branch.

All variants are the clock tree stage on run 27's stitched database, with
placement estimates. Skew and insertion come from
``scripts/check_clock_tree.tcl``, the read capture margin from
``scripts/check_capture_clock.tcl``, and clock slew at tt from a separate
session with the typical library on the same database.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew ss / ff (ns)
     - Mean insertion ss (ns)
     - SRAM input hold before repair, ss / ff (ns)
     - Hold buffers
     - Setup ss after repair (ns)
     - Capture margin (ns)
   * - run 27
     - 1.211 / 0.519
     - 3.845
     - -0.088 / -0.088, 28 and 107 pins failing
     - 282
     - +0.806
     - +0.070
   * - a: launch registers on ``clk0``'s net (``clkbuf_8``), run 27's tree
     - 1.381 / 0.609
     - 3.863
     - +0.664 / +0.199
     - 196
     - +0.806
     - +0.159
   * - b: own trunk, riser and arms buffered every 350 um, taps balanced
     - 0.885 / 0.408
     - 4.331
     - +0.697 / +0.220
     - 112
     - +0.878
     - +0.153
   * - c: one hop for the riser and each arm, capture leaf one level up
     - 0.820 / 0.372
     - 4.081
     - +0.697 / +0.219
     - 88
     - +0.531
     - +0.153
   * - d: arms beside the centre, ``clk0`` tap ``clkbuf_16``
     - 0.702 / 0.320
     - 3.811
     - +0.655 / +0.211
     - 85
     - +0.763
     - +0.123
   * - e: registers on branch nets moved onto a leaf
     - 0.623 / 0.303
     - 3.814
     - +0.564 / +0.168
     - 86
     - +0.727
     - +0.120
   * - f: captures on two leaves of their own
     - 0.561 / 0.261
     - 3.812
     - +0.473 / +0.138
     - 76
     - +0.721
     - +0.127
   * - g: ``clk0`` on a ``clkbuf_4`` of its own (kept, run 32)
     - 0.561 / 0.260
     - 3.812
     - +0.543 / +0.180
     - 76
     - +0.721
     - +0.089

Hold before repair is the worst slack at any SRAM input, and no SRAM pin
failed from variant a on. Hold buffers are those of the stage's repair,
which closes hold at both corners in every variant (+0.050 ns at ff in g).
``-balance_levels`` on d changed nothing. Variant b's riser and arm buffers
made the mean insertion 0.5 ns longer, and in c the centre buffer drove
three 700 um arms with a slew of 0.48 ns at ss. In e, three normalizer
registers that the tree builder had left on a branch net, 0.27 ns before the
rest of their tree, moved onto a leaf. In f the capture leaf, which runs the
macro face, had a slew of 200 ps at tt, and in g ``clk0`` on the launch
registers' tap had up to 168 ps. In g no clock pin is over 150 ps at tt,
against 249 on run 27's tree, where they were the capture registers.

Run 32 (variant g) from the stage's reports and the checks::

    branch                                    sinks   ss (ns)   ff (ns)
    clock_tap_spine                             471     3.844     1.499
    u_sequencer.u_array_clock_gate.u_cell      3239     3.846     1.509
    clock_tap_quad_b                            369     3.849     1.537
    u_normalizer.u_clock_gate.u_cell            515     3.837     1.508
    u_peak_fit.u_clock_gate.u_cell              112     3.796     1.454
    clock_tap_quad_a                            472     3.873     1.533
    15 delay buffers

And the same run's lines for one macro, before repair::

    slow   u_window_banks.u_window_bank[1].u_sram.u_macro  3.644  4.028    23  3.584  4.122  0.443    32  3.714 -0.069    0.543    0
    fast   u_window_banks.u_window_bank[1].u_sram.u_macro  1.442  1.594    23  1.422  1.651  0.173    32  1.478 -0.036    0.180    0

``scripts/check_clock_tree.tcl`` on the stage's database::

    clock     corner sinks            count  min (ns) mean (ns)  max (ns) skew (ns)  verdict
    clk_core  slow   all               5178     3.555     3.812     4.116     0.561  FAIL skew over 0.5, insertion over 3.0
    clk_core  slow   port registers     132     3.570     3.928     3.989     0.420  information
    clk_core  fast   all               5178     1.387     1.499     1.647     0.260  PASS
    clk_core  fast   port registers     132     1.395     1.548     1.589     0.195  information

The latest sinks at ss are the data-face launch registers of the window
banks, behind a capture leaf and a tap, and the earliest are small leaves of
the lane array (five registers of lane 12). The port registers lie from
0.242 ns before to 0.177 ns after the mean arrival of the clock at ss, and
from 0.104 ns before to 0.090 ns after it at ff, inside the 500 ps that
sign-off allows.

Global route
------------

Run 32 ran the global-route stage once on variant g's database, at 4
threads (1,879 s), against run 27 at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 32
   * - Overflow, first route
     - 170
     - 129
   * - Setup at ss before repair (ns)
     - -2.312
     - -1.905
   * - Hold at ss / ff before repair (ns)
     - -0.571 / -0.352
     - -0.299 / -0.262
   * - Worst hold at an SRAM input before repair (ns)
     - -0.571 at ss (W5 ``addr0[3]``)
     - +0.539 at ss, +0.179 at ff
   * - Hold endpoints found by repair
     - 186
     - 54
   * - Hold buffers inserted by repair
     - 1 (RSZ-0064)
     - 0 (RSZ-0064)
   * - Overflow after repair and the second route
     - 498
     - 206
   * - spine / over the macros / die margin
     - 89 / 357 / 21
     - 93 / 86 / 8
   * - Setup at ss after repair (ns), TNS
     - -1.213, -3.794
     - -0.924, -1.535
   * - Hold at ss / ff after repair (ns)
     - -0.161 / -0.310
     - +0.279 / +0.042
   * - Utilization after repair
     - 43.2%
     - 42.9%

The SRAM figures of run 32 come from the stage's SRAM report in a separate
session that repeats the stage's first global route on the same database
(its worst slacks equal the stage's). Run 27's worst hold before repair was
the SRAM address pin W5 ``addr0[3]``. In run 32 the worst are scan paths from the map banks'
capture registers into lane 0's drain registers, whose leaves hang on a long
branch of the lane array's tree into quad B's data channel (the logic that
lanes 0 to 9 share is still placed there). Hold repair again stopped without
a buffer, but after the second route hold is met at both corners, so every
SRAM input has at least +0.042 ns at ff. Setup repair on the first route's
parasitics reached +0.007 ns (run 27: -0.895 ns), and after the second route
two normalizer adder-tree endpoints miss (``tree_sum[24]`` by 0.924 ns,
``tree_carry[25]`` by 0.611 ns). The overflow over P0 and P1 fell from 357
to 86, while the spine's end of quad B's transit part stays at about 90.

What was not checked
--------------------

- Nothing here is extracted. The read capture margin (+0.089 ns at ff) is
  near run 14's +0.076 ns on placement estimates, which became +0.085 ns
  extracted on run 15, and it must be read again on the routed database.
- Clock slew at tt and port register skew were measured on placement
  estimates in a separate session, not by the sign-off command.
- The insertion delay is still 3.8 ns at ss on average (4.1 ns at most),
  against the plan's 3.0 ns. The trunk takes about 1.6 ns of it to the
  mouths.
- The SRAM report is not part of the global-route stage, whose scripts
  belong to others. It was run once by hand on run 32's first global route.
- Setup still misses at global route, so the plan's skew target of 0.5 ns
  is kept and not restated at 0.56 ns.
- The delay buffers balance mean arrivals at ss only. Skew at ff follows
  it (0.260 ns), but no corner was balanced on its own.

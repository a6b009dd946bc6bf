Runs 18 to 22: units started in their home regions
===================================================

Run 16 left quad B's address channel with 4 gcells of overflow and 3,485
over quad B's inner macros. Reading the nets over P0 and W4 (guides inside
the macro outlines, 62 nets) showed why: the ensemble, normalizer and peak
fit had cells in the spine and the lanes had cells in quad B's data channel,
so nets inside one unit crossed a macro column. The unit areas after
placement (um2 of cell area outside the unit's region) were::

    unit            where               run 16    run 18
    u_correlator    quad B data channel  13,933     9,220
    u_normalizer    spine                 4,408     2,923
    u_peak_fit      spine                 3,626       526
    u_ensemble      spine                 2,127     2,103

The quadratic initial placement sees no macros. Run 18 moves every cell of
the correlator, crossbar and sequencer that it puts outside the spine, and
every cell of the ensemble, normalizer and peak fit outside quad B's data
channel, to the nearest x in its region at the same y, and only then runs the
Nesterov passes (``global_placement -skip_initial_place``). The initial
placement had put 10,129 normalizer cells, 1,545 peak-fit cells and 1,179
ensemble cells outside their channel, and 113 correlator cells outside the
spine (``reports/unit_homes.txt``).

What still leaves its home is the logic that synthesis shares between lanes
0 to 9: 1,350 cells named after lane 0 (``lane_group[0].lanes[0]``) that
feed the product, square and energy registers of lanes 1 to 4 and 5 to 9. The
Nesterov passes push them out of the upper spine, whose bins stood at 55 to
66% against the target of 68% (run 22's placement, 66 x 68 um bins), into
quad B's data channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Change (from run 16's flow)
     - After the tree, setup ss / hold ff (ns)
     - Global route overflow (all / address channels / quad B data / macros)
     - Setup at global route, before repair (ns)
     - Result
   * - 18
     - homes after the initial placement
     - +0.341 / +0.044
     - 3,106 / 0, 0 / 123 / 2,913
     - -5.315 (lane 0's shared logic across P1)
     - R9 met; kept
   * - 18a
     - 18 with a tenfold initial density penalty
     - not reached
     - not reached
     - not reached
     - 24,829 um2 of lanes in quad B's channel; stopped
   * - 18b
     - 18's placement with the 415 buffers on nets across a macro moved to
       the address channel's edge
     - no tree
     - 1,223 over the macros, but 29 in quad B's address channel and 178 in
       its data channel
     - not read
     - rejected
   * - 19
     - 18, and cells outside their home moved home again before legalization
     - not reached
     - not reached
     - -10.714 at the placement stage
     - the buffers that timing-driven placement had put on the shared logic's
       nets stayed in quad B's channel; stopped
   * - 20
     - 19 with those buffers moved as well
     - not reached
     - not reached
     - -4.677 at the placement stage
     - stopped
   * - 21
     - 18 with placement density 0.75 (from 0.68)
     - +0.547 / +0.046
     - 885 / 0, 0 / 118 / 692
     - -1.307 (hold -0.647 at ff)
     - kept; repair after global route failed legalization on six buffers
   * - 22
     - 18 without timing-driven placement
     - -0.048 / +0.041
     - 2,957
     - -6.883
     - global placement 60 s, but repair in the placement stage 1,206 s;
       rejected

Run 21's repair on global-route parasitics, which the flow now runs when the
total overflow is at most 5,000, took setup from -1.307 to +0.029 ns and hold
to +0.050 ns (433 buffers for slew, 229 for hold at 276 endpoints) in about
15 minutes, and then legalization failed (DPL-0036) on six of its buffers,
which it had put on the straight line across a macro. The stage now lets
those buffers move up to 600 um.

.. image:: images/r18_congestion.png
   :width: 600

Run 18's global route: straight guides over P0 and P1 between the spine and
quad B's data channel. Most are captured rows of W4 and W5 bound for the
crossbar, whose repair buffers stand at both edges of the macro at one
height, and nets of the shared lane logic.

.. image:: images/r21_congestion.png
   :width: 600

Run 21's global route: the address channels are clean, and what is left sits
in quad B's data channel either side of its crossing, a few captured-row nets
over P0 and the corners of W4 and W5.

Also tried and not kept:

- Inclusive regions for the homes. Global placement counts a region as
  taken for every cell outside its group (GPL-0301 with the spine region;
  the top level then had 3.26 mm2 of fixed area), and with a small region
  for the shared lane logic alone it set that region's target density to
  -0.04. So regions act as fences here, as in runs 09 to 12.
- A second Nesterov pass from a homed, spread placement, with the default
  or a raised initial density penalty: the overflow first rose again from
  0.28 to 0.86, and 859 to 914 lane cells left the spine again.
  ``global_placement -incremental`` does nothing on a fully placed
  database (GPL-0156).

Every global placement of runs 16 to 22 diverged at an overflow of 0.19 to
0.22 and went back to its best snapshot (GPL-0999), and legalization then
moved one cell by 428.2 um. Without the channels' partial blockages it
diverged in the same way, so they are not the cause; the cause is not known.

Clock trees on run 18's stitched database
-----------------------------------------

The tree stage now makes the driver of each capture leaf a
``clkbuf_16``, for the clock slew of 702 ps that run 15 showed on those
leaves, and builds the trunk from ``clkbuf_16`` (``-tree_buf``). Figures are
from ``scripts/check_clock_tree.tcl`` on placement estimates.

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean insertion ss (ns)
     - Skew ss / ff (ns)
     - Port-register skew ss (ns)
     - Setup ss / hold ff after repair (ns)
   * - capture leaf driver upsized
     - 4.287
     - 0.899 / 0.387
     - 0.351
     - +0.511 / +0.049
   * - and trunk from ``clkbuf_16`` (kept)
     - 3.934
     - 0.906 / 0.408
     - 0.347
     - +0.444 / +0.050
   * - first row with ``-balance_levels``, or with ``-obstruction_aware``
     - 4.287
     - 0.899 / 0.387
     - 0.351
     - same as the first row

The latest sink at ss is a macro's ``clk0``, which hangs on its capture leaf
behind one more buffer by design; the earliest is a normalizer register.

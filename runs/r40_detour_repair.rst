Runs 40 and 41: repair on a trial global route in the placement stage
======================================================================

Run 27 loses 3.9 ns of setup between placement (+1.563 ns at ss) and the
first global route (-2.312 ns), and the repair on that route then takes the
overflow from 170 to 498. To see where the time goes, we wrote
``scripts/report_detours.tcl``. It takes the 50 worst setup paths at ss on
a database that holds its global route, times the same paths again on
placement estimates of the same netlist, and lists the nets by the stage
delay they lose (driver cell and wire). It runs from the project root as
``openroad -exit -no_init scripts/report_detours.tcl`` on ``$VFE_ODB``, else
on ``$VFE_BUILD/groute/vfe.odb``, and writes ``reports/detours.txt`` beside
the database (or ``$VFE_DETOUR_REPORT``). It stops with an error when the
database cannot be read, holds no global route, or a net on a worst path has
no route or no routed length. On run 27's globally placed database it stopped,
as it should, with ``holds no global route``.

Cause
-----

On run 27's first global route (its clock-tree database routed again
with the same settings) the 50 worst paths lose 1.27 ns each on average,
and 40 of them end in the normalizer's adder tree. The nets that lose most
are the normalizer's own nets between cells in the spine, just west of P1
(x 1,250 to 1,315 um, y 970 to 1,080 um), and cells in quad B's data
channel at the same height::

    net        driver  placed  groute  loss   hpwl  routed  cap pl  cap gr  crosses
    net12134   buf_12   0.349   1.049  0.700   660   3319   120.7   528.5   P1
    net17914   buf_12   0.473   0.916  0.443   458   2712    97.3   404.2
    net17990   buf_4    0.493   0.923  0.429   486   1449    88.7   233.1   P1
    net14966   buf_12   0.294   0.605  0.311   489   2091    86.6   283.7   P1
    net16166   buf_12   0.337   0.601  0.264   547   1649   105.6   265.3   P1
    net12793   buf_12   0.335   0.582  0.246   602   1766   108.6   285.6   P1

(delays in ns, lengths in um, load in fF). The placement estimate runs
straight across P1, but the route goes down to the transit part, across
and up again, three to five times the half-perimeter. ``net17914`` lies
within quad B's data channel, and why its route is six times its
half-perimeter was not read. Repair at placement
sized the drivers for the straight line. After the global-route repair the
worst path (``multiplicand[20]_reg`` to ``tree_sum[23]``, -1.213 ns) still
crosses P1 four times, so its rebuffered chain covers detours and not a
slow adder.

Fix tried
---------

The placement stage was given a trial global route after legalization
(same layers, adjustments and 30 congestion passes, no pin access),
``repair_design`` and ``repair_timing -setup`` on its parasitics, and a
legalization with the wider displacement of the global-route stage. The
trial route overflowed by 59 and took 144 s. On it setup was -0.321 ns
before repair, -1.138 ns after ``repair_design`` (1,214 slew violations,
286 buffers, 1,109 resized cells) and +0.151 ns after ``repair_timing``. The
stage took 704 s instead of 34 s. Stitching, the clock tree and the
global-route stage then ran as in run 27 (``make groute THREADS=4``, from
run 27's global placement).

The global-route stage now also writes the overflow by region of the first
route (``overflow_by_region_before_repair.txt``) and the database before
repair (``vfe_before_repair.odb``), on which the detour report can run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 27
     - Run 40
   * - Setup ss after the tree / hold ff (ns)
     - +0.806 / +0.040
     - +0.814 / +0.041
   * - First route, overflow (all / address channels / quad B data / spine / macros / margin)
     - 170 / 0, 0 / 1 / 61 / 49 / 20
     - 816 / 0, 0 / 1 / 103 / 645 / 18
   * - First route, setup ss WNS / TNS (ns)
     - -2.312 / -6.464
     - -0.692 / -1.850
   * - First route, hold ss / ff WNS (ns)
     - -0.571 / -0.352
     - -0.432 / -0.251
   * - Mean loss of the 50 worst paths against placement estimates (ns)
     - 1.266
     - 0.895
   * - Nets routed across a macro's interior
     - 1
     - 20
   * - ``repair_design`` at global route: slew violations, buffers, resized
     - 1,398, 394, 1,276
     - 658, 178, 564
   * - Setup ss after ``repair_design``, after ``repair_timing`` (ns)
     - -3.659, -0.895
     - -1.625, -0.759
   * - Hold repair at global route
     - 186 endpoints, 1 buffer (RSZ-0064)
     - 214 endpoints, 139 buffers, to +0.051 ns
   * - Second route, overflow (same regions)
     - 498 / 0, 0 / 2 / 89 / 357 / 21
     - 1,350 / 0, 0 / 1 / 135 / 1,130 / 21
   * - Second route, setup ss WNS / TNS (ns)
     - -1.213 / -3.794
     - -0.481 / -1.006
   * - Second route, hold ss / ff WNS (ns)
     - -0.161 / -0.310
     - +0.208 / -0.060
   * - Cells, utilization after the global-route stage
     - 87,696, 43.2%
     - 87,755, 43.4%

The first overflow figure is the router's total; the regions are counted
per gcell from its congestion report.

Timing came out as we hoped. The first route's setup moved from -2.312 to
-0.692 ns, the slew repair at global route halved, and the final setup is
-0.481 ns in the normalizer's adder tree (``tree_sum[24]``). Hold repair no
longer stalls. The routing got worse, though, so run 40 is rejected and the
trial route is taken out of the placement stage again. Both address
channels stayed at 0.

.. image:: images/r40_congestion_before_repair.png
   :width: 600

Run 40's first global route. Straight routes cross P1 at the normalizer's
height, and the corners of P0 and P1 beside the transit part are full.
Of the 20 nets routed across a macro's interior, 17 join cells in the
spine (x 1,250 to 1,315 um) to cells in quad B's data channel or at the east
end of the transit part, with a repair buffer on at least one end. Their
logic belongs to the normalizer and, beside P0, to the register file
(``u_regs``). Two are port-1 tie-offs of P1 and one joins two buffers in
the spine. The repair sized and buffered these nets for their routes, but
left every cell on the side of P1 it started on. The extra buffers add to
the traffic through the transit part, so the router sends some nets over
the macro instead. The cause of the overflow is therefore the logic in the
spine next to P0 and P1, which run 29 tried to move, more than where the
repair places its buffers.

Run 41: the normalizer's spine cells moved home first
-----------------------------------------------------

Run 41 added one step to run 40's placement stage. Before the first repair,
the 1,563 normalizer cells in the spine moved to the west edge of quad B's
data channel at the same height, and legalization spread them (about
111,900 um of displacement in all, HPWL up by 5%). The trial route then
overflowed by 25,663: 19,243 over the macros and 6,117 in the spine, with
1 in quad B's address channel and 9 in its data channel. Setup on it
was -68.991 ns at ss. The stage was stopped during its repair.

.. image:: images/r41_trial_route_congestion.png
   :width: 600

Run 41's trial route: routes cross P0 and P1 over their whole height, and
the spine's end of the transit part is full. The moved cells keep nets to
cells that stayed in the spine along its whole height, either the spine's
own logic or the buffers that timing-driven placement put on their nets,
which carry no unit name and were not moved (as in runs 19 and 20). Which
of the two was not read. Moving the cells alone only turns those nets into
crossings, which is probably also what broke run 29.

Next, the nets of these cells should be read (which spine cells they join,
and how many nets would cross at each height). Then we can either move the
cells with their buffers, or keep them in the spine and buffer their nets
to quad B's channel through the transit part.

Not checked
-----------

- ``make`` was stopped by a signal after the global-route stage had
  written its database, guides and reports, so the stage time is missing
  from ``times.txt``. From the file times it took about 1,710 s.
- The trial route also routes the unbuilt clock nets (``array_clk`` with
  3,240 pins). ``-skip_large_fanout_nets`` was not tried.
- Detailed routing, sign-off and the fast-corner setup paths were not looked
  at. The detour report was read only at ss.
- Run 27's global placement leaves 1,601 normalizer cells in the spine
  (856 of them beside the transit part, 502 north of it and 243 south of
  it), and 3,163 in quad B's address channel.
- After run 41 was stopped, the build folder holds run 40's clock-tree and
  global-route databases and an unfinished placement stage, so the next
  ``make`` redoes the placement stage and all after it.

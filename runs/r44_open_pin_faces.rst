Runs 42 to 44: open pin faces, the first finished route, and the final revision's lane logic
==========================================================================================

Run 44 is the base revision on run 37's floorplan with the run-time SRAM
abstract changed at the turned pin faces (commit ``4ac0483``, 8 threads,
from an empty build folder). Runs 42 and 43 are the final revision with
the ratio flag's new enable (``5a6a210``, 6 threads) and, in run 43, a
higher global-placement density (``9fe2815``, 4 threads).

The minimum-overlap markers at the SRAM data pins
--------------------------------------------------

Run 37 left 326 met4 "NS Metal" markers (minimum overlap), 0.22 x 0.19 um,
at the face edge of the data pins of every macro. We took the 129 nets on
the pin faces of W0 and W4 alone out of run 37's global route and routed
them in a scratch session: 91 of the 99 markers after the first pass were
of that kind, so the cut reproduces the fault. The wires show its cause.
Each access leaves the pin's centre on met4 at x 1322.96 um, halfway
between two met4 tracks and 0.07 um inside W4's face, and runs north along
the face, so that the wire overlaps the pin by 0.22 um, under met4's 0.3
um width.

The macros stand turned by 90 degrees, so their met4 pins lie across met4's
vertical direction and need a met3 via inside the pin. The SRAM's abstract
blocks the band between the pins and the macro's inner obstruction with a
met3 strip 0.62 um from the face and met4 blocks between the pins, and the
technology file spaces every obstruction as wide metal (``USEMINSPACING OBS
OFF``, 0.4 um). A via inside the pin then breaks met3 spacing to the strip,
and a wire along the face breaks met4 spacing to the blocks unless it
stays within 0.07 um of the face, where it overlaps the pin too little.
No legal access point was left; the router took the least bad one. Moving
the macros 0.38 um (a track 0.15 um inside the face) traded the markers for
113 spacing markers to the same strip.

KLayout on the kit's GDS (met3 70/20 and met4 71/20, 8 um deep at both
pin faces) shows no metal in that band but the pins' own met4 lines, which
run on into the macro, and the met3 supply rings from 1.36 um, which the
abstract gives as pins. ``flow/common/kit_views.py`` now drops the 132
obstructions in the bands of the data face and of the second port's face
and extends each of the 107 pins over its own line. The same 129 nets then
routed to 0 markers in four passes, against 112 with the kit's abstract.
Sign-off's DRC reads the kit's GDS, not this copy.

Run 44, base
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - After the tree
     - utilization 41.9%; setup +0.416 ns at ss, hold +0.042 ns at ff
   * - Global route, before repair
     - 45 overflow (router's total), 21 gcells over the macros and none in a channel; setup +0.374 ns at ss, hold -0.022 ns at ff
   * - Global route, after repair
     - 47 overflow, 20 over the macros (tied second-port pins at the outer faces, below); setup +0.224 ns at ss, hold +0.343 ns at ss and +0.056 ns at ff; utilization 42.7%
   * - Detailed route
     - 0 violations after twelve passes, 45.7 minutes at 8 threads
   * - Antenna rounds
     - 446 nets over the ratio; 762 diodes, route to 0; 20 nets; 79 diodes, route to 0; one net left

::

   pass       0      1      2      3     4     5   6   7   8   9  10  11
   violations 34,197 22,336 20,929 5,511 1,392 457 234 154 130 71 18  0

At pass 4 the router's report held 531 metal-spacing markers, 860 shorts
and one minimum hole, none of them at a macro (run 37: 326 minimum-overlap
markers among 1,278). Run 37's route was stopped at 429 after pass 6.

.. image:: images/r44_congestion.png
   :width: 600

The overflow map: only the gcells of tied second-port pins along the north
row's outer faces and along W4's and W5's east faces, each with the macro
over all but 0.8 um of it. The global router counts the pins inside the
macro's cell; the detailed router found room for every one of them.

.. image:: images/r44_routed.png
   :width: 600

The routed layout after the antenna rounds (the route stage's picture).

The first antenna round stopped on GRT-0232: ``repair_antennas`` routes the
diodes' nets globally and stops on any overflow unless it is given
``-allow_congestion`` itself, whatever ``global_route`` was given. Both the
route and ECO stages now pass it (commit ``92a21ee``). Run 44 took the two
antenna rounds from its saved routed database, in a session that ran the
route stage's script of that commit without its first ``detailed_route``;
the make rule then carried on from the route stage's database.

The net left over the ratio is an SRAM address net (bank 5, ``addr0[2]``)
on met3 with a side-area ratio of 5,283 against 5,217; it has diodes, and
the repair adds no more. The ECO stage now puts a buffer 10 um outside the
pin that the antenna report names, and counts antenna nets and electrical
misses as reasons to run (``report_check_types`` returns nothing, so the
electrical count was always 0 before).

Runs 42 and 43, final revision
------------------------------

Run 36's worst path (-2.495 ns) ran from the normalizer's state through
``fit_start`` into the ratio flag's enable, 2 mm away in the spine. The flag
now loads its start value on the one edge that the peak fit's gated clock
passes in IDLE, which is the edge of ``fit_start`` (commit ``5a6a210``);
the final's bench, coverage and mutants pass on it. In run 42 the flag is
off the list, and lane 0's paths lead:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Lane 0's cells in the spine / quad B's data channel after global placement
     - After the tree, setup ss / hold ff (ns)
     - Global route before repair: overflow, setup ss / hold ff (ns)
     - After repair: overflow, setup ss / hold ff (ns)
   * - 44 (base)
     - as above
     - 1,455 / 559
     - +0.416 / +0.042
     - 45; +0.374 / -0.022
     - 47; +0.224 / +0.056
   * - 42
     - ratio flag's enable
     - 418 / 1,612
     - +0.772 / +0.043
     - 577; -3.141 / -0.319
     - 752; -1.784 / -0.206
   * - 43
     - 42 with global placement at density 0.82
     - 1,125 / 905
     - +0.376 / +0.045
     - 126; -0.586 / -0.138
     - 353; -0.368 / -0.232

Synthesis shares logic between the lanes, and the cells of it are named
after lane 0, each with a net to every lane. The placer holds them loosely
and pushes them out of a full spine into quad B's data channel. The final
revision adds 31,000 um2 of cells in the spine (sequencer, register file,
loader; the spine's cells go from 57% to 62% of its area), and in run 42
three quarters of lane 0 left it. Lane 0's nets then cross W5 twice, its
product registers missed by 1.78 ns, and the repair's buffers filled the
crossing at the spine's east edge (577 and 752 overflow).

Run 43 raises the global-placement density in proportion to the spine's
cell area, from 0.75 to 0.82, for the final revision only. Lane 0 then
meets setup (+0.13 ns after repair), and the worst path is ``scan_out[6]``
(-0.368 ns, an output budget; the base's ``scan_out[5]`` has +0.17 ns at
the tree). The overflow is still 126 before repair and 353 after it, at the
crossing of the spine with quad B's address channel and over W4's and W5's
corners beside it, where lane 0's nets to quad B's data channel turn:

.. image:: images/r43_congestion.png
   :width: 600

Not routed. The remaining 905 lane-0 cells in quad B's data channel are the
next thing to take home.

Run 45 (branch ``final-layout``, commit ``b2e9b2d``, not merged) took every
correlator cell outside the spine after global placement to the median of
the cells that it connects to, held inside the spine, before legalization.
All 2,030 of lane 0's cells were then in the spine, but legalization moved
cells up to 430 um (HPWL +16% against +10%), and after the tree lane 5's
square path missed by 4.87 ns (TNS -113.8 ns). Runs 19 and 20 failed the
same way with the nearest spine position. Stopped before global routing.

Run 44's ECO stage
------------------

Extracted at the three corners, run 44's routed database met setup (+0.107
ns at ss) and hold (+0.368 ns at ss, +0.055 ns at ff) before any ECO, with
410 slew misses and the one antenna net. The repair resized 299 cells and
added 79 buffers and the antenna buffer; 1,088 nets were to be routed again.
The router then stopped on DRT-1010 (a wire segment that runs in x and y at
once) on 58 nets, among them tie nets at macro faces and output ports whose
pins had not changed. Removing the named nets' wires and routing again (two
more attempts) brought new names each time, also of nets already emptied.

The cause: ``extract_parasitics`` rewrites every net's wire in the session's
database as ordered paths. On net237, fourteen two-point paths from the
router became one path with its vias inline, and the router read three of
its points on met3 as the diagonal that it named. A session that only reads
the routed database and routes it again reads no diagonal, and the
incremental global route leaves the wire as it was; a session that extracts
first shows the rewritten wire. The ECO stage now extracts in a session of
its own (``flow/vfe/eco_extract.tcl``), repairs in a second that reads the
SPEFs, and routes in a third (``flow/vfe/eco_route.tcl``), commit
``3fca582``. The finish stage already wrote its database before extracting.

Run 44's sign-off
-----------------

After the ECO as it then stood (repair costed by wire-load models, routing
in a third session), ``make signoff`` on run 44 ended in SIGNOFF FAIL with 20
checks passed. Routing (0 router markers, no open or short), antennas, DRC
(the KLayout deck on the GDS; density not checked) and LVS passed, so their
pending rows had to go. The rest:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - macros
     - fail: 109 differences between the kit's SRAM abstract and the run-time one that the layout was made with (the opened bands, the extended pins). Both configurations now name the run-time abstract (commit ``82217c6``)
   * - slack
     - setup -2.324 ns at ss (lane 0's ``drain_product[20]`` into the ensemble, through ``load_slew20470``, a clkbuf_1 driving 0.663 pF with 12.3 ns of slew); output setup -0.002 ns at ``scan_out[5]``; hold -0.580 ns at ss, -0.449 ns at tt, -0.302 ns at ff from ``u_normalizer.shifted[18]`` to ``shifted[25]``'s scan input
   * - clocks
     - slew 1,210 ps at tt at 20 clock pins (``u_normalizer.shifted[25]_reg`` and its leaf), against 150 ps; port skew passed
   * - electrical
     - 528 slew misses at ss (worst 12.67 ns at that buffer), 31 capacitance misses
   * - power, IR drop
     - 114.9 mW on the workload, 57.8 mW of it the SRAMs (estimate); 0.69% static drop (estimate)

The project's scripts on run 44: scan shift passed on the routed netlist
(eight chains, 895 cycles), the four-state reset check passed, the capture
check passed at both corners (243 read-data bits of 8 macros), the
floorplan check passed (9 of 9), and the clock-tree check failed: clk_core
skew 1.314 ns at ss and 0.580 ns at ff, insertion 3.734 to 5.048 ns at ss,
the latest sink being ``u_normalizer.shifted[25]_reg``; the port registers
lie within 0.391 ns at ss.

In the repair session the legalizer moved one new cell by 247.5 um (the
release build's ECO: 249.3 um). The repair puts buffers on a net's Steiner
tree, which runs straight over the macros that the route goes around; a
buffer that lands on a macro is legalized out to the nearest row, far from
the loads that it was sized for. The ECO now costs its nets by placement
estimates, so such a buffer is at least sized for the wire (commit
``c013e23``); where it stands is not yet controlled.

The release build
-----------------

``make signoff THREADS=8`` in a fresh clone with an empty build folder
(commit ``3fca582``, brought up to ``c013e23`` between stages for the ECO
fixes) repeated run 44 exactly through the detailed route: the same synthesis
netlist, the same legalized HPWL after global placement (1,826,784.6 um), and
the same violation count at every one of the twelve router passes. Its
antenna rounds ran in the route stage's own session. Its ECO, with placement
estimates under the SPEFs, repaired 392 slew misses and the antenna net (75
buffers, 285 cells resized; one new cell legalized 249.3 um away), routed the
changed nets to 0 violations in nine passes, added 96 diodes in one antenna
round and routed again to 0, and then, extracted at the three corners:

::

   corner   check    WNS (ns)
   slow     setup     +0.091
   slow     hold      +0.328
   fast     setup     +2.845
   fast     hold      +0.043

with 301 pins still over the 0.5 ns slew limit by the flow's report (worst
5.14 ns, in the normalizer). Its finish stage and sign-off were still
running when this record was written.

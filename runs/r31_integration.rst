Runs 31 and 33 to 37: the new quad B through global route and into detailed routing
===================================================================================

These runs put the changes of runs 30 and 32 together on the full netlist,
each from its own build folder: quad B's swapped columns, the north macro row
one met3 track lower, the normalizer's two-stage carry-save tree, and, from
run 33 on, the clock trunk and the SRAM launch taps. Runs 34 and 36 are the
final revision's first passes through the same flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision, change, commit, threads
     - After the tree, setup ss / hold ff (ns)
     - Global route before repair: overflow (router's total; gcells by region), setup ss / hold ff (ns)
     - After repair: overflow, setup ss / hold ff (ns)
     - Result
   * - 31
     - base; quad B swapped, north row lower, two-stage tree (``53a79d7``), 4 threads, route at 8
     - +0.485 / +0.046
     - 104 (12 over the north macros, 1 in quad B's data channel); +0.190 / -0.289
     - 114; +0.085 / -0.161
     - routed in detail, stopped after nine passes (below)
   * - 33
     - base; 31 with the clock trunk (``8c13305``), 4 threads
     - +0.463 / +0.047
     - 121 (60 in quad B's address channel, 17 over macros); +0.303 / -0.349
     - not read
     - stopped; cells in quad B's address channel (below)
   * - 34
     - final; as 33 (``f3d9d50``), 3 threads
     - +0.949 / +0.051
     - 246 (185 in quad B's address channel); -1.405 / -0.646
     - not read
     - stopped
   * - 35
     - base; 33 with quad B's address channel held to 30% beside the spine (``049daee``), 4 threads, route at 8
     - +0.242 / +0.043
     - 41 (11 over the north macros); +0.455 / -0.028
     - 81 (12 over the north macros); +0.353 / -0.003
     - routed in detail (below)

Run 31's global route left 12 gcells over the north macros, each with
capacity 0 and a single tied second-port net (``addr1`` and ``csb1`` on the
outer faces), and one in quad B's data channel. The outer faces now leave
0.79 um of their cells, against 0.11 um in run 30 (29 gcells). We routed it
in detail anyway, because the space beside those pins is there and the
global router counts the pins inside the macro's cell. The route converged
but slowly:

::

   pass       0      1      2      3     4      5      6      7      8     9
   violations 38,043 24,938 23,756 7,809 3,077  1,759  1,379  1,240  1,120 978

After pass 8, 278 of the 1,120 were met1 shorts and 232 met4 minimum-area
markers at the SRAM data pins. By place, 142 lay in quad B's address channel
at x 1,500 um, beside the spine, and 121 in quad B's data channel at y 400
um. We stopped it at pass 9 for run 35, which no longer has the first
cluster.

In runs 33 and 34 the global route overflowed in quad B's address channel
between the spine and the transit part (x 1,483 to 1,532 um), on nets of the
lanes and the normalizer. With W4 and W5 beside the spine, quad B's transit
part starts past their address pins, so 210 um of the channel beside the
spine had no density limit in global placement, and the placer filled it.
Run 31 had not, by chance of placement. Global placement now holds the
address channels to 30% everywhere outside the spine and the transit parts
(commit ``049daee``). Run 35 then had no overflow in any channel before or
after repair.

.. image:: images/r35_congestion.png
   :width: 600

Run 35's global route. The only overflow left is the row of tied pins along
the north macros' outer faces. Runs 35 and 36 route and repair with the ECO
script of commit ``3089b99``, copied into their checkouts before their ECO
stage.

The clock tree of run 35, by ``scripts/check_clock_tree.tcl`` on placement
estimates: clk_core skew 0.835 ns at ss and 0.362 ns at ff, mean insertion
3.953 ns at ss, the port registers within 0.191 ns of their mean at ss. The
latest sinks are the normalizer's operand registers behind its clock gate.
The SRAM launch registers sit within 0.46 ns of ``clk0`` at ss, and every
SRAM input meets hold before repair (+0.565 ns at ss and +0.193 ns at ff at
worst).

Run 34, the final revision on run 33's flow, missed setup by 1.405 ns at ss
before repair, from the peak fit's state register through the ensemble into
the normalizer's address, over two nets of 0.43 and 0.64 pF. Its placement
had the same cells in quad B's address channel. Run 36 repeats it on run
35's flow (commit ``049daee``, 3 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35, base
     - Run 36, final
   * - Utilization after the tree
     - 41.8%
     - 45.3%
   * - After the tree, setup ss / hold ff (ns)
     - +0.242 / +0.043
     - +1.199 / +0.048
   * - Global route before repair: overflow, setup ss / hold ff (ns)
     - 41; +0.455 / -0.028
     - 94; -5.043 / -0.817
   * - After repair: overflow, setup ss / hold ff (ns)
     - 81; +0.353 / -0.003
     - 87 (34 in the spine, 30 over macros); -2.495 / -0.037

The final revision's worst path after repair runs from the normalizer's state
register to ``u_peak_fit.ratio_low_reg``, which the placer put in the spine
at (1,267, 185) um, beside the register file whose rejected-vector counter
it feeds, while 1,433 of the peak fit's 1,620 cells stand in quad B's data
channel. The path crosses the address channel on a chain of five
``buf_16`` wire repeaters and ends on a 0.66 pF net (2.08 ns in its last
buffer). The next misses are lane 0's product registers (-1.44 ns), where
the logic that synthesis shares between lanes 0 to 9 sits in quad B's data
channel again. The final revision's layout is therefore not closed. A
register stage between the peak fit's flags and the register file, or the
flags held in quad B's data channel, are the next things to try.

.. image:: images/r36_congestion.png
   :width: 600

Run 36's global route after repair: 34 gcells at the spine's north end and
30 over the macros, most of them the tied pins along the north faces.

Run 35's detailed route (8 threads, commit ``049daee``) converged faster
than run 31's:

::

   pass       0      1      2      3     4     5     6    7    8
   violations 33,952 22,120 20,786 5,990 1,772 1,096 844  722  654

After pass 8, 533 of the 654 markers sat on the SRAM data faces: 229
minimum-overlap markers on met4 exactly at the west faces of W2 to W5 (x
510.14 and 1322.50 um), and 304 met3 and met4 spacing markers at the faces
of W0, W1, P0 and P1. The data pins are met4 shapes 1.06 um deep at the face.
On W2 to W5 a met4 track ran along the face itself, so the access via's met4
overlapped the pin by 0.15 um. On W0 and W1 the track ran 0.36 um inside the
face, and the via's met3 came 0.19 um from the macro's obstruction, against
0.3 um. The router kept both kinds through every pass, so this route would
not have reached zero. Run 37 moves every column so that a met4 track runs
through the middle of its data pins (W0 and W1 0.75 um east, W2 to W5 0.39
um east, P0 and P1 0.29 um west; commits ``4a58968`` and ``c6d8a49``), and we stopped run
35 after pass 8.

Run 37 is run 35's flow on the aligned columns (commit ``c6d8a49``, 8
threads). Its global route matches run 35's: 43 overflow before repair and
39 after it, again only the 12 tied-pin gcells along the north faces, setup
+0.163 ns at ss before repair and +0.170 ns after it. Hold at ff went from
+0.046 ns before repair to -0.108 ns after it (TNS -0.295 ns), which the ECO
stage is to mend. Its detailed route (14 threads) was stopped after pass 6,
at the end of the session:

::

   pass       0      1      2      3     4     5    6
   violations 34,853 23,175 21,154 5,744 1,278 594  429

At pass 4 the met3 spacing markers at the data faces were gone (0 against
138 in run 35) and the met4 spacing markers fell from 179 to 55, but the
met4 minimum-overlap markers stayed, 326 of them, now at the new face
positions (x 428.57, 510.53, 1322.89 and 1896.97 um), each 0.22 x 0.19 um at
the face edge of a data pin. So the track alignment cured the spacing
markers and not the overlap ones, whose cause is not found yet.

.. image:: images/r37_congestion.png
   :width: 600

Not run on these: extraction, sign-off, and the antenna rounds, ECO and
finish of runs 31, 35 and 37.

Runs 46 and 47: release builds of both revisions on a new machine
===================================================================

The build folders of runs 41 to 45 were lost with the machine they were on.
Run 46 is ``make signoff THREADS=8`` for the base revision in a fresh clone
with an empty build folder (commit ``ba296fb``, whose flow inputs are those
of ``c013e23``), and run 47 is ``make final VARIANT=final THREADS=6`` for the
final revision beside it (same commit). Both were brought up to the later
ECO scripts between stages, as below. This machine ran the stages about 1.3
to 1.6 times slower than the one of run 44.

Run 46, base revision, to the routed database
---------------------------------------------

Run 46 repeated run 44 exactly up to the ECO stage: the same synthesis
netlist, the same legalized HPWL after global placement (1,826,784.6 um,
+7%), the same slack after the tree (setup +0.416 ns at ss, hold +0.042 ns
at ff) and after global-route repair (+0.224 ns, +0.056 ns), the same
overflow (20 gcells, all over the macros at tied second-port pins; no
channel overflows) and the same router counts pass by pass:

::

   detailed route      34197 22336 20929 5511 1392 457 234 154 130 71 18 0
   antenna round 1     446 nets: 9741 2774 2241 931 503 429 328 180 133 120 83 12 0
   antenna round 2     28 nets: 1576 328 253 113 84 52 52 0
   left                1 antenna net (an SRAM address net with its diodes in place)

Utilization after the tree is 41.9% (525,771 um2 of cells, taps included,
in 1,255,605 um2 that the macros leave free; 85,899 cells).

Stage times at 8 threads on this machine: synthesis 111 s, floorplan 16 s,
global placement 1,230 s, repair and legalization 45 s, scan stitching
77 s, clock trees 150 s, global route 1,828 s, detailed route with the
antenna rounds 8,256 s.

The ECO stage in rounds
-----------------------

Run 44's release build ended its one ECO round with 301 pins over the 0.5
ns slew limit. The stage now runs in rounds (``flow/vfe/eco.sh``), each
repairing on the parasitics that the round before it extracted, until a
round finds nothing to repair or three have run. Within a round:

- the antenna buffer for a net that the route stage's diodes left over the
  ratio, held inside the core;
- ``repair_design`` and ``repair_timing`` twice, each time followed by the
  move of every new cell that landed on a macro or its halo to the side of
  that macro nearest to the pins that it connects to, and by legalization
  with every other cell locked;
- for what ``repair_design`` leaves, a buffer where the route halves. On
  run 46's first round it left 18 pins over the limit: repeaters whose
  routes go round a macro (``net19967``: its driver at (953, 170) and its
  load at (496, 437) on either side of quad A's east column, 720 um apart
  on the Steiner tree and about 1,260 um round the macro through the
  address channel), lane 0's shared nets across W5 (``net20130``, 0.77 ns),
  overloaded drivers, and clock nets at 0.50 to 0.51 ns behind
  ``clkbuf_16`` drivers, where no stronger cell exists. A data net over the
  limit at its driver gets a buffer beside the driver; one over the limit
  at its loads gets a buffer at the free spot that halves the route, with
  the way round a macro counted (for ``net19967``, at (724, 703) in the
  address channel); a clock net gets a twin of its driver for the farther
  half of its loads, or, with one load, a repeater of the same cell where
  the route halves. Tried on round 1's repaired database (placement
  estimates for the changed nets, the SPEFs for the rest): 10 nets split,
  no pin left over the slew or capacitance limit.

Round 1 ran before the last step existed; rounds 2 and 3 ran with it.

Round 2 stopped once, in the new step, on an SRAM pin (``wmask0[2]``)
whose bus index had been escaped along with the instance's brackets
(commit ``1a54421`` fixes it), and was started again by hand at round 2
from round 1's database and SPEFs (``ECO_FIRST_ROUND=2``). The ECO of run
46 is therefore not one from a clean checkout. Figures by the flow's own
reports, extracted at the three corners after each round:

.. list-table::
   :header-rows: 1

   * - After
     - Setup ss (ns)
     - Hold ss / ff (ns)
     - Slew / capacitance misses
     - Antenna nets
     - Changes
   * - the route stage
     - +0.180 (read at the start of round 1)
     - +0.368 / +0.055
     - 410 / not read (the release build of run 44)
     - 1
     -
   * - round 1
     - +0.123
     - +0.329 / +0.053
     - 299 / 10
     - 0
     - 392 slew misses repaired on the estimates (285 cells resized, 75 buffers), 40 new cells moved off the macros, 1,041 nets routed again (0 violations), 48 nets given diodes
   * - round 2
     - +0.002
     - -0.874 / -0.394
     - 113 / 1
     - 0
     - 186 slew misses on the SPEFs (109 cells resized, 19 buffers), then 22 nets split: 11 buffers beside overloaded drivers, 5 at the halving spot of a long data net, a twin of the quad B tap's root driver, and repeaters on 5 long clock wires; 416 nets routed again (0 violations), 15 nets given diodes

Round 2's hold miss is run 44's scan path again, ``u_normalizer.shifted[18]``
to ``shifted[25]``, now between leaves under the quad B tap, half of whose
subtrees the driver's twin took over. Round 3 repairs it with the rest.

Most of the slew left after round 2 sits on nets whose routes run many
times their Steiner length, which ``repair_design`` does not see, since it
costs its repairs by estimates:

- ``u_normalizer.scale[3]`` (2.94 ns): a ``sedfxtp_4`` and nine loads, all
  within 90 um in quad B's data channel, with 0.46 pF of wire;
- ``net14347`` (3.15 ns): a ``clkbuf_16`` at (1515, 719) and three loads
  at (1315, 600 to 630), with 0.59 pF of wire;
- ``net20406`` (W5's ``wmask0[0]``, 2.91 ns at the pin, 2.18 ns at its
  diodes): a ``clkbuf_16`` 166 um from the pin, with 17 antenna diodes and
  0.51 pF of wire.

Round 3 (same scripts as round 2) found 108 slew misses on the SPEFs (40
cells resized, 5 buffers, 22 hold buffers), split 20 nets (a ``clkbuf_16`` for ``clkbuf_8`` at the normalizer's leaf
126, twins and repeaters on nets that it took for clock nets, buffers
beside drivers) and routed 206 nets again, with 7 nets given diodes. It
fixed the hold miss (+0.033 ns at ss, -0.080 ns at ff) and took the slew
misses to 47, but the rerouted net of ``u_normalizer._956_`` (an
``o21ai_2``) came out with 0.445 pF of wire and 7.8 ns of slew, and setup
fell to -0.808 ns at ss (``back_shift[0]`` to ``shifted[0]``, five
endpoints under -0.4 ns).

The split step also took data nets driven by ``clkbuf_16`` repeaters for
clock nets (``net14347``, W5's mask net), since it judged them by the
driver's cell. Commit ``c012626`` judges a clock net by whether it reaches
a clock pin, and adds to the split list every net that the extraction put
over the limit and the repair left as it was. Round 4 (by hand,
``ECO_FIRST_ROUND=4 ECO_ROUNDS=4``, on ``c012626``) and a sign-off run on
round 3's database (finish stage and GDS in a separate folder, same
commit) ran side by side; the final revision's detailed route was stopped
at pass 18 (750 violations; 253 at pass 17) to give them its cores.

Round 4 (on ``c012626``) found 75 slew misses on the SPEFs (16 cells
resized, 3 buffers, 20 hold buffers), added 5 pins that the repair had
left, split 13 nets (among them a twin for the normalizer's leaf 126, which
that commit still made for a clock net) and routed 127 nets again, with 3
nets given diodes. After its extraction, by the flow's report: setup
+0.037 ns at ss, hold +0.368 ns at ss and +0.055 ns at ff, 26 slew and 2
capacitance misses, 0 antenna nets. The slew left is again on nets that
came out of the router long, around (1,800, 350 to 480) in quad B's data
channel, where the normalizer's logic meets P0's and P1's data pins:
``u_normalizer._956_`` to ``_960_`` (5.30 ns) and the split buffers put
there. Rounds 1 to 4 took 3,960, 4,442 (rounds 2 and 3 together) and
2,056 s.

.. list-table:: Run 46's ECO rounds, by the flow's reports after each round's extraction
   :header-rows: 1

   * - Round
     - Setup ss (ns)
     - Hold ss / ff (ns)
     - Slew / capacitance misses
   * - before
     - +0.180
     - +0.368 / +0.055
     - 392 found by the repair at its 20% margin
   * - 1
     - +0.123
     - +0.329 / +0.053
     - 299 / 10
   * - 2
     - +0.002
     - -0.874 / -0.394
     - 113 / 1
   * - 3
     - -0.808
     - +0.033 / -0.080
     - 47 / 1
   * - 4
     - +0.037
     - +0.368 / +0.055
     - 26 / 2

Round 4's database still holds round 1's open antenna net (below), so it
was not taken to sign-off.

Sign-off on round 3's database
------------------------------

The finish stage, the GDS and ``signoff run signoff/vfe.toml -j 6`` ran on
round 3's database in a separate folder (commit ``c012626``; the pending
rows then named run 46's round 2). Besides the open items, three checks
failed that had passed on run 44:

- routing (opens), LVS (opens) and parasitics (no or partial parasitics at
  all three corners) on one net, ``eco1_antenna_net_020393``, the net of
  round 1's antenna buffer to ``u_window_bank[4].address[3]_reg/D``. The
  buffer had been inserted before the incremental global route started, so
  its net got no guide (0 guides in round 1's repaired database, read
  back) and detailed routing, which counts no violation for a net that it
  does not route, left it in two pieces. Commit ``a47d99a`` inserts the
  antenna buffer after the incremental global route has started, and the
  repair session now stops if any net that it is to route again has neither
  wire nor guide.
- slack: setup -0.810 ns at ss (``back_shift[0]`` to ``shifted[0]``, through
  round 3's rerouted net of ``u_normalizer._956_``, 445 fF); hold -0.070 ns
  at tt and -0.082 ns at ff from P1's read data (``read_product[1]``) into
  ``port_product[6]``'s scan input, 13 endpoints at ff.
- clocks: slew 1,393 ps at tt at ``u_normalizer.shifted[25]_reg`` and 21
  more clock pins of the normalizer's leaf 126. The same register led run
  44's clock-slew miss, and in run 46 its clock pin read 2.18 ns at ss
  after round 1 already, so the cause is that leaf's route, not one ECO:
  run 44's record blamed its ECO for it, wrongly.
- electrical: 47 slew misses at ss (worst 7.99 ns behind ``_956_``) and
  one capacitance miss (``_956_``'s output, 445 fF).

Passed: lock, design, size, bench, structure, antenna, crossings,
placement, equiv, coverage, grid, corners, macros, constrained,
exceptions, SDC, power (115.17 mW on the workload, an estimate resting on
the SRAM's typical view), gatesim, IR drop (estimate), RTL, mutants and DRC
(the KLayout deck on the GDS, 1,431 s; density not checked). Verdict:
SIGNOFF FAIL, 23 passed; failed routing, LVS and parasitics; open slack,
clocks, electrical and record.

The project's scripts on the same database: scan shift passed on the
routed netlist (eight chains, 895 cycles); the floorplan check passed (9
of 9); the capture check failed at P0 and P1 (-0.372 ns at ss, -0.048 ns
at ff), whose capture clock nets the ECO's clock edits of rounds 2 and 3
had changed; the clock-tree check failed: clk_core skew 1.527 ns at ss and
0.678 ns at ff, insertion 3.560 to 5.087 ns at ss (the latest sink
``shifted[25]_reg``), port registers within 0.334 ns at ss and 0.121 ns at
ff. Commit ``e2ba1f4`` leaves clock nets out of the ECO.

Run 47, final revision
----------------------

Run 47 repeated run 43 through global routing: after the tree setup
+0.376 ns at ss and hold +0.045 ns at ff; after global-route repair setup
-0.368 ns (``scan_out[6]``), hold -0.232 ns at ff and 353 overflow (126
before repair; 199 gcells over the macros, 73 in the spine, 29 in quad B's
data channel, 4 in quad B's address channel, 3 in the die margin), 45.0%
utilization after the tree (565,180 um2, 89,760 cells). Its detailed route
started from 46,509 violations, against the base's 34,197, and fell more
slowly: 1,297 after eleven passes, 253 after seventeen, then 750 at the
eighteenth, where it was stopped to give its cores to run 46's last ECO
round and sign-off. The run did not reach its antenna rounds.

Where the long routes come from
-------------------------------

The nets that the router takes many times their length in run 46 lie in
quad B's data channel between W4 and P0, around (1,740 to 1,900, 300 to
520). Read from the databases (standard-cell area over the window's area,
filler left out):

.. list-table::
   :header-rows: 1

   * - Database
     - Window (1,740 to 1,900, 300 to 520)
     - South half of quad B's data channel (y 13 to 697)
   * - after the tree
     - 67.2% (3,013 cells: normalizer, ensemble and peak fit)
     - 55.7%
   * - after ECO round 4
     - 71.6% (3,130 cells)
     - 58.6%

The mouth blockage of global placement holds quad B's data channel to 40%
only within 200 um of the address channel (y 497 to 697 in the south
half), and the normalizer's home region fills the stretch just south of it
up to the placement target. A block of this kind here routed clean at a
final 68% and not at 74%; the window stands between the two after the
tree and past 70% after the repairs. The next run holds that stretch
lower in global placement, judged at global route by the router's paths
there (the wire length of the normalizer's nets against their Steiner
length), and takes the ECO from there with the fixes above.

Run 48: the ECO again, with the fixes
-------------------------------------

Run 48 took run 46's routed database into the ECO stage once more, from
round 1, on commit ``a47d99a`` (antenna buffer after the incremental
global route starts, the check for nets without a guide, clock nets left
out). Round 1 inserted the one antenna buffer, which the check found
routed globally this time, repaired on the estimates as run 46's round 1
had (40 new cells moved off the macros), split 5 data nets, left the quad
B tap's clock net to the clock-tree stage, and routed 1,051 nets again to
0 violations in nine passes; 54 nets then took diodes, and the antenna
rounds ended with 0 antenna nets. After its extraction, by the flow's
report: setup +0.104 ns at ss, hold +0.332 ns at ss and +0.050 ns at ff,
246 slew and 7 capacitance misses (run 46's round 1: 299 and 10). The
later rounds were stopped for lack of session time. On round 1's
database, after the finish stage, ``signoff run signoff/vfe.toml --only
routing,parasitics`` passed both checks (no open net; every loaded net
with full parasitics at the three corners), where run 46's round 1 had left
the open antenna net. LVS was not run on it.

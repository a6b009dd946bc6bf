Runs 52 and 54: the final revision's congestion at the crossing and in quad B's data channel
==========================================================================================

Run 47's global route of the final revision (run 43's flow) overflowed by
126 before its repair and 353 after it, against the base's 45 and 47, and
its detailed route had not converged after 19 passes (run 51: 253 at pass
17, 750 at 18, 355 at 19). Read from run 47's reports and databases before
these runs:

- Capacity-0 gcells carry 210 of the 300 overflowing gcells after repair,
  and nine nets carry 190 of those: nets between the spine's south-east
  corner (x 1,290 to 1,316, y 560 to 660) and cells of lane 14 and the
  normalizer in quad B's address channel beside W5 (x 1,330 to 1,412,
  y 700 to 736), which the router takes across W5's north-west corner,
  and three ``drain_product`` nets across W4's south-west corner. Among
  them are the normalizer's gated clock (``clknet_4_1_0``, whose driver
  stands in quad B's data channel and whose six leaf buffers stand in the
  spine, x 1,227 to 1,298) and repair buffers (``net20337``,
  ``net15792``).
- Run 51's router report after pass 16 holds 253 markers: 153 met1 and
  met2 shorts and spacing markers in the south of quad B's data channel
  (x 1,700 to 1,900, y 100 to 300: the peak fit's divisor and remainder
  nets and the normalizer's), 66 at W5's north-west corner
  (``drain_product`` wires across the macro's obstruction), and 26 on the
  spine's west side at the crossing.
- Standard-cell area after the place stage, base (run 46) against final
  (run 47): the spine holds 381,076 um2 against 347,935 (+33,141: the tile
  loader's per-pair energy records +14,591, the sequencer +12,773, the
  register file +4,204), 63% of its area. Quad B's data channel holds
  about the same (84,547 against 83,374 um2), but packed tighter in its
  south: 73.7% of the rows in y 100 to 300 and 74.8% in y 300 to 500
  against 63.8% and 70.7%, at the final's global placement density of
  0.82 against 0.75. The channel's north end (y 1,300 to 1,547) holds
  under 2%.

Run 52: repair buffers taken off the macros before legalization (rejected)
---------------------------------------------------------------------------

The global-route stage's repair puts buffers on the straight line between
pins, some over a macro, and legalization takes them to the nearest free
row. Run 52 (final revision, run 47's clock-tree database, 4 threads) took
each new cell over a macro or its halo to the macro's side nearest to its
pins before legalization, as the ECO stage does. 122 cells moved, most of
them repeaters of long nets over the macros' outer rows, which went to the
address channel or the data channels: ``wire20261`` from (1,361.6,
1,547.7) to (1,361.6, 854.0), ``wire20290`` from (1,742.5, 29.9) to
(1,307.8, 29.9).

.. list-table::
   :header-rows: 1

   * - After repair
     - Run 47
     - Run 52
   * - Overflow (router's total)
     - 353
     - 511
   * - Spine / over the macros / quad B's data channel
     - 73 / 199 / 29
     - 103 / 286 / 44
   * - Setup at ss, hold at ss and ff (ns)
     - -0.368, -0.221, -0.232
     - -0.344, -0.070, -0.164 (TNS -5.559 at ff)

The moved repeaters crowd the channels that the crossing already fills,
and the nets across the macro corners stay. The stage's legalization is
left as it was; the change was never committed.

Run 54: the final's placement target in the spine only (rejected)
-----------------------------------------------------------------

Runs 42 and 43 raised the final's global-placement density from 0.75 to
0.82 so that the lane logic that synthesis shares (named after lane 0)
stays in the fuller spine. The target applies to the whole core, so it
also packed quad B's data channel tighter than the base's. Run 54 (branch
``run54-final-spine-density``, commit ``26982d1``; final revision from
synthesis, 6 threads) kept 0.82 for the spine and held the rest of the
core to the base's 0.75: the channel and mouth blockages scaled by 0.75 /
0.82 (30% to 27%, 40% to 37%), and partial blockages of 91% over the rest
of quad B's data channel.

After the place stage the south of quad B's data channel stood at 63 to
73% (from 71 to 80%), but the normalizer moved 4,025 um2 out of the channel
and 5,339 um2 into the spine (the spine +9,939 um2 in all); the channel's
north end stayed empty. The global route before repair overflowed by
4,322 (4,087 over the macros), with setup -1.461 ns and hold -2.254 ns at
ss: the peak fit's clock reached ``u_peak_fit.remainder[5]_reg`` at 8.02 ns
against 3.74 ns at its launch, its tree's nets taken over the macros. The
run was stopped there. It repeats what run 49 showed in the base: a limit
on quad B's channel sends the normalizer into the spine, not north.

Run 55: the tile loader in quad A's address channel (rejected)
--------------------------------------------------------------

The final's growth in the spine is the tile loader's per-pair energy
records (14,600 um2), the sequencer's (12,800) and the register file's
(4,200). The loader reads the tile pins on the west edge, and its part of
quad A's address channel held 18,800 um2 in both revisions, at that
channel's 30% limit. Run 55 (branch ``run55-final-loader-channel``, commit
``2b584a2``; from synthesis, 6 threads) let the channel west of quad A's
transit part take 45%, and set the target to 0.79, where the rule that gave
0.82 (the target in proportion to the spine's cell area) puts it once the
records leave the spine.

The records did not leave: the loader gained 2,488 um2 in quad A's address
channel and the window banks 2,525 (their launch registers), the spine lost
only 4,442 um2 (the loader 1,628, the window banks 2,644) and stayed near
62%. At the lower target lane 0 spread again: the global route before
repair overflowed by 336 (run 47: 126), with setup -2.853 ns and hold
-1.735 ns at ss. Stopped.

Where this leaves the final revision
------------------------------------

Five placements of the final have now been judged at global routing (runs
42, 43, 50, 54 and 55), and one repair change (run 52). The best remains
run 43's flow (run 47: 126 before repair, 353 after, detailed route at 253
markers after 17 passes). Each density change moves the same cells between
the spine, quad B's data channel and the crossing between them; none
lowers the demand, which is 33,000 um2 more logic in a spine already at
57%. What the next attempt addresses is that demand: synthesis merges
logic across the 20 lanes (the cells named after lane 0 with a net to
every lane), and the final's per-pair energy records are two buffers of 8
pairs. The first is a synthesis setting that changes both revisions and
takes the base through the flow again; the second is the final's RTL
alone.

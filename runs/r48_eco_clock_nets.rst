Run 48: the ECO rounds on run 46's routed database
===================================================

Run 48 takes run 46's routed database (the base, the same as run 44's
through the route stage) through the ECO stage with the fixes that run 46
called for. Its first round (commit ``a47d99a``) is in
``r46_release_build.rst``: setup +0.104 ns at ss, hold +0.050 ns at ff, 246
slew and 7 capacitance misses by the flow's extraction, 0 antenna nets,
and sign-off's routing and parasitics checks passed on it.

Sign-off's timing on round 1
----------------------------

``signoff run signoff/vfe.toml --only slack,clocks,electrical`` on round
1's database, after the finish stage:

- slack: every item passed in both modes at every corner (setup +0.033
  ns, hold +0.042 ns, sign-off's figures); the check failed only because
  the pending row ``vfe:slack`` had nothing left to cover.
- clocks: 16 of 5,435 clock pins over 150 ps at tt, all on W2's capture
  net ``u_window_banks.u_window_bank[2].u_sram.u_macro_capture_1_net``
  (163.59 ps at ``capture[0]_reg``); port skew passed. The net's driver is
  a clkbuf_16 with 0.149 pF, 0.101 pF of it wire: the 16 capture registers
  in a column of 190 um and a branch of about 250 um to the macro's clock
  and address buffers. Its output is at 162 ps already, so the whole net
  is slow, not its far end. The normalizer's leaf 126, run 46's worst
  (1,393 ps), read 0.045 pF and no miss.
- electrical: 246 slew misses at ss (worst ``u_normalizer._4135_/B``,
  5.24 ns, a driver in the spine at the address channel with its loads in
  quad B's data channel), 7 capacitance misses, and the quad B tap's root
  net at 0.504 ns against 0.5 at its four loads.

The project's scripts on the same database: the read capture check passed
at both corners (margins 0.376 ns and more at ss, 0.089 ns and more at
ff); the clock-tree check read clk_core's skew at 0.949 ns at ss
(insertion 3.745 to 4.693 ns, latest ``u_normalizer.tree_rows[4][37]_reg``)
and 0.339 ns at ff, port registers within 0.360 and 0.133 ns.

Round 2, first attempt
----------------------

Round 2 (commit ``6dce40c``, the same ECO scripts) took the slew misses
to 174 and the capacitance misses to 2, but its extraction read hold at
-0.927 ns at ss and -0.408 ns at ff: ``u_normalizer.shifted[18]_reg`` to
``shifted[25]_reg``'s scan input, with the capture clock 1.82 ns after the
launch clock. Comparing the databases of rounds 1 and 2, the repair had
resized 16 registers, five of them moved by the legalizer, among them
``u_normalizer.scale_zero_reg`` on the normalizer's leaf 126. Every net of
a changed cell is routed again, so leaf 126 was rerouted through quad B's
data channel and came out long, as in run 46's rounds, whose 1,393 ps of
clock slew at ``shifted[25]_reg`` had the same origin; run 46's record had
put it down to the route stage.

Fixes
-----

- Cells on clock nets (registers, clock gates, tree buffers, macros:
  6,381 cells) keep their masters: after each repair pass, any of them that
  the repair resized gets its master back before legalization (commit
  ``a2408e9`` held them with dont_touch instead, and round 2's repair
  stopped at once with RSZ-3006, since no buffer may go before a
  dont_touch load; the restore is commit ``301a0c8``). No
  clock net is then routed again except by the next item.
- Clock pins over 150 ps at tt: ``eco_clock.tcl`` reads the round's
  database with the typical Liberty and SPEF, and the round gives each such
  net a twin of its driver on the same input, beside it, for the loads of
  the farther of two groups (commit ``45efcab``). On round 1's database the
  twin of W2's capture driver takes the branch to the macro's clock and
  address buffers, and the original keeps the 16 capture registers.
- A stage resumed at round N extracts round N-1's database again, since
  the folder's SPEFs may be a later round's (commit ``35fcfff``): the first
  restart read round 2's SPEFs against round 1's database and was stopped.

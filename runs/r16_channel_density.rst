Run 16: placement density held down in the channels
====================================================

Run 15's crossing report showed that quad A's address channel carried 430
nets, not the 260 the plan expects, because the placer spread the reuse
network's crossbar and some lane logic into quad A's channels. Each crossbar
slot ORs words from all six banks, so a crossbar split across the transit
part sends partial terms as well as the captured rows through it. Fences
had failed in global placement (runs 09 to 12), so run 16 lowers the density
that the placer may use in the channels instead: partial blockages of 30%
over quad A's data channel and over both address channels outside the
transit parts, made before global placement and removed before legalization
(which took run 04's partial blockage as a hard one). Quad B's data channel,
which holds the normalizer, is left as it was. Everything else is run 15's
flow (commit ``31bdbaf``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - Nets across quad A's transit part
     - 430
     - 257
   * - Nets across quad B's transit part
     - 308
     - 343
   * - Slow setup after the tree (ns)
     - +1.041
     - +1.035
   * - Fast hold after the tree (ns)
     - +0.044
     - +0.045
   * - Utilization after the tree
     - 42.0%
     - 42.1%
   * - Global route overflow
     - 15,985
     - 3,768
   * - quad A address channel
     - 295
     - 0
   * - quad A data channel
     - 362
     - 0
   * - quad B address channel
     - 180
     - 4
   * - quad B data channel
     - 0
     - 151
   * - spine
     - 57
     - 31
   * - over the macros
     - 13,852
     - 3,485

Quad A is now clean. Its transit part carries the captured rows, the bank
addresses and write data and the loader's nets, as planned::

    transit x 719.80 to 926.68 um: 257 nets, 7 of them clock
         65  u_window_banks (captures) -> u_reuse_network
         63  u_window_banks (captures) -> (buffers)
         43  u_window_banks -> (buffers)
         35  u_tile_loader -> u_tile_loader

.. image:: images/r16_congestion.png
   :width: 600

What overflows is quad B's inner column: straight guides over P0 from the
lower half of quad B's data channel to the spine, and guides over W4 from the
channel crossing, with 151 in the data channel itself. Quad B's transit part
now carries 59 lane nets and 22 normalizer nets that join cells on both sides,
so part of the normalizer, which fills about 45% of its channel, now sits
in the spine. R9 is not met yet (4 in quad B's address
channel). Global-route slack before repair is -1.181 ns setup at ss and
-0.678 ns hold at ff. Detailed routing of this run was started and stopped
for CI, so there is no routed figure.

Run 17 added a 55% partial blockage over quad B's data channel as well. It
pushed the normalizer and the ensemble out of their channel instead: 522 nets
crossed quad B's transit part on the clock-tree database (117 normalizer to
normalizer, 60 ensemble to ensemble), against 343, so it was stopped before
global routing. Quad B needs the opposite, its own units held in the channel
and the lanes kept out, which is the next step.

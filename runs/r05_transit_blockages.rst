Run 05: hard blockages over the transit part of the address channels
====================================================================

Run 03b overflowed over the macros beside the spine, and its address channel
in quad A was full of cells. Run 05 kept the cells out of the part of each
address channel that only carries nets between the spine and the quad's data
channel: a hard placement blockage from 25 um past the last address pin of the
inner macros to the spine edge (x 719.80 to 926.68 in quad A, x 1267.30 to
1474.18 in quad B), with the taps in it removed. The netlist is that of the
RTL before the review fixes. The run was the first through the new scan,
clock-tree and global-route stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
     - Time (s, 8 threads)
   * - global placement
     - (timing-driven, legalized)
     -
     - 1,866
   * - repair, legalization
     - +2.722
     - +0.004
     - 90
   * - scan stitching
     -
     -
     - 46
   * - clock tree, repair
     - +0.038
     - +0.038
     - 196
   * - global route, before repair
     - -2.958
     - -1.293
     - about 1,400

Global routing overflowed by 25,007, more than run 03b's 20,246::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            162310        117857           72.61%             5 /  1 / 13258
    met2            177611        135281           76.17%             1 /  5 / 5822
    met3            185139         85944           46.42%             7 /  1 / 4609
    met4            122127         50188           41.09%             1 /  4 / 1318

.. list-table::
   :header-rows: 1

   * - Region
     - Run 03b
     - Run 05
   * - quad A address channel
     - 1,017
     - 647
   * - quad A data channel
     - 315
     - 580
   * - quad B address channel
     - 100
     - 327
   * - quad B data channel
     - 95
     - 89
   * - spine
     - 53
     - 95
   * - over macros
     - 16,874
     - 18,737

.. image:: images/r05_congestion.png
   :width: 600

The blockages emptied the transit parts, but the nets that have to cross them
did not fit. Counting the nets of the clock-tree database with pins on both
sides of each transit part gives 453 in quad A and 323 in quad B, against
about 300 horizontal tracks in a 102.3 um channel (met1 at 0.34 um pitch with
0.45 taken off, met3 at 0.68 um pitch with 0.10 taken off). Fewer than 260 of
the quad A nets are the ones the plan expects there (read data 128, write
data and masks 36, addresses and controls 44, the tile input 50). The rest
join logic that the placer put in quad A's data channel to logic in the
spine. The cells outside the spine come to 184,000 um2 at the spine's density
of 0.68, so the channels fill with logic and those nets cross the transit
part. The over-macro overflow is the nets that found no track there.

Global-route repair was then stopped after 45 minutes without an iteration
report, since each repaired net is rerouted around the macros. The stage now
skips that repair while routing overflows. Not checked in this run: detailed
routing, antennas, extracted timing.

Next: take the logic other than the port registers out of quad A's data
channel (run 07), and weigh a taller address channel against the outline rule.

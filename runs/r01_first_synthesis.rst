Run 01: first synthesis of the full RTL
=======================================

The whole base RTL (commit ``eb5adfa``, 20 lanes) was synthesized with
``make synth`` at 12.5 ns against the ss_100C_1v60 library, with the delay
script and no adder map. Counts from ``build/base/synth/reports/cells_per_unit.txt``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic cells
     - Flip-flops
     - Planned cells
   * - correlator (20 lanes)
     - 39,126
     - 2,426
     - 21,000
   * - normalizer and peak fit
     - 11,182
     - 659
     - 5,000
   * - tile loader
     - 3,185
     - 392
     - 1,500
   * - reuse network
     - 2,625
     - 814
     - 2,500
   * - window banks
     - 685
     - 301
     - 400
   * - ensemble
     - 1,056
     - 255
     - 1,200
   * - sequencer
     - 644
     - 148
     - 1,200
   * - registers, bridge, AHB slave
     - 776
     - 236
     - 1,500
   * - whole block
     - 59,291
     - 5,268
     - 35,500

The block has 64,546 cells and 397,550 um2 of standard cells. The count is
1.8 times the plan, but the area is the plan's: with taps it fills 42.1% of
the free core area, against the planned 42.5% for the base revision. The
difference is the mapping. The delay script that the 12.5 ns clock needs
builds adders and multipliers from many small cells, where the plan's
figures assume an area mapping. An area mapping of the front end gave about
990 cells per lane, which puts the 20-lane block near 33,000 cells.

Decision: the lane count stays at 20. Measured in the same terms as the
plan (area, or cells under an area mapping) the 20-lane design lands on the
planned size, and 10 lanes would halve the map rate for no gain in fit. The
size check allows 1.5 times the locked figure of 71,000 cells, so the count
passes it.

Batur-VFE integration
=====================

The vfe block is placed on the chip as one hard macro in sky130hd, a die of
2325.30 x 1561.28 um that holds the engine, its eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and its own supply grid. Signals
route inside the block on met1 to met4, and the supply grid takes met1, met4
and met5, so the chip cannot route anything across the block. The signal pins
sit on the west, east and south edges, and the supply pins on met5 at the
west and east edges. The north edge is free. The base revision and the final
revision (the vector quality gate) have the same outline, pins, supply grid
and constraints. They differ only in a few registers and in bits 31:28 of the
vector word.

The base revision is signed off: SIGNOFF PASS on run 70 (RTL of
``66b608a``), built with ``make signoff`` from a clean checkout, its ECO
stage started again by hand at round 4 after two fixes of the flow. Its
hand-off set, committed at ``db236b7``, is in ``handoff/base``. The final
revision is not signed off and has no hand-off set. Some tables below still
carry run 15's figures, from an older tree; each figure names the run that
made it, and Open items lists what is still missing.

Pins
----

The floorplan stage places every signal pin at a fixed pitch, bus bits in
rising order, centred on the mouth of the address channels (west and east)
or on the spine (south). The same script places the pins of both revisions,
which have the same ports. The positions below are pin centres, read from the
floorplan databases of run 31 (west and east) and run 37 (south, which moved
one met2 track east with the spine in run 37). The north macro row
moved one met3 track lower in run 31, so the west and east pins lie 0.34 um
south of the spans in Batur-VFE floorplan and power grid, section Pins, which gives the
positions asked of the pin placer before it snaps them to tracks. Each pin
reaches 1 um into the die from its edge.

West edge
~~~~~~~~~

Tile input, on met3, with pin shapes of 1.0 x 0.3 um from x = 0 to 1.0 um
(centre x = 0.50 um). Positions are y, from south to north.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - First (um)
     - Last (um)
     - Pitch (um)
   * - ``tile_data[0]`` to ``tile_data[31]``
     - in
     - 32
     - 746.30
     - 788.46
     - 1.36
   * - ``tile_tag[0]`` to ``tile_tag[15]``
     - in
     - 16
     - 789.82
     - 810.22
     - 1.36
   * - ``tile_valid``
     - in
     - 1
     - 811.58
     -
     -
   * - ``tile_ready``
     - out
     - 1
     - 812.94
     -
     -

East edge
~~~~~~~~~

Vector output, on met3, with pin shapes of 1.0 x 0.3 um from x = 2324.30 to
2325.30 um (centre x = 2324.80 um). Positions are y, from south to north.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - First (um)
     - Last (um)
     - Pitch (um)
   * - ``vec_data[0]`` to ``vec_data[31]``
     - out
     - 32
     - 757.18
     - 799.34
     - 1.36
   * - ``vec_valid``
     - out
     - 1
     - 800.70
     -
     -
   * - ``vec_ready``
     - in
     - 1
     - 802.06
     -
     -

South edge
~~~~~~~~~~

AHB-Lite, clocks, resets and scan, on met2, with pin shapes of 0.14 x 1.0 um
from y = 0 to 1.0 um (centre y = 0.50 um). Positions are x, from west to east,
at a pitch of 1.84 um throughout. The clock pins are in the middle of the
group, near the centre of the spine.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - First (um)
     - Last (um)
   * - ``hsel``
     - in
     - 1
     - 1026.49
     -
   * - ``htrans[0]`` to ``htrans[1]``
     - in
     - 2
     - 1028.33
     - 1030.17
   * - ``hwrite``
     - in
     - 1
     - 1032.01
     -
   * - ``hsize[0]`` to ``hsize[2]``
     - in
     - 3
     - 1033.85
     - 1037.53
   * - ``hready``
     - in
     - 1
     - 1039.37
     -
   * - ``haddr[0]`` to ``haddr[11]``
     - in
     - 12
     - 1041.21
     - 1061.45
   * - ``hwdata[0]`` to ``hwdata[31]``
     - in
     - 32
     - 1063.29
     - 1120.33
   * - ``hclk``
     - in
     - 1
     - 1122.17
     -
   * - ``hresetn``
     - in
     - 1
     - 1124.01
     -
   * - ``clk_core``
     - in
     - 1
     - 1125.85
     -
   * - ``rst_core_n``
     - in
     - 1
     - 1127.69
     -
   * - ``hreadyout``
     - out
     - 1
     - 1129.53
     -
   * - ``hresp``
     - out
     - 1
     - 1131.37
     -
   * - ``hrdata[0]`` to ``hrdata[31]``
     - out
     - 32
     - 1133.21
     - 1190.25
   * - ``scan_en``
     - in
     - 1
     - 1192.09
     -
   * - ``test_mode``
     - in
     - 1
     - 1193.93
     -
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 8
     - 1195.77
     - 1208.65
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 8
     - 1210.49
     - 1223.37

The functions of the ports are given in Batur-VFE interface, section Ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Scan shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 12.5 ns (80 MHz)
     - 50 ns (20 MHz)
     - 375 ps
     - 50 ps
   * - ``hclk``
     - 20 ns (50 MHz)
     - 50 ns (20 MHz)
     - 600 ps
     - 50 ps

In functional operation the two clocks are asynchronous, and the chip needs to
keep no phase or frequency relation between them. The only crossing is the
register bridge behind the AHB slave, where every path ends in a two-flop
synchronizer or in held data that a synchronized level qualifies. Those paths
are bounded to 12.5 ns and carry no hold check. The bridge's handling of a
short engine reset holds for an hclk period from 17.5 ns to 35 ns (Batur-VFE
plan, section Clocks, resets and modes), so hclk must stay within that range
while an access is in progress. ``hclk`` may stop between accesses, since the engine
does not need it. In scan shift both clocks must come from one tester timing
at 50 ns with their rising edges together, because
the shift mode times them as synchronous and ``scan_en`` and ``test_mode``
(timed on hclk) reach clk_core flip-flops.

Timing uses 5% early and late derates on cells and nets, and 10% on the SRAMs,
which have a typical view only. The corners are ss (100 C, 1.60 V), tt (25 C,
1.80 V) and ff (-40 C, 1.95 V).

The port budgets of the next section are taken against the mean arrival of
each clock at the block's own registers, so the chip's clock tree should treat
each clock pin as a sink with that insertion delay. The port registers must lie
within 0.5 ns of that mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss (ns)
     - tt (ns)
     - ff (ns)
     - Run
   * - clk_core, mean arrival at all sinks
     - 3.812
     - not measured yet
     - 1.499
     - run 32, placement estimates
   * - clk_core, port registers about the mean
     - -0.242 to +0.177
     - not measured yet
     - -0.104 to +0.090
     - run 32, placement estimates
   * - clk_core, mean arrival at the registers (sign-off)
     - 4.237
     - 2.343
     - 1.530
     - run 15, extracted on an unfinished route
   * - clk_core, port register skew (sign-off)
     - 1.156
     - 0.648
     - not reported
     - run 15, extracted on an unfinished route
   * - hclk, mean arrival at the registers (sign-off)
     - 0.631
     - 0.361
     - 0.246
     - run 15, extracted
   * - hclk, skew over its 70 flip-flops
     - 0.022
     - not measured yet
     - 0.010
     - run 15, extracted

The clk_core figures of run 15 come from a clock tree that has since been
replaced by the trunk of run 32, and from clock nets that detour in an
unfinished route, so they are not the block's figures. On run 70's routed
base, extracted, clk_core reaches its registers 3.397 to 4.563 ns after the
port at ss (skew 1.166 ns) and 1.268 to 1.684 ns at ff, within the plan's
insertion limit of 4.8 ns at ss (Batur-VFE plan, section Clock trees), and
hclk reaches its 73 flip-flops 0.669 to 0.704 ns after the port at ss and
0.259 to 0.276 ns at ff (``scripts/check_clock_tree.tcl``).

Port budgets
------------

Input and output delays are external delays against the clock named, with
0.0 ns as the minimum in every case. The last column is what is left inside
the block for setup at the functional period, after the external delay and
the setup uncertainty. Every input is timed as driven by a
``sky130_fd_sc_hd__buf_4`` and each clock pin by a
``sky130_fd_sc_hd__clkbuf_8``. Transitions are held to 0.5 ns everywhere.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max (ns)
     - Output delay, max (ns)
     - Output load (fF)
     - Left inside (ns)
   * - Tile input
     - ``tile_data``, ``tile_tag``, ``tile_valid`` in, ``tile_ready`` out
     - clk_core
     - 8.1
     - 8.1
     - 20
     - 4.025
   * - Vector output
     - ``vec_ready`` in, ``vec_data``, ``vec_valid`` out
     - clk_core
     - 5.6
     - 5.6
     - 10
     - 6.525
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready`` in, ``hreadyout``, ``hresp``, ``hrdata`` out
     - hclk
     - 8.0
     - 8.0
     - 20
     - 11.4
   * - Test controls
     - ``scan_en``, ``test_mode`` in
     - hclk
     - 8.0
     -
     -
     - 41.4 at 50 ns (shift only)
   * - Scan chains 0 to 6
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - clk_core
     - 8.0
     - 8.0
     - 20
     - 41.625 at 50 ns
   * - Scan chain 7
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - hclk
     - 8.0
     - 8.0
     - 20
     - 41.4 at 50 ns
   * - Resets
     - ``rst_core_n``, ``hresetn``
     - none
     -
     -
     -
     - 12.5 to every reset pin, no hold check

The vector output's budget leaves room for ``vec_ready``, which drives the
output register's load enable directly (Batur-VFE design review, row R1).
The AHB inputs likewise feed the address-phase logic directly (row R2), and
the AHB outputs all come from registers. In functional operation ``scan_en``
and ``test_mode`` must be held at 0. The scan inputs are then unused and the
scan outputs carry the last flip-flop of each chain.

Resets
------

Both resets are active low and asserted asynchronously. Either can be applied
alone, and the effect of each is given in Batur-VFE interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Release at the pin
     - Release inside
   * - ``rst_core_n``
     - clk_core
     - at any time
     - through a two-flop synchronizer, two clk_core edges after the pin rises
   * - ``hresetn``
     - hclk
     - synchronously to hclk, as AHB requires of HRESETn
     - through a two-flop synchronizer for the bridge, and at the pin itself for the AHB slave's state machine and response registers

The AHB slave leaves reset with the pin so that it can hold an address phase
that arrives while the synchronizer still runs, which is why ``hresetn`` must
be released synchronously. Address phases at the first two hclk edges after
the release are held with ``hreadyout`` low, and from the third edge on they
are served normally. After ``rst_core_n`` rises, an access whose address phase
completes at the seventh or a later rising edge of hclk is served normally,
and earlier ones may end with ERROR. Software waits for an OKAY read of
``CAPABILITY`` before it relies on the engine. ``tile_ready`` rises one
clk_core cycle after the engine's reset ends at the earliest.

With ``test_mode`` at 1 the synchronizers are bypassed and each reset pin
reaches every flip-flop of its domain directly. Extracted removal timing was
met at ss on run 15.

Scan
----

The design has full scan. After placement every flip-flop is a scan flip-flop,
stitched by location into eight chains between ``scan_in[i]`` and
``scan_out[i]``. Chains 0 to 6 hold the clk_core flip-flops, including those
behind clock gates, cut into chains of equal length. Chain 7 holds the hclk
flip-flops of the AHB slave and the bridge alone, so no chain changes clock and
no lockup latch is needed. The path through the floorplan runs from the west
end of quad A's address channel through quad A's data channel, the spine and
quad B's data channel to the east end of quad B's address channel, snaking along each region so that no
link crosses a macro. No chain ends on the first stage of a synchronizer.
The SRAMs are not on the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length, run 31
     - Length, run 15
   * - 0
     - clk_core
     - 766
     - 738
   * - 1
     - clk_core
     - 766
     - 739
   * - 2
     - clk_core
     - 767
     - 738
   * - 3
     - clk_core
     - 766
     - 739
   * - 4
     - clk_core
     - 767
     - 738
   * - 5
     - clk_core
     - 766
     - 739
   * - 6
     - clk_core
     - 767
     - 739
   * - 7
     - hclk
     - 70
     - 70
   * - All
     -
     - 5,435
     - 5,240

Run 31 is the base revision with the normalizer's two-stage tree, from its
stitched database. Run 15 is the netlist on which the shift simulation passed
after routing. The lengths follow the netlist, so they will change again with
repair, and those of the final revision are not measured yet.

Shift protocol
~~~~~~~~~~~~~~

1. Hold ``rst_core_n`` and ``hresetn`` high throughout. In test mode a low
   reset pin clears every flip-flop of its domain at once, chains included.
2. Set ``test_mode`` and ``scan_en`` to 1. ``scan_en`` selects the scan input
   of every flip-flop and opens every clock gate through its test enable, so
   the functional inputs are ignored.
3. Run ``clk_core`` and ``hclk`` together at 50 ns, rising edges aligned.
4. Apply one bit on each ``scan_in[i]`` before every rising edge. The bit
   applied before edge n appears on ``scan_out[i]`` before edge n + L, where
   L is the length of chain i. A full load takes as many edges as the longest
   chain (767 in run 31, about 38 us at 20 MHz), so the short chain 7 is padded.

The shift simulation drives this sequence on the gate netlist. Within each
50 ns cycle it changes ``scan_in`` at the start, raises both clocks at 25 ns,
lowers them at 40 ns and compares ``scan_out`` at 20 ns, 5 ns before the
next rising edge. It shifts a random pattern 128 bits longer than the longest
chain through all eight chains at once, with the idle values of the
functional inputs (``tile_valid``, ``hsel`` and ``vec_ready`` low). On the
routed netlist of run 15 it passed on every chain (867 cycles). That
simulation has no cell delays, so shift timing rests on the sign-off timing of
shift mode, which on run 15 (extracted) gave setup +6.357 ns at ss and hold
-2.030 ns at ss and -0.630 ns at ff. The hold misses are those of the
functional mode at the SRAM inputs and are open below. Capture in test mode is
not covered by any run (Batur-VFE verification, section Not checked).

Supply grid
-----------

The block has one supply pair, VPWR and VGND. The grid has met1 rails on every
row, vertical met4 straps 1.6 um wide at 27.6 um per net that stop at the
macro halos, and horizontal met5 straps 1.6 um wide that run from the west
die edge to the east one. The SRAMs' own supply stripes run east and west
after their quarter turn, so each row of macro faces gets a VPWR and VGND pair
of met5 straps directly above them, joined by via4 along the macro width and
to the met4 straps in the channels and the spine. The derivation is in
Batur-VFE floorplan and power grid, section Power grid.

The chip's grid joins the block at the two ends of every met5 strap. There are
31 straps per net and each ends in a met5 pin 2.0 x 1.6 um at both die
edges, from x = 0 to 2.0 um and from x = 2323.30 to 2325.30 um (centres at
x = 1.00 and 2324.30 um). That gives 62 pins per net. Each pin also contains a
1.6 x 1.6 um shape that the grid generator adds at the strap end, so a net
shows 124 pin shapes in all. The block has no ring, and its met5 reaches the
die edge only at these straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Centres, y (um)
   * - VPWR
     - macro faces, 4
     - 20.06, 691.90, 867.34, 1539.18
   * - VPWR
     - regular, 27
     - 27.40 to 634.60 (12), 745.00 to 855.40 (3), 910.60 to 1517.80 (12), every 55.2
   * - VGND
     - macro faces, 4
     - 16.66, 695.30, 863.94, 1542.58
   * - VGND
     - regular, 27
     - 55.00 to 662.20 (12), 717.40 to 827.80 (3), 883.00 to 1490.20 (12), every 55.2

Regular straps alternate between the nets every 27.6 um. Those that would come
within 6.9 um of a face strap are left out, which makes the gaps in the list.
The positions are those of run 31's floorplan database. In run 15 the north
row's face straps lay 0.68 um higher (VGND 864.62 and 1543.26, VPWR 868.02 and
1539.86), because the north macro row sat one track higher.

Power and IR drop
-----------------

The SRAM macro comes with a typical Liberty view only (tt, 1.80 V, 25 C). Power
is therefore computed at tt alone, and each SRAM counts with what its Liberty
gives plus the specification's estimate of 5 mW per macro at 80 MHz. Every
power and IR figure below rests on that, so all of them are estimates. The
switching activity comes from the bench's workload run without cell delays,
so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Total power on the workload, func mode, tt (estimate)
     - 115.3 mW
     - run 70
   * - SRAMs (estimate)
     - 57.8 mW, of which 40.0 mW is the 5 mW per macro
     - run 70
   * - Clock network (estimate)
     - 14.7 mW
     - run 70
   * - Sequential cells (estimate)
     - 20.5 mW
     - run 70
   * - Combinational cells (estimate)
     - 22.3 mW
     - run 70
   * - Leakage, included above (estimate)
     - 0.14 mW
     - run 70
   * - Supply current at 1.80 V (estimate, from the total)
     - about 64 mA
     - run 70
   * - Static IR drop on VPWR, worst (estimate)
     - 0.682% (12.3 mV), at bank W3
     - run 70
   * - Static IR drop on VGND, worst (estimate)
     - 0.695% (12.5 mV), at bank W5
     - run 70
   * - Current per feed pin
     - not measured yet
     -
   * - Power and IR drop at ss or ff
     - not measured yet
     -
   * - Dynamic IR drop
     - not measured yet
     -
   * - Power and IR drop of the final revision
     - not measured yet
     -

The limit is 3% per rail (54 mV at 1.80 V). The IR analysis feeds each net as
an ideal source at all of its pins on both edges, so the figure is the block's
own drop from its pins, and the chip grid's drop up to the pins comes on top.
A chip grid that feeds only one edge has not been analysed. The figures are
sign-off's, on run 70's database, the one of ``handoff/base``; the
split of power into SRAM, clock, sequential and combinational parts is
sign-off's own.

Registers
---------

The AHB-Lite slave decodes a 4 KB window with ``haddr[11:0]`` as a byte
address and ignores ``haddr[1:0]``. Only word transfers are supported, and a
byte or halfword transfer gets the ERROR response and changes nothing. An
address that no register uses reads as zero and ignores writes, with OKAY.
Every access passes through the bridge to the register file on clk_core and
typically takes six to eight hclk cycles. All registers are reset by
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Base revision
     - Final revision
   * - ``0x000``
     - ``CAPABILITY``
     - RO, ``0x0000_0014``. [7:0] lane count (20), [15:8] revision (0)
     - RO, ``0x0000_0114``. Revision 1
   * - ``0x004``
     - ``CONTROL``
     - RW, 0. [0] ``ENABLE``
     - same
   * - ``0x008``
     - ``STATUS``
     - RO, 1. [0] loader out of step, [1] correlator busy, [2] normalizer or peak fit busy, [3] ``vec_valid``
     - same
   * - ``0x00C``
     - ``VECTOR_COUNT``
     - RO, 0. Vectors transferred, wraps at 2^32
     - same
   * - ``0x010``
     - ``TAG_ERROR_COUNT``
     - RO, 0. Tiles ended with a tag error, wraps at 2^32
     - same
   * - ``0x014``
     - ``LAST_VECTOR``
     - RO, 0. Last vector word transferred
     - same
   * - ``0x020``
     - ``RATIO_THRESHOLD``
     - RO, reads 0
     - RW, 0. [11:0] peak-ratio threshold, unsigned with eight fraction bits
   * - ``0x024``
     - ``ENERGY_FLOOR``
     - RO, reads 0
     - RW, 0. [21:0] kernel-energy floor of a frame pair
   * - ``0x028``
     - ``REJECT_COUNT``
     - RO, reads 0
     - RW, 0. Flagged vectors transferred, stops at ``0xFFFF_FFFF``, a write loads the value

In the base revision bits 31:28 of the vector word are 0. In the final
revision they carry the quality code (bit 31 measured, bit 30 pairs left out,
bit 29 energy low, bit 28 ratio low). With ``RATIO_THRESHOLD`` and
``ENERGY_FLOOR`` at their reset value of 0, every measured vector of the final
revision has code ``1000`` and bits 27:0 equal to those of the base, so
software written for the base reads the same vectors once it masks bits 31:28.
The field rules, the moment at which a threshold write takes effect, and the
outcome of conflicting accesses are in Batur-VFE interface, sections Vector
format, Final revision registers and Conflicts and ordering.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Global routing
     - 42 overflow before timing repair and 69 after it (router's totals), all of it gcells of tied second-port pins at the macros' outer faces; no channel overflows
     - run 70
   * - Closest electrical figure
     - W4's ``addr0[2]`` at 0.448 ns of slew at ss, against 0.5 ns
     - run 70
   * - Read capture margin at ff (estimate)
     - 0.018 ns at W2 (bit 31), against the plan's 0 ns
     - run 70
   * - Final revision
     - not signed off. Runs 56, 58 and 63 (the sequencer reads the loader's pair energies by select) reach the global route with 65 overflow before repair and 79 after it, setup -0.201 ns at ss and hold +0.001 ns at ff after repair. The detailed route comes down to 4 violations by pass 43 and keeps them, all within 10 um at the spine's end of quad A's address channel, where the crossbar cells stand densest; it now ends after pass 44 and leaves them to the ECO stage. Its 470 antenna nets do not take their diodes cleanly: placed at the global route they slowed the main route (run 66), placed after it with every routed cell locked they left the antenna round's route at 1,515 violations (run 67). Its pins, pin order and outline match the base's (sign-off's frozen check on run 58's floorplan); its power and IR drop are not measured. With the present RTL, at 6 threads, its global route overflows by 1,524 after repair, with setup -2.058 ns at ss (run 71)
     - runs 56 to 67, 71

Batur-VFE floorplan and power grid
==================================

The vfe block is a 2325.3 x 1561.28 um die with a core of 2302.3 x 1534.08 um.
Eight SRAM macros, turned a quarter turn, fill most of it in two quads of four.
Quad A holds the window banks W0 to W3 against the west core edge, and quad B
holds the window banks W4 and W5 and the map banks P0 and P1 against the east
core edge. Between the quads runs the spine, which holds the crossbar, the 20
lanes and the sequencer, with the AHB slave and the scan logic at its south
end. The floorplan stage (``flow/vfe/floorplan.tcl`` with the grid in
``flow/vfe/pdn.tcl``) builds all of this from the synthesized netlist and finds
macros and ports by name, so the same script serves both revisions.

Floorplan
---------

Outline
~~~~~~~

Utilization here is the standard-cell area, taps included and fill excluded,
over the core area that the SRAMs leave free, counted after the clock tree.
The outline is sized so that the final revision reaches 46% and the base
revision lands near 42.5%, from the cell area of the base's first full pass
(the plan gives the derivation).

Each macro is 683.1 x 416.54 um, so after the quarter turn it is 416.54 um wide
and 683.1 um tall, and a quad is two macro widths plus its data channel. The
core width is the sum of the two quads and the spine, and the core height is
two macro heights plus the address channel, rounded up to whole rows of
2.72 um.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core width
     - 915.57 (quad A, with 0.75 to the edge) + 395.82 (spine) + 990.91 (quad B, with 0.29 to the edge)
     - 2302.30 um
   * - Core height
     - 2 x 683.1 + 164.18 (address channel) + 3.70, which is 564 rows
     - 1534.08 um
   * - Core area
     - 2302.30 x 1534.08
     - 3.532 mm2
   * - Macro area
     - 8 x 683.1 x 416.54
     - 2.276 mm2
   * - Free area
     - core area less macro area
     - 1.256 mm2
   * - Cell area at 46% (final)
     - 0.46 x 1.256
     - 0.578 mm2
   * - Cell area at 42.5% (base)
     - 0.425 x 1.256
     - 0.534 mm2

The aspect ratio of the core is 1.50. The die adds a margin of 11.5 um on the west and east
and 13.6 um on the south and north, which carries the port-1 tie-offs of the
outer macro faces and the supply pins. The 14,625 tap cells (with the rows under
the transit blockages cut) take 0.018 mm2 (1.5 points) of the free area.

The first synthesis of the base RTL has 64,638 cells with 0.399 mm2 of area,
which with the taps fills 33.2% at the floorplan. The table shows how
utilization grows in the later stages of the same netlist (run 11).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area with taps (mm2)
     - Utilization
   * - Floorplan, after taps
     - 79,263
     - 0.417
     - 33.2%
   * - Global placement, after the scan swap and port buffers
     - 85,608
     - 0.504
     - 40.1%
   * - Repair and legalization
     - 85,707
     - 0.506
     - 40.3%
   * - Clock trees and repair
     - 87,439
     - 0.529
     - 42.1%

If the final revision adds the planned 8% of cell area, it will reach about
45.5%, which leaves room below the 68% that has routed clean on met1 to met4.

Macro placement
~~~~~~~~~~~~~~~

A macro has its port-0 data pins (``din0``, ``dout0``, ``wmask0`` and
``addr0[1:0]``) on one long face and its address and control pins
(``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) on the short face that meets it
at the corner. In quad A the two columns face their data pins into one
shared vertical data channel, and in quad B only the east column does, while
the west column faces the spine. In each quad the two rows face their
address pins into one shared horizontal address channel. The capture registers, which get only
half a cycle after the falling edge, stand beside the data pins in the data
channel. The captured rows, the loader writes and the drain chain run east and
west along the address channel to the spine. Port 1 is held deselected and
its pins lie on the outer faces. These are the die margin for W0, W1, P0 and
P1, the spine for W2 and W3, and quad B's data channel for W4 and W5.

W4 and W5 stand in the west column of quad B with their data pins on the
spine, so their captures sit beside the crossbar and no window data crosses
quad B's address channel.
P0 and P1 stand in the east column and face quad B's data channel, which
holds the ensemble accumulator, the normalizer and the peak fit beside both
map banks. Only the drain chain, the sequencer's control and the vector
output's status reach quad B's data channel from the spine, along quad B's
address channel. The first arrangement had P0 and P1 in the west column and
W4 and W5 in the east one, so each captured row of W4 and W5 crossed quad B
twice on its way to the crossbar. With the same netlist and flow, the new
arrangement took the global route before repair from 170 to 111 overflowing
gcells and the slow-corner setup slack on global-route parasitics from
-2.312 to +0.208 ns (runs 27 and 30).

.. list-table::
   :header-rows: 1

   * - Bank
     - Instance
     - Place
     - Orientation
     - Lower left (um)
     - Data pins face
     - Address pins face
   * - W0
     - ``u_window_bank[0]``
     - quad A, south-west
     - MYR90
     - 12.25, 14.43
     - east
     - north
   * - W1
     - ``u_window_bank[1]``
     - quad A, north-west
     - R90
     - 12.25, 861.71
     - east
     - south
   * - W2
     - ``u_window_bank[2]``
     - quad A, south-east
     - R270
     - 510.53, 14.43
     - west
     - north
   * - W3
     - ``u_window_bank[3]``
     - quad A, north-east
     - MXR90
     - 510.53, 861.71
     - west
     - south
   * - W4
     - ``u_window_bank[4]``
     - quad B, south-west
     - R270
     - 1322.89, 14.43
     - west
     - north
   * - W5
     - ``u_window_bank[5]``
     - quad B, north-west
     - MXR90
     - 1322.89, 861.71
     - west
     - south
   * - P0
     - ``u_map_products``
     - quad B, south-east
     - R270
     - 1896.97, 14.43
     - west
     - north
   * - P1
     - ``u_map_energies``
     - quad B, north-east
     - MXR90
     - 1896.97, 861.71
     - west
     - south

W0 and W1 stand 0.75 um inside the west core edge, and P0 and P1 0.29 um
inside the east one, both within their halos, so no row lies between.
The core edges sit on the 2.72 um row grid, counted from the die origin, so the
macros sit 0.83 um inside the south core edge and 2.87 um inside the north one.
The north gap holds one row, which lies inside the 5 um halo and is cut, so no
row shorter than 14 um appears beside a macro.

Three grids set the exact positions. Global routing counts capacity in cells of
6.9 um (15 met2 pitches) from the die origin. On sky130hd an SRAM edge 0.8 um
past a multiple of 6.9 um is known to route, while 2.5 and 3.6 um past it
overflowed. Every macro edge that faces a data or address channel therefore
reaches at most 0.8 um into the channel's routing cell (0.63 um for the south
row and 0.79 um for the north one). The macro height is exactly 99 routing
cells, so each outer face then stops as far short of a cell edge, and the
tied second-port pins on it share that strip of their cell. At 0.11 um (the
north row until run 30) those cells had no capacity, and 29 of them
overflowed.
The data pins lie on a 0.68 um grid within the macro, and every macro sits at
0.15 um modulo 0.68 um in y, which puts each data pin on a met3 track. The
data pins are met4 shapes 1.06 um deep at the face, and every column sits so
that a met4 track (0.46 um plus steps of 0.92 um) runs through the middle of
its data pins. With a track 0.36 um inside the face of W0 and W1, the met3
of the access vias came 0.19 um from the macro's obstruction, and met3 and
met4 spacing markers stayed at the data faces through eight router passes
(run 35). Centred tracks removed them (run 37). The met4 minimum-overlap
markers at the face edges of the data pins (about 230 in run 35, 326 at
pass 4 of run 37) stayed with either alignment. Their cause is the SRAM's
abstract: turned by 90 degrees, the data pins lie across met4's direction
and need a met3 via inside the pin, but the abstract blocks the band
between the pins and the macro's inner obstruction (a met3 strip at 0.62
um from the face, met4 blocks between the pins), and the router spaces
obstructions as wide metal. No access point inside a pin was left, so the
router ran met4 wires along the face, 0.22 um over each pin. The kit's GDS
has no metal in that band but the pins' own lines and the met3 supply ring,
which the abstract gives as a pin. The run-time abstract (see SRAM views at
run time, below) therefore opens the band at the data face and at the second port's
face and extends each pin over its line. On the 129 nets of W0's and W4's
pin faces, taken alone from run 37's global route, the router then ended at
0 markers in four passes against 112 with the kit's abstract. The east face of W0 and W1 now reaches 0.99 um into quad A's
data channel's routing cell, a little past the 0.8 um that routed before.

SRAM views at run time
~~~~~~~~~~~~~~~~~~~~~~

The flow reads copies of the SRAM's abstract and Liberty view that
``flow/common/kit_views.py`` writes into the build folder; the kit's files
stay as they are. The copies differ in three ways:

- each input pin of the abstract gets ``ANTENNAGATEAREA 0.06``, since the
  kit's abstract has no antenna data and nets into the macro could break
  the rule in the GDS while the router's check passes;
- the 0.04 ns transition limit on the address and mask pins is taken out
  of the Liberty view, since no driver meets it at the slow corner and it
  stops slew repair; the SDC sets a transition limit on those pins instead;
- at the data face (72 pins) and at the second port's face (35 pins) the
  obstructions between the pins and the macro's inner obstruction (132
  rectangles on met3 and met4, in a band 1.66 um deep) are dropped, and
  each pin is extended over its own met4 line across the band, as the
  kit's GDS draws it (the reason is under Macro placement).

The script stops if a count differs from these, so a changed kit shows.
Sign-off's DRC and LVS read the kit's own GDS, and its timing the kit's
Liberty view. Its macro check compares the layout with the abstract that
the layout was made with, so both sign-off configurations name this copy
(run 44's sign-off found the 109 differences from the kit's abstract).

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Span (um)
     - Size (um)
     - Contents
   * - Quad A data channel
     - x 428.79 to 510.53
     - 81.74 x 1534.08
     - loader, W0 to W3 capture registers
   * - Spine
     - x 927.07 to 1322.89
     - 395.82 x 1534.08
     - crossbar, lanes, sequencer, W4 and W5 capture registers, AHB slave and scan at the south end
   * - Quad B data channel
     - x 1739.43 to 1896.97
     - 157.54 x 1534.08
     - ensemble, normalizer, peak fit, the map banks' port registers
   * - Address channels
     - y 697.53 to 861.71
     - 915.57 and 990.91 x 164.18
     - east-west traffic, bridge, vector output register, tie cells

The address channel width follows from its track count. The horizontal layers
met1 (0.34 um pitch) and met3 (0.68 um) give 4.41 tracks per um, and the flow's
layer adjustments (0.45 on met1, 0.10 on met3) leave 2.94. At 164.18 um that
is about 485 tracks. The plan expected 190 nets across quad A's east half and
180 across quad B's west half. The first full pass had 432 and 308 (run 11),
since crossbar and lane cells were placed in the channels, with the
channel density held down in placement 257 and 343 (run 16), and with the
units started in their home regions 244 and 306 (run 21): the captured
rows, write data, addresses, the tile input and clock branches in quad A,
and the captured rows, the drain chain, the vector output's status bits and
part of the normalizer in quad B.
At 102.3 um the channel had only about 300 tracks.

The data channels carry their traffic lengthwise on met2 (0.46 um pitch,
adjustment 0.35) and met4 (0.92 um, adjustment 0.10, less the power straps),
about 2.2 tracks per um. Quad A's channel has about 180 tracks for the captured
rows (64 nets in each half) and the loader's write data and masks (up to 72 in
each half), and its rows between the halos (72.1 x 1534.1 um) hold the loader
and the captures at about 25%. Quad B's channel is wider for its logic. Its
rows between the halos (148.2 x 1534.1 um, 0.227 mm2) hold the ensemble,
normalizer and peak fit, which have about 13,300 cells in the base netlist
(0.083 mm2 after synthesis).

Pins
~~~~

Every port is placed by ``place_pin`` at a fixed pitch, bus bits in rising
order, so both revisions have identical pins. The north edge has no pins. The
tile and vector pins enter through the mouths of the address channels, and the
south pins are centred on the spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Count
     - Layer
     - Pitch (um)
     - Span (um)
   * - West
     - ``tile_data[0]`` to ``[31]``, ``tile_tag[0]`` to ``[15]``, ``tile_valid``, ``tile_ready`` (south to north)
     - 50
     - met3
     - 1.36
     - y 746.64 to 813.28
   * - East
     - ``vec_data[0]`` to ``[31]``, ``vec_valid``, ``vec_ready`` (south to north)
     - 34
     - met3
     - 1.36
     - y 757.52 to 802.40
   * - South
     - ``hsel``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``haddr``, ``hwdata``, then ``hclk``, ``hresetn``, ``clk_core``, ``rst_core_n``, then ``hreadyout``, ``hresp``, ``hrdata``, then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (west to east)
     - 108
     - met2
     - 1.84
     - x 1026.54 to 1223.42
   * - North
     - none
     - 0
     -
     -
     -

The pitch is two met3 tracks on the west and east edges and four met2 tracks
on the south edge. The clock pins sit in the middle of the south group, near
the centre of the spine.

Blockages and taps
~~~~~~~~~~~~~~~~~~

Each macro has a halo of 5 um on every side. Rows inside a halo are cut before
the taps go in, so no cell and no tap can be placed there. Soft blockages keep
global placement out of the two channel crossings (81.74 x 164.18 um in quad A
and 157.54 x 164.18 um in quad B). Repair and legalization may still put cells
there.

During global placement only, partial blockages hold the placer to 30% density
in quad A's data channel and in both address channels outside the transit
parts. The loader, the bank logic and the tile and vector port logic fit in
that, while the crossbar and the lanes stay in the spine. The blockages are
removed before legalization, which would treat them as hard.

Units have home regions in global placement: the spine for the correlator,
the crossbar and the sequencer, and quad B's data channel for the ensemble,
the normalizer and the peak fit (``unit_homes`` in the flow settings). The
quadratic initial placement sees no macros, so it puts some of a unit's cells
on the far side of a macro column; each such cell moves to the nearest x in
its home at the same y before the Nesterov passes, which then push cells
away from the macros rather than across them. The target density is 0.75,
since at 0.68 the spine ran full and pushed cells out again. With both, the
global route has no overflow in either address channel and 885 gcells in all
(run 21). Fences, which would hold the units throughout, stall or break
global placement here (runs 09 to 12, and the regions tried with runs 18
to 22).

Every net between quad B's data channel and the spine turns into the address
channel at the crossing, so quad B's data channel is also held to 40% for
200 um either side of the crossing. Without it the normalizer sat densest
there and the channel overflowed by 118 gcells, all within that span (run
21); with it by 1, and the whole route by 170 (run 25). The same limit at the
spine's end of the transit part, where the rest of the overflow is, pushed
cells into quad B's address channel (run 26). After timing repair on the
global route the route overflows by 498, most of it at that turn and over
the corners of P0 and P1 beside it (run 27).

Between the spine and the address pins of the macros beside it, each address
channel carries only the nets between its quad's data channel and the spine:
about 260 in quad A (read data, write data, addresses, the tile input and
clock branches).
Hard blockages keep that part of both channels free of cells, from 25 um past
the last address pin to the spine (x 720.19 to 927.07 in quad A and x 1322.50
to 1529.38 in quad B, each 206.88 x 164.86 um, on the first arrangement; quad
B's now lies between W4 and W5's address pins and quad B's data channel, x
1532.55 to 1739.43). The channel is 24 global-route
cells tall, which gives about 485 horizontal tracks on met1 and met3 after the
layer adjustments. When the placer filled this part with cells, their local
wiring took the tracks and the global router sent the through nets over the
macros instead (run 03b). The address-port registers stay beside their pins
outside the blockages. The floorplan stage derives both blockages from the
macros' pin positions and cuts the rows under them, so that they carry no
taps and no met1 rails.

Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) are placed in a checkerboard at
14 um, so every cell lies within 7 um of a tap in its own row.

Power grid
----------

The grid uses met1 rails and met4 and met5 straps. Signals route on met1 to
met4 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch (um)
     - Extent
   * - met1
     - rails on every row boundary
     - 0.48
     - 2.72
     - rows, cut at the halos
   * - met4
     - vertical straps, VPWR and VGND 13.8 apart
     - 1.6
     - 27.6 per net
     - core, stopping at the macro halos
   * - met5
     - horizontal straps, VPWR and VGND alternating
     - 1.6
     - 27.6 apart, 55.2 per net
     - die edge to die edge
   * - met5
     - macro face straps, one VPWR and VGND pair per row of faces
     - 1.6
     - 1.8 spacing within the pair
     - die edge to die edge

The regular met5 straps start 13.8 um above the core's south edge. Any that
would come within 6.9 um of a face strap is left out, because pdngen drops one
of two straps that crowd each other. This leaves 31 full-width straps on each
net, face straps included, and the stage stops if pdngen makes fewer than it was asked
for.

How the macros reach the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's ``vccd1`` and ``vssd1`` are met4 stripes 1.74 um wide, just inside
its two short faces (``vssd1`` 1.36 um and ``vccd1`` 4.76 um from the face).
After the quarter turn they run east and west, parallel to the met5 straps, so
a regular grid crosses none of them, and met4 straps cannot touch them. Each
face therefore gets its own met5 pair directly above its stripes, joined to
them by via4 along the whole macro width. The pair runs across the full core
and crosses the met4 straps in both data channels and in the spine, which tie
it to the rest of the grid. Both rows share the pattern, so four pairs serve
all sixteen faces.

.. list-table::
   :header-rows: 1

   * - Faces
     - VGND strap centre (um)
     - VPWR strap centre (um)
   * - South row, south faces
     - 16.66
     - 20.06
   * - South row, north faces
     - 695.30
     - 691.90
   * - North row, south faces
     - 864.62
     - 868.02
   * - North row, north faces
     - 1543.26
     - 1539.86

The stage runs ``check_power_grid`` on VPWR and VGND and stops if either
fails.

Feed points
~~~~~~~~~~~

The chip grid joins the block at the ends of the met5 straps on the west and
east die edges. Every full-width met5 strap ends in a 2 um block pin on met5 at
both edges, which gives 62 pins on each net, at x = 1.00 um and
x = 2324.30 um (pin centres). The IR analysis of sign-off feeds each net over
its block pins on their top layer, so these pins are the power sources and no
``[power]`` sources entry is needed. The floorplan stage lists every pin as
net, layer, x and y in ``reports/supply_feeds.txt``, for example
``VPWR met5 1.00 27.40`` and ``VGND met5 2324.30 16.66``.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
the scan targets. It runs as
``openroad -exit -no_init scripts/check_floorplan.tcl`` and reads the database
given with ``-db``, else ``$VFE_ODB``, else ``$VFE_BUILD/place/vfe.odb``. It
prints one PASS, FAIL or SKIP line per item and exits non-zero if any item
fails or the check cannot run.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - utilization
     - from 5 points below to 2.5 points above the target (42.5% for base, 46% for final, by ``VFE_VARIANT``), since the target counts the clock trees and repair that a placed database does not hold yet
   * - placed
     - every standard cell placed
   * - keep-outs
     - no standard cell inside a macro halo or a hard placement blockage
   * - pin-sides
     - ``tile_*`` west, ``vec_*`` east, the AHB ports, ``scan_*``, ``test_mode``, clocks and resets south, supply pins west and east, none north
   * - macro-legal
     - on the manufacturing grid, inside the core, no overlap, fixed
   * - macro-quads
     - banks in their quad and column, data and address pins facing the channels, flush with the core edges
   * - scan-flops
     - every flip-flop a scan flip-flop (skipped with ``VFE_SCAN=none``)
   * - scan-chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, every flip-flop in exactly one, chain 7 holding exactly the hclk flip-flops, no chain ending on a synchronizer's first stage (only with ``VFE_SCAN=stitched``)
   * - routing-layers
     - the flow's signal and clock layers end at met4, no signal pin above met4, supply wires on met1, met4 and met5 only

Until the chains are stitched, ``VFE_SCAN`` is left at its default of
``swapped`` and the chain item prints SKIP. On run 06's clock-tree database
with ``VFE_SCAN=stitched`` every item passed, with chains of 738 and 739
flip-flops and 70 on hclk. The chain item failed as it should on a copy of
that database in which the last flip-flop of chain 7 was renamed to a
synchronizer's first stage (``chain 7 ends on u_bridge.u_bad_sync.stage_reg``).

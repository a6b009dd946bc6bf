Run 04: partial blockage over the address channels (failed)
===========================================================

Run 03b left the address channel of quad A full of cells, so the nets between
quad A's data channel and the spine crossed the macros instead. Run 04 put a
partial placement blockage of 25% density over both address channels
(``odb::dbBlockage_create`` with ``setMaxDensity 25``), in a copy of the
global-placement stage, and kept everything else of run 03b.

Global placement finished, but legalization in the repair stage did not::

    [INFO DPL-0035]  _108205_
    [ERROR DPL-0036] Detailed placement failed.
    Error: place.tcl, 24 DPL-0036

The detailed placer takes the partial blockage as a hard one, so the cells
that global placement had left in the channels at 25% had nowhere to go.
The run ended there, with no global route. The flow keeps run 03b's settings.

Next: make the address channels taller (the core height is fixed by the two
macro rows plus the channel, so this moves the outline before it is frozen),
or keep the channels empty with hard blockages except at the pins, and give
the logic that the placer put there room in the spine.

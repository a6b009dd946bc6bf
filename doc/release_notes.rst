Batur-VFE release notes
=======================

Release 1.0
-----------

Release 1.0 is not made yet: the base revision is signed off, and the final
revision is not (see State below). When made, release 1.0 holds two revisions of the ``vfe`` block in sky130hd at 80 MHz,
in one outline (die 2325.30 x 1561.28 um) with the same 8 SRAM macros, pins,
pin order, clocks, modes and scan chains:

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Sign-off configuration
     - State
   * - base
     - 20 correlator lanes, normalizer, peak fit, AHB-Lite register slave
     - ``signoff/vfe.toml``
     - SIGNOFF PASS on run 70, built from a clean checkout, its ECO stage
       started again by hand at round 4 after two fixes of the flow
   * - final
     - the base with the vector quality gate (second-peak ratio, kernel-energy
       floor per frame pair, quality code in ``vec_data[31:28]``,
       ``RATIO_THRESHOLD``, ``ENERGY_FLOOR`` and ``REJECT_COUNT``)
     - ``signoff/vfe-final.toml``
     - not signed off: detailed routing does not yet end without violations

The two revisions share every file except the nine RTL modules in
``rtl/final/``, the final's bench in ``tb/final/`` and its test cases. A
chip that takes the final can run software written for the base once it
masks bits 31:28 of the vector word, since with both thresholds at their
reset value of 0 every measured vector has code ``1000`` and the base's
bits 27:0 (Batur-VFE integration, section Registers).

Rebuilding
----------

Each revision is rebuilt from a clean checkout by one command, which runs
the flow to the GDS, the hand-off set, the sign-off command and the
project's own scripts:

::

    make signoff THREADS=8                   # base
    make signoff VARIANT=final THREADS=12    # final

The thread counts are those of the release runs. The detailed router's
result depends on the count, so another count gives another layout.

Hand-off
--------

``handoff/base/`` holds the abstract LEF, the Liberty timing model at ss,
tt and ff, the SDC of the func and shift modes, the netlist, the DEF and the
SPEF at the three corners, and the SHA-256 of the GDS that the release run
wrote. The final's set will go to ``handoff/final/`` once it is signed off. ``make handoff`` rebuilds them from the
routed database, and sign-off's rebuilt check compares each build with the
committed set. The GDS is not in the repository, since it holds the kit's
SRAM layouts. Batur-VFE integration gives the pins, clocks, resets, scan,
supply grid, power and the register map.

State
-----

The base revision is signed off: SIGNOFF PASS with every project script
passing on run 70 (RTL of ``66b608a``, hand-off set committed at
``db236b7``), built with ``make signoff THREADS=8`` from a clean checkout,
its ECO stage started again by hand at round 4 after two fixes of the
flow. Setup +0.643 ns and hold +0.050 ns in both modes at every corner, no
electrical miss, DRC and LVS clean, 115.3 mW and 0.695% IR drop on the
workload (estimates, since the SRAM has a typical view only).
``handoff/base/`` holds that set.

The final revision reached the global route with 79 overflow and setup
-0.201 ns after repair in runs 56, 58 and 63. With the present RTL, at 6
threads, it reaches it with 1,524 overflow and setup -2.058 ns (run 71).
In runs 58 to 67 its detailed route came down to 4 violations by pass 43 and
kept them, all within 10 um at the spine's
end of quad A's address channel, where the crossbar cells stand densest
(runs 58 and 63); the route now ends after pass 44 and leaves them to the
ECO stage. That route leaves 470 antenna nets. Their diodes, placed at
the global route, slowed the main route to 2,568 violations after pass 10
(run 66); placed after it with every routed cell locked, they left the
antenna round's route at 1,515 violations (run 67), and a trial that kept
the repaired nets on their own guides left 904. Its ECO, sign-off,
hand-off set and power figures are not done. ``runs/r58_final_route.rst``,
``runs/r63_final_antennas.rst`` and ``runs/r66_final_antenna_rounds.rst``
and ``runs/r71_final_groute.rst`` have the runs.

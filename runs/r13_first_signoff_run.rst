Run 13: the first pass from a clean checkout, with the whole sign-off run
=========================================================================

Run 13 is run 06 again, made by ``make signoff THREADS=8`` in a fresh clone
(commit ``2952a49``) with an empty build folder: the frozen RTL, the outline
sized from the synthesized area, two router passes, no global-route repair and
no diode repair while global routing overflows. It is the first pass to reach
the GDS and the whole sign-off run in both modes at every corner. The
global-route stage was started twice: the first diode repair was stopped
after 40 minutes in its incremental reroute of 15,117 nets, as in run 06, and
the stage now skips that repair while the route overflows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s, 8 threads)
     - Slow setup WNS (ns)
     - Fast hold WNS (ns)
   * - synthesis
     - 74
     -
     -
   * - floorplan
     - 11
     -
     -
   * - global placement
     - 926
     -
     -
   * - repair, legalization
     - 41
     - +2.916
     - -0.021
   * - scan stitching
     - 51
     -
     -
   * - clock trees, repair
     - 89
     - +1.261
     - +0.047
   * - global route (no repair, no diodes)
     - 736
     - -0.203
     - -1.166
   * - detailed route, two passes
     - 1,943
     -
     -
   * - extraction and views
     - 79
     - -0.753
     - -1.377
   * - GDS
     - 11
     -
     -
   * - sign-off run
     - about 1,200
     - -0.095
     - -1.030

The stages took 66 minutes from an empty build folder to the GDS, the
sign-off command 20 more, and the project's scripts that follow it about 5.

Global routing overflowed by 25,244 (525 and 220 in the address channels,
18,791 over the macros). The router ended its second pass with 62,859
violations::

    [INFO DRT-0199]   Number of violations = 86407.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 62859.

.. image:: images/r13_final.png
   :width: 600

Sign-off
--------

``SIGNOFF FAIL``. Lock, design, bench (14 runs), coverage (98.8% of lines and
97.6% of branches), mutants (100% and 95%), gatesim, size, equiv, rtl,
crossings, placement, macros, power, corners, parasitics, sdc, constrained,
exceptions and goals passed. Gatesim, equiv, rtl, crossings, placement,
macros, power, corners and parasitics were marked as failed only because
their rows in the pending list no longer applied, and those rows are gone.

Two misses were the flow's, and a second run of the checks concerned (``--only
structure,grid,ir,power,lvs``) passed them after the fix:

* grid: 335,936 supply pins on no net, since the cells added after the
  floorplan were never given to ``global_connect``. The finish stage now
  connects them. The IR analysis could not run before and then gave 0.70%
  on VPWR and 0.73% on VGND (an estimate, since the SRAM power is the
  specification's 5 mW per macro).
* structure: 34 unread inputs (``haddr[1:0]``, ``htrans[0]``,
  ``hwdata[31:1]``), which the register map leaves unread. They are listed
  under ``[[allow]]`` with the reason.

The rest are open in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - routing
     - 9,595 shorts and 19,910 router violations in the final database
   * - antenna
     - 442 nets over the ratio, worst 502 against 400
   * - drc
     - 32,998 markers, most m1.2 (20,524), m2.2, m1.7, m3.2 and m3.6
   * - lvs
     - 2,717 shorts and 35,378 wires on the SRAMs' inner met1
   * - slack
     - setup -0.095 ns at ss; hold -3.036 ns at ss, -1.774 at tt, -1.030 at ff; removal -1.026 ns at ss
   * - clocks
     - clk_core port skew 1.880 ns at ss against 0.5; clock slew 829 ps at tt against 150
   * - electrical
     - 1,619 pins over 0.5 ns of slew at ss, 39 over their capacitance
   * - record
     - ``runs/signoff.csv`` not written

The worst setup path runs from ``vec_ready`` to the enable of
``u_vector_out.vec_data[28]_reg``. The worst hold paths go from the
sequencer's row counters to ``u_reuse_network.bank_select``, where the
capture clock comes about 3 ns late. The removal misses are on the core reset
tree, which runs through nine buffers in series::

    Startpoint: u_core_reset_sync.released_reg
    Endpoint: u_sequencer.window_row_mod6[0]_reg
              (recovery check against rising-edge clock clk_core)
      0.2875 ^ clk_core (in)
      0.6624 ^ delaybuf_40_clk_core/X (sky130_fd_sc_hd__clkbuf_16)
      ...
      2.1287 ^ clkbuf_regs_0_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

The register tree starts behind a chain of six delay buffers, which the tree
builder added to match the separate tree it made for the SRAM clock pins and
the clock gates. That chain is why the gated branches arrive early and the
skew is large (run 14 takes the SRAM pins off the tree builder).

Project scripts on this pass: the scan shift simulation on the routed
netlist passes (eight chains, 5,240 flip-flops, 867 cycles), the four-state
reset check passes, the SRAM capture check passes on the extracted parasitics
(+0.078 ns at the fast corner, W2 bit 31), and the floorplan check passes. The
clock-tree check fails: clk_core skew 4.708 ns at ss and 1.958 ns at ff, with
insertion up to 9.0 ns, because the unfinished route detours the clock nets.

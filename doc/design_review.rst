Batur-VFE design review
=======================

The plan was read against the requirements before any design work, case by
case: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept, and
the plan now carries every fix below. Rows D1 to D5 were found while the
specification and RTL were written, rows R12 to R16 in a second reading of
the plan, and rows R17 on in the closure runs.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Registered ``vec_ready``. The block learns of a transfer a cycle late, so with ``vec_ready`` held high each vector is sent twice, and with ``vec_ready`` falling after one cycle a vector is lost.
     - serious
     - ``vec_valid`` and ``vec_data`` stay registered and ``vec_ready`` drives the output register's load enable directly (6.5 ns inside the block).
     - bench run ``backpressure``: random and long-held ``vec_ready``, every vector exactly once and in order, hold assertion
   * - R2
     - Registered AHB inputs. The address phase reaches only pin registers, so ``hreadyout`` in the first data-phase cycle cannot add a wait state or start an ERROR, and IDLE transfers get wait states.
     - serious
     - AHB inputs feed the address-phase logic directly (11.4 ns inside), outputs stay registered.
     - bench run ``ahb``: zero-wait IDLE, ``hreadyout`` high in reset, two-cycle ERROR, back-to-back reads, write then read of every register
   * - R3
     - Kernel energy lifetime. Three vectors are alive at once, but kernel energy was kept per window buffer, so the normalizer of vector ``v`` used the energy of ``v + 2``.
     - serious
     - At the start of correlation the tile's kernel energy is copied into a register that stays with its map half.
     - bench run ``workload``: tile amplitude alternates between full and a quarter, every vector compared with the model
   * - R4
     - Stale map in the final revision. A half still holds vector ``v - 2``'s rho values, and if pair 0 is skipped, pair 1 adds onto them.
     - serious (final)
     - The first pair that a vector uses writes without reading, and a vector that uses no pair never reads its half.
     - base: every vector compared with the model after a vector with a strong peak; final: pair 0, pairs 0 to 3 and all pairs under the floor
   * - R5
     - Clock gate freezes the drain. When tiles pause after a vector, the lane array's gate stops the drain chain with the last lag's sums in it.
     - serious
     - The lane array counts as idle only once its drain chain is empty and no ensemble write is pending.
     - bench run ``pause``: a burst, then ``tile_valid`` low for over two vector periods, every vector out
   * - R6
     - No realignment. After ``rst_core_n`` in mid-tile or a lost line the loader cannot find the next tile, and every later vector lands in the wrong map position.
     - serious
     - The tag carries a tile-start code and the word's position. A tile begins at a start word, or at the second of two words in order when the first lies at least two lines behind the last word in order, which marks a tile that lost its start word and ends it at once with a tag error. Repeats of up to a line and the rest of a tile after a wrong tag lie closer or ahead, and are dropped like every other word with no tile open. Every tile with a tag error yields one vector of 0 and one count.
     - bench runs ``core_reset``, ``tag_errors`` and ``lost_start``
   * - R7
     - Cross-domain reset in the bridge. With both handshake sides reset by either reset, an ``hresetn`` edge near a ``clk_core`` edge could make a write strobe with half-cleared address and data.
     - serious
     - Each side's handshake flip-flops are reset by their own reset only, the other reset arrives as a synchronized flag, the handshake is four-phase and idles low, and the core accepts a request only after seeing it low since its own reset. Address and data holding registers have no reset.
     - bench runs ``core_reset`` and ``host_reset``; sign-off crossings
   * - R8
     - Rotated macros cannot reach the grid. Each macro's supplies are met4 stripes inside its short faces, which after the quarter turn run parallel to the met5 straps.
     - serious
     - Each macro gets its own pair of met5 straps over those stripes, joined to the core grid in the channels; core met4 straps stop at the macro halos.
     - floorplan stage ``check_power_grid`` on both nets; sign-off macros and grid checks pass on the routed database of run 13, with 0.70% and 0.73% of IR drop
   * - R9
     - Address channels too narrow. At 50 um a channel has about 147 usable tracks, but each carries about 180 to 190 nets.
     - serious
     - Macros sit flush with the north and south core edges, so each address channel takes the remaining height, and the outline sized from the first full pass's cell area makes it 164.86 um. The part of each channel between the spine and the inner macros' address pins is hard-blocked, with its rows cut, so that only through nets use it. In global placement the address channels outside the transit parts and quad A's data channel are held to 30% density, quad B's data channel to 40% within 200 um of the crossing, and the cells of the lanes, crossbar and sequencer, and of the ensemble, normalizer and peak fit, start in their home regions. Met: no overflow in either address channel (runs 18 and 21 to 25; 244 and 306 nets cross the transit parts in run 21), against 295 and 180 in run 15 and 525 and 220 on the old outline in run 13. The rest of the route still overflows by 170 (run 25), 61 of it at the spine's end of quad B's transit part.
     - global route of the full netlist on the scripted floorplan, overflow per channel (runs 05 to 27)
   * - R10
     - At 10 lanes the second pass starts at line 10, which is not word aligned, so the byte crossbar cannot load lags 10 to 19.
     - minor
     - None needed. The lane count is 20 and the RTL implements no other.
     - not applicable
   * - R11
     - A flow SDC holding ``scan_en`` would skip hold repair on shift paths.
     - minor
     - The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and sign-off's modes hold them by case analysis.
     - sign-off shift-mode hold at the fast corner; scan shift simulation
   * - D1
     - The kit's SRAM model prints a line on every access, which makes a bench of eight busy macros far too slow, and its read data turns unknown 1 ns after the next rising edge.
     - minor
     - The project's own silent model keeps the kit's timing (data 3 ns after the falling edge, lost 1 ns after the rising edge), so a capture register in the wrong cycle still fails.
     - every bench run
   * - D2
     - The plan left byte and halfword AHB transfers open. A byte write to a 32-bit register would write the other lanes of ``hwdata`` too.
     - minor
     - Only word transfers are supported; others get the ERROR response and change nothing.
     - bench run ``ahb``
   * - D3
     - The specification's AHB port limit named ``h*``, which also matched the clock port ``hclk`` and the asynchronous reset ``hresetn``, neither of which has a budget in the requirements.
     - minor
     - The specification's limit now names the bus ports one by one. ``hclk`` is constrained only as a clock, and ``hresetn`` falls to the last entry and keeps its ``set_max_delay`` bound.
     - ``signoff --early`` (sdc, constrained)
   * - D4
     - The plan's cell counts assume an area mapping. The delay mapping that 12.5 ns needs at the slow corner gives 64,546 cells for the planned 0.40 mm2, 1.8 times the planned count.
     - minor
     - The lane count stays at 20, since the area matches the plan (42.1% of the free area after synthesis).
     - run 01
   * - D5
     - A uniform placement density of 0.50 spreads the lanes from the 0.50 mm2 spine across the macros into the data channels, and the placer pulls the macros' port registers towards the lanes, so buses cross the SRAMs on the layers that they own.
     - serious
     - The flip-flops on macro pins are held beside their pins during global placement, and the target density is the spine's 0.68.
     - run 03; overflow over the macros is still open
   * - R12
     - SRAM read capture. Read data is lost about 1 ns after the rising edge of ``clk0``, the same edge at which its capture register samples it. If that register's clock arrives after ``clk0`` (behind a clock gate, or late in the tree), it can capture data that is already lost, and static timing does not see it, because the macro's view launches ``dout0`` from the falling edge only.
     - serious
     - The plan states the rule (section SRAM read capture): the latest clock at every capture register plus its hold time must not exceed the earliest clock at its macro's ``clk0``, with OCV, on the extracted clock trees at both corners. All eight macros and their capture registers are already on the ungated ``clk_core``.
     - clock-tree capture check script (``scripts/check_capture_clock.tcl``)
   * - R13
     - AHB access at the release of ``hresetn``. The synchronizer held the slave in reset for two edges after the pin rose, while the fabric already took address phases because ``hreadyout`` was high. A write there was lost and a read returned zero, both with OKAY.
     - serious
     - The slave's state machine and response registers are cleared by the pin alone, which AHB allows because it releases ``HRESETn`` synchronously to ``HCLK``. An address phase at the first two edges is held with ``hreadyout`` low and served once the bridge has settled.
     - bench run ``host_reset``
   * - R14
     - A start word that cuts a tile short. The plan did not say whether the start word is dropped with the cut tile or begins the next one, which decides whether the next tile gives its own vector.
     - minor
     - The loader and the model already keep the start word as word 0 of the new tile. The interface now says so, with an example.
     - bench run ``tag_errors``
   * - R15
     - Kernel energy in the final revision. The quality gate leaves pairs out of ``P`` and ``Ew``, but the kernel energy copied at the start of correlation summed all eight pairs, so ``rho`` and the floor test used energy from pairs that were left out. A late pair reading the loader's per-pair values would also take the next tile's.
     - serious (final)
     - At the start of correlation the map half receives the pair use flags, the used-pair count and the kernel energy of the used pairs. ``rho`` uses that sum, and the floor test scales it by the used-pair count.
     - final revision test plan
   * - R16
     - Stale request after a short engine reset. The plan let the core accept a request once it had seen it low since its own reset, which the synchronizer's reset value could satisfy. The RTL already masked that value, but another fault remained. The slave learns of a short reset late, so it could raise a request just after the reset, see the reset afterwards and answer ERROR, while the core took the request as new and wrote the register.
     - serious
     - The request synchronizer resets to 1, and the core arms only on a low sample taken at the fourth ``clk_core`` edge after its reset or later, when a request raised on the slave's old view is already high and gets refused. A reset too short for the slave to see can also make the core refuse a request that the slave has already ended, so the slave raises no request before the fourth ``hclk`` edge after the previous one fell, by which time such a refusal has arrived and is waited out. The register file is cleared at clock edges while the bridge's settled flag is low, never asynchronously, so the bridge cannot read a partly cleared register. An access that ends with ERROR leaves no trace in the registers, whatever the length of the reset.
     - bench runs ``core_reset`` and ``short_core_reset``; ``scripts/check_read_reset.tcl`` in sign-off
   * - R17
     - Hold at the SRAM inputs. Each macro's ``clk0`` hung one buffer below its capture registers' leaf, later than the leaves of the registers that launch its address, control and write data. Run 15 missed hold by up to 2.030 ns at ss at 256 to 293 endpoints, most of them SRAM address and select pins, and hold repair on run 27's global route stopped after one buffer (RSZ-0064).
     - serious
     - Each macro's capture registers get two leaves of their own, ``clk0`` hangs behind one of them on its own buffer, and the registers that drive the macro's inputs hang behind the same leaves at ``clk0``'s depth. The clock-tree stage reports the arrivals at ``clk0`` against both groups at ss and ff. The read capture rule (R12) still holds.
     - run 32: worst SRAM input hold before repair +0.543 ns at ss and +0.180 ns at ff (run 27: -0.088 ns), 76 hold buffers (282); ``scripts/check_capture_clock.tcl``
   * - R18
     - Placement misses the detours. Run 27 fell 3.9 ns from placement to global route. The 50 worst global-route paths lost 1.27 ns each against placement estimates, and 40 of them were the normalizer's nets between cells in the spine and in quad B's data channel, which the router took round P0 and P1 at three to five times their half-perimeter.
     - serious
     - W4 and W5 now stand beside the spine and P0 and P1 beside quad B's data channel, so nothing of the normalizer has to cross a macro column. The normalizer's carry-save tree, which still missed by 0.97 ns after repair, is split into two stages (commit ``538b6f5``).
     - ``scripts/report_detours.tcl``; runs 27, 30 and 31 (setup before repair -2.312, +0.208 and +0.190 ns at ss)
   * - R19
     - Slew repair makes the overflow. On run 27's global route ``repair_design`` added 394 buffers and resized 1,276 cells, and overflow went from 170 to 498. A trial route with repair in the placement stage halved the repair but sent 20 nets straight over P0 and P1 (1,350 overflow, run 40).
     - serious
     - None in the flow. With the new quad B the long nets are gone, and the same repair adds 10 overflowing gcells and costs 0.105 ns (run 31: 104 to 114, +0.190 to +0.085 ns).
     - runs 40 and 31
   * - R20
     - Second-port ties in the die margin. The tied second-port pins on the outer faces of quad B's macros routed through the 11.5 um die margin (20 overflowing gcells in run 25). Every macro is exactly 99 global-routing cells tall, so a face that reaches 0.11 um into its channel's cell leaves its outer face 0.11 um short of a cell edge, and the pins there land in cells with no capacity (29 gcells at the north row in run 30).
     - minor
     - The die-margin overflow went with the new quad B (run 30). The north row moved one met3 track lower, which leaves 0.79 um above its outer faces (run 31: 12 gcells left, each with capacity 0 and one tie net). No row fits beside an outer face, so the ties still come from the nearest row.
     - runs 30 and 31; detailed route of run 31 on those nets
   * - R21
     - Router passes. Detailed routing stopped after a fixed 2 or 12 passes, whatever its violations did.
     - minor
     - The router runs until it ends by itself, and ``flow/vfe/route_watch.sh`` stops it once eight passes bring no new lowest violation count, which fails the stage.
     - seen to stop a stalled count; run 31
   * - R22
     - Clock skew. After the tree clk_core's skew was 1.211 ns at ss (run 27) against the plan's 0.5 ns, from the tree builder's default trunk in a floor that leaves only the channels for the tree.
     - serious
     - A trunk built in the stage from the clock pin up the spine to a centre buffer, then one hop each to the mouths of the data channels and the spine, with a balanced tap per region below which the tree builder works.
     - run 32: 0.561 ns at ss and 0.260 ns at ff (placement estimates), port registers within 0.242 ns of the mean; ``scripts/check_clock_tree.tcl``

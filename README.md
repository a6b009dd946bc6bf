# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision placed, with its power grid, after global routing in run 35](runs/images/r35_layout.png)

The block is **not signed off**. The RTL, benches and constraints of both
revisions pass their checks. The last whole sign-off run is still run 15
(SIGNOFF OPEN: routing, antennas, DRC, LVS, slack, clocks and electrical
limits open, from an unfinished route). Since then quad B's columns have
been swapped so that W4 and W5 face the spine, the clock tree has a trunk of
its own and the normalizer's tree two stages. The base's global route now
has no overflow in any channel (run 35, 41 before repair, all of it tied
pins along the north macros' outer faces) and meets setup and hold on
global-route parasitics to within 3 ps. Its detailed route converged from
38,043 to 978 violations in nine passes in run 31 and has not been finished
on run 35's database yet. The final revision (the vector quality gate) has
been through global route once (run 36) and misses setup by 2.5 ns there.
See Status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840 | bench workload, `e24e268` |
| Lanes | 10 to 20 | 20 | bench workload, `e24e268` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 97.6%; 100% and 95% | run 15, `de26c53` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | placed +1.563 ns; after the tree +0.721 ns; global route -1.905 ns before repair, -0.924 ns after it; extracted -1.082 ns on run 15 | runs 27 and 32; run 15 |
| Hold | met at every corner | after the tree +0.051 ns at ff; global route +0.042 ns at ff after repair; extracted -2.030 ns at ss, -0.630 ns at ff on run 15 | run 32; run 15 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | 42.0% | run 27 |
| Outline | about 1.5:1 | die 2325.3 x 1561.3 um (1.49), core 2302.3 x 1534.1 um | run 15, `37c8b69` |
| Cells | about 35,500 (estimate) | 64,638 synthesized (delay mapping), about 87,400 after the tree | run 15 |
| Global routing | no overflow in the address channels | 0 and 0; 129 in all before repair, 206 after repair (93 at the spine's end of quad B's transit part) | run 32 |
| Clock skew | 0.5 ns at every register (plan) | clk_core 0.561 ns at ss, 0.260 ns at ff after the tree (placement estimates); 4.842 ns extracted on run 15's unfinished route | runs 32, 15 |
| Port register skew | 0.5 ns about the mean | 0.242 ns before to 0.177 ns after the mean at ss after the tree (own script, placement estimates); 1.156 ns at ss, 0.648 ns at tt extracted (sign-off) | runs 32, 15 |
| SRAM read capture margin | 0 ns or more (plan) | +0.089 ns at ff after the tree (placement estimates); +0.085 ns at ff extracted on run 15 | runs 32, 15 |
| Static IR drop | 3% per rail | 0.68% (estimate) | run 15 |
| Power | none given | 118 mW on the workload (estimate; 58 mW of it in the SRAMs, 40 mW from the assumed 5 mW per macro and 18 mW from their typical view) | run 15 |
| DRC, LVS, antennas | clean | 21,401 DRC markers, 2,606 shorts, 432 antenna nets | run 15 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN | run 15 |

Figures resting on the SRAM's typical-only Liberty (the half-cycle read path,
the read capture margin, power and IR drop) are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vfe.sv` is the top |
| `tb/` | top-level testbench, the silent SRAM model, the four-state reset driver and the scan shift bench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | `vfe.sdc`, one file for the flow and the func and shift modes |
| `flow/` | Tcl flow: `common/` (libraries, views, reports), `vfe/` (synthesis, floorplan, power grid, scan, placement, clock tree, routing, finish) |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, read capture race, clock skew and insertion, scan shift), the report of nets across the address channels and the report of the worst global-route paths against placement estimates |
| `doc/` | plan, interface, floorplan, integration, verification and design review (reStructuredText) |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sky130A PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform files and its
GDS merge script are read in place).

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants`,
the case generator's checks of both revisions and the four-state reset check,
then the flow through global placement, `signoff run --early` on the placed
database and `scripts/check_floorplan.tcl` on it. From a fresh clone with an
empty `HOME`,
`.ci/run` passed in 1,139 s at 8 threads (commit `2d02344`), most of it in
timing-driven global placement. The design is flat, so there is no
flat-timing script of its own.

The flow stages, each saving a database under `build/base/STAGE/`:

    make synth floorplan gplace place stitch cts groute route eco final

`make signoff` builds everything from a clean checkout to the GDS, then runs
`signoff run signoff/vfe.toml` and the project's own scripts (scan shift on
the routed netlist, four-state reset, SRAM capture clock, clock skew and
insertion, floorplan), and fails if any of them fails. A stage is redone
only when the content of its inputs changes, and its time goes to
`build/base/times.txt`. `build/` is kept out of the repository.

Stage times of run 13, from a clean checkout at 8 threads on this machine:

| Stage | Time (s) |
|---|---|
| synthesis | 74 |
| floorplan | 11 |
| global placement (timing-driven) | 926 |
| repair, legalization | 41 |
| scan stitching | 51 |
| clock trees and repair | 89 |
| global route (pin access, 30 congestion passes) | 736 |
| detailed route, two router passes | 1,943 |
| extraction and views | 79 |
| GDS | 11 |
| sign-off command | about 1,200 |
| project scripts | about 300 |

Since commit `13b9460` the global-route stage also repairs timing when the
first route overflows by at most 5,000 gcells, and since `1a929f8` it routes
the repaired design again; in run 27 it took 1,754 s in all, and the stages
before it 1,142 s.

## RTL freeze

The RTL is frozen at commit `e24e268` (the review fixes of the AHB release and
the bridge arming). From there on an RTL change needs a reason from a report,
a review or a failing test, and CI runs coverage with the bench. The outline
that goes with the freeze is derived in the plan from the first full pass's
cell area (commit `37c8b69`). One change has been made since: the
normalizer's carry-save tree takes two stages (commit `538b6f5`), because in
one it missed setup by 0.97 ns at ss on run 30's global route. The
normalizer's first vector then comes 34 cycles later (15,979 to 16,013
cycles in the workload run), well within the 8,192-cycle vector period.

## Status

Closed: the full RTL at 20 lanes passes its bench with the stated throughput,
coverage and mutants, also as the routed netlist (gatesim), and the routed
netlist is proved equal to the synthesized one and to the RTL (equiv, rtl).
Structure, crossings, constraints, exceptions, placement, macros, the power
grid, power and IR drop pass on run 15. The scan chains (eight, chain 7 on
hclk) pass the shift simulation on the routed netlist, and the SRAM capture
check passes on extracted parasitics. `make signoff` ran from a clean
checkout to the end (runs 13 and 15).

Open, each listed with its figure in `signoff/pending`:

- Global routing still overflows by 129 before timing repair (run 32; 170
  in runs 25 and 27): none in the address channels, so design review R9 is
  met. After timing repair and a second route it is 206, with 93 gcells at
  the spine's end of quad B's transit part, 86 over the macros and 8 in the
  die margin beside the second ports' tied address pins (run 27: 498).
  Detailed routing has not been run on it while it overflows, so run 15's routed figures stand: about 43,000
  router violations after two passes, so routing, antennas, DRC and LVS
  fail, and extracted hold misses by up to 2 ns.
- Logic that synthesis shares between lanes 0 to 9 is still placed in quad
  B's data channel, so lane 0's product paths go there and back through
  the transit part (-2.3 ns at global route before repair, run 27).
- Clock skew: 0.561 ns at ss and 0.260 ns at ff after the tree with the
  trunk of run 32 (placement estimates), against 0.5 ns, and insertion
  3.8 ns at ss against 3.0 ns. Port register skew and clock slew are within
  their limits on placement estimates and not yet measured by sign-off.
- `runs/signoff.csv` waits for a sign-off run whose figures stand.

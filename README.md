# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision routed in the first full pass, run 13](runs/images/r13_final.png)

The block is **not signed off**. The RTL, bench and constraints pass their
checks and the RTL is frozen. The first full pass (run 13, from a clean
checkout) reached the GDS and the whole sign-off run, which fails on routing,
antennas, DRC, LVS, slack, clocks and electrical limits, because global
routing still overflows and detailed routing stops after two passes. The
outline has since been derived from that pass's cell area (larger, run 11).
See Status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840 | bench workload, `e24e268` |
| Lanes | 10 to 20 | 20 | bench workload, `e24e268` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 98.8% and 97.6%; 100% and 95% | run 13, `2952a49` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | extracted setup -0.095 ns (no repair after global route); after the tree +1.041 ns on the larger outline | runs 13, 14 |
| Hold | met at every corner | extracted -3.036 ns at ss, -1.030 ns at ff; after the tree +0.044 ns | runs 13, 14 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | 53.6% on the old outline; 42.1% on the larger outline | runs 13, 11 |
| Outline | about 1.5:1 | die 2325.3 x 1561.3 um (1.49), core 2302.3 x 1534.1 um | run 11, `37c8b69` |
| Cells | about 35,500 (estimate) | 64,638 synthesized (delay mapping), 87,439 after the tree | run 11 |
| Global routing | no overflow in the address channels | 318 (quad A) and 199 (quad B); 16,435 in all, 13,837 over the macros | run 11 |
| Clock skew | 0.5 ns at every register (plan) | clk_core 1.712 ns at ss, 0.681 ns at ff (placement estimate); 4.708 ns extracted on the unfinished route of run 13 | runs 14, 13 |
| Port register skew | 0.5 ns about the mean | 1.880 ns at ss (run 13, extracted) | run 13 |
| SRAM read capture margin | 0 ns or more (plan) | +0.078 ns at ff, extracted | run 13 |
| Static IR drop | 3% per rail | 0.70% VPWR, 0.73% VGND (estimate) | run 13 |
| Power | none given | 118 mW on the workload (estimate, 58 mW of it the SRAMs' 5 mW each) | run 13 |
| DRC, LVS, antennas | clean | 32,998 DRC markers, 2,717 shorts, 442 antenna nets | run 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | run 13 |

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
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, read capture race, clock skew and insertion, scan shift) |
| `doc/` | plan, interface, floorplan, verification and design review (reStructuredText) |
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
the case generator's check and the four-state reset check, then the flow
through global placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. From a fresh clone with an empty `HOME`,
`.ci/run` passed in 1,217 s at 8 threads (commit `de26c53`), most of it in
timing-driven global placement. The design is flat, so there is no
flat-timing script of its own.

The flow stages, each saving a database under `build/base/STAGE/`:

    make synth floorplan gplace place stitch cts groute route final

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

## RTL freeze

The RTL is frozen at commit `e24e268` (the review fixes of the AHB release and
the bridge arming). From there on an RTL change needs a reason from a report,
a review or a failing test, and CI runs coverage with the bench. The outline
that goes with the freeze is derived in the plan from the first full pass's
cell area (commit `37c8b69`).

## Status

Closed: the full RTL at 20 lanes passes its bench with the stated throughput,
coverage and mutants, also as the routed netlist (gatesim), and the routed
netlist is proved equal to the synthesized one and to the RTL (equiv, rtl).
Crossings, constraints, exceptions, placement, macros and power pass on run
13, and the power grid and IR drop once the finish stage connected the late
cells' supplies (a second run of those checks on the same route). The scan chains (eight, chain 7 on hclk) pass the
shift simulation on the routed netlist, and the SRAM capture check passes on
extracted parasitics. `make signoff` ran from a clean checkout to the end
(run 13).

Open, each listed with its figure in `signoff/pending`:

- Global routing overflows (run 11: 16,435, of which 13,837 over the macros
  and 318 and 199 in the address channels, so design review R9 is not met).
  The nets between the data channels and the spine (captured rows and write
  data, split by repair buffers) cross the inner macros straight, and 432
  nets cross quad A's address channel against about 485 tracks.
- Because of that, detailed routing stops after two passes with about 60,000
  violations, so routing, antennas, DRC and LVS fail, and repair after global
  routing is left out, so extracted hold misses by up to 3 ns.
- Clock skew (1.7 ns at ss after the tree on the larger outline) and port
  register skew, clock slew on the capture registers' leaves.
- `runs/signoff.csv` waits for a sign-off run whose figures stand.
- The specification's port limit `h*` also matches `hclk` and `hresetn`;
  that item is pending as well.

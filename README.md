# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision after the clock tree, run 06](runs/images/r06_cts.png)

The block is **not signed off**. The RTL, bench and constraints pass their
checks and the RTL is frozen. The first full pass (run 06) reached a routed
database after two router passes with 71,432 routing violations, because
global routing overflows over the macros. The clock tree misses its skew
target, and the GDS, extraction and sign-off run of this pass are not in this
landing. See Status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840 | bench workload, `e24e268` |
| Lanes | 10 to 20 | 20 | bench workload, `e24e268` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | placed setup WNS +2.732 ns; after the tree +0.436 ns; at global route -2.345 ns (no repair there) | run 06 |
| Hold | met at ff | after the tree +0.039 ns; at global route -1.219 ns | run 06 |
| Utilization | base near 42.5%, final 46% | 42.2% after synthesis; 53.4% after the tree | run 06 |
| Outline | about 1.5:1 | die 2235.6 x 1498.7 um (1.49), core 2212.6 x 1471.5 um | run 06 |
| Cells | about 35,500 (estimate) | 64,646 synthesized (delay mapping), 84,243 after the tree | run 06 |
| Global routing | no overflow in the address channels | 513 (quad A) and 281 (quad B); 26,699 in all, 18,943 over the macros | run 06 |
| Clock skew | 0.5 ns at every register (plan) | clk_core 1.754 ns slow, 0.704 ns fast; hclk 0.029 ns | run 06, tree |
| SRAM read capture margin | 0 ns or more (plan) | -0.030 ns fast in run 06; +0.070 ns fast with the later tree fix (run 05's database) | runs 06, 05 |
| Static IR drop | 3% per rail | not measured yet | run 06 |
| Sign-off | SIGNOFF PASS | not run on a routed database yet | run 06 |

Figures resting on the SRAM's typical-only Liberty (the half-cycle read path,
the read capture margin and power) are estimates.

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
`scripts/check_floorplan.tcl` on it. It took about 40 minutes at 4 threads on this machine with synthesis reused, most of it in timing-driven global placement. The design is flat, so there is
no flat-timing script of its own.

The flow stages, each saving a database under `build/base/STAGE/`:

    make synth floorplan gplace place stitch cts groute route final

`make signoff` builds everything from a clean checkout to the GDS, then runs
`signoff run signoff/vfe.toml` and the project's own scripts, and fails if any
of them fails. It has not yet been run from a clean checkout. A stage is redone
only when the content of its inputs changes, and its time goes to
`build/base/times.txt`. `build/` is kept out of the repository.

Stage times of run 06, on this machine:

| Stage | Time (s) | Threads |
|---|---|---|
| synthesis | 138 | 1 |
| floorplan | 19 | 6 |
| global placement (timing-driven) | 1,931 | 6 |
| repair, legalization | 73 | 6 |
| scan stitching | 39 | 6 |
| clock trees and repair | 153 | 6 |
| global route (pin access, 30 congestion passes) | 1,516 | 6 |
| detailed route, two router passes | 4,700 | 5 |

Extraction, the GDS and the sign-off run have not yet run on this design.

## RTL freeze

The RTL is frozen at commit `e24e268` (the review fixes of the AHB release and
the bridge arming). From there on an RTL change needs a reason from a report,
a review or a failing test, and CI runs coverage with the bench.

## Status

Closed: the full RTL at 20 lanes passes its ten-run bench with the stated
throughput, coverage and mutants, including the review cases of the AHB
release, the bridge arming after a short engine reset and the cut tile; the
constraints pass `signoff --early`; the placed design meets setup at the slow
corner with 2.7 ns to spare; the scan chains (eight, chain 7 on hclk) pass the
floorplan check and the scan shift simulation on run 06's clock-tree
database (not yet on a routed netlist).

Open, each listed with its figure in `signoff/pending`:

- Global routing overflows (run 06: 26,699, of which 18,943 over the macros
  and 513 and 281 in the address channels, so design review R9 is not met).
  About 450 nets cross quad A's address channel against about 300 tracks,
  because logic and clock-tree branches spread from the full spine into the
  channels. A taller channel halves the overflow but breaks the utilization
  rule (run 08).
- The clock tree misses its skew target (clk_core 1.75 ns at the slow
  corner), and the SRAM capture margin was negative in run 06; the tree fix
  for the latter passes on an earlier database only.
- A clean detailed route (71,432 violations after two router passes in run
  06), antenna repair, the GDS, extraction, the whole sign-off run and
  `make signoff` from a clean checkout.
- The specification's port limit `h*` also matches `hclk` and `hresetn`;
  that item is pending as well.

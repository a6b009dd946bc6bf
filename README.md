# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Placed base revision](runs/images/r03_place.png)

The block is **not signed off**. The RTL, bench and constraints pass their
checks, and the design is placed with timing met at the slow corner, but global
routing still overflows and the clock tree, detailed routing and sign-off runs
have not been made yet (see Status).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840 | bench workload, `08a5faf` |
| Lanes | 10 to 20 | 20 | bench workload, `08a5faf` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | placed setup WNS +2.374 ns; at global route -0.021 ns (TNS -0.021) | run 03b, `a057669` |
| Utilization | base near 42.5%, final 46% | 42.1% after synthesis; 51.1% placed, with scan flops, taps and repair | runs 01, 03b |
| Outline | about 1.5:1 | core 2212.6 x 1471.5 um (1.50), die 2235.6 x 1498.7 um | run 02 |
| Cells | about 35,500 (estimate) | 64,546 synthesized (delay mapping), 82,908 placed | runs 01, 03b |
| Global routing | no overflow | 20,246 overflow, 1,017 and 100 in the address channels A and B, 16,874 over macros | run 03b |
| Static IR drop | 3% per rail | not measured yet | |
| Hold | met at ff | global route, ideal clocks: +0.021 ns | run 03b |

Figures resting on the SRAM's typical-only Liberty (the half-cycle read path
and power) are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vfe.sv` is the top |
| `tb/` | top-level testbench, the silent SRAM model and the four-state reset driver |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | `vfe.sdc`, one file for the flow and the func and shift modes |
| `flow/` | Tcl flow: `common/` (libraries, views, reports), `vfe/` (synthesis, floorplan, power grid, scan, placement, routing) |
| `signoff/` | sign-off configuration, the specification's locked limits, and the pending list |
| `scripts/` | the project's own checks (floorplan, four-state reset) |
| `doc/` | plan, interface, floorplan, verification and design review (reStructuredText) |
| `runs/` | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the sky130A PDK under `$PDK_ROOT` with
OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform files are read
in place).

## Use

The test command, which CI runs on every landing:

    make ci

It runs `signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants`,
the case generator's check and the four-state reset check, then the flow
through global placement, `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl` on it. It took 31 minutes at 8 threads with synthesis reused,
most of it in timing-driven global placement. The design is flat, so there is
no flat-timing script of its own.

The flow stages, each saving a database under `build/base/STAGE/`:

    make synth floorplan place groute

A stage is redone only when the content of its inputs changes. `build/` is
kept out of the repository.

## Status

Closed: the full RTL at 20 lanes passes its nine-run bench with the stated
throughput, coverage and mutants; the constraints pass `signoff --early`; the
placed design meets setup at the slow corner.

Open, each listed with its figure in `signoff/pending`: global routing
overflow (run 03b: nets between quad A's data channel and the spine still
cross the macros beside the spine), clock tree, detailed routing, GDS and
every check that needs them. The specification's port limit `h*` also matches `hclk` and
`hresetn`; that item is pending as well.

# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision after detailed routing and the antenna rounds in run 46](runs/images/r46_routed.png)

The block is **not signed off**. The RTL, benches and constraints of both
revisions pass their checks. Run 44 was the base revision's first layout
through the whole flow and sign-off, with sign-off's routing, antenna, DRC
and LVS checks clean, and failed on slack, clocks and electrical limits
that its ECO stage disturbed. Its build folders were lost with the machine;
run 46, the base's release build from an empty build folder, repeated it
exactly through the route stage. Its ECO stage now runs in rounds on the
extracted parasitics: after round 2 setup is +0.002 ns at ss, 113 pins are
over the 0.5 ns slew limit (from 410 before the ECO), and hold misses by
0.874 ns at ss on one scan path under a clock tap that the round changed;
round 3 and sign-off were still running at this writing. The final
revision (the vector quality gate) repeated run 43 through global routing
in run 47 (-0.368 ns at a scan output, 353 overflow) and was in detailed
routing. See Status and `runs/r46_release_build.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840, both revisions | bench workload, `049daee` |
| Lanes | 10 to 20 | 20 | bench workload, `049daee` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | base 98.8% and 97.9%, 30 of 30 and 19 of 20; final 99.2% and 98.6%, 30 of 30 and 16 of 20 | `make function`, `049daee` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | extracted after ECO round 2 +0.002 ns (flow); last sign-off -2.324 ns (run 44, one net its ECO broke) | run 46 ECO round 2, scripts of `1a54421`; run 44 |
| Hold | met at every corner | extracted before the ECO +0.368 ns at ss, +0.055 ns at ff; after ECO round 2 -0.874 ns at ss, -0.394 ns at ff (one scan path under a changed clock tap) | run 46 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | base 41.9%, final 45.0% | runs 44 and 43 |
| Outline | die 3,620,000 to 3,631,000 um2, 1.45 to 1.55 wide | die 2325.30 x 1561.28 um (3,630,444 um2, 1.49), core 2302.30 x 1534.08 um | every run since 11, `37c8b69` |
| Cells | about 35,500 base and 38,300 final (estimate) | 63,304 and 67,114 synthesized (delay mapping); about 85,700 base after the tree | runs 35 and 36 |
| Global routing | no overflow | 45 before repair and 47 after it (router's totals), all in gcells of tied second-port pins at the macros' outer faces; no channel overflows | runs 44 and 46 |
| Detailed routing | no violation | 0 router violations after twelve passes (run 46: also after each antenna round and ECO round); sign-off's routing check clean (run 44) | runs 44 and 46 |
| Clock skew | 0.5 ns at every register (plan) | clk_core 1.314 ns at ss, 0.580 ns at ff, extracted, after the ECO (latest a leaf that the ECO disturbed) | run 44 |
| Port register skew | 0.5 ns about the mean | within 0.391 ns at ss (own script); sign-off's port skew passed | run 44 |
| SRAM inputs and read capture | hold met; capture margin 0 ns or more (plan) | capture check passed at ss and ff on the extracted tree (243 read-data bits) | run 44 |
| Static IR drop | 3% per rail | 0.69% (12.4 mV; estimate) | run 44 |
| Power | none given | 114.9 mW on the workload (estimate; 57.8 mW of it in the SRAMs, 40 mW from the assumed 5 mW per macro and the rest from their typical view) | run 44 |
| DRC, LVS, antennas | clean | clean (KLayout deck, density not checked; LVS; check_antennas) | run 44 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: macros (run-time abstract, now named), slack, clocks and electrical from the ECO | run 44 |

Figures resting on the SRAM's typical-only Liberty (the half-cycle read path,
the read capture margin, power and IR drop) are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `vfe.sv` is the top; `rtl/final/` holds the final revision's copies of the nine modules that the quality gate changes (`design-final.json`) |
| `tb/` | top-level testbench (`tb/final/` for the final revision), the silent SRAM model, the four-state reset driver and the scan shift bench |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | `vfe.sdc`, one file for the flow and the func and shift modes |
| `flow/` | Tcl flow: `common/` (libraries, views, reports), `vfe/` (synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, finish, hand-off views) |
| `signoff/` | sign-off configurations of both revisions, the specification's locked limits, and the pending list |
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
the case generator's checks of both revisions, the four-state reset check,
and the final revision's design, bench, coverage and mutants
(`signoff/vfe-final.toml`) and four-state reset check. Then it runs the base's
flow through global placement, `signoff run --early` on the placed database
and `scripts/check_floorplan.tcl` on it. The final revision's flow is not in
CI. From a fresh clone with an empty `HOME`, `.ci/run` passed in 1,617 s
with `make ci` at 6 threads in place of 8 (commit `68bd648`, the run-time SRAM
abstract of run 44 included), most of it in the two revisions' mutants and
in timing-driven global placement.
The design is flat, so there is no flat-timing script of its own.

The flow stages, each saving a database under `build/VARIANT/STAGE/`
(`VARIANT=base` by default, or `final`):

    make synth floorplan gplace place stitch cts groute route eco final

`make signoff` builds everything from a clean checkout to the GDS, then runs
the variant's sign-off configuration and the project's own scripts (scan
shift on the routed netlist, four-state reset, SRAM capture clock, clock
skew and insertion, floorplan), and fails if any of them fails. `make views`
writes the hand-off views (abstract LEF, Liberty at ss, tt and ff, the SDC of
each mode), and `make handoff` copies them with the compressed netlist, DEF
and SPEFs into `handoff/VARIANT/` with the GDS's checksum. Neither has been
run on a signed-off database yet, so nothing is committed there. A stage is
redone only when the content of its inputs changes, and its time goes to
`build/VARIANT/times.txt`. `build/` is kept out of the repository.

Detailed routing runs until the router ends by itself, and
`flow/vfe/route_watch.sh` stops it, failing the stage, once eight passes
bring no new lowest violation count. The ECO stage (`flow/vfe/eco.sh`) extracts the
routed database at the three corners and, while any timing, electrical or
antenna limit is missed, runs up to three rounds: repair on the extracted
parasitics (`eco.tcl`), then routing of the changed nets, diodes, filler and
extraction (`eco_route.tcl`). Extraction, repair and routing each run in a
session of their own, since extraction rewrites the wires in its session
(run 44). Within a round the repair runs twice, and each new cell that lands
on a macro goes to the macro's side nearest to its pins before
legalization; `build/VARIANT/eco/rounds.txt` lists each round's figures.

Stage times of run 46 (the base's release build, below), from an empty
build folder at 8 threads on the present machine, which runs the stages
1.3 to 1.6 times slower than the one of run 44:

| Stage | Time (s) |
|---|---|
| synthesis | 111 |
| floorplan | 16 |
| global placement (timing-driven) | 1,230 |
| repair, legalization | 45 |
| scan stitching | 77 |
| clock trees and repair | 150 |
| global route, repair and a second global route | 1,828 |
| detailed route and two antenna rounds | 8,256 (12, 13 and 8 passes to 0 violations) |
| ECO, round 1 (extraction, repair, routing, one antenna round, extraction) | about 3,900 |
| ECO, round 2 (started again by hand) | about 2,800 |

Run 46 is `make signoff THREADS=8` in a fresh clone with an empty build
folder (commit `ba296fb`, whose flow inputs are those of `c013e23`), on a
new machine after run 44's build folders were lost with the old one. It
repeated run 44 exactly through the route stage: the same netlist, the same
HPWL after global placement, the same slack after the tree and after
global-route repair, and the same router counts pass by pass. Its ECO
stage was brought up to the ECO scripts of `52357c8` before round 2 and of
`1a54421` after round 2 stopped on a pin name, and was started again at
round 2 (`ECO_FIRST_ROUND=2`), so its ECO is not yet one from a clean
checkout; see `runs/r46_release_build.rst`.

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
In the final revision the peak fit's ratio flag loads its start value on
the one clock edge that its gated clock passes in IDLE, in place of
`fit_start` (commit `5a6a210`), because the path through `fit_start` missed
setup by 2.495 ns at ss on run 36's global route; the function is the same,
and the final's bench, coverage and mutants pass on it.

## Status

Closed: the full RTL of both revisions at 20 lanes passes its bench with the
stated throughput, coverage and mutants (CI, `make function`). Run 44 (the
base on commit `4ac0483`, from an empty build folder at 8 threads, with the
later route and ECO scripts as its record says) is the first base layout
through the whole flow. Its sign-off (SIGNOFF FAIL) passed routing (0
router markers, no open or short), antennas, DRC (KLayout deck on the GDS,
density not checked) and LVS, and design, bench, coverage, mutants,
gatesim, equiv, rtl, size, structure, crossings, placement, grid, power,
IR drop, corners, parasitics, SDC, constraints, exceptions and goals. The
project's scripts on it: scan shift passed on the routed netlist (eight
chains, 895 cycles), the four-state reset check passed, the SRAM capture
check passed at both corners (243 read-data bits), and the floorplan check
passed (9 of 9). Design review R9 and R17 are met; R22's clock trunk is in
the flow.

Open, each listed with its figure in `signoff/pending`:

- Electrical limits and hold after the ECO. Run 46's ECO rounds took the
  slew misses from 410 to 113 (worst 3.15 ns) by round 2, but most of those
  left lie on nets whose routes run many times their Steiner length, in
  quad B's data channel and at W5's mask pins with up to 17 antenna diodes
  each, which the repair does not see since it costs by estimates. The
  round's clock twin at the quad B tap left hold at -0.874 ns at ss on one
  scan path. Round 3, the finish stage and sign-off of run 46 were still
  running at this writing; the ECO of run 46 was started again at round 2
  by hand, so it is not yet one from a clean checkout.
- Clock skew against the plan's 0.5 ns, and insertion against 3.0 ns (run
  44's figures; run 46 not yet measured).
- The final revision is not routed. Run 47 repeated run 43 through global
  routing (-0.368 ns at `scan_out[6]`, 353 overflow at the spine's crossing
  with quad B's address channel) and was in detailed routing (1,297
  violations after eleven passes). Its hand-off views, pin comparison and
  sign-off are not done.
- `runs/signoff.csv` waits for a passing sign-off run.

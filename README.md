# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision after detailed routing and the antenna rounds in run 44](runs/images/r44_routed.png)

The block is **not signed off**. The RTL, benches and constraints of both
revisions pass their checks. Run 44 is the base revision's first layout
through the whole flow and sign-off: 0 router violations after twelve
passes, once the run-time SRAM abstract stopped blocking the band behind
the turned data pins (the cause of run 37's 326 minimum-overlap markers),
and sign-off's routing, antenna, DRC and LVS checks clean. Extracted at the
three corners it met setup (+0.107 ns at ss) and hold (+0.055 ns at ff)
before the ECO stage, whose repair then broke one net and one clock leaf
(SIGNOFF FAIL on slack, clocks and electrical, and on the macro check, since
configured). The final revision
(the vector quality gate) meets setup in its lanes after global-route repair
at a higher placement density (run 43), but misses by 0.368 ns at a scan
output and overflows by 353 at the spine's crossing; it is not routed.
See Status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840, both revisions | bench workload, `049daee` |
| Lanes | 10 to 20 | 20 | bench workload, `049daee` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | base 98.8% and 97.9%, 30 of 30 and 19 of 20; final 99.2% and 98.6%, 30 of 30 and 16 of 20 | `make function`, `049daee` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | extracted before the ECO +0.107 ns; sign-off after the ECO -2.324 ns (one net the ECO broke) | run 44, `4ac0483` + ECO scripts |
| Hold | met at every corner | extracted before the ECO +0.368 ns at ss, +0.055 ns at ff; sign-off after the ECO -0.580 ns at ss (one scan path) | run 44 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | base 41.9%, final 45.0% | runs 44 and 43 |
| Outline | die 3,620,000 to 3,631,000 um2, 1.45 to 1.55 wide | die 2325.30 x 1561.28 um (3,630,444 um2, 1.49), core 2302.30 x 1534.08 um | every run since 11, `37c8b69` |
| Cells | about 35,500 base and 38,300 final (estimate) | 63,304 and 67,114 synthesized (delay mapping); about 85,700 base after the tree | runs 35 and 36 |
| Global routing | no overflow | 45 before repair and 47 after it (router's totals), all in gcells of tied second-port pins at the macros' outer faces; no channel overflows | run 44 |
| Detailed routing | no violation | 0 router violations after twelve passes; sign-off's routing check clean | run 44 |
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

Stage times of run 44 (base), from an empty build folder at 8 threads on
this machine:

| Stage | Time (s) |
|---|---|
| synthesis | 64 |
| floorplan | 11 |
| global placement (timing-driven) | 971 |
| repair, legalization | 34 |
| scan stitching | 45 |
| clock trees and repair | 106 |
| global route, repair and a second global route | 1,121 |
| detailed route | 2,742 (twelve passes to 0 violations) |
| antenna rounds | about 1,800 (two rounds of diodes and routing, in a session of their own) |
| ECO (extraction, repair, routing, extraction) | 2,718 (the stage as it stood then; see the run record) |
| finish and GDS | 155 |
| sign-off (`make signoff`, `-j 8`) | about 1,500, DRC the longest at 1,215 |

A release build, `make signoff THREADS=8` in a fresh clone with an empty
build folder (commit `3fca582`, brought up to `c013e23` between stages for
the ECO fixes), repeated run 44 exactly through global placement and the
detailed route (same counts pass by pass). Its ECO (392 slew misses and the
one antenna net repaired with placement estimates under the SPEFs, 75
buffers, 285 cells resized) routed to 0 violations in nine passes, left no antenna net after one
round of 96 diodes, and extracted at the three corners met setup (+0.091 ns
at ss) and hold (+0.328 ns at ss, +0.043 ns at ff), with 301 pins still
over the 0.5 ns slew limit by the flow's report (worst 5.14 ns in the
normalizer). Its finish stage and sign-off were running at the end of this
session; their result is not recorded here.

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

- Run 44's ECO stage made its timing worse: before it, extracted at the
  three corners, setup was +0.107 ns at ss and hold +0.055 ns at ff, with
  410 slew misses and one antenna net. The repair costed its new nets by
  wire-load models and put a clkbuf_1 on a 0.663 pF net (setup -2.324 ns at
  ss in sign-off, 528 slew misses), and one clock leaf in the normalizer
  came out with 1.21 ns of slew (hold -0.580 ns at ss on a scan path there,
  clock skew 1.314 ns at ss). The ECO now estimates its nets by placement
  under the SPEFs; the release build runs it (below).
- The macro check failed on the run-time SRAM abstract (109 differences
  from the kit's); both configurations now name that abstract.
- Clock skew against the plan's 0.5 ns, and insertion against 3.0 ns (run
  44 above; the port registers lie within 0.391 ns at ss).
- The final revision is not routed. After global-route repair at placement
  density 0.82 (run 43) it misses setup by 0.368 ns at `scan_out[6]` and
  overflows by 353 at the spine's crossing with quad B's address channel,
  where the lane logic that synthesis shares (named after lane 0) still
  reaches into quad B's data channel. Its hand-off views, pin comparison
  and sign-off are not done.
- `runs/signoff.csv` waits for a passing sign-off run.

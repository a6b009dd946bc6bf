# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision after ECO round 6 and the finish stage in run 48](runs/images/r48_round6_final.png)

The base revision is **signed off**: `signoff run signoff/vfe.toml
--record` ended in SIGNOFF PASS (30 checks passed) on run 48, run 46's
routed database taken through six ECO rounds, at commit `95dff67`, and
`runs/signoff.csv` holds it (commit `8dfd4cb`). Setup +0.190 ns and hold
+0.053 ns in both modes at every corner, no electrical miss, DRC and LVS
clean, and the project's own scripts pass on the same database. That
database's ECO rounds ran by hand on four commits; `make signoff` from a
clean checkout has reproduced the route stage byte for byte (run 53) but
its ECO stage had not ended when this was written. The final revision
(the vector quality gate) is not routed: its global route overflows where
the spine meets quad B's address channel, and five placements of it have
not cured that. See Status, `runs/r48_eco_clock_nets.rst` and
`runs/r52_final_congestion.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840, both revisions | bench workload, `049daee` |
| Lanes | 10 to 20 | 20 | bench workload, `049daee` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | base 98.8% and 97.9%, 30 of 30 and 19 of 20; final 99.2% and 98.6%, 30 of 30 and 16 of 20 | `make function`, `049daee` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | sign-off's setup +0.190 ns, in both modes at every corner (flow's extraction +0.125 ns) | run 48, ECO round 6, `95dff67` |
| Hold | met at every corner | sign-off's hold +0.053 ns, in both modes at every corner (flow: +0.374 ns at ss, +0.053 ns at ff) | run 48, ECO round 6 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | base 41.9% after the tree, 43.3% after the ECO; final 45.0% after the tree | runs 44 and 48, run 43 |
| Outline | die 3,620,000 to 3,631,000 um2, 1.45 to 1.55 wide | die 2325.30 x 1561.28 um (3,630,444 um2, 1.49), core 2302.30 x 1534.08 um | every run since 11, `37c8b69` |
| Cells | about 35,500 base and 38,300 final (estimate) | 63,304 and 67,114 synthesized (delay mapping); about 85,700 base after the tree | runs 35 and 36 |
| Global routing | no overflow | 45 before repair and 47 after it (router's totals), all in gcells of tied second-port pins at the macros' outer faces; no channel overflows | runs 44 and 46 (run 48's route) |
| Detailed routing | no violation | 0 router violations after the route stage and after each ECO round; sign-off's routing check passed | runs 46, 48 and 53 |
| Clock skew | plan: 1.25 ns at ss and 0.5 ns at ff, insertion 4.8 ns (restated from 0.5 and 3.0 ns at run 48's rounds 2 and 6) | clk_core 1.228 ns at ss, 0.431 ns at ff, insertion 3.470 to 4.697 ns at ss (own script, extracted) | run 48, ECO round 6 |
| Port register skew | 0.5 ns about the mean | within 0.355 ns at ss, 0.126 ns at ff (own script); sign-off's clocks check passed | run 48, ECO round 6 |
| SRAM inputs and read capture | hold met; capture margin 0 ns or more (plan) | hold met (sign-off); capture margin at least 0.316 ns at ss and 0.060 ns at ff over the 8 macros | run 48, ECO round 6 |
| Static IR drop | 3% per rail | 0.69% (12.4 mV) on VGND, 0.68% on VPWR (estimate) | run 48, ECO round 6 |
| Power | none given | 114.9 mW on the workload at tt (estimate, resting on the SRAM's typical view) | run 48, ECO round 6 |
| Electrical | slew 0.5 ns, capacitance and fanout by the library | no miss at any corner; closest W4's `wmask0[2]` at 0.494 ns at ss | run 48, ECO round 6 |
| DRC, LVS, antennas | clean | clean (KLayout deck on the GDS, density not checked; LVS with the SRAMs as black boxes) | run 48, ECO round 6 |
| Sign-off | SIGNOFF PASS | base: SIGNOFF PASS, 30 checks, recorded in `runs/signoff.csv`; final: not routed | run 48, ECO round 6, `95dff67` |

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
| `handoff/` | hand-off sets built by `make handoff` (`handoff/base/`: run 48, ECO round 6) |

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
each mode); the hand-off set (those views, the netlist, DEF and SPEFs
compressed without name or date, the GDS's checksum) is built in
`build/VARIANT/handoff/` before sign-off, and `make handoff` copies it into
`handoff/VARIANT/`, which is committed and which sign-off's rebuilt check
compares with each new build. `handoff/base/` holds run 48's round 6. The
GDS is not committed (it holds the kit's SRAM layouts), and its checksum
changes with every build, since the GDS writer stamps its time into it. A stage is
redone only when the content of its inputs changes, and its time goes to
`build/VARIANT/times.txt`. `build/` is kept out of the repository.

Detailed routing runs until the router ends by itself, and
`flow/vfe/route_watch.sh` stops it, failing the stage, once eight passes
bring no new lowest violation count. The ECO stage (`flow/vfe/eco.sh`) extracts the
routed database at the three corners and, while any timing, electrical or
antenna limit is missed, runs up to eight rounds (run 48 needed six):
repair on the extracted parasitics (`eco.tcl`), then routing of the changed
nets, diodes, filler and extraction (`eco_route.tcl`). Extraction, repair
and routing each run in a session of their own, since extraction rewrites
the wires in its session (run 44). Within a round the repair runs twice,
setup to 0.1 ns (sign-off read 0.066 ns less than the flow on run 48's
third round), without pin swaps or buffer removal (the incremental global
route cannot follow either, GRT-0703 in run 48's fifth round), and each new
cell that lands on a macro goes to the macro's side nearest to its pins
before legalization; then data nets that are still over a limit get a
buffer beside their driver or where their route halves. Cells on clock nets
keep their masters (any that the repair resized get them back after each
pass), so that no clock net is routed again through the repair, and the
rounds' incremental global route takes the layers' full capacity, since
with the route stage's adjustments it sent short nets round a macro (run
48). The one clock edit is a twin of a clock net's driver, on the same
input, which takes the farther group of its loads: for nets with a register
clock pin over 150 ps of slew at tt, or any pin within 10 ps of the 0.5 ns
limit at ss, which `eco_clock.tcl` lists in sessions of their own.
`build/VARIANT/eco/rounds.txt` lists each round's figures. A stopped ECO
stage can be started again at round N by hand (`ECO_FIRST_ROUND=N bash
flow/vfe/eco.sh openroad -exit -no_init -threads 8` with the stage's
environment), which keeps rounds 1 to N-1 and extracts round N-1's
database again.

Stage times of run 53, `make` from an empty build folder in a fresh clone at
8 threads (commit `50e6916` through the route stage; its route database is
byte for byte run 46's, which run 48 took through the ECO):

| Stage | Time (s) |
|---|---|
| synthesis | 83 |
| floorplan | 13 |
| global placement (timing-driven) | 1,249 |
| repair, legalization | 48 |
| scan stitching | 65 |
| clock trees and repair | 193 |
| global route, repair and a second global route | 1,294 |
| detailed route and two antenna rounds | 7,987 (12, 13 and 8 passes to 0 violations) |

Run 53's ECO stage, finish and sign-off (`make signoff` at `95dff67`) had
not ended when this was written. In run 48 the ECO rounds took about 25 to
66 minutes each at 7 threads, the finish stage and GDS about 4 minutes,
and sign-off about 30 minutes at `-j 7` (DRC the longest, 26 minutes).

Run 46 was the earlier release build (`make signoff THREADS=8` in a fresh
clone, commit `ba296fb`) on the present machine; its ECO stage was brought
up to later scripts between rounds by hand, so it was not a `make signoff`
from a clean checkout either; see `runs/r46_release_build.rst`.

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

Closed:

- The full RTL of both revisions at 20 lanes passes its bench with the
  stated throughput, coverage and mutants (CI, `make function`).
- The base: SIGNOFF PASS of `signoff run signoff/vfe.toml --record` on run
  48's ECO round 6, commit `95dff67`, all 30 checks (slack in both modes at
  every corner, setup +0.190 ns and hold +0.053 ns; electrical with no miss;
  clocks; routing; antennas; DRC; LVS; parasitics; equivalence; RTL;
  gate-level simulation; power; IR drop; the hand-off set rebuilt);
  `runs/signoff.csv` holds it (commit `8dfd4cb`). The project's scripts on
  the same database: scan shift on the routed netlist (eight chains, 895
  cycles), four-state reset, read capture at both corners (at least 0.316
  ns at ss, 0.060 ns at ff), floorplan and pin sides (9 of 9), clock skew
  and insertion against the plan's targets as restated at round 6 (1.25 ns
  at ss). Utilization by the plan's rule 41.9% after the tree (run 46),
  43.3% after the ECO. Design review R9 and R17 are met; R22's clock trunk
  is in the flow.
- The base's hand-off set of that database is committed in `handoff/base/`.

Open:

- `make signoff` from a clean checkout with an empty build folder has not
  yet ended for the base. Run 53 (fresh clone, 8 threads) reproduced the
  route stage byte for byte, and its ECO stage at `95dff67` had finished
  round 1 (setup +0.001 ns at ss, hold +0.027 ns at ff, 93 slew misses)
  when this was written; its figures, its sign-off and the stage times of
  its ECO are not known. Run 48's signed-off database had its ECO rounds
  started by hand on four commits.
- Global routing of the base is not free of overflow: 45 before repair and
  47 after it, all in gcells of the tied second-port pins at the macros'
  outer faces, which the router counts inside cells that the macros cover
  but for 0.79 um; detailed routing leaves no violation there.
- The final revision is not routed. The best global route is run 47's (run
  43's flow: 126 overflow before repair, 353 after it, most of it where
  quad B's address channel meets the spine, over the corners of W4 and W5);
  its detailed route reached 253 markers at pass 17 and 355 at pass 19 (runs
  47 and 51). Runs 52, 54 and 55 (repair buffers off the macros; the raised
  placement target in the spine only; the tile loader given more of quad
  A's address channel) were each worse at global routing and are recorded
  in `runs/r52_final_congestion.rst` with the next step. The final's
  sign-off, hand-off set and pin comparison are not done, and release 1.0
  is not made.
- The closest electrical figure of the base is W4's `wmask0[2]` at 0.494
  ns against the 0.5 ns limit at ss.

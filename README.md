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
revisions pass their checks. Run 46, the base revision's release build
from an empty build folder on a new machine, repeated run 44 exactly
through the route stage (0 router violations). Its ECO stage, now run in
rounds on the extracted parasitics, took the slew misses from 392 to 26
in four rounds and ended with setup +0.037 ns at ss and hold +0.055 ns at
ff by the flow's extraction. Sign-off on its round-3 database passed DRC,
antennas, equivalence, gate-level simulation, power and IR drop among 23
checks, and failed routing, LVS and parasitics on one open net that round
1's antenna buffer left (now fixed in the ECO), with slack, clock-slew and
electrical misses on nets in quad B's data channel whose routes run many
times their length. The final revision (the vector quality gate) repeated
run 43 through global routing in run 47 and was stopped in detailed
routing. See Status and `runs/r46_release_build.rst`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840, both revisions | bench workload, `049daee` |
| Lanes | 10 to 20 | 20 | bench workload, `049daee` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | base 98.8% and 97.9%, 30 of 30 and 19 of 20; final 99.2% and 98.6%, 30 of 30 and 16 of 20 | `make function`, `049daee` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | +0.037 ns after ECO round 4 (flow's extraction); sign-off on round 3: -0.810 ns (one rerouted net of 445 fF) | run 46, ECO scripts of `c012626` |
| Hold | met at every corner | +0.368 ns at ss, +0.055 ns at ff after ECO round 4 (flow's extraction); sign-off on round 3: -0.082 ns at ff (P1's read data into a port register's scan input) | run 46 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | base 41.9%, final 45.0% | runs 44 and 43 |
| Outline | die 3,620,000 to 3,631,000 um2, 1.45 to 1.55 wide | die 2325.30 x 1561.28 um (3,630,444 um2, 1.49), core 2302.30 x 1534.08 um | every run since 11, `37c8b69` |
| Cells | about 35,500 base and 38,300 final (estimate) | 63,304 and 67,114 synthesized (delay mapping); about 85,700 base after the tree | runs 35 and 36 |
| Global routing | no overflow | 45 before repair and 47 after it (router's totals), all in gcells of tied second-port pins at the macros' outer faces; no channel overflows | runs 44 and 46 |
| Detailed routing | no violation | 0 router violations after twelve passes (run 46: also after each antenna round and ECO round); sign-off's routing check clean (run 44) | runs 44 and 46 |
| Clock skew | 0.5 ns at every register (plan) | clk_core 1.527 ns at ss, 0.678 ns at ff, extracted, on round 3's database (latest `u_normalizer.shifted[25]_reg` on leaf 126, whose clock pin reads 1,393 ps of slew at tt) | run 46 |
| Port register skew | 0.5 ns about the mean | within 0.334 ns at ss, 0.121 ns at ff (own script); sign-off's port skew passed | run 46, round 3 |
| SRAM inputs and read capture | hold met; capture margin 0 ns or more (plan) | passed at 14 of 16 macro corners; P0 and P1 -0.372 ns at ss, -0.048 ns at ff after the ECO's clock edits (now left out of the ECO); passed on run 44 | run 46, round 3 |
| Static IR drop | 3% per rail | passed in sign-off (estimate); 0.69% (12.4 mV) on run 44 | runs 46 and 44 |
| Power | none given | 115.2 mW on the workload (estimate, resting on the SRAM's typical view) | run 46, round 3 |
| DRC, LVS, antennas | clean | DRC and antennas clean (KLayout deck, density not checked); LVS and routing fail on one open net that round 1's antenna buffer left | run 46, round 3 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: routing, LVS, parasitics (one open net); open slack, clocks, electrical, record | run 46, round 3 |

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
legalization; then data nets that are still over a limit get a buffer
beside their driver or where their route halves, and clock nets are left
to the clock-tree stage. `build/VARIANT/eco/rounds.txt` lists each round's
figures. A stopped ECO stage can be started again at round N by hand
(`ECO_FIRST_ROUND=N bash flow/vfe/eco.sh openroad -exit -no_init -threads
8` with the stage's environment), which keeps rounds 1 to N-1.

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
| ECO, round 1 (extraction, repair, routing, two antenna rounds, extraction) | 3,960 |
| ECO, rounds 2 and 3 (started again by hand at round 2) | 4,442 |
| ECO, round 4 (by hand) | 2,056 |
| finish and GDS (separate folder) | about 180 |
| sign-off (`-j 6`) | about 1,500, DRC the longest at 1,431 |

Run 46 is `make signoff THREADS=8` in a fresh clone with an empty build
folder (commit `ba296fb`, whose flow inputs are those of `c013e23`), on a
new machine after run 44's build folders were lost with the old one. It
repeated run 44 exactly through the route stage: the same netlist, the same
HPWL after global placement, the same slack after the tree and after
global-route repair, and the same router counts pass by pass. Its ECO stage
was brought up to later ECO scripts between rounds (`52357c8` before round
2, `1a54421` after round 2 stopped on a pin name, `c012626` for round 4,
each started by hand with `ECO_FIRST_ROUND`), and its finish stage and
sign-off ran on round 3's database in a separate folder, so run 46 is not
yet a `make signoff` from a clean checkout; see `runs/r46_release_build.rst`.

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
stated throughput, coverage and mutants (CI, `make function`). Run 46 (the
base, from an empty build folder at 8 threads; its ECO rounds as above)
routed to 0 router violations, and sign-off on its round-3 database passed
design, bench, coverage, mutants, gatesim, equiv, RTL, size, structure,
crossings, placement, grid, power, IR drop, corners, macros, constrained,
SDC, exceptions, antennas and DRC (KLayout deck on the GDS, density not
checked). The project's scripts on it: scan shift passed on the routed
netlist (eight chains, 895 cycles), the floorplan check passed (9 of 9);
the capture and clock-tree checks failed (below). Run 44 had routing and
LVS clean as well. Design review R9 and R17 are met; R22's clock trunk is
in the flow.

Open, each listed with its figure in `signoff/pending`:

- Routing, LVS and parasitics on run 46: one open net, left by round 1's
  antenna buffer, which went in before the incremental global route had
  started and got no guide. The ECO now inserts it after, and stops if a
  net to be routed again has no guide. Run 48, the ECO again from run 46's
  route database with that fix, passed sign-off's routing and parasitics
  checks after its first round (setup +0.104 ns, hold +0.050 ns at ff, 246
  slew misses by the flow); its later rounds were not run.
- Electrical limits, setup and clock slew after the ECO. Each ECO round
  reroutes the nets that it changes, and some come out of the router many
  times their length in quad B's data channel around (1,800, 350 to 480),
  where the normalizer's logic meets P0's and P1's data pins: after round 4
  26 slew misses remain (worst 5.30 ns), and on round 3 one such net cost
  0.810 ns of setup. The normalizer's clock leaf 126 has the same trouble
  from the route stage on (1,393 ps of clock slew at tt at
  `shifted[25]_reg`, also run 44's worst clock pin), and sets clk_core's
  skew (1.527 ns at ss, against the plan's 0.5 ns).
- The ECO's own clock edits of rounds 2 to 4 (twins, repeaters, a stronger
  leaf driver) broke the read capture rule at P0 and P1 (-0.372 ns at ss);
  the ECO now leaves clock nets to the clock-tree stage.
- The final revision is not routed. Run 47 repeated run 43 through global
  routing (-0.368 ns at `scan_out[6]`, 353 overflow at the spine's crossing
  with quad B's address channel); its detailed route fell from 46,509 to
  253 violations in seventeen passes and was stopped at the eighteenth
  (750). Its hand-off views, pin comparison and sign-off are not done.
- `runs/signoff.csv` waits for a passing sign-off run.

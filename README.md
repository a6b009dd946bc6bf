# Batur-VFE

Batur-VFE is the speckle-tracking vector flow engine of a handheld cardiac
ultrasound ASIC. For each tile of nine clutter-filtered frames it correlates an
8 x 16 kernel against a 27 x 23 search window over eight frame pairs, on a grid
of 20 lateral by 8 axial lags, normalizes the summed map, finds its peak and
returns one subpixel displacement vector with a quality code. It is one flat
block, `vfe`, in sky130hd at 80 MHz, with 20 correlator lanes and eight
512 x 32 SRAMs, behind a valid/ready tile input, a valid/ready vector output
and an AHB-Lite register slave.

![Base revision after the ECO and finish stages of run 70](runs/images/r70_base_final.png)

The base revision is **signed off** with the loader, bridge and register
file mends of commits `1daff2f` and `66b608a`: run 70 built it with `make
signoff THREADS=8` from a clean checkout with an empty build folder (its ECO
stage started again by hand at round 4 after two fixes of the flow), its
hand-off set is committed in `handoff/base/`, and at the commit that holds
that set `make signoff` ended in SIGNOFF PASS with every project script
passing. `signoff run signoff/vfe.toml --record` on the same database passed
too, and `runs/signoff.csv` holds its figures. Setup +0.643 ns and hold
+0.050 ns in both modes at every corner, no electrical miss, DRC and LVS
clean (`runs/r70_base_reference.rst`). The final revision (the vector
quality gate) is not signed off and release 1.0 is not made. Its last
layout attempts ended in detailed routing (runs 58 to 67), and with the
present RTL its global route overflows by 1,524 (run 71). See Status.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | at most 163,840 lane cycles per vector | 8,192 cycles x 20 lanes = 163,840, both revisions | bench workload, `049daee` |
| Lanes | 10 to 20 | 20 | bench workload, `049daee` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | base 98.9% and 98.0%, 30 of 30 and 19 of 20; final 99.2% and 98.6%, 30 of 30 and 17 of 20 | `make function`, `22647aa` |
| Clock | 80 MHz at ss, 1.60 V, 100 C | sign-off's setup +0.643 ns, in both modes at every corner (flow's extraction +0.516 ns) | run 70, `66b608a` |
| Hold | met at every corner | sign-off's hold +0.050 ns, in both modes at every corner (flow: +0.380 ns at ss, +0.051 ns at ff) | run 70 |
| Utilization | base near 42.5%, final 46% (after the clock tree) | base 41.9% after the tree (run 46), 43.2% after the ECO (run 70); final 44.7% after the tree (run 56) | runs 46, 70 and 56 |
| Outline | die 3,620,000 to 3,631,000 um2, 1.45 to 1.55 wide | die 2325.30 x 1561.28 um (3,630,444 um2, 1.49), core 2302.30 x 1534.08 um | every run since 11, `37c8b69` |
| Cells | about 35,500 base and 38,300 final (estimate) | 63,789 base and 67,162 final synthesized (delay mapping); about 85,700 base after the tree | run 70, run 71, run 46 |
| Global routing | no overflow | 42 before repair and 69 after it (router's totals), all in gcells of tied second-port pins over the macros; no channel overflows | run 70 |
| Detailed routing | no violation | base: 0 router violations after the main route, both antenna rounds and each ECO round; sign-off's routing check passed. Final: 4 router violations in one spot after pass 44; not yet routed with its antenna diodes | run 70; runs 58 and 63 |
| Clock skew | plan: 1.25 ns at ss and 0.5 ns at ff, insertion 4.8 ns (restated from 0.5 and 3.0 ns at run 48's rounds 2 and 6) | clk_core 1.166 ns at ss, 0.417 ns at ff, insertion 3.397 to 4.563 ns at ss (own script, extracted) | run 70 |
| Port register skew | 0.5 ns about the mean | spread 0.362 ns (sign-off's clocks figure); sign-off's clocks check passed | run 70 |
| SRAM inputs and read capture | hold met; capture margin 0 ns or more (plan) | hold met (sign-off); capture margin at least 0.205 ns at ss and 0.018 ns at ff over the 8 macros, both at W2 (estimate) | run 70 |
| Static IR drop | 3% per rail | 0.695% (12.5 mV) (estimate) | run 70 |
| Power | none given | 115.3 mW on the workload at tt (estimate, resting on the SRAM's typical view) | run 70 |
| Electrical | slew 0.5 ns, capacitance and fanout by the library | no miss at any corner; closest W4's `addr0[2]` at 0.448 ns at ss | run 70 |
| DRC, LVS, antennas | clean | clean (KLayout deck on the GDS, density not checked; LVS with the SRAMs as black boxes) | run 70 |
| Sign-off | SIGNOFF PASS | base: SIGNOFF PASS with every project script (`make signoff`) and with `--record` (`runs/signoff.csv`); final: not signed off | run 70 |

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
| `scripts/` | the project's own checks (floorplan and scan targets, four-state reset, read capture race, clock skew and insertion, scan shift, register file reset), the report of nets across the address channels and the report of the worst global-route paths against placement estimates |
| `doc/` | plan, interface, floorplan, integration, verification and design review (reStructuredText) |
| `runs/` | run table and records |
| `handoff/` | hand-off sets built by `make handoff` (`handoff/base/`: run 70) |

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
flow through global placement, `signoff run --early` on the placed database,
and `scripts/check_floorplan.tcl` and `scripts/check_read_reset.tcl` on it. The final revision's flow is not in
CI. From a fresh clone with an empty `HOME`, `.ci/run` passed in 1,617 s
with `make ci` at 6 threads in place of 8 (commit `68bd648`, the run-time SRAM
abstract of run 44 included), most of it in the two revisions' mutants and
in timing-driven global placement.
The design is flat, so there is no flat-timing script of its own.

The flow stages, each saving a database under `build/VARIANT/STAGE/`
(`VARIANT=base` by default, or `final`):

    make synth floorplan gplace place stitch cts groute droute route eco final

`make signoff` builds everything from a clean checkout to the GDS, then runs
the variant's sign-off configuration and the project's own scripts (scan
shift on the routed netlist, four-state reset, SRAM capture clock, clock
skew and insertion, floorplan, register file reset), and fails if any of them fails. `make views`
writes the hand-off views (abstract LEF, Liberty at ss, tt and ff, the SDC of
each mode); the hand-off set (those views, the netlist, DEF and SPEFs
compressed without name or date, the GDS's checksum) is built in
`build/VARIANT/handoff/` before sign-off, and `make handoff` copies it into
`handoff/VARIANT/`, which is committed and which sign-off's rebuilt check
compares with each new build. `handoff/base/` holds run 70's set. The
GDS is not committed (it holds the kit's SRAM layouts), and its checksum
changes with every build, since the GDS writer stamps its time into it. A stage is
redone only when the content of its inputs changes, and its time goes to
`build/VARIANT/times.txt`. `build/` is kept out of the repository.

Detailed routing runs until the router ends by itself, and
`flow/vfe/route_watch.sh` stops it, failing the stage, once eight passes
bring no new lowest violation count while that count is above 100. A route
with fewer violations left runs to the router's pass limit, since
the router writes nothing when stopped and its last passes lower the count
only every five to eight passes (run 58). The limits are in
`flow/vfe/route_config.tcl`: 63 passes for the base's main route, 45 for
the final's, which leaves the last few markers to the ECO stage, and 20 for
the routes after the main one (antenna and ECO rounds). The main route is
the `droute` stage and the antenna rounds and filler the `route` stage, so
that a change to the antenna rounds does not route the design again. Both
revisions get their antenna diodes after detailed routing; in the final's
antenna rounds every other cell is locked while the diodes are legalized
(`flow/vfe/reroute.tcl`). Routes on a routed database (antenna and ECO
rounds) start again after a wire that the router reads as diagonal
(DRT-1010) or a pin without an access point (DRT-1231, whose cell is
mirrored); `reports/access_cells.txt` lists those cells. The ECO stage (`flow/vfe/eco.sh`) extracts the
routed database at the three corners and, while any timing, electrical or
antenna limit is missed, runs up to eight rounds (run 48 needed six, run 53 four):
repair on the extracted parasitics (`eco.tcl`), then routing of the changed
nets, diodes, filler and extraction (`eco_route.tcl`). Extraction, repair
and routing each run in a session of their own, since extraction rewrites
the wires in its session (run 44). Within a round the repair runs twice,
setup to 0.1 ns (sign-off read 0.066 ns less than the flow on run 48's
third round), without pin swaps or buffer removal (the incremental global
route cannot follow either, GRT-0703 in run 48's fifth round), and each new
cell that lands on a macro goes to the macro's side nearest to its pins
before legalization; then data nets that are still over a limit get a
buffer beside their driver or where their route halves, and an output port
over the slew limit gets one halfway from its driver, which then drives the
port's net. Cells on clock nets
keep their masters (any that the repair resized get them back after each
pass), so that no clock net is routed again through the repair, and the
rounds' incremental global route takes the layers' full capacity, since
with the route stage's adjustments it sent short nets round a macro (run
48). The one clock edit is a twin of a clock net's driver, on the same
input, which takes the farther group of its loads: for nets with a register
clock pin over 150 ps of slew at tt, or any pin within 10 ps of the 0.5 ns
limit at ss, which `eco_clock.tcl` lists in sessions of their own.
Router markers that the last detailed route left count as a miss too: each
cell within 1 um of one is pushed off its place, padded by a site on each
side and legalized with every other cell locked, and its nets are routed
again. `build/VARIANT/eco/rounds.txt` lists each round's figures and
`eco/session_times.txt` each session's time. A stopped ECO
stage can be started again at round N by hand (`ECO_FIRST_ROUND=N bash
flow/vfe/eco.sh openroad -exit -no_init -threads 8` with the stage's
environment), which keeps rounds 1 to N-1 and extracts round N-1's
database again.

Stage times of `make signoff THREADS=8` from an empty build folder in a
fresh clone, run 53 (commit `50e6916` through the route stage, `95dff67`
from the ECO stage on) and run 59 (commit `374b885`, on a machine of the
same kind about three times faster per stage, beside run 58). Run 59 repeated
run 53 exactly, stage by stage, to the hand-off set and sign-off's figures:

| Stage | Run 53 (s) | Run 59 (s) |
|---|---|---|
| synthesis | 83 | 45 |
| floorplan | 13 | 8 |
| global placement (timing-driven) | 1,249 | 588 |
| repair, legalization | 48 | 24 |
| scan stitching | 65 | 32 |
| clock trees and repair | 193 | 68 |
| global route, repair and a second global route | 1,294 | 569 |
| detailed route and two antenna rounds (12, 13 and 8 passes to 0 violations) | 7,987 | 3,061 |
| ECO (rounds 1 to 4 with changes, round 5 found no miss) | 10,532 | 4,157 |
| finish (filler, extraction at three corners, reports) | 211 | 77 |
| GDS | 19 | 7 |
| views, hand-off set, sign-off and the project's scripts (`-j 8`) | about 2,240 (DRC 1,725) | about 1,100 (DRC 967) |

About 7.2 hours in all for run 53 and 2.8 hours for run 59. Run 69 (commit
`1daff2f`, with the split route stage, beside bench and mutant runs) took
8,781 s to the GDS and about 20 minutes for sign-off and the scripts; its
stage times are in `runs/r69_base_mends.rst`. Run 70 (commit `66b608a`)
took 4,695 s through the route stage, and its ECO stage ran again after
two fixes of the flow (`runs/r70_base_reference.rst`). Run 53's first
sign-off failed only the rebuilt check, because `handoff/base/` still held
run 48's set; `make handoff` then committed this run's set (`ef9ada2`), and
`make signoff` at that commit rebuilt nothing and passed. In run 59 the
rebuilt check passed on the first run. The final revision runs at 12 threads
(`make signoff VARIANT=final THREADS=12`), the count of run 58 (run 56 ran
at 6). Its sign-off keeps pins, pin order and outline against the base's
hand-off DEF (`handoff/base/vfe.def.gz`), which the base's rebuilt check
ties to the base's routed database, so that target does not build the base.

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
Three faults found against the interface were mended in both revisions at
commit `1daff2f`, and the loader's part again at `66b608a`. The loader keeps
the position of the last word in order and also begins a tile at the second
of two words in order when the first lies at least two lines behind that
position. So a tile that lost its start word gives one vector of 0 and one
tag-error count, while words sent again and the rest of a tile after a wrong
tag begin nothing (bench run `lost_start`). The AHB side of the bridge raises no request before the fourth
`hclk` edge after the previous one fell, so a refusal that the engine sends
after a reset too short for the slave to see no longer answers the next
access (`short_core_reset`). The register file has no asynchronous reset and
is cleared at clock edges while the bridge cannot act, so a read near an
engine reset never returns a partly cleared register
(`scripts/check_read_reset.tcl` in sign-off and CI).

## Status

Closed:

- The full RTL of both revisions at 20 lanes passes its bench with the
  stated throughput, coverage and mutants (CI, `make function`).
- The base with the mends of `1daff2f` and `66b608a`: run 70 built it from
  a clean checkout with an empty build folder (`make signoff THREADS=8`,
  its ECO stage started again by hand at round 4 after two fixes of the
  flow, as `runs/r70_base_reference.rst` describes); at the commit that
  holds its hand-off set, `make signoff` ended in SIGNOFF PASS and every project
  script passed: scan shift on the routed netlist (eight chains, 900
  cycles), four-state reset, read capture at both corners (at least
  0.205 ns at ss, 0.018 ns at ff, estimates), floorplan and pin
  sides (9 of 9), clock skew and insertion against the plan's targets
  (1.166 ns at ss against 1.25), register file reset (97
  flip-flops, none with an asynchronous reset). `signoff run
  signoff/vfe.toml --record` on the same database passed, and
  `runs/signoff.csv` holds its figures. Design review R6, R9, R16 and R17
  are met; R22's clock trunk is in the flow. The earlier sign-offs of the
  base (runs 53, 59, 64 and 69) are in `runs/r53_clean_signoff.rst`,
  `runs/r63_final_antennas.rst` and `runs/r69_base_mends.rst`.
- The base's hand-off set of run 70 is committed in `handoff/base/`, and
  sign-off's rebuilt check compares it with each build.

Open:

- Global routing of the base is not free of overflow: 42 before repair and
  69 after it (run 70), all in gcells of the tied second-port pins at the
  macros' outer faces, which the router counts inside cells that the macros cover
  but for 0.79 um; detailed routing leaves no violation there.
- The final revision is not signed off, and release 1.0 is not made. Runs
  56, 58 and 63 (the sequencer reads the loader's pair energies one pair a
  cycle by select, commit `096e021`) reach the global route with 65
  overflow before repair and 79 after it, setup -0.201 ns at ss and hold
  +0.001 ns at ff after repair. The main detailed route (12 threads) comes
  down to 4 violations by pass 43 and keeps them, all within 10 um at the
  spine's end of quad A's address channel, where the final packs the
  crossbar cells to 87% of the area of a 60 by 120 um spot (the base: 75%).
  Three placement fixes for that spot each overflowed the global route by
  553 to 3,065 and were rejected (runs 60 to 62). The route ends after pass
  44 with those 4, for the ECO's marker step to take. That route leaves 470
  antenna nets (the base's: 28; 424 of them nets of repair buffers, many
  running hundreds of um on one layer round the macros). Their diodes do
  not go in cleanly either way: repaired at the global route (1,297
  diodes with the 30% margin), they crowded the spot and the main route
  stood at 2,568 violations after pass 10 against run 63's 758, at 8 to 17
  minutes a pass (run 66, stopped); placed after the main route with every
  other cell locked (740 diodes, no routed cell moved, 456 of the 470 nets
  cleared), the repaired nets, which the repair routes again from new
  global-route guides, left the antenna round's route at 1,515 violations
  for its last eight passes, 1,415 of its 1,423 markers on those nets (run
  67, stopped). A route on the routed database stops on two pins without
  an access point (DRT-1231, cause not found); the flow now mirrors their
  cells and routes again. On run 63's extracted route before any ECO the
  final had setup -0.464 ns at ss, hold -0.336 ns at ss and 267 electrical
  misses (the base at that point: +0.189 ns, -0.057 ns, 89). The final's
  ECO, sign-off with `[frozen]` against the base, hand-off set, energy-floor
  path at ss on extracted parasitics and power figures are not done. Runs
  52 to 57 are in `runs/r52_final_congestion.rst` and
  `runs/r56_final_energy_select.rst`, runs 58 to 62 in
  `runs/r58_final_route.rst`, runs 63 to 65 in
  `runs/r63_final_antennas.rst`, runs 66 and 67 in
  `runs/r66_final_antenna_rounds.rst`.
- The final revision carries the same mends, the loader's reference
  position included, and passes its bench, coverage and mutants with them.
  With them, at 6 threads, its global route overflows by 821 before repair
  and 1,524 after it, mostly over quad B's inner macros beside the spine,
  with setup -2.058 ns at ss after repair (run 71,
  `runs/r71_final_groute.rst`). The cause is not traced, and it has not
  been laid out further. The figures of the item above are of the RTL
  before the mends.
- Run 70's ECO rounds 1 to 3 were made before the fix of `f74de3f`, which
  changes nothing in a round without RSZ-0074, and round 4 on by hand
  (`ECO_FIRST_ROUND=4`). A `make signoff` from an empty build folder at
  `f74de3f` or later, without that restart, has not been run.
- In run 70's fourth ECO round the second repair pass stopped on a net
  whose incremental global route reached 1 of its 14 pins (RSZ-0074). The
  ECO stage now leaves that pass out and reports it, and the cause inside
  the incremental route is not traced.
- The interface leaves undefined whether tags outside the tile format
  (word above 5, line above 26, frame above 8) can take part in a tile that
  lost its start word, and the bench sends none.
- The closest electrical figure of the base is W4's `addr0[2]` at 0.448 ns against the 0.5 ns
  limit at ss (run 70).
- The base's read capture margin at ff is 0.018 ns at W2
  (run 70, an estimate on the SRAM's typical view), against the plan's 0
  ns.
- `STATUS` is read from the engine's own flags, which an engine reset
  clears asynchronously, so near such a reset each of its bits may show its
  value from before or after the reset (interface, Accesses at the edge of a
  reset). The register file's own registers are read whole.
- Mutation leaves the sequencer's `lag_first` inversion (both revisions)
  and, in the final, the ensemble's `write_back` stuck at 1 in its port
  select and `port_select_products` stuck at 1 in its capture alive. The
  command proves the base's copy of the last one equivalent but left the
  final's undecided at `22647aa`. All are within the command's bars.

# Javelin-ARB

Javelin-ARB is the vault request scheduler of a memory cube's logic die, in
ASAP7. It takes request flits from four host links, stamps each request with a
deadline, moves it to the 900 MHz core clock, passes it through a 4x4 crossbar
and issues one command per core cycle to each of 16 vaults, with write data
streamed from 32 SRAM buffers. The die is four copies of the hardened partition
`quadrant` and the top level `javelin`, closed in three modes (`f1`, `f2`,
`shift`).

![The top level after placement in run r7: four quadrant stripes, the band with 32 SRAMs in four groups, the keep-out and the empty strip east of it](runs/r7_javelin_placed.png)

The picture is the top of run r7 after detailed placement, from the run
record "Quadrant run r6 to GDS and sign-off, top global routing" in `runs/`.

## Status

The design is **not signed off**. The quadrant is routed to GDS (run r6, 0
routing violations) and has had a whole `signoff run`: SIGNOFF FAIL, with 22
checks passed, two failed only on pending rows that the run made stale (since
removed), and three open with their figures in `signoff/pending`. The top is
placed and has its clock tree on the quadrant's routed views, and global
routing now ends without overflow (run r9), since the top takes M7 over the
quadrants back from the quadrant's abstract. Detailed routing of the top has
not finished, so the top has no whole sign-off run in any mode yet. RTL freeze is not declared. The figures below name the
commit and run that gave them. Runs r6 to r9 are described in the run record
"Quadrant run r6 to GDS and sign-off, top global routing" in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| read acceptance, sustained | 1000 permille | 1000 | bench `test=workload`, commit 18d4d24 and later |
| write acceptance, sustained | 800 permille | 900 | same |
| vault issue, hot vault | 1000 permille | 1000 | same |
| uncontended read latency, F1 | 16 core cycles | 10 (one more across the band, for the relays) | same |
| bench, every run | pass | pass, 21 of 21 items (top), 17 of 17 (quadrant) | `signoff run --only bench`, commit cd0a8fe |
| line and branch coverage | 90% | pass | quadrant sign-off, run r6 |
| mutants caught | 85% of 30, 70% of 20 in control | 93% and 95% (28 of 30, 19 of 20) | `signoff run --only mutants`, commit cd0a8fe |
| bench on the netlists (gatesim) | pass | pass on both quadrant netlists; top not run | quadrant sign-off, run r6 |
| protocol models | pass | pass (8.5 M and 5.2 M states) | `make model`, commits d3ea9f1 and 9db9f92 |
| clock switch on RTL: shortest pulse, completion | 555.6 ps, 8 cycles | 555.556 ps, 5.19 cycles | `tests/clock_switch/run.sh`, commit 18d4d24 |
| clock switch on the top netlist, steady pulse | 555.6 ps | **514.2 ps** SS, 521.5 ps FF (tree, placement RC); switches 5.84 cycles | `tests/clock_switch/netlist.sh`, run r5 |
| write streams without a gap | 0 gaps | 0 in 1M cycles at 71% and 80% port load | `tests/write_streams/run.sh`, commit 3dfc289 |
| scan shift through every chain | each chain at its length | quadrant final netlist: 11,459 and 5,952 stages; top after its tree (run r9): all nine chains; top not routed | `tests/scan_shift/run.sh`, runs r6 and r9 |
| four-state reset | no unknown control output | pass on RTL and both synthesized netlists | `tests/four_state/run.sh`, run r7 netlists |
| quadrant size | 78,000 logic cells | 69,980 | sign-off, run r6 |
| top size | 51,000 logic cells | 50,930 | `signoff run --only size`, run r7 netlist |
| quadrant utilization | 58% | 58.2% placed, 61.5% routed | run r6, `scripts/targets/layout_targets.tcl` |
| channels between quadrants | 12 um | 8.2 um | floorplan of runs r3 to r7 |
| SLVT share | 35% | 0% | run r6 (quadrant), run r7 (top) |
| quadrant setup and hold, f1, f2, shift | met | **-0.34 ps** setup f1 SS (one endpoint), **-6.4 ps** hold shift FF (103 endpoints); f2 met | quadrant sign-off, run r6 |
| quadrant slew | 320 ps | **337.4 ps** at 8 pins | quadrant sign-off, run r6 |
| top setup and hold | met | setup **-100.7 ps** placed (TNS -4.0 ns), **-78.2 ps** after the tree (TNS -0.68 ns); hold met after the tree with 13,414 buffers | run r7 |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 293.1 ps, 54.8 ps | `scripts/targets/clock_targets.tcl`, run r6 routed |
| LCLK insertion and skew | 350 ps, 80 ps | 222.2 ps, 26.3 ps | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | **not met**: quadrant pins at 562 to 598 ps, top sinks up to 1,023 ps (placement RC) | run r5 |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.308%; top not measured | quadrant sign-off, run r6 |
| sign-off, every level and mode | SIGNOFF PASS | quadrant SIGNOFF FAIL (run r6); top not run | run r6 |

What is open, in order: the top's detailed routing, and a run of the top
that `make` reproduces (run r9 started from run r7's tree database, and run
r8, the same flow from synthesis, stopped in hold repair after the tree); the
top's clock insertion across the hierarchy and its remaining setup misses
(-78.2 ps after the tree); then the top's sign-off in f1, f2 and shift, flat
timing, the IR sum and the top's scan shift. The quadrant's remaining misses
(hold in shift by 6.4 ps, slew at 8 pins, setup by 0.34 ps) wait for a closing
ECO whose detailed routing converges (run r6's ended with 389 violations), and
the register match against the RTL for a quadrant run with the per-entry
memory mapping. RTL freeze follows.

## Using the repository

You need the tools of the `chip` machine: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
and the `signoff` command, which is the project's sign-off and the only judge
of SIGNOFF PASS. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants on `javelin` and lock, design and bench on `quadrant`, beside the quadrant flow through detailed placement with its gates (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies), the floorplan and scan check, and `signoff run --early` on the placed quadrant and the synthesized top; 25 minutes in a rehearsal from a clean worktree with an empty HOME (1,523 s, commit 0091e3d), against the 20 minutes aimed at |
| `make model` | the two protocol models (outside CI) |
| `make quadrant-place`, `make javelin-place` | the flow of one level through detailed placement |
| `make quadrant-final`, `make javelin-final` | the flow of one level through routing to the final database, GDS and parasitics |
| `make quadrant-eco` | the quadrant's closing ECO on its routed database, then its final database, GDS and parasitics |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own scripts (hours) |
| `make handoff` | the views for top-level integration in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF and constraints |
| `tests/clock_switch/run.sh` | the clock-switch simulation of the core clock mux |
| `tests/clock_switch/netlist.sh DATABASE SPEF CORNER` | the clock switch on the top's netlist with SDF, at `ss` or `ff` |
| `tests/four_state/run.sh` | the four-state reset simulation in Icarus, on RTL and on each level's synthesized netlist |
| `tests/scan_shift/run.sh LEVEL DATABASE...` | the scan shift simulation through every chain of a level's database |

Build results go to `build/`, which you can make a link to a cache folder.

## Documents

The documents are in `doc/`, in reStructuredText: the Javelin-ARB
specification (with floorplan and clocking), the Javelin-ARB interface (ports
and registers as seen from outside), the design review (faults found in the
plan, their fixes and tests) and the verification notes (the bench, the
protocol models, the scan and reset simulations and the target scripts). `runs/` holds the table of runs and a record of each run that
decided something. `signoff/` holds the sign-off configuration of each level,
the locked limits and the pending list. `signoff/javelin.bumps.toml` is
generated by `flow/javelin/bumps.tcl` in the top's floorplan step (its
`bumps.toml` result) and committed as it was written.

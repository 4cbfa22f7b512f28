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

The design is **not signed off**. RTL freeze is declared: the RTL is frozen as
it stands at commit cd0a8fe, and the quadrant's outline with it (329.616 x
66.690 um; die 338.256 x 507.330 um, 171,607 um2), as the specification's
sections "Outline at RTL freeze" and "RTL freeze" state.

The quadrant is routed to GDS (run r10, 0 routing and DRC violations) and has
had a whole `signoff run`: SIGNOFF FAIL, with 23 checks passed, `rtl` failed
only on a pending row that the run made stale (removed: the register match now
passes), and two open with their figures in `signoff/pending` (setup -6.4 ps
on 3 endpoints, hold in shift at FF -5.0 ps on 9 input ports, slew 331.7 ps at
5 pins). The top (run r13) is placed, has its tree on the routed quadrant's
views with each quadrant pin hung on the node that balances it (pins at 458.8
to 477.7 ps against 470.1 ps), and routes globally without overflow; its
detailed routing was still running when this session stopped: 44,171
violations after its first iteration, 1,664 after the fourth, 4 at the 32nd
(about 4 hours at 12 threads, 30.4 GB peak). The top has no whole sign-off yet. The
figures below name the commit and run that gave them; runs r10 to r13 are in
the run record "Quadrant run r10 and top runs r10 to r13" in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| read acceptance, sustained | 1000 permille | 1000 | quadrant sign-off bench, run r10 (RTL of cd0a8fe) |
| write acceptance, sustained | 800 permille | 900 | same |
| vault issue, hot vault | 1000 permille | 1000 | same |
| uncontended read latency, F1 | 16 core cycles | 10 (one more across the band, for the relays) | same |
| bench, every run | pass | pass, 21 of 21 items (top), 17 of 17 (quadrant) | `signoff run --only bench`, commit cd0a8fe; quadrant sign-off, run r10 |
| line and branch coverage | 90% | 100% and 100% | quadrant sign-off, run r10; in CI (`make ci`) |
| mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% | quadrant sign-off, run r10; in CI |
| bench on the netlists (gatesim) | pass | pass, 24 of 24 items on the quadrant's netlists; top not run | quadrant sign-off, run r10 |
| protocol models | pass | pass (8.5 M and 5.2 M states) | `make model`, commits d3ea9f1 and 9db9f92 |
| clock switch on RTL: shortest pulse, completion | 555.6 ps, 8 cycles | 555.556 ps, 5.19 cycles | `tests/clock_switch/run.sh`, commit d912274 |
| clock switch on the top netlist, steady pulse | 555.6 ps | **514.2 ps** SS, 521.5 ps FF (tree, placement RC); switches 5.84 cycles; not run on a routed top | `tests/clock_switch/netlist.sh`, run r5 |
| write streams without a gap | 0 gaps | 0 in 1M cycles at 71% and 80% port load | `tests/write_streams/run.sh`, commit 3dfc289 |
| scan shift through every chain | each chain at its length | quadrant final netlist: 11,451 and 5,952 stages (run r10); top after its tree (run r9): all nine chains; no routed top | `tests/scan_shift/run.sh`, runs r10 and r9 |
| four-state reset | no unknown control output | pass on RTL and both synthesized netlists | `tests/four_state/run.sh`, run r10 quadrant and r13 top netlists |
| quadrant size | 78,000 logic cells | 70,092 | quadrant sign-off, run r10 |
| top size | 51,000 logic cells | 50,930 | `signoff run --only size`, run r7 netlist (same RTL and synthesis as r13) |
| quadrant utilization | 58% | 58.2% placed, 61.8% routed | run r10, `scripts/targets/layout_targets.tcl` |
| channels between quadrants | 12 um | 8.19 um | floorplan of run r10 |
| SLVT share | 35% | 0% | run r10 (quadrant, routed), run r13 (top, placed) |
| quadrant setup and hold, f1, f2, shift | met | **-6.4 ps** setup f1 SS (3 endpoints), **-5.0 ps** hold shift FF (9 input ports); f2 met | quadrant sign-off, run r10 |
| quadrant slew | 320 ps | **331.7 ps** at 5 pins | quadrant sign-off, run r10 |
| top setup and hold | met | setup **-144.9 ps** placed (TNS -15.4 ns), **-167.3 ps** after the tree, hold +11.8 ps after the tree with 14,348 buffers | runs r10 (placed) and r13 (tree) |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 293.8 ps, 51.1 ps | `scripts/targets/clock_targets.tcl`, run r10 routed |
| LCLK insertion and skew | 350 ps, 80 ps | 227.1 ps, 36.0 ps | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | **not met**: top registers at 600 to 962 ps, quadrant pins at 459 to 478 ps plus the quadrant's 226 to 293 ps (placement RC, M5 clock wire); no routed top | run r13, after the tree |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.335%; top not measured | quadrant sign-off, run r10 |
| sign-off, every level and mode | SIGNOFF PASS | quadrant SIGNOFF FAIL (run r10); top not run | run r10 |

What is open, in order: the top's detailed routing and its whole sign-off in
f1, f2 and shift, with flat timing, the IR sum, the top's scan shift and the
netlist clock switch on a routed top; the top's clock insertion and the skew
among its own registers (the tree builder's register tree and gated branches,
not the quadrant pins); the top's setup misses after the tree (-167.3 ps,
stream queues and ``desc_in``); the quadrant's three remaining misses, which
wait for a closing ECO that can run beside nothing else (30 GB). The top's
next placement improves with the placed view's fix (experiment r14: TNS -15.4
to -2.5 ns, stream queues -144.9 to -81.6 ps).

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

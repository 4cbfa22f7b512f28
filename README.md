# Javelin-ARB

Javelin-ARB is the vault request scheduler of a memory cube's logic die, in
ASAP7. It takes request flits from four host links, stamps each request with a
deadline, moves it to the 900 MHz core clock, passes it through a 4x4 crossbar
and issues one command per core cycle to each of 16 vaults, with write data
streamed from 32 SRAM buffers. The die is four copies of the hardened partition
`quadrant` and the top level `javelin`, closed in three modes (`f1`, `f2`,
`shift`).

![The routed top level of run r21: four quadrant stripes, the band with 32 SRAMs west of the keep-out, routing layers M2 to M7](runs/r21_javelin_routed.png)

The picture is the routed top of run r21 (flow of commit 1018819) on
quadrant r15v, streamed to GDS, from the run record "Run r21: fresh
synthesis, run r20's sign-off misses at their causes" in `runs/`.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| read acceptance, sustained | 1000 permille | 1000 | quadrant sign-off bench, run r15v (RTL of bbfc18f) |
| write acceptance, sustained | 800 permille | 900 | same |
| vault issue, hot vault | 1000 permille | 1000 | same |
| uncontended read latency, F1 | 16 core cycles | 10 (one more across the band, for the relays) | same |
| bench, every run | pass | pass, 21 of 21 items (top), 17 of 17 (quadrant) | `signoff run --only bench`, commit bbfc18f; quadrant sign-off, run r15v |
| line and branch coverage | 90% | 100% and 100% (run r10); passes on the RTL of bbfc18f | quadrant sign-off, runs r10 and r15v; in CI (`make ci`) |
| mutants caught | 85% of 30, 70% of 20 in control | 93% and 100% (run r10); passes on the RTL of bbfc18f | quadrant sign-off, runs r10 and r15v; in CI |
| bench on the netlists (gatesim) | pass | pass, 24 of 24 items on each level's netlists | sign-off, runs r10v and r14 |
| protocol models | pass | pass (8.5 M and 5.2 M states) | `make model`, commits d3ea9f1 and 9db9f92 |
| clock switch on RTL: shortest pulse, completion | 555.6 ps, 8 cycles | 555.556 ps, 5.19 cycles | `tests/clock_switch/run.sh`, commit d912274 |
| clock switch on the top netlist, steady pulse | 555.6 ps | listed miss after three attempts: routed, **554.2 ps** SS and **544.4 ps** FF (run r21), switches within 5.37 cycles of CCLK_B; 554.3 and 544.1 ps routed (run r20, commit bf473ad); 550.8 and 548.7 ps at global route (run r16); 546.9 and 541.4 ps (run r15g, global route); 541.0 and 537.0 ps routed (run r14) | `tests/clock_switch/netlist.sh`, runs r21, r20, r16, r15g and r14 |
| write streams without a gap | 0 gaps | 0 in 1M cycles at 71% and 80% port load | `tests/write_streams/run.sh`, commit 3dfc289 |
| scan shift through every chain | each chain at its length | pass: quadrant, both chains (run r15v); top, every chain (run r21) | `tests/scan_shift/run.sh`, runs r15v and r21 |
| four-state reset | no unknown control output | pass on RTL and both synthesized netlists | `tests/four_state/run.sh`, run r10 quadrant and r13 top netlists |
| quadrant size | 78,000 logic cells | 70,092 | quadrant sign-off, run r15v |
| top size | 51,000 logic cells | 50,930 | `signoff run --only size`, run r7 netlist (same RTL and synthesis as r13) |
| quadrant utilization | 58% | 61.6% routed (run r15v); 58.2% placed (run r10) | `scripts/targets/layout_targets.tcl` |
| channels between quadrants | 12 um | 8.19 um | floorplan of run r10 |
| SLVT share | 35% | quadrant 0 of 81,376 cells (run r15v); top 2.0% (1,523 of 74,797, run r21); die 0.4% | `scripts/targets/layout_targets.tcl`, runs r15v and r21 |
| quadrant setup and hold, f1, f2, shift | met | setup +9.9 ps, hold +2.6 ps | quadrant sign-off, run r15v |
| quadrant slew | 320 ps | met | quadrant sign-off (electrical), run r15v |
| top setup and hold | met | setup **-8.3 ps** f1 SS (3 of 30,802 endpoints, crossbar lane into quadrant 2's `desc_in_data`); hold, f2 and shift met (run r21); run r20: -84.2 ps on 153; run r14: -287.0 ps setup, -28.3 ps hold | top sign-off, runs r21, r20 and r14 |
| flat timing across the hierarchy | met | run r20 with r15v, all twelve rows (commit f339d39): setup **-133.5 ps** f1 SS (551 endpoints, a crossbar lane into quadrant 2's vault queue), +37.9 ps f2 and shift; hold met at SS, TT and FF in f1 and f2 (+3.3 ps at FF), and in shift at SS and TT, **-10.2 ps** in shift at FF (10 endpoints, `link0_ready`); run r21 not finished in this session; run r14 with r10v: setup -328.3 ps f1 SS | `scripts/targets/flat_timing.tcl` |
| top slew | 320 ps | **423.5 ps** at 28 pins (SS), 6 at TT and FF (run r21); 468.3 ps at 86 pins (run r20); 673.6 ps at 159 pins (run r14) | top sign-off, runs r21, r20 and r14 |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 276.8 ps, 67.2 ps | `scripts/targets/clock_targets.tcl`, run r15v routed |
| LCLK insertion and skew | 350 ps, 80 ps | 223.6 ps, 25.7 ps | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | routed: 551.7 ps from cclk_a, 553.6 ps from cclk_b, skew 88.4 ps (run r21 with r15v); 557.4, 559.0 and 99.0 ps (run r20); 826.2 ps and 264.4 ps (run r14) | `scripts/targets/clock_targets.tcl`, runs r21, r20 and r14 |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.298% VDD, 0.312% VSS (run r15v); top 1.55% VDD, 2.11% VSS (run r21; 1.81% and 2.00% in run r20); sum 1.85% and 2.42%; each SRAM at 7.98 mW as the locked limits count it; run r14 had 2.815% and a sum of 3.150% | sign-off ir, `scripts/targets/ir_sum.py`, runs r15v and r21 |
| sign-off, every level and mode | SIGNOFF PASS | quadrant **SIGNOFF PASS**, 27 passed (run r15v); top **SIGNOFF FAIL**, 22 passed, failed routing, drc and clocks, open (listed) macros, lvs, slack and electrical (run r21); run r20: 21 passed | runs r15v and r21 |

## Status

The design is **not signed off**: the quadrant is, the top is not. RTL freeze
is declared at commit cd0a8fe, with the quadrant's outline (329.616 x 66.690
um; die 338.256 x 507.330 um, 171,607 um2), as the specification's sections
"Outline at RTL freeze" and "RTL freeze" state. One RTL change followed as an
ECO, with its reason from the top's sign-off: commit bbfc18f, the reserved
vault command bits driven at the top.

Where things stand (the run records "Routing hotspots, band outliers and
repair at global route" and "Run r21: fresh synthesis, run r20's sign-off
misses at their causes" in `runs/` have the detail):

- The quadrant (run r15 on the RTL of commit bbfc18f, closing ECO r15v by
  threshold swaps) is routed to GDS and has had a whole `signoff run` in
  `f1`, `f2` and `shift`: **SIGNOFF PASS**, 27 checks passed. Its setup slack
  is +9.9 ps and its hold slack +2.6 ps in every mode.
- The top of run r21 (fresh synthesis on quadrant r15v's views, flow of
  commit 1018819) is routed on the project's clock trunk and has had a whole
  `signoff run`: **SIGNOFF FAIL**, 22 checks passed. Against
  run r20 it mends the die GDS (no doubled kit cells), the V7 cuts at the
  SRAMs, the M6 and M7 width rule, the LVS short at quadrant 1's east edge,
  and most of the setup and slew misses: setup -8.3 ps at f1/SS on 3
  endpoints (from -84.2 ps on 153) and slew 423.5 ps at 28 pins (from
  468.3 ps at 86). Its clock targets pass routed (CCLK insertion 551.7 ps
  from `cclk_a` and 553.6 ps from `cclk_b` against 590 ps, skew across the
  hierarchy 88.4 ps against 100 ps), and so do its IR drop (1.55% on VDD and
  2.11% on VSS against 2.3%), hold in every mode, setup in f2 and shift, and
  the scan shift and layout targets. Detailed routing took 2 h 48 min at 14
  threads (33.5 GB).
- The top's misses, each with its cause in `signoff/pending`: shorts and
  spacing over quadrant 1 where the trunk's M7 legs, now three times the
  minimum width, share a track (`sclk` legs to quadrants 2 and 3, and
  `cclk_a`'s source chain), bend on M7 (2 `M7.AUX.3` markers) and drop onto
  M6 supply pins, which LVS shows as one short joining VDD and VSS; 4 spacing violations at the keep-out's
  west edge; register clock slew of 60.5 ps at 2 pins at TT against 60 ps;
  the setup and slew above; and the quadrant's LEF in the top, whose M6
  obstruction the top leaves out on purpose (it routes M7 over the
  quadrants and obstructs M6 itself), which the macros check counts as a
  difference.
- The clock-switch pulse at the quadrant pins is a listed miss after three
  attempts: routed, 554.2 ps at SS and 544.4 ps at FF against 555.6 ps (run
  r21). The bound equals half the source period, so only a tree without any
  rise-to-fall difference meets it.
- Flat timing (the project's script, now one session per mode and corner,
  hold at SS, TT and FF) misses on run r20 with quadrant r15v: setup
  -133.5 ps at f1/SS on 551 endpoints, from crossbar lanes, clocked last in
  the die (541.5 ps), into quadrant 2's vault queue, clocked early
  (459.6 ps), and hold -10.2 ps in shift at FF on 10 endpoints. The
  sign-off's view of the same paths does not show the setup miss; that
  difference was not traced. Run r21's flat timing did not finish in this
  session.
- Sign-off counts each SRAM at 7.98 mW (its Liberty power plus the 3 mW that
  the locked limits add) where the requirements count 3 mW; that locked item
  misstates the requirement, and the grid is sized for the larger figure.
- `make signoff` now runs the quadrant's sign-off on three cores beside the
  top's flow on twelve, which plans the whole run at about five and a half
  hours (quadrant flow about 1.5 h at 14 threads, top flow about 3.5 h,
  top sign-off 40 min). It has not been rehearsed from a clean clone, so the
  six-hour target is open.

What is open, in order: the trunk's M7 legs over quadrant 1 (three times the
width for the quadrant legs alone, or default width with double spacing);
the quadrant's edge stubs as pin geometry rather than obstructions; the
macros difference; a routed ECO of the last setup and slew misses
(`make javelin-eco`, written and not yet run); the flat setup miss across
the boundary; a rehearsal of `make signoff`; and the release (hand-off from a
clean `make signoff`, tag v1.0).

## Using the repository

You need the tools of the `chip` machine: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
and the `signoff` command, which is the project's sign-off and the only judge
of SIGNOFF PASS. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants on `javelin` and lock, design and bench on `quadrant`, beside the quadrant flow through detailed placement with its gates (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies), the floorplan and scan check, and `signoff run --early` on the placed quadrant and the synthesized top; 23 minutes in a rehearsal from a clean clone with an empty HOME (1,384 s, commit a33f2ed; 1,523 s at commit 0091e3d; 1,344 s at commit 91fa40b, whose top early check failed on link clocks in shift, mended in the commit after it), against the 20 minutes aimed at. The time is the layout side's chain, which runs in series because each step reads the last one's result: the quadrant's synthesis, floorplan, placement and timing views (about 15 minutes, 7.4 of them in global placement, which keeps under four cores busy), its early check (2.7 minutes), and the top's synthesis on those views with its early check (3.6 minutes); the function checks beside it take 13 minutes. No plain change shortens that chain without dropping a step that CI must run |
| `make model` | the two protocol models (outside CI) |
| `make quadrant-place`, `make javelin-place` | the flow of one level through detailed placement |
| `make quadrant-final`, `make javelin-final` | the flow of one level through routing to the final database, GDS and parasitics |
| `make quadrant-eco` | the quadrant's closing ECO on its routed database by threshold swaps, then its final database, GDS and parasitics |
| `make quadrant-eco-hold` | a routed ECO for the quadrant's hold misses in shift (outside `make signoff`; over 20 GB; not needed since run r15v, whose flow meets hold) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, and the project's own scripts (hours) |
| `make handoff` | the views for top-level integration in `build/handoff`: GDS, LEF, Liberty, netlists, SPEF and constraints |
| `tests/clock_switch/run.sh` | the clock-switch simulation of the core clock mux |
| `tests/clock_switch/netlist.sh DATABASE SPEF CORNER` | the clock switch on the top's netlist with SDF, at `ss` or `ff` |
| `tests/four_state/run.sh` | the four-state reset simulation in Icarus, on RTL and on each level's synthesized netlist |
| `tests/scan_shift/run.sh LEVEL DATABASE...` | the scan shift simulation through every chain of a level's database |
| `tests/integration_trial/run.sh HANDOFF OUT` | the integration trial: the hand-off views read in fresh OpenROAD, KLayout and OpenSTA sessions, and the top timed on the quadrant's view and flat in every mode (`CORNERS=slow` for SS alone) |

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

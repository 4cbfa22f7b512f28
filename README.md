# Javelin-ARB

Javelin-ARB is the vault request scheduler of a memory cube's logic die, in
ASAP7. It takes request flits from four host links, stamps each request with a
deadline, moves it to the 900 MHz core clock, passes it through a 4x4 crossbar
and issues one command per core cycle to each of 16 vaults, with write data
streamed from 32 SRAM buffers. The die is four copies of the hardened partition
`quadrant` and the top level `javelin`, closed in three modes (`f1`, `f2`,
`shift`).

![The routed top level of run r23: four quadrant stripes, the band with 32 SRAMs west of the keep-out, routing layers M2 to M7](runs/r23_javelin_routed.png)

The picture is the routed top of run r23 (flow of commit f0d4546) on
quadrant r15x, streamed to GDS, from the run record "Run r23: the top on
derated quadrant views, and flat timing before detailed routing" in `runs/`.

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
| top setup and hold | met | on the derated quadrant views: setup **-23.2 ps** f1 SS (6 of 30,822 endpoints, quadrant 0's `desc_out_valid[3]` into a crossbar lane), hold met in every mode and corner (worst +5.0 ps), f2 and shift met (run r23, before its closing ECO); run r21 on the old views: -8.3 ps on 3; run r14: -287.0 ps setup, -28.3 ps hold | top sign-off, runs r23, r21 and r14 |
| flat timing across the hierarchy | met | run r23 with r15x, before its closing ECO (setup at SS and hold at FF run; hold at SS and TT not run): setup **-35.4 ps** f1 SS (10 endpoints, crossbar lanes), hold at FF met in f1 (+4.5 ps) and f2 (+4.1 ps), **-18.3 ps** in shift (3: `link0_ready` and two bank-closed inputs); a flat sizing what-if reaches -7.4 ps on 4 with 41 swaps; run r21 on views without the derate: -67.4 ps on 338 and -19.9 ps on 57 | `make javelin-flat-lists` (`scripts/targets/flat_timing.tcl`, `flow/javelin/flat_sizing.tcl`), runs r23 and r21 |
| top slew | 320 ps | **467.6 ps** at 39 pins (SS), 8 at TT and FF (run r23, before its closing ECO); 423.5 ps at 28 pins (run r21); 673.6 ps at 159 pins (run r14) | top sign-off, runs r23, r21 and r14 |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 276.8 ps, 67.2 ps | `scripts/targets/clock_targets.tcl`, run r15v routed |
| LCLK insertion and skew | 350 ps, 80 ps | 223.6 ps, 25.7 ps | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | routed: 559.3 ps from cclk_a, 552.4 ps from cclk_b, skew 90.2 ps (run r23 with r15x); 551.7, 553.6 and 88.4 ps (run r21); 557.4, 559.0 and 99.0 ps (run r20); 826.2 ps and 264.4 ps (run r14) | `scripts/targets/clock_targets.tcl`, runs r23, r21, r20 and r14 |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.298% VDD, 0.312% VSS (run r15v); top 1.65% VDD, 1.97% VSS (run r23; 1.55% and 2.11% in run r21); sum 1.94% and 2.29%; each SRAM at 7.98 mW as the locked limits count it; run r14 had 2.815% and a sum of 3.150% | sign-off ir, `scripts/targets/ir_sum.py`, runs r15v and r23 |
| sign-off, every level and mode | SIGNOFF PASS | quadrant **SIGNOFF PASS**, 27 passed (run r15v); top **SIGNOFF FAIL**, 25 passed, failed routing (5 faults), LVS (1 short) and DRC (only a stale pending row, since removed), open (listed) slack and electrical (run r23, before its closing ECO); run r21: 22 passed | runs r15v, r23 and r21 |

## Status

The design is **not signed off**: the quadrant is, the top is not. RTL freeze
is declared at commit cd0a8fe, with the quadrant's outline (329.616 x 66.690
um; die 338.256 x 507.330 um, 171,607 um2), as the specification's sections
"Outline at RTL freeze" and "RTL freeze" state. One RTL change followed as an
ECO, with its reason from the top's sign-off: commit bbfc18f, the reserved
vault command bits driven at the top.

Where things stand (the run records "Run r23: the top on derated quadrant
views, and flat timing before detailed routing" and "Run r23's closing ECO,
and run r24: pin-access reserve in the band" in `runs/` have the detail):

- The quadrant (run r15 on the RTL of commit bbfc18f, closing ECO r15v by
  threshold swaps) is routed to GDS and has had a whole `signoff run` in
  `f1`, `f2` and `shift`: **SIGNOFF PASS**, 27 checks passed. Its setup slack
  is +9.9 ps and its hold slack +2.6 ps in every mode.
- The latest signed-off top is run r23 (flow of commit f0d4546 on quadrant
  r15x, which is r15v with the edge abstract and the derated views):
  **SIGNOFF FAIL**, 25 checks passed. It is the top before its closing ECO,
  which has not yet run to the end (below). Its misses, each in `signoff/pending`: setup
  -23.2 ps at f1/SS on 6 endpoints (crossbar lane paths into and out of the
  quadrants, and two configuration budget registers into quadrant 3); slew over 320 ps at 39 pins at SS (worst
  467.6 ps), 8 at TT and FF; five wiring faults that detailed routing left
  after its 24 passes: 3 spacing violations at the keep-out's west edge, and
  2 M6 shorts, one of them between a write buffer data net and an SRAM
  input net, which LVS shows as its one short. DRC failed only on a pending
  row of run r21 under which nothing fails now, and that row is gone. Hold
  is met in every mode and corner (worst +5.0 ps), the clocks check
  (register clock slew) passes, IR drop is 1.65% on VDD and 1.97% on VSS,
  and the clock targets pass: CCLK insertion 559.3 ps from `cclk_a` and
  552.4 ps from `cclk_b`, skew across the hierarchy 90.2 ps.
- The derated quadrant views (design review K15) showed the crossbar lanes to
  the top's repair at global route, which took setup there from -104.5 to
  +27.9 ps; run r22, routed on the old views, had missed by 34.2 ps on 9
  endpoints in sign-off. Flat timing of run r23 (setup at SS, hold at FF)
  misses setup by 35.4 ps on 10 endpoints and shift hold by 18.3 ps on 3
  (`link0_ready` and two bank-closed inputs), against 67.4 ps on 338 and
  19.9 ps on 57 for run r21; hold in f1 and f2 is met.
- Run r23's closing ECO (variant r23e) made its edits (41 flat swaps, 2
  flat hold buffers, 80 slew buffers, 6 threshold swaps for setup, 7 hold
  buffers, 743 nets to route again), but detailed routing stopped four times
  on flop pins without an access point (DRT-1231), on flops that no edit
  resized or moved, and the attempt ended after 2 h 17 min. With the ECO's new
  handling (commit 2877850: the neighbours of each such cell opened, an
  earlier attempt's misses opened before routing, up to 8 attempts) the
  next attempt passed the four known pins, stopped on a fifth at the start
  of its third pass, routed again past it (12,762, 5,353, 5,109, 2,865 and
  2,722 violations after its first five passes) and was in its sixth pass
  when the session ended, which ended the run; its first two passes took
  31 to 33 minutes each at 12 threads, since the router's passes cover the
  whole die. The ECO has no routed result yet.
- The flat step now times the global-route stage's own routes, which the
  stage writes at its end (commit 86e6fa3). On run r24 its flat hold at FF
  in f1 read +4.2 ps, in line with run r23's flat timing after routing
  (+4.5 ps), where the first version's global route made again had read
  -31.0 ps on 653 endpoints. It stays off (`JAVELIN_GRT_FLAT=1` turns it on)
  until a routed run bears out its fixes.
- Run r24 tested one cause of detailed routing's first passes: it kept 45%
  of M2 and 30% of M3 for pin access in the band's west part (10% before).
  Global routing had no overflow, but setup before the repair at global
  route fell from -104.5 to -319.0 ps and ended at -89.6 ps, so the setting
  was refused at global route and the shares are back at 10%; run r24 was
  not routed.
- The flow's stage times on run r23: synthesis to global route 44 minutes at
  12 threads, detailed routing 2 h 57 min at 14 threads (peak 37.3 GB, 5
  violations left after 24 passes), final database and GDS 5.5 minutes,
  the whole top sign-off 30 minutes at 14 jobs (its DRC 29 of them).
  With the quadrant's flow and views (about 1.5 h), the top's first
  sign-off, flat lists, closing ECO and second sign-off, `make signoff`
  would still take about 7.5 hours, against the 6 aimed at. It has not been
  rehearsed.
- The clock-switch pulse at the quadrant pins is a listed miss after three
  attempts: routed, 554.2 ps at SS and 544.4 ps at FF against 555.6 ps (run
  r21). The bound equals half the source period, so only a tree without any
  rise-to-fall difference meets it.
- Sign-off counts each SRAM at 7.98 mW (its Liberty power plus the 3 mW that
  the locked limits add) where the requirements count 3 mW; that locked item
  misstates the requirement, and the grid is sized for the larger figure.
- `make signoff` now signs the routed top off, makes flat timing's lists,
  runs the closing ECO and signs its result off. It has not been rehearsed.
  From the stage times measured so far (quadrant flow and views about
  1.5 h, top to its final database about 3.5 h, each top sign-off about 35 min, flat
  lists about 20 min, the ECO's routing about as long as the first hour of a
  full routing) it would take about 7.5 hours, against the 6 aimed at; the
  routed ECO is the step to fold into the flow before routing.

What is open, in order: the closing ECO on run r23 (6 setup endpoints, 39
slew pins, the 5 routing faults, and flat timing's 41 swaps and 3 shift hold
misses), run to the end and signed off, with the router's stops on pins
without access points either mended by the new handling or avoided by
routing every net again from its guides (`JAVELIN_ECO_ROUTE_ALL=1`, not yet
run); detailed routing's time at its cause (the first four passes take 95
of 177 minutes; the first pass's violations are mostly on M2, and the
congestion map shows the band's west part, which holds all of the top's
logic at a placement density of 0.60, as the crowded region); the flat step proven on a
routed run; a rehearsal of `make signoff` from a clean clone; the views'
clock pin edge and shift-mode arcs; and the release (hand-off from a clean
`make signoff`, tag v1.0).

## Using the repository

You need the tools of the `chip` machine: Yosys with `read_slang`, Verilator,
Icarus Verilog, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout,
and the `signoff` command, which is the project's sign-off and the only judge
of SIGNOFF PASS. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command, which `.ci/run` calls: `signoff` lock, design, bench, coverage and mutants on `javelin` and lock, design and bench on `quadrant`, beside the quadrant flow through detailed placement with its gates (constraints that match nothing, unconstrained endpoints, illegal macros, unconnected supplies), the floorplan and scan check, and `signoff run --early` on the placed quadrant and the synthesized top; 23 minutes in the latest rehearsal from a clean clone with an empty HOME (1,383 s, commit 5e40464, with the machine otherwise idle; 1,299 s at commit caace84, beside a sign-off subset of run r22; 1,384 s at commit a33f2ed; 1,523 s at commit 0091e3d; 1,344 s at commit 91fa40b, whose top early check failed on link clocks in shift, mended in the commit after it), against the 20 minutes aimed at. The time is the layout side's chain, which runs in series because each step reads the last one's result: the quadrant's synthesis, floorplan, placement and timing views (about 15 minutes, 7.4 of them in global placement, which keeps under four cores busy), its early check (2.7 minutes), and the top's synthesis on those views with its early check (3.6 minutes); the function checks beside it take 13 minutes. No plain change shortens that chain without dropping a step that CI must run |
| `make model` | the two protocol models (outside CI) |
| `make quadrant-place`, `make javelin-place` | the flow of one level through detailed placement |
| `make quadrant-final`, `make javelin-final` | the flow of one level through routing to the final database, GDS and parasitics |
| `make quadrant-eco` | the quadrant's closing ECO on its routed database by threshold swaps, then its final database, GDS and parasitics |
| `make quadrant-eco-hold` | a routed ECO for the quadrant's hold misses in shift (outside `make signoff`; over 20 GB; not needed since run r15v, whose flow meets hold) |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on the quadrant and on the routed top, flat timing's lists (`make javelin-flat-lists`), the top's closing ECO (`make javelin-eco`), `signoff run` on the ECO's top, the hand-off views and the project's own scripts (hours; not yet rehearsed) |
| `make javelin-grt-flat JAVELIN_GRT_FLAT=1` | flat timing's fixes on the top's global route, before detailed routing (`flow/javelin/grt_flat.tcl`): the global route's netlist and parasitics timed flat with the quadrant's, the swaps of `flow/javelin/flat_sizing.tcl` and buffers ahead of flat hold misses applied in a session of their own, and the global route made again; `make javelin-route` runs it first. Off by default until a routed run shows whether its global route's hold figures hold (run r23) |
| `make javelin-eco` | the top's closing ECO on its routed database, from a sign-off folder (`JAVELIN_ECO_SIGNOFF`), with flat timing's swaps and hold pins where given; `ECO_DRY_RUN=1` on the ORFS run writes the edits without routing |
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

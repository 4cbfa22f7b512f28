# Javelin-ARB

Javelin-ARB is the vault request scheduler of a memory cube's logic die, in
ASAP7. It takes request flits from four host links, stamps each request with a
deadline, moves it to the 900 MHz core clock, passes it through a 4x4 crossbar
and issues one command per core cycle to each of 16 vaults, with write data
streamed from 32 SRAM buffers. The die is four copies of the hardened partition
`quadrant` and the top level `javelin`, closed in three modes (`f1`, `f2`,
`shift`).

![The routed top level of run r14: four quadrant stripes, the band with 32 SRAMs, routing layers M2 to M7](runs/r14_javelin_routed.png)

The picture is the routed top of run r14, streamed to GDS, from the run
record "Quadrant ECO r10v and top run r14: both levels to GDS and whole
sign-off" in `runs/`.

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
| clock switch on the top netlist, steady pulse | 555.6 ps | listed miss after three attempts: **550.8 ps** SS, **548.7 ps** FF at global route (run r16, RVT pin inverters, commit b6c5420); 546.9 and 541.4 ps (run r15g, global route); 541.0 and 537.0 ps routed (run r14); switches within 5.53 cycles | `tests/clock_switch/netlist.sh`, runs r16, r15g and r14 |
| write streams without a gap | 0 gaps | 0 in 1M cycles at 71% and 80% port load | `tests/write_streams/run.sh`, commit 3dfc289 |
| scan shift through every chain | each chain at its length | pass: quadrant, both chains (run r15v); top, all nine chains (chain 8 at 11,484, run r14) | `tests/scan_shift/run.sh`, runs r15v and r14 |
| four-state reset | no unknown control output | pass on RTL and both synthesized netlists | `tests/four_state/run.sh`, run r10 quadrant and r13 top netlists |
| quadrant size | 78,000 logic cells | 70,092 | quadrant sign-off, run r15v |
| top size | 51,000 logic cells | 50,930 | `signoff run --only size`, run r7 netlist (same RTL and synthesis as r13) |
| quadrant utilization | 58% | 61.6% routed (run r15v); 58.2% placed (run r10) | `scripts/targets/layout_targets.tcl` |
| channels between quadrants | 12 um | 8.19 um | floorplan of run r10 |
| SLVT share | 35% | quadrant 0 of 81,376 cells (run r15v); top 0 (run r14); the top's trunk and local trees are SLVT from run r15 on, not yet counted | `scripts/targets/layout_targets.tcl`, runs r15v and r14 |
| quadrant setup and hold, f1, f2, shift | met | setup +9.9 ps, hold +2.6 ps | quadrant sign-off, run r15v |
| quadrant slew | 320 ps | met | quadrant sign-off (electrical), run r15v |
| top setup and hold | met | setup **-287.0 ps** f1 SS (774 endpoints), hold **-28.3 ps** f1 FF (239); shift setup **-5.28 ns** at the link inputs | top sign-off, run r14 |
| flat timing across the hierarchy | met | routed: setup **-328.3 ps** f1 SS, hold **-31.5 ps** f1 FF, **-50.5 ps** shift FF (runs r14 and r10v); global route: setup **-73.5 ps** f1 SS (211 endpoints), hold **-2.6 ps** f1 FF, **-5.0 ps** f2 FF, **-13.5 ps** shift FF (run r15g with r15v) | `scripts/targets/flat_timing.tcl` |
| top slew | 320 ps | **673.6 ps** at 159 pins (SS) | top sign-off, run r14 |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 276.8 ps, 67.2 ps | `scripts/targets/clock_targets.tcl`, run r15v routed |
| LCLK insertion and skew | 350 ps, 80 ps | 223.6 ps, 25.7 ps | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | at global route: 541.3 ps from cclk_a, 541.1 ps from cclk_b, skew 100.0 ps (run r15g with r15v); 560.8 ps, skew **118.6 ps** (run r16); routed: **826.2 ps**, **264.4 ps** (run r14) | `scripts/targets/clock_targets.tcl`, runs r15g, r16 and r14 |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.298% VDD, 0.312% VSS (run r15v); top **2.815%** (run r14), 1.111% VDD and 1.755% VSS with the new grid on run r15's placement (experiment p2, sign-off's analysis, not a sign-off run); sum **3.150%** with run r10v's quadrant; each SRAM at 7.98 mW as the locked limits count it | sign-off ir, `scripts/targets/ir_sum.py`, runs r15v, r14 and r10v, experiment p2 |
| sign-off, every level and mode | SIGNOFF PASS | quadrant **SIGNOFF PASS**, 27 passed (run r15v), top SIGNOFF FAIL (run r14, 19 passed) | runs r15v and r14 |

## Status

The design is **not signed off**: the quadrant is, the top is not. RTL freeze
is declared at commit cd0a8fe, with the quadrant's outline (329.616 x 66.690
um; die 338.256 x 507.330 um, 171,607 um2), as the specification's sections
"Outline at RTL freeze" and "RTL freeze" state. One RTL change followed as an
ECO, with its reason from the top's sign-off: commit bbfc18f, the reserved
vault command bits driven at the top.

Where things stand (commit of this README; the run records "Quadrant run r15
and the top's clock trunk" and "Top grid, pin stage and shift constraints" in
`runs/` have the detail):

- The quadrant (run r15 on the RTL of commit bbfc18f, closing ECO r15v by
  threshold swaps) is routed to GDS and has had a whole `signoff run` in
  `f1`, `f2` and `shift`: **SIGNOFF PASS**, 27 checks passed. Its setup slack
  is +9.9 ps and its hold slack +2.6 ps in every mode.
- The top's trunk (`flow/javelin/clock_trunk.tcl`) has been measured only at
  global route. In run r15g its clock targets pass with no margin (CCLK
  insertion 541.3 ps against 590 ps, skew across the hierarchy 100.0 ps
  against 100 ps); in run r16, with this round's grid and pin stage, the
  insertion is 560.8 ps and the skew 118.6 ps, a miss set by the band's tap
  outliers. Run r15g's detailed routing converged too slowly and was
  stopped after 13 iterations (481 violations, 4 h 39 min at 12 threads).
- The latest top that is routed and signed off is still run r14 (SIGNOFF
  FAIL, 19 checks passed). Its misses that later changes remove (the
  constant vault command bits, the read-data bits, the mux enables'
  crossing entry, the sclk port buffer, the quadrant's LEF, the quadrant's
  level) are no longer in `signoff/pending`, since the early check of the top
  on the new RTL passes and a stale row would fail the next run; its other
  misses stay listed.
- The top's grid now carries M7 straps over the SRAMs and M7 straps in
  pairs, which took the drop from 2.86% to 1.11% (VDD) and from 2.70% to
  1.75% (VSS) on run r15's placement with run r14's power. Sign-off counts
  each SRAM at 7.98 mW (its Liberty power plus the 3 mW that the locked
  limits add) where the requirements count 3 mW; that locked item misstates
  the requirement and is listed.
- The clock-switch pulse at the quadrant pins is a listed miss after three
  attempts: best 548.7 ps at FF (run r16, global route) against 555.6 ps.
  The bound equals half the source period, so only a tree without any
  rise-to-fall difference meets it.
- In shift, the top's constraints now hold the `lclk` pins low, as the
  quadrant's do, which removes run r14's -5.28 ns on the link inputs (+70.9
  ps setup and -23.1 ps hold at SS on run r14's database). The quadrants'
  link inputs and link-tree chain outputs are then timed in shift only by
  the flat timing script.

What is open, in order: a routed top on the trunk and its whole sign-off,
after relieving the two places where run r15g's router stalled (the
keep-out's south-west corner and the trunk's taps in the channel between
the SRAM halves) and capping the band's tap outliers; flat setup in f1
(-73.5 ps in run r15g at global route) and flat hold at FF; the top's slew on the write path's long wires; the
top's IR drop on a routed top with the new grid; the run time of
`make signoff`, whose two detailed routings (4,393 s and 29.6 GB for the
quadrant at 8 threads, 12,530 s and 29.9 GB for the top of run r14 at 12,
and 4 h 39 min for 13 of 24 iterations in run r15g) cannot share the machine's
48 GB; and the release (hand-off from a clean `make signoff`, tag v1.0).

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

# Javelin-ARB

Javelin-ARB is the vault request scheduler of a memory cube's logic die, in
ASAP7. It takes request flits from four host links, stamps each request with a
deadline, moves it to the 900 MHz core clock, passes it through a 4x4 crossbar
and issues one command per core cycle to each of 16 vaults, with write data
streamed from 32 SRAM buffers. The die is four copies of the hardened partition
`quadrant` and the top level `javelin`, closed in three modes (`f1`, `f2`,
`shift`).

![The routed top level of variant r28x: four quadrant stripes, the band with 32 SRAMs west of the keep-out, routing layers M2 to M7](runs/r28x_javelin_routed.png)

The picture is the routed top of variant r28x (run r28 with its threshold
ECO) on quadrant r26w, streamed to GDS, from the run record "Variants r28w
and r28x: run r28's threshold ECO with trims of the ports that flat timing
reads short" in `runs/`. The top's figures below come from that layout and
its sign-off (flow of commit e18f028 for the global route, run r26's
database up to its tree, threshold ECO with the clock and port trims of
commit 611ed15) unless a row names another run.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| read acceptance, sustained | 1000 permille | 1000 | quadrant sign-off bench, run r26w (RTL of df94477) |
| write acceptance, sustained | 800 permille | 900 | same |
| vault issue, hot vault | 1000 permille | 1000 | same |
| uncontended read latency, F1 | 16 core cycles | 10 (one more across the band, for the relays) | same |
| bench, every run | pass | pass, 21 of 21 items (top), 17 of 17 (quadrant), with the paused write packet | top sign-off, variant r28x; quadrant sign-off, run r26w |
| line and branch coverage | 90% | 100% and 100% (top, variant r28x; quadrant, run r26w) | each level's sign-off; in CI (`make ci`) |
| mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95% (28 of 30, 19 of 20, variant r28x); quadrant 93% and 100% (run r26w) | each level's sign-off; in CI |
| bench on the netlists (gatesim) | pass | pass, 24 of 24 items on each level's netlists | sign-off, runs r26w and r28x |
| protocol models | pass | pass (8.5 M and 5.2 M states) | `make model`, commits d3ea9f1 and 9db9f92 |
| clock switch on RTL: shortest pulse, completion | 555.6 ps, 8 cycles | 555.556 ps, 5.30 cycles (the longest of six seeds) | `tests/clock_switch/run.sh`, commit 3e095e1 |
| clock switch on the top netlist, steady pulse | 555.6 ps | listed miss: **553.1 ps** SS and **543.8 ps** FF, switches within 5.55 cycles of CCLK_B at SS and 5.44 at FF, the longest of four seeds (variant r28x, whose clock tree is r28v's); earlier layouts 554.5 and 547.6 ps (run r27v), 554.2 and 544.4 ps (run r21) | `tests/clock_switch/netlist.sh`, runs r28x, r27v and r21 |
| write streams without a gap | 0 gaps | 0 in 1M cycles at 71% and 80% port load | `tests/write_streams/run.sh`, commit 3dfc289 |
| scan shift through every chain | each chain at its length | pass: quadrant, both chains (run r26w, 69 s); top, all nine chains (variant r28x, 326 s) | `tests/scan_shift/run.sh`, runs r26w and r28x |
| four-state reset | no unknown control output | pass on RTL and both synthesized netlists (quadrant run r26, which r26w keeps; top run r27, whose synthesized netlist run r28 and its variants keep, byte for byte) | `tests/four_state/run.sh`, runs r26 and r27 |
| quadrant size | 78,000 logic cells | 70,305 | quadrant sign-off, run r26w |
| top size | 51,000 logic cells | 50,930 | `signoff run --only size`, run r7 netlist (same RTL and synthesis as r13) |
| quadrant utilization | 58% | 62.0% routed (run r26w, sign-off); 58.0% target in the frozen core (run r26 floorplan); 58.2% placed (run r10) | quadrant sign-off; floorplan; `scripts/targets/layout_targets.tcl` (run r10) |
| channels between quadrants | 12 um | 8.19 um | floorplan of run r10 |
| SLVT share | 35% | quadrant 0 of 81,981 cells (run r26w); top 2.1% (1,612 of 76,142, variant r28x); die 0.4% | `scripts/targets/layout_targets.tcl`, runs r26w and r28x |
| quadrant setup and hold, f1, f2, shift | met | met: setup +2.7 ps (f1 SS), hold +2.0 ps (shift FF), +6.2 ps (f1 and f2 FF); run r26v before its hold swaps: hold -2.1 ps on 1 endpoint | quadrant sign-off, runs r26w and r26v |
| quadrant slew | 320 ps | met, worst 309.3 ps | quadrant sign-off (electrical), run r26w |
| top setup and hold | met | listed miss in setup: **-13.3 ps** f1 SS on 1 endpoint (`u_core_reset/top_early_rst_n` into quadrant 3's `core_rst_n`), +120.4 ps in f2 and shift; hold met, +3.7 ps (shift FF), +6.1 ps (f1 and f2 FF) (variant r28x); run r27v met setup at +8.8 ps, run r23 had -23.2 ps before its ECO | top sign-off, runs r28x, r27v and r23 |
| flat timing across the hierarchy | met | listed misses (setup at SS and hold at SS and FF in every mode; TT not run): setup **-4.9 ps** f1 SS on 2 endpoints (quadrant 3's `core_rst_n` into two clock gates' enables, the reset path of the top's setup miss), hold **-14.9 ps** shift FF on 98 (vault bank-closed inputs, quadrant 1's `scan_in[0]` and `scan_out[1]` and `[3]`), with every clock gate held open in shift; f1 and f2 hold met (+6.1 and +5.7 ps) (variant r28x); variant r28w had -18.9 ps on 98 in shift with the gates open (-4.8 ps on 32 with them closed, as every earlier figure was read), r28v -55.6 ps setup and -24.3 ps shift hold, run r23 -35.4 ps and -18.3 ps | `scripts/targets/flat_timing.tcl`, runs r28x, r28w, r28v and r23 |
| top slew | 320 ps | listed miss: **382.4 ps** at 16 pins (SS), 371.0 and 365.4 ps at 1 pin (TT, FF), none of them through the strip east of the keep-out now (variant r28x); run r27v had 471.9 ps at 29 pins, run r23 467.6 ps at 39 | top sign-off, runs r28x, r27v and r23 |
| quadrant CCLK insertion, skew | about 250 ps of 590 ps, 80 ps | 282.3 ps, 65.3 ps | `scripts/targets/clock_targets.tcl`, run r26w routed |
| LCLK insertion and skew | 350 ps, 80 ps | 230.8 ps, 33.6 ps, the link capture registers included | same |
| CCLK insertion from the top pins, skew across the hierarchy | 590 ps, 100 ps | met: 570.1 ps from cclk_a (f1), 572.3 ps from cclk_b (f2), skew 88.5 ps (variant r28x, after the clock trim); run r27v missed them at 589.8, 591.7 and 113.2 ps, run r23 had 559.3, 552.4 and 90.2 ps | `scripts/targets/clock_targets.tcl`, runs r28x, r27v and r23 |
| static IR drop | 0.7% quadrant, 2.3% top, 3% together | quadrant 0.286% VDD, 0.305% VSS (run r26w); top 1.761% VDD, 1.993% VSS (variant r28x); sum 2.047% and 2.298% (`ir_sum.py` on runs r26w and r28x); each SRAM at 7.98 mW as the locked limits count it | sign-off ir, `scripts/targets/ir_sum.py`, runs r26w and r28x |
| sign-off, every level and mode | SIGNOFF PASS | quadrant **SIGNOFF PASS**, 27 passed (run r26w); top **SIGNOFF OPEN**, 26 passed, open (listed) routing (5 wiring faults), slack (setup, one path) and electrical (slew); DRC, LVS, clocks, IR, bench, gatesim and mutants pass (variant r28x, with `--record`) | runs r26w and r28x |

## Status

The design is **not signed off**. RTL freeze is declared at commit cd0a8fe,
with the quadrant's outline (329.616 x 66.690 um; die 338.256 x 507.330 um,
171,607 um2), as the specification's sections "Outline at RTL freeze" and
"RTL freeze" state. Two RTL changes followed, each with its reason: commit
bbfc18f, the reserved vault command bits driven at the top, and commit
df94477, in which the ingress stamps a write when its last data flit
transfers, so that a pause inside a write packet, which the host may make as
long as it likes, does not count against the write's deadline.

Where things stand (the run records "Variants r28w and r28x: run r28's
threshold ECO with trims of the ports that flat timing reads short", "Run
r28: the top with the strip east of the keep-out closed below M6, and its
threshold ECO with a clock trim", "Run r27: the top routed with the
quadrant branch balanced, and its threshold ECO", "Quadrant r26w signed
off; the top's quadrant legs at global route" and "Runs r25 and r26: writes
stamped at their last data flit" in `runs/` have the detail):

- The quadrant on the changed RTL is signed off: run r26 on the frozen
  outline, with its threshold ECO as variant r26w, is at **SIGNOFF PASS**
  with 27 checks passed in `f1`, `f2` and `shift`: setup +2.7 ps at f1/SS,
  hold +2.0 ps at FF, slew 309.3 ps, LCLK insertion 230.8 ps and skew
  33.6 ps, port-register skew 13.2 ps.
- The top on that quadrant is run r28: run r26's database up to its tree,
  then the global route of commit e18f028, which closes M2 to M5 over the
  strip east of the keep-out (so that the nets that cross the strip take
  M7) and balances the quadrant branch to put the quadrants' registers
  20 ps ahead of the band's on its estimate, then detailed routing in 9,708 s
  at 12 threads (24 passes, peak 30.7 GB, 5 wiring violations). Its
  threshold ECO (`make javelin-eco-vt`, 96 swaps, every wire kept) repairs
  setup, slew and hold, trims the band's early clock leaves, and trims the
  paths of the ports that flat timing reads otherwise than the top's views
  do: the odd scan inputs' hold buffers faster within their hold margin,
  the buffers of the link ready and odd scan outputs slower within their
  setup margin, and the sclk leg into quadrant 0 slower
  (`flow/javelin/eco_port_trim.tcl`). It gives variant r28x, the top that
  this sign-off covers. Variant r28v was the same ECO without the port
  trims, and variant r28w without the scan outputs.
- Variant r28x's whole `signoff run` (`--record`): **SIGNOFF OPEN**, 26
  checks passed, open only the listed routing, slack and electrical items
  (the record check does not apply to a run that records). Hold is met in
  every mode and corner (+3.7 ps at shift/FF); DRC, LVS, clocks, IR drop
  (1.761% and 1.993%), power, bench, gate-level simulation and mutants pass.
  `make handoff` has run on it, with r28x's open items and pending rows in
  its manifest. The hand-off trial on r28x's views at SS (its fourth round,
  in the run record "Integration trial of the hand-off views (first
  round)") reproduces both levels' sign-off setup at f1/SS. Its plain
  sessions read 14,885 unconstrained endpoints in shift on the quadrant's
  netlist, the registers behind clock gates, whose SE the shift constraints
  hold at 1; the timer passes no edge through such a gate. Flat timing and
  the trial's own sessions now hold the gates open in shift, and the trial
  then reads none there but 1,044 on the top's views, whose link pins the
  F1 views clock from `lclk`.
- Listed misses of r28x, each in `signoff/pending` with its cause:
  - setup -13.3 ps at f1/SS on one path, `u_core_reset/top_early_rst_n`
    into quadrant 3's `core_rst_n` (quadrant 2's next), on SLVT cells
    throughout, launched on SLVT clock cells and captured behind quadrant
    3's pin stage, which is RVT already, so no threshold step mends it. The
    quadrants' registers came 1 to 32 ps earlier than in run r27v, which
    met the CCLK insertion (572.3 ps) and the skew across the hierarchy
    (88.5 ps) and took as much from this reset path.
  - slew over 320 ps at 16 pins at SS, worst 382.4 ps, and one pin at TT
    and FF. The worst is a repeater input at the end of a 153 um run over
    the keep-out itself; the other 15 are the band's repeaters on the
    quadrants' band-facing outputs in the band's west part. No pin on a net
    through the strip is over the limit.
  - 5 wiring faults left by detailed routing: two M2 and two M6 spacing
    violations to the keep-out's routing obstruction at its west edge, and
    one M6 short at quadrant 2's `vault0_bank_closed[10]` pin, the pin that
    shorted in quadrants 0 and 2 in runs r26 and r27.
  - the clock-switch pulse at the quadrant pins: 553.1 ps at SS and
    543.8 ps at FF against 555.6 ps (switches within 5.55 cycles), below
    run r27v's 554.5 and 547.6 ps and run r21's 554.2 and 544.4 ps. The
    bound equals half the source period, so only a tree without any
    rise-to-fall difference meets it. Each threshold step of the ten
    cells that the four quadrant pins share was measured alone at SS and
    FF; with their changes added, no set of them lengthens the pulse at
    both corners to run r21's figures (the best reaches +0.9 ps at SS and
    +0.3 ps at FF, where +1.1 and +0.6 ps are needed), so the pulse needs
    a change of the trunk's cells.
  - flat timing across the hierarchy: setup -4.9 ps at f1/SS on the reset
    path above (two clock gates' enables in quadrant 3), and hold -14.9 ps
    at shift/FF on 98 endpoints, with the clock gates held open: quadrant
    1's `scan_in[0]`, 94 vault bank-closed inputs and `scan_out[1]` and
    `[3]`, each behind RVT buffers at the top already, which the top's own
    timing on the quadrant's views reads positive.
- Against the top's last sign-off before the write-stamp change (run r23,
  before its closing ECO): r28x is better in setup (-13.3 against
  -23.2 ps), slew (382.4 against 467.6 ps) and flat timing (-4.9 against
  -35.4 ps setup, -14.9 against -18.3 ps shift hold, though r23's was read
  with the clock gates closed), at r23's count of
  wiring faults (5), has LVS without a short (r23 had one), meets the CCLK
  insertion (572.3 ps, r23 559.3 ps) and the skew across the hierarchy
  (88.5 ps, r23 90.2 ps), and keeps hold and IR drop. It is worse in the
  clock-switch pulse (553.1 and 543.8 against 554.2 and 544.4 ps). Against
  run r27v it is better in slew, wiring faults, flat timing and the two
  clock targets, and worse in setup (-13.3 against +8.8 ps) and the
  clock-switch pulse.
- Flat timing counts a port's budget from the registers of both levels,
  the top on the quadrant's views from its own alone. At the top no LCLK
  register is visible, so the odd scan inputs' budgets count from the LCLK
  source, 240 ps before the quadrant register from which flat timing counts
  them, and the top's hold repair put ten buffers on each; the port trims
  make those buffers faster as far as the top's own hold allows, which took
  flat f1 setup there from -55.6 to over 0 ps. In shift, sclk reaches the
  link registers through the quadrants' link clock muxes ahead of the core
  trees, where flat timing counts the port budgets from, so the link ready
  and odd scan outputs' buffers are slower.
- The wiring ECO (`make javelin-eco-reroute`, written for the strip nets and
  the wiring faults) has no routed result. On run r27 its detailed routing
  first stopped on a pin without an access point (DRT-1231) 30% into its
  first pass; a third attempt with that cell opened passed it, but left
  2,201 violations after its first pass (25 minutes at 14 threads) and about
  2,000 late in its second, and was stopped there. Each pass covers the
  whole die. It is outside `make signoff` and CI, as at commit 764a3f1; run
  r28 does not need it for the strip, since its global route keeps the
  strip's nets on M7.
- The routed ECO with new cells (`make javelin-eco`, with
  `make javelin-flat-lists`) is outside `make signoff` and CI, as at commit
  2877850; it was last run on run r23 (variant r23e), whose detailed routing
  stopped on DRT-1231 and never ran to the end.
- The hand-off gate reads each level's verdict: `make handoff` stops unless
  a level is at SIGNOFF PASS, or at SIGNOFF OPEN with its open items and
  pending rows copied into `MANIFEST.txt`.
- Sign-off counts each SRAM at 7.98 mW (its Liberty power plus the 3 mW that
  the locked limits add) where the requirements count 3 mW; that locked item
  misstates the requirement, and the grid is sized for the larger figure.
- `make signoff` builds both levels from a clean checkout, runs the top's
  threshold ECO, signs both levels off and runs the hand-off and the
  project's own scripts. It has not been rehearsed; from the stage times
  measured (quadrant flow and views 78 minutes, its sign-off 89 minutes
  beside the top's flow, the top to its final database about 4.3 hours, of
  which detailed routing 2.5, its threshold ECO about 10 minutes, its
  sign-off about 33 minutes, the own scripts about an hour) it would take
  about 7.3 hours.

What is open, in order: the reset path into the quadrants (setup, one
path, and flat setup on it) and the band's repeaters on the quadrants'
band-facing outputs (slew), both in the next layout of the top; the
clock-switch pulse, which needs a change of the trunk's cells; the wiring
faults at the keep-out's west edge and at quadrant 2's pin; the inputs and
scan outputs that flat timing reads short in shift; a rehearsal of
`make signoff` from a clean clone; the views' clock pin edge and
shift-mode arcs; and the release (hand-off from a clean `make signoff`, tag
v1.0).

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
| `make quadrant-eco` | the quadrant's closing ECO on its routed database by threshold swaps (faster twins for setup and slew, slower ones for hold), then its final database, GDS and parasitics |
| `make quadrant-eco-hold` | a routed ECO for the quadrant's hold misses that thresholds can't mend (outside `make signoff` and CI; over 20 GB; not needed by run r26w; kept as at commit c811e35, last run on quadrant r10 as run r10e1 and not run since) |
| `make signoff` | every level from a clean checkout to GDS, the top's threshold ECO (`make javelin-eco-vt`), `signoff run` on the quadrant and on the ECO's top, the hand-off views and the project's own scripts (hours; not yet rehearsed) |
| `make javelin-grt-flat JAVELIN_GRT_FLAT=1` | flat timing's fixes on the top's global route, before detailed routing (`flow/javelin/grt_flat.tcl`): the global route's netlist and parasitics timed flat with the quadrant's, the swaps of `flow/javelin/flat_sizing.tcl` and buffers ahead of flat hold misses applied in a session of their own, and the global route made again; `make javelin-route` runs it first. Off by default until a routed run shows whether its global route's hold figures hold (run r23) |
| `make javelin-eco-vt` | the top's closing ECO on its routed database by threshold swaps (faster twins for setup and slew, slower ones for hold, every wire kept), then the band's clock trim and the port trims for flat timing, then its final database, GDS and parasitics, as variant `<run>v` (`JAVELIN_ECO_VT_VARIANT` names another: r28x is `make javelin-eco-vt FLOW_VARIANT=r28 JAVELIN_ECO_VT_VARIANT=r28x QUADRANT_VARIANT=r26w`) |
| `make javelin-eco-port-guards` | the port trims' guards on the ECO's variant: each bad list must stop the script (an ORFS session on its final database) |
| `make javelin-eco-reroute` | a wiring ECO on the routed top: the slew violators' nets through the strip east of the keep-out routed again with M2 to M5 closed over the strip, and the nets of detailed routing's violations routed again (outside `make signoff` and CI; on run r27 its detailed routing stopped on DRT-1231, then was not converging, about 2,000 violations in its second pass; no routed result) |
| `make javelin-eco` | a routed ECO with new cells on the routed top, from a sign-off folder (`JAVELIN_ECO_SIGNOFF`), with flat timing's swaps and hold pins where given; `ECO_DRY_RUN=1` on the ORFS run writes the edits without routing (outside `make signoff` and CI, as at commit 2877850; last run on run r23, where its detailed routing stopped on DRT-1231) |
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

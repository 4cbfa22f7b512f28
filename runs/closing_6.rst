Quadrant run r15 and the top's clock trunk (experiments x1 to x6, r15a to r15f, run r15)
========================================================================================

This record covers the first round of closure work: the RTL change for the
reserved command bits, the quadrant's run r15 with its clock pin at half its
width and a hold margin on every CCLK input, and the top's new clock trunk
(``flow/javelin/clock_trunk.tcl``), built up in experiments on the placement
of run r14 (x1 to x6) and on the placement of run r15 (r15a to r15f) and then
run r15's tree and global route on the routed quadrant views of run r15v.
Figures marked "placement estimate" come from the flow's own timer after the
tree, with placement parasitics and the clock wire at M5's resistance; they
are not sign-off figures.

Changes at the cause
--------------------

- The quadrant's vault command ports carry bits 46:0; the top drives bits
  63:47 low itself (commit bbfc18f). In run r14 the quadrant's view hid the
  constants: 272 unconstrained endpoints, 272 unlisted crossings and 272
  listed constants that the top did not find. The early check on the
  synthesized top of run r15 finds no unconstrained endpoint (constrained
  26 of 26 passed). The function checks pass on the new RTL: top lock,
  design, bench (21 of 21), coverage and mutants; quadrant lock, design,
  bench (17 of 17).
- The reserved bits' ports lie on the east edge beside the corridors. A
  first floorplan of run r15 matched their names as patterns (the brackets of
  a bit are a set in a pattern) and left all 272 to the pin placer; the pin
  script now checks that every port has a place.
- The quadrant's ``cclk`` pin moved from 30% to 50% of its band-facing edge
  (commit b0392f9); its CCLK sinks lie at x 219 um on average (run r10).
- The quadrant's flow repairs hold 20 ps harder on every input into a CCLK
  register, for the hold misses in shift at FF of runs r10 and r10v.
- The 11 constant read-data bits are listed under ``[[allow]]``, and the
  crossings entry for the mux's enables, which matched nothing, is gone
  (commit cf749ad).
- The locked limits gained the outline goal on ``die_area_um2`` at both
  levels and are copied again (commit 74c16b3).

Quadrant run r15
----------------

Flow from synthesis at 8 threads: synthesis 161 s, floorplan 67 s, placement
492 s, tree 271 s, global route 548 s, detailed route 4,393 s (29.6 GB peak,
0 violations after 5 iterations: 39,462, 6,918, 5,217, then 0), final step
320 s. The threshold ECO (run r15v) took 156 s:

.. code-block:: text

   eco: before the repair     worst slack max -9.63   min -4.54
   eco: after the repair      worst slack max 10.35   min -4.54
   eco: 7 instances changed threshold, none added or removed

The views of run r15v give the ``cclk`` pin a clock tree path of 193.0 to
277.5 ps at the slow corner, against 226.0 to 293.4 ps for run r10v. The
tree views of run r15 (before routing, run r15c) gave 141.7 to 177.0 ps: the
routed tree is about 100 ps slower than the tree step's estimate, so the top
is balanced on the routed views only.

Quadrant sign-off (run r15v)
----------------------------

``signoff run signoff/quadrant.toml -D variant=r15v --record`` (3,111 s at
``-j 6``): SIGNOFF FAIL, 26 checks passed. The one failure was the pending
row for hold in shift at FF, which the hold margin made stale:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 643 s
           fail pending/hold/shift/FF: nothing fails under the pending row quadrant:slack:hold/shift/FF: remove the row
   PASS  electrical   19 of 19 items passed, 637 s
   PASS  routing      6 of 6 items passed, 1231 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  gatesim      24 of 24 items passed, 2136 s
   SIGNOFF FAIL quadrant (not signed off): 26 passed; failed: slack; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its recorded figures: setup slack +9.9 ps, hold slack +2.6 ps (run r10v:
+10.9 and -5.0 ps), 16.998 mW, 13,280.3 um2 of cells. The row was removed
and the whole sign-off run again on the same database (3,127 s at ``-j 6``,
``--record``):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 668 s
   PASS  lvs          7 of 7 items passed, 393 s
   PASS  drc          3 of 3 items passed, 2141 s
   SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its figures are those of the first run; ``runs/signoff.csv`` holds them.

The top's clock: experiments
----------------------------

Each experiment ran the tree step alone on a copied placement, with the
flow's own timer after the tree (placement estimate). "Band" is the spread of
the late arrivals at the band's registers at the slow corner, 2nd to 98th
percentile, with the whole range after it.

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - band (ps)
     - what it showed
   * - x1
     - run r14's placement, views of r10v, LVT; the mux at the trunk's
       centre, one band tap, the gates split into 511 leaf gates
     - 631 to 887 (median 698)
     - 6 LVT inverters from the pins took 200 to 225 ps; the tree
       builder's inverter repair cloned each one beside its load, so the
       pin's own net ran 73 um unrepeated (52 ps at the port); the tree
       below the tap had 8 to 10 buffers, about 350 ps
   * - x2
     - clusters of 30 within 60 um, buffers 150 um apart, BUFx12f to
       BUFx24
     - 517 to 977 (median 678)
     - fewer levels, slower leaves, wider spread
   * - x4
     - eight taps; SRAM clock pins on the leaves' input nets
     - 718 to 871 (all 656 to 991)
     - each SRAM clock pin is 25 fF: hung on a leaf's input net they slowed
       every register below its parent
   * - x5
     - a buffer for each SRAM's pins, two inverters to each quadrant pin,
       the source chains in as buffers and swapped to inverters after
       the tree
     - 717 to 794 (all 663 to 860)
     - the tails went; the depth stayed
   * - x6
     - SLVT trunk and local trees
     - 586 to 653 (all 541 to 680)
     - about 70 ps earlier at every level
   * - r15t
     - run r15's placement (clock pins under the centre line), tree views
       of r15c
     - 573 to 645
     - chain 200 ps (6 stages), mux 70, feed 32 (8 loads, 67 fF), two
       repeaters 91, tap 31, local tree 260
   * - r15a
     - feed BUFx24, stages 110 um apart
     - 608 to 673
     - the local trees dominate
   * - r15b
     - 12 taps, the mux pulled halfway to the band's centre
     - 638 to 705
     - worse; dropped
   * - r15d
     - a tree of the trunk's own, three levels of four (64 taps) cut by
       sink count
     - 641 to 700 after the taps were aligned; tap medians 434 to 631
     - local trees of 2 or 3 levels (about 80 ps); a gate counted as one
       sink, so taps held 82 to 439 registers
   * - r15e
     - cut by weight (a gate weighs its flops)
     - 606 to 668; tap medians 441 to 601
     - taps that mix channel and band registers span a quadrant
   * - r15f
     - taps of their own for the channels and the south margin (10 taps
       beside the band's 64), stages 120 um apart
     - 456 to 562 before the taps were aligned, 560 to 603 after
     - the tap alignment ratcheted the band up over four rounds

Experiment x3 (smaller clusters for the gates' tree) was stopped before it was
measured, when the eight-tap design replaced it.

Top run r15: tree and global route on the routed quadrant views
------------------------------------------------------------------

Run r15 is the top on the RTL of commit bbfc18f: synthesis, floorplan and
placement (690 s at 3 threads) on the placed views of quadrant run r15
(r15p), then the tree (349 s) and global routing (796 s, 0 overflow) at 8
threads on the routed views of run r15v, with ``ASAP7_USE_VT`` naming SLVT
from the tree step on. The trunk script reported:

.. code-block:: text

   trunk: channel01, 658 registers, reached through 2 waypoints, 4 taps
   trunk: south, 41 registers, reached through 3 waypoints, 1 taps
   trunk: channel23, 811 registers, reached through 2 waypoints, 5 taps
   trunk: 74 taps, 64 in the band over 3 levels of 4
   trunk: cclk_a to the mux through 4 stages from (158.74, 1.69)
   trunk: cclk_b to the mux through 4 stages from (161.55, 1.69)
   trunk: u_quadrant3/sclk through 5 buffers from the sclk port's buffer
   trunk: band 573.0 to 621.0 ps (2% to 98%, all 525.7 to 645.5), quadrant pins 341.9 327.2 329.2 343.9, quadrant registers 554.7 to 621.4 ps
   trunk: round 0, quadrant registers' centre -9.0 ps from the band's
   [INFO RSZ-0032] Inserted 7184 hold buffers.
   worst slack max -113.14
   worst slack min 12.45

The project's own scripts were run on run r15 at global route: its netlist
and global-route parasitics (written by a script that loads the database,
routes it globally again with the flow's settings and estimates parasitics),
flat with the routed quadrant of run r15v and its sign-off parasitics, at SS.
These are estimates ahead of detailed routing, not sign-off figures:

.. code-block:: text

   clock: PASS CCLK_A insertion from cclk_a (f1)                        559.2 ps   limit 590 ps
   clock: FAIL CCLK_A skew across the hierarchy (f1)                    114.6 ps   limit 100 ps
   clock: PASS CCLK_A skew within u_quadrant0 (f1)                       67.2 ps   limit 80 ps
   clock: PASS CCLK_B insertion from cclk_b (f2)                        558.7 ps   limit 590 ps
   clock: FAIL CCLK_B skew across the hierarchy (f2)                    114.6 ps   limit 100 ps
   clock: PASS LCLK0 insertion from lclk0 (f1)                          225.8 ps   limit 350 ps
   clock: note SRAM lead over the registers that drive it           -24.5 to 80.4 ps over 64 clock pins (plan 40 to 60 ps)
   flat: worst f1 setup -90.1 ps at u_write_path/u_arbiter/g_vault[7].u_queue/credits[2]$_SDFF_PN1_/D
   flat: row f1 SS setup -90.09 -8478.26 337
   flat: worst f2 setup 134.5 ps at reg_rdata[4]

Against run r14 (routed, sign-off parasitics): CCLK insertion 826.2 ps and
skew across the hierarchy 264.4 ps; flat setup in f1 -328.3 ps on 2,924
endpoints. The worst setup path is no longer at a quadrant boundary but in
the stream queues' credit counters, the class that the placement of run r10
showed at -144.9 ps.

Budget beside the measure, at SS, late, from ``cclk_a`` to quadrant 0's
registers (arrivals of the rising edge at each stage's output, global-route
parasitics):

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - run r15 at global route (ps)
   * - source pin with its driving cell, and the chain of 4 inverters
     - 25 + 110
     - 99.6 at the chain's end
   * - glitch-free and test muxes
     - 65
     - 66.5 (to 166.1)
   * - driver beside the mux
     - 25
     - 21.4 (to 187.5)
   * - quadrant branch, root and pin inverters
     - 60
     - 77.8 (to 265.3 at quadrant 0's pin; pins at 327.2 to 343.9 ps
       after the balance)
   * - the quadrant's own tree, latest (view of run r15v)
     - 260
     - 277.5
   * - **to the quadrants' registers**
     - **545**
     - about 543 at the latest pin plus the view; the clock target
       script's insertion, over every sink, is 559.2
   * - band branch, with the balance
     - about 260
     - the band's latest register sets the 559.2
   * - SRAM clock pins ahead of the flops around them
     - 40 to 60
     - -24.5 to 80.4

Clock switch and duty cycle
---------------------------

``tests/clock_switch/netlist.sh`` on run r15's global-route database and
parasitics (quadrant views of run r15v), with SLVT now among the cells it
reads: the steady high pulse at the quadrants' ``cclk`` pins is 547.9 to
549.6 ps at SS and 542.5 to 544.6 ps at FF against 555.6 ps, so the test
fails. Run r14's tree gave a low pulse of 541.0 ps at SS and 537.0 ps at FF:
the trunk halves the distortion at SS and moves it to the other edge. The
distortion stage by stage at SS (a script that times each stage's output
for the source's rising and falling edge; positive lengthens the high pulse):

.. code-block:: text

   dcd: cclk_a_chain_3/Y                              rise    99.6  fall   653.3  distortion of the source's high pulse   -1.8 ps
   dcd: u_clock_mux/u_gate0/Y                         fall   112.6  rise   673.9  distortion of the source's high pulse   +5.8 ps
   dcd: u_test_mux/u_out/Y                            rise   166.1  fall   720.0  distortion of the source's high pulse   -1.7 ps
   dcd: cclk_trunk/Y                                  rise   187.5  fall   742.3  distortion of the source's high pulse   -0.8 ps
   dcd: qclk_root/Y                                   fall   203.1  rise   762.3  distortion of the source's high pulse   +3.7 ps
   dcd: qclk_u_quadrant0/Y                            rise   265.3  fall   813.6  distortion of the source's high pulse   -7.3 ps

The pin inverter adds -11.0 ps at SS and -11.3 ps at FF: its input arrives
over the long leg from the root with a slow edge, so its rising and falling
delays no longer cancel the root's. Up to it the path is within 6 ps. This is
the second attempt at the requirement's pulse (the first was run r14's
tree); the third is to repeat each leg so that the pin inverter sees a sharp
edge, and to choose the pin stage so that its asymmetry cancels the mux's.

Top run r15g: the taps' target fixed
------------------------------------

Run r15g is run r15's placement with the tree step again on the trunk of
commit 8e274ae, whose tap alignment keeps the first round's target. The tree
(305 s) and global routing (901 s, 0 overflow) ran at 5 threads:

.. code-block:: text

   trunk: band 565.9 to 606.6 ps (2% to 98%, all 528.0 to 626.7), quadrant pins 340.7 326.0 328.0 342.7, quadrant registers 553.5 to 620.2 ps
   trunk: round 1, quadrant registers' centre +0.6 ps from the band's
   [INFO RSZ-0032] Inserted 6770 hold buffers.
   worst slack max -108.93
   worst slack min 13.27

At global route, measured as for run r15:

.. code-block:: text

   clock: PASS CCLK_A insertion from cclk_a (f1)                        541.3 ps   limit 590 ps
   clock: PASS CCLK_A skew across the hierarchy (f1)                    100.0 ps   limit 100 ps
   clock: PASS CCLK_A skew within u_quadrant0 (f1)                       67.2 ps   limit 80 ps
   clock: PASS CCLK_B insertion from cclk_b (f2)                        541.1 ps   limit 590 ps
   clock: PASS CCLK_B skew across the hierarchy (f2)                    100.0 ps   limit 100 ps
   clock: note SRAM lead over the registers that drive it           -12.7 to 74.9 ps over 64 clock pins (plan 40 to 60 ps)
   clock: javelin PASS
   clock_switch: steady high pulse at the quadrant pins 546.9 ps at SS, 541.4 ps at FF (limit 555.6 ps)
   clock_switch: longest switch 5.35 cycles of CCLK_B, limit 8

Flat timing at global route (``scripts/targets/flat_timing.tcl``, run r15g
with the routed quadrant r15v; slack and TNS in ps, failing endpoints):

.. code-block:: text

   f1     SS     setup         -73.5          -4447.8        211
   f2     SS     setup         135.5              0.0          0
   shift  SS     setup         135.5              0.0          0
   f1     FF     hold           -2.6             -2.6          1
   f2     FF     hold           -5.0            -17.4          7
   shift  FF     hold          -13.5           -148.6         36
   flat: FAIL, negative slack in 4 of 6 rows

The flat run of run r15 was stopped after its SS rows, when this one was due.

The clock targets pass at global route, the skew across the hierarchy with
no margin at all (100.0 ps): the quadrant's own skew is 67.2 ps of it (run
r15v; 51.1 ps in run r10v), so the band's registers have 33 ps to sit in.
Whether they hold on routed parasitics is for the routed run. The SRAMs'
lead over their registers (-12.7 to 74.9 ps) is outside the plan's 40 to
60 ps at both ends.

A first try at the third attempt (experiment r15h) made each quadrant's pin
stage a NAND2 with one input tied high, whose slower falling edge would
lengthen the high pulse. It was not measured: the clock-switch test cuts the
core clock's cone by walking back through buffers and inverters only, and
stopped at the NAND ("the quadrants' clocks come from different roots"). The
experiment's code was not kept.

Quadrant run r15v, own scripts
------------------------------

On the routed quadrant of run r15v: clock targets PASS (CCLK insertion
276.8 ps against the plan's 250 ps, 293.8 ps in run r10; skew 67.2 ps; LCLK
223.6 ps and 25.7 ps); layout targets PASS (61.6% of the core, SLVT 0 of
81,376 cells); scan shift PASS (both chains match their lists, 99 s); the
floorplan and scan check of the placed quadrant (``make quadrant-check``)
PASS; the early check of the placed quadrant PASS (5 passed). Moving the
clock pin to the middle took 17 ps off the quadrant's insertion and added
16 ps to its skew.

What this round leaves
----------------------

- The top of runs r15 and r15g is not detail-routed. The quadrant's detailed
  routing took 4,393 s and 29.6 GB at 8 threads, the top's (run r14)
  12,530 s and 29.9 GB at 12: the two can't run side by side on 48 GB, and
  in sequence they take over five hours before either sign-off. The top's
  hold buffers fell from 12,591 (run r14) to 6,770 (run r15g); whether its
  routing is shorter is for the next run.
- The pulse at the quadrants' pins (attempt 2 of 3: 546.9 ps at SS, 541.4 ps
  at FF at global route).
- The skew across the hierarchy at exactly its limit at global route, with
  the quadrant's own skew at 67.2 ps.
- Flat setup in f1 at SS: -73.5 ps at global route (run r15g; -90.1 ps in
  run r15, in the stream queues' credit counters), and flat hold at FF down
  to -13.5 ps in shift.
- The issue's other items (slew on the write path, IR drop at the SRAMs,
  the sign-off checks of the routed top, the minimum input delay of the band
  inputs derived from the top's launch, the run time of ``make signoff``)
  were not reached in this round.

.. image:: r15g_javelin_grt.png
   :alt: The top of run r15g after the tree and global routing: placed cells in grey, the four quadrant stripes, the 32 SRAMs in the band's west part and the keep-out

The picture is drawn from run r15g's database after global routing, with
the placed cells and no wires; the trunk's cells are too small to pick out at
this scale. The band's registers fill its west part and the two channels.

CI
--

``.ci/run`` from a clean clone of commit a33f2ed, with an empty HOME: passed
in 1,384 s (the function checks, the quadrant's flow through placement with
its gates, the floorplan and scan check, and the early checks of the placed
quadrant and the synthesized top). The lock check has nothing to compare in a
clone outside the project's folder and says so (not applicable).

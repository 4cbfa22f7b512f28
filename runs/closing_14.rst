Quadrant r26w signed off; the top's quadrant legs at global route
=================================================================

The quadrant's one hold miss (run r26v) is mended by threshold swaps on the
routed database, and quadrant r26w is at SIGNOFF PASS. The top was laid out
again on it as run r26. Its detailed placement stopped on a cell that global
placement had left inside the keep-out, and its global route showed the
quadrants' clock pins about 100 ps earlier than the balance after the tree
had planned. Both causes are described below with what was done about them.

Quadrant r26w: hold by slower twins
-----------------------------------

Run r26v missed hold at FF by 2.1 ps on one scan input, which an LVT scan
flop drives with no cell between them. Thresholds are the one change that
keeps every wire of a routed block. The threshold ECO (``flow/lib/eco_vt.tcl``,
commit 4c3552f) now also takes the paths under a hold margin of 6 ps, after its
setup and slew swaps, and gives a cell on each its slower twin, nearest the
endpoint first. A swap stands only where the endpoint's hold rose, setup at
every pin of the cell stays at the setup margin or its own earlier figure,
and hold at its inputs stays at the hold margin or its own earlier figure.
The margin keeps the 4 to 6 ps by which hold inside a block reads worse in
flat timing than alone.

``make -o quadrant-final quadrant-views FLOW_VARIANT=r26
QUADRANT_ECO_VARIANT=r26w`` at 3 threads, from run r26's routed database
(the ECO 133 s, its final database, fill, extraction and GDS 246 s, the three
views side by side about 10 minutes):

.. code-block:: text

   eco: 15 endpoints under the hold margin of 6 ps
   eco: hold at g_vault[0].u_vault/u_scheduler/open_row[81]$_DFFE_PP_/SI:
        g_vault\[2\].u_vault/u_queue/entry_tag\[11\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R,
        hold -2.1 -> 8.7 ps, setup at the cell 556.2 -> 551.4 ps
   ...
   eco: 13 hold swaps; 2 endpoints still under the hold margin
   eco: hold left: g_vault[3].u_vault/u_queue/entry_column[6]$_DFFE_PP_/D -1.6
   eco: hold left: g_vault[1].u_vault/u_queue/entry_write[1]$_DFFE_PP_/D 1.3
   eco: 16 instances changed threshold, none added or removed
   eco: 16 threshold swaps applied, the wiring of their 70 nets unchanged

Twelve of the thirteen hold swaps are LVT scan flops that drive a scan input
straight; the thirteenth is an OR4 into a write address register. The two
endpoints left are input-port paths (``desc_in_data`` through two RVT
buffers), which have no slower twin; the flow's constraints read them worse
than sign-off's do. The three setup swaps are those of run r26v.

The views of r26w differ from those of r26v by 0.02 ps at most, in the arcs
that the swapped flops' clock pins load; the abstract is the same file.

Sign-off of r26w (``signoff run signoff/quadrant.toml -D variant=r26w -j 3
--record``, 89 minutes on three cores beside the top's flow):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 1611 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
         levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r26v
     - r26w
   * - verdict
     - OPEN (hold), 26 passed
     - PASS, 27 passed
   * - setup, f1 SS
     - +2.7 ps
     - +2.7 ps
   * - hold, FF
     - -2.1 ps (1 endpoint, every mode)
     - +6.2 ps in f1 and f2; +2.0 ps in shift (``desc_in_data[478]`` into
       ``entry_column[6]``)
   * - worst slew, SS
     - 309.5 ps
     - 309.3 ps
   * - IR drop, VDD and VSS
     - 0.286% and 0.305%
     - 0.286% and 0.305%
   * - power at TT
     - 16.98 mW
     - 16.98 mW
   * - CCLK insertion and skew (``clock_targets.tcl``)
     - 282.3 ps, 65.3 ps
     - 282.3 ps, 65.3 ps
   * - LCLK insertion and skew
     - 230.8 ps, 33.6 ps
     - 230.8 ps, 33.6 ps

The mutant check of the quadrant's own draw caught 28 of 30 in all and 20 of
20 in control; the two survivors, named in the sign-off log, are the budget
handshake's ``pending`` inverted and one bit of a vault queue's ``fresh_q``
inverted. Line and branch coverage are 100%. The scan shift simulation (``tests/scan_shift/run.sh quadrant``)
on r26w's netlist shifted both chains and passed in 69 s.

The routed hold ECO (``make quadrant-eco-hold``) is no longer needed for
this quadrant. It stays in the tree, outside ``make signoff``, as it was at
commit 4c3552f.

Top run r26: cells in the keep-out
----------------------------------

The top was synthesized again on quadrant r26w's views (``make javelin-final
FLOW_VARIANT=r26 QUADRANT_VIEWS= QUADRANT_VARIANT=r26w``, 12 threads). A first
start on r26v's views stopped in detailed placement:

.. code-block:: text

   [INFO DPL-0035]  u_write_path/wflit_in_data\[502\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement and its repair had left 453 cells inside the keep-out's hard
blockage, most of them repeaters on nets that cross it. The legaliser moves
such cells to the nearest free site within 500 sites (27 um) and 100 rows;
this flop lay at (194.4, 233.6) um, 25.3 um inside the keep-out's west edge,
where the rows beside the edge were full. Run r25 had the same kind of cells
there and legalised them all. A hook before legalisation
(``flow/javelin/pre_dpl.tcl``, commit 4c3552f) now moves each cell inside a
hard blockage to the nearest place outside it within the core, and prints
each move. On run r26's placement it moved 483 cells, and legalisation
passed.

Top run r26: the quadrant legs at global route
----------------------------------------------

Run r26's clock tree step balanced the trunk as before: the quadrant pins at
332 to 349 ps at SS and the quadrants' registers centred on the band's to
-6.9 ps, on placement estimates. Its global route then needed 5,139 s, most
of it in the hold repair: 2,098 endpoints under the 15 ps hold margin at FF,
worst -37.0 ps, TNS -15.1 ns, after a setup repair that left -5.8 ps. The
repair inserted 44 buffers and stopped (RSZ-0064) at setup -6.9 ps and hold
-12.7 ps. Nearly every endpoint was a band register that a quadrant feeds:
495 write buffer data registers, 196 stream queue entries, about 300
crossbar lane and relay registers.

The worst path shows the cause. At FF, quadrant 1's cclk pin was reached at
164.9 ps and the band's capture register at 436.8 ps; on run r25's global
route the same pin was reached at 212.0 ps, the whole difference in the leg
from the branch's root to the pin stage (37.0 ps against 87.9 ps). At SS the
pin came at 231.9 ps, where the tree step had estimated 331.9 ps. The tree
step estimates every clock wire as default-width M5, while the quadrant legs
run 100 um and more without a repeater, three times the width on M7, and how
fast they come depends on the layers that the global router gives them.
Run r26's quadrants were therefore clocked about 80 ps before the band at
both corners, which the hold and setup repairs cannot mend within the
other's margin.

Run r26 was left to route to the end, so that the top on the changed
quadrant has a routed database and a sign-off (below), and the branch was
balanced again on the global route in an experiment of its own.

Experiment r26g: the branch balanced again on the global route
--------------------------------------------------------------

``trunk_rebalance_routed`` (``flow/javelin/clock_trunk.tcl``), run by the
global route's hook before any repair, measures the pins and registers on
the global route's parasitics at SS. First the legs: each round, an inverter
pair at the branch's root ahead of the pin stage of each quadrant whose pin
is more than 12 ps before the latest. Then the centring, with inverter pairs
ahead of the branch or buffers ahead of the band's feed. Each insertion is
routed incrementally before the next measurement. Experiment r26g ran the
global route step from run r26's clock tree database at 3 threads, beside
run r26's detailed routing:

.. code-block:: text

   trunk: global route, legs round 0, quadrant pins 289.4 285.1 325.7 330.4 ps
   trunk: global route, legs round 1, quadrant pins 305.2 297.6 267.4 272.1 ps
   trunk: global route, legs round 2, quadrant pins 297.9 290.6 281.9 295.2 ps
   trunk: global route, round 0, quadrant registers' centre -59.7 ps from the band's
   trunk: global route, round 1, quadrant registers' centre -25.8 ps from the band's
   trunk: global route, round 2, quadrant registers' centre -10.7 ps from the band's
   trunk: band 582.6 to 635.7 ps (2% to 98%, all 555.6 to 639.7), quadrant pins
          345.3 338.0 344.1 342.6, quadrant registers 569.8 to 627.2 ps

A pair on one leg also speeds the others, since the root then drives fewer
legs: quadrants 2 and 3's pins came 60 ps earlier once 0 and 1 had theirs.
The pins end within 7.3 ps of each other, against 45.3 ps before.

Three attempts failed on the way, each read and mended before the next:

- delay buffers beside the pin stages, in the channels, left the incremental
  route congested (GRT-0116);
- two delay buffers at the root, the second driving the leg, moved the pin
  by about 130 ps for the 40 ps asked;
- the repair after the new cells stopped with EST-0104 (inconsistent
  parasitics state). A scratch session on run r26's global route showed that
  cells added through the database in the router's incremental mode leave
  the estimator in that state for ``repair_design``, whatever rule their
  nets carry, and that estimating placement parasitics once before those of
  the global route clears it; ``trunk_measure`` now does so.

With the branch balanced, the repairs at global route started from setup
-131.3 ps on 365 endpoints (run r26: -136.6 ps on 522), which the setup
repair took to -0.5 ps, and from 1,419 endpoints under the hold margin,
worst -19.2 ps, TNS -1.9 ns (run r26: 2,098, -37.0 ps and -15.1 ns).

The step ended at setup -1.6 ps and hold +2.4 ps on the flow's view, with 14
hold buffers (run r26: -6.9 ps and -12.7 ps, 44 buffers), in 4,306 s at 3
threads, most of it in the hold repair. Experiment r26g was not routed in
detail.

Top run r26 routed
------------------

Run r26 (flow of commit 4c3552f, before the rebalance) went on from its
global route to the end: detailed routing 9,912 s at 12 threads, 24 passes,
peak 35.4 GB (44,478, 11,422 and 9,391 violations after the first three,
under 10 from the twelfth), then the final database and GDS in 348 s. Seven
violations are left, the same kinds as run r23's:

.. code-block:: text

   Viol/Layer          M2     M6
   Metal Spacing        2      2
   Short                0      3

.. image:: r26_javelin_routed.png
   :alt: Top run r26 routed, streamed to GDS with the quadrants merged

Sign-off of run r26 (``signoff run signoff/javelin.toml -D variant=r26 -D
quadrant_variant=r26w --out build/signoff/javelin.routed -j 14``, 29 minutes),
with the pending rows written for run r23:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 456 s
         fail slew/f1/SS: 41 pins over; worst wire30848/A 0.5434 ns (at most 0.32)
   OPEN  slack        53 of 54 items passed, 463 s
         fail setup/f1/SS: -0.038807 ns (at least 0), u_core_reset/top_early_rst_n$_DFF_P_/QN
              to u_quadrant3/core_rst_n; 4 of 30835 endpoints miss, by 0.08544 ns in all
   FAIL  lvs          7 of 8 items passed, 804 s
         fail pending/shorts: nothing fails under the pending row javelin:lvs:shorts: remove the row
   PASS  ir           2 of 2 items passed, 810 s
   PASS  clocks       15 of 15 items passed, 1383 s
   FAIL  routing      5 of 9 items passed, 1520 s
         fail pending/shorts: nothing fails under the pending row javelin:routing:shorts: remove the row
   PASS  drc          3 of 3 items passed, 1683 s
   FAIL  record       17 of 20 items passed, 0 s
         fail cell_area_um2: 10285, recorded as 10007 (within 200)
         fail setup_slack_ns: -0.038807, recorded as -0.008347 (within 0.0222)
         fail wire_length_um: 1.6064e+06, recorded as 1.5656e+06 (within 3.13e+04)
   SIGNOFF FAIL javelin (not signed off): 25 passed; failed: routing, lvs, record; open: slack,
         electrical; not applicable: frozen, antenna, rebuilt, faults

Hold is met in every mode and corner. Slew is over at 12 pins at TT and FF
too. The routing faults are those of detailed routing above: the three M6
shorts lie against the quadrants' abstracts at their edges (quadrant 0 and
2 at x 330.04 um, quadrant 1 at x 4.83 um), and no short joins two top nets,
so LVS finds none. IR drop is 1.75% on VDD and 1.99% on VSS. The run was
not recorded (``--record`` was not given), so the record check compared it
with run r23's figures.

After this sign-off the pending rows were rewritten to run r26's figures:
the LVS and routing short rows are gone, and the slew, setup and wiring
rows give run r26's pins, endpoints and places. No sign-off has run with
them yet.

What was not run
----------------

- No closing ECO, flat timing or hand-off on run r26.
- Experiment r26g was not routed in detail, and no top has been routed with
  the branch balanced on the global route.
- The top's clock targets (``scripts/targets/clock_targets.tcl``) were not
  run on run r26.

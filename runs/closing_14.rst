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

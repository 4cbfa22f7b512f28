Runs r25 and r26: writes stamped at their last data flit
========================================================

The ingress now stamps a write when its last data flit transfers, so that a
pause inside a write packet no longer counts against its deadline (commit
df94477). The quadrant was laid out again on that RTL twice: run r25 with the
outline derived from the netlist, and run r26 with the outline frozen at RTL
freeze. The top was started on quadrant r25 and stopped in detailed routing
once quadrant r25's outline was found over its goal. The build folder of the
earlier runs was not on this machine, so every level was built from the
checkout.

The change and its bench case
-----------------------------

With budget 0 for class 0, floor 4,095 and the data of a link 0 write held
back 29,100 core cycles after its header, the old ingress stamped the write at
its header. By the time its data came, its deadline lay more than 28,000
cycles in the past, the 16-bit slack had wrapped positive and the write
was no longer urgent. Links 1 and 2 kept vault 9 busy with urgent writes, and
the bench case fails on the old ingress:

.. code-block:: text

   BENCH FAIL 32594.665 ns: link 0 write tag 0, whose data came 29104 cycles
   after its header, did not issue at vault 9 within 48 core cycles of its
   last data flit, while links 1 and 2 kept the vault busy with later
   deadlines; its deadline must count from that flit

On the new ingress the same case prints:

.. code-block:: text

   paused write: issued 19 core cycles after its last data flit, with 22 writes of links 1 and 2 waiting
   paused write: late bit set and one miss counted in MISSES0

The bench has 12 runs, the most that sign-off's design check allows, so the
case runs after ``test=registers`` in the same run. Stamping writes later took
away every tie from the effective-deadline cases of ``test=order``, because
the rivals' class 1 writes are now stamped four link cycles after the heir's
read. Two mutants that act only on equal deadlines then survived the mutant
check. The cases now run a second time with the read sent four link cycles
later, and each tied case must decide a pick on age.

.. list-table::
   :header-rows: 1

   * - check
     - before (RTL of bbfc18f)
     - after (commit 7d85d52)
   * - bench, top
     - 21 of 21
     - 21 of 21
   * - read and write acceptance, latency
     - 1,000 and 900 permille, 10 cycles
     - 1,000 and 900 permille, 10 cycles
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100% (1,013 lines, 368 branches)
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (26 of 30 before the tied cases)

Quadrant run r25
----------------

``make quadrant-views FLOW_VARIANT=r25`` at 11 threads took 78 minutes:
synthesis 126 s, floorplan 50 s, placement 370 s, clock tree 169 s, global
route 388 s, detailed routing 2,551 s (0 violations), final 239 s, the
threshold ECO (variant r25v) 113 s with 13 swaps that took the flow's setup
from -7.4 to +11.0 ps, its final database 236 s, and the three timing views
side by side. Detailed routing used about 26.7 GB in its first pass.

Sign-off of r25v at ``-j 3`` on three cores (89 minutes):

.. code-block:: text

   FAIL  goals        0 of 1 items passed, 0 s
         fail die_area_um2: 21993 (at most 21983)
   SIGNOFF FAIL quadrant (not signed off): 26 passed; failed: goals; not applicable: frozen,
         macros, antenna, rebuilt, levels, faults, record

Every other check passed: setup +11.0 ps and hold +2.2 ps in every mode,
slew at most 314.6 ps, IR drop 0.323% on VDD and 0.342% on VSS, 17.07 mW at
TT, 70,305 cells. The die was 329.778 x 66.690 um. The floorplan derived the
outline from the netlist's area, and the new netlist has 181 more cells
(11,188.7 um2 against 11,181.6 at the freeze), so the die came out 0.162 um
wider than the frozen outline. The floorplan now keeps the frozen outline and
records the derived one beside it (commit 3f8f297). A first sign-off of r25v
was stopped: it had compiled the bench while its tied cases were being
written, and the quadrant's bench list did not yet have the paused write.

The link capture registers are now judged with the rest of the LCLK tree.
On r25v they are the latest LCLK sinks and still meet every limit:

.. list-table::
   :header-rows: 1

   * - figure
     - r25v
     - limit
   * - LCLK port-register skew, SS (260 registers)
     - 14.2 ps, latest ``flit_fall[250]`` at 229.0 ps
     - 50 ps
   * - LCLK insertion (``clock_targets.tcl``)
     - 229.0 ps
     - 350 ps
   * - LCLK skew (``clock_targets.tcl``)
     - 34.5 ps
     - 80 ps
   * - CCLK port-register skew, SS
     - 36.2 ps
     - 55.6 ps

Top run r25, stopped
--------------------

``make javelin-final FLOW_VARIANT=r25 QUADRANT_VARIANT=r25v`` at 12 threads:
synthesis 114 s, floorplan 81 s, placement 587 s, clock tree 258 s, global
route with its repair 1,508 s. Setup after the tree was -256.8 ps. The
repair at global route took 262 endpoints from -146.2 ps to the flow's
margin, with 176 cells resized (126 of them threshold swaps), 45 buffers
and 319 slew buffers, and 325 hold buffers. At the stage's end the flow read
+19.5 ps setup and +14.7 ps hold, with no overflow and 1,710,481 um of wire.

Detailed routing left 40,143, 8,194 and 6,530 violations after its first
three passes, of 28, 34 and 21 minutes, at a peak of 29.8 GB (run r23:
39,107 after the first).
It was stopped in the fourth pass, because the quadrant it was routed on
had missed its outline goal and the top has to be laid out again on run r26.

Quadrant run r26
----------------

Run r26 is run r25 on the frozen outline, at 14 threads. Its floorplan
writes:

.. code-block:: text

   synthesized cells       76156, 11188.7 um2
   derived die             329.778 x 66.690 um
   die (frozen)            329.616 x 66.690 um
   core                    328.752 x 65.610 um, 243 rows
   utilization target      58.0%, 58.0% in the frozen core

With the frozen outline set to 300 x 60 um in a copy of the checkout, the
floorplan stopped as it should:

.. code-block:: text

   Error: floorplan.tcl, 5 floorplan: the frozen outline's core of 17625 um2 is
   short of the 21578 um2 that the netlist asks for

``make quadrant-views FLOW_VARIANT=r26`` at 14 threads took 77 minutes:
synthesis 140 s, floorplan 55 s, placement 489 s, clock tree 212 s, global
route 403 s, detailed routing 2,172 s (0 violations, peak 31.2 GB), final
255 s, the threshold ECO (variant r26v) 111 s with 3 swaps that took the
flow's setup from +4.1 to +14.6 ps, and its final database 260 s. The ECO
swaps thresholds for setup only, and the flow read hold at -2.15 ps after
it.

.. image:: r26v_quadrant_routed.png
   :alt: Quadrant run r26v routed, streamed to GDS

Sign-off of r26v at ``-j 14`` (22 minutes), with the hold rows added to
``signoff/pending`` from the flow's figure before it started:

.. code-block:: text

   OPEN  slack        42 of 45 items passed, 281 s
         fail hold/f1/FF: -0.002145 ns (at least 0), g_vault[2].u_vault/u_queue/entry_tag[11]$_DFFE_PP_/QN
              to g_vault[0].u_vault/u_scheduler/open_row[81]$_DFFE_PP_/SI; 1 of 35796 endpoints miss
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN quadrant (not signed off): 26 passed; open: slack; not applicable: frozen,
         macros, antenna, rebuilt, levels, faults, record

The same path misses in f2 and shift. It is a scan input, timed in every
mode, whose hold margin detailed routing took from the repair's 10 ps to
below zero. The routed hold ECO (``make quadrant-eco-hold``) adds buffers for
such paths and was not run in this round.

.. list-table::
   :header-rows: 1

   * - figure
     - r15v (RTL of bbfc18f)
     - r25v
     - r26v
   * - verdict
     - PASS, 27 passed
     - FAIL (die area), 26 passed
     - OPEN (hold), 26 passed
   * - die
     - 329.616 x 66.690 um
     - 329.778 x 66.690 um
     - 329.616 x 66.690 um
   * - setup, f1 SS
     - +9.9 ps
     - +11.0 ps
     - +2.7 ps
   * - hold, FF
     - +2.6 ps
     - +2.2 ps
     - -2.1 ps (1 endpoint)
   * - worst slew, SS
     - met
     - 314.6 ps
     - 309.5 ps
   * - IR drop, VDD and VSS
     - 0.298% and 0.312%
     - 0.323% and 0.342%
     - 0.286% and 0.305%
   * - power at TT
     - 17.0 mW
     - 17.07 mW
     - 16.98 mW
   * - routed utilization
     - 61.6%
     - not read
     - 62.0%
   * - CCLK insertion and skew (``clock_targets.tcl``)
     - 276.8 ps, 67.2 ps
     - not run
     - 282.3 ps, 65.3 ps
   * - LCLK insertion and skew, capture registers included
     - not measured (left out)
     - 229.0 ps, 34.5 ps
     - 230.8 ps, 33.6 ps
   * - LCLK port-register skew, SS
     - not measured (left out)
     - 14.2 ps
     - 13.2 ps

The mutant check of the quadrant's own draw caught 28 of 30 and 20 of 20 in
control; line and branch coverage are 100%. The scan shift simulation
(``tests/scan_shift/run.sh quadrant``) shifted both chains of r26v, 11,451
and 5,953 flops, in 66 s and passed.

What was not run
----------------

- The top was not routed on quadrant r26 and has no sign-off on the changed
  RTL. Its latest sign-off is still run r23 on quadrant r15x.
- The flat lists, the closing ECO and the hand-off were not run.
- The quadrant's routed hold ECO was not run on r26v, so its one hold miss
  stands listed.

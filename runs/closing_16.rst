Run r28: the top with the strip east of the keep-out closed below M6, and its threshold ECO with a clock trim
=============================================================================================================

The top was laid out again on quadrant r26w from its clock tree, as run r28,
with two changes at its global route: M2 to M5 closed over the strip east of
the keep-out, where run r27v's slew misses started, and the quadrants'
registers put 20 ps ahead of the band's where the balance had centred them.
Its threshold ECO now also trims the band's early clock leaves by threshold,
for the skew across the hierarchy. Figures marked "flow" use the flow's own
extraction at SS in ``f1``; the others are sign-off's.

The strip closed below M6 (commit e18f028)
------------------------------------------

The floorplan cuts the rows of the strip east of the keep-out
(``flow/javelin/macros.tcl``), so a net from the north corridor to the south
corridor runs the strip's whole height, about 153 um, between repeaters at
the keep-out's edges. Run r27v had ten of its 29 slew pins on such nets, on
M3 or M5, where sign-off's extraction reads the wire about 1.8 times slower
than the global route's estimate that the repair judged (the run record "Run
r27: the top routed with the quadrant branch balanced, and its threshold
ECO"). ``javelin_close_strip`` (``flow/javelin/setup.tcl``), called by the
global route's set-up (``flow/javelin/pre_grt.tcl``), sets the global
router's capacity to zero on M2 to M5 over the strip, from 1 um inside the
keep-out's east edge to the core's east edge between the corridors
((280.88, 177.12) to (337.72, 329.40) um), for the stage's first global route
and the incremental ones after it. No cell, port or pin lies in the strip
(the top's 3,452 ports were read from run r27's DEF), so no net needs those
layers there. The closure took 14% to 18% of the top's capacity on M2 to M5
(M2 from 1,864,485 to 1,535,695 tracks), since the quadrants and the
keep-out already leave little of the die to those layers.

The quadrant branch's centring aim
----------------------------------

The balance on the global route (``trunk_rebalance_routed``) centres the
quadrants' registers on the band's on that route's estimate. Run r27's
sign-off, read by a copy of ``scripts/targets/clock_targets.tcl`` that also
prints each group (run r27v, SS):

.. code-block:: text

   CCLK_A band 11484 regs min 476.6  2% 491.8  median 526.3  98% 545.1  max 553.1
   CCLK_A u_quadrant0 min 520.4 max 585.7
   CCLK_A u_quadrant1 min 497.2 max 562.5
   CCLK_A u_quadrant2 min 511.0 max 576.3
   CCLK_A u_quadrant3 min 524.6 max 589.8

The quadrants' registers (497.2 to 589.8 ps) have their centre 25.0 ps
after the band's (2% to 98%), where the estimate had it 10.7 ps before: the
estimate reads the band's earliest register about 79 ps late (555.6 against
476.6 ps) and the quadrants' latest about 37 ps late (627.2 against
589.8 ps). ``TRUNK_CENTRE_AIM`` (``flow/javelin/config.mk``, -20 ps) is where
the balance now puts the quadrants' centre against the band's.

Global route of run r28, and experiment r28b
--------------------------------------------

Run r28 is run r27's database up to its tree (run r26's synthesis,
floorplan, placement and tree), then the flow's global route of this commit
(ORFS ``do-5_1_grt``, 4 threads on cores 0 to 3, 3,052 s, peak 3.8 GB) on
quadrant r26w. Experiment r28b ran the same with an aim of -35 ps beside it
on cores 4 to 7, and was stopped after its setup repair.

With the strip closed, the legs to the quadrants' pins came within the
tolerance at once (343.9, 339.6, 334.4 and 339.3 ps on the estimate), where
experiment r26g's first measurement had them at 289.4 to 330.4 ps and put
five inverter pairs ahead of the pin stages; the cause of that difference
was not traced. The quadrants' centre came -17.8 ps from the band's, within
the 12 ps tolerance of the -20 ps aim, so no inverter pair went ahead of the
quadrant branch (run r27 had three).

.. list-table::
   :header-rows: 1

   * - at global route (flow's estimate, SS and FF)
     - r26g (run r27)
     - r28 (aim -20 ps)
     - r28b (aim -35 ps)
   * - cells added on the quadrant branch
     - 5 leg pairs, 3 branch pairs
     - none
     - a buffer ahead of the band's feed
   * - quadrants' centre against the band's
     - -10.7 ps
     - -17.8 ps
     - -39.6 ps
   * - slew repair
     - 567 violations, 370 buffers
     - 562, 347 buffers
     - 562, 347 buffers
   * - setup before and after its repair
     - -131.3 ps, -0.5 ps
     - -135.2 ps, +16.8 ps
     - -157.0 ps, -5.0 ps
   * - endpoints under the hold margin (15 ps) before its repair
     - 1,419, worst -19.2 ps
     - 838, worst -7.3 ps
     - 1,542, worst -13.8 ps
   * - hold buffers
     - 14 (left under the margin)
     - 835 (all to the margin)
     - stopped
   * - at the stage's end
     - setup -1.6 ps, hold +2.4 ps, 1 slew pin (344.9 ps)
     - setup -3.4 ps, hold +14.3 ps, no slew pin
     - stopped

Detailed routing and the final step
-----------------------------------

ORFS's ``do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc`` and
``do-finish do-gds`` ran on cores 0 to 11 at 12 threads. Detailed routing
took 9,708 s (2 h 42 min), peak 30.7 GB, and left 5 violations after its
24 passes (run r27: 9,000 s, 32.9 GB, 6). The count after each pass:

.. code-block:: text

   r28  41,915  9,975  8,328  1,471  590  320  234  198  145  89  29  25  25  6  6  6  5  5  5  5  5  5  5  5
   r27  42,233  10,068  7,999  1,434  451  208  142  67  37  37  29  29  10  9  9  9  7  8  7  7  7  6  6  6

The five: two M2 and two M6 spacing violations to the keep-out's routing
obstruction at its west edge (x 169.1 um; nets ``net22926``, ``net23175``,
``net23426`` and ``net22620``), and one M6 short at quadrant 2's
``vault0_bank_closed[10]`` (``net3797`` at (330.04, 411.13) um), the pin that
shorted in quadrants 0 and 2 in runs r26 and r27. Quadrant 0's short there
and the short along quadrant 1's west edge are gone. The final step took
347 s.

The threshold ECO, with the clock trim (commit 2d5c59f)
-------------------------------------------------------

``flow/javelin/eco_clock_trim.tcl`` runs in the threshold ECO's session after
its repairs (``make javelin-eco-vt`` passes it as ``ECO_CLOCK_TRIM_TCL``).
Each leaf driver of the band's registers, buffer or clock gate, whose
earliest register comes before the band's 2nd percentile takes its slower
twin one step at a time (SLVT, LVT, RVT), and then the buffer above such
leaves where every load of it is such a leaf. A step stands only if the
earliest register came later, the latest stays at or under the band's 98th
percentile, and every register on the node keeps the setup margin at each
pin and the hold margin at its inputs (or its own slack from before). The
quadrants, the clock mux and the SRAMs are left alone.

The first trial on variant r27v read every LVT step as no change: the
arrivals were read from the vertices' own paths, which the timer brings up
to date only when a slack is asked for, so each step saw the arrivals from
before its swap. With a slack query ahead of each reading (trial r27t, 3
threads, ECO_SOURCE r27v) it took the band's earliest register from 517.1
to 527.8 ps on the flow's extraction in 43 steps, worst setup and hold
unchanged (+8.81 and +5.26 ps).

On run r28 (``make javelin-eco-vt FLOW_VARIANT=r28 QUADRANT_VARIANT=r26w``,
12 threads, 123 s and 344 s for the final step) the ECO made 52 swaps: 8 for
setup, 9 for slew and 35 clock-tree cells of the trim (43 steps), and kept
every wire (107 nets compared):

.. code-block:: text

   eco: before the repair
   worst slack max -28.99
   worst slack min 6.14
   wire30896/A                           320.00  400.64  -80.64 (VIOLATED)
   [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
   eco: 0 endpoints under the hold margin of 6 ps
   eco: clock trim, band 11484 registers on 1058 leaves, 517.0 to 611.0 ps, floor 533.9 ps (2%), ceiling 599.8 ps (98%)
   eco: clock trim, 43 threshold steps, band now 522.6 to 611.0 ps
   eco: after the repair
   worst slack max -13.26
   worst slack min 6.14
   wire30896/A                           320.00  382.42  -62.42 (VIOLATED)
   eco: 52 instances changed threshold, none added or removed

The setup left is one path, ``u_core_reset/top_early_rst_n`` into quadrant
3's ``core_rst_n`` (quadrant 2's next), on SLVT cells throughout: the
flop, an inverter and four BUFx12f repeaters. Launched on tap 68 at
551.2 ps and captured at quadrant 3's pin, it has 286 ps for 299 ps of
path at SS.

Sign-off of r28v
----------------

A first ``signoff run`` of r28v with ``--record`` read the pending rows of
run r27v, in which setup was met, and was stopped by hand after its slack
check had failed on the path above. The setup row (``javelin:slack:setup/f1/SS``)
and the slew and routing rows were then written for r28v, and
``signoff run signoff/javelin.toml -D variant=r28v -D quadrant_variant=r26w
--out build/signoff/javelin -j 14 --record`` ran on cores 0 to 13 (1,705 s).
It wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 260 s
         fail slew/f1/SS: 16 pins over; worst wire30896/A 0.3824 ns (at most 0.32), place29757/A 0.3685 ns (at most 0.32)
         fail slew/f1/TT: 1 pins over; worst wire30896/A 0.371 ns (at most 0.32)
         fail slew/f1/FF: 1 pins over; worst wire30896/A 0.3654 ns (at most 0.32)
   OPEN  slack        53 of 54 items passed, 263 s
         fail setup/f1/SS: -0.013261 ns (at least 0), u_core_reset/top_early_rst_n$_DFF_P_/QN to u_quadrant3/core_rst_n; 1 of 30835 endpoints miss
   PASS  lvs          7 of 7 items passed, 842 s
   PASS  ir           2 of 2 items passed, 861 s
   PASS  clocks       15 of 15 items passed, 1315 s
   OPEN  routing      5 of 8 items passed, 1506 s
   PASS  drc          3 of 3 items passed, 1684 s
   SIGNOFF OPEN javelin (not signed off): 26 passed; open: routing, slack, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

The worst slew pin, ``wire30896/A``, is a BUFx10 repeater input at the end of
a 153 um run over the keep-out itself (driver at (234.6, 329.7) um, load at
(234.7, 176.0) um), inside the keep-out's width and not in the strip; the
other 15 are the band's BUFx3 repeaters in its west part (x 61 to 101 um)
on the quadrants' band-facing outputs, up to 368.5 ps.

The project's own scripts on r28v
---------------------------------

All ran on r28v's sign-off folders or its final database, after the sign-off
above, on the cores that it left free.

.. code-block:: text

   tests/scan_shift/run.sh javelin (r28v, quadrant r26w)        PASS, every chain matches its list, 312 s
   tests/clock_switch/netlist.sh ss                             MISS, shortest pulse 553.056 ps, switches within 5.37 cycles
   tests/clock_switch/netlist.sh ff                             MISS, shortest pulse 543.753 ps
   scripts/targets/ir_sum.py                                    PASS, VDD 0.286% + 1.761% = 2.047%, VSS 0.305% + 1.993% = 2.298%
   scripts/targets/clock_targets.tcl (javelin, SS)              PASS, CCLK_A 570.1 ps, CCLK_B 572.3 ps, skew across the hierarchy 88.5 ps
   scripts/targets/layout_targets.tcl (javelin)                 PASS, SLVT 2.1% (1,618 of 76,142)
   scripts/targets/flat_timing.tcl (SS and FF, 5 threads each)  FAIL, f1 SS setup -55.6 ps on 6; shift FF hold -24.3 ps on 55

The four-state reset check was not run again: run r28's synthesized top
netlist is run r27's file, byte for byte (``cmp``), and the quadrant's is run
r26's, on both of which it passed. The clock targets by group (the printing
copy of the script):

.. code-block:: text

   CCLK_A band 11484 regs min 481.5  2% 496.5  median 527.8  98% 552.2  max 562.9
   CCLK_A u_quadrant0 min 504.8 max 570.1
   CCLK_A u_quadrant1 min 496.2 max 561.4
   CCLK_A u_quadrant2 min 485.1 max 550.3
   CCLK_A u_quadrant3 min 493.1 max 558.4

At sign-off the quadrants' registers came 1 to 32 ps earlier than in run
r27v, whose branch had three inverter pairs ahead of its root and one or two
ahead of each pin stage. Their centre is +3.3 ps from the band's (2% to
98%), where the global route's estimate had it at -17.8 ps: the aim of
-20 ps on the estimate came out centred at sign-off. After the trim the
band's earliest register is at 481.5 ps (run r27v: 476.6 ps).

Against run r23 and run r27v
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (before its ECO)
     - r27v
     - r28v
   * - verdict
     - FAIL, 25 passed
     - OPEN, 27 passed
     - OPEN, 26 passed (routing, slack and electrical listed)
   * - setup, worst
     - -23.2 ps (f1 SS, 6 endpoints)
     - +8.8 ps
     - -13.3 ps (f1 SS, 1 endpoint)
   * - hold, worst
     - +5.0 ps
     - +3.2 ps
     - +3.7 ps (shift FF); f1 and f2 FF +6.1 ps
   * - slew over 320 ps at SS
     - 467.6 ps, 39 pins
     - 471.9 ps, 29 pins
     - 382.4 ps, 16 pins; 1 pin at TT and FF
   * - wiring faults
     - 5
     - 6
     - 5
   * - LVS
     - 1 short
     - pass
     - pass
   * - IR drop, VDD and VSS (top; sum with the quadrant)
     - 1.65%, 1.97%
     - 1.76%, 1.98% (2.042%, 2.288%)
     - 1.76%, 1.99% (2.047%, 2.298%)
   * - CCLK insertion (cclk_a, cclk_b), skew across the hierarchy
     - 559.3, 552.4, 90.2 ps
     - 589.8, 591.7, 113.2 ps
     - 570.1, 572.3, 88.5 ps
   * - clock-switch pulse, SS and FF
     - 554.2, 544.4 ps (run r21)
     - 554.5, 547.6 ps
     - 553.1, 543.8 ps
   * - flat setup, flat shift hold
     - -35.4 ps on 10, -18.3 ps on 3
     - -54.9 ps on 4, -22.4 ps on 96
     - -55.6 ps on 6, -24.3 ps on 55

Left open
---------

- The reset path into the quadrants, one path 13.3 ps short at f1/SS on
  SLVT cells; the branch's aim that gives the CCLK targets took it. A useful
  skew for its launching register (tap 68, behind a delay buffer of the
  tap balance) or a faster reset distribution needs new cells.
- The quadrants' band-facing outputs into the band's repeaters (slew up to
  368.5 ps), and the net over the keep-out (382.4 ps).
- The wiring faults at the keep-out's west edge (4) and at quadrant 2's
  ``vault0_bank_closed[10]`` pin (1).
- The clock-switch pulse, 2.5 ps and 11.8 ps under the bound.
- Flat timing: the odd scan inputs' budgets at the top on the views, and the
  shift-mode budgets against the link trees.
- ``make signoff`` still builds the top from synthesis; its global route now
  has the strip closed and the aim set, as run r28 had, and its threshold
  ECO has the clock trim. It has not been rehearsed.

Flat timing's misses at their causes
------------------------------------

Two scratch sessions of ``scripts/targets/flat_timing.tcl`` on run r27v's
sign-off folders (a copy that also prints the worst paths; f1 at SS and
shift at FF, 3 threads each) traced both of run r27v's flat misses to where
each port's budget counts from.

Setup in ``f1`` at the odd scan inputs (-54.9 ps at quadrant 0's
``u_data_fifo`` ``entry[1][46]/SI`` from ``scan_in[1]``; -44.2, -48.0 and
-44.0 ps for the other three). The top's SDC counts these inputs' budget
from ``at_mean_arrival LCLKn``, the register of that clock nearest its mean
arrival. At the top on the quadrant's views no register of an LCLK is
visible, so sign-off's effective SDC of ``f1`` has the input delay against
the clock's source alone (``set_input_delay 0.5 -clock LCLK0 -max`` on
``scan_in[1]``, no reference pin), where flat timing, with the quadrant's
registers visible, counts it from ``u_quadrant0/u_data_fifo/entry[7][0]``,
240.3 ps after the source at SS. The top's own timing therefore reads each
odd scan input's hold in ``f1`` against the LCLK tree's whole insertion,
and the repairs put ten hold buffers on each (``scan_in[1]``: ten BUFx2
between the port and the quadrant pin, against three on ``scan_in[0]`` and
one on each link input, run r27v's netlist), which flat timing then reads
as 305.7 ps from the port to the quadrant's pin at SS, and the path
54.9 ps short. The views' reading is
sign-off's; the flat reading is the one that holds on silicon. In ``f1``
these inputs feed only scan inputs of registers whose scan enable is held
low, so no function depends on the path; the miss stays listed.

Hold in ``shift`` at FF (-22.4 ps at ``link0_ready``; -11.2 ps at quadrant
3's ``closing[0]`` from ``vault15_bank_closed[0]``). In ``shift``, sclk
clocks the quadrants' link capture registers through each quadrant's link
clock mux and every core register through the trunk. Flat timing counts
the ports' budgets from the register nearest the mean of all of them,
which is a quadrant's core register (``u_quadrant1/g_vault[2].u_vault/
u_queue/effective_q[5][10]``, 341.0 ps at FF), where sign-off's views count
them from a band register (``u_throttle/command_count[15][21]``).
``link0_ready`` launches from quadrant 0's ``u_ingress/link_ready`` on the
link tree at 218.4 ps and so meets its zero hold budget 122.6 ps before the
reference clocks; the bank-closed inputs into quadrant 3 are captured at
438.0 ps, 97 ps after it, since quadrant 3's pin stage reads 57.2 ps at FF
against 28.3 ps for quadrant 1's. Both are spreads of the clock itself
that only flat timing sees.

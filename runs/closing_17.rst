Variants r28w and r28x: run r28's threshold ECO with trims of the ports that flat timing reads short
====================================================================================================

Variant r28w is run r28 (the run record "Run r28: the top with the strip
east of the keep-out closed below M6, and its threshold ECO with a clock
trim") through a threshold ECO that does what variant r28v's did and then
trims the paths of the ports that flat timing across the hierarchy read
short: the odd scan inputs, the link ready outputs and the sclk leg into
quadrant 0. Flat timing in shift then turned out to leave every register
behind a clock gate untimed. With those registers timed, r28w's odd scan
outputs were short in shift, and variant r28x adds them to the trimmed
outputs. Both change thresholds only, so every wire of run r28 stands.
Figures marked "flow" use the flow's own extraction; the others are
sign-off's or the project's scripts' on sign-off's folders.

The port trims (flow/javelin/eco_port_trim.tcl)
-----------------------------------------------

The threshold ECO's session (``flow/lib/eco_vt.tcl``, ``f1``, slow and fast
corners loaded) sources the script after its repairs and the clock trim,
where ``ECO_PORT_TRIM_TCL`` names it (``make javelin-eco-vt``). Its three
lists are in ``flow/flow.mk``:

- ``JAVELIN_ECO_FAST_INPUTS``, ``scan_in[1]``, ``[3]``, ``[5]`` and ``[7]``.
  At the top on the quadrant's views no LCLK register is visible, so their
  budget in ``f1`` counts from the LCLK source, about 240 ps before the
  quadrant register from which flat timing counts it, and the top's hold
  repair had put ten BUFx2 (RVT) on each. Each cell on the port's path takes
  its faster twin, one step at a time in path order (RVT to LVT, then LVT to
  SLVT), while the port's hold at the top stays at or over the hold margin
  (6 ps) at both corners.
- ``JAVELIN_ECO_SLOW_OUTPUTS``, ``link0_ready`` to ``link3_ready``. Their
  output buffers take their slower twin while the port's ``f1`` setup stays
  at or over the setup margin (15 ps). In ``shift`` the link registers take
  sclk through the quadrant's link clock mux, ahead of the core registers
  from which flat timing counts the budget, and the top's views cannot time
  them in ``shift`` at all.
- ``JAVELIN_ECO_SHIFT_CELLS``, ``sclk_u_quadrant0_0``, the one buffer of the
  sclk leg into quadrant 0 (the other legs have two to five), which takes
  its RVT twin. Sclk is held low in ``f1``, so the session times nothing
  through it, and the script stops if it does. The quadrant's own sign-off
  in ``shift`` puts SCLK on its sclk and cclk pins at once; at the top sclk
  comes about 100 ps ahead of the trunk's cclk, so the later leg moves
  towards the quadrant's own case.

Each step stands only if the port's own slack moved the right way and the
cell keeps the setup margin at every pin and the hold margin at its inputs
(or its slack from before).

Before the run, scratch sessions on run r28v measured what the steps would
give (``f1`` at each corner on the flow's extraction; ``shift`` at FF flat,
with ``replace_cell`` on sign-off's netlist of r28v):

.. code-block:: text

   scan_in[1], all ten buffers LVT        f1 SS setup 181.7 -> 259.9 ps, f1 FF hold 27.8 -> 7.7 ps
   scan_in[1], all ten buffers SLVT       f1 SS setup 302.4 ps, f1 FF hold -3.4 ps
   output3829 (link0_ready) RVT           f1 SS setup 47.0 -> 20.1 ps, f1 FF hold +6.2 ps
   flat shift FF, four output buffers RVT link0_ready -24.3 -> -16.0 ps, link1_ready -3.3 -> +4.9 ps
   and sclk_u_quadrant0_0 LVT             link0_ready -11.2 ps
   and sclk_u_quadrant0_0 RVT             link0_ready +1.0 ps; worst -9.1 ps (vault3_bank_closed[12] into quadrant 0)

With the leg slower, no endpoint of quadrant 0 under 15 ps of flat hold came
closer than 0.01 ps to its figure before.

A scratch session of the script on r28w's database, with the ECO's own
procedures, checked its guards (``ECO_PORT_SHIFT_CELLS`` or a port list
naming the wrong thing):

.. code-block:: text

   trimfail: timed_shift_cell stopped: eco: port trim: cclk_trunk is timed in this mode at cclk_trunk/A, so it carries more than the scan clock
   trimfail: missing_shift_cell stopped: eco: port trim names no instance no_such_cell
   trimfail: missing_port stopped: eco: port trim names no port no_such_port
   eco: port trim, scan clock only: sclk_u_quadrant1_0 BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_R
   trimfail: good_shift_cell ran

The ECO on run r28
------------------

``make javelin-eco-vt FLOW_VARIANT=r28 JAVELIN_ECO_VT_VARIANT=r28w
QUADRANT_VARIANT=r26w`` (12 threads; 156 s, then 325 s for the final step)
made r28v's 52 swaps and 40 more, 92 in all, and kept every wire (154 nets
compared):

.. code-block:: text

   eco: port trim scan_in[1]: hold37602 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, setup 250.2 -> 259.9 ps, hold 10.0 -> 7.7 ps
   eco: port trim scan_in[1]: hold38360 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup 259.9 -> 264.1 ps, hold 7.7 -> 6.6 ps
   eco: port trim scan_in[1]: hold37599 to BUFx2_ASAP7_75t_SL not kept (setup 264.1 -> 268.1 ps, hold 6.6 -> 5.6 ps, ...)
   eco: port trim scan_in[3]: hold31029 to BUFx2_ASAP7_75t_L not kept (setup 254.2 -> 261.3 ps, hold 7.2 -> 5.3 ps, ...)
   eco: port trim scan_in[5]: hold37598 to BUFx2_ASAP7_75t_L not kept (setup 258.1 -> 267.5 ps, hold 6.5 -> 4.3 ps, ...)
   eco: port trim scan_in[7]: hold31031 to BUFx2_ASAP7_75t_L not kept (setup 253.6 -> 260.7 ps, hold 7.5 -> 5.7 ps, ...)
   eco: port trim link0_ready: output3829 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R, setup 37.4 -> 20.1 ps, hold 209.3 -> 213.3 ps
   eco: port trim, scan clock only: sclk_u_quadrant0_0 BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_R
   eco: port trim, 45 threshold steps
   eco: after the repair
   worst slack max -13.26
   worst slack min 6.14
   eco: 92 instances changed threshold, none added or removed

The odd scan inputs gained 82.4, 59.4, 66.7 and 59.5 ps of ``f1`` setup at
SS on the flow's extraction, each stopped by its hold margin at FF.

Sign-off of r28w
----------------

``signoff run signoff/javelin.toml -D variant=r28w -D quadrant_variant=r26w
--out build/signoff/javelin -j 14 --record`` ran on cores 0 to 13 (1,787 s),
with the pending rows of the slack and slew items naming r28w, their figures
those of r28v. It wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 533 s
         fail slew/f1/SS: 16 pins over; worst wire30896/A 0.3824 ns (at most 0.32), place29757/A 0.3685 ns (at most 0.32)
   OPEN  slack        53 of 54 items passed, 544 s
         fail setup/f1/SS: -0.013261 ns (at least 0), u_core_reset/top_early_rst_n$_DFF_P_/QN to u_quadrant3/core_rst_n; 1 of 30835 endpoints miss
   PASS  ir           2 of 2 items passed, 879 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  mutants      2 of 2 items passed, 987 s
   PASS  clocks       15 of 15 items passed, 1454 s
   OPEN  routing      5 of 8 items passed, 1544 s
   SIGNOFF OPEN javelin (not signed off): 26 passed; open: routing, slack, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record

Hold: +3.7 ps at shift/FF, +6.1 ps at f1 and f2/FF, +18.3 ps at TT and
+25.3 ps at SS, as in r28v. The slew pins and the setup path are r28v's:
the port trims touch neither. ``make handoff`` then ran on r28w and quadrant
r26w (183 s); its manifest holds r28w's open items and pending rows.

The project's own scripts on r28w
---------------------------------

.. code-block:: text

   tests/scan_shift/run.sh javelin (r28w, quadrant r26w)        PASS, every chain matches its list, 354 s
   tests/clock_switch/netlist.sh ss                             MISS, shortest pulse 553.056 ps, switches within 5.55 cycles (longest of four seeds; 5.44 at FF)
   tests/clock_switch/netlist.sh ff                             MISS, shortest pulse 543.753 ps
   scripts/targets/ir_sum.py                                    PASS, VDD 0.286% + 1.761% = 2.047%, VSS 0.305% + 1.993% = 2.298%
   scripts/targets/clock_targets.tcl (javelin, SS)              PASS, CCLK_A 570.1 ps, CCLK_B 572.3 ps, skew across the hierarchy 88.5 ps
   scripts/targets/layout_targets.tcl (javelin)                 PASS, SLVT 2.1% (1,614 of 76,142)
   scripts/targets/flat_timing.tcl (SS and FF, 5 threads each)  FAIL, f1 SS setup -4.9 ps on 2; shift FF hold -4.8 ps on 32 (gates closed, see below)

The switch's completion is the longest of the four seeds (5.55, 5.22,
5.49 and 5.37 cycles at SS; 5.09, 5.17, 5.44 and 5.33 at FF). The record
of run r28 and the README before it gave the last seed's figure, 5.37
cycles, for r28v, whose simulation printed the same four.

Flat timing's rows, with the script as it then was:

.. code-block:: text

   mode   corner check    worst (ps)         TNS (ps)    failing
   f1     SS     setup          -4.9             -8.3          2
   f1     SS     hold           21.6              0.0          0
   f2     SS     setup         120.4              0.0          0
   shift  SS     setup         120.4              0.0          0
   shift  SS     hold           27.9              0.0          0
   f1     FF     hold            6.1              0.0          0
   f2     FF     hold            5.7              0.0          0
   shift  FF     hold           -4.8            -61.4         32

The setup left is the reset path of the top's own miss (quadrant 3's
``core_rst_n`` into two clock gates' enables, -4.9 and -3.5 ps); no odd scan
input is under zero. The shift hold left is 31 vault bank-closed inputs of
quadrants 0 and 1 (worst -4.8 ps at quadrant 0's ``vault3_bank_closed[12]``)
and ``link0_ready`` (-3.3 ps). Each bank-closed input passes one BUFx2 at
the top, RVT already. With quadrant 0's link registers later, the register
nearest the mean of SCLK, from which flat timing counts the shift budgets,
is now a band register (``u_throttle/command_count[3][37]``) in place of
quadrant 3's ``held_q[1][0]``, so ``link0_ready`` reads -3.3 ps where the
scratch session above, which kept the old reference, read +1.0 ps.

The four-state reset check was not run again: r28w's synthesized netlists
are r28v's, on which it passed (run r27's top netlist, byte for byte).

Flat timing in shift with the clock gates open
----------------------------------------------

The hand-off trial on r28w's views (its third round, in the run record
"Integration trial of the hand-off views (first round)") read 14,885
unconstrained endpoints on the quadrant's netlist in shift. A plain ``sta``
session on the hand-off's ``quadrant.v`` and ``quadrant_shift.sdc`` sorted
them: 13,400 scan inputs, 1,216 data inputs and 269 outputs, and 399 of 400
sampled scan inputs sit behind a clock gate. Scan enable holds every gate's
SE at 1 in shift, and ``sta`` passes no clock edge through a gate whose SE
is held at 1. With the gates' SE pins set to 0 by case analysis the same
session read no unconstrained endpoint, and hold at SS went from +27.9 to
+21.6 ps.

``scripts/targets/flat_timing.tcl`` had the same gap in shift, so its shift
rows left every gated register untimed. Its shift sessions now set the SE
pins of the die's 5,057 gates to 0 and leave the gates' enables untimed,
since shift does not use them, and each session prints its count of
unconstrained endpoints. On r28w in shift:

.. code-block:: text

   flat: shift holds the SE pins of 5057 clock gates at 0 and leaves their enables untimed
   flat: 0 unconstrained endpoints in shift at FF
   flat: SCLK port budgets from u_crossbar/g_source[2].g_quadrant[3].g_lane[1].u_lane/second[23]$_DFFE_PP_/CLK
   flat: worst shift hold -18.9 ps at scan_out[3] from u_quadrant1/g_desc_fifo[1].u_fifo/entry[5][54]$_DFFE_PP_/QN
   flat: row shift FF hold -18.925833122906965 -713.5142476855094 98
   flat: row shift SS hold 21.57596323826283 0.0 0

With the gated registers counted, the register nearest the mean of SCLK
moved from a throttle register to a crossbar lane's, and every shift budget
with it. The 98 endpoints are ``scan_out[1]`` and ``scan_out[3]``
(-18.9 ps), quadrant 1's ``scan_in[0]`` into a gated register (-14.9 ps) and
95 vault bank-closed inputs of quadrants 0 to 3 (worst -14.6 ps). The odd
scan outputs end the quadrants' link chains, launched on the link trees as
``link_ready`` is, so the earlier figures of flat shift hold (r28v -24.3 ps,
r23 -18.3 ps) were read without the gated registers as well.

Variant r28x
------------

``JAVELIN_ECO_SLOW_OUTPUTS`` now lists ``scan_out[1]``, ``[3]``, ``[5]`` and
``[7]`` too. ``make javelin-eco-vt FLOW_VARIANT=r28 JAVELIN_ECO_VT_VARIANT=r28x
QUADRANT_VARIANT=r26w`` (153 s, then 373 s) made r28w's 92 swaps and 4 more
steps on the scan outputs' buffers, 96 swaps in all, every wire kept:

.. code-block:: text

   eco: port trim scan_out[1]: output3856 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, setup 52.6 -> 41.6 ps, hold 186.2 -> 189.3 ps
   eco: port trim scan_out[3]: output3858 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R, setup 51.0 -> 39.5 ps, hold 186.7 -> 189.8 ps
   eco: port trim, 51 threshold steps
   eco: 96 instances changed threshold, none added or removed

Its ``signoff run`` with ``--record`` (1,743 s) gave SIGNOFF OPEN, 26
passed, with r28w's figures in every check: setup -13.3 ps on the reset
path, hold +3.7 ps at shift/FF, slew 382.4 ps at 16 pins, 5 wiring faults,
IR 1.761% and 1.993%. The project's scripts on r28x:

.. code-block:: text

   tests/scan_shift/run.sh javelin (r28x, quadrant r26w)        PASS, every chain matches its list, 326 s
   tests/clock_switch/netlist.sh ss and ff                      MISS, 553.056 and 543.753 ps, switches within 5.55 and 5.44 cycles
   scripts/targets/ir_sum.py                                    PASS, 2.047% and 2.298%
   scripts/targets/clock_targets.tcl (javelin, SS)              PASS, CCLK_A 570.1 ps, CCLK_B 572.3 ps, skew across the hierarchy 88.5 ps
   scripts/targets/layout_targets.tcl (javelin)                 PASS, SLVT 2.1% (1,612 of 76,142)
   scripts/targets/flat_timing.tcl (SS and FF, 5 threads each)  FAIL, f1 SS setup -4.9 ps on 2; shift FF hold -14.9 ps on 98

.. code-block:: text

   mode   corner check    worst (ps)         TNS (ps)    failing
   f1     SS     setup          -4.9             -8.3          2
   f1     SS     hold           21.6              0.0          0
   f2     SS     setup         120.4              0.0          0
   f2     SS     hold           21.6              0.0          0
   shift  SS     setup         120.4              0.0          0
   shift  SS     hold           21.6              0.0          0
   f1     FF     hold            6.1              0.0          0
   f2     FF     hold            5.7              0.0          0
   shift  FF     hold          -14.9           -701.8         98

Every session counted 0 unconstrained endpoints. The shift hold left is
quadrant 1's ``scan_in[0]`` (-14.9 ps; three BUFx2 at the top, RVT), 94 vault
bank-closed inputs (worst -14.6 ps; one BUFx2 each, RVT), ``scan_out[1]``
(-13.8 ps) and ``scan_out[3]`` (-12.2 ps), whose buffers are RVT now.
``link0_ready`` meets it. ``make handoff`` then wrote r28x's views.

The clock-switch pulse at its threshold steps
---------------------------------------------

The pulse is shortest at quadrant 0's pin: low at SS (553.056 ps, the high
pulse 558.056 ps) and high at FF (543.753 ps). Run r21's figures need the
SS pulse 1.14 ps and the FF pulse 0.65 ps longer, that is the high pulse at
the pins 1.14 ps shorter at SS and 0.65 ps longer at FF.
``flow/javelin/pulse_steps.tcl`` (``make javelin-pulse-steps FLOW_VARIANT=r28
JAVELIN_ECO_VT_VARIANT=r28w QUADRANT_VARIANT=r26w``, one session a corner,
on r28w, whose clock tree is r28v's) gives each cell on the path from ``cclk_a`` to the four pins each
of its other thresholds alone and reads the pins' high pulse from the
timer's rise and fall arrivals (quadrant 0's: 557.785 ps at SS and
542.864 ps at FF, against 558.056 and 543.753 ps in the SDF simulation).
The change of the worst pin, for the ten cells that the four pins share:

.. code-block:: text

   cell                  step         SS     FF    (ps, lengthening of the short pulse)
   cclk_a_chain_0        SLVT->RVT   -0.04  -0.21
   cclk_a_chain_1        SLVT->RVT   -0.78  +0.79
   cclk_a_chain_2        SLVT->RVT   +1.06  -1.05
   cclk_a_chain_3        SLVT->LVT   -1.94  +0.09
   cclk_a_chain_3        SLVT->RVT   -5.06  +1.91
   u_clock_mux/u_gate0   LVT->RVT    +1.45  -0.73
   u_clock_mux/u_gate0   LVT->SLVT   -0.90  +0.56
   u_clock_mux/u_out     LVT->RVT    -1.60  +0.73
   u_clock_mux/u_out     LVT->SLVT   +1.00  -0.54
   u_test_mux/u_leg0     LVT->RVT    +1.84  -0.68
   u_test_mux/u_leg0     LVT->SLVT   -0.90  +0.31
   u_test_mux/u_out      LVT->RVT    -1.20  +0.45
   u_test_mux/u_out      LVT->SLVT   +0.76  -0.33
   cclk_trunk            SLVT->LVT   +0.14  -0.01
   qclk_root             SLVT->RVT   -1.89  +0.26

(Their other steps move each corner by under 0.8 ps.) No step lengthens
the pulse at both corners. Each leg's own inverter (``qclk_u_quadrantN``,
RVT) can only take a faster twin, which shortens the FF pulse at its pin by
3.4 to 9.9 ps. ``flow/javelin/pulse_steps.py`` adds the measured changes over
all 59,049 sets of the shared cells' steps:

.. code-block:: text

   pulse_steps: 10 shared cells, 59049 sets
   pulse_steps: best set lengthens the pulse by +0.93 ps at SS and +0.33 ps at FF (needed +1.14 and +0.65)
   pulse_steps:   cclk_a_chain_1 -> INVx8_ASAP7_75t_R
   pulse_steps:   u_clock_mux/u_gate0 -> NAND2x2_ASAP7_75t_SL
   pulse_steps:   u_test_mux/u_leg0 -> NAND2x2_ASAP7_75t_R
   pulse_steps:   u_test_mux/u_out -> NAND2x2_ASAP7_75t_SL
   pulse_steps: NOT REACHED

That set, an estimate from changes added, would leave both corners short
of run r21's figures and still under the bound, so it was not applied. The
pulse needs a change of the trunk's cells, such as run r27's inverter pairs
on the quadrant branch (554.5 and 547.6 ps), with the CCLK targets that run
r27v missed kept.

The reset path at its threshold steps
-------------------------------------

The setup path (``u_core_reset/top_early_rst_n`` into quadrant 3's
``core_rst_n``, -13.3 ps) is SLVT from the flop to the pin: the flop, an
inverter and four BUFx12f repeaters. Its launch clock, from the trunk
through the band's feed, the south branch and tap 68, is SLVT throughout,
and its capture clock ends in quadrant 3's leg inverter, RVT already, so a
later capture needs a slower twin that does not exist. No threshold step
mends it; a useful skew for the launching register or a faster reset
distribution needs new cells in the next layout.

Against run r23 and variants r28v and r28w
------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (before its ECO)
     - r28v
     - r28w
     - r28x
   * - verdict
     - FAIL, 25 passed
     - OPEN, 26 passed
     - OPEN, 26 passed (routing, slack and electrical listed)
     - OPEN, 26 passed
   * - setup, worst
     - -23.2 ps (f1 SS, 6 endpoints)
     - -13.3 ps (1 endpoint)
     - -13.3 ps (1 endpoint)
     - -13.3 ps (1 endpoint)
   * - hold, worst
     - +5.0 ps
     - +3.7 ps
     - +3.7 ps (shift FF); f1 and f2 FF +6.1 ps
     - +3.7 ps
   * - slew over 320 ps at SS
     - 467.6 ps, 39 pins
     - 382.4 ps, 16 pins
     - 382.4 ps, 16 pins
     - 382.4 ps, 16 pins
   * - wiring faults
     - 5
     - 5
     - 5
     - 5
   * - CCLK insertion (cclk_a, cclk_b), skew across the hierarchy
     - 559.3, 552.4, 90.2 ps
     - 570.1, 572.3, 88.5 ps
     - 570.1, 572.3, 88.5 ps
     - 570.1, 572.3, 88.5 ps
   * - clock-switch pulse, SS and FF
     - 554.2, 544.4 ps (run r21)
     - 553.1, 543.8 ps
     - 553.1, 543.8 ps
     - 553.1, 543.8 ps
   * - flat setup, flat shift hold
     - -35.4 ps on 10, -18.3 ps on 3
     - -55.6 ps on 6, -24.3 ps on 55
     - -4.9 ps on 2, -4.8 ps on 32 (gates closed)
     - -4.9 ps on 2, -14.9 ps on 98 (gates open)

The flat shift hold of r23, r28v and r28w was read with the clock gates
closed. With them open, r28w reads -18.9 ps on 98.

Left open
---------

- The reset path into the quadrants (13.3 ps at the top, 4.9 ps flat) and
  the slew of the band's repeaters, both for the next layout of the top.
- The clock-switch pulse, 1.14 ps (SS) and 0.65 ps (FF) short of run r21's
  figures and 2.5 and 11.8 ps under the bound: a change of the trunk's
  cells.
- The wiring faults at the keep-out's west edge (4) and at quadrant 2's
  ``vault0_bank_closed[10]`` pin (1).
- Flat shift hold at FF (-14.9 ps on 98): the vault bank-closed inputs,
  quadrant 1's ``scan_in[0]`` and the odd scan outputs, each behind RVT
  buffers at the top already, which the views read positive.
- ``make signoff`` runs the threshold ECO with the port trims as its
  ``javelin-eco-vt`` step; it has not been rehearsed.

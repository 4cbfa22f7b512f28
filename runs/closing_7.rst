Top grid, pin stage and shift constraints (experiments p0 to p2, runs r15g routing and r16)
========================================================================================

This record covers the second round of closure work on the top: the power
grid at the SRAMs and on the quadrants' centre line, the third attempt at
the pulse at the quadrant ``cclk`` pins, the shift constraints at the link
pins, the derivation of the quadrants' minimum input delay, run r16 (the new
grid and pin stage, placed, clocked and globally routed on quadrant r15v),
and the detailed routing of run r15g. Figures marked "global route" use the
global router's parasitics and are estimates.

Static drop at the top (experiments p0 to p2)
---------------------------------------------

The top's sign-off of run r14 dropped 2.815% on VDD and 2.719% on VSS,
against the top's share of 2.3%. The worst points were the write-buffer
SRAMs beside the keep-out's west edge and, on VSS, the quadrants' centre
line, where sign-off counts each quadrant's 17.1 mW.

The segment currents of that run (``ir/VDD.current.csv``) show where the
drop sits. Under the SRAMs the M5 straps reach M6 through two-cut vias and
M6 reaches M7 through four-cut vias (``via5_6_120_288_1_2`` and
``via6_7_288_288_4_1``, 5.9 and 2.1 ohm at the kit's cut resistance), and
the core's M7 straps cross M6 only every 23.04 um, so single M6 to M7
stacks carried up to 2.5 mA. On the quadrants, the VSS M7 strap nearest the
centre line lay 11.5 um east of it, and the 24 mA of a quadrant ran along
its M6 straps to that strap (1.2 mA on each, about 13 ohm of M6 for 10 um).

The experiments solve the sign-off's own drop analysis (same resistances,
same bump sources) on run r15's placed database with a new grid and run
r14's sign-off instance power, matched by name (333.3 of 345.2 mW):

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - as in run r14 (p0)
     - 2.858%
     - 2.697%
   * - M7 straps over the SRAMs at 5.76 um (p1)
     - 1.111%
     - 2.626%
   * - p1 and the core's M7 straps in VDD and VSS pairs, one pair on the
       quadrants' centre line (p2, now in ``flow/javelin/pdn.tcl``)
     - 1.111%
     - 1.755%

Experiment p0 reproduces run r14's sign-off figure within 0.05 points, so
the set-up counts as the sign-off's. With p2, the worst VDD point is an SRAM
at 7.8 mV and the worst VSS point an SRAM at 12.3 mV. The sum with the
quadrant's own drop in run r15v (0.298% and 0.312%) would be 1.41% and
2.07%, against 3%. A first attempt that also added M6 straps over the SRAMs
(i2, with SRAM current alone) was worse than M7 straps alone (0.66% against
0.48%) and was dropped.

The maps show the worst drop in each 1.5 um square, blue to red up to the
top's 2.3% share, drawn by ``scripts/ir_map.py`` from the analysis's voltage
files: ``ir_p0_VDD.png`` and ``ir_p0_VSS.png`` before, ``ir_p2_VDD.png`` and
``ir_p2_VSS.png`` after. The quadrants are grey, since they have no cells
of the top.

Each SRAM is counted at 7.98 mW in these figures, as sign-off counts it: the
locked limits add 3.0 mW (``macro_mw``) to the 4.98 mW that the SRAM's
Liberty view gives on the bench's workload. The requirements count each SRAM
at 3 mW. This is a misstatement in the locked limits, listed in
``signoff/pending``; the grid is sized for the larger figure.

The new grid is not in a routed top yet: run r15g was floorplanned before it.
A floorplan step with it (experiment f16) runs clean and writes the same
bumps.

Clock switch, third attempt: the pin stage's threshold (run r16)
----------------------------------------------------------------

The requirement bounds every pulse at a quadrant ``cclk`` pin by half the
CCLK_A period, 555.556 ps, and the simulation's sources have an exact 50%
duty. In steady F1 a pin's high and low pulses add up to the period, so the
bound holds only where the tree distorts neither edge: any rise-to-fall
difference along the path shortens one of the two pulses. The attempts
therefore aim at the smallest distortion at SS and at FF together.

The stage analysis of run r15g at global route (flat timing, each edge's
arrival from each source edge) gave a high-pulse distortion at the pins of
-7.8 to -9.4 ps at SS and -13.1 to -15.0 ps at FF, most of it at the
SLVT pin inverter after the long leg from the branch's root. Swapping one
stage at a time between thresholds, with every other stage kept, moved the
distortion at quadrant 0's pin as follows (ps):

.. list-table::
   :header-rows: 1

   * - stage
     - to LVT, SS / FF
     - to RVT, SS / FF
   * - pin inverter ``qclk_u_quadrant0`` (SLVT)
     - +6.3 / +1.9
     - +13.8 / +6.6
   * - branch root ``qclk_root`` (SLVT)
     - +0.9 / +0.1
     - +2.5 / +0.3
   * - mux output ``u_clock_mux/u_out`` (LVT)
     - -1.0 (to SLVT) / -0.5
     - +1.6 / +0.7
   * - last source stage ``cclk_a_chain_3`` (SLVT)
     - +1.4 / 0.0
     - +3.9 / +1.2

Every stage moves SS about twice as far as FF, so no choice zeroes both. An
RVT pin inverter leaves the smallest worst case, and the trunk script now
places it (``trunk_pin_inverter``). Run r16 (the grid of this round, the
RVT pin stages, tree and global route on quadrant r15v) measured it in the
clock-switch simulation with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - attempt
     - run and stage
     - shortest steady pulse, SS
     - shortest steady pulse, FF
     - longest switch
   * - 1, the tree builder's tree
     - r14, routed
     - 541.0 ps (low)
     - 537.0 ps (low)
     - 5.45 cycles
   * - 2, the trunk with SLVT inverter pairs
     - r15g, global route
     - 546.9 ps (high)
     - 541.4 ps (high)
     - 5.35 cycles
   * - 3, RVT pin inverters
     - r16, global route
     - 550.8 ps (low)
     - 548.7 ps (high)
     - 5.53 cycles

The third attempt halves the distortion at FF and moves it to the other
pulse at SS, which confirms the stage analysis. The bound stays missed by
6.8 ps, and the item stays listed with that figure. The simulation now prints
a trace of the four pins through the first round trip (``trace:`` lines in
each seed's log). Quadrant 0's pin in seed 1 of run r16 at SS, with times
from the select's change: the pin stops low after the last F1 cycle, runs
F2 from 7.76 ns (4.66 cycles of CCLK_B), and back the other way from
7.82 ns.

.. code-block:: text

   trace:       0.0 ps cclk_sel 1, switch 1 to F2
   trace:      44.1 ps u_quadrant0/cclk 1
   trace:     604.4 ps u_quadrant0/cclk 0
   trace:    1155.3 ps u_quadrant0/cclk 1
   trace:    1715.6 ps u_quadrant0/cclk 0
   trace:    2266.4 ps u_quadrant0/cclk 1
   trace:    2826.7 ps u_quadrant0/cclk 0
   trace:    7763.1 ps u_quadrant0/cclk 1
   trace:    8603.3 ps u_quadrant0/cclk 0
   trace:    9429.7 ps u_quadrant0/cclk 1
   trace:       0.0 ps cclk_sel 0, switch 2 to F1
   trace:     823.4 ps u_quadrant0/cclk 0
   trace:    1649.8 ps u_quadrant0/cclk 1
   trace:    2490.1 ps u_quadrant0/cclk 0
   trace:    3316.5 ps u_quadrant0/cclk 1
   trace:    4156.8 ps u_quadrant0/cclk 0
   trace:    7819.8 ps u_quadrant0/cclk 1
   trace:    8380.1 ps u_quadrant0/cclk 0
   trace:    8931.0 ps u_quadrant0/cclk 1
   trace:    9491.3 ps u_quadrant0/cclk 0

Shift constraints at the link pins
----------------------------------

The top's sign-off of run r14 missed shift setup by 5.28 ns on 1,032
endpoints, the link inputs into the quadrants, while the flat timing of the
same databases passed shift setup (+70.9 ps). The quadrant's timing view
knows its link clock tree only from its ``lclk`` pin. In shift the quadrant's
link clock mux puts ``sclk`` on that tree, but the top's shift constraints
ran 1 ns link clocks on the ``lclk`` pins, so the view checked the link
inputs, launched from the scan clock, against a link clock that reaches no
register in shift:

.. code-block:: text

   Endpoint: u_quadrant0/link_valid   (run r14, shift, SS)
                              5.5000    5.5000   clock LCLK0 (fall edge)
                                      -10.8712   data arrival time
                                       -5.2830   slack (VIOLATED)

The top's shift constraints now hold the ``lclk`` pins low, as the
quadrant's own shift constraints do. Two earlier versions failed: the scan
clock created on the ``lclk`` pins broke the flat timing script's
mean-arrival reference in shift, and link clocks with the scan clock's
10 ns period broke the locked limit on the link clock's period (the early
check's sdc item in the CI rehearsal of commit 91fa40b, "LCLK0 ... 10 ns (at
most 1)"). With the pins held low, the quadrant view's link inputs and its
link-tree chain outputs carry no clock in shift at the top, so the flat
timing, which sees the quadrants' muxes, is their only check. On run r14's
database, timed as sign-off times it, shift setup reads +70.9 ps and hold
-23.1 ps at SS; the early check of the top passes (constrained 26 of 26, sdc
38 of 38, 61,318 endpoints timed).

Minimum input delay of the quadrants' band inputs
-------------------------------------------------

The quadrant's constraints give its band-facing inputs a minimum input delay
of 0 against the mean CCLK arrival at its registers. In the flat design of
run r15g at global route, at FF, the quadrants' mean CCLK arrival is 298.9
to 308.0 ps. The top's 11,521 registers switch their outputs at 301.4 ps at
the earliest and 315.7 ps for all but 1%, counting their clock arrival and
clock-to-output but no wire. So the top's launch lands at most 6.6 ps before
a quadrant's mean, and through its wires and hold buffers the data reaches
the quadrants' pins 16.8 ps after the mean at the earliest (``desc_out_ready``
of quadrant 0; the earliest of each port group is 16.8 to 231.1 ps). The
specification (section Quadrant and top boundary) now states this: the zero
holds to within 7 ps, which the quadrant's flow covers by repairing hold
20 ps harder on every CCLK input. The top's own hold buffers (6,770 in run
r15g) are not driven by this figure.

Run r16 at global route
-----------------------

Run r16 is the flow of this round on quadrant r15v's routed views from the
floorplan on: the new grid (experiment f16), placement (525 s), the tree with
RVT pin inverters (366 s) and global route (1,031 s), at 3 threads beside the
detailed routing of run r15g.

.. list-table::
   :header-rows: 1

   * - figure
     - r15g
     - r16
   * - M7 resource, global route
     - 4,095,968
     - 4,073,962 (-0.5%)
   * - overflow
     - 0
     - 0
   * - hold buffers after the tree
     - 6,770
     - 6,350
   * - flow setup after the tree
     - -108.9 ps
     - -95.9 ps
   * - CCLK insertion from ``cclk_a``, ``cclk_b``
     - 541.3, 541.1 ps
     - 560.8, 563.0 ps
   * - skew across the hierarchy
     - 100.0 ps
     - **118.6 ps**
   * - SRAM lead over their registers
     - -12.7 to 74.9 ps
     - -10.7 to 66.9 ps
   * - quadrant pins' insertion at the tree step
     - 326.0 to 342.7 ps
     - 332.1 to 348.6 ps

The new grid costs the router 0.5% of M7 and no overflow. The skew across
the hierarchy is 18.6 ps over its limit. The latest register is a write
buffer's ``write_data_q`` in the band. At the tree step the band's registers
spread from 544.8 to 657.3 ps while 96% of them lay within 583.2 to 625.3 ps,
and the balance put the quadrants' registers' centre 11.4 ps before the
band's. The tap trees' outliers, not the trunk, set the figure, so the next
tree run has to cap each tap's spread or balance on the band's latest
register rather than its centre.

Detailed routing of run r15g
----------------------------

Run r15g's detailed routing on quadrant r15v's views (12 threads, stopped at
24 iterations by the flow's new setting) converges far more slowly than run
r14's: 44,661 violations after the first pass (37,865 in r14), then 11,267,
9,633, 2,808, 1,661, 1,292, 1,108, 1,022, 845, 750, 682, 520, 501 and 481
after iteration 13 (r14: 90 after iteration 6), at 10 to 12 minutes an
iteration. At that rate the 24 iterations would have ended about three hours
later, so the run was stopped after iteration 13, 4 h 39 min in, with no
routed database. Run r15g is therefore not signed off. Two places hold a
third of what was left after iteration 10:

- 135 at the keep-out's south-west corner (x 160 to 170 um, y 170 to
  180 um), shorts and end-of-line keep-outs on M2 to M4 between throttle and
  write-path nets packed against the corner where the south corridor starts;
- 115 in the channel between the SRAM halves of links 0 and 1 (x 90 to
  100 um, y 190 to 210 um), where the band's tap nets (``cclk_band``,
  ``cclk_node``, ``cclk_south`` repeaters, on their double-width rule) cross
  the crossbar lanes.

Both are placement density and tap placement at the trunk, which the next
run has to relieve (a partial blockage along the keep-out's corners, taps
kept out of the SRAM channel).

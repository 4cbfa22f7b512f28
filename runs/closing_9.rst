Run r21: fresh synthesis, run r20's sign-off misses at their causes
====================================================================

Run r21 is the top built from a fresh synthesis on quadrant r15v's final
views, as ``make signoff`` builds it, with each miss of run r20's sign-off
mended where it arose. Figures marked "global route" use the global router's
parasitics and are estimates. The flow changes are in commits 63b8bdc and
e4d2213.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - run r20's miss
     - cause
     - fix in run r21
   * - ``macros``: quadrant LEF differs from the signed-off one
     - runs r16 to r20 reused run r16's synthesis database, which holds the
       placed quadrant r15p's abstract
     - fresh synthesis on r15v's views (130 s)
   * - 48 ``M6.W.3`` and 2 ``M7.W.3`` near the mux; 3 "Rect Only" on M6
     - the trunk's rule gave M6 and M7 exactly twice the minimum width,
       which the deck forbids, and wide M6 jogs break the rectangle-only
       rule
     - rule ``trunk_2s_w7``: double spacing everywhere, three times the
       minimum width on M7 only
   * - 4 spacing violations to the keep-out's obstruction at x 169.1 um
     - cells stood against the keep-out's west edge
     - 0.5 um placement blockage (rows cut) along that edge
   * - 8 ``V7.AUX.1`` under a link-0 SRAM
     - the SRAM grid's 1 um halo cut the core's M7 straps 18 nm inside an
       M8 strap, and pdngen's via there stuck out of the M7 end (a check of
       every M7 to M8 cut against the M7 and M8 shapes found 32 such cuts on
       run r20's grid)
     - halo of 1.36 um below and 1.04 um above the SRAM rows, chosen in
       ``flow/javelin/pdn.tcl`` so that every row's grid edge lies
       0.276 um or more from an M8 strap edge; the same check finds no bad
       cut on run r21's grid (2,972 cuts)
   * - LVS short ``vault0_bank_closed[6]`` to ``[10]`` at quadrant 1's east
       edge
     - the top leaves M6 open 0.5 um along the quadrants' pin edges, where
       the routing LEF shows nothing, and a top net dropped from M7 onto the
       quadrant's own M6 wire of ``[10]``, 0.128 um from that pin
     - the quadrant's own M6 shapes in those strips (159 a quadrant, read
       from its final DEF by ``flow/javelin/quadrant_m6.py``, the pins' own
       stubs left out) become obstructions
   * - setup f1/SS -84.2 ps on 153 crossbar relay endpoints
     - +5.2 ps at global route; the two top nets of the worst path, through
       quadrant 0's ``desc_out_ready`` to ``desc_out_valid`` arc (3.2 ps a
       fF), carried 57% and 74% more capacitance routed than estimated
     - setup margin of 50 ps for the repair at global route
   * - slew 468.3 ps at 86 pins
     - routed nets over 10 fF carried 11% to 16% more capacitance than the
       global router's estimate at the median, 31% to 46% at the 90th
       percentile (12,000 nets)
     - slew and capacitance margins of 30% at global route
   * - die GDS with every kit cell that the quadrant uses drawn twice
     - the merge reads the quadrant's stream, whose kit cells share their
       names, into the cells already read from the kit
     - the merge reads a copy of the quadrant's stream with its kit cells
       emptied (``flow/javelin/quadrant_gds.py``; on run r20's DEF,
       ``INVx1_ASAP7_75t_R`` 51 shapes as in the kit, against 102)

The first attempt at the short obstructed the whole strip but for a window
of 0.048 um above and below each M6 pin. Detailed routing then left 3,195 M6
spacing violations after its first pass and 3,068 after its second, against
160 and 13 in run r20 with the strip open, so it was stopped after 1 h 23
min and global routing was run again with the quadrant's own shapes as the
obstructions.

Run r21 to global route
-----------------------

Synthesis took 130 s, floorplan and placement 516 s, the tree 308 s and
global routing with its repair 1,241 s, at 12 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run r20
     - run r21
   * - hold buffers after the tree
     - 6,320
     - 6,935
   * - slew repair at global route
     - 61 violations, 49 buffers
     - 556 violations (30% margin), 260 buffers, 207 resized
   * - setup repair at global route
     - -134.4 ps to +5.2 ps
     - -89.7 ps to +47.9 ps (222 endpoints, 82 resized, 22 buffers)
   * - hold buffers at global route
     - 274
     - 269
   * - flow setup and hold after it
     - +5.2, +15.0 ps
     - +47.9, +14.3 ps
   * - overflow
     - 0
     - 0
   * - quadrant ``cclk`` pins (flow's estimate)
     - 315.7 to 333.0 ps
     - 305.6 to 327.6 ps
   * - CCLK insertion, skew across the hierarchy (clock target script,
       global route)
     - 586.1 and 579.5 ps, 90.7 ps
     - 578.9 and 571.5 ps, 89.8 ps

Detailed routing
----------------

Run r21 was detail-routed at 14 threads on cores 0 to 13 in 2 h 48 min
(peak 33.5 GB), against 2 h 41 min at 12 threads for run r20. The router's
count after each pass:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 23 (last)
   * - run r20
     - 38,898
     - 8,111
     - 6,230
     - 764
     - 123
     - 17
     - 7
   * - run r21
     - 40,203
     - 9,056
     - 7,189
     - 1,364
     - 759
     - 665
     - 678

Of the 678 left, 660 are the end-of-line keep-out on M6 at the pins' inner
ends (x 4.45 and 334 um), against the obstructions that stand for the
quadrant's own wire beyond each pin: the router counts an obstruction as
foreign metal, and the stub that continues a pin inward is the pin's own
net. ``flow/javelin/quadrant_m6.py`` leaves out only shapes that overlap a
pin, so a stub that abuts it stayed in. ``flow/javelin/post_drt.tcl``
removes those 636 obstructions after routing (as a separate step on run r21,
in the flow's hook for later runs), since the merged GDS holds the real
wiring that the deck judges.

The other 18 are real:

.. list-table::
   :header-rows: 1

   * - violations
     - where
     - cause, as read
   * - 2 M7 shorts
     - ``sclk_u_quadrant2_0_net`` with ``sclk_u_quadrant3_0_net`` at x 18.0
       to 18.1 um from y 83.2 to 138.1 um, and ``cclk_a_chain_1_net`` with
       ``u_throttle/_01660_`` at x 159.0 um from y 78.8 to 140.9 um, over
       quadrant 1
     - the trunk's M7 wires, now three times the minimum width with double
       spacing, share one track over quadrant 1, where M7 is the only free
       layer; run r20 (double width) routed the same legs without a short
   * - 11 M6 shorts
     - where ``sclk_u_quadrant2_0_net``, ``cclk_a_chain_1_net`` and
       ``net27323`` reach M6 over quadrant 1 (x 17.8, 158.8 and 107.9 um),
       against the quadrant's M6 supply pins and the top's M6 obstruction
       (each counted against both); one at x 4.82 um
       (``timestamp_gray[2]``), the edge of quadrant 1's M6 obstruction
     - the two trunk legs above; ``net27323`` and the west margin's net
       not traced
   * - 2 M2 and 2 M6 spacing
     - x 169.07 to 169.13 um, the keep-out's west edge
     - spacing of routed wires to the keep-out's obstruction; the cells now
       stand 0.5 um off that edge, so the cause is the router's, as in run
       r20, not the placement
   * - 1 M3 short
     - (109.0, 200.6) um, a crossbar lane net against VDD
     - not traced

The trunk's rule and the edge obstructions both want another run: three
times the width on M7 for the quadrant legs alone, or double spacing at
default width, and the quadrants' edge stubs as part of the pin's own
geometry (so that the router knows their net) in place of obstructions.

Sign-off of run r21
-------------------

Final and GDS took 323 s at 14 threads. The whole top sign-off
(``signoff run signoff/javelin.toml -D variant=r21 -D quadrant_variant=r15v``,
12 jobs) took about 35 minutes::

  SIGNOFF FAIL javelin (not signed off): 22 passed; failed: routing, drc,
  clocks; open: macros, lvs, slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run r20
     - run r21
   * - setup, f1/SS
     - -84.2 ps, 153 endpoints
     - -8.3 ps, 3 of 30,802 (crossbar lane ``send_data`` into quadrant 2's
       ``desc_in_data``)
   * - hold, f2 and shift setup
     - met
     - met
   * - slew at SS
     - 468.3 ps, 86 pins
     - 423.5 ps, 28 pins (``wire30908/A``); 6 at TT and FF
   * - register clock slew at TT
     - met
     - 60.5 ps at 2 of 11,494 pins against 60 ps
   * - IR drop, VDD and VSS
     - 1.81%, 2.00%
     - 1.55%, 2.11%
   * - routing
     - 7
     - shorts and spacing over quadrant 1 (M7 legs, their V6 drops onto M6
       supply pins), 4 spacing at the keep-out's west edge, 1 M3 short
   * - drc
     - 48 ``M6.W.3``, 2 ``M7.W.3``, 8 ``V7.AUX.1``
     - 2 ``M7.AUX.3`` (M7 may not bend) at (159.0, 140.9) um, on the same
       leg
   * - lvs
     - 1 short, ``vault0_bank_closed[6]`` to ``[10]``
     - 1 short joining VDD, VSS, ``cclk_a_chain_1_net`` and ``net27323``
       through the V6 drops over quadrant 1; the pin-edge short is gone
   * - macros
     - placed quadrant's abstract (stale synthesis)
     - one difference, the M6 obstruction that the top's routing LEF leaves
       out on purpose

The die GDS now holds each kit cell once (``INVx1_ASAP7_75t_R`` 51 shapes,
as the kit and the quadrant's stream).

The project's own scripts on run r21 (quadrant r15v):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - clock targets
     - PASS: CCLK insertion 551.7 ps (``cclk_a``) and 553.6 ps (``cclk_b``),
       skew across the hierarchy 88.4 ps, within each quadrant 67.2 ps, LCLK
       225.2 ps; SRAM lead -6.4 to 79.2 ps
   * - clock switch on the routed netlist
     - MISS: steady low pulse 554.2 ps at SS and high pulse 544.4 ps at FF
       against 555.6 ps; switches within 5.37 cycles of CCLK_B at SS and
       5.32 at FF
   * - scan shift, top
     - PASS, every chain
   * - layout targets, top
     - PASS: channels 8.19 um, SLVT 2.0% of the top (1,523 of 74,797) and
       0.4% of the die
   * - IR sum
     - PASS: 0.298% + 1.552% = 1.850% (VDD), 0.312% + 2.108% = 2.420% (VSS)
   * - flat timing
     - started beside the sign-off; not finished in this session (nine
       sessions, about 53 minutes on three cores)

Not done in this round
----------------------

- The routed ECO (``make javelin-eco``: slew, setup and hold on sign-off's
  own extraction, the touched nets routed again) is written but was not run:
  the shorts over quadrant 1 want a new route of the trunk's legs first.
- The trunk's M7 rule: three times the width only for the quadrant legs, or
  default width with double spacing, needs its own run.
- The quadrant's edge stubs as part of each pin's geometry, so that the
  router knows their net, in place of obstructions that come off after
  routing.
- ``make signoff`` was not rehearsed.

Quadrant routing and first sign-off, top floorplan and tree (runs r2 to r5)
==========================================================================

Run r2 took the quadrant from global routing to GDS on the RTL of commit
12829b5, and the quadrant's first whole sign-off ran on it. The top went
through three more placements and trees (runs r3 to r5) with the relay RTL of
commit f3ec828, and stops at global routing with overflow.

Quadrant routing (run r2)
-------------------------

Detailed routing started from run r2's global-route database. The root buffer
of the tree had the name of its net, which a Verilog netlist cannot hold, so
the database was renamed before routing (``cclk_root`` to
``cclk_root_buffer``, as commit 9da4cb2 does for new runs).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 40259.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 15:54:35, elapsed time = 02:07:41, peak = 28515.65 (MB)
   [INFO ANT-0002] Found 0 net violations.

The final database, GDS, netlist and SPEF followed in seven minutes, and the
quadrant's views for the top (LEF, and Liberty at SS, FF and TT, each in a
session of its own) were written from the routed database and its SPEF.

Quadrant sign-off (run r2)
--------------------------

``signoff run signoff/quadrant.toml -D variant=r2`` ran every check in 90
minutes: SIGNOFF FAIL, 20 passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, equiv, placement, grid,
       routing, drc, lvs, parasitics, corners, power, ir, clocks, sdc,
       constrained, exceptions
     - pass (IR drop 0.375%, limit 0.7%; CCLK port skew 30.9 ps at SS)
   * - slack
     - setup f1/SS -32.5 ps (49 endpoints, ``desc_in_data`` into the vault
       queues' ``entry_hit``); hold shift/FF -3.3 ps (53 endpoints from
       ``desc_in_data``); f2 and the other corners pass
   * - electrical
     - slew 333 ps against 320 ps at the SE pins of six split leaf clock
       gates, on ``scan_en``
   * - structure, crossings
     - the reserved command bits 63:47 (constant) and descriptor bit 3
       (unread, implied by the lane) were not listed, nor the binary MSB of
       each Gray write pointer. Listed since: both pass on run r2
   * - gatesim
     - every bench run on both netlists stops within 20 ns on an assertion
       of the top's RTL (``crossbar_lane``, ``lane_relay``,
       ``stream_arbiter``, ``write_buffer``), from every start state. The
       assertions test ``rst_n``, which starts random too, so they judge
       state that no reset has cleared yet
   * - rtl
     - 516 registers differ from the RTL, 3,502 have no partner and 75 are
       undecided (FIFO storage and heads, vault queue deadlines); not yet
       analysed
   * - record
     - no recorded row; a recorded run follows the closing ECO

The setup misses are the quadrant's side of the 25% that the top keeps on
``desc_in``: the queue's compare takes the descriptor at the pin in the same
cycle. The closing ECO (``flow/lib/eco.tcl``, ``make quadrant-eco``) repairs
mode f1 against the routed parasitics (its own timer read -28.0 ps before the
repair, sign-off -32.5 ps), inserted 9 slew buffers, resized 110 cells and
added 11 hold buffers, and 587 nets were to be routed again. Detailed routing
then stopped on DRT-1231 (``u_data_fifo/entry[0][1575]/SE`` has no access
point), so no repaired database exists yet.

Top floorplan, relays and tree (runs r3 to r5)
----------------------------------------------

Run r3 is the first top placement with the descriptor relays, the quadrants'
scan ports on the west edge and no cells east of the keep-out. Runs r4 and r5
start from its placement with other trees.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - r1
     - r3
     - r4
     - r5
   * - placed CCLK_A WNS
     - -345.6 ps
     - -140.3 ps
     - (r3's placement)
     - (r3's placement)
   * - worst lane path, placed
     - -321.8 ps
     - -26.4 ps
     -
     -
   * - after the tree and repair, WNS and TNS (placement RC)
     - -642 ps
     - -146.6 ps, -22.0 ns
     - -254.2 ps, -204.6 ns
     - -143.4 ps, -3.2 ns
   * - hold after repair
     - -149.6 ps
     - -109.1 ps
     - -98.0 ps
     - -136.9 ps
   * - CCLK at the quadrant pins
     -
     - 650 to 700 ps
     - 705 to 920 ps
     - 562 to 598 ps
   * - CCLK at the top's sinks
     -
     - 640 to 1,041 ps
     - 559 to 1,051 ps
     - 618 to 1,023 ps

The placed top's worst paths are now in the stream arbiter, from the pick
registers through the second-stage arbitration into the vault stream queues
(-140.3 ps), and the link inputs miss by 33 ps because the quadrant spends the
whole 400 ps pin budget of ``link_valid`` and the top's input buffer adds 32
ps. No scan port is among the failing endpoints of the functional clocks;
the quadrants' core scan outputs read -1 to -12 ps with ideal clocks, which
carry none of the quadrant's insertion.

The static test mux's output gate had been placed in the middle of the band
by the pull of the clock pins that it drives before the tree exists, and three
repeaters (290 ps) sat inside the mux (r3, r4). Run r5 holds it beside its
legs. The glitch-free mux's falling-edge inverters now join their gates' clock
nets after the tree, and the SRAM clock pins hang only on free-running leaves.
Splitting the top's clock gates into leaf gates (r4) made timing worse and was
dropped. The top's tree still spreads its sinks over about 400 ps and puts
100 delay buffers ahead of the register tree to meet the quadrants' own
insertion, so CCLK insertion is far over 590 ps.

Global routing of run r3 no longer overflows inside the keep-out, but it does
in the band's west part and over quadrants 1 and 2 next to the band-facing pin
rows (14,632 congested edges at the fifth extra iteration, against 20,000 in
run r1). The band-facing pins of quadrants 0 and 3 (1,747 each) lie in 40% of
the quadrant's width, and need up to 229 M7 tracks in 20 um, where the
platform's 25% reserve leaves 226. Run r5 lowered the M7 reserve to 10% and
still had 14,976 congested edges at the fifth extra iteration, so M7 over the
quadrants is not the only cause. The next step is to spread the quadrant's
band-facing pins over its width and to look at the SRAM columns, which block
M1 to M4 in 40% of the band's west part.

Clock switch on the netlist
---------------------------

The netlist clock-switch simulation ran on the trees of runs r3 and r5 with
placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r3, SS
     - r5, SS
     - r5, FF
   * - enable moves after its clock falls
     - 1.09 ns (FF: while high)
     - 95 ps
     - 95 ps
     - 49 ps
   * - SRAM clock pins off the free-running tree
     - 17 of 64
     - 0
     - 0
     - 0
   * - shortest steady pulse at a quadrant ``cclk``
     - 531.8 ps
     - 546.1 ps
     - 514.2 ps
     - 521.5 ps
   * - longest switch
     - 5.70 cycles
     - 5.59 cycles
     - 5.84 cycles
     - 5.67 cycles

The mux is now right, and every switch completes in under six CCLK_B cycles.
The tree alone still breaks the 555.6 ps bound in steady state, and the delay
chain of run r5 makes it worse. That is a listed miss (review R8).

Not run
-------

No top database is routed, so the top's sign-off, flat timing, the top's
clock targets, the IR sum and the scan shift through the top's final netlist
have not run. The quadrant's repaired database does not exist yet.

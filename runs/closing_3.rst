Quadrant run r6 to GDS and sign-off, top global routing (runs r6 to r9)
=======================================================================

Run r6 rebuilt both levels from a clean build folder at commit 01b559d. The
quadrant went to GDS and through a whole sign-off, and its closing ECO ran on
the routed database. The top went through placement, its tree and global
routing on the quadrant's r6 views, and stopped at global routing with
overflow again. Run r7 is the top's placement and tree on the ring stream
queue of commit cd0a8fe and the quadrant's routed views. Runs r8 and r9 are the
top with M7 given back over the quadrants, and run r9 is the first top whose
global routing ends without overflow.

Quadrant changes (run r6)
-------------------------

Three changes went into run r6 from the misses of run r2:

- The flow repairs ``desc_in_data`` and ``desc_in_valid`` 3% of the period
  (setup) and 10 ps (hold) harder than sign-off asks, in the flow's
  constraints only. Run r2 met both at placement and missed by 32.5 ps (setup
  f1/SS) and 3.3 ps (hold shift/FF) after routing.
- The tree step repairs slew and capacitance before timing, because the split
  clock gates' SE nets are built after placement's repair.
- The descriptor and dispatch pin groups reach 0.495 of the band-facing edge
  (0.46 before), to the keep-out's west edge.

.. code-block:: text

   quadrant-synth: finished in 148 s
   quadrant-place: finished in 529 s
   4_1_cts   Elapsed time: 4:26   (471 hold buffers; 2,545 in run r2)
   5_1_grt   Elapsed time: 8:05
   [INFO DRT-0199]   Number of violations = 38702.    (first iteration)
   [INFO DRT-0199]   Number of violations = 0.
   5_2_route Elapsed time: 1:12:12  Peak memory: 29128108KB

Detailed routing took 72 minutes on 8 threads, against 128 in run r2.

Quadrant sign-off (run r6)
--------------------------

``signoff run signoff/quadrant.toml -D variant=r6 --record`` ran every check
in 55 minutes on 6 jobs: SIGNOFF FAIL, 22 passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, size, equiv, structure,
       crossings, placement, grid, routing, drc, lvs, parasitics, corners,
       power, ir, clocks, sdc, constrained, exceptions
     - pass (IR drop 0.308%, limit 0.7%; port skew 35.7 ps)
   * - slack
     - setup f1/SS -0.34 ps on one endpoint (``same_address_q`` of a vault
       queue into a scheduler leaf clock gate's enable); hold shift/FF -6.4 ps
       on 103 endpoints (``wflit_in_data`` into the vault ports'
       ``place_data``); f1 and f2 meet hold at FF with 5.0 ps
   * - electrical
     - slew over 320 ps at 8 pins in every mode, worst 337.4 ps at a scheduler
       command register's D and 323.2 ps at a split clock gate's SE
   * - rtl
     - 4,019 of 16,769 registers differ, from the synthesis's naming (see
       below)
   * - gatesim, record
     - failed only on their pending rows, which run r6 made stale: every
       gatesim run passed on both netlists, and the run wrote its figures to
       ``runs/signoff.csv``

Against run r2, setup moved from -32.5 ps on 49 endpoints to -0.34 ps on one,
and the hold miss moved from ``desc_in_data`` to ``wflit_in_data``, which the
flow's extra margin does not cover. The project's own scripts on the same
database: clock targets pass (CCLK insertion 293.1 ps, skew 54.8 ps; LCLK
222.2 ps and 26.3 ps), layout targets pass (61.5% routed, no SLVT), the
floorplan check passes, and the scan shift passes both chains.

Scan shift
----------

Chain 1 of the routed quadrant in run r2 "never reached scan_out[1]". The
chain was whole: a trace of the netlist from ``scan_in[1]`` through every SI
reached ``scan_out[1]`` after 5,953 flops, 257 of them falling-edge. The
testbench took each chain's polarity from its length, and chain 1, whose
rising-edge head passes each bit to the first falling-edge flop in the same
cycle, has 5,952 stages but 5,953 inverting flops. The testbench now searches
for the pattern in both polarities and the script checks the polarity against
the list's flop count (commit f9ef10d). Both chains of the routed quadrant of
run r6 pass (11,459 and 5,952 stages), and a chain list with one flop fewer
fails.

Register match against the RTL
------------------------------

The rtl check failed on 4,019 of 16,769 registers on run r6's placed database,
as on run r2. The synthesized netlist named each FIFO's storage as rows of four
entries (``entry[1][0]`` of the netlist held ``entry[4][0]`` of the RTL),
because the stock script merged the memory's words before mapping them to
flops. The synthesis script now maps every memory to one register per entry
right after elaboration (commit 18d4d24). On a floorplan of that netlist
(variant r7x) the rtl check passes its registers, with 108 of 53,704 compare
points resting on random cycles. Run r6's own database predates the change, so
its sign-off still shows the miss.

Gatesim
-------

The testbench now holds the design's assertions off until its first reset is
released (commit 1826085). On run r6's synthesized netlist the 48 gatesim runs
passed, where all 48 had failed within 20 ns before, and the whole sign-off of
run r6 passed gatesim on both netlists.

Quadrant closing ECO (run r6_eco)
---------------------------------

The closing ECO (``flow/lib/eco.tcl``) ran on run r6's routed database with
the shift constraints, since the hold misses are in shift only. Its own timer
read hold +5.55 ps before the repair, where sign-off reads -6.4 ps, so it
repaired only what its margin of 10 ps caught: 6 slew buffers and 54 hold
buffers, with 389 nets to route again.

.. code-block:: text

   [ERROR DRT-1231] Pin g_vault\[0\].u_vault/u_scheduler/open_row\[43\]$_DFFE_PP_/D does not have access point
   eco: routing the nets of g_vault\[0\].u_vault/u_scheduler/open_row\[43\]$_DFFE_PP_ again after DRT-1231
   [INFO DRT-0199]   Number of violations = 1830.
   [INFO DRT-0199]   Number of violations = 389.     (every later iteration)

The retry on DRT-1231 worked: the second detailed route found access to the
pin. It ended with 389 violations, though (208 shorts, 120 end-of-line
keep-outs, 45 spacing), spread over the block, and stayed there for every
later iteration. The first attempt had been killed by the kernel's
out-of-memory handler (30.7 GB) while the sign-off ran beside it. The ECO's
database is not used, and run r6 stays the quadrant's deciding run. Why the
incremental route stalls, and why the ECO's timer and sign-off disagree by
12 ps on the same paths, is not yet found.

Top on the r6 views (run r6)
----------------------------

The top was synthesized, placed and given its tree on the quadrant's views of
run r6 (placed views first, tree views from the tree step on). Its placement
gate failed on 332 unconstrained endpoints: the 272 constant vault command
bits known since the first placement, and 60 scan inputs in the throttle and
the write path whose cause was not looked into. The flow went on from the
placed database.

.. list-table::
   :header-rows: 1

   * - stage
     - CCLK_A WNS
     - TNS
     - hold
   * - placed (ideal clocks)
     - -126.1 ps (stream queue entries)
     - -38.3 ns, 558 endpoints
     - not timed
   * - after the tree and repair (832 s)
     - -215.5 ps (``u_quadrant0/desc_in_data[327]``)
     - -15.4 ns
     - -164.1 ps (crossbar lane ``send_data``), 1,559 hold buffers

After the tree, the worst paths are the relays' outputs into the quadrants'
``desc_in`` pins and the quadrants' ``desc_out`` into the crossbar lanes. The
tree gives the top's own registers about 300 ps more insertion than the
quadrants' pins, to match the quadrants' own trees, so the relay registers
launch late into the quadrants and capture the quadrants' outputs late.

Global routing overflowed as in runs r3 to r5:

.. code-block:: text

   congestion-5.rpt:  13,201 congested edges, overflow 31,163 (27,153 vertical)
   congestion-10.rpt: 13,199 congested edges, overflow 28,070

The overflow lies over quadrants 1 and 2 (y 80 to 145 um and 360 to 425 um),
where the outer quadrants' band-facing nets cross the inner ones. Giving M7
its whole capacity (adjustment 0 in place of 0.10, variant r6g) left 30,260
at the fifth extra iteration, so the reserve is not the cause. A global route
without extra iterations showed where the crossings go:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M3      2683013    873298   32.55%      182699
   M5      2098727    643519   30.66%      159891
   M7      1747889     90533    5.18%       11835

Of the guides that cross quadrant 1 vertically, 789 lie on M3 and 715 on M5,
which the quadrant's abstract blocks, and 47 on M7. With an obstruction on M2
to M6 over each quadrant in the top's own database as well, the crossings
moved to M7 (26.7% of M7), at most 185 of them through any 20 um of width,
against about 310 M7 tracks there. The congestion report still gave zero
vertical capacity at the gcells over the inner quadrants, and the overflow
stayed at 30,781. Removing the M7 power straps changed neither.

The cause is the quadrant's abstract. Its LEF obstructs M1 to M6 over the
whole block, and the global router then blocks M7 above it too. Read with a
copy of the LEF that leaves out the M6 obstruction, and with an obstruction on
M6 over each quadrant in the top's database instead, the same placed and
clock-tree database of run r7 gave:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M3      2664723    640820   24.05%      4002
   M5      2088658    416622   19.95%       266
   M6      1572669    405250   25.77%       327
   M7      4071893    536319   13.17%       798

M7's resource rose from 1,740,629 to 4,071,893 while M6's stayed at
1,572,669, and the overflow without extra iterations fell from about 353,000
to about 5,400. The quadrant's abstract step now writes that routing copy of
its LEF beside the full one, the top reads it, and the top's global-routing
set-up obstructs M6 over each quadrant, 0.5 um short of its west and east
edges, where the link and vault pins lie on M6 (run r8). The full LEF stays
the hand-off view.

Top with the ring stream queue (run r7)
---------------------------------------

Run r7 placed the top's RTL with the ring stream queue (commit cd0a8fe), whose
pop moves only a read place, and with the per-entry memory mapping. Its
synthesized netlist has 50,930 logic cells, under the limit of 51,000 (52,280
in run r6). It used the quadrant's routed views.

.. list-table::
   :header-rows: 1

   * - stage
     - run r6
     - run r7
   * - placed CCLK_A WNS
     - -126.1 ps (queue entries)
     - -100.7 ps (queue counters)
   * - placed CCLK_A TNS
     - -38.3 ns, 558 endpoints
     - -4.0 ns, 86 endpoints
   * - placed LCLK WNS
     - -23.4 ps
     - -13.3 ps
   * - after the tree and repair, setup
     - -215.5 ps, TNS -15.4 ns
     - -78.2 ps, TNS -0.68 ns on 32 endpoints (``desc_in_data``)
   * - after the tree and repair, hold
     - -164.1 ps, 1,559 buffers
     - met (+11.1 ps), 13,414 buffers

Most of the difference after the tree comes from the quadrant's views: run r6
used the views of the quadrant's tree, run r7 those of the routed quadrant.
The 13,414 hold buffers, many at the SRAMs' address inputs, add 0.9% of area.

Top with M7 over the quadrants (runs r8 and r9)
-----------------------------------------------

Run r8 took the top from synthesis again with the routing copy of the
quadrant's LEF. Its placement came out differently, and the tree step stopped
in hold repair:

.. code-block:: text

   worst slack max -253.70
   worst slack min -240.74
   [INFO RSZ-0046] Found 8100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16875 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Run r7 had met hold after its tree with 13,414 buffers, so run r9 took run
r7's tree database, read it again through DEF with the routing copy of the
LEF (the clock muxes' fixed status and dont-touch set again by hand), and
started global routing there. Its first attempt overflowed without end and
stopped on GRT-0228 (182,668 at the stop), because the DEF did not carry the
routing layer range, and global routing ran up to the pad layer:

.. code-block:: text

   [INFO GRT-0021] Max routing layer: Pad
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (185, 748) usage=5100 limit=4500

With the range set again (signals M2 to M7, clocks M4 to M7), and with the
top's reserve at 10% on M2 to M6 (a global route without extra iterations gave
22,600 of overflow at the platform's 25% and 7,700 at 10%), global routing
converged:

.. code-block:: text

   congestion-5.rpt:  3,200 congested edges, overflow 3,200
   congestion-10.rpt:   267 congested edges, overflow 267

At the tenth extra iteration, 266 of the 267 were one net, a repeater's
output from (225.2, 176.9) to (225.2, 329.7) um, straight across the
keep-out, which the placement's repair had buffered at the keep-out's south
and north edges. Global routing was given 12 extra iterations and allowed to
end with that overflow, so that detailed routing could take the net around
the keep-out. It needed neither: the last iterations cleared it too.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2      1834836    347123   18.92%      0
   M3      2325402    582170   25.04%      0
   M4      1687150    361030   21.40%      0
   M5      1743779    405882   23.28%      0
   M6      1373750    386902   28.16%      0
   M7      4071893    629887   15.47%      0
   [INFO GRT-0018] Total wirelength: 1710006 um
   [INFO ANT-0002] Found 0 net violations.

Global routing took 12 minutes on 12 threads.

Detailed routing of run r9 started on 12 threads and had not finished when
this record was written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 43339.     (first iteration, 25 minutes)
       Completing 50% with 26084 violations.           (second iteration, 17 minutes in)
       elapsed time = 00:16:55, memory = 26651.49 (MB).

The quadrant's first iteration had left 38,702 in run r6. Run r9 is not reproducible by ``make``: it starts
from run r7's tree database read through DEF, and its global routing had 12
extra iterations with allow-congestion on the command line. Run r8, the same
flow from synthesis, stopped in hold repair after the tree, as above.

The scan shift simulation passed on run r9's tree database with the routed
quadrant's netlist in each of the four places: chains 0, 2, 4 and 6 at 11,459
stages, 1, 3, 5 and 7 at 5,952, and the top's own chain 8 at 11,484, in 295 s.

Not run
-------

- Detailed routing of the top, and so the top's sign-off in every mode, flat
  timing, the top's scan shift, the IR sum and the clock switch on a routed
  top.
- The quadrant with the new synthesis script beyond placement (variant r7
  passed the placement gates and the floorplan check).

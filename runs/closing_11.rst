Run r23: the top on derated quadrant views, and flat timing before detailed routing
=====================================================================================

Run r22 was routed on quadrant views without the OCV derate, and its flat
timing would have missed setup on the crossbar lanes by about as much as run
r21's (-67.4 ps). Run r23 is the top from fresh synthesis on quadrant r15x,
which is quadrant r15v with the edge abstract of run r22 and the derated
views that ``make quadrant-views`` writes (commit dfb1358; the three corners
side by side, each in a session of its own). Its flow is that of commit
f0d4546, unchanged from run r22 but for the views. This round also wrote a
flow step that applies flat timing's fixes on the global route
(``flow/javelin/grt_flat.tcl``), ran its two sessions on the global routes
of runs r22 and r23, and left it off for run r23's routing for the reason
below. Figures marked "global route" use the global router's parasitics and
are estimates.

Stages of run r23
-----------------

From the project's scripts with 12 threads on cores 0 to 11, detailed
routing with 14 threads on cores 0 to 13 (wall time and peak resident
memory from ``/usr/bin/time``):

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synthesis
     - 100 s
     - 0.7 GB
   * - floorplan
     - 93 s
     - 0.9 GB
   * - placement
     - 411 s
     - 2.0 GB
   * - clock tree (trunk, local trees, hold repair)
     - 254 s
     - 2.2 GB
   * - global route with repair (1,317 s of it in ``post_grt.tcl``, at 201% CPU)
     - 1,773 s
     - 3.7 GB
   * - flat step, first session (not used for the routing)
     - 1,518 s
     - 6.2 GB
   * - detailed routing, 24 passes
     - 10,651 s (2 h 57 min)
     - 37.3 GB
   * - final database and GDS
     - 333 s
     - 3.9 GB
   * - whole sign-off, 14 jobs (``drc`` 1,747 s of it)
     - about 30 minutes
     - not measured

Tree and global route
---------------------

The trunk placed the quadrant pins at 345.8, 331.3, 333.4 and 348.3 ps and
the band's registers at 566.4 to 611.7 ps (2% to 98%), as in run r22. After
the tree the worst setup slack on the derated views was -105.2 ps (run r22:
-175.8 ps on the old views), before any setup repair. At global route the
repair took setup from -104.5 ps on 300 endpoints to +27.9 ps (41 buffers,
196 cells resized, 161 of them by threshold) and hold from -9.5 ps on 772
endpoints to +15.0 ps (842 buffers). The stage ended at +19.3 ps setup and
+14.4 ps hold on the quadrant's views, with no overflow (20.8% of the
resources used) and one pin over the slew limit (331.2 ps at
``u_write_path/_14567_/A``). The crossbar lanes into ``desc_in_data`` were
the worst setup endpoints before repair: the derated views show them to the
repair, which the old views did not.

The flat step on run r23's global route
---------------------------------------

The step's first session routed run r23's global-route database again with
the settings of ``flow/javelin/pre_grt.tcl`` (0 overflow, 1,713,273 um
against the stage's 1,709,367 um), wrote its netlist and parasitics, and ran
flat timing and flat sizing side by side (1,127 s). On the quadrant's views
that global route read -7.1 ps setup and -34.9 ps hold. Flat::

  mode   corner check    worst (ps)         TNS (ps)    failing
  f1     FF     hold          -31.0          -7732.2        653
  f2     FF     hold          -31.0          -7732.2        653
  shift  FF     hold          -22.8           -119.6         26
  f1     SS     setup         -37.5           -139.1          4   (before sizing)
  f1     SS     setup         -13.7            -48.3          4   (after 160 swaps, margin 50 ps)

The hold endpoints are the top's registers that take the quadrants' outputs:
334 write buffer data registers (``write_data_q``), 173 arbiter queue
entries and 125 crossbar lane registers. The same netlist had read +14.4 ps
of hold at the end of the global-route stage, so the two global routes of
one netlist differ by 49 ps of hold. The worst path, from quadrant 1's
``wflit_out_data[174]`` into ``write_data_q[174]`` of write buffer 1, at FF
on the quadrant's view:

.. list-table::
   :header-rows: 1

   * - term
     - placement estimate (ps)
     - global route made again (ps)
   * - launch clock at ``u_quadrant1/cclk``
     - 317.5
     - 163.9
   * - quadrant clock to output and wire
     - 234.2
     - 224.5
   * - capture clock at the register
     - 577.2
     - 436.5
   * - reconvergence credit
     - 43.6
     - 27.8
   * - slack
     - +5.0
     - -34.9

The trunk's long nets carry most of the difference: the leg from the
source chain's last inverter to the quadrant pin and the band's feed to its
first node each read 50 to 100 ps less on the global route than on the
placement estimate, the capture side less than the launch side. For run
r22 the three figures were +14.9 ps at the stage, +3.8 ps on the global
route made again, and +7.2 ps in sign-off after detailed routing. Which of
run r23's two is right decides whether the step's 650 hold buffers are
needed, so run r23 was routed on the stage's own database, without the
step, and its sign-off answers it (below).

The step's second session
-------------------------

On run r22's global route (scratch variant, quadrant r15w) the second
session read the first session's parasitics from the file, applied 155
swaps and 70 hold buffers (2 pins kept short by the 30 ps setup floor),
legalized the new and resized cells and routed globally again, in 29.7
minutes at one thread and 4.0 GB. On the quadrant's views setup went from
+21.0 to +32.9 ps and hold from +3.8 to -5.8 ps: the swaps sped up paths
that flat sizing judged only at FF in ``f1`` and ``shift``. In the same
session the estimator, once it has timed the global routes, stops at the
first timing query after a changed cell (EST-0104, inconsistent parasitics
state), with or without ``global_route -start_incremental``; reading the
written parasitics in a session of its own, as the closing ECO reads
sign-off's, avoids it. A swap line of three words stopped the session with
``unparsed swap line``. The closing ECO now takes its swap and hold code
from the same file (``flow/lib/flat_edits.tcl``); a dry run on run r22 with
the lists of r22's global route applied 155 swaps and 69 hold buffers and
named the 3 nets of the routing violations (150 cells added, 1,782 nets to
route again). Writing that file mended a pattern, ``*/?``, that refused any
hold pin whose name ends in a one-letter pin such as ``/D``; run r23's
first list was the first with such pins.

Detailed routing and sign-off
-----------------------------

Detailed routing of the stage's own database (14 threads) left, pass by
pass::

  39,107  8,511  6,634  830  268  155  85  75  74  74  57  43  33  25  25  25
       7      8      7    7    7    6   6   5   5

violations. The first four passes took 95 of its 177 minutes (run r22:
39,556 after the first pass, 3 left after 24). Of the 5 left, 3 are the
spacing violations at the keep-out's west edge that every run has left
(x 169.12 um, 2 on M2 and 1 on M6), one is an M6 short between a write
buffer data net (``write_data_q[148]`` of buffer 2) and an SRAM input net
beside it at (58.00, 276.68) um, and one is an M6 short of ``net3799`` with
the obstruction over quadrant 2 at (204.09, 410.89) um.

``signoff run signoff/javelin.toml -D variant=r23 -D quadrant_variant=r15x
-j 14`` (about 30 minutes)::

  SIGNOFF FAIL javelin (not signed off): 25 passed; failed: routing, drc,
  lvs; open: slack, electrical; not applicable: frozen, antenna, rebuilt,
  faults

- slack: setup at f1/SS -23.2 ps on 6 of 30,822 endpoints, 52.8 ps in all,
  worst ``u_quadrant0/desc_out_valid[3]`` into a crossbar lane register; the
  others are lane registers into quadrants 2 and 3 and two configuration
  budget registers into quadrant 3 (-14.1 ps). Hold is met in every mode and
  corner: +6.6 ps at f1/FF, +5.0 ps at shift/FF, +31.8 ps at SS. f2 and
  shift setup are met (+100.3 ps at SS).
- electrical: 39 pins over the 320 ps slew limit at SS in every mode, worst
  467.6 ps at ``wire31538/A`` and 456.1 ps at ``wire31551/A``; 8 at TT and
  FF.
- routing: the 5 faults above; LVS: the one short between
  ``write_data_q[148]`` and the SRAM net.
- drc: no judged rule broken on the 347 of the die's 1,734 windows that the
  deck ran on (216,911 markers in 18 rules that stock blocks break too are
  not judged); it failed only on the pending row for run r21's two
  ``M7.AUX.3`` markers, under which nothing fails now. The row is removed.
- passed, among others: clocks (register clock slew 46.0 ps at TT), ir
  (1.65% on VDD and 1.97% on VSS; with the quadrant's 0.298% and 0.312%,
  ``scripts/targets/ir_sum.py`` gives 1.94% and 2.29% against 3%), macros,
  grid, corners, sdc, constrained, exceptions, crossings, gatesim and
  mutants.

The project's clock targets (``scripts/targets/clock_targets.tcl`` on
sign-off's parasitics) pass: CCLK insertion 559.3 ps from ``cclk_a`` and
552.4 ps from ``cclk_b`` (limit 590 ps), skew across the hierarchy 90.2 ps
(limit 100 ps), 67.2 ps within each quadrant, LCLK 225.1 ps and 25.7 ps.

Which global route was right about hold
---------------------------------------

Sign-off after detailed routing found hold met on the quadrant's views at
every corner (+6.6 ps at f1/FF), as the global-route stage had estimated
(+14.4 ps), and not -34.9 ps as the global route made again in the flat
step's first session read. That session's figures would have added about
650 hold buffers that routing did not need. The step as written therefore
stays off: its first session must time the stage's own routes, which the
database keeps only as guides (``read_guides`` loads them but gives the
estimator nothing to time), so the lists belong in the global-route stage
itself, in ``flow/javelin/post_grt.tcl``, with the edits in a session of
their own as now.

Flat timing of run r23
----------------------

``make javelin-flat-lists`` on run r23's sign-off folder (flat timing at FF
in every mode beside flat sizing at SS, 6 threads each, about 20 minutes;
the other rows of the flat script, hold at SS and TT, were not run)::

  mode   corner check    worst (ps)         TNS (ps)    failing
  f1     SS     setup         -35.4           -173.4         10
  f1     FF     hold            4.5              0.0          0
  f2     FF     hold            4.1              0.0          0
  shift  FF     hold          -18.3            -22.4          3

Run r21 had -67.4 ps on 338 setup endpoints and shift hold -19.9 ps on 57.
Flat setup reads 12 ps worse than the view (-23.2 ps); the sizing what-if
reaches -7.4 ps on 4 endpoints with 41 swaps and changes no hold endpoint.
The shift hold misses are ``link0_ready`` (-18.3 ps, whose f1 output setup
leaves no room to delay it, as in run r21) and two vault bank-closed inputs
of quadrant 0 (-4.0 and -0.0 ps). The lists (41 swaps, 3 hold pins) are
the closing ECO's inputs. Flat hold at f1 and f2 agrees with the views'
sign-off and with the global-route stage, not with the flat step's own
global route.

What is open
------------

- The closing ECO on run r23: the 6 setup endpoints (10 flat), the 39 slew
  pins, the 5 routing faults and the 3 flat shift hold misses (the ECO now skips a macro named in a violation,
  ``inst:u_quadrant2``, which it would have refused as a net), run to the
  end and signed off.
- The flat step inside the global-route stage, and whether its lists then
  agree with flat timing after routing.
- Detailed routing's 177 minutes: 95 of them go to the first four passes,
  which start from 39,107 violations, most of them end-of-line keep-out,
  spacing and shorts on M2. Not yet studied at its cause.
- A rehearsal of ``make signoff`` from a clean clone.

Run r23's closing ECO, and run r24: pin-access reserve in the band
==================================================================

This round ran the closing ECO on run r23 (variant r23e) and a global-route
experiment on run r23's clock tree (run r24), and moved the flat step's
inputs into the global-route stage. Figures marked "global route" use the
global router's parasitics and are estimates. Both runs read quadrant r15x.

Run r23's closing ECO, first attempt
------------------------------------

``make javelin-eco FLOW_VARIANT=r23 QUADRANT_VARIANT=r15x`` with run r23's
sign-off folder and its flat lists (41 swaps, 3 hold pins), 14 threads on
cores 0 to 13. The session read sign-off's own extraction at SS and FF and
started from sign-off's figures (setup -23.19 ps, hold +5.99 ps at FF on
the quadrant's views). Its edits:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - register clock slew
     - no driver sized
   * - flat sizing
     - 41 cells resized
   * - flat hold pins
     - 2 buffers (``u_quadrant0/vault2_bank_closed[2]`` 6.0 to 24.3 ps,
       ``vault0_bank_closed[4]`` 11.6 to 32.2 ps on the view);
       ``link0_ready`` left short, since its f1 output setup would fall
       under the 60 ps floor
   * - slew repair
     - 103 violations, 80 buffers in 101 nets, 5 resized
   * - setup repair
     - 6 endpoints, 6 threshold swaps, worst +15.7 ps on the view (margin 15)
   * - hold repair
     - 7 buffers, worst +10.5 ps
   * - routing violations
     - 6 nets of sign-off's list opened
   * - nets to route again
     - 743, with 89 new cells; legalizing moved 139 cells, at most 41.1 um

Detailed routing then stopped four times on a pin without an access point
(DRT-1231), each on a flop that no edit had resized or moved: the SE pins of
``send_data[14]`` of lane 1 from source 0 to quadrant 2, of
``g_stage.second[45]`` of a relay from source 0 to quadrant 3 and of
``write_data_q[165]`` of write buffer 2, and the D pin of ``send_data[2]``
of lane 1 from source 1 to quadrant 0. The nearest of the 41 flat swaps
lay 77 to 113 um from each of the first three. The script opened the nets of the named cell and routed
again, three times; the first two stops came at the start of the first
pass, the last two at the start of the third, after two passes of 26 to 27
minutes each (8,993 and 4,679 violations, then 11,442 and 7,116). The fourth
stop ended the attempt after 2 h 17 min, at a peak of 34.8 GB.

The ECO now:

- opens the cells beside each new or resized cell in the rows above and
  below as well as in its own row;
- on DRT-1231, opens the named cell and every cell within 3 um of it in
  its row and the rows above and below, up to ``ECO_ROUTE_ATTEMPTS`` (8)
  attempts;
- opens, before the first routing, the cells that an earlier attempt's log
  names (``JAVELIN_ECO_ACCESS_LOG``). A second attempt with the first two
  changes (stopped by hand) stopped first on the same pin as the first
  attempt, at the start of its first pass, so the router's misses repeat
  from one attempt to the next.

Run r23's closing ECO, third attempt
------------------------------------

The third attempt (12 threads on cores 0 to 11, beside run r24 on cores 12
to 14) opened the four cells of the first attempt's log with their
neighbours: 1,694 nets to route again. Its first routing passed those pins
and left 10,088 violations after the first pass, then stopped at the start
of the third pass on the SI pin of ``entry[3][6]`` of the write arbiter's
vault 6 queue, which no edit had resized or moved. The script opened that
cell and the 54 nets beside it and routed again: 12,762 violations after
the first pass, then 5,353, 5,109, 2,865 and 2,722 after the next four
(33, 31, 10, 10 and 5 minutes at 12 threads, peak 32.5 GB); the third pass
began without a stop. It was in its sixth pass when the session ended,
which ended the run, so the ECO has no
routed result and run r23's sign-off misses stand. The next attempt can
start from both attempts' logs, or route every net again from its guides
(``JAVELIN_ECO_ROUTE_ALL=1``, added in commit 2877850 and not yet run),
which costs a full detailed routing but has never met DRT-1231.

What is open
------------

- The closing ECO on run r23, run to the end and signed off.
- Detailed routing's first passes: the reserve on M2 and M3 was refused at
  global route. The band's west part holds all of the top's logic at a
  placement density of 0.60; whether a lower density there, or fewer cells
  (run r23's repair at global route added 842 hold buffers and the tree
  stage 7,165), shortens the first passes without the timing cost is the
  next question, judged at global route and the first routing pass.
- The flat step proven on a routed run.
- A rehearsal of ``make signoff`` from a clean clone.

Run r24: more of M2 and M3 kept in the band's west part
-------------------------------------------------------

Run r23's detailed routing spent 95 of its 177 minutes in its first four
passes. Its first pass left 39,107 violations, by layer::

  Viol/Layer        M2     M3     M4     M5     M6     M7
  eolKeepOut      8039   1962   2093    368    204     15
  Short           3495   1462   1147    902    589     94
  Recheck         4128   2764   1016    365    103     11
  Metal Spacing    873   2649   1134    491    141     32
  EOL             1608    591    385     63     34      4

(and 1,939 cut spacing violations on V3 to V6). Its global route had used
18.7% of M2 and 24.9% of M3 over the whole die, with 10% of each kept in
reserve, and its congestion map shows the band's west part, among the SRAM
columns, as the only crowded region; the band east of the keep-out is
nearly empty, since cells are kept out of it.

.. image:: r23_javelin_congestion.png
   :alt: Run r23's routing congestion map, written by the flow's final report
   :width: 40%

(Run r23's congestion map, as the flow's final report wrote it from the
routed database: red is crowded, blue is free; the quadrants and the
keep-out are blocked.) Run r24 started from run
r23's clock tree database and kept more of M2 and M3 for pin access, three
times:

.. list-table::
   :header-rows: 1

   * - try
     - setting
     - result
   * - 1
     - M2 0.45 and M3 0.30 over the whole die
     - after five congestion iterations 1,703 congested cells, most of
       them over the keep-out (x 200 to 260 um, y 180 to 300 um), where
       no horizontal track is free; one overflow on M6 over quadrant 1
       (a lane net at x 98 um) after all 30; the stage failed
       (GRT-0116), 4,044 s at 3 threads
   * - 2
     - the same shares as one region over the band's west part
     - the router's region adjustment wrapped round on cells whose
       capacity was already zero (GRT-0113, "underflow in reduce"): M2
       and M3 read 8.6 and 7.8 times their real capacity; stopped
   * - 3
     - the same shares on 49 rectangles of the band's west part that
       keep 1 um from the SRAMs and from the part's edges
     - no underflow; M2 and M3 derated to 1,501,914 and 1,980,000
       tracks (run r23: 1,867,907 and 2,359,474); 0 overflow after 19
       congestion iterations (run r23: 9), 1,794,577 um (run r23:
       1,709,367 um, +5.0%), M2 demand 284,950 (run r23: 349,207)

The third try cost timing at global route. Before the stage's repair, setup
was -319.0 ps on 330 endpoints (run r23: -104.5 ps on 300), worst into
``u_quadrant0/desc_in_data[135]`` from a crossbar lane; the slew repair found
790 violations and 13 capacitance violations (run r23: 532) and inserted
822 buffers (run r23: 244), and the setup repair left -249.9 ps on 17
endpoints (run r23: +27.9 ps). Hold repair began from -27.5 ps on 934
endpoints (run r23: -9.5 ps on 772). At the end of the stage, with 8 hold buffers added, the
quadrant's views read setup -89.6 ps and hold +9.8 ps, and one pin over the
slew limit (390.1 ps at ``wire39531/A``). The stage took 7,297 s at 3
threads beside the ECO (5,013 s of it in ``post_grt.tcl``; run r23: 1,773 s
at 12 threads).

So the reserve is judged at global route and refused: routing time is not
worth a quarter of the clock period on the lanes. The shares are back at
0.10, where the region code sets nothing, and run r24 was not routed.
Whether the pin-access violations of the first pass come from the band's
cell density rather than from the global route's layer choice is not yet
known; the band west of the keep-out holds all the top's logic at the
placement density of 0.60, while the band east of the keep-out holds none
by design.

The flat step on the stage's own routes
---------------------------------------

``flow/javelin/post_grt.tcl`` now writes, at the end of the global-route
stage, its netlist and its global-route parasitics at each corner, stamped
with the database's instance count and cell area. The flat step's first
session (``GRT_FLAT_STAGE=lists``) no longer routes globally: it checks the
stamp against the database it was given and times the stage's own files.
On run r24 the first session accepted the stamp and ran flat timing and flat
sizing side by side in 1,338 s at 3 threads::

  mode   corner check    worst (ps)         TNS (ps)    failing
  f1     FF     hold            4.2              0.0          0
  f2     FF     hold            1.3              0.0          0
  shift  FF     hold          -30.8           -293.4         47
  f1     SS     setup         -69.4                         (after 53 swaps, margin 50 ps)

Flat hold at FF in f1 now agrees with the stage's own figure on the views
(+9.8 ps) and with run r23's flat timing after routing (+4.5 ps), where the
global route made again had read -31.0 ps on 653 endpoints. The shift
misses are ``link0_ready`` (-30.8 ps), ``link1_ready`` and 45 vault
bank-closed inputs of the quadrants (-11.8 ps at worst), the same kind as
run r23's three after routing; setup stays short after sizing because run r24's global route is
the refused one above. Both scripts read the 2,116 drivers without
parasitics that sign-off's extraction also leaves bare, all of them without
loads, as flat timing checks. The second session (the edits, 886 s) applied the 53 swaps and 64
hold buffers (2 pins kept short by the setup floor) and routed globally
again; on that new global route the views read setup -57.8 ps and hold
+2.8 ps. Those figures come from a global route made again, the kind that
misread hold on run r23, so they are not taken for the stage's.

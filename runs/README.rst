Runs
====

Each row is one flow run that decided something. WNS and TNS are at the slow
corner, from the flow's own reports, at the last stage that the row names:
after detailed placement with ideal clocks, or after global routing with the
tree and global-route parasitics. They are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage reached
     - cells
     - utilization
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - core area (um2)
   * - q1
     - quadrant
     - c917e88
     - detailed placement
     - 97,350
     - 58.6%
     - CCLK -196.9, LCLK -200.5
     - CCLK -59.4, LCLK -14.8
     - not reached
     - not reached
     - not reached
     - 22,712 (336.5 x 67.5 um)
   * - t1
     - javelin
     - between 3dfc289 and its parent
     - detailed placement
     - 81,545 (top only)
     - 62.8%
     - CCLK_A -1,059.6, CCLK_B -1,598.5, LCLK0 -3,588
     - CCLK_A -4,825
     - not reached
     - not reached
     - not reached
     - 178,676 (345.0 x 517.9 um)
   * - q2
     - quadrant
     - 5b0ad67 (RTL of 3dfc289)
     - detailed placement, every gate passed
     - 105,149
     - 57.5%
     - CCLK -138.5, LCLK -109.0
     - CCLK -15.5, LCLK -0.2
     - not reached
     - not reached
     - not reached
     - 25,787 (355.1 x 72.6 um)

   * - r1
     - quadrant
     - 2d6efcc, gates of 881bb8c
     - detailed routing, first iteration: 43,685 violations, stopped
     - 76,279 placed, 92,645 after the tree and repairs
     - 58.2% placed
     - placed CCLK -46.6, LCLK -102.5; global route -102.4 (one scan input)
     - placed CCLK -0.29, LCLK -0.14
     - met at global route with a 15 ps margin (10,916 hold buffers in all)
     - 0
     - 43,685 after the first iteration
     - 21,517 (328.0 x 65.6 um)
   * - r1
     - javelin
     - 2d6efcc, gates of 881bb8c
     - clock tree; global routing stopped with overflow
     - 58,462 placed
     - 61.7% placed
     - placed CCLK_A -345.6; after the tree -642.0
     - placed CCLK_A -195.6
     - -149.6 after hold repair (1,328 buffers)
     - overflow, not reported before the stop
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r2
     - quadrant
     - 12829b5
     - GDS and whole sign-off (SIGNOFF FAIL, 20 checks passed); closing ECO stopped on DRT-1231
     - 76,279 placed, 80,859 final
     - 58.2% placed, 61.4% final
     - placed CCLK -46.6, LCLK -30.9; global route +5.2; sign-off f1 SS -32.5
     - sign-off f1 SS -0.57 (49 endpoints)
     - sign-off shift FF -3.3 ps (53 endpoints); 2,545 hold buffers
     - 0
     - 0 after detailed routing (40,259 after its first iteration); sign-off drc and routing pass
     - 21,517 (328.0 x 65.6 um)
   * - r3
     - javelin
     - f3ec828 and the floorplan of 4fed5a9
     - global routing, stopped with overflow
     - 63,497 placed
     - 62.3% placed
     - placed CCLK_A -140.3, LCLK -33.4; after the tree -146.6
     - placed CCLK_A -46.9; after the tree -22.0
     - -109.1 after repair (1,123 hold buffers)
     - 14,632 congested edges at the fifth extra iteration, none in the keep-out
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r4
     - javelin
     - as r3, split clock gates
     - clock tree, dropped
     - as r3
     - as r3
     - after the tree -254.2
     - after the tree -204.6
     - -98.0 after repair (2,396 hold buffers)
     - not reached
     - not reached
     - as r3
   * - r5
     - javelin
     - as r3, mux held together (628b824)
     - global routing, stopped with overflow
     - as r3
     - as r3
     - after the tree -143.4
     - after the tree -3.2
     - -136.9 after repair
     - 14,976 congested edges at the fifth extra iteration (M7 reserve 10%)
     - not reached
     - as r3
   * - r6
     - quadrant
     - 01b559d
     - GDS and whole sign-off (SIGNOFF FAIL: 22 checks passed; open slack, slew and the register match)
     - 76,353 placed, 81,182 final
     - 58.2% placed, 61.5% final
     - placed CCLK -78.7, LCLK -21.6; global route +5.0; sign-off f1 SS -0.34
     - placed CCLK -1.82; sign-off f1 SS -0.0003 (one endpoint)
     - sign-off shift FF -6.4 ps (103 endpoints); 471 hold buffers after the tree, 219 at global route
     - 0
     - 0 after detailed routing (38,702 after its first iteration); sign-off drc and routing pass
     - 21,520 (328.0 x 65.6 um)
   * - r6
     - javelin
     - 01b559d
     - global routing, stopped with overflow
     - 63,704 placed
     - 62.3% placed
     - placed CCLK_A -126.1; after the tree -215.5
     - placed CCLK_A -38.3; after the tree -15.4
     - -164.1 after repair (1,559 hold buffers)
     - 13,201 congested edges at the fifth extra iteration (overflow 31,163; 30,260 with M7's reserve removed)
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r7
     - javelin
     - cd0a8fe (ring stream queue)
     - clock tree
     - 62,165 placed
     - 62.2% placed
     - placed CCLK_A -100.7 in the stream queues (-110.0 at scan_out[8] with ideal clocks), LCLK -13.3; after the tree -78.2
     - placed CCLK_A -4.0; after the tree -0.68
     - met after repair (+11.1 ps, 13,414 hold buffers)
     - not reached
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r8
     - javelin
     - 4912074 (routing copy of the quadrant's LEF)
     - clock tree, stopped in hold repair (RSZ-0060 at 16,875 buffers)
     - as r7
     - as r7
     - after the tree -253.7 before repair
     - not reported
     - -240.7 before repair, 8,100 endpoints
     - not reached
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r9
     - javelin
     - r7's tree database, read again with the routing copy of the LEF; 0091e3d global-route set-up
     - global routing with no overflow; detailed routing not finished
     - as r7
     - as r7
     - as r7
     - as r7
     - as r7
     - 0 after 12 extra iterations (3,200 at the fifth; a first attempt without the routing layer range stopped on GRT-0228)
     - not reached
     - 169,804 (336.3 x 504.9 um)
   * - r10
     - quadrant
     - cd0a8fe; flow of 0f6b62b
     - GDS, whole sign-off, views
     - 76,452 placed, 81,981 routed
     - 58.2% placed, 61.8% routed
     - placed CCLK -61.6, LCLK -29.4; sign-off f1 SS -6.4 (3 endpoints)
     - placed CCLK -0.48
     - sign-off shift FF -5.0 ps (9 input ports); 578 hold buffers after the tree
     - 0
     - 0 after detailed routing (40,416 after its first iteration); sign-off drc and routing pass
     - 21,569 (328.8 x 65.6 um)
   * - r10
     - javelin
     - cd0a8fe; flow of 1a0c8af
     - clock tree (global routing stopped for run r11)
     - 62,341 placed
     - 62.0% placed
     - placed CCLK_A -144.9 (LCLK -564.1 from the placed view's clock tree paths); after the tree -244.4
     - placed CCLK_A -15.4
     - met after repair (+11.8 ps), 15,356 hold buffers
     - not reached
     - not reached
     - 170,686 (337.2 x 506.2 um)
   * - r11
     - javelin
     - as r10; quadrant pins hung after the tree (815dff0)
     - global routing
     - as r10
     - as r10
     - after the tree -223.0
     - not reported
     - 14,312 hold buffers
     - 0
     - not reached
     - as r10
   * - r12
     - javelin
     - as r11; slew repair after the tree (3ed14ae)
     - clock tree (stopped when the routed view's insertion showed)
     - as r10
     - as r10
     - after the tree -167.3
     - not reported
     - 14,313 hold buffers
     - not reached
     - not reached
     - as r10
   * - r13
     - javelin
     - as r12, on the routed quadrant's views, nodes within 160 um
     - detailed routing (running at the last status)
     - as r10
     - as r10
     - after the tree -167.3
     - not reported
     - +11.8 ps after repair, 14,348 hold buffers
     - 0 (1,310 s, 12 threads)
     - 44,171, 10,781, 8,905 and 1,664 after the first four iterations, 111 after the 12th, 4 at the 32nd (still running at the session's stop)
     - as r10
   * - r14
     - javelin
     - r13's netlist; placed quadrant view without clock tree paths (5133e2f), open clock gate removed (08879d3); tree on run r10's routed quadrant views
     - GDS, whole sign-off (quadrant views and GDS of run r10v)
     - 62,658 placed
     - 62.0% placed
     - placed CCLK_A -182.0 at scan_out[8] (ideal clock), -81.6 in the stream queues; after the tree -190.9; sign-off f1 SS -287.0
     - placed CCLK_A -2.5
     - +7.5 ps after repair, 12,591 hold buffers; sign-off f1 FF -28.3 ps (239 endpoints)
     - 0 (1,160 s, 3 threads)
     - 3 M2 spacing violations to the quadrant's obstructions after 64 iterations (37,865 after the first; 12,530 s at 12 threads, 29.9 GB)
     - as r10
   * - r10v
     - quadrant
     - as r10; threshold ECO in f1 (9b0ff46, 6deb6bd)
     - GDS, whole sign-off, views
     - as r10 (4 cells changed threshold, 1 SLVT)
     - as r10
     - sign-off f1 SS +10.9
     - not reported
     - sign-off shift FF -5.0 ps (9 input ports)
     - as r10
     - as r10; sign-off lvs, drc and routing pass
     - as r10
   * - r15
     - quadrant
     - bbfc18f (command bits 46:0), cclk pin at half the width and hold margin (b0392f9)
     - GDS; 4,393 s of detailed routing at 8 threads, 29.6 GB
     - 75,975 synthesized
     - as r10 (outline frozen)
     - flow before the ECO: -9.6 (setup), -4.5 (hold)
     - not reported
     - see r15v
     - 0
     - 0 after 5 iterations
     - 21,569 (core)
   * - r15v
     - quadrant
     - as r15; threshold ECO, 7 swaps
     - GDS, views, whole sign-off twice
     - as r15
     - as r15
     - sign-off f1 SS +9.9
     - not reported
     - sign-off +2.6 ps (every mode and corner)
     - as r15
     - as r15; sign-off drc, lvs and routing pass
     - as r15
   * - r15
     - javelin
     - bbfc18f; clock trunk of 8e274ae, with the taps' target raised each round
     - global route (tree on r15v's routed views)
     - placed on r15p's views; 6,770 to 7,184 hold buffers
     - not measured
     - after the tree -113.1 (flow); flat at global route f1 SS -90.1 (337 endpoints)
     - flat -8.48
     - +12.5 ps after repair (flow)
     - 0 (796 s, 8 threads)
     - not reached
     - as r14
   * - r15g
     - javelin
     - as r15; clock trunk of 8e274ae (target fixed)
     - global route; detailed routing stopped after 13 of 24 iterations (481 violations, 4 h 39 min at 12 threads)
     - 6,770 hold buffers
     - not measured
     - after the tree -108.9 (flow)
     - see the record
     - +13.3 ps after repair (flow)
     - 0 (901 s, 5 threads)
     - not reached
     - as r14
   * - r16
     - javelin
     - as r15; grid and RVT pin inverters of this round
     - global route (floorplan f16 on; all on r15v's routed views)
     - 6,350 hold buffers
     - not measured
     - after the tree -95.9 (flow)
     - see the record
     - +8.1 ps after repair (flow)
     - 0 (1,031 s, 3 threads)
     - not reached
     - as r14
   * - r17
     - javelin
     - as r15; flow of 9a4208f (soft blockages, clock nets on M4 to M7, spacing-only trunk rule, margin tap, repair at global route)
     - global route (floorplan and placement shared by r18 to r20)
     - 6,334 hold buffers after the tree, 290 at global route
     - not measured
     - +5.1 (flow, global route, after repair from -145.0)
     - 0.0 (flow)
     - +14.0 ps (flow)
     - 0 (853 s, 12 threads)
     - not reached
     - as r14
   * - r18
     - javelin
     - as r17, with the leaf trim
     - global route; detailed routing stopped in its first pass
     - 6,323 and 284 hold buffers
     - not measured
     - not recorded
     - not recorded
     - not recorded
     - 0 (1,408 s, 10 threads)
     - not reached
     - as r14
   * - r19
     - javelin
     - as r18; trunk rule with double width on M6 and M7
     - global route
     - 6,323 and 282 hold buffers
     - not measured
     - +5.2 (flow, after repair from -113.7)
     - 0.0 (flow)
     - +6.3 ps (flow)
     - 0 (1,636 s, 4 threads)
     - not reached
     - as r14
   * - r20
     - javelin
     - as r19; band feed's buffer estimated at 23.9 ps (commit bf473ad)
     - detailed routing, 24 iterations, 9,674 s at 12 threads, peak 36.9 GB; final and GDS; whole sign-off (SIGNOFF FAIL, 21 passed)
     - 6,320 and 274 hold buffers
     - see the record
     - sign-off f1/SS -84.2 (153 endpoints); flow +5.2 at global route
     - sign-off -3.18
     - met in sign-off; flow +15.0 ps at global route
     - 0 (1,190 s, 14 threads)
     - 7 (4 spacing to the keep-out's obstruction, 3 rectangle-only on M6)
     - as r14
   * - r21
     - javelin
     - as r20 (RTL of bbfc18f); fresh synthesis on quadrant r15v's views; flow of commits 63b8bdc to 1018819
     - detailed routing, 24 iterations, 2 h 48 min at 14 threads, peak 33.5 GB; final and GDS; whole sign-off (SIGNOFF FAIL)
     - 6,935 and 269 hold buffers
     - see the record
     - sign-off f1/SS -8.3 (3 endpoints); flow +47.9 at global route
     - sign-off -0.016
     - met in sign-off; flow +14.3 ps at global route
     - 0 (1,241 s, 12 threads)
     - 678 (660 end-of-line keep-out against the quadrants' edge-wiring obstructions, removed after routing; 18 others)
     - as r14
   * - r22
     - javelin
     - as r21 (RTL of bbfc18f); fresh synthesis on quadrant r15w (r15v with the edge abstract); flow of commits 2da527c and a7df65a
     - detailed routing, 24 iterations, 2 h 48 min at 12 threads, peak 33.1 GB; final and GDS (330 s); sign-off of macros, routing and LVS only
     - 6,848 and 908 hold buffers
     - see the record
     - flow +48.1 at global route
     - 0.0 at global route
     - flow +14.9 ps at global route
     - 0 (1,649 s, 3 threads)
     - 3 (spacing to the keep-out's obstruction at its west edge, 2 M2 and 1 M6); sign-off: macros and LVS clean, routing the same 3
     - as r14
   * - r23
     - javelin
     - as r22 (RTL of bbfc18f); fresh synthesis on quadrant r15x (r15w with the derated views); flow of commit f0d4546
     - detailed routing, 24 iterations, 2 h 57 min at 14 threads, peak 37.3 GB; final and GDS (333 s); whole sign-off (SIGNOFF FAIL, 25 passed, 30 min)
     - 7,165 and 842 hold buffers
     - see the record
     - sign-off f1/SS -23.2 (6 endpoints); flow +19.3 at global route
     - sign-off -0.053
     - met in sign-off (+5.0 ps); flow +14.4 ps at global route
     - 0 (1,773 s, 12 threads)
     - 5 (3 spacing to the keep-out's obstruction at its west edge, 2 M6 shorts); DRC clean; LVS the one short
     - as r14
   * - r23e
     - javelin
     - as r23; closing ECO (flow of commits 2877850 and before) on run r23's sign-off extraction, with its flat lists
     - ECO edits made; detailed routing not finished: the first attempt stopped four times on DRT-1231 (2 h 17 min, 14 threads, peak 34.8 GB); the third passed those pins, stopped on a fifth at the start of its third pass, routed again past it (12,762, 5,353, 5,109, 2,865 and 2,722 violations after five passes, 12 threads, peak 32.5 GB) and ended with the session
     - 89 cells added, 743 nets opened (1,694 with the neighbours)
     - see the record
     - +15.7 on the views after the ECO's setup repair, before routing (sign-off -23.2 before the ECO)
     - see the record
     - +10.5 ps on the views before routing
     - not reached
     - not reached
     - as r14
   * - r24
     - javelin
     - as r23 (run r23's clock tree database); M2 0.45 and M3 0.30 kept in the band's west part; flow of commit 86e6fa3 but for those shares
     - global route with repair (7,297 s at 3 threads), the flat step's first session; refused at global route
     - 8 hold buffers at global route, 822 slew buffers
     - see the record
     - flow -89.6 at global route (-319.0 before the repair; run r23 -104.5 and +19.3)
     - see the record
     - flow +9.8 ps at global route; flat f1/FF +4.2 ps
     - 0 (19 congestion iterations)
     - not reached
     - as r14
   * - r25
     - quadrant
     - df94477 (writes stamped at their last data flit); outline derived from the netlist
     - GDS, views, whole sign-off (SIGNOFF FAIL on the die area goal alone); 2,551 s of detailed routing at 11 threads
     - 76,156 synthesized
     - die 329.778 x 66.690 um (0.162 um over the frozen width)
     - flow before the ECO -7.4 (setup)
     - not reported
     - see r25v
     - 0
     - 0
     - 21,580 (core)
   * - r25v
     - quadrant
     - as r25; threshold ECO, 13 swaps
     - GDS, views, whole sign-off: 26 passed, failed goals (die_area_um2 21,993 against 21,983)
     - as r25
     - as r25
     - sign-off f1 SS +11.0
     - not reported
     - sign-off +2.2 ps (every mode and corner)
     - as r25
     - as r25; sign-off drc, lvs and routing pass
     - as r25
   * - r25
     - javelin
     - top RTL of bbfc18f on quadrant r25v; top flow as at commit 2754c12
     - global route; detailed routing stopped in its fourth pass (40,143, 8,194 and 6,530 violations after three), when quadrant r25v missed its outline goal
     - 325 hold buffers and 319 slew buffers at global route
     - not measured
     - after the tree -256.8, before the repair at global route -146.2, at its end +19.5 (flow)
     - see the record
     - +14.7 ps after repair (flow)
     - 0
     - not reached
     - as r14
   * - r26
     - quadrant
     - df94477; outline frozen at RTL freeze (3f8f297)
     - GDS, views; 2,172 s of detailed routing at 14 threads, 31.2 GB
     - 76,156 synthesized
     - as r10 (outline frozen); 62.0% routed
     - flow before the ECO +4.1 (setup)
     - not reported
     - see r26v
     - 0
     - 0
     - 21,569 (core)
   * - r26v
     - quadrant
     - as r26; threshold ECO, 3 swaps
     - GDS, views, whole sign-off: SIGNOFF OPEN, 26 passed, open slack (hold)
     - as r26
     - as r26
     - sign-off f1 SS +2.7
     - not reported
     - sign-off -2.1 ps at FF on 1 endpoint, every mode (listed)
     - as r26
     - as r26; sign-off drc, lvs and routing pass
     - as r26
   * - r26w
     - quadrant
     - as r26; threshold ECO with hold swaps (commit 4c3552f), 16 swaps
     - GDS, views, whole sign-off: SIGNOFF PASS, 27 passed (89 min at 3 jobs)
     - as r26
     - as r26
     - sign-off f1 SS +2.7
     - not reported
     - sign-off +2.0 ps at FF (shift), +6.2 ps (f1, f2)
     - as r26
     - as r26; sign-off drc, lvs and routing pass
     - as r26
   * - r26
     - javelin
     - top RTL of bbfc18f on quadrant r26w; flow of commit 4c3552f (cells moved out of the keep-out before legalisation)
     - GDS; detailed routing 9,912 s at 12 threads, 24 passes, peak 35.4 GB; whole sign-off: SIGNOFF FAIL, 25 passed (setup f1 SS -38.8 ps on 4, slew 543.4 ps at 41 pins, 7 wiring faults, hold met)
     - 7,393 hold buffers after the tree, 44 at global route
     - not measured
     - after the tree -227.9, at global route -136.6 before the repair, -6.9 after it (flow)
     - see the record
     - -12.7 ps after the repair at global route (flow); 2,098 endpoints under the margin before it
     - 0
     - 7 (2 M2 and 2 M6 spacing, 3 M6 shorts)
     - as r14
   * - r26g
     - javelin
     - as r26, from its clock tree database; quadrant branch balanced again on the global route (commit b4ded7e)
     - global route with repair (4,306 s at 3 threads); not routed in detail
     - 14 hold buffers at global route
     - not measured
     - -131.3 before the repair at global route, -1.6 after it (flow)
     - see the record
     - +2.4 ps after the repair at global route (flow); 1,419 endpoints under the margin before it
     - 0
     - not reached
     - as r14
   * - r26v
     - javelin
     - as r26; threshold ECO of the top (commit 764a3f1), a trial, 24 swaps
     - GDS; not signed off
     - as r26
     - not measured
     - -38.8 before the ECO, -23.0 after it (flow, f1)
     - not reported
     - +6.9 ps after the ECO (flow, f1)
     - as r26
     - as r26
     - as r14
   * - r26s
     - javelin
     - run r26's routed database; the strip nets opened and routed globally with M2 to M4 or M2 to M5 closed over the strip east of the keep-out
     - scratch global routes of eleven nets; nothing written
     - as r26
     - not measured
     - not timed; slew estimated on the global route: 147 to 243 ps on M5, 104 to 171 ps on M7
     - not reported
     - not timed
     - 0
     - not reached
     - as r14
   * - r27
     - javelin
     - top RTL of bbfc18f on quadrant r26w; run r26's database to its tree (flow of commit 4c3552f), experiment r26g's global route (hook of commit b4ded7e)
     - GDS; detailed routing 9,000 s at 12 threads, 24 passes, peak 32.9 GB
     - as r26, 14 hold buffers at global route
     - not measured
     - -1.6 after the repair at global route; -13.1 routed (flow, f1)
     - see the record
     - +2.4 ps after the repair at global route (flow)
     - 0
     - 6 (2 M2 and 1 M6 spacing, 3 M6 shorts)
     - as r14
   * - r27v
     - javelin
     - as r27; threshold ECO of the top (commit 764a3f1), 41 swaps
     - GDS, whole sign-off with its record: SIGNOFF OPEN, 27 passed (routing and electrical listed)
     - as r27
     - 63.0% (sign-off)
     - sign-off f1 SS +8.8
     - not reported
     - sign-off +3.2 ps at FF (shift), +5.8 ps (f1), +4.4 ps (f2)
     - as r27
     - as r27; sign-off drc and lvs pass
     - as r14
   * - r27r
     - javelin
     - as r27; wiring ECO (commit 764a3f1): ten strip nets and the six violations' nets opened
     - global route of the opened nets; detailed routing stopped on DRT-1231, 30% into its first pass; a second attempt ended by the kernel; a third passed the pin, left 2,201 violations after its first pass and about 2,000 in its second, and was stopped by hand
     - as r27
     - not measured
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - as r14
   * - r27t
     - javelin
     - variant r27v's routed database; the threshold ECO's session with the clock trim (commit 2d5c59f), a trial
     - swap list only; nothing applied
     - as r27
     - not measured
     - +8.81, unchanged by the trim (flow, f1)
     - not reported
     - +5.26 ps, unchanged by the trim (flow)
     - as r27
     - as r27
     - as r14
   * - r28b
     - javelin
     - as r28, with a centring aim of -35 ps
     - global route, stopped after its setup repair
     - as r28 to its setup repair
     - not measured
     - -5.0 after the setup repair at global route (flow, f1)
     - not reported
     - 1,542 endpoints under the 15 ps margin before the hold repair
     - 0
     - not reached
     - as r14
   * - r28
     - javelin
     - top RTL of bbfc18f on quadrant r26w; run r27's database to its tree, then the flow of commit e18f028 (M2 to M5 closed over the strip east of the keep-out, centring aim -20 ps)
     - GDS; global route 3,052 s at 4 threads; detailed routing 9,708 s at 12 threads, 24 passes, peak 30.7 GB
     - as r27, 835 hold buffers at global route
     - not measured
     - -3.4 after the repair at global route; -29.0 routed (flow, f1)
     - see the record
     - +14.3 ps after the repair at global route; +6.1 ps routed (flow)
     - 0
     - 5 (2 M2 and 2 M6 spacing, 1 M6 short)
     - as r14
   * - r28v
     - javelin
     - as r28; threshold ECO of the top with the clock trim (commit 2d5c59f), 52 swaps
     - GDS, whole sign-off with its record: SIGNOFF OPEN, 26 passed (routing, slack and electrical listed)
     - as r28
     - 63.0% (sign-off)
     - sign-off f1 SS -13.3 (1 endpoint, listed)
     - not reported
     - sign-off +3.7 ps at FF (shift), +6.1 ps (f1 and f2)
     - as r28
     - as r28; sign-off drc and lvs pass
     - as r14
   * - r28w
     - javelin
     - as r28; threshold ECO of the top with the clock trim and the port trims (commit 49ad60a), 92 swaps
     - GDS, whole sign-off with its record: SIGNOFF OPEN, 26 passed (routing, slack and electrical listed)
     - as r28
     - 63.0% (sign-off)
     - sign-off f1 SS -13.3 (1 endpoint, listed)
     - not reported
     - sign-off +3.7 ps at FF (shift), +6.1 ps (f1 and f2)
     - as r28
     - as r28; sign-off drc and lvs pass
     - as r14
   * - r28x
     - javelin
     - as r28; threshold ECO of the top with the clock trim and the port trims with the odd scan outputs (commit 611ed15), 96 swaps
     - GDS, whole sign-off with its record: SIGNOFF OPEN, 26 passed (routing, slack and electrical listed)
     - as r28
     - 63.0% (sign-off)
     - sign-off f1 SS -13.3 (1 endpoint, listed)
     - not reported
     - sign-off +3.7 ps at FF (shift), +6.1 ps (f1 and f2)
     - as r28
     - as r28; sign-off drc and lvs pass
     - as r14

Records, by title: "First placement of both levels" (runs q1 and t1),
"Quadrant placement with the reworked write streams" (run q2), "First clock
trees and routing" (runs r1 and r2), "Quadrant routing and first sign-off,
top floorplan and tree" (runs r2 to r5), "Quadrant run r6 to GDS and
sign-off, top global routing" (runs r6 to r9), "Quadrant run r10 and top
runs r10 to r13" (runs r10 to r14), "Quadrant ECO r10v and top run r14:
both levels to GDS and whole sign-off" (runs r10v and r14) and "Quadrant run
r15 and the top's clock trunk (experiments x1 to x6, r15a to r15f, run r15)"
(runs r15, r15v, r15 and r15g of the top, and the tree experiments) and "Top
grid, pin stage and shift constraints (experiments p0 to p2, runs r15g
routing and r16)" (run r16, the grid experiments and the detailed routing of
run r15g) and "Routing hotspots, band outliers and repair at global route
(runs r17 to r20)" (runs r17 to r20), "Run r21: fresh synthesis, run
r20's sign-off misses at their causes" (run r21), "Run r22: the quadrant's
edge abstract, lighter trunk legs and flat timing" (runs r21e and r22) and
"Run r23: the top on derated quadrant views, and flat timing before detailed
routing" (run r23, and the flat step on runs r22 and r23) and "Run r23's
closing ECO, and run r24: pin-access reserve in the band" (runs r23e and
r24) and "Runs r25 and r26: writes stamped at their last data flit" (runs r25,
r25v and r26 of the quadrant, run r25 of the top) and "Quadrant r26w signed
off; the top's quadrant legs at global route" (run r26w of the quadrant, run
r26 of the top and experiment r26g) and "Run r27: the top routed with the
quadrant branch balanced, and its threshold ECO" (runs r26v, r26s, r27, r27v
and r27r of the top) and "Run r28: the top with the strip east of the
keep-out closed below M6, and its threshold ECO with a clock trim" (runs
r27t, r28b, r28 and r28v of the top) and "Variants r28w and r28x: run r28's
threshold ECO with trims of the ports that flat timing reads short"
(variants r28w and r28x of the top).

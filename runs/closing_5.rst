Quadrant ECO r10v and top run r14: both levels to GDS and whole sign-off
=========================================================================

The build folder of the previous session survived, so the quadrant of run
r10 and the top placement, tree and global route of experiment r14 were
taken up from it. Run r14 is the top that is routed, finished and signed off;
run r10v is the quadrant after its closing ECO, whose views, LEF and GDS the
top's final step and sign-off use.

Quadrant closing ECO
--------------------

The routed ECO (``flow/lib/eco.tcl``, run r10e1, f1 constraints) repaired
setup with 3 threshold swaps and a clone, 7 slew nets with 10 buffers and
hold at a 10 ps margin with 101 buffers, then was stopped by the kernel, out
of memory, 13 minutes into its detailed routing: at 3 threads that routing
took over 20 GB beside the top's 24 to 30 GB. The session had been given
the higher OOM score, so the top's routing went on.

The misses of run r10 are small, so a threshold ECO was written instead
(``flow/lib/eco_vt.tcl``). ASAP7's LVT, RVT and SLVT twins of a cell differ
only in the implant layer, so a swap keeps every wire. The resizer, limited
to ``-sequence vt_swap``, mended setup in f1 with three RVT to LVT swaps on
the path from a vault queue's ``same_address_q`` to a scheduler clock gate;
the slew at the split clock gates' enables (37 pins on one BUFx5) took that
buffer to SLVT:

.. code-block:: text

   eco: before the repair     worst slack max -6.42   min 3.26   5 slew pins over 320 ps, worst 331.68
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco: slew at g_vault[0].u_vault/u_queue/_17295__leaf11/ENA: place9551 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
   eco: after the repair      worst slack max 10.90   min 3.26   no slew pin over
   eco: 4 instances changed threshold, none added or removed
   eco: 4 threshold swaps applied, the wiring of their 8 nets unchanged

The first database of run r10v was written from the resizer's own session.
Sign-off's lvs failed on it with 8 open nets, exactly the nets of the four
swapped cells: the swaps pass through the global router's incremental mode,
which the script had to open because a swap outside it crashed the router
(signal 11 in ``addDirtyNet``). The resizer's session now writes only the
swap list, and ``flow/lib/eco_vt_apply.tcl`` applies it to the routed
database in a session without the router and compares each touched net's
wire entries before and after (commit 6deb6bd). Both scripts' checks were
seen to fail on a bad input: the resizer allowed to size up
(``g_vault[3].u_vault/place9282 changed from BUFx2_ASAP7_75t_R to
BUFx3_ASAP7_75t_R, not a threshold twin``) and a swap list with that same
non-twin swap. The final step and GDS took 282 s; the views, one corner a
session, about 3 minutes.

.. image:: r10v_quadrant_routed.png
   :alt: The routed quadrant of run r10v, routing layers M2 to M7

Quadrant sign-off (run r10v)
----------------------------

``signoff run signoff/quadrant.toml -D variant=r10v --record`` (5,701 s at
``-j 3``, beside the top's routing):

.. code-block:: text

   PASS  lvs 7 of 7, equiv, crossings, grid, rtl, routing, bench, power, coverage, ir, gatesim, drc, mutants, ...
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row quadrant:electrical:slew/*: remove the row
   FAIL  slack        44 of 46 items passed
         fail pending/setup/f1/SS: nothing fails under the pending row quadrant:slack:setup/f1/SS: remove the row
         fail hold/shift/FF: -0.004963 ns, core_rst_n to core_rst_q$_DFF_P_/D; 9 of 35837 endpoints miss [open]
   SIGNOFF FAIL quadrant (not signed off): 24 passed; failed: slack, electrical

Setup (+10.9 ps at f1/SS) and slew are met, so the run failed only on the two
pending rows that the ECO made stale, which are removed, and on the hold
miss in shift at FF that stands (-5.0 ps, nine input ports straight into
their first registers). Thresholds can't mend that miss: its paths are RVT
buffers already. The quadrant's own scripts on this run: clock targets PASS
(CCLK skew 51.1 ps, LCLK 227.1 ps and 36.0 ps), layout PASS (61.8%, SLVT 1
of 81,981 cells), scan shift PASS (11,451 and 5,952 stages).

Top run r14
-----------

Run r14 is the placement of experiment r14 (placed quadrant views without
clock tree paths, the open clock gate removed), its tree on the routed
quadrant's views of run r10 (pins hung at 401.9 to 468.4 ps against a target
of 458.6 ps; 321 repair buffers, 12,591 hold buffers; -190.9 ps setup and
+7.5 ps hold after repair) and its global route (no overflow, 1,160 s at 3
threads).

.. code-block:: text

   5_2_route  12,530 s at 12 threads, 29.9 GB peak
              37,865 violations after the first iteration, 8,376, 6,718 and 727 after the next three,
              90 after the seventh, 4 after the 30th, 3 at the 64th and last
   finish and GDS  358 s (on the quadrant views and GDS of run r10v)

The three violations left are M2 spacing to the quadrant's obstructions at
x = 169.1 um (``wflit_in_data[981]`` twice, ``u_throttle/_00830_``). No ECO
was run on them.

.. image:: r14_javelin_routed.png
   :alt: The routed top of run r14, routing layers M2 to M7

Top sign-off (run r14)
----------------------

``signoff run signoff/javelin.toml -D variant=r14 -D quadrant_variant=r10v
--record`` (``-j 12``, about 40 minutes):

.. code-block:: text

   PASS  size, placement, design, bench 21 of 21, equiv, coverage, grid, parasitics, corners, gatesim,
         power, rtl, mutants, lvs 7 of 7, exceptions, sdc 38 of 38, drc 3 of 3, goals
   FAIL  structure    11 constant reg_rdata bits not listed; 272 listed vault command bits not found constant
   FAIL  crossings    272 unlisted (vault command bits 63:47 from the quadrant view, no clock); clock mux enable entry
   FAIL  electrical   slew: 159 pins over 320 ps at SS, worst 673.6 ps at u_write_path/wire31178/A; sclk port unbuffered
   FAIL  slack        setup f1/SS -287.0 ps (774 endpoints, crossbar lanes into u_quadrant0 desc_in_data)
                      hold f1/f2 SS -23.1 ps (71), FF -28.3 ps (239); shift setup -5.28 ns (1,032, link inputs)
                      output setup f1/SS -26.0 ps, output hold shift -234.8 ps (scan_out)
   FAIL  macros       lef/quadrant: routed with run r10's quadrant LEF, signed off with r10v's (12 obstruction layers)
   FAIL  ir           VDD 2.815%, VSS 2.719% (at most 2.3), at the write-buffer SRAMs
   FAIL  clocks       port skew CCLK_A 71.7 ps (at most 55.6); register clock slew 156.5 ps at TT (at most 60)
   FAIL  constrained  272 unconstrained endpoints (vault command bits 63:47)
   FAIL  routing      3 M2 spacing violations
   FAIL  levels       the quadrant's report says FAIL
   SIGNOFF FAIL javelin (not signed off): 19 passed

Power 345.2 mW at TT, 57,490 synthesized top cells, 1.59 m of wire. Every
miss stands in ``signoff/pending`` with its figure.

The project's own scripts on the top of run r14 and the quadrant of run r10v:

.. code-block:: text

   scan_shift: chains 0 to 8, every chain matches its list (chain 8: 11,484 stages), 282 s: PASS
   layout: channels 8.19 um (limit 12); SLVT javelin 0.0%, die 0.0% (4 of 408,873): PASS
   clock: FAIL CCLK_A insertion from cclk_a 826.2 ps, CCLK_B from cclk_b 822.9 ps (limit 590)
   clock: FAIL CCLK skew across the hierarchy 264.4 ps (limit 100); PASS within each quadrant 51.1 ps
   clock: PASS LCLK0 insertion 230.4 ps, skew 36.0 ps
   flat: f1 SS setup -328.3 ps (2,924), f1/f2 FF hold -31.5 ps, shift FF hold -50.5 ps; f2/shift SS setup +70.9 ps: FAIL
   ir: FAIL VDD 0.335% + 2.815% = 3.150%, VSS 0.318% + 2.719% = 3.037% (limit 3.0%)

The clock switch on the routed top's netlist first stopped for want of the
quadrant's Liberty (the script looks for the top's variant name in the
quadrant's folder unless ``QUADRANT_LIB`` is set); run again with the views
of run r10v:

.. code-block:: text

   clock_switch: shortest pulse 540.984 ps, in steady state 540.984 ps, bound 555.556 ps (half of CCLK_A)   [ss]
   clock_switch: shortest pulse 536.977 ps, in steady state 536.977 ps, bound 555.556 ps                     [ff]
   clock_switch: longest switch 5.45 cycles of CCLK_B (ss), 5.35 (ff), limit 8
   CLOCK_SWITCH FAIL (1038 short pulses at the quadrant pins, 0 other errors)

The tree's buffers stretch the high phase and shorten the low one by up to
15 ps at u_quadrant3, the pin furthest from the source (433 ps).

What this shows
---------------

- The top's clock is the main miss: its own registers sit up to 264 ps from
  the quadrants' and the insertion is 826 ps, so setup across the hierarchy
  (-287 ps at sign-off, -328 ps flat) and hold at the quadrant boundaries
  follow from it.
- Slew at the top (673.6 ps) is on long ``wire*`` buffers of the write path
  that the routed parasitics made worse than the tree's estimate.
- The top's IR drop is 2.8% against its 2.3% share, at the write-buffer
  SRAMs (R9).
- The routed ECO needs a machine without a second 30 GB job, or fewer
  worker threads; the threshold ECO serves where a few swaps suffice.

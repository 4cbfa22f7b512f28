Quadrant run r10 and top runs r10 to r13: both levels to GDS and sign-off
=========================================================================

The build folder was empty at the start, so both levels were rebuilt from the
committed flow. Run r10 is the quadrant from synthesis to GDS, with the
per-entry memory mapping of commit 18d4d24, its whole sign-off and its views.
Runs r10 to r13 of the top share one placement (run r10's) and differ in how
the tree is built and which quadrant views it is balanced against; run r13 is
the one routed and signed off.

Quadrant changes (run r10)
--------------------------

Two changes went into run r10 from the misses of run r6 (commit 0f6b62b):

- The flow repairs hold on the write-flit band inputs (``wflit_in_*``) 20 ps
  harder than sign-off asks, in the flow's constraints only. Run r6 missed
  hold in shift at FF by 6.4 ps on ``wflit_in_data`` (103 endpoints), where f1
  and f2 held 5.0 ps.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 10% apply to every ``repair_design``,
  global route's included. Run r6 missed the slew limit at 8 pins after
  routing, where the tree's repair had met it on estimated wires.

.. code-block:: text

   quadrant-synth: finished in 150 s
   quadrant-floorplan: finished in 60 s
   quadrant-place: finished in 471 s
   quadrant-cts: finished in 232 s      (578 hold buffers; setup +5.03 ps, hold +9.79 ps after repair)
   quadrant-grt: finished in 485 s      (no overflow)
   5_2_route   Elapsed time: 59:32      (0 violations after 40,416 in its first iteration; 29.5 GB peak, 8 threads)
   6_report    271 s

Placed, the quadrant has 76,452 cells and 17,404 flops at 58.2% utilization,
with CCLK at -61.6 ps (TNS -0.48 ns, 22 endpoints, the vault queues'
``entry_hit``) and LCLK at -29.4 ps with ideal clocks. No cell is SLVT.

The final step's GDS merge stopped on a duplicate macro: KLayout's DEF reader
reads every LEF in the DEF's folder, and the views written earlier from the
placed and tree databases had left ``quadrant.lef`` there. The merge passed
once they were moved away, and the final step now removes them first (commit
8f2fbf8).

.. image:: r10_quadrant_routed.png
   :alt: The routed quadrant of run r10, routing layers M2 to M7

The picture is the stream of run r10, M2 to M7 (``flow/picture.py`` with
``-rd gds=``).

Quadrant sign-off (run r10)
---------------------------

``signoff run signoff/quadrant.toml -D variant=r10 --record`` (107 minutes at
``-j 3``, beside the top's routing):

.. code-block:: text

   PASS  lvs, grid, equiv, crossings, parasitics, corners, power, bench, ir, routing,
         coverage, gatesim, drc, mutants, exceptions, clocks, constrained, sdc, ...
   FAIL  rtl          6 of 7 items passed
         fail pending/registers: nothing fails under the pending row quadrant:rtl:registers: remove the row
   OPEN  electrical   16 of 19 items passed
         fail slew/f1/SS: 5 pins over; worst g_vault[0].u_vault/u_queue/_17295__leaf6/ENA 0.3317 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
         fail setup/f1/SS: -0.006423 ns, ... same_address_q$_DFFE_PP_/QN to g_vault[3].u_vault/u_scheduler/_2396_/ENA;
              3 of 35884 endpoints miss
         fail hold/shift/FF: -0.004963 ns, core_rst_n to core_rst_q$_DFF_P_/D; 9 of 35837 endpoints miss
   SIGNOFF FAIL quadrant (not signed off): 23 passed; failed: rtl; open: slack, electrical

The per-entry memory mapping makes the register match pass (108 of 53,704
compare points rest on random cycles, the rest are proven), so the pending row
``quadrant:rtl:registers`` was removed. The write-flit hold miss of run r6 is
gone; the hold misses left are nine input ports that enter a register
directly in shift at FF (``core_rst_n`` -5.0 ps, ``config_floor`` -1.7 ps and
less). Setup misses at f1/SS on three endpoints (-6.4 ps) from a vault queue's
``same_address_q`` into a scheduler clock gate's enable, and the slew limit at
five split clock gates' ENA pins in vault 0's queue (331.7 ps). Slack at the
other corners and modes: setup f1 TT +146.4 ps, f2 SS +238.9 ps, shift SS
+392.7 ps; hold f1 and f2 FF +4.1 ps. IR drop 0.335% (2.35 mV), power 17.1 mW
at TT, 70,092 logic cells, 61.8% routed utilization.

The project's own scripts on the sign-off run's database and parasitics:

.. code-block:: text

   clock: note CCLK insertion from cclk (f1)                        293.8 ps (plan budget 250 ps)
   clock: PASS CCLK skew within the quadrant (f1)                        51.1 ps   limit 80 ps
   clock: PASS LCLK insertion from lclk (f1)                            227.1 ps   limit 350 ps
   clock: PASS LCLK skew (f1)                                            36.0 ps   limit 80 ps
   layout: PASS utilization (cells over core)                         61.8%   limit 58% or more
   layout: PASS SLVT share of quadrant                       0.0% (0 of 81981)   limit 35%
   scan_shift: chain 0 length 11451, chain 1 length 5952, every chain matches its list: PASS

The closing ECO (``make quadrant-eco``) was not run on run r10: its detailed
routing needs about 30 GB, and it could not run beside the top's.

Quadrant views: the tree's insertion
-------------------------------------

The views of the routed quadrant (each corner in a session of its own, from
the f1 constraints without ``set_driving_cell``) give ``cclk`` a clock tree
path of 226.0 ps (min) to 293.4 ps (max) at the slow corner. The views of the
tree database, written from placement parasitics, gave 142.7 ps to 177.7 ps:
116 ps less than the routed quadrant. A top balanced against the tree's views
clocks the quadrant pins 116 ps late, so the top's tree of run r13 was built
against the routed quadrant's views.

The placed view had clock tree paths from its unbuffered clock nets (``cclk``
322 ps, ``lclk`` 1,481 ps). The top's placement takes a macro's insertion off
its arcs while clocks are ideal, so the placed top read its link paths at
-564 ps. The abstract step now drops those paths from the placed view (commit
5133e2f); the top of these runs was placed before that change.

Top placement (run r10)
-----------------------

The top was synthesized and placed on the placed quadrant's views (before the
change above):

.. code-block:: text

   javelin-synth: finished in 105 s
   javelin-floorplan: finished in 98 s
   javelin-place: finished in 453 s
   core 337.2 x 506.2 um, utilization 62.0% (cells and taps 62.3%)
   cells 62341 flops 11494, LVT 25214 RVT 37127 SLVT 0
   setup CCLK_A WNS   -144.9 ps TNS   -15364.7 ps, 176 failing endpoints
   setup LCLK0  WNS   -564.1 ps (the placed view's lclk clock tree path, above)

The worst CCLK_A paths run from the stream arbiter's pick registers into the
vault stream queues' counters. Of the worst path's 1,200 ps, about 675 ps is
buffered wire (a pick register's QN at 219 ps of slew, four placement buffers
to the arbiter's logic, three more to the queue), so the path waits for
placement, not for RTL. The placement gate fails on 332 unconstrained
endpoints: 272 are the vault command bits that the specification ties to 0,
and 60 are SI pins whose predecessors in the chain are the 60 flops behind one
clock gate in the throttle (``u_throttle/_17511_``), whose enable synthesis tied
to a TIEHI cell. OpenSTA passes no edge through a clock gate whose enable is
held at 1, so the flow leaves those 60 flops untimed (their successors' SI pins
show as unconstrained); sign-off times them. A clock gate with a constant
enable is a synthesis left-over, not yet removed.

Top trees (runs r10 to r13)
---------------------------

Each run below builds the tree on run r10's placement; each takes 3 to 5
minutes. Arrivals are at the slow corner with placement parasitics and the
tree's M5 clock wire setting, except where marked.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - quadrant views
     - quadrant pins
     - hold buffers
     - setup after the tree
   * - r10
     - committed flow (the tree builder balances the quadrant pins)
     - tree (r10's 4_cts)
     - 580 to 617 ps, top registers 700 to 990 ps (platform clock RC)
     - 15,356
     - -244.4 ps
   * - r11
     - quadrant pins taken off before the tree and hung after it on the node
       that meets the top registers' mean less the view's insertion
       (commit 815dff0)
     - tree
     - 569.5 to 575.3 ps against a 585.9 ps target (registers' mean 763.6 ps)
     - 14,312
     - -223.0 ps
   * - r12
     - repair of slew and capacitance before hold (commit 3ed14ae)
     - tree
     - as r11
     - 14,313 (294 repair buffers, 116 slew and 19 cap violations)
     - -167.3 ps
   * - r13
     - as r12, nodes up to 160 um from the pin
     - routed (r10's 6_final)
     - 458.8 to 477.7 ps against a 470.1 ps target (registers' mean 763.5 ps)
     - 14,348 (304 repair buffers)
     - -167.3 ps, hold +11.8 ps

In run r11 the worst path after the tree was a crossbar lane register driving
the 64 fF wire over quadrant 2 to quadrant 3's ``desc_in_data`` at 773 ps of
slew; nothing repaired the top's nets after the tree, which run r12 mends. The
first tree of run r13 allowed nodes within 110 um of each pin; the outer
quadrants' pins then found none early enough and came 70 and 83 ps late.

About 9,400 of the hold buffers' first stages sit at scan inputs (SI): the
crossbar lanes (2,487 and 965 in the relays), the write buffers (649) and the
stream queues (349). The flow leaves ``scan_en`` free, so the shift paths
between neighbouring flops get hold repair against the tree's skew.

The top's own insertion is the open clock target. Run r13's register tree
reaches its registers at 713 to 856 ps (10th to 90th percentile; 600 to 962 ps
in all), the SRAM clock pins at 709 to 925 ps. Along the path to quadrant 3's
pin, the mux's output is at 120 ps; three repeaters carry the clock 250 um
from the south edge over quadrants 0 and 1 to the tree's root in the band (294
ps); the macro part of the tree, which holds the 167 clock gates, reaches its
third level at 408 ps. On the register side the tree builder puts about 110 ps
of delay buffers ahead of the register tree to match the gated branches, whose
gates drive trees of their own of up to three levels (the lane gates have 64
flops each). The spread among the top's registers, not the quadrant pins, is
what breaks the 590 ps and 100 ps targets. By unit (run r13, 10th to 90th
percentile):

.. code-block:: text

   crossbar lanes, behind their gates (4,064)     671 to 843 ps (min 632)
   crossbar lanes, free (288)                     774 to 826 ps
   crossbar relays, behind their gates (2,048)    781 to 869 ps
   stream arbiter, behind its gates (512)         698 to 753 ps (min 661)
   stream arbiter, free (380)                     763 to 806 ps
   throttle, free (1,400)                         769 to 810 ps
   write buffers, free (1,412)                    764 to 894 ps (max 962)
   write-flit registers (1,024)                   762 to 827 ps (max 931)

The gated branches start up to 140 ps before the free ones and the write
buffers' registers end 130 ps after them: the tree builder balances the gates'
own trees against the register tree only on average.

Top placement again (experiment r14)
------------------------------------

Run r13's netlist was placed again on the placed quadrant's views without
clock tree paths (commit 5133e2f), with the scan step removing the throttle's
clock gate whose enable is tied high (commit 08879d3). It is an experiment on
3 cores beside the top's routing, not routed:

.. code-block:: text

   scan: 1 clock gates with an enable tied high removed
   setup CCLK_A WNS   -182.0 ps TNS    -2457.1 ps, 75 failing endpoints   (run r10: -144.9 ps, -15364.7 ps, 176)
   setup LCLK0  WNS    -53.9 ps TNS    -4305.1 ps, 257 failing endpoints  (run r10: -564.1 ps)
   worst CCLK_A   -182.0 ps top              scan_out[8]
   worst CCLK_A   -101.3 ps top              u_quadrant0/desc_in_data[326]
   worst CCLK_A    -81.6 ps stream_arbiter   u_write_path/u_arbiter/g_vault[3].u_queue/count[0]$_SDFFE_PN0P_/D
   Warning: There are 272 unconstrained endpoints.                       (run r10: 332)

With ideal clocks ``scan_out[8]`` carries none of the tree's insertion, as in
run r7 (-110.0 ps there). The stream queues improve from -144.9 to -81.6 ps
and the total from -15.4 to -2.5 ns: the wrong link paths of the old placed
view had drawn the timing-driven placer's weight.

Its tree on the routed quadrant's views (345 s, 3 threads) needed 12,591 hold
buffers (14,348 in run r13) and 321 repair buffers, and left setup at -190.9
ps (run r13: -167.3 ps); the quadrant pins came at 401.9 to 468.4 ps against a
458.6 ps target, quadrant 0's 57 ps early, since the wire estimate runs high
over 142 um. Its global routing ended with no overflow (1,160 s at 3
threads). The placement is better and the tree is not, so the next top run
needs both this placement and work on the tree's spread.

Top detailed routing (run r13)
------------------------------

Detailed routing of run r13 started at 04:22 on 12 threads and was still
running when the session stopped, four hours later:

.. code-block:: text

   iteration      violations   time
   0              44,171       40 min
   1              10,781       49 min
   2               8,905       25 min
   3               1,664
   4 to 12        876 to 111   5 to 7 min each
   13 to 32       116 to 4     1 to 2 min each

Most violations of the early iterations were end-of-line keep-outs, shorts
and spacing on M2 to M4 in the band. The top has therefore no final database,
GDS or sign-off from this session, and no flat timing, IR sum, top scan shift
or netlist clock switch. Detailed routing of the top takes about four hours
at 12 threads on this placement, so the next session starts it first, from
experiment r14's placement, and closes the last violations by ECO.

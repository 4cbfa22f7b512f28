Run r22: the quadrant's edge abstract, lighter trunk legs and flat timing
=========================================================================

Run r21's sign-off left shorts over quadrant 1 on the trunk's wide M7 legs,
660 end-of-line violations against the obstructions that stood for the
quadrant's own wiring at its pin edges, a macros difference from the M6
obstruction that the top's routing LEF leaves out, and small setup, slew and
clock slew misses. Its flat timing, which had not finished, was run to the
end in this round. Run r22 is the top on quadrant r15w, which is quadrant
r15v with the new abstract and nothing else changed. Figures marked "global
route" use the global router's parasitics and are estimates.

Flat timing of run r21
----------------------

The project's flat script (commit f339d39, nine sessions on three cores,
53 minutes) on run r21 with quadrant r15v::

  mode   corner check    worst (ps)         TNS (ps)    failing
  f1     SS     setup         -67.4          -6708.2        338
  f1     FF     hold           -4.4             -9.7          5
  f2     FF     hold           -4.5            -10.4          5
  shift  FF     hold          -19.9           -282.5         57
  flat: FAIL, negative slack in 4 of 12 rows

The other eight rows are met. The setup miss is on the crossbar lanes into
the quadrants' ``desc_in`` pins. The hold misses, as the script's endpoint
lists name them, are the vault bank-closed inputs of the quadrants from the
top's input ports (5 in f1, worst -4.4 ps at
``u_quadrant1/vault3_bank_closed[1]``; 56 in shift, worst -12.9 ps there)
and the output ``link0_ready`` in shift (-19.9 ps). A trace of the worst lane path into
``u_quadrant2/desc_in_data[439]`` compared the top timed on the quadrant's
view with the same path timed flat:

.. list-table::
   :header-rows: 1

   * - term
     - view (ps)
     - flat (ps)
   * - launch clock at the lane register
     - 553.3
     - 553.3
   * - top data to the quadrant pin
     - 421.1
     - 420.6
   * - capture clock at ``u_quadrant2/cclk``
     - 228.0
     - 226.8
   * - setup arc (quadrant data plus setup less quadrant clock)
     - 380.0
     - 437.6
   * - slack
     - -8.3
     - -66.7

The quadrant's setup arc was rebuilt in a session of the quadrant alone and
matched the view to 0.01 ps. The 58.4 ps between the two is 39.9 ps of OCV
derate, which ``write_timing_model`` drops, 27.5 ps of input slew (the arc is
scalar, written at 0 ps, and the top delivers 92.8 ps), -9.7 ps for the slew
at the quadrant's clock pin, and 0.7 ps at the boundary. The view subtracts
the quadrant's clock insertion once and was written at SS with propagated
clocks. The flat miss is real: the lane register is clocked 120.9 ps after
the capture register, and its SDFHx1 drives 23.7 fF, so the data takes
421.1 ps to the pin against the 277.8 ps that the quadrant's constraints leave
the top.

``flow/javelin/flat_sizing.tcl`` sizes the top's drivers on the flat paths
(one drive step at a time in their own family, at most three steps and twice
the area) and checks hold at FF. On run r21, as a what-if on unchanged
placement and wires:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after 155 swaps
   * - setup f1 SS
     - -67.4 ps, 338 endpoints
     - -9.1 ps, 10 endpoints
   * - hold f1 FF
     - -4.4 ps, 5
     - -4.4 ps, 5
   * - hold shift FF
     - -19.9 ps, 57
     - -19.9 ps, 57

The swaps are 38 lane registers (SDFHx1 to x2 or x4), 87 buffers and 30
inverters. The worst left are clock-gating checks at enables in quadrants
2 and 3, whose paths hold no top cell that the stage may size; they were not
traced. The hold misses were there before any swap. The closing ECO now
takes the swaps and delays the hold misses at their top-level pins.

Derated views
-------------

The cause is mended where it arises: ``flow/quadrant/abstract.tcl`` now
searches the same design again with the derates after
``write_timing_model`` and gives every setup and hold check its derated
value (``flow/quadrant/derate_view.tcl``). Setup is written as a table over
the data pin's transition at 10, 40, 100, 180 and 320 ps, since the checks
bend below 100 ps (0.37 ps a ps at 10 to 30 ps, 0.14 above 200). With two
points the interpolation read up to 8.8 ps optimistic, with five 0.9 ps.
Hold keeps the fastest edge. A first version wrote the checks at one slew of
100 ps with a transition limit of 100 ps on each data input, which 1,192 of
2,080 lane pins exceed at the top, many on M7 over the quadrants where no
cell can stand. Run r21's top timed on quadrant r15v's views written so
(variant r15d), in f1:

.. list-table::
   :header-rows: 1

   * - check
     - old views
     - derated, setup over transition
     - flat
   * - lane path into ``u_quadrant2/desc_in_data[439]`` (92.8 ps edge)
     - -8.3 ps
     - -75.3 ps
     - -66.7 ps
   * - ``u_quadrant0/desc_in_valid[4]`` (314.7 ps edge)
     - +27.6 ps
     - -76.1 ps
     - -67.4 ps
   * - setup SS, worst and failing
     - -8.3 ps, 3
     - -76.1 ps, 98 pins
     - -67.4 ps, 338 registers
   * - hold FF
     - +9.8 ps
     - -0.2 ps, 1 pin
     - -4.4 ps, 5
   * - hold FF in shift
     - +7.2 ps
     - -3.5 ps, 4 pins
     - -19.9 ps, 57

The views read about 9 ps worse than flat on the lanes, because their clock
pins keep a 0 ps edge where the top delivers 33.7 ps. A view written in F1
has no arcs from ``sclk``, so the shift hold at ``link0_ready`` cannot show
on it. Each corner's view session takes about 265 s (the first version
509 to 681 s), and ``make quadrant-views`` runs the three side by side: the
three sessions of quadrant r15v side by side took 277 s and wrote views
identical to those written one at a time, and an abstract identical to
r15w's. The placed view, which CI writes, comes out byte-identical.

Run r21's closing ECO, stopped
------------------------------

``make javelin-eco`` on run r21 (variant r21e, 12 threads) read run r21's
sign-off parasitics and routing violations. Before the repair the session
read the sign-off's figures (setup -8.35 ps, hold +6.82 ps). The steps:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - register clock slew
     - one leaf driver, BUFx8 to BUFx10, for five register clock pins at
       72.5 to 74.7 ps at SS
   * - slew repair
     - 99 violations, 66 buffers, 4 resized
   * - setup repair
     - -6.9 ps to +18.9 ps on 5 endpoints, 5 threshold swaps
   * - hold repair
     - 4 buffers
   * - routing violations
     - 12 nets routed again, the two ``sclk`` legs and ``cclk_a``'s chain on
       the lighter rule
   * - nets to route again
     - 502, with 70 new cells

The first attempt was killed by the kernel for memory beside a sign-off
routing check. The second ran detailed routing: 28 minutes for its first
pass, which left 5,880 violations, and 25 minutes for its second, which left
2,336, at 30 GB. The router's passes cover the whole die even when few nets
are open, so the ECO costs about what the first hour of a full routing
does. It was stopped for run r22, whose new abstract makes run r21's
database a dead end. Its repairs are not proven to the end.

A dry run of the same ECO on run r21 (``ECO_DRY_RUN=1``: the edits are
written and nothing is routed) with the 155 swaps and two hold pins from the
flat lists showed the new steps to the edits: the swaps applied, one buffer
took ``u_quadrant1/vault3_bank_closed[1]`` from 6.8 to 17.6 ps of hold slack
on the view (4.4 ps short flat), and ``link0_ready`` was left short, since
one buffer took its f1 output setup slack to 1.5 ps. The shift hold miss at
the link ready outputs and their f1 output setup leave no room between
them at the top. 1,649 nets were opened for routing.

The whole abstract in the final database
----------------------------------------

``flow/javelin/pre_final.tcl`` gives the quadrant master the signed-off
abstract's obstructions back before the final database is written, and
removes the top's own M6 obstructions inside the quadrants. Applied to run
r21's final database (as r21m) and checked by ``signoff run --only
macros,routing``, the macros check found no difference, and the routing
check named 13 more shorts and spacing violations: top nets that jog from
M7 to M6 in quadrant 1's west strip (x 4.29 to 4.58 um, ``timestamp_gray``
and ``config_budget`` bits), where the old abstract obstructs M6 in full.
With the edge abstract the strip is obstructed only where the quadrant has
other nets' wiring, which the top's router sees.

Run r22 to global route
-----------------------

Run r22 is the flow of commits 2da527c and a7df65a from a fresh synthesis
on quadrant r15w, at 3 threads up to global routing. Quadrant r15w holds
r15v's files with the abstract rewritten by ``flow/quadrant/edge_abstract.py``
alone; the views step of the current flow, run on r15v, wrote the same LEF
and obstruction list byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - run r21
     - run r22
   * - synthesis, floorplan, placement
     - 130 s, 516 s (12 threads)
     - 111 s, 95 s and 598 s (3 threads)
   * - tree
     - 308 s
     - 362 s
   * - trunk rules
     - 282 nets on ``trunk_2s_w7``
     - 257 on ``trunk_2s_w7``, 25 legs on ``trunk_2s``
   * - M6 obstructions in each quadrant's edge strips
     - 159 (net-less, pins' own wiring among them)
     - 31 (other nets' wiring)
   * - hold buffers after the tree
     - 6,935
     - 6,848
   * - global routing
     - 1,241 s, 0 overflow
     - 1,649 s, 0 overflow
   * - setup repair at global route
     - -89.7 ps to +47.9 ps (222 endpoints)
     - -143.9 ps to +48.1 ps (263 endpoints, 115 resized, 20 buffers)
   * - hold buffers at global route
     - 269
     - 908 (804 endpoints at -18.0 ps, the write buffers' data registers)
   * - slew repair at global route
     - 556 violations, 260 buffers, 207 resized
     - 542 violations, 268 buffers, 194 resized
   * - flow setup and hold after it
     - +47.9, +14.3 ps
     - +47.3, +14.9 ps
   * - CCLK insertion from ``cclk_a`` and ``cclk_b``, skew across the
       hierarchy (clock target script, global route)
     - 578.9 and 571.5 ps, 89.8 ps
     - 578.5 and 584.5 ps, 83.6 ps

Run r22's detailed routing
--------------------------

Run r22 was detail-routed at 12 threads on cores 0 to 11 in 2 h 48 min
(peak 33.1 GB), against 2 h 48 min at 14 threads for run r21. The router's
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
     - 16
     - 23 (last)
   * - run r21
     - 40,203
     - 9,056
     - 7,189
     - 1,364
     - 759
     - 667
     - 665
     - 678
   * - run r22
     - 39,556
     - 8,399
     - 6,825
     - 924
     - 166
     - 51
     - 3
     - 3

The 660 end-of-line violations of run r21 are gone with the pins' own
wiring in the abstract, and so are the shorts over quadrant 1: no trunk leg
shares a track, and nothing reaches the quadrants' M6 supply pins. The three
left are spacing violations to the keep-out's routing obstruction at its
west edge (x 169.1 um: one on M6, ``net23286``, and two on M2), the class
that run r21 left as well. They stood from iteration 16, so the last seven
passes, about 15 minutes, changed nothing.

Final database and the first sign-off checks
---------------------------------------------

Final and GDS took 330 s. ``pre_final.tcl`` added 32 obstructions of the
signed-off abstract to the quadrant master (the interior rectangle and the
31 shapes in the strips) and removed the top's 128 M6 obstructions inside
the quadrants. ``signoff run signoff/javelin.toml -D variant=r22 -D
quadrant_variant=r15w --only macros,routing,lvs`` (14 jobs, 13 minutes)::

  FAIL  macros   11 of 12 items passed
          fail pending/lef/quadrant: nothing fails under the pending row
  FAIL  lvs       7 of 8 items passed
          fail pending/shorts: nothing fails under the pending row
  FAIL  routing   5 of 12 items passed
          fail rules/Metal_Spacing/M2: 2 ... at 169.121 203.733 um, ... 169.121 308.835 um
          fail rules/Metal_Spacing/M6: 1 ... net23286 ... at 169.097 225.804 um

.. list-table::
   :header-rows: 1

   * - check
     - run r21
     - run r22
   * - macros
     - one difference, the M6 obstruction
     - none (the pending row is left with nothing under it)
   * - LVS
     - 1 short joining VDD, VSS and two trunk nets over quadrant 1
     - clean
   * - routing
     - 7 shorts, M7 and M6 shorts and spacing over quadrant 1, 1 M3 short,
       4 spacing violations at the keep-out's west edge
     - 3 spacing violations at the keep-out's west edge (2 M2, 1 M6)

A second subset, ``--only parasitics,slack,clocks,electrical`` (6 jobs,
beside a CI rehearsal), on the quadrant views of r15w, which hold no derate:

.. list-table::
   :header-rows: 1

   * - check
     - run r21
     - run r22
   * - setup f1/SS
     - -8.3 ps, 3 endpoints
     - -34.2 ps, 9 of 30,810 (127.6 ps in all), worst
       ``u_quadrant0/desc_out_valid[7]`` into a crossbar relay
   * - hold, f2 and shift setup
     - met
     - met
   * - slew at SS
     - 423.5 ps, 28 pins
     - 450.9 ps, 45 pins (``wire31499/A``); 9 at TT and FF
   * - register clock slew at TT
     - 60.5 ps at 2 pins against 60 ps
     - 47.8 ps, met (the clocks check passes but for its emptied pending
       row)

These are what the closing ECO is for; it was not run on run r22. The
pending rows that nothing fails under are removed. The strip jogs that
the old abstract made into violations (run r21m above) do not appear, since
the strip is now obstructed only where the quadrant has wiring.

Not done in this round
----------------------

- The rest of run r22's sign-off (DRC, IR, the function and structure
  checks and the rest) and the project's scripts on it, for want of time in
  the session; its closing ECO was not run either.
- The routed ECO to the end on any run, and ``make signoff`` from a clean
  clone, which is the first run to bring the derated views, the flat lists
  and the ECO together.
- The three spacing violations at the keep-out's west edge, which routing
  leaves in every run; the ECO routes their nets again.
- The views' clock pins keep a 0 ps edge, and a view written in F1 has no
  shift-mode arcs, so ``link0_ready``'s shift hold (-19.9 ps flat) shows only
  in flat timing. One buffer there took its f1 output setup slack to 1.5 ps
  on the view.

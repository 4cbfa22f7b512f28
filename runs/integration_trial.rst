Integration trial of the hand-off views (first round)
=====================================================

The trial reads the hand-off views as a new integrator would, from
doc/integration.rst alone, with ``tests/integration_trial/run.sh HANDOFF OUT``.
Each part runs in a fresh session: OpenROAD on the LEFs, with a link of the
top's netlist on the abstracts; KLayout on each GDS, against the kit's cell
layouts and the LEF outline; OpenSTA on each Liberty view and on the top,
once on the quadrant's Liberty view and once flat, in every mode and corner.
The script stops with a failure on a missing file, a session error, a missing
report line, or a failed check.

The release's views did not exist yet, so this round ran on three folders:

.. list-table::
   :header-rows: 1

   * - folder
     - what it held
     - result
   * - stand-in
     - quadrant r15v's views alone, copied under the names that the notes give
     - every quadrant part passed (LEF 329.616 x 66.690 um, GDS equal to the
       kit in all 167 cells, Liberty at the kit's three corners with the
       LEF's pins); every top part failed as missing, exit 1
   * - provoked failure
     - the stand-in without ``quadrant_typical.lib`` and with
       ``quadrant_fast.lib`` cut short
     - ``FAIL: liberty_typical: missing quadrant_typical.lib`` and
       ``FAIL: liberty_fast: the session exited with 1`` (a Liberty syntax
       error), exit 1
   * - matched pair
     - top r14 from an earlier ``make handoff`` with quadrant r10v, the pair
       that r14 was built on
     - everything loaded; timing below; 19 failed checks, listed in the
       findings

Timing of the matched pair, worst slack in ps (failing endpoints), on the
quadrant's Liberty view and flat (``quadrant.v`` in each copy, the
quadrant's SPEF and its own crossing exceptions in each copy, SPEF read with
``-reduce``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - view setup
     - view hold
     - flat setup
     - flat hold
   * - f1, SS
     - -287.0 (782)
     - -23.1 (71)
     - -257.6 (1,552)
     - -100.9 (567)
   * - f1, FF
     - +129.1
     - -28.3 (239)
     - +122.0
     - -71.3 (1,049)
   * - f2, SS
     - +70.9
     - -23.1 (71)
     - +71.9
     - -100.9 (576)
   * - shift, SS
     - -5,234.1 (1,040)
     - -200.8 (30)
     - +71.9
     - -130.7 (212)

The view reproduces run r14's sign-off (setup -287.0 ps at f1/SS, hold
-28.3 ps at FF on 239 endpoints). Hold on the view is 43 to 78 ps
optimistic, because each output arc of the quadrant's view has one delay
table and no early value. Shift on the view is not meaningful: the views are
written in F1, so the link registers are clocked from ``lclk``, while in
shift the quadrant clocks them from ``sclk``. Flat, the same inputs meet
setup by 4.2 ns. Followed literally, the notes' flat recipe gave -823.9 ps
of setup and -486.3 ps of hold, because it left out the quadrant's own
crossing exceptions; the project's flat script applies them.

Findings and what was done
--------------------------

The trial's 29 findings (corner names, file names, memory of a flat
session, obstructions that stop short of the outline by 0.4 to 0.5 um, the
keep-out marker on layer 31/0, inputs without arcs, port budgets that land on
a macro's clock pin in plain OpenSTA, and others) are kept with the trial's
output. These changed the notes in this round: the mapping of ``slow``,
``typical`` and ``fast`` to SS, TT and FF; the flat recipe with the
quadrant's exceptions, its memory and run time; hold and shift to be timed
flat; and the expected unconstrained endpoints of run r14.

Open, and listed:

- The die GDS draws every kit cell that the quadrant also uses twice. On
  run r20's ``6_final.gds``, ``INVx1_ASAP7_75t_R`` holds 102 shapes where
  the kit and ``quadrant.gds`` hold 51, and ``SDFHx1_ASAP7_75t_L`` 598
  against 299; ``DFFHQNx1_ASAP7_75t_L``, which only the top uses, matches
  the kit (226). The flow's merge reads the quadrant's stream, whose kit
  cells carry the same names, into cells already read from the kit. The
  masks are unchanged, but pins and labels are doubled. The fix is to merge
  the quadrant with its kit cells as empty references.
- The die abstract of run r14 leaves a 0.517 um strip open along its north
  edge, and the quadrant's a 0.445 um strip along its south edge.
- In plain OpenSTA the SDC's search for the register nearest the mean
  counts the quadrants' and SRAMs' clock pins, so the LCLK budgets on the
  views are placed at ``u_quadrantN/lclk`` itself.

Second round, on run r20's hand-off
-----------------------------------

``make handoff`` wrote 26 views from run r20 and quadrant r15v (MANIFEST at
commit 9eb28e3, with the run's records not yet committed), and the trial ran
on them at SS only (``CORNERS=slow``, 6 threads, about 25 minutes). Worst
slack in ps, failing endpoints in parentheses:

.. list-table::
   :header-rows: 1

   * - mode
     - view setup
     - view hold
     - flat setup
     - flat hold
     - unconstrained, view and flat
   * - f1
     - -84.2 (155)
     - +30.3
     - -57.6
     - -42.0
     - 0, 0
   * - f2
     - +37.9
     - +30.3
     - +38.8
     - -40.9
     - 0, 0
   * - shift
     - +37.9
     - +30.3
     - +38.8
     - -53.3 (80)
     - 11,035, 75,487

The view reproduces the top's sign-off at f1/SS (-84.2 ps). Flat, hold at
SS misses by 40.9 to 53.3 ps where the view meets it by 30.3 ps, the same
optimism of the view as in the first round. The project's flat script
times hold only at FF (+3.3 ps in f1 and f2 on run r20), so it does not
show this: a weakness of that script, listed. Flat setup at f1/SS reads
-57.6 ps here and -133.5 ps in the project's script; the two differ in how
they reduce the SPEF and place the port budgets, and the difference was not
traced. In shift the trial's plain OpenSTA session read
``javelin_shift.sdc`` without the error that stops the project's flat
script. The unconstrained endpoints in shift are the link-side registers,
whose link clocks the shift constraints hold low. The die GDS failed the
kit-cell comparison in 167 cells, the doubled shapes above.

The flat hold misses at SS were traced afterwards to ``read_spef -reduce``,
which the trial used. Reduced, the quadrant's side of a boundary net is lost:
at ``vault0_bank_closed[10]`` of quadrant 0 in shift at SS, the driver
``input3574`` saw 0.4 fF reduced and 31.0 fF read in full, and hold read
-53.3 ps (the trial's figure) against +92.4 ps. The project's flat script,
now timing hold at SS, TT and FF and reading the SPEF in full, measured
+19.7 ps (f1, f2) and +28.9 ps (shift) at SS on run r20. The integration
notes now say to read the SPEF in full. The flat setup at f1/SS also
differs (-57.6 ps reduced, -133.5 ps in full); that difference was not
traced.

Third round, on variant r28w's hand-off
---------------------------------------

``make handoff`` wrote 26 views from top variant r28w and quadrant r26w
(MANIFEST at commit 49ad60a, clean), and the trial ran on them at SS only
(``THREADS=6 CORNERS=slow``, 1,285 s). Worst slack in ps, failing endpoints
in parentheses:

.. list-table::
   :header-rows: 1

   * - mode
     - quadrant netlist setup, hold
     - top on the view, setup, hold
     - top flat (SPEF reduced), setup, hold
     - unconstrained (quadrant, view, flat)
   * - f1
     - +2.7, +21.6
     - -13.3 (1), +25.3
     - +16.3, -47.5 (24)
     - 0, 0, 0
   * - f2
     - +238.6, +21.6
     - +120.4, +25.3
     - +121.4, -49.3 (24)
     - 0, 0, 0
   * - shift
     - +398.5, +27.9
     - +120.4, +36.3
     - +121.4, -65.7 (24)
     - 14,885, 11,035, 75,483

The quadrant alone reproduces its sign-off at f1/SS (+2.7 ps), and the view
the top's (-13.3 ps on the reset path into quadrant 3). The flat hold misses at SS come from the trial's reduced
SPEF, as in the second round; the project's flat script, which reads it in
full, meets hold at SS in every mode on r28w (+21.6 ps and more).

The trial failed on five items:

- ``layout_quadrant: metal_outside_obstruction is 428``. The quadrant's edge
  abstract leaves M6 open in 0.5 um strips along the west and east edges,
  where each M6 pin shape covers its own net's wiring. A KLayout session on
  the hand-off's ``quadrant.gds`` and ``quadrant.lef`` found all 428 pieces
  (4.558 um2) inside the LEF's M6 pin shapes and none outside them, so the
  check counted the pins that a router is meant to reach. ``layout.py`` now
  counts drawn metal outside both the obstructions and the pin shapes of its
  layer. Run alone on the same views it gives 0, and 1 with the M6 shapes of
  the ``lclk`` pin taken out of a copy of the LEF.
- ``unconstrained_endpoints`` in shift: 11,035 on the top's views and
  75,483 flat (the second round had 11,035 and 75,487), and 14,885 on the
  quadrant's netlist, among them outputs such as ``desc_out_data``,
  ``wflit_out_data`` and ``scan_out[1]``. The second round traced the top's
  to the link-side registers, whose link clocks the shift constraints hold
  low. The quadrant's are 13,400 scan inputs, 1,216 data inputs and 269
  outputs, and 399 of 400 sampled scan inputs sit behind a clock gate. Scan
  enable holds every gate's SE at 1 in shift, and OpenSTA passes no clock
  edge through a gate whose SE is held at 1. A plain session with the SE
  pins set to 0 by case analysis read none. The trial's sessions do not do
  this, and stay listed; the project's flat script does it now, and the
  integration notes say how.

The trial was not run again after the change to ``layout.py``.

Fourth round, on variant r28x's hand-off
----------------------------------------

``make handoff`` wrote variant r28x's views with quadrant r26w (MANIFEST at
commit 611ed15, with the variant's records not yet committed), and the
trial with the corrected layout check ran on them at SS (1,392 s). Every
figure of the table above came out the same, and the quadrant's layout
check passed (``metal_outside_obstruction`` 0). It failed on the four
counts of unconstrained endpoints in shift (14,885 on the quadrant's
netlist, 11,035 on the top's views with and without reduction, 75,483 flat),
because its sessions did not hold the clock gates open.

``timing.tcl`` now opens every clock gate in its shift sessions, as the
integration notes say, and counts the warnings that each opened SE pin gives
against scan enable apart from the others. Run again in shift alone
(``MODES=shift CORNERS=slow THREADS=5``, 451 s), the quadrant's netlist read
no unconstrained endpoint (hold +21.6 ps, 1,129 gates opened) and flat none
(hold -70.5 ps on 24, the reduced SPEF's). The top on the quadrant's views
still read 1,044 (541 gates opened): ``link0_ready`` to ``link3_ready``, the
odd ``scan_out`` ports and the quadrants' link pins, which the views, written
in F1, clock from ``lclk`` where shift holds it low. Those two items failed,
and are the views' shift-mode arcs that the README lists.

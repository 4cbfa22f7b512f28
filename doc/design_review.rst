Design review
=============

The plan was reviewed against the requirements before design work started, and
again later from the plan alone. Each row below is a fault that was shown with a
concrete case, the fix that the specification carries, and the test or run that
covers it, with its result and the commit that it ran on.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - One descriptor a cycle per source-to-destination channel. A link
       reading only from the four vaults of one quadrant offers 1.11
       descriptors a core cycle in F1 and is held to about 900 permille.
     - high
     - Every channel has two lanes, chosen by ``local_vault[0]``, so two
       descriptors to different vaults pass each cycle.
     - Bench run ``test=workload`` (its pair part: one link round-robin over
       the four vaults of one quadrant, acceptance). Passes (1,000 permille) at commit 3dfc289.
   * - R2
     - Deadline order reorders one link's same-address requests: a write in a
       long-budget class followed by a read in a short-budget class issues the
       read first once it is urgent, and the read returns stale data.
     - high
     - A same-address term blocks every younger entry from the same link until
       the older one issues; blocked entries take part in neither select, and
       equal deadlines go to the older entry.
     - Pick-pipeline model (order property); bench run ``test=order``. Both pass at commit 3dfc289.
   * - R3
     - A link reset in mid-write leaves the dispatch holding a header with a
       slot and two flits written. The link hangs, or the next write completes
       the old one and the slot is never freed.
     - high
     - The link reset, synchronized into the core clock, aborts the held write
       and returns its slot.
     - Bench run ``test=link_reset``: link reset at each flit of a write,
       then traffic checked. Passes at commit 3dfc289.
   * - R4
     - A core reset splits a write packet: after the reset the ingress decodes
       the third data flit as a header.
     - high
     - The ingress packet counter is reset only by the link reset, and the rest
       of a write cut by a core reset is discarded.
     - Bench run ``test=core_reset``: core reset at each flit of a write. Passes at commit 3dfc289.
   * - R5
     - An asynchronously asserted reset reaches synchronous-reset D inputs
       untimed, and a ready flop still shows 1 after assertion, so a transfer
       completes while the logic behind the port is in reset.
     - high
     - Every reset is asserted and released on its own clock through a
       synchronizer. ``link_ready`` and ``reg_ack`` are low in every cycle in
       which the logic behind them is in reset. The minimum reset length counts
       the assertion latency.
     - Bench assertion in every run; ``test=resets`` at the minimum length,
       each reset alone and together, from a random start. Four-state reset
       simulation. The bench runs pass at commit 3dfc289. The four-state simulation of the whole design has not run.
   * - R6
     - Gray buses allowed a whole source period of skew, so the core domain
       could sample a pointer two steps ahead and pop an unwritten entry.
     - high
     - Gray pointers, the Gray timestamp and handshake data are bounded by
       ``set_max_delay`` 0.5 ns with ``-ignore_clock_latency``, pointer flops
       next to the first synchronizer stage.
     - ``signoff run --early`` at both levels in CI (sdc and constrained
       checks against the locked bound). Runs in CI from commit 5b0ad67. The
       whole sign-off of the routed quadrant of runs r6 and r10 passes sdc,
       constrained and exceptions with the bound in every mode (run r10: 34,
       26 and 3 items). The top's whole sign-off has not run (run r13 was in
       detailed routing at 4 violations when the session stopped).
   * - R7
     - Credits returned across the top to the source dispatch make the refill
       loop 4 to 6 cycles, so a link alternating between two vaults falls
       below a flit per cycle.
     - high
     - Credits are kept at the top's crossbar lanes; the refill loop is three
       cycles and a pair carries ``QUEUE_DEPTH``/3 commands a cycle.
     - Bench run ``test=workload``: its hot-vault part (vault issue rate)
       and its pair part (two vaults alternating). Both pass at commit 3dfc289 (hot vault 1,000 permille).
   * - R8
     - At the slow corner the mux and tree cells fall about 10 ps slower than
       they rise, so the low phase at every quadrant ``cclk`` pin is shorter
       than 555.6 ps in every F1 cycle.
     - medium
     - The mux ends in a balanced inverting stage and the tree uses inverter
       pairs. The routed-netlist simulation reports the shortest steady-state
       pulse; a residual from the tree alone is a listed miss with its figure.
     - Clock-switch simulation on RTL and on the routed netlist with SDF.
       The RTL simulation passes (shortest pulse 555.556 ps, longest switch
       5.30 cycles over six seeds at commit 3e095e1). On the
       netlist with SDF the shortest steady pulse at a quadrant ``cclk`` was
       514.2 ps at SS and 521.5 ps at FF in run r5 (the tree builder's buffer
       tree, placement parasitics) and 541.0 and 537.0 ps routed in run r14.
       The bound equals half the source period, so only a tree with no
       rise-to-fall difference meets it. The trunk's inverter pairs gave
       546.9 and 541.4 ps (run r15g), and RVT pin inverters 550.8 and
       548.7 ps (run r16), both at global route: three attempts. The top of
       variant r28w, routed, gives 553.1 ps at SS and 543.8 ps at FF, a
       listed miss. Each threshold step of the ten trunk cells that the
       quadrant pins share was measured alone at both corners, and no set of
       them lengthens the pulse at both enough to reach run r21's 554.2 and
       544.4 ps, so the residual needs a change of the trunk's cells.
   * - R9
     - The 32 SRAMs draw 96 mW in the band's west part; at a 40 um bump pitch
       the drop is 3 to 6%.
     - high
     - The SRAM groups are spread, bumps start at a 30 um pitch, and the 3%
       limit is shared as 0.7% quadrant and 2.3% top.
     - Sign-off ir at both levels and the project's sum check. The quadrant
       drops 0.375% (sign-off of run r2), 0.308% (run r6), 0.335% (run
       r10, and the same in run r10v) and 0.298% on VDD, 0.312% on VSS (run
       r15v). The top drops 2.815% on VDD and 2.719%
       on VSS (sign-off of run r14), over its 2.3% share, worst at the
       write-buffer SRAMs; the sum check gives 3.150% and 3.037% against
       3%, a listed miss. The top's sources are
       12 um bump pads, three points each on the M9 strap below them. The
       drop sat in the via stacks under the SRAMs (four V6 cuts at each
       crossing of the 23 um M7 lattice) and on the quadrants' M6 straps
       at their centre line, where sign-off counts each quadrant's current
       and the nearest VSS M7 strap was 11.5 um away. M7 straps over the
       SRAMs at 5.76 um and M7 straps in VDD and VSS pairs with one pair on
       that line took the drop from 2.86% and 2.70% to 1.11% and 1.75%,
       solved on run r15's placement with run r14's sign-off power
       (experiments p0 to p2). Routed with that grid, run r20's sign-off
       drops 1.81% on VDD and 2.00% on VSS, and the sum check gives 2.11% and
       2.31%; met.
   * - R10
     - The named storage alone is about 7,900 scan flops, so the quadrant
       needs about 5,000 um2 of cells, and the band's west part was 84% full
       before hold buffers.
     - medium
     - Areas come from flop counts; SRAM clock pins are clocked ahead of their
       writers; link inputs are captured on the falling edge.
     - First synthesis (cells and flops per unit), floorplan and placement
       runs (utilization, band density), hold-buffer count after the first
       hold repair. First synthesis and placement done (run q1, the record "First placement of both levels"). Hold buffers in the quadrant: 10,916 in run r1 (chains stitched before the tree), 2,545 in run r2 (chains restitched along the tree's leaves, split-gate tree, 10 ps margin), 471 in run r6; at the top 1,328 after the tree in run r1, with SRAM clock pins hung on leaf buffers, and 1,559 in run r6; 578 in the quadrant of run r10, 14,348 at the top of run r13 after the tree, most of their first stages at scan inputs between neighbouring flops, and 12,591 at the top of run r14, which routed with 3 violations left after 64 iterations (the record "Quadrant ECO r10v and top run r14: both levels to GDS and whole sign-off"), and 7,184 and 6,770 at the top of runs r15 and r15g on the new trunk (the record "Quadrant run r15 and the top's clock trunk"). The SRAMs' clock pins have a buffer each since run r15; their lead over their registers is -12.7 to 74.9 ps at global route (run r15g), outside the planned 40 to 60 ps. The band's density after routing is not measured.
   * - R11
     - 576 vault pins on a 33 um edge exceed the 343 slots of M4 at two-track
       spacing.
     - medium
     - The quadrant grows to about 40 um, and vault pins use M4 and M6 at
       one-track spacing.
     - Floorplan run with pin placement and the project's floorplan check of
       pin sides and layers. Floorplan with pin placement done (run q1); the floorplan check passes on runs r1, r2 and r6 and in the CI rehearsal of commit 5133e2f, whose quadrant flow is run r10's (every pin on its edge, layer and track, none closer than one track); the routed quadrant of run r10 has 0 routing and DRC violations.
   * - R12
     - With one flit staged per vault and no reservation, streams gap under
       load; reading four in five as data flits alone put the write-data ports
       at 89%.
     - medium
     - Each vault port holds two flits, and the top arbitrates flits each cycle
       with the emptiest vault first; a stream starts only with two flits or
       its whole remainder held. Four in five counts every flit (71% port load
       in F1).
     - Bench runs ``test=workload`` and ``test=bursts`` (write
       acceptance) and the no-gap check in every run. Pass at commit 3dfc289 (900 permille, no gap).
   * - R13
     - Eight data FIFO entries are shallower than the pointer round trip, so
       ready drops in bursts.
     - medium
     - The data FIFO has 16 entries, derived from the round trip in the
       specification's section Crossings.
     - Bench runs ``test=bursts`` and ``test=f2``: write bursts at several
       clock phase offsets. Pass at commit 3dfc289.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A write issues and leaves the queue, which unblocks a same-link read of
       the same address. The read issues in the next cycle while the write's
       data waits behind an earlier stream, so the vault returns the old value.
       Writes can also pile up without bound waiting for data.
     - high
     - An issued write stays outstanding until its last beat leaves the vault
       port and blocks same-link same-address entries meanwhile. At most
       ``WRITE_LIMIT`` (4) writes per vault are outstanding; further writes
       wait.
     - Message model (data property); bench run ``test=order``. Model and bench pass at commit 3dfc289.
   * - S2
     - A core reset in the middle of a write stream leaves the vault controller
       with a partial write, which it completes with the next write's beats.
     - high
     - Every vault command carries ``abort`` in the first cycle after a core
       reset, and the controller discards writes whose data is incomplete.
     - Bench run ``test=core_reset``: core reset at each beat of a stream.
       Passes at commit 3dfc289.
   * - S3
     - With fixed four-cycle phases, a source with free phases and a port with
       free phases may share none, so an idle vault waits with capacity free at
       both ends.
     - medium
     - No fixed phases: each vault port holds two flits and the top allocates
       flits each cycle (one read per source buffer, one flit per quadrant
       port), emptiest vault first.
     - Bench runs ``test=workload`` and ``test=bursts`` (acceptance and
       the no-gap check). Pass at commit 3dfc289.
   * - S4
     - After a link reset alone the link's copy of a class budget returns to
       its reset value while the register keeps the programmed one, and a
       reset in mid-handshake can leave one side waiting.
     - medium
     - Either reset restarts both sides of the handshake and resends every
       budget; ``link_ready`` stays low until the transfer completes.
     - Bench run ``test=resets`` (budget after each single-domain reset, seen
       in deadlines). Passes at commit 3dfc289.
   * - S5
     - An urgent read blocked by an older same-address write cannot get the
       write issued, because the write competes with its own late deadline.
     - medium
     - A blocker takes the earlier of its own effective deadline and the
       blocked entry's deadline for deadline order and urgency; misses count
       against each request's own deadline.
     - Pick-pipeline model; bench run ``test=order``. Model and bench pass at commit 3dfc289.

Findings from the first unit runs
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - U1
     - The vault port frees a flit place only when the flit has played out,
       so the flit credit loop has no slack: a credit seen at the top in cycle
       *X* gives a flit at *X* + 3, exactly when the port needs it, and any lost
       arbitration gaps the stream. Random writes from four links at 71% port
       load gapped 314 streams in 1,000, by up to 6 cycles.
     - high
     - A four-beat serializer in each vault port; a place frees when its flit
       enters the serializer. The stream rule and arbitration guarantee no
       gap by construction.
     - Write-path unit run of 1M random cycles at 71% and 80% port load (zero
       gaps); the bench's no-gap check in every run. Zero gaps in 1M cycles at 71% and 80%, and the bench passes, at commit 3dfc289.
   * - U2
     - With one SRAM read per source buffer per cycle and in-order streams per
       vault, the write path saturates near 662 permille of port load
       (head-of-line blocking), which holds write acceptance near 745 permille
       against the required 800.
     - high
     - Each source buffer reads one flit from each SRAM half (SRAMs 0 to 3 and
       4 to 7) per cycle; each quadrant port still takes one flit per cycle.
     - Write-path unit run at 71% and 80% port load (carried load); bench
       ``FIGURE write_accept_permille``. Carried 712 permille at 71% offered and 798 at 80% (write-stream unit run); bench 900 permille, at commit 3dfc289.
   * - U3
     - The first synthesis gave about 76,000 cells per quadrant against the
       planned 26,000, and 94,700 with the flow's unmapped synthesis, above
       the 78,000 that the planned size allows. Most of it is enable muxes in
       front of flops (data FIFO, flit buffers, queue entries, crossbar lanes).
     - high
     - Clock gating of every bank of eight or more flops with a common enable
       at synthesis (an ICG each, its SE on ``scan_en``). ``QUEUE_DEPTH``
       stays at 2: a depth of 1 comes nearer the planned size but brings back
       R7, since a pair then carries 0.33 commands a cycle, and fails the
       bench's pair and same-address runs.
     - Synthesis counts, buffers and ties aside, at commit 881bb8c: quadrant
       69,980 logic cells with 166 gates (97,511 before), top 46,092 with 134
       gates (against 51,000). The sign-off size check is still to run on the
       routed databases.
   * - M1
     - Found by the message model. The specification counted the descriptor
       FIFO alternation *k* from the last link reset only, while a core reset
       restarts the dispatch at FIFO 0. After an odd number of descriptors on
       a link, a core reset leaves the two sides on different FIFOs, so the
       link deadlocks or two same-address requests issue out of order.
     - high
     - A core reset also restarts *k*, as the RTL already did.
     - Message model passes with the fixed rule (commit d3ea9f1). Bench run
       ``test=core_reset``, its last three rounds (core reset alone, every
       link reset, both), each after an odd number of headers on every link:
       a lone read issues within 40 core cycles, then a write and a read of
       one address stay in order. Passes.
   * - M2
     - Found while writing the pick model. An entry written in the cycle in
       which its link's same-address write issues was not blocked by that
       write, because the write left the queue and entered the
       outstanding-write table in the same cycle. A read written then could
       issue ahead of the write's data and return the old value.
     - high
     - Such an entry sees the issue: it is blocked through the place that the
       write left until the outstanding-write table holds the write.
     - RTL at commit 2d6efcc. Pick model passes (5,186,633 states) and fails
       in three cycles with the old rule. The top-level bench passes on the
       RTL; a bench run aimed at the exact cycle is not written yet.

Review of later changes
-----------------------

The changes made after the plan were reviewed from the requirements, the plan,
the specification and the RTL alone, by working cases through them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - Scan shift with clock gates. The shift constraints hold ``scan_en`` at
       1, which holds every gate's SE pin at 1, and OpenSTA then passes no
       rising edge through the gate. On a small netlist the path from a gated
       flop to the next scan input was untimed.
     - high
     - The flow's constraints leave ``scan_en`` free, so placement and repair
       time the shift paths through the gates. The sign-off timer times
       registers behind a gate whose enable is held, so the shift constraints
       keep ``scan_en`` at 1.
     - Sign-off timing in mode ``shift`` of each routed level.
   * - L2
     - The four flit places of each vault port (U1) add 4,096 flops to a
       quadrant. At 58% utilization the quadrant needs about 19,000 um2 of
       outline against the plan's 8,880, so the plan's die and keep-out
       figures no longer follow.
     - medium
     - The specification derives the outline from the placed cell areas.
     - Placed quadrant in run r1: 328.9 x 66.7 um at 58.2%.
   * - L3
     - The least delay from a write's command to its first beat was given as
       two cycles in the command format and as 11 in the write-stream section.
     - low
     - The number is given once, under the write streams.
     - Specification text.
   * - L4
     - The vault queue's one-cycle-later deadline inheritance and registered
       urgent flags were worked through R2 and the urgent-blocker case cycle
       by cycle. No fault was found: the blocker inherits two cycles after the
       urgent read's write, a read issues two cycles after the write's last
       beat, and the pick loop is still the only one-cycle loop.
     - none
     - None needed.
     - Pick model (5,186,633 states, passes). A directed vault run of the four
       cases passed, but it is not part of the repository's bench.
   * - L5
     - Descriptor lanes across the band. The top's first placement (run r1,
       ideal clocks, slow corner) misses setup by up to 322 ps on 1,262
       CCLK_A endpoints, all of one shape. In the worst, lane
       ``g_source[0].g_quadrant[2].g_lane[1]`` drives ``push_ready`` (160 ps
       from the clock), which reaches quadrant 0's ``desc_out_ready[5]`` after
       388 ps of wire and buffers. The dispatch turns it into
       ``desc_out_valid[6]`` in 384 ps, and 600 ps of wire, buffers and lane
       logic later it arrives at ``send_data[31]`` of lane
       ``g_source[0].g_quadrant[3].g_lane[0]`` at 1,375 ps, against 1,054 ps
       required. A lane that crosses the band spans 215 to 365 um, so
       wherever its registers are placed, either the push side (25% of the
       period before the dispatch and 30% after it) or the send side (25%)
       cannot cover the distance.
     - high
     - A two-entry relay with registered ready, valid and data in front of
       each of the 16 lanes that cross the band, placed next to the source
       quadrant, so that relay to lane and lane ready to relay are full-cycle
       paths between top registers. The credits stay in the lane, so the
       refill loop is still three cycles. A read across the band takes one
       core cycle more.
     - Top bench on the RTL with the relays: all 12 runs pass, the
       uncontended read latency is 10 core cycles (9 before, limit 16), and
       read, write and hot-vault acceptance are unchanged at 1,000, 900 and
       1,000 permille. Synthesis of the top with the relays: 52,280 logic
       cells against the limit of 51,000 (46,610 without them, 358 for each
       relay, 132 of them flops), so the size check fails until the top
       sheds about 1,300 cells. Placement of run r3: the worst lane path is
       -26.4 ps (relay ``push_ready`` through quadrant 3's dispatch back into
       the relay), against -321.8 ps in run r1.
   * - L6
     - Scan ports of the north quadrants. The plan puts every scan port on
       the south edge. The scan pins of quadrants 2 and 3 face the band from
       the north, so their chains' ports ran over up to 430 um of wire, half
       of it unbuffered M7 over other quadrants, and missed their half-period
       budget at placement (run r1): ``scan_out[6]`` by 345.6 ps,
       ``scan_out[4]`` by 288.5 ps, ``scan_in[7]`` by 212.0 ps and
       ``scan_in[5]`` by 108.4 ps.
     - high
     - Each quadrant's scan ports lie on the west edge, in the channel or
       band margin beside its band-facing edge, next to its scan pins. The
       scan clock, ``scan_en`` and the top's own chain stay on the south
       edge. The floorplan check holds the new sides.
     - Placement of run r3: no scan port among the failing endpoints of any
       clock.

Review of the core clock trunk
------------------------------

The top's clock trunk (the specification's sections "Core clock trunk" and
"Clock budget", ``flow/javelin/clock_trunk.tcl``) changes the clocking
architecture, so it was reviewed from the requirements, the specification
and the script alone, by working concrete cases through them, before run r15
was built on it. Figures in the last column are placement estimates after the
tree of run r15 (quadrant views of run r15v) unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - Insertion in F1 and F2. The chain from a south-edge pin to the mux
       took 6 stages where the budget counts 4 (two steps over the band's
       last 106 um, rounded up to an even count), and ``cclk_a`` and
       ``cclk_b`` could get different counts, so F1 and F2 would differ.
     - high
     - Stages at most 120 um apart: both chains have 4 inverters (run r15).
       Nothing in the flow stops on the 590 ps limit; the clock target
       script judges it.
     - Run r15 after the tree: both chains 4 stages. Routed, run r20: CCLK
       insertion 557.4 ps from ``cclk_a`` and 559.0 ps from ``cclk_b``
       (clock target script, SS); met.
   * - K2
     - Duty cycle. Steady F1 pulses are exactly 555.6 ps, the limit, so any
       distortion fails requirement 8; a pair of inverters cancels only with
       equal slews, and the root inverter drives about 360 um while a pin
       stage drives a few um.
     - high
     - Measured at the pins on the netlist with delays
       (``tests/clock_switch/netlist.sh``); no duty-cycle budget yet.
     - Open: see the run record for the figure at global route.
   * - K3
     - ``sclk``: one buffer at the pin drove the four quadrants' ``sclk``
       pins and the chain to the test mux, up to 430 um of unrepeated wire to
       quadrant 3, and repair leaves clock nets alone.
     - high
     - Each quadrant's ``sclk`` pin has a buffer chain of its own from the
       port's buffer, through the channels and the band.
     - Run r15: 1, 2, 4 and 5 buffers to quadrants 0 to 3.
   * - K4
     - The worst ``cclk`` pin: the legs to quadrants 0 and 3 carry about
       72 um more unrepeated wire than those to 1 and 2, and the balancing
       moves all four together.
     - medium
     - None yet; the spread counts against the 100 ps skew limit.
     - Run r15: pins at 341.9, 327.2, 329.2 and 343.9 ps (quadrants 0 to 3).
   * - K5
     - Balancing converges upward: each round took the latest tap's median
       as its target, and every inserted buffer came out a little late, so
       the target rose.
     - medium
     - The target is the latest median before any delay, and a tap gets the
       whole number of buffers that fit under it.
     - Run r15's first tree rose 45 ps over four rounds (band 573 to 621 ps
       at 2 to 98%); the fix follows that run.
   * - K6
     - Registers outside the band: taps cut by sink count mixed registers in
       the channels and the south margin with the band's, and such a tap's
       tree spans a quadrant with no place for a buffer. Gates counted as one
       sink though they drive up to 16 flops.
     - high
     - Taps of their own for each channel and margin, reached by waypoints
       at the band's edge and in the channels; groups cut by weight, a gate
       weighing its flops.
     - Tap medians spread 434 to 631 ps by count (experiment r15d), 441 to
       601 ps by weight (r15e), 454 to 572 ps with regions (r15f).
   * - K7
     - Stages in the keep-out: a repeater on the straight line from the
       mux to a tap in the south corridor east of x 172.7 um lands in the
       keep-out, where no cell may stand.
     - medium
     - Every trunk cell that falls in the keep-out or the strip east of it
       is moved west of its edge.
     - Run r15 at global route: none of its 1,855 clock cells stands in the
       keep-out or the strip east of it (a query of the database against
       its two blockages).
   * - K8
     - The quadrants' side is estimated from the view's latest insertion
       less a fixed 50 ps of quadrant skew, at the slow corner only, on
       placement parasitics.
     - medium
     - Kept; the balance is judged on the routed design by the clock
       target script at SS, and by sign-off at every corner.
     - Run r20 routed: skew across the hierarchy 99.0 ps against 100 ps,
       hold met at every corner in sign-off; met with 1.0 ps to spare.
   * - K9
     - Polarity: the chains' inverter count is checked when they are built
       but not after the buffers are swapped to inverters.
     - low
     - The swap prints its count; the build checks that every chain is
       even.
     - Run r15: 12 swaps, three chains of 4.
   * - K10
     - Requirement 8 speaks of every partition clock pin; the link clocks'
       pins carry their own 1 GHz clocks, whose pulses are 500 ps.
     - low
     - Read as the pins that the switch drives: the quadrants' ``cclk``
       pins. The link clock pins are not switched.
     - Reading stated here; not tested.
   * - K11
     - Sinks in no free row: the timestamp's and register port's flops stand
       in the die's west margin beside quadrants 0 and 1, so the trunk filed
       them with the band, and the band's tap 0 drew its tree 70 um down the
       margin and back.
     - high
     - Such sinks get a tap of their own, reached along the band's nearer
       edge (``margin_south``, ``margin_north``).
     - Run r16: tap 0's registers 579.2 to 657.3 ps, the band's latest, and
       skew across the hierarchy 118.6 ps at global route. Run r17: one
       margin tap of 44 registers, skew 99.9 ps; run r20: 90.7 ps.
   * - K12
     - The trunk's rule of double width on every layer breaks the kit's
       rectangle-only rule where wide wires meet vias and default-width jogs,
       and the router spends its iterations there.
     - high
     - Double spacing on every layer, three times the minimum width on M7
       only (double width on M6 and M7 in runs r19 and r20), and every clock
       net on M4 to M7.
     - Run r15g: 388 of 682 violations after iteration 10 were "Rect Only"
       on trunk nets (M2 to M5). Run r20: 3 rectangle-only violations left on
       M6, and sign-off's deck forbids a width of exactly twice the minimum
       (48 ``M6.W.3``, 2 ``M7.W.3``). Run r21's first detailed routing
       (stopped after two passes for another cause): 8 "Rect Only" on M5
       after the first pass and none after the second.
   * - K13
     - The balance's last step overshoots: it estimated 20 ps for a buffer
       ahead of the band's feed, which drives the whole band and measured
       23.9 ps, and an overshoot then puts an inverter pair ahead of the
       quadrant branch, which adds its delay to the insertion.
     - medium
     - The feed's buffer is estimated at its measured 23.9 ps.
     - Run r19: one pair (17.3 ps), insertion 599.1 ps at global route. Run
       r20: one buffer, centres 7.4 ps apart, insertion 586.1 ps.
   * - K14
     - The quadrant's routing LEF shows its pins but not its own M6 wiring
       in the 0.5 um along its west and east edges, where the top leaves M6
       open for the pins, so a top net can land on quadrant metal.
     - high
     - The quadrant's abstract draws M6 in the edge strips as routed
       (``flow/quadrant/edge_abstract.py``, from its final DEF): each pin
       with its own net's wiring there, the other nets' shapes as
       obstructions, which the top also obstructs while it routes. The
       top's final database carries the whole abstract, so that sign-off
       judges the top against it. A window at each pin in a fully
       obstructed strip (tried first) left 3,068 M6 spacing violations,
       and the pins' own wiring as net-less obstructions (run r21) left 660
       end-of-line violations.
     - Run r20: one LVS short, a top net on ``vault0_bank_closed[10]``'s
       stub. Run r21: that short is gone from LVS; 660 end-of-line
       violations against the pins' own wiring. On quadrant r15v the
       abstract gives 382 of 384 M6 pins 586 shapes of their own wiring
       and obstructs 31 other shapes. Run r22 (global route) is the first
       on it.
   * - K15
     - The quadrant's Liberty views are optimistic at the pins: the arcs
       that ``write_timing_model`` writes keep no OCV derate and are scalar
       at 0 ps of input slew, so the top's repair and sign-off read the
       crossbar lanes into the quadrants better than they are.
     - high
     - The routed views take their checks from a derated search, setup as
       a table over the data pin's transition (10 to 320 ps), hold at the
       fastest edge (``flow/quadrant/derate_view.tcl``). Flat timing also
       sizes the top's drivers and lists hold misses for the routed ECO
       (``flow/javelin/flat_sizing.tcl``).
     - Run r21: -8.3 ps on the old view, -66.7 ps flat on the same lane
       path (derate 39.9 ps, input slew 27.5 ps, clock pin slew -9.7 ps),
       -75.3 ps on the derated view; flat f1 SS -67.4 ps on 338 endpoints,
       -9.1 ps on 10 after 155 swaps (a flat what-if, not routed). Run r23,
       the first top on the derated views (quadrant r15x): the repair at
       global route took the lanes from -104.5 to +27.9 ps, and sign-off
       after routing reads -23.2 ps on 6 endpoints (run r22 on the old
       views: -34.2 ps on 9) with hold met. Open: the views' clock pins
       keep a 0 ps edge (about 9 ps pessimistic), and a view written in F1
       cannot show shift-mode arcs such as the hold at ``link0_ready``.

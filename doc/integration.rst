Javelin-ARB integration notes
=============================

Javelin-ARB is one block of the logic die, 338.256 um wide and 507.330 um
tall. Four copies of the hardened partition ``quadrant`` (329.616 x 66.690 um)
lie across it as horizontal stripes, two south and two north of a central
band. The top level ``javelin`` fills the band, the channels and the
margins. It holds the crossbar, the 32 write-buffer SRAMs
(``fakeregfile_128x64``), the throttle, the register port and the core clock
mux. The host links enter on the west
edge, the vault ports leave on the east edge, and the clocks, the test
controls, the core reset and the register port are on the south edge. The
ports and registers as the links and vault controllers see them are in the
Javelin-ARB interface, and the design behind them is in the Javelin-ARB
specification.

The top is not signed off. The quadrant on the current RTL (run r26w,
writes stamped at their last data flit, with its hold ECO) is at SIGNOFF
PASS. The views below come from the hand-off of top run r20, on the
project's own clock trunk and on quadrant r15v, which failed sign-off with 21
checks passed. Its misses are listed in the
README and under "What is not checked or rests on estimates" below. Every measured figure on this page names the run
that made it. A figure is marked as an estimate where it comes from global
routing or the tree step, or where it rests on the SRAM's typical-only view
or on a partition's abstract.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``. It takes them from
the databases that sign-off read, and it stops unless each level's sign-off
report lists the hashes of that level's final database and GDS (and, at the
top, of the quadrant LEF and Liberty views that the top was built on) and
sign-off's parasitics exist for every corner. It also stops unless each
level's verdict is SIGNOFF PASS, or SIGNOFF OPEN, in which case each open item
and each pending row of that level is copied into the manifest. ``MANIFEST.txt``
then gives each level's verdict and lists every file with its size, SHA-1 and
source, and the commit of the checkout.

The run and commit columns below give the views of run r20's hand-off,
written at commit 9eb28e3 with the run's records not yet committed. Check
them against ``MANIFEST.txt`` of the views that you receive.

.. list-table::
   :header-rows: 1
   :widths: 22 34 26 9 9

   * - file
     - what it is
     - made from
     - run
     - commit
   * - ``quadrant.gds``
     - quadrant layout
     - the quadrant's final GDS
     - r15v
     - b0392f9
   * - ``javelin.gds``
     - die layout, with the four quadrant copies merged in and the 32 SRAMs
       as empty cells
     - the top's final GDS
     - r20, on quadrant r15v
     - bf473ad
   * - ``quadrant.lef``
     - quadrant abstract, signal pins on M4, M5 and M6, supply pins on M6,
       M1 to M5 obstructed, M6 obstructed but for 0.5 um strips along the
       west and east edges, where each M6 pin carries the wiring of its own
       net and the other nets' wiring is obstructed (from commit 2da527c;
       the release's views are written so)
     - ``write_abstract_lef`` on the quadrant's final database, then
       ``flow/quadrant/edge_abstract.py``
     - r15v
     - b0392f9
   * - ``quadrant_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - quadrant timing view at SS, TT and FF, mode F1; from commit dfb1358
       its setup and hold checks carry the 5% OCV derate, and each setup
       check is a table over the data pin's transition (10 to 320 ps)
     - ``write_timing_model`` on the quadrant's final database with the
       flow's own parasitics, then ``flow/quadrant/derate_view.tcl``
     - r15v
     - b0392f9
   * - ``javelin.lef``
     - die abstract, signal pins on the edges, supply pins up to M9, M1 to
       M9 obstructed
     - ``write_abstract_lef`` on the top's final database, at hand-off
     - r20
     - bf473ad, written at 9eb28e3
   * - ``javelin_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - die timing view at SS, TT and FF, mode F1, with the quadrants by
       their Liberty views
     - ``write_timing_model`` on the top's final database with sign-off's
       parasitics, at hand-off
     - r20, on quadrant r15v
     - bf473ad, written at 9eb28e3
   * - ``quadrant.v``, ``javelin.v``
     - routed netlists without supplies, the top with ``quadrant`` and
       ``fakeregfile_128x64`` as cells
     - each level's final netlist
     - r15v, r20
     - b0392f9, bf473ad
   * - ``quadrant_lvs.v``, ``javelin_lvs.v``
     - netlists with supplies for LVS, without taps, fillers and decaps
     - ``write_verilog -include_pwr_gnd`` on each final database
     - r15v, r20
     - b0392f9, bf473ad
   * - ``quadrant_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - quadrant parasitics
     - sign-off's extraction
     - r15v
     - b0392f9
   * - ``javelin_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - top parasitics, quadrants excluded
     - sign-off's extraction
     - r20
     - bf473ad
   * - ``quadrant_f1.sdc``, ``_f2.sdc``, ``_shift.sdc``
     - quadrant constraints of each mode
     - the constraints of the checkout, with the sourced clock arrival
       procedures in place
     - none
     - 9eb28e3
   * - ``javelin_f1.sdc``, ``_f2.sdc``, ``_shift.sdc``
     - die constraints of each mode
     - the constraints of the checkout, with the sourced clock arrival
       procedures in place
     - none
     - 9eb28e3
   * - ``MANIFEST.txt``
     - each level's sign-off verdict with its open items, and the size,
       SHA-1 and source of every file, and the checkout's commit
     - ``make handoff``
     -
     - 9eb28e3, with local changes to the run's records

Each Liberty view was written in a session with only its own corner loaded. The
session read the level's F1 constraints with ``set_driving_cell`` ignored. No
input arc therefore carries a port driver, and you add your own. Because the
views are written in F1, the top's views time ``cclk_b`` only as far as the
mux's own flops. Time modes F2 and shift on the netlists with their SPEF and
the mode's SDC. The quadrant's views carry the quadrant's clock tree in every
arc, and its clock pins carry the tree's insertion as clock tree paths, so you
must not add the quadrant's insertion again.

The three SPEF files of a level are one extraction. Sign-off extracts once,
because ASAP7 has one set of wire rules, and the three files are identical.
Only the cells differ between corners.

The platform ships one typical view of the SRAM (``fakeregfile_128x64.lib``,
0.7 V and 25 C) and no layout of it. Both sign-off configurations list only
that view, every corner reads it, and the constraints derate the SRAM's own
delays by 10% early and late instead of the 5% that the cells get. Every
top-level timing figure on a path through an SRAM, and the Liberty views of
the top, are therefore estimates. The 32 SRAM cells in ``javelin.gds`` are
empty, and you must merge the memory's own layout into them.

Read a top only with the quadrant views of the run that the top was built
on. The top of run r20 was built on quadrant r15v, the one in the table.
Tops before commit bbfc18f, such as run r14, have 64 command bits on each
quadrant's vault port and link only with the quadrant views of run r10v.

Netlist and abstracts in OpenROAD
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read the technology LEF, the cell LEFs of all three thresholds, the SRAM's
LEF and the quadrant's abstract, and then the top's netlist:

.. code-block:: tcl

   set platform $env(FLOW_HOME)/platforms/asap7
   set views build/handoff

   read_lef $platform/lef/asap7_tech_1x_201209.lef
   foreach vt {R L SL} {
     read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
   }
   read_lef $platform/lef/fakeregfile_128x64.lef
   read_lef $views/quadrant.lef
   read_verilog $views/javelin.v
   link_design javelin

To place the whole block in your own floorplan, read the technology LEF and
``javelin.lef`` alone. The die abstract is 338.256 x 507.330 um.

Timing in OpenSTA
~~~~~~~~~~~~~~~~~

Read the Liberty files of one corner at a time, every threshold, then the
SRAM's view and the quadrant's view of the same corner:

.. code-block:: tcl

   set platform $env(FLOW_HOME)/platforms/asap7
   set views build/handoff

   foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*] {
     read_liberty $lib
   }
   read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
   read_liberty $views/quadrant_slow.lib

   read_verilog $views/javelin.v
   link_design javelin
   read_spef $views/javelin_slow.spef

   set clock_tree_built 1
   read_sdc $views/javelin_f1.sdc
   set_propagated_clock [all_clocks]
   report_checks -path_delay min_max

Set ``clock_tree_built`` before ``read_sdc``. The constraints place each port
budget against the register whose clock arrival is nearest the mean, and they
find that register only with the clocks propagated. Without the variable the
budgets fall back to the ideal clock edge. Read the SPEF as it is, with the
path divider left at its default. The quadrant alone reads the same way, with
``quadrant.v``, ``quadrant_slow.spef`` and ``quadrant_f1.sdc``, and gives the
sign-off's worst setup slack at f1/SS (+9.9 ps, run r15v).

The files' corner names map to the kit's corners as ``slow`` to SS (0.63 V,
100 C), ``typical`` to TT (0.70 V, 25 C) and ``fast`` to FF (0.77 V, 0 C).

To time the die flat, read ``quadrant.v`` in place of the quadrant's
Liberty view, read the quadrant's SPEF once for each copy with
``read_spef -path u_quadrant0`` and so on, and apply the quadrant's own
crossing exceptions (its ``set_max_delay``, ``set_min_delay``,
``set_false_path`` and ``set_multicycle_path`` lines) inside each copy, as
``scripts/targets/flat_timing.tcl`` does. Without them the quadrants'
synchronizers are timed as synchronous paths: the hand-off trial read
-823.9 ps of setup and -486.3 ps of hold that way on run r14. Read the SPEF as it
is, not with ``read_spef -reduce``. A reduced SPEF loses the quadrant's side
of each boundary net: at ``vault0_bank_closed[10]`` of quadrant 0 in shift
at SS, the driver ``input3574`` saw 0.4 fF reduced and 31.0 fF read in full
(about 137 um of wire inside the quadrant), and the hold slack read -53.3 ps
against +92.4 ps. The hand-off trial's flat hold misses at SS on run r20
(-42.0, -40.9 and -53.3 ps) come from this, and the project's flat script,
which reads the SPEF in full, measured +19.7, +19.7 and +28.9 ps there. A
flat session read in full takes 4 to 8 minutes and at most 6.2 GB a mode and
corner (run r20).

Time hold flat. The quadrant's Liberty view has one delay table for each
output arc and no early value, so the view is optimistic for hold at the top:
in the hand-off trial on run r14 with quadrant r10v, flat hold was 43 to
78 ps worse than on the view in F1 and F2, while setup agreed within 30 ps.
Time shift flat as well. The views are written in F1, where the link
registers are clocked from ``lclk``, but in shift the quadrant clocks them
from ``sclk``, so on the views the link inputs missed setup by 5.2 ns in
that trial, and flat they met it by 4.2 ns.

In the trial on run r14, a session on the views reported 272 unconstrained
endpoints in every mode. They are the vault command bits 63 to 47, which run
r14's quadrant tied low inside, and which the top drives low since the RTL
ECO of commit bbfc18f.

Layout in KLayout
~~~~~~~~~~~~~~~~~

Open the GDS with the platform's technology and layer files:

.. code-block:: sh

   klayout -nn $FLOW_HOME/platforms/asap7/KLayout/asap7.lyt \
     -l $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp build/handoff/javelin.gds

The hand-off's own stream check runs without a display. It fails unless the
top cell is ``javelin`` and it places four non-empty copies of ``quadrant``:

.. code-block:: sh

   klayout -zz -r flow/handoff/gds.py -rd gds=build/handoff/javelin.gds \
     -rd top=javelin -rd macros=quadrant:4

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - F1
     - F2
     - shift
   * - CCLK_A
     - ``cclk_a``
     - 1.1111 ns, selected
     - runs, not selected
     - may run
   * - CCLK_B
     - ``cclk_b``
     - runs, not selected
     - 1.6667 ns, selected
     - may run
   * - CCLK, the core clock
     - none, the output of the mux
     - CCLK_A
     - CCLK_B
     - SCLK
   * - LCLK0 to LCLK3
     - ``lclk0`` to ``lclk3``
     - 1.0 ns
     - 2.0 ns
     - replaced by SCLK in each quadrant
   * - SCLK
     - ``sclk``
     - held low
     - held low
     - 10 ns

``cclk_sel`` at 0 selects CCLK_A and at 1 selects CCLK_B. The glitch-free mux
synchronizes it into each source's domain with two flops on the falling edge,
stops the running source at its falling edge and then starts the other source
at its own falling edge. A static mux on ``test_mode`` then puts SCLK on the
core clock, and each quadrant puts ``sclk`` on its link clock tree in the same
way. The link clocks are asynchronous to each other and to CCLK.

Core clock path
~~~~~~~~~~~~~~~

``cclk_a``, ``cclk_b`` and ``sclk`` lie on the south edge under the trunk's
centre line. Each core source reaches the mux through a chain of four SLVT
inverters, at most 120 um apart, of which the segments over quadrants 0 and 1
run on M7. The mux stands on the line of the quadrants' ``cclk`` pins, 4 um
west of the keep-out, halfway between the pins of quadrants 1 and 2. From the
mux a root inverter drives one inverter beside each quadrant's ``cclk`` pin,
so every pin sees the same two stages. A second branch feeds a tree of the
trunk's own down to 76 taps, below which the tree builder builds the band's
local trees, and each SRAM's clock pins get a buffer that clocks them about one
buffer ahead of the flops around them. The trunk is described in the
Javelin-ARB specification, section Core clock trunk, and its budget in
section Clock budget.

The insertion below, in ps, is at SS, late, from the source pin with the
constraints' driving cell, from the clock target script on sign-off's
parasitics. Run r20 is routed on the trunk; run r14 had the tree builder's
clock. F2 takes a chain of the same stages from ``cclk_b``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - from the source to
     - budget or limit
     - run r20, routed
     - run r14, routed
   * - the mux output (``cclk_a`` chain and both muxes)
     - 200
     - 183.8 (flow's estimate at global route)
     -
   * - the quadrants' ``cclk`` pins
     - 285
     - 315.7 to 333.0 (flow's estimate at global route)
     - 401.9 to 468.4, at the tree step
   * - the latest register, from ``cclk_a``
     - 590
     - 557.4
     - 826.2
   * - the latest register, from ``cclk_b``
     - 590
     - 559.0
     - 822.9
   * - skew across the hierarchy
     - 100
     - 99.0
     - 264.4
   * - skew within one quadrant
     - 80
     - 67.2 (quadrant r15v)
     - 51.1 (quadrant r10v)
   * - SRAM clock pins ahead of the registers that drive them
     - 40 to 60
     - -16.3 to 69.3
     -

Inside the quadrant (run r15v, SS) the ``cclk`` pin reaches the registers in
193.0 to 277.5 ps, which the timing view carries as its clock tree paths, and
the latest register is at 276.8 ps with a skew of 67.2 ps. The vault port
registers are clocked on average 246.1 ps after the ``cclk`` pin (188.6 ps at
TT, 157.4 ps at FF), and none is more than 36.6 ps from that mean. The
trunk's balance centres the quadrants' registers on the band's registers,
to within +7.4 ps in run r20 at the tree step.

Vault controllers
~~~~~~~~~~~~~~~~~

The vault port budgets count from CCLK at the block's registers, taken at the
register whose arrival is nearest the mean of the top's registers. Clock your
vault controllers so that their edge matches that mean arrival. In run r14 the
mean was 708.0 ps after ``cclk_a`` at SS (525.1 ps at TT, 423.0 ps at FF) and
704.7 ps after ``cclk_b`` at SS, and the registers on the top's own port paths
lay up to 71.7 ps from it, against 55.6 ps allowed. On the trunk of run
r20, sign-off's port skew check passes; its mean is in sign-off's timing
reports and was not copied here.

Link clocks
~~~~~~~~~~~

Each ``lclk<n>`` passes a port buffer to its quadrant's ``lclk`` pin, where
the quadrant's mux and the root of its link clock tree stand. The flit
capture and ``link_ready`` registers are sinks of the same tree as the rest of
the link logic. With them, the LCLK insertion is 230.8 ps with a skew of
33.6 ps inside the quadrant (runs r26v and r26w, limit 350 ps and 80 ps),
and the port-register skew at SS is 13.2 ps over 260 registers (runs r26v and r26w,
limit 50 ps). From the die's pin the insertion was 230.4 ps
with a skew of 36.0 ps (run r14 on quadrant r10v, capture registers left
out). The link ports are timed
against ``lclk<n>`` at the pin, so you need no link clock insertion to meet
them.

Port timing
-----------

The figures are in ns. An input figure is the latest arrival after the
reference edge, and an output figure is the latest time after it at which the
output is valid. Every hold figure is 0.0 ns. The rules, and the formats of
the words on these ports, are in the Javelin-ARB interface, sections Port
timing, Host link, Vault controller and Register port.

.. list-table::
   :header-rows: 1
   :widths: 30 26 12 12 20

   * - ports
     - reference in F1 and F2
     - F1
     - F2
     - shift
   * - ``link<n>_flit``, ``link<n>_valid``, in
     - rising edge of ``lclk<n>`` at the pin
     - 0.400
     - 0.800
     - 5.000 after the falling edge of SCLK
   * - ``link<n>_ready``, out
     - rising edge of ``lclk<n>`` at the pin
     - 0.550, which is 0.450 before the next edge
     - 1.100, which is 0.900 before the next edge
     - 5.000
   * - ``vault<v>_cmd``, ``vault<v>_wdata``, out
     - CCLK at the register nearest the mean
     - 0.556 (50%)
     - 0.833 (50%)
     - 5.000
   * - ``vault<v>_bank_closed``, in
     - CCLK at the register nearest the mean
     - 0.500 (45%)
     - 0.750 (45%)
     - 5.000
   * - ``scan_in`` and ``scan_out`` of chains 0, 2, 4, 6 and 8
     - CCLK at the register nearest the mean
     - 0.556
     - 0.833
     - 5.000
   * - ``scan_in`` and ``scan_out`` of chain 2n+1
     - LCLK *n* at the register nearest the mean
     - 0.500
     - 1.000
     - 5.000

In shift every synchronous port is timed against SCLK at the register nearest
its mean arrival. Bits 63:47 of every ``vault<v>_cmd`` are driven 0 at the top
and never change.

The register port is asynchronous to every clock and runs a four-phase
handshake on ``reg_req`` and ``reg_ack``. The path from each of ``cclk_sel``,
``core_rst_n``, ``link<n>_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``
and ``reg_wdata`` to its first register, and from the registers of
``reg_ack`` and ``reg_rdata`` to their pins, is at most 0.5 ns in every mode,
without clock latency and without a hold check. ``test_mode`` and ``scan_en``
are held at their mode's values.

The constraints drive every input from a ``BUFx4_ASAP7_75t_R``, load every
output with 10 fF, give every clock a setup uncertainty of 3% of its period
and a hold uncertainty of 10 ps, and derate cells and nets by 5%. Replace the
driver and load with your own.

Reset and test mode
-------------------

Each reset is synchronized into its own domain and into the other, and the
logic is reset synchronously, so the clocks that a reset involves must run
while it is asserted. The core reset involves CCLK and all four link clocks.
The reset of link *n* involves CCLK and ``lclk<n>``. Hold each reset low for
at least 32 cycles of the slower of CCLK and LCLK in the running mode, alone
or together with others:

.. list-table::
   :header-rows: 1

   * - mode
     - slower clock
     - shortest reset
   * - F1
     - CCLK, 1.111 ns
     - 35.6 ns
   * - F2
     - LCLK, 2.0 ns
     - 64 ns
   * - shift
     - SCLK, 10 ns
     - 320 ns

Start-up
~~~~~~~~

#. Hold ``core_rst_n`` and every ``link<n>_rst_n`` low, ``test_mode``,
   ``scan_en`` and ``sclk`` low, and ``cclk_sel`` at 0 for F1 or 1 for F2.
#. Start ``cclk_a``, ``cclk_b`` and the four link clocks. Both core sources
   must run, because the glitch-free mux has no reset and settles from its
   running sources within a few cycles.
#. Keep every reset low for at least the shortest reset above once all the
   clocks run, and then release them.
#. Wait for ``link<n>_ready``. A link takes flits once it has received the
   class budgets, about five core cycles and four link cycles after the
   resets rise. Every vault outputs the ``abort`` word within 10 core cycles
   of ``core_rst_n`` rising. A register request that is already raised is
   acknowledged no earlier than the third CCLK edge after the core logic
   leaves reset.

Switching between F1 and F2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep both core sources running and change ``cclk_sel``. Keep it unchanged for
at least 15 ns afterwards. The core clock pauses and runs from the new source
within eight cycles of the slower source, and the core logic pauses with it,
so no reset is needed. The switch took at most 5.37 cycles of CCLK_B in run
r20, routed, at SS (5.33 at FF). Each quadrant's
``cclk`` pin must see no pulse shorter than half the CCLK_A period
(555.6 ps), which the top's netlist still misses (see below).

The design has no way to change a link clock's period while the link runs,
and no simulation has changed one. Hold the link's reset while its clock
changes between 1.0 and 2.0 ns, and release it once the clock has run at its
new period for the shortest reset.

Scan shift
~~~~~~~~~~

#. With the clocks running, assert ``core_rst_n`` and every
   ``link<n>_rst_n``, as the scan shift simulation does, and hold them for
   the shortest reset.
#. Raise ``test_mode`` while ``core_rst_n`` is low, which is the only time
   that it may change.
#. Run ``sclk`` at 10 ns and raise ``scan_en``. ``cclk_sel`` may take either
   value, and the core and link sources may keep running.
#. Shift through chains 0 to 8. Chains 2n and 2n+1 are quadrant *n*'s, on its
   CCLK and LCLK trees, and chain 8 is the top's own. The ten flops of the
   glitch-free mux are on no chain.
#. To leave, lower ``scan_en``, stop ``sclk`` low, lower ``test_mode`` while
   ``core_rst_n`` is still low, and then reset as at start-up for the shortest
   reset of the new mode.

Power
-----

The quadrant has M1 and M2 rails, M5 and M6 straps and its supply pins on M6.
The top repeats the quadrant's grid in the band, adds M5 straps over the
SRAMs, and lays M7, M8 and M9 over the whole die. The top's M7 straps cross
the quadrants' M6 supply pins and join them by M6 to M7 vias, and its M8
straps lie exactly over every M6 strap, the quadrants' included, so each
crossing is a short M6 to M8 via stack. M8 and M9 carry only power. No strap
and no bump lies over the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 12 12 36

   * - layer
     - direction
     - level
     - width (um)
     - pitch (um)
     - notes
   * - M1, M2
     - along the rows
     - both
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - both
     - 0.12
     - 5.4
     - VDD and VSS 0.072 um apart
   * - M5
     - vertical
     - top
     - 0.12
     - 2.16
     - over each SRAM's M4 supply pins, within a 1 um halo
   * - M6
     - horizontal
     - both
     - 0.288
     - 5.76
     - VSS half a pitch above VDD, on one lattice at both levels
   * - M7
     - vertical
     - top
     - 0.288
     - 23.04
     - VDD and VSS in pairs 2.88 um apart, one pair over the quadrants'
       centre line
   * - M7
     - vertical
     - top
     - 0.288
     - 5.76
     - over each SRAM, VSS half a pitch from VDD
   * - M8
     - horizontal
     - top
     - 1.6
     - 5.76
     - over the M6 straps
   * - M9
     - vertical
     - top
     - 1.6
     - 15 for each rail
     - VSS 7.5 um from VDD, two straps of each rail per bump pitch

The block is fed from VDD and VSS bumps on M9. Each rail has a 30 um grid of
12 um pads. The VDD grid starts at (15, 15) um and the VSS grid is moved by
half a pitch in both directions, which keeps every VDD pad clear of every VSS
pad. Each pad sits on the nearest M9 strap of its rail, and no pad is placed
where no strap runs, which leaves out the keep-out. Runs r14 to r20 place
167 VDD and 152 VSS bumps. ``flow/javelin/bumps.tcl`` writes them for
sign-off, with three points along the strap under each pad, into
``signoff/javelin.bumps.toml``.

The static IR drop limit of 3% of the supply on each rail is shared out as
0.7% for the quadrant and 2.3% for the top, because their drops add. Sign-off
analyses the drop at 0.7 V on the bench's sustained workload in F1 at TT.
It counts each SRAM at the power that its Liberty view gives on the
workload plus the 3 mW that the locked limits add (7.98 mW an SRAM in run
r14), where the requirements count each SRAM at 3 mW, so the top's figures
below are high by that difference.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD
     - VSS
     - run
     - result
   * - quadrant
     - 0.7%
     - 0.298% (2.09 mV)
     - 0.312% (2.18 mV)
     - r15v
     - met
   * - top
     - 2.3%
     - 1.81% (12.7 mV)
     - 2.00% (14.0 mV)
     - r20
     - met
   * - both together
     - 3.0%
     - 2.11%
     - 2.31%
     - r15v and r20
     - met

The quadrant's worst point is a buffer of its CCLK tree. Run r14's top,
on the grid before M7 straps over the SRAMs and in pairs, dropped 2.815% and
2.719% at the write-buffer SRAMs. Sign-off's power on the workload is
17.0 mW for the quadrant (run r15v) and 345.2 mW at the top (run r14); run
r20's power was not copied here.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - place (lower left corner) or size, in um
   * - die
     - 338.256 x 507.330 (171,607 um2), 1.5 times as tall as wide
   * - quadrant outline
     - 329.616 x 66.690 (21,982 um2)
   * - quadrant 0
     - x 4.320, y 4.032
   * - quadrant 1
     - x 4.320, y 78.912
   * - quadrant 2
     - x 4.320, y 360.726, mirrored about the x axis
   * - quadrant 3
     - x 4.320, y 435.606, mirrored about the x axis
   * - channels between quadrants 0 and 1, and between 2 and 3
     - 8.190 tall
   * - band, which holds the top's cells
     - y 145.602 to 360.726
   * - keep-out for the TSV field, every layer
     - x 169.128 to 281.880, y 177.120 to 329.400 (112.752 x 152.280,
       10.0% of the die)
   * - south corridor
     - y 145.602 to 177.120 (31.518 tall)
   * - north corridor
     - y 329.400 to 360.726 (31.326 tall)
   * - strip east of the keep-out, no cells
     - x 281.880 to the east margin, y 177.120 to 329.400

The floorplan script derives these from the quadrant's outline. The die is
the quadrant plus margins of about 4 um west and east, snapped to 0.432 um,
and 1.5 times as tall. The keep-out is a third of the die's width wide and a
tenth of its area, with its centre a third of the width from the east edge
(x 225.504) and halfway up the band. The write streams to the vault ports
pass it through the two corridors. Quadrants 2 and 3 are mirrored so that
every quadrant's band-facing edge looks toward the band, and quadrants 0 and
3 reach the band over quadrants 1 and 2 on M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - edge
     - ports
     - layers
     - place
   * - west
     - ``lclk<n>``, ``link<n>_flit``, ``link<n>_valid``, ``link<n>_ready``,
       ``link<n>_rst_n``
     - M4, M6
     - level with quadrant *n*'s pins, whose clock, valid, reset and ready
       lie in the middle of the flit bus
   * - west
     - ``scan_in`` and ``scan_out`` of chains 2n and 2n+1
     - M4
     - beside quadrant *n*'s band-facing edge, level with its scan pins
   * - east
     - ``vault<v>_cmd[46:0]``, ``vault<v>_wdata``, ``vault<v>_bank_closed``
     - M4, M6
     - level with the quadrant's pins, vaults 4n to 4n+3 at quadrant *n*, a
       quarter of its height each, from south to north in quadrants 0 and 1
       and from north to south in quadrants 2 and 3
   * - east
     - ``vault<v>_cmd[63:47]``, driven 0 at the top
     - M4, M6
     - vaults 0 to 7 at y 146.602 to 176.120 beside the south corridor,
       vaults 8 to 15 at y 330.400 to 359.726 beside the north corridor
   * - south
     - ``cclk_sel``, ``test_mode``, ``core_rst_n``
     - M7
     - x 6.765 to 33.826
   * - south
     - ``scan_en``, ``scan_in[8]``, ``scan_out[8]``
     - M7
     - x 37.208 to 67.651
   * - south
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``,
       ``reg_rdata``
     - M7
     - x 71.034 to 148.833
   * - south
     - ``cclk_a``, ``cclk_b``, ``sclk``
     - M7
     - x 157.289 to 165.745, under the trunk's centre line (``cclk_a`` at
       158.74 and ``cclk_b`` at 161.55 in run r15)

The south places are those of the pin script from run r15 on. The trial's top
(run r14) has its 92 south ports between x 9.6 and 161.9 um with the clock
pins at the west end, and its command bits 63:47 level with the quadrant pins
that carried them then.

The quadrant routes signals on M2 to M6 and obstructs M1 to M6 over its
outline. The top routes on M2 to M7, and over the quadrants only on M7. M8 and
M9 carry only power. The die abstract obstructs M1 to M9 over the whole die,
so you route nothing over the block and meet its signal pins at the edges.

What is not checked or rests on estimates
-----------------------------------------

The misses of the top are listed with their figures in ``signoff/pending``.
The ones that concern you are these:

- **The top is not signed off.** Run r20 gives SIGNOFF FAIL with 21 checks
  passed. Its own timing meets hold in every mode and corner and setup in F2
  and shift, and misses setup at f1/SS by 84.2 ps on 153 crossbar relay
  endpoints. These figures rest on the quadrant's Liberty view and the
  SRAM's typical view.
- **Slew at the top (run r20).** 86 pins exceed 320 ps at SS, worst
  468.3 ps at ``wire31070/A`` on a long write-path wire.
- **Layout of the top (run r20).** Seven routing violations remain: four
  spacing violations to the keep-out's routing obstruction at x 169.1 um
  and three rectangle-only violations on M6. The deck flags 50 M6 and M7
  trunk wires drawn at exactly twice the minimum width and 8 V7 cuts at an
  SRAM's edge, and LVS finds one short at quadrant 1's east edge between
  ``vault0_bank_closed[10]`` and ``[6]``. The die GDS draws every kit cell
  that the quadrant also uses twice (the masks are unchanged). The top was
  routed with the placed quadrant's abstract (run r15p), whose obstructions
  start 72 nm lower than those of the signed-off r15v.
- **Clock switch pulse.** The steady pulse at the quadrants' ``cclk`` pins
  is 554.3 ps at SS and 544.1 ps at FF routed (run r20), against 555.6 ps.
  The switch itself completes within 5.37 cycles. On RTL the shortest pulse
  is 555.556 ps.
- **Flat timing across the hierarchy.** The project's flat script on run
  r20 with quadrant r15v misses setup at f1/SS by 133.5 ps on 551 endpoints
  (worst in quadrant 2's vault queue, from a crossbar lane) and hold in
  shift at FF by 10.2 ps on 10 endpoints (worst at ``link0_ready``). The
  other ten rows meet: setup in F2 and shift by 37.9 ps, and hold at SS, TT
  and FF by 3.3 ps or more.
- **SRAM model.** Every figure that rests on ``fakeregfile_128x64`` is an
  estimate, because its only view is typical. The SRAM clock pins run
  -16.3 to 69.3 ps ahead of the registers that drive them in run r20,
  outside the planned 40 to 60 ps.
- **Capture in test mode.** The constraints time F1, F2 and shift. No mode
  times a capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0.
- **Link clock changes.** Only the core clock switch is simulated.
- **Timing views.** The Liberty views time F1 only, and the quadrant's views
  rest on the flow's own extraction, not on sign-off's.

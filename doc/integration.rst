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

The top is not signed off. The views below come from the hand-off of top
variant r28x on quadrant r26w. Variant r28x is run r28, routed on the
project's own clock trunk, with its threshold ECO, clock trim and port trims.
It gives SIGNOFF OPEN with 26 checks passed, and its open items are listed in
the manifest, in the README and under "What is not checked or rests on
estimates" below. Quadrant r26w, on the current RTL (writes stamped at their
last data flit, with its hold ECO), is at SIGNOFF PASS with 27 checks passed.
Every measured figure on this page names the run that made it. A figure is
marked as an estimate where it comes from global routing or the tree step,
or where it rests on the SRAM's typical-only view or on a partition's
abstract.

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

The run and commit columns below give the views of variant r28x's hand-off,
which ``make handoff`` wrote at commit 611ed15, with the variant's records
not yet committed. The
commit column names the commit whose script wrote each level's final
database. The quadrant's is run r26 (flow of commit 3f8f297) through its
threshold ECO of commit 4c3552f. The top's is run r28, which took run r26's
top database up to its clock tree (flow of commit 4c3552f) and was routed by
the flow of commit e18f028, through the threshold ECO of commit 611ed15.
Check them against ``MANIFEST.txt`` of the views that you receive.

.. list-table::
   :header-rows: 1
   :widths: 22 32 24 10 12

   * - file
     - what it is
     - made from
     - run
     - commit
   * - ``quadrant.gds``
     - quadrant layout
     - the quadrant's final GDS
     - r26w
     - 4c3552f
   * - ``javelin.gds``
     - die layout, with the four quadrant copies merged in and the 32 SRAMs
       as empty cells
     - the top's final GDS
     - r28x, on quadrant r26w
     - 611ed15
   * - ``quadrant.lef``
     - quadrant abstract, signal pins on M4, M5 and M6, supply pins on M6,
       M1 to M5 obstructed, M6 obstructed but for 0.5 um strips along the
       west and east edges, where each M6 pin carries the wiring of its own
       net and the other nets' wiring is obstructed (from commit 2da527c;
       the release's views are written so)
     - ``write_abstract_lef`` on the quadrant's final database, then
       ``flow/quadrant/edge_abstract.py``
     - r26w
     - 4c3552f
   * - ``quadrant_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - quadrant timing view at SS, TT and FF, mode F1; from commit dfb1358
       its setup and hold checks carry the 5% OCV derate, and each setup
       check is a table over the data pin's transition (10 to 320 ps)
     - ``write_timing_model`` on the quadrant's final database with the
       flow's own parasitics, then ``flow/quadrant/derate_view.tcl``
     - r26w
     - 4c3552f
   * - ``javelin.lef``
     - die abstract, signal pins on the edges, supply pins up to M9, M1 to
       M9 obstructed
     - ``write_abstract_lef`` on the top's final database, at hand-off
     - r28x
     - 611ed15
   * - ``javelin_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - die timing view at SS, TT and FF, mode F1, with the quadrants by
       their Liberty views
     - ``write_timing_model`` on the top's final database with sign-off's
       parasitics, at hand-off
     - r28x, on quadrant r26w
     - 611ed15
   * - ``quadrant.v``, ``javelin.v``
     - routed netlists without supplies, the top with ``quadrant`` and
       ``fakeregfile_128x64`` as cells
     - each level's final netlist
     - r26w, r28x
     - 4c3552f, 611ed15
   * - ``quadrant_lvs.v``, ``javelin_lvs.v``
     - netlists with supplies for LVS, without taps, fillers and decaps
     - ``write_verilog -include_pwr_gnd`` on each final database, at
       hand-off
     - r26w, r28x
     - 4c3552f, 611ed15
   * - ``quadrant_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - quadrant parasitics
     - sign-off's extraction
     - r26w
     - 4c3552f
   * - ``javelin_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - top parasitics, quadrants excluded
     - sign-off's extraction
     - r28x
     - 611ed15
   * - ``quadrant_f1.sdc``, ``_f2.sdc``, ``_shift.sdc``
     - quadrant constraints of each mode
     - the constraints of the checkout, with the sourced clock arrival
       procedures in place
     - none
     - 611ed15
   * - ``javelin_f1.sdc``, ``_f2.sdc``, ``_shift.sdc``
     - die constraints of each mode
     - the constraints of the checkout, with the sourced clock arrival
       procedures in place
     - none
     - 611ed15
   * - ``MANIFEST.txt``
     - each level's sign-off verdict with its open items, and the size,
       SHA-1 and source of every file, and the checkout's commit
     - ``make handoff``
     -
     - 611ed15, with local changes to the variant's records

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
on. The top of variant r28x was built on quadrant r26w, the one in the table.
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
``javelin.lef`` alone. The die abstract is 338.256 x 507.330 um. Its
obstructions leave a 0.517 um strip along the north edge open (variant
r28x), and those of ``quadrant.lef`` a 0.373 um strip along its south edge
(run r26w), as the hand-off trial found.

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
sign-off's worst setup slack at f1/SS (+2.7 ps, quadrant r26w), as the
hand-off trial found on these views.

The files' corner names map to the kit's corners as ``slow`` to SS (0.63 V,
100 C), ``typical`` to TT (0.70 V, 25 C) and ``fast`` to FF (0.77 V, 0 C).

To time the die flat, read ``quadrant.v`` in place of the quadrant's
Liberty view, read the quadrant's SPEF once for each copy with
``read_spef -path u_quadrant0`` and so on, and apply the quadrant's own
crossing exceptions (its ``set_max_delay``, ``set_min_delay``,
``set_false_path`` and ``set_multicycle_path`` lines) inside each copy, as
``scripts/targets/flat_timing.tcl`` does. Without them the quadrants'
synchronizers are timed as synchronous paths: the hand-off trial read
-823.9 ps of setup and -486.3 ps of hold that way on run r14. Read the SPEF
as it is, not with ``read_spef -reduce``. A reduced SPEF loses the
quadrant's side of each boundary net. On run r20, at
``vault0_bank_closed[10]`` of quadrant 0 in shift at SS, the driver
``input3574`` saw 0.4 fF reduced and 31.0 fF read in full (about 137 um of
wire inside the quadrant), and the hold slack read -53.3 ps against
+92.4 ps. The hand-off trial's flat hold misses at SS
on variant r28x (-47.5, -49.3 and -65.7 ps in f1, f2 and shift, on 24
endpoints each) come from this, and the project's flat script, which reads
the SPEF in full, measured +21.6 ps in each mode there. A flat session
read in full took 3.3 to 4.6 minutes a mode and corner at five threads on
variant r28x. Its memory was measured only on run r20, at most 6.2 GB a mode
and corner.

Time hold flat. The quadrant's Liberty view has one delay table for each
output arc and no early value, so the view is optimistic for hold at the top:
in the hand-off trial on run r14 with quadrant r10v, flat hold was 43 to
78 ps worse than on the view in F1 and F2, while setup agreed within 30 ps.
On variant r28x, flat hold in shift at FF misses on endpoints that the top's
own timing on the views meets (see the last section). Time shift flat as
well. The views are written in F1, where the link registers are clocked from
``lclk``, but in shift the quadrant clocks them from ``sclk``, so on the views
the link inputs missed setup by 5.2 ns in that trial, and flat they met it by
4.2 ns.

In shift, scan enable holds the SE pin of every clock gate at 1, and
OpenSTA passes no clock edge through a gate whose SE is held at 1, so every
register behind a gate goes untimed. Before you time shift, set the SE pins
of the gates to 0 by case analysis, which lets the edge through, and leave
the gates' enables untimed, because shift does not use them:

.. code-block:: tcl

   foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
     set_case_analysis 0 [get_pins -of_objects $cell -filter "lib_pin_name == SE"]
     set_false_path -to [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
   }

Each opened SE pin then gives one warning that its value differs from the
one propagated from ``scan_en``, as intended. Without this, the hand-off
trial read 14,885 unconstrained endpoints on the quadrant's netlist in shift
(13,400 scan inputs, 1,216 data inputs and 269 outputs, quadrant r26w), and
with the gates open it read none there and none flat. The die has 5,057
gates. On the top's views it still reads 1,044 in shift (variant r28x), the
link ready and odd scan outputs and the quadrants' link pins, which the
views, written in F1, clock from ``lclk`` where shift holds it low. The 272
endpoints that run r14's views left unconstrained in every mode, the vault
command bits 63 to 47, are no longer reported, because the top drives those
bits low since the RTL ECO of commit bbfc18f.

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
parasitics of variant r28x on quadrant r26w, unless a row names another
source. Variant r28x is routed on the trunk. F2 takes a chain of the same
stages from ``cclk_b``.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - from the source to
     - budget or limit
     - variant r28x, routed
   * - the mux output (``cclk_a`` chain and both muxes)
     - 200
     - not measured for this run
   * - the quadrants' ``cclk`` pins
     - 285
     - 282.4 to 301.8 in the clock-switch simulation on the routed netlist
       with SDF, and 334.4 to 343.9 on the flow's estimate at global route
       (run r28)
   * - the latest register, from ``cclk_a``
     - 590
     - 570.1
   * - the latest register, from ``cclk_b``
     - 590
     - 572.3
   * - skew across the hierarchy
     - 100
     - 88.5
   * - skew within one quadrant
     - 80
     - 65.3 in each of the four copies
   * - SRAM clock pins ahead of the registers that drive them
     - 40 to 60
     - -7.9 to 68.9 over the 64 SRAM clock pins

Inside the quadrant (run r26w, SS) the ``cclk`` pin reaches the registers in
217.0 to 282.3 ps on sign-off's parasitics. The timing view carries the
pin's clock tree paths as 200.5 to 281.9 ps, from the flow's own extraction.
The quadrant's CCLK port budgets count from a mean arrival 248.6 ps after the
``cclk`` pin (190.7 ps at TT, 159.2 ps at FF), and none of its 8,673 CCLK
port registers is more than 31.6 ps from that mean. In run r28 the trunk's
balance at global route aimed the quadrants' registers 20 ps ahead of the
band's registers, and on sign-off's parasitics their centre came 3.3 ps after
the band's (measured on variant r28v, whose clock tree variant r28x keeps).

Vault controllers
~~~~~~~~~~~~~~~~~

The vault port budgets count from CCLK at the block's registers, taken at the
register whose arrival is nearest the mean of the top's registers. Clock your
vault controllers so that their edge matches that mean arrival. In variant
r28x the mean is 527.7 ps after ``cclk_a`` at SS (418.5 ps at TT, 361.0 ps at
FF) and 529.9 ps after ``cclk_b`` at SS, and sign-off's port skew check finds
the registers on the top's own port paths within 12.0 ps of it, against
55.6 ps allowed.

Link clocks
~~~~~~~~~~~

Each ``lclk<n>`` passes a port buffer to its quadrant's ``lclk`` pin, where
the quadrant's mux and the root of its link clock tree stand. The flit
capture and ``link_ready`` registers are sinks of the same tree as the rest of
the link logic. With them, the LCLK insertion is 230.8 ps with a skew of
33.6 ps inside the quadrant (runs r26v and r26w, limit 350 ps and 80 ps),
and the port-register skew at SS is 13.2 ps over 260 registers (runs r26v
and r26w, limit 50 ps). From the die's pins the insertion is 232.4 to
232.7 ps with a skew of 33.6 ps (variant r28x on quadrant r26w, capture
registers included). The link ports are timed against ``lclk<n>`` at the
pin, so you need no link clock insertion to meet them.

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
so no reset is needed. On variant r28x's routed netlist with SDF, in four
seeds of 16 switches at each corner, every switch completed within
5.55 cycles of CCLK_B at SS and 5.44 at FF. Each quadrant's ``cclk`` pin must
see no pulse shorter than half the CCLK_A period (555.6 ps), which the top's
netlist still misses (see below).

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
   glitch-free mux are on no chain. In variant r28x on quadrant r26w, chains
   2n shift through 11,451 stages, chains 2n+1 through 5,953 and chain 8
   through 11,484, and chains 0, 2, 4 and 6 give out their data inverted,
   because every scan flop drives the next one from its inverted output. The
   scan shift simulation passed through all nine chains.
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
where no strap runs, which leaves out the keep-out. Variant r28x places
167 VDD and 152 VSS bumps, as runs r14 to r20 did. ``flow/javelin/bumps.tcl``
writes them for sign-off, with three points along the strap under each pad,
into ``signoff/javelin.bumps.toml``.

The static IR drop limit of 3% of the supply on each rail is shared out as
0.7% for the quadrant and 2.3% for the top, because their drops add. Sign-off
analyses the drop at 0.7 V on the bench's sustained workload in F1 at TT.
It counts each SRAM at the power that its Liberty view gives on the
workload plus the 3 mW that the locked limits add (7.98 mW an SRAM in
variant r28x), where the requirements count each SRAM at 3 mW, so the top's
figures below are high by that difference.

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
     - 0.286% (2.00 mV)
     - 0.305% (2.13 mV)
     - r26w
     - met
   * - top
     - 2.3%
     - 1.761% (12.3 mV)
     - 1.993% (13.95 mV)
     - r28x
     - met
   * - both together
     - 3.0%
     - 2.047%
     - 2.298%
     - r26w and r28x
     - met

The quadrant's worst points are clock tree buffers, of its CCLK tree on VDD
and of its LCLK tree on VSS (run r26w). The top's worst points lie in the
band's west part at x 39.4 um, an SRAM clock buffer on VDD and a buffer of
the band's CCLK tree on VSS (variant r28x). Run r14's top, on the grid
before M7 straps over the SRAMs and in pairs, dropped 2.815% and 2.719% at
the write-buffer SRAMs. Sign-off's power on the workload is 16.98 mW for the
quadrant (run r26w) and 348.1 mW at the top (variant r28x), the four
quadrants and the 32 SRAMs included.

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
       158.74 and ``cclk_b`` at 161.55 in run r15 and in variant r28x)

The south places are those of the pin script from run r15 on, and the 92
south ports of variant r28x's abstract lie inside them.

The quadrant routes signals on M2 to M6 and obstructs M1 to M6 over its
outline. The top routes on M2 to M7, and over the quadrants only on M7. M8 and
M9 carry only power. The die abstract obstructs M1 to M9 over the whole die,
so you route nothing over the block and meet its signal pins at the edges.

What is not checked or rests on estimates
-----------------------------------------

The misses of the top are listed with their figures in ``signoff/pending``.
The ones that concern you are these:

- **The top is not signed off.** Variant r28x is open in routing, slack and
  electrical, each item listed, and its DRC, LVS, clocks, IR drop, bench,
  gate-level simulation and mutant checks pass. Its own timing meets hold in
  every mode and corner (worst +3.7 ps at shift/FF) and setup in F2 and
  shift, and misses setup at f1/SS by 13.3 ps on one path, the core reset
  from ``u_core_reset/top_early_rst_n`` into quadrant 3's ``core_rst_n``.
  That path is on SLVT cells already, so it waits for the next layout of the
  top. These figures rest on the quadrant's Liberty view and the SRAM's
  typical view, and the hand-off trial read the same setup miss on the
  views.
- **Slew at the top (variant r28x).** 16 pins exceed 320 ps at SS, worst
  382.4 ps at ``wire30896/A``, a repeater input at the end of a 153 um run
  over the keep-out. The other 15 are the band's repeaters on the quadrants'
  band-facing outputs. One pin exceeds the limit at TT and at FF (371.0 and
  365.4 ps).
- **Layout of the top (variant r28x).** Detailed routing left 5 wiring
  faults: two M2 and two M6 spacing violations to the keep-out's routing
  obstruction at its west edge (x 169.1 um), and one M6 short at quadrant
  2's ``vault0_bank_closed[10]`` pin, where a via's M6 enclosure overlaps
  the abstract's obstruction by 7 nm. DRC and LVS pass. In the hand-off
  trial the 209 kit cells in ``javelin.gds`` match the kit's own layouts.
- **Clock switch pulse.** The steady pulse at the quadrants' ``cclk`` pins
  is 553.1 ps at SS and 543.8 ps at FF on variant r28x's routed netlist,
  against 555.6 ps. No set of threshold steps of the trunk cells that the
  four pins share mends it, so it needs a change of the trunk's cells. On
  RTL the shortest pulse is 555.556 ps.
- **Flat timing across the hierarchy.** The project's flat script on variant
  r28x with quadrant r26w misses setup at f1/SS by 4.9 ps on 2 endpoints
  (quadrant 3's ``core_rst_n`` into two clock gates' enables, the reset path
  of the top's own setup miss) and hold in shift at FF by 14.9 ps on 98
  endpoints, with every clock gate held open (quadrant 1's ``scan_in[0]``,
  94 vault bank-closed inputs, ``scan_out[1]`` and ``scan_out[3]``). The
  top's own timing on the views meets that hold. The other rows meet: setup in F2 and shift at SS by 120.4 ps, hold
  at SS in every mode, and hold at FF in F1 and F2 by 6.1 and 5.7 ps. TT was
  not run.
- **SRAM model.** Every figure that rests on ``fakeregfile_128x64`` is an
  estimate, because its only view is typical. The SRAM clock pins' lead over
  the registers that drive them, in the clock insertion table for variant
  r28x, falls outside the planned 40 to 60 ps at both ends.
- **Capture in test mode.** The constraints time F1, F2 and shift. No mode
  times a capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0.
- **Link clock changes.** Only the core clock switch is simulated.
- **Timing views.** The Liberty views time F1 only, and the quadrant's views
  rest on the flow's own extraction, not on sign-off's. In plain OpenSTA on
  the top's views, the LCLK port budgets fall at each quadrant's ``lclk`` pin
  itself, because the constraints' search for the register nearest the mean
  counts the quadrants' clock pins (hand-off trial, variant r28x).

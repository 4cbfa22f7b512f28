# Implementation flow through placement

FLOW_BUILD := $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8
FLOW_TIMEOUT ?= 4h

QUADRANT_SDC ?= $(CURDIR)/constraints/quadrant_flow.sdc
JAVELIN_SDC ?= $(CURDIR)/constraints/javelin_flow.sdc
QUADRANT_ABSTRACT_SDC ?= $(CURDIR)/constraints/quadrant_f1.sdc

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS in its own config,
# so both are passed on make's command line. The x4 flops are kept out
# because they have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_VARIANT)

# Run ORFS for one level, pinned to its own cores
flow_orfs = timeout $(FLOW_TIMEOUT) taskset -c $(FLOW_CPUS) \
  $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(1) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl \
  SDC_FILE=$(2) PROJECT_ROOT=$(CURDIR) $(3)

# Time one step and print its run time
flow_timed = start=$$(date +%s); $(1) && \
  echo "$(2): finished in $$(( $$(date +%s) - start )) s"

.PHONY: quadrant-synth quadrant-floorplan quadrant-place quadrant-abstract quadrant-check
.PHONY: quadrant-cts quadrant-cts-views quadrant-grt quadrant-route quadrant-final quadrant-eco quadrant-eco-hold quadrant-views
.PHONY: javelin-synth javelin-floorplan javelin-place javelin-check
.PHONY: javelin-cts javelin-grt javelin-grt-flat javelin-route javelin-final javelin-eco javelin-eco-vt javelin-eco-reroute javelin-eco-port-guards javelin-pulse-steps
.PHONY: flow-figures

# Quadrant partition
quadrant-synth:
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),synth),$@)

quadrant-floorplan: quadrant-synth
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),floorplan),$@)

# Take the picture even when a gate fails, then fail
quadrant-place: quadrant-floorplan
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),place),$@)
	@$(call flow_orfs,quadrant,$(QUADRANT_SDC),run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_placed); \
	  status=$$?; \
	  klayout -zz -r flow/picture.py -rd level=quadrant -rd results=$(call flow_results,quadrant) \
	    -rd png=$(FLOW_BUILD)/quadrant_placed.png; \
	  exit $$status

# Write each timing view in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output.
quadrant-abstract: quadrant-place
	@for corner in slow fast typical; do \
	  $(call flow_orfs,quadrant,$(QUADRANT_SDC),run CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(QUADRANT_ABSTRACT_SDC) \
	    ABSTRACT_ODB=3_place.odb RUN_SCRIPT=$(CURDIR)/flow/quadrant/abstract.tcl RUN_LOG_NAME_STEM=3_10_abstract_$$corner) || exit 1; \
	done

# Clock tree, routing and the final database with GDS and parasitics
quadrant-cts: quadrant-place
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),cts),$@)

quadrant-grt: quadrant-cts
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),grt),$@)

quadrant-route: quadrant-grt
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),route),$@)

# KLayout's DEF reader also reads every LEF in the DEF's folder, so the
# placed or tree views' quadrant.lef stopped the GDS merge of run r10 with a
# duplicate macro. The final step removes them; the views of the final
# database are written after it.
quadrant-final: quadrant-route
	@rm -f $(addprefix $(call flow_results,quadrant)/,quadrant.lef quadrant_routing.lef)
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),finish),$@)
	@klayout -zz -r flow/picture.py -rd level=quadrant -rd results=$(call flow_results,quadrant) \
	  -rd gds=$(call flow_results,quadrant)/6_final.gds -rd png=$(FLOW_BUILD)/quadrant_final.png

# Closing ECO on the routed quadrant, in a variant of its own, then its final
# database, GDS and parasitics. The routed quadrant of run r10 missed setup in
# f1 at SS by 6.4 ps (a vault queue's same_address_q into a scheduler clock
# gate's enable) and slew by 11.7 ps at the enables of one vault queue's split
# clock gates, whose buffer drives 37 pins. The ECO repairs both in f1 with
# threshold swaps alone, which keep every wire, so it needs no routing:
# flow/lib/eco_vt.tcl finds the swaps and flow/lib/eco_vt_apply.tcl applies
# them to the routed database in a session without the router. The SLVT
# library is listed for both and for every later step of that variant.
# Routed run r26 missed hold at FF by 2.1 ps on one scan input, driven
# straight from an LVT flop, after detailed routing had taken the path under
# the 10 ps margin of the hold repair at global route. The same session
# therefore also gives a cell on each path under the hold margin its slower
# twin, where setup allows. The margin keeps the 4 to 6 ps by which hold
# inside a block reads worse in the top's flat timing than alone.
QUADRANT_ECO_HOLD_MARGIN = 6
QUADRANT_ECO_VARIANT = $(FLOW_VARIANT)v
QUADRANT_ECO_RESULTS = $(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_ECO_VARIANT)
QUADRANT_ECO_VT = ASAP7_USE_VT="LVT RVT SLVT"
QUADRANT_ECO_SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
quadrant-eco: quadrant-final
	@mkdir -p $(QUADRANT_ECO_RESULTS)
	@cp $(call flow_results,quadrant)/1_2_yosys.v $(call flow_results,quadrant)/1_synth.sdc \
	  $(call flow_results,quadrant)/scan_chains.txt $(QUADRANT_ECO_RESULTS)/
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),run FLOW_VARIANT=$(QUADRANT_ECO_VARIANT) $(QUADRANT_ECO_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt ECO_SOURCE=$(call flow_results,quadrant) \
	  ECO_SDC=$(CURDIR)/constraints/quadrant_f1.sdc ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=$(QUADRANT_ECO_HOLD_MARGIN) \
	  ECO_EXTRA_LEFS=$(QUADRANT_ECO_SLVT_LEF)),$@)
	@$(call flow_orfs,quadrant,$(QUADRANT_SDC),run FLOW_VARIANT=$(QUADRANT_ECO_VARIANT) $(QUADRANT_ECO_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_9_eco_vt_apply ECO_SOURCE=$(call flow_results,quadrant) \
	  ECO_EXTRA_LEFS=$(QUADRANT_ECO_SLVT_LEF))
	@rm -f $(addprefix $(QUADRANT_ECO_RESULTS)/,quadrant.lef quadrant_routing.lef)
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),FLOW_VARIANT=$(QUADRANT_ECO_VARIANT) $(QUADRANT_ECO_VT) do-finish do-gds),$@ final)
	@klayout -zz -r flow/picture.py -rd level=quadrant -rd results=$(QUADRANT_ECO_RESULTS) \
	  -rd gds=$(QUADRANT_ECO_RESULTS)/6_final.gds -rd png=$(FLOW_BUILD)/quadrant_eco_final.png

# A routed ECO (flow/lib/eco.tcl) for the hold misses that remain in shift at
# FF, which thresholds can't mend: it adds buffers and routes the touched nets
# again. It is not part of 'make signoff': its detailed routing needs over
# 20 GB at three threads, and in run r10e1 it stopped, out of memory, beside
# the top's detailed routing.
QUADRANT_HOLD_ECO_VARIANT = $(FLOW_VARIANT)h
quadrant-eco-hold: quadrant-eco
	@mkdir -p $(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_HOLD_ECO_VARIANT)
	@cp $(QUADRANT_ECO_RESULTS)/1_2_yosys.v $(QUADRANT_ECO_RESULTS)/1_synth.sdc $(QUADRANT_ECO_RESULTS)/scan_chains.txt \
	  $(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_HOLD_ECO_VARIANT)/
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),run FLOW_VARIANT=$(QUADRANT_HOLD_ECO_VARIANT) $(QUADRANT_ECO_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_9_eco ECO_SOURCE=$(QUADRANT_ECO_RESULTS) \
	  ECO_SDC=$(CURDIR)/constraints/quadrant_shift.sdc ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=10),$@)
	@rm -f $(addprefix $(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_HOLD_ECO_VARIANT)/,quadrant.lef quadrant_routing.lef)
	@$(call flow_timed,$(call flow_orfs,quadrant,$(QUADRANT_SDC),FLOW_VARIANT=$(QUADRANT_HOLD_ECO_VARIANT) $(QUADRANT_ECO_VT) do-finish do-gds),$@ final)

# Views of the routed quadrant after its ECO for the top, one session a
# corner, the three side by side: each spends most of its time in the
# derated search
quadrant-views: quadrant-eco
	@pids=""; for corner in slow fast typical; do \
	  $(call flow_orfs,quadrant,$(QUADRANT_SDC),run FLOW_VARIANT=$(QUADRANT_ECO_VARIANT) $(QUADRANT_ECO_VT) CORNERS=$$corner ABSTRACT_CORNER=$$corner \
	    ABSTRACT_SDC=$(QUADRANT_ABSTRACT_SDC) ABSTRACT_ODB=6_final.odb ABSTRACT_SPEF=$(QUADRANT_ECO_RESULTS)/6_final.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/quadrant/abstract.tcl RUN_LOG_NAME_STEM=6_9_views_$$corner) \
	    > $(QUADRANT_ECO_RESULTS)/views_$$corner.out 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	tail -n 2 $(QUADRANT_ECO_RESULTS)/views_*.out; exit $$failed

# Views of the quadrant with its tree, which let the top start before the
# quadrant is routed
quadrant-cts-views: quadrant-cts
	@for corner in slow fast typical; do \
	  $(call flow_orfs,quadrant,$(QUADRANT_SDC),run CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(QUADRANT_ABSTRACT_SDC) \
	    ABSTRACT_ODB=4_cts.odb RUN_SCRIPT=$(CURDIR)/flow/quadrant/abstract.tcl RUN_LOG_NAME_STEM=4_9_views_$$corner) || exit 1; \
	done

quadrant-check:
	@$(call flow_orfs,quadrant,$(QUADRANT_SDC),run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_11_check $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB)))

# Top level, on the placed quadrant's views for the early checks or on the
# routed quadrant's views (QUADRANT_VIEWS=quadrant-views)
QUADRANT_VIEWS ?= quadrant-abstract
javelin-synth: $(QUADRANT_VIEWS)
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),synth),$@)

javelin-floorplan: javelin-synth
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),floorplan),$@)

javelin-place: javelin-floorplan
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),place),$@)
	@$(call flow_orfs,javelin,$(JAVELIN_SDC),run CORNERS=slow RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_9_placed); \
	  status=$$?; \
	  klayout -zz -r flow/picture.py -rd level=javelin -rd results=$(call flow_results,javelin) -rd extra_lefs=$(call flow_results,quadrant)/quadrant.lef \
	    -rd png=$(FLOW_BUILD)/javelin_placed.png; \
	  exit $$status

# From the clock tree on, the top may use SLVT cells: the trunk and the
# band's trees are SLVT (flow/javelin/clock_trunk.tcl), and repair may use
# them within the die's share
JAVELIN_TREE_VT = ASAP7_USE_VT="LVT RVT SLVT"
javelin-cts: javelin-place
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),cts $(JAVELIN_TREE_VT)),$@)

javelin-grt: javelin-cts
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),grt $(JAVELIN_TREE_VT)),$@)

# Flat timing's fixes on the global route, before detailed routing
# (flow/javelin/grt_flat.tcl): the global-route database is kept as
# 5_1_grt_base.odb and the step's result becomes 5_1_grt.odb, which detailed
# routing reads. The step runs again whenever the global route is newer than
# its mark. GRT_FLAT_QUADRANT_DIR names a quadrant folder as sign-off writes
# it; by default the quadrant's final netlist and parasitics serve.
# The step is off unless JAVELIN_GRT_FLAT is 1. Its first version routed the
# database globally again to time it, and on run r23 that route read hold at
# FF 49 ps worse than the stage had for the same netlist, while sign-off
# after detailed routing bore out the stage (the run record "Run r23" in
# runs/). The stage now writes its netlist and parasitics
# (flow/javelin/post_grt.tcl) and the step times those; it stays off until a
# routed run has borne out its fixes.
GRT_FLAT_QUADRANT_DIR ?=
JAVELIN_GRT_FLAT ?= 0
javelin-grt-flat: javelin-grt
	@r=$(call flow_results,javelin); \
	if [ "$(JAVELIN_GRT_FLAT)" != 1 ]; then \
	  echo "$@: off (JAVELIN_GRT_FLAT=1 turns it on)"; exit 0; \
	fi; \
	if [ -f $$r/5_1_grt_flat.done ] && [ ! $$r/5_1_grt.odb -nt $$r/5_1_grt_flat.done ]; then \
	  echo "$@: up to date"; exit 0; \
	fi; \
	cp $$r/5_1_grt.odb $$r/5_1_grt_base.odb && rm -f $$r/5_1_grt_flat.odb && \
	$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),run $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/javelin/grt_flat.tcl RUN_LOG_NAME_STEM=5_1_grt_flat_lists GRT_FLAT_STAGE=lists \
	  GRT_FLAT_IN=5_1_grt_base.odb GRT_FLAT_QUADRANT_DIR=$(GRT_FLAT_QUADRANT_DIR)),$@ lists) && \
	$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),run $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/javelin/grt_flat.tcl RUN_LOG_NAME_STEM=5_1_grt_flat_edits GRT_FLAT_STAGE=edits \
	  GRT_FLAT_IN=5_1_grt_base.odb),$@ edits) && \
	mv $$r/5_1_grt_flat.odb $$r/5_1_grt.odb && touch $$r/5_1_grt_flat.done

javelin-route: javelin-grt-flat
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),route $(JAVELIN_TREE_VT)),$@)

# The merge reads the quadrant's stream with its kit cells left empty, since
# KLayout adds a cell that it reads twice into one (flow/javelin/quadrant_gds.py)
QUADRANT_VARIANT ?= $(FLOW_VARIANT)
JAVELIN_KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,$(addsuffix _220121a.gds,L R SL))
javelin-final: javelin-route
	@klayout -zz -r flow/javelin/quadrant_gds.py -rd in_gds=$(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_VARIANT)/6_final.gds \
	  -rd kit="$(JAVELIN_KIT_GDS)" -rd out_gds=$(call flow_results,javelin)/quadrant_refs.gds
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),finish $(JAVELIN_TREE_VT)),$@)
	@klayout -zz -r flow/picture.py -rd level=javelin -rd results=$(call flow_results,javelin) \
	  -rd gds=$(call flow_results,javelin)/6_final.gds -rd png=$(FLOW_BUILD)/javelin_final.png

# Closing ECO on the routed top, in a variant of its own: register clock
# slew, slew, setup and hold repaired in f1 on sign-off's own extraction at SS
# and FF (flow/lib/eco.tcl), the nets of sign-off's routing violations and
# the touched nets routed again, then the final database and GDS. It runs
# after the top's first sign-off, whose parasitics and routing violations it
# reads.
JAVELIN_ECO_VARIANT = $(FLOW_VARIANT)e
JAVELIN_ECO_RESULTS = $(FLOW_BUILD)/javelin/results/asap7/javelin/$(JAVELIN_ECO_VARIANT)
JAVELIN_ECO_SIGNOFF ?= $(CURDIR)/build/signoff/javelin
JAVELIN_ECO_PARASITICS ?= $(JAVELIN_ECO_SIGNOFF)/parasitics
# Register clock slew is judged at TT against 60 ps. On run r21 the worst
# register clock pins read 60.5 ps at TT and 74.7 ps at SS with sign-off's
# parasitics (the same leaf net, 1.235 times), so 68 ps at SS stands for
# 55 ps at TT, a 5 ps margin.
JAVELIN_ECO_CLOCK_SLEW_SLOW = 68
# The trunk's long legs whose rule, three times the width on M7 with double
# spacing, takes 3.75 M7 tracks; default width with double spacing takes 2.5.
# Over the quadrants, where M7 is the only free layer, run r21 left shorts
# on such legs. Those legs that sign-off's routing check names are routed
# again on the lighter rule.
JAVELIN_ECO_LIGHT_NETS = sclk_u_quadrant* sclk_chain* cclk_a_chain* cclk_b_chain*
# Sizes and hold buffers from flat timing, where it is run: swaps from
# flow/javelin/flat_sizing.tcl, and the pins of the hold misses that
# scripts/targets/flat_timing.tcl lists (FLAT_ENDPOINTS) with their deficits.
# The setup floor keeps 60 ps for the views' missing derate and input slew
# (58.4 ps on run r21's worst lane path).
JAVELIN_ECO_SWAPS ?=
JAVELIN_ECO_HOLD_PINS ?=
# The log of an earlier attempt of the same ECO, whose cells without an
# access point (DRT-1231) are opened before the first routing
JAVELIN_ECO_ACCESS_LOG ?=
# 1 routes every net again from its guides after the edits (flow/lib/eco.tcl)
JAVELIN_ECO_ROUTE_ALL ?= 0
javelin-eco:
	@mkdir -p $(JAVELIN_ECO_RESULTS)
	@cp $(addprefix $(call flow_results,javelin)/,1_2_yosys.v 1_synth.sdc scan_chains.txt bumps.toml outline.txt) $(JAVELIN_ECO_RESULTS)/
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_VARIANT) $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco.tcl RUN_LOG_NAME_STEM=5_9_eco ECO_SOURCE=$(call flow_results,javelin) \
	  ECO_SDC=$(CURDIR)/constraints/javelin_f1.sdc ECO_SPEF_SLOW=$(JAVELIN_ECO_PARASITICS)/SS.spef ECO_SPEF_FAST=$(JAVELIN_ECO_PARASITICS)/FF.spef \
	  ECO_SLEW_MARGIN=10 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=10 ECO_CLOCK_SLEW_SLOW=$(JAVELIN_ECO_CLOCK_SLEW_SLOW) \
	  ECO_VIOLATIONS=$(JAVELIN_ECO_SIGNOFF)/routing/violations.txt ECO_LIGHT_RULE=trunk_2s \
	  ECO_LIGHT_RULE_NETS="$(JAVELIN_ECO_LIGHT_NETS)" ECO_SWAPS=$(JAVELIN_ECO_SWAPS) \
	  ECO_HOLD_PINS=$(JAVELIN_ECO_HOLD_PINS) ECO_ACCESS_LOG=$(JAVELIN_ECO_ACCESS_LOG) ECO_ROUTE_ALL=$(JAVELIN_ECO_ROUTE_ALL) ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_FLAT_HOLD_MARGIN=5 ECO_HOLD_SETUP_FLOOR=60),$@)
	@klayout -zz -r flow/javelin/quadrant_gds.py -rd in_gds=$(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_VARIANT)/6_final.gds \
	  -rd kit="$(JAVELIN_KIT_GDS)" -rd out_gds=$(JAVELIN_ECO_RESULTS)/quadrant_refs.gds
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),FLOW_VARIANT=$(JAVELIN_ECO_VARIANT) $(JAVELIN_TREE_VT) do-finish do-gds),$@ final)

# Wiring ECO on the routed top, in a variant of its own: the nets over the
# slew limit that run through the strip east of the keep-out, where no cell
# can stand, are routed again with M2 to M5 closed over the strip, and the
# nets of detailed routing's own violations are routed again
# (flow/javelin/eco_reroute.tcl); no cell is added or moved. Then the final
# database, parasitics and GDS (FLOW_VARIANT=$(FLOW_VARIANT)r). It is outside
# make signoff, because its detailed routing has not converged.
JAVELIN_ECO_REROUTE_VARIANT = $(FLOW_VARIANT)r
JAVELIN_ECO_REROUTE_RESULTS = $(FLOW_BUILD)/javelin/results/asap7/javelin/$(JAVELIN_ECO_REROUTE_VARIANT)
javelin-eco-reroute:
	@mkdir -p $(JAVELIN_ECO_REROUTE_RESULTS)
	@cp $(addprefix $(call flow_results,javelin)/,1_2_yosys.v 1_synth.sdc scan_chains.txt bumps.toml outline.txt) $(JAVELIN_ECO_REROUTE_RESULTS)/
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_REROUTE_VARIANT) $(JAVELIN_TREE_VT) CORNERS=slow \
	  RUN_SCRIPT=$(CURDIR)/flow/javelin/eco_reroute.tcl RUN_LOG_NAME_STEM=5_9_eco_reroute ECO_SOURCE=$(call flow_results,javelin) \
	  ECO_SDC=$(CURDIR)/constraints/javelin_f1.sdc ECO_DRC_REPORT=$(FLOW_BUILD)/javelin/reports/asap7/javelin/$(FLOW_VARIANT)/5_route_drc.rpt \
	  ECO_ACCESS_LOG=$(JAVELIN_ECO_ACCESS_LOG)),$@)
	@klayout -zz -r flow/javelin/quadrant_gds.py -rd in_gds=$(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_VARIANT)/6_final.gds \
	  -rd kit="$(JAVELIN_KIT_GDS)" -rd out_gds=$(JAVELIN_ECO_REROUTE_RESULTS)/quadrant_refs.gds
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),FLOW_VARIANT=$(JAVELIN_ECO_REROUTE_VARIANT) $(JAVELIN_TREE_VT) do-finish do-gds),$@ final)
	@klayout -zz -r flow/picture.py -rd level=javelin -rd results=$(JAVELIN_ECO_REROUTE_RESULTS) \
	  -rd gds=$(JAVELIN_ECO_REROUTE_RESULTS)/6_final.gds -rd png=$(FLOW_BUILD)/javelin_eco_reroute_final.png

# Threshold ECO on the routed top, in a variant of its own, as on the
# quadrant: flow/lib/eco_vt.tcl finds faster twins for setup and slew and
# slower ones for hold in f1 against the final parasitics of the routed top,
# flow/lib/eco_vt_apply.tcl applies them with every wire kept, and the final
# step writes the database, parasitics and GDS. It needs no routing. The
# top's library already holds the SLVT cells (from the tree on). The margins
# are the routed ECO's for setup, and for hold the 4 to 6 ps by which flat
# timing reads hold worse than the views do. After its repairs the session
# trims the band's early clock leaves by threshold
# (flow/javelin/eco_clock_trim.tcl), for the skew across the hierarchy,
# and then trims the paths of the ports that flat timing reads otherwise
# than the top's views do (flow/javelin/eco_port_trim.tcl): the odd scan
# inputs faster within their hold margin, the link ready and odd scan
# outputs slower within their setup margin, and the sclk leg into quadrant
# 0 slower.
JAVELIN_ECO_VT_VARIANT ?= $(FLOW_VARIANT)v
JAVELIN_ECO_VT_RESULTS = $(FLOW_BUILD)/javelin/results/asap7/javelin/$(JAVELIN_ECO_VT_VARIANT)
JAVELIN_ECO_VT_SETUP_MARGIN ?= 15
JAVELIN_ECO_VT_HOLD_MARGIN ?= 6
JAVELIN_ECO_FAST_INPUTS = scan_in[1] scan_in[3] scan_in[5] scan_in[7]
JAVELIN_ECO_SLOW_OUTPUTS = link0_ready link1_ready link2_ready link3_ready scan_out[1] scan_out[3] scan_out[5] scan_out[7]
JAVELIN_ECO_SHIFT_CELLS = sclk_u_quadrant0_0
javelin-eco-vt:
	@mkdir -p $(JAVELIN_ECO_VT_RESULTS)
	@cp $(addprefix $(call flow_results,javelin)/,1_2_yosys.v 1_synth.sdc scan_chains.txt bumps.toml outline.txt) $(JAVELIN_ECO_VT_RESULTS)/
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_VT_VARIANT) $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt.tcl RUN_LOG_NAME_STEM=5_9_eco_vt ECO_SOURCE=$(call flow_results,javelin) \
	  ECO_SDC=$(CURDIR)/constraints/javelin_f1.sdc ECO_SETUP_MARGIN=$(JAVELIN_ECO_VT_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(JAVELIN_ECO_VT_HOLD_MARGIN) ECO_CLOCK_TRIM_TCL=$(CURDIR)/flow/javelin/eco_clock_trim.tcl \
	  ECO_PORT_TRIM_TCL=$(CURDIR)/flow/javelin/eco_port_trim.tcl ECO_PORT_FAST_INPUTS="$(JAVELIN_ECO_FAST_INPUTS)" \
	  ECO_PORT_SLOW_OUTPUTS="$(JAVELIN_ECO_SLOW_OUTPUTS)" ECO_PORT_SHIFT_CELLS="$(JAVELIN_ECO_SHIFT_CELLS)"),$@)
	@$(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_VT_VARIANT) $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_9_eco_vt_apply ECO_SOURCE=$(call flow_results,javelin))
	@klayout -zz -r flow/javelin/quadrant_gds.py -rd in_gds=$(FLOW_BUILD)/quadrant/results/asap7/quadrant/$(QUADRANT_VARIANT)/6_final.gds \
	  -rd kit="$(JAVELIN_KIT_GDS)" -rd out_gds=$(JAVELIN_ECO_VT_RESULTS)/quadrant_refs.gds
	@$(call flow_timed,$(call flow_orfs,javelin,$(JAVELIN_SDC),FLOW_VARIANT=$(JAVELIN_ECO_VT_VARIANT) $(JAVELIN_TREE_VT) do-finish do-gds),$@ final)
	@klayout -zz -r flow/picture.py -rd level=javelin -rd results=$(JAVELIN_ECO_VT_RESULTS) \
	  -rd gds=$(JAVELIN_ECO_VT_RESULTS)/6_final.gds -rd png=$(FLOW_BUILD)/javelin_eco_vt_final.png

# The port trims' guards (flow/javelin/eco_port_trim_guards.tcl) on the
# threshold ECO's variant: each bad list must stop the script
javelin-eco-port-guards:
	@$(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_VT_VARIANT) $(JAVELIN_TREE_VT) \
	  RUN_SCRIPT=$(CURDIR)/flow/javelin/eco_port_trim_guards.tcl RUN_LOG_NAME_STEM=5_9_eco_port_guards \
	  GUARD_DIR=$(JAVELIN_ECO_VT_RESULTS))

# The clock-switch pulse's threshold steps on the ECO's variant, each
# measured alone at SS and at FF (flow/javelin/pulse_steps.tcl, a session a
# corner), then the best set of them with their changes added
# (flow/javelin/pulse_steps.py) against the lengthening that would reach
# PULSE_NEED_SS and PULSE_NEED_FF ps
PULSE_NEED_SS ?= 1.14
PULSE_NEED_FF ?= 0.65
javelin-pulse-steps:
	@for corner in slow fast; do \
	  $(call flow_orfs,javelin,$(JAVELIN_SDC),run FLOW_VARIANT=$(JAVELIN_ECO_VT_VARIANT) $(JAVELIN_TREE_VT) CORNERS=$$corner \
	    RUN_SCRIPT=$(CURDIR)/flow/javelin/pulse_steps.tcl RUN_LOG_NAME_STEM=5_9_pulse_steps_$$corner \
	    PULSE_DIR=$(JAVELIN_ECO_VT_RESULTS)) > $(JAVELIN_ECO_VT_RESULTS)/pulse_steps_$$corner.log 2>&1 || exit 1; \
	done
	@python3 flow/javelin/pulse_steps.py $(JAVELIN_ECO_VT_RESULTS)/pulse_steps_slow.log $(JAVELIN_ECO_VT_RESULTS)/pulse_steps_fast.log \
	  $(PULSE_NEED_SS) $(PULSE_NEED_FF)

javelin-check:
	@$(call flow_orfs,javelin,$(JAVELIN_SDC),run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_11_check $(if $(CHECK_ODB),CHECK_ODB=$(CHECK_ODB)))

# Placed figures of both levels
flow-figures:
	@for level in quadrant javelin; do \
	  figures=$(FLOW_BUILD)/$$level/results/asap7/$$level/$(FLOW_VARIANT)/placed_figures.txt; \
	  if [ -f $$figures ]; then cat $$figures; else echo "$$level: not placed"; fi; \
	done

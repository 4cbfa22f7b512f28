# Top level settings
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR = $(PROJECT_ROOT)/flow/javelin
# The quadrant's views come from its run of the same variant unless named
QUADRANT_VARIANT ?= $(FLOW_VARIANT)
export QUADRANT_RESULTS = $(PROJECT_ROOT)/build/flow/quadrant/results/asap7/quadrant/$(QUADRANT_VARIANT)
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export DESIGN_NAME = javelin
export DESIGN_NICKNAME = javelin
export PLATFORM = asap7

# Sources, with the quadrant and the SRAM as black boxes. The quadrant comes
# from its Liberty view alone, because slang hands the black box the
# localparams of the quadrant's generate blocks, which the view lacks.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/jv_pkg.sv \
  $(filter-out %/jv_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/javelin/*.sv)) \
  $(PROJECT_ROOT)/tb/models/fakeregfile_128x64.sv
export SYNTH_BLACKBOXES = fakeregfile_128x64
export SYNTH_SLANG_ARGS = --extern-modules

# Quadrant abstract and SRAM views
# The quadrant's routing copy of its LEF has no M6 obstruction: the global
# router would block M7 above it. flow/javelin/pre_grt.tcl obstructs M6 instead.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(QUADRANT_RESULTS)/quadrant_routing.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(QUADRANT_RESULTS)/quadrant_slow.lib

# Synthesis, with clock gates on register banks
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# From the clock tree on, SLVT as well (flow/flow.mk, JAVELIN_TREE_VT)

# Corners for placement and repair. The SRAM has one typical view, used in both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(QUADRANT_RESULTS)/quadrant_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(QUADRANT_RESULTS)/quadrant_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(QUADRANT_RESULTS)/quadrant_typical.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/macros.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/bumps.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
# Cells that global placement and its repair leave inside the keep-out are
# moved to its edge before legalisation (run r26: 453 cells, one of which the
# legaliser could not place from where it lay)
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/pre_dpl.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# Clock: the trunk is the project's own (flow/javelin/clock_trunk.tcl), and
# the tree builder builds only the local trees below the trunk's taps, whose
# nets flow/javelin/pre_cts.tcl adds to CTS_ARGS. The
# clock gates are split into leaf gates among their flops, as in the
# quadrant, so that gated and free flops are sinks of that one tree: with
# a named net the tree builder neither builds nor balances the trees behind
# gates. Timing repair waits for the constraints to be read again against
# the built tree.
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_FANOUT = 16
export CLOCK_GATE_SPAN = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Tolerance of the trunk's balance between the quadrants' and the band's registers, in ps
export TRUNK_TOLERANCE ?= 12
# Where the balance on the global route puts the quadrants' registers'
# centre against the band's, in ps of that route's estimate
# (trunk_rebalance_routed in flow/javelin/clock_trunk.tcl). The estimate
# reads the band's clock later than sign-off does, so -20 ps comes out about
# centred at sign-off.
export TRUNK_CENTRE_AIM ?= -20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 15
# Share of M2 and M3 that global routing keeps for pin access in the band's
# west part (javelin_routing_layers in flow/javelin/setup.tcl). Run r24 kept
# 0.45 and 0.30 there: M2's demand fell from 349,207 to 284,950 tracks and
# the route grew 5%, but setup before the repair at global route fell from
# -104.5 to -319.0 ps, with -249.9 ps left after it on the crossbar lanes
# into quadrant 0, so the shares stay at the M2 to M6 figure of 0.10.
export GRT_M2_ADJUSTMENT ?= 0.10
export GRT_M3_ADJUSTMENT ?= 0.10
# Setup margin of the repair at global route, in ps (post_grt.tcl says why)
export GRT_SETUP_MARGIN ?= 50
# Slew and hold repair only after the tree, on placement parasitics
# (flow/javelin/post_cts.tcl says why not setup); slew, setup and hold at
# global routing, on its parasitics, in flow/javelin/post_grt.tcl in place of
# the flow's own incremental repair
export TOP_SETUP_REPAIR ?= 0
export SKIP_INCREMENTAL_REPAIR = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_grt.tcl
# Slew and capacitance repair on the global router's parasitics (run r16 at
# global route: 391 pins over 320 ps at SS, worst 842 ps)
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/post_grt.tcl

# Detailed routing
# Run r14's router spent 80 of its 209 minutes in iterations 18 to 64,
# which took it from 5 violations to 3, so the top stops at 24
export DETAILED_ROUTE_END_ITERATION = 24

# Reports
export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeregfile.*
export ADDITIONAL_GDS = $(RESULTS_DIR)/quadrant_refs.gds
# Final database on the quadrant's signed-off abstract
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/pre_final.tcl

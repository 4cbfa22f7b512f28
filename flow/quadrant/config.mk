# Quadrant partition settings
export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR = $(PROJECT_ROOT)/flow/quadrant

export DESIGN_NAME = quadrant
export DESIGN_NICKNAME = quadrant
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/jv_pkg.sv \
  $(filter-out %/jv_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/quadrant/*.sv))

# Synthesis, with clock gates on register banks
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/lib/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT

# Corners for placement, repair and the abstract
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/supplies.tcl

# Clock tree, LVT buffers for insertion delay. Each pin gets its first stage
# at the pin, and the clock gates are split into leaf gates of 16 flops within
# 30 um, so that gated and ungated flops sit at the same depth of one tree.
# Timing repair waits for the constraints to be read again against the built
# tree.
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/lib/pre_cts.tcl
export CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_FANOUT = 16
export CLOCK_GATE_SPAN = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx16f_ASAP7_75t_L -macro_clustering_size 10 \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 5

# Repair slew and capacitance 10% inside their limits at every repair, global
# route included: the routed quadrant of run r6 missed the slew limit at 8 pins
# (337.4 ps at most) after the tree's repair had met it on estimated wires.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Repair hold to 10 ps. Scan hops between flops of one leaf share the whole
# tree and sit at 12 to 15 ps at the fast corner, so a 15 ps margin buffered
# about 6,000 of them.
export HOLD_SLACK_MARGIN = 10

# Reports
export SKIP_REPORT_METRICS = 1

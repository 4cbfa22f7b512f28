# Javelin-ARB build
SHELL := /bin/bash
export TMPDIR := /tmp
JOBS ?= 8

CELL_MODELS := build/cells/asap7_cells.v

.PHONY: all cells model lint bench ci ci-function ci-flow ci-early signoff targets handoff clean

all: ci

# cell models for simulation
cells: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.sh
	scripts/cell_models.sh $@

# protocol models, outside CI
model:
	$(MAKE) -C model

# function checks of both levels: bench at both, coverage and mutants on the whole design
SIGNOFF_JOBS ?= 6
ci-function: cells
	signoff run signoff/javelin.toml --only lock,design,bench,coverage,mutants --out build/signoff/javelin.function -j $(SIGNOFF_JOBS)
	signoff run signoff/quadrant.toml --only lock,design,bench --out build/signoff/quadrant.function -j $(SIGNOFF_JOBS)

# quadrant flow through placement with its gates, then the floorplan check
ci-layout: quadrant-place
	$(MAKE) quadrant-check

# constraints and taps before routing: the placed quadrant, the synthesized top
QUADRANT_PLACED = build/flow/quadrant/results/asap7/quadrant/$(FLOW_VARIANT)/3_place.odb
JAVELIN_SYNTH = build/flow/javelin/results/asap7/javelin/$(FLOW_VARIANT)/1_2_yosys.v
ci-early: ci-layout
	signoff run signoff/quadrant.toml --early $(QUADRANT_PLACED) --out build/signoff/quadrant.early -j $(SIGNOFF_JOBS)
	$(MAKE) javelin-synth
	signoff run signoff/javelin.toml --early $(JAVELIN_SYNTH) --out build/signoff/javelin.early -j $(SIGNOFF_JOBS)

# the test command: function checks beside the layout and early checks
ci:
	$(MAKE) -j 2 ci-function ci-early

# Whole sign-off from a clean checkout: both levels to GDS, the top on the
# views of the quadrant after its closing ECO, then the command on each level and the project's
# own scripts. It takes hours and runs outside CI.
SIGNOFF_OUT = build/signoff
QUADRANT_FINAL = build/flow/quadrant/results/asap7/quadrant/$(FLOW_VARIANT)v
JAVELIN_FINAL = build/flow/javelin/results/asap7/javelin/$(FLOW_VARIANT)
signoff: cells
	$(MAKE) quadrant-views
	$(MAKE) javelin-final QUADRANT_VIEWS=quadrant-views QUADRANT_VARIANT=$(FLOW_VARIANT)v
	$(MAKE) handoff
	@failed=""; \
	signoff run signoff/quadrant.toml -D variant=$(FLOW_VARIANT)v --out $(SIGNOFF_OUT)/quadrant -j $(SIGNOFF_JOBS) || failed="$$failed quadrant"; \
	signoff run signoff/javelin.toml -D variant=$(FLOW_VARIANT) -D quadrant_variant=$(FLOW_VARIANT)v --out $(SIGNOFF_OUT)/javelin -j $(SIGNOFF_JOBS) || failed="$$failed javelin"; \
	$(MAKE) targets || failed="$$failed targets"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$failed"; exit 1; fi

# The project's own checks of the targets that the command does not measure,
# on the sign-off runs' folders. Every check runs, and the target fails if
# any of them failed or could not run.
TARGET_THREADS ?= 3
targets:
	@failed=""; \
	run() { name=$$1; shift; echo "targets: $$name"; "$$@" || failed="$$failed, $$name"; }; \
	run "clock switch" tests/clock_switch/run.sh; \
	run "clock switch, netlist at SS" env QUADRANT_LIB=$(QUADRANT_FINAL)/quadrant_slow.lib tests/clock_switch/netlist.sh $(JAVELIN_FINAL)/6_final.odb $(JAVELIN_FINAL)/6_final.spef ss; \
	run "clock switch, netlist at FF" env QUADRANT_LIB=$(QUADRANT_FINAL)/quadrant_fast.lib tests/clock_switch/netlist.sh $(JAVELIN_FINAL)/6_final.odb $(JAVELIN_FINAL)/6_final.spef ff; \
	run "four-state reset" tests/four_state/run.sh; \
	run "scan shift, quadrant" tests/scan_shift/run.sh quadrant $(QUADRANT_FINAL)/6_final.odb; \
	run "scan shift, top" tests/scan_shift/run.sh javelin $(JAVELIN_FINAL)/6_final.odb $(QUADRANT_FINAL)/6_final.odb; \
	run "clock targets, quadrant" env TARGET_LEVEL=quadrant sta -threads $(TARGET_THREADS) -no_init -exit scripts/targets/clock_targets.tcl; \
	run "clock targets, top" env TARGET_LEVEL=javelin sta -threads $(TARGET_THREADS) -no_init -exit scripts/targets/clock_targets.tcl; \
	run "flat timing" sta -threads $(TARGET_THREADS) -no_init -exit scripts/targets/flat_timing.tcl; \
	run "layout targets, quadrant" env TARGET_LEVEL=quadrant openroad -exit scripts/targets/layout_targets.tcl; \
	run "layout targets, top" env TARGET_LEVEL=javelin openroad -exit scripts/targets/layout_targets.tcl; \
	run "IR sum" python3 scripts/targets/ir_sum.py; \
	if [ -n "$$failed" ]; then echo "targets: FAIL:$$failed"; exit 1; fi; \
	echo "targets: PASS"

# Views for top-level integration: GDS, LEF, Liberty, netlists, parasitics and constraints
HANDOFF = build/handoff
handoff:
	mkdir -p $(HANDOFF)
	cp $(QUADRANT_FINAL)/6_final.gds $(HANDOFF)/quadrant.gds
	cp $(QUADRANT_FINAL)/6_final.v $(HANDOFF)/quadrant.v
	cp $(QUADRANT_FINAL)/6_final.spef $(HANDOFF)/quadrant.spef
	cp $(QUADRANT_FINAL)/quadrant.lef $(QUADRANT_FINAL)/quadrant_*.lib $(HANDOFF)/
	cp $(JAVELIN_FINAL)/6_final.gds $(HANDOFF)/javelin.gds
	cp $(JAVELIN_FINAL)/6_final.v $(HANDOFF)/javelin.v
	cp $(JAVELIN_FINAL)/6_final.spef $(HANDOFF)/javelin.spef
	cp constraints/quadrant_f1.sdc constraints/quadrant_f2.sdc constraints/quadrant_shift.sdc $(HANDOFF)/
	cp constraints/javelin_f1.sdc constraints/javelin_f2.sdc constraints/javelin_shift.sdc $(HANDOFF)/

-include flow/flow.mk

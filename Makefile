# bridge_chip: RTL to placed layout, bench runs, protocol models and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include mk/bench.mk
include mk/directed.mk
-include mk/model.mk
-include tools/bench_sim.mk
-include tools/scan.mk
-include tools/scan_power.mk
-include mk/power.mk
-include mk/layout_checks.mk
-include tools/views.mk
-include mk/docs.mk

SIGNOFF_CONFIG := signoff/bridge_chip.toml

.PHONY: help ci signoff signoff-ci signoff-early
help:
	@echo "make ci          checks run on every landing (bench, flow through placement, equivalence, early sign-off)"
	@echo "make signoff     the layout to GDS, the whole sign-off run, then the own checks on the routed chip"
	@echo "                 (SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv)"
	@echo "make bench       every bench run on the RTL"
	@echo "make directed    the directed testbenches on the RTL"
	@echo "make synth | floorplan | place | check_floorplan | picture"
	@echo "make model       the protocol models (outside CI)"
	@echo "make views       hand-off views of the finished chip (GDS, LEF, Liberty, netlists, SPEF, SDC) in build/bridge_chip/views"
	@echo "make reset-x | reset-x-netlist | clock-gating   own checks of the reset state and the clock-gating share"
	@echo "make scan-power  power and static drop of the routed chip in scan shift"
	@echo "make cell-breakdown   registers and cells by unit and storage item, into the specification"
	@echo "make repair-buffers | clock-power | clock-skew-branches   where the repair buffers, clock power and clock skew go"

# every check of a landing, each held against signoff/pending
ci:
	scripts/run_steps.sh mk/ci.steps

# the whole sign-off run on the finished layout, then the own checks; every miss fails.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
export SIGNOFF_RECORD
signoff: layout $(RESULTS_DIR)/final.spef
	@mkdir -p build/signoff-steps
	STRICT=1 LOG_DIR=build/signoff-steps scripts/run_steps.sh mk/signoff.steps

$(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.odb

# function checks that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out build/signoff-ci

# constraints and taps of the placed layout
signoff-early: $(RESULTS_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place.def --out build/signoff-early

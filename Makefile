# bridge_chip: RTL to placed layout, bench runs, protocol models and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/checks.mk
include mk/bench.mk
-include mk/model.mk
-include tools/bench_sim.mk

SIGNOFF_CONFIG := signoff/bridge_chip.toml

.PHONY: help ci signoff-ci signoff-early
help:
	@echo "make ci          checks run on every landing (bench, flow through placement, equivalence, early sign-off)"
	@echo "make bench       every bench run on the RTL"
	@echo "make synth | floorplan | place | check_floorplan | picture"
	@echo "make model       the protocol models (outside CI)"
	@echo "make reset-x | reset-x-netlist | clock-gating   own checks of the reset state and the clock-gating share"

# every check of a landing, each held against signoff/pending
ci:
	scripts/run_steps.sh mk/ci.steps

# function checks that need only the sources
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci

# constraints and taps of the placed layout
signoff-early: $(RESULTS_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/place.def --out build/signoff-early

# Utilization and clock trees of the routed layout, in OpenROAD on one thread; wide-line
# spacing of its GDS in KLayout

LAYOUT_CHECKS_DIR ?= build/layout_checks
LAYOUT_CHECKS_TIMEOUT ?= 1200
LAYOUT_ODB ?= $(RESULTS_DIR)/final.odb
# OpenROAD can't read the router's database, so the checks read the DEF written beside it.
LAYOUT_DEF ?= $(LAYOUT_ODB:.odb=.def)
# Empty for a layout that is not routed yet: the clock trees are then timed on placement estimates.
LAYOUT_SPEF ?= $(RESULTS_DIR)/final.spef
LAYOUT_CHECK_RUN = timeout $(LAYOUT_CHECKS_TIMEOUT) openroad -threads 1 -no_init -exit

# $(call layout_check_verdict,LOG,WORD): pass only on exit 0 with a WORD PASS line
define layout_check_verdict
if [ $$status -eq 0 ] && grep -q '^$(2) PASS' $(1); then exit 0; fi; \
grep -q '^$(2) FAIL' $(1) || { tail -20 $(1); echo "$(2) FAIL: exit status $$status, no verdict ($(1))"; }; \
exit 1
endef

.PHONY: utilization clock-tree
utilization: scripts/utilization.tcl
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) UTILIZATION_REPORT=$(LAYOUT_CHECKS_DIR)/utilization.rpt \
	  $(LAYOUT_CHECK_RUN) scripts/utilization.tcl > $(LAYOUT_CHECKS_DIR)/utilization.log 2>&1; status=$$?; \
	sed -n '/^utilization of/,$$p' $(LAYOUT_CHECKS_DIR)/utilization.log; \
	$(call layout_check_verdict,$(LAYOUT_CHECKS_DIR)/utilization.log,UTILIZATION)

clock-tree: scripts/clock_tree.tcl
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) BUILD_DIR=$(LAYOUT_CHECKS_DIR) \
	  $(LAYOUT_CHECK_RUN) scripts/clock_tree.tcl > $(LAYOUT_CHECKS_DIR)/clock_tree.log 2>&1; status=$$?; \
	sed -n '/^clock-tree /,$$p' $(LAYOUT_CHECKS_DIR)/clock_tree.log; \
	$(call layout_check_verdict,$(LAYOUT_CHECKS_DIR)/clock_tree.log,CLOCK-TREE)

# Branches that hold a clock tree's earliest and latest sinks, in the clock-tree check's session
SKEW_CORNER ?= slow
.PHONY: clock-skew-branches
clock-skew-branches: scripts/clock_skew_branches.tcl scripts/clock_tree.tcl
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) BUILD_DIR=$(LAYOUT_CHECKS_DIR) CLOCK_MODE=func \
	  CLOCK_CORNER=$(SKEW_CORNER) $(LAYOUT_CHECK_RUN) scripts/clock_skew_branches.tcl

# Area and power targets of release 1.1, from the routed layout, the power check and the
# clock-tree check; run after make power and make clock-tree.
RELEASE_TARGETS_DIR ?= build/release_targets
.PHONY: release-targets
release-targets: scripts/release_targets.py
	@mkdir -p $(RELEASE_TARGETS_DIR)
	@$(MAKE) --no-print-directory repair-buffers BREAKDOWN_RUN=layout > $(RELEASE_TARGETS_DIR)/repair_buffers.txt 2>&1 || \
	  { tail -5 $(RELEASE_TARGETS_DIR)/repair_buffers.txt; echo "RELEASE-TARGETS FAIL: repair-buffers did not run"; exit 1; }
	python3 scripts/release_targets.py --figures $(RESULTS_DIR)/final.figures \
	  --repair-buffers $(RELEASE_TARGETS_DIR)/repair_buffers.txt --power build/power/power.rpt \
	  --clock-tree $(LAYOUT_CHECKS_DIR)/clock_tree.log

# Wide-line spacing of TopMetal2 (the kit's rule TM2.bR) in the chip's final GDS, and the
# check's own cases with known answers. The Python that runs them needs KLayout's module.
PYTHON_EXE ?= python3
WIDE_LINE_GDS ?= $(RESULTS_DIR)/final.gds
.PHONY: wide-line-spacing wide-line-spacing-selftest
wide-line-spacing: scripts/wide_line_spacing.py
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@$(PYTHON_EXE) scripts/wide_line_spacing.py --gds $(WIDE_LINE_GDS) --report $(LAYOUT_CHECKS_DIR)/wide_line_spacing.rpt

wide-line-spacing-selftest: scripts/wide_line_spacing.py
	@$(PYTHON_EXE) scripts/wide_line_spacing.py --selftest

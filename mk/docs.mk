# Size tables of the specification, from the synthesized netlist and the routed DEF

DOCS_DIR ?= build/docs
BREAKDOWN_RUN ?= route-10
BREAKDOWN_NETLIST ?= $(RESULTS_DIR)/synth.v
BREAKDOWN_DEF ?= $(RESULTS_DIR)/final.def
BREAKDOWN_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
BREAKDOWN_LEF := $(addprefix $(BREAKDOWN_LEF_DIR)/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef)

# Rewrites the marked block of doc/spec.rst; the register groups and their items go to DOCS_DIR.
.PHONY: cell-breakdown
cell-breakdown:
	@mkdir -p $(DOCS_DIR)
	python3 scripts/cell_breakdown.py --netlist $(BREAKDOWN_NETLIST) --def $(BREAKDOWN_DEF) \
	  --lef $(BREAKDOWN_LEF) --run $(BREAKDOWN_RUN) --groups $(DOCS_DIR)/register_groups.tsv --update doc/spec.rst

# Repair buffers of the layout by cause and by the nets that take the most, the cells of the
# scan enable and reset trees apart; REPAIR_STAGE=global_route reads a layout that stops there.
REPAIR_STAGE ?= final
.PHONY: repair-buffers
repair-buffers:
	python3 scripts/repair_buffers.py --stage-dir $(RESULTS_DIR) --netlist $(BREAKDOWN_NETLIST) \
	  --lef $(BREAKDOWN_LEF) --run $(BREAKDOWN_RUN) --last-stage $(REPAIR_STAGE)

# Tool command lines of the bridge_chip flow, for the top Makefile to include.
# Each stage runs again only when the content of its inputs changes: a stamp holds the
# hash of the inputs and is rewritten only when that hash moves.

DESIGN ?= bridge_chip
RESULTS_DIR ?= build/$(DESIGN)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
FLOW_THREADS ?= 8
FUNC_SDC ?= constraints/bridge_chip_func.sdc
SHIFT_SDC ?= constraints/bridge_chip_shift.sdc
CAPTURE_SDC ?= constraints/bridge_chip_capture.sdc
export FLOW_HOME ?= /opt/orfs/flow
export RESULTS_DIR FUNC_SDC SHIFT_SDC CAPTURE_SDC

SYNTH ?= gatesyn
PNR ?= laypnr -threads $(FLOW_THREADS) -exit
EQUIV ?= eqcheck
PICTURE ?= QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -exit
# OpenROAD extracts the routed chip for the ECO stage: laypnr's extraction read wire resistance
# about half of sign-off's (tools/README.rst)
EXTRACT ?= openroad -no_init -threads $(FLOW_THREADS) -exit

LAYOUT_VIEWS := flow/views.tcl flow/checks.tcl flow/report.tcl
# laypnr's estimates from the extraction rules, for the clock tree and the repairs after it
export LAYOUT_ESTIMATES := tools/layout_estimates.tcl
SYNTH_INPUTS := tools/synth.tcl $(FUNC_SDC) $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_VIEWS) $(FUNC_SDC)
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl flow/distribution.tcl flow/distribution_check.tcl $(LAYOUT_VIEWS) $(FUNC_SDC)
CTS_INPUTS := flow/cts.tcl flow/clock_balance.tcl $(LAYOUT_ESTIMATES) flow/scenes.tcl flow/distribution.tcl flow/distribution_check.tcl $(LAYOUT_VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
GLOBAL_ROUTE_INPUTS := flow/global_route.tcl flow/clock_balance.tcl $(LAYOUT_ESTIMATES) flow/scenes.tcl flow/distribution_check.tcl $(LAYOUT_VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
ROUTE_INPUTS := flow/route.tcl flow/scenes.tcl $(LAYOUT_VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
EXTRACT_INPUTS := flow/extract.tcl flow/views.tcl
ECO_INPUTS := flow/eco.tcl flow/scenes.tcl $(LAYOUT_VIEWS) $(FUNC_SDC)
FINISH_INPUTS := flow/finish.tcl flow/scenes.tcl $(LAYOUT_VIEWS) $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC)
GDS_MERGE_INPUTS := flow/gds.py flow/metal_fill.py
GDS_INPUTS := flow/fill.py
CHECK_INPUTS := flow/check_floorplan.tcl flow/pads.tcl flow/floorplan.tcl flow/macros.tcl flow/place.tcl flow/views.tcl

# Content stamps, brought up to date whenever make reads this file: $(call stamp,NAME,FILES)
# rewrites build/.../NAME.hash only when the hash of the files differs from the one it holds.
stamp = $(shell mkdir -p $(RESULTS_DIR) && cat $(2) /dev/null | sha256sum > $(RESULTS_DIR)/$(1).hash.new && \
  (cmp -s $(RESULTS_DIR)/$(1).hash.new $(RESULTS_DIR)/$(1).hash || cp $(RESULTS_DIR)/$(1).hash.new $(RESULTS_DIR)/$(1).hash) && \
  rm -f $(RESULTS_DIR)/$(1).hash.new)
$(call stamp,synth,$(SYNTH_INPUTS))
$(call stamp,floorplan,$(FLOORPLAN_INPUTS))
$(call stamp,place,$(PLACE_INPUTS))
$(call stamp,check,$(CHECK_INPUTS))
$(call stamp,cts,$(CTS_INPUTS))
$(call stamp,global_route,$(GLOBAL_ROUTE_INPUTS))
$(call stamp,route,$(ROUTE_INPUTS))
$(call stamp,extract,$(EXTRACT_INPUTS))
$(call stamp,eco,$(ECO_INPUTS))
$(call stamp,finish,$(FINISH_INPUTS))
$(call stamp,gds_merge,$(GDS_MERGE_INPUTS))
$(call stamp,gds,$(GDS_INPUTS))

.PHONY: synth floorplan place check_floorplan picture equivalence equivalence-final cts global_route route finish gds pictures layout
synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
place: $(RESULTS_DIR)/place.odb
check_floorplan: $(RESULTS_DIR)/check_floorplan.log
picture: $(RESULTS_DIR)/placed.png
equivalence: $(RESULTS_DIR)/equivalence.log
equivalence-final: $(RESULTS_DIR)/equivalence_final.log
cts: $(RESULTS_DIR)/cts.odb
global_route: $(RESULTS_DIR)/global_route.odb
route: $(RESULTS_DIR)/route.odb
finish: $(RESULTS_DIR)/final.odb
gds: $(RESULTS_DIR)/final.gds
pictures: $(RESULTS_DIR)/routed.png $(RESULTS_DIR)/congestion.png
layout: gds pictures

# synthesis at the slow corner
# The netlist is replaced only if it changed, so that an unchanged one starts no layout. The
# run leaves a stamp of its own, so that an unchanged netlist does not run synthesis again.
$(RESULTS_DIR)/synth.done: $(RESULTS_DIR)/synth.hash
	$(SYNTH) tools/synth.tcl $(RESULTS_DIR)/synth $(FUNC_SDC) $(RTL_FILES) > $(RESULTS_DIR)/synth.log 2>&1 || (tail -20 $(RESULTS_DIR)/synth.log; false)
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $(RESULTS_DIR)/synth.log
	@cmp -s $(RESULTS_DIR)/synth/synth.v $(RESULTS_DIR)/synth.v || cp $(RESULTS_DIR)/synth/synth.v $(RESULTS_DIR)/synth.v
	@touch $@
$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.done ;

# die, pads, macros, scan flops and power grid
$(RESULTS_DIR)/floorplan.odb: $(RESULTS_DIR)/synth.v $(RESULTS_DIR)/floorplan.hash
	$(PNR) flow/floorplan.tcl > $(RESULTS_DIR)/floorplan.log 2>&1 || (tail -20 $(RESULTS_DIR)/floorplan.log; false)

# global placement, repair, detailed placement
$(RESULTS_DIR)/place.odb: $(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/place.hash
	$(PNR) flow/place.tcl > $(RESULTS_DIR)/place.log 2>&1 || (tail -20 $(RESULTS_DIR)/place.log; false)
	@cat $(RESULTS_DIR)/place.figures

# the placed chip held to the floorplan targets
$(RESULTS_DIR)/check_floorplan.log: $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/check.hash
	DEF_FILE=$(RESULTS_DIR)/place.def $(PNR) flow/check_floorplan.tcl > $@.new 2>&1 || (tail -30 $@.new; false)
	@mv $@.new $@
	@grep "^floorplan check" $@

# clock trees, then repair at the slow and fast corners
$(RESULTS_DIR)/cts.odb: $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/cts.hash
	$(PNR) flow/cts.tcl > $(RESULTS_DIR)/cts.log 2>&1 || (tail -20 $(RESULTS_DIR)/cts.log; false)
	@cat $(RESULTS_DIR)/cts.figures $(RESULTS_DIR)/cts.scenes

# Global route, repair and antennas. Overflow is reported as GRT-9016 and stops the flow,
# so that detailed routing starts only from a clean global route.
$(RESULTS_DIR)/global_route.odb: $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/global_route.hash
	$(PNR) flow/global_route.tcl > $(RESULTS_DIR)/global_route.log 2>&1 || (tail -20 $(RESULTS_DIR)/global_route.log; false)
	@cat $(RESULTS_DIR)/global_route_repaired.figures $(RESULTS_DIR)/global_route_repaired.scenes
	@if grep -q "GRT-9016" $(RESULTS_DIR)/global_route.log; then grep "GRT-9016" $(RESULTS_DIR)/global_route.log; rm -f $@; false; fi

# fill cells, detailed route
$(RESULTS_DIR)/route.odb: $(RESULTS_DIR)/global_route.odb $(RESULTS_DIR)/route.hash
	$(PNR) flow/route.tcl > $(RESULTS_DIR)/route.log 2>&1 || (tail -20 $(RESULTS_DIR)/route.log; false)
	@grep -cE "violation type" $(RESULTS_DIR)/route_drc.rpt || true

# parasitics of the routed chip, late and early views, for the ECO stage
$(RESULTS_DIR)/route_late.spef: $(RESULTS_DIR)/route.odb $(RESULTS_DIR)/extract.hash
	$(EXTRACT) flow/extract.tcl > $(RESULTS_DIR)/extract.log 2>&1 || (tail -20 $(RESULTS_DIR)/extract.log; false)
	@grep "^extract:" $(RESULTS_DIR)/extract.log

# setup repair on the extracted parasitics of the routed chip
$(RESULTS_DIR)/eco.odb: $(RESULTS_DIR)/route.odb $(RESULTS_DIR)/route_late.spef $(RESULTS_DIR)/eco.hash
	$(PNR) flow/eco.tcl > $(RESULTS_DIR)/eco.log 2>&1 || (tail -20 $(RESULTS_DIR)/eco.log; false)
	@grep "^eco:" $(RESULTS_DIR)/eco.log

# final database and DEF, timing on extracted parasitics
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/eco.odb $(RESULTS_DIR)/finish.hash
	$(PNR) flow/finish.tcl > $(RESULTS_DIR)/finish.log 2>&1 || (tail -20 $(RESULTS_DIR)/finish.log; false)
	@cat $(RESULTS_DIR)/final.figures $(RESULTS_DIR)/final.scenes

# GDS: the kit's cells, pads and memories merged by KLayout, then the kit's seal ring
# around the die and metal fill (flow/metal_fill.py); active and poly fill follow as a step of their own
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
DIE_SIDE = $$(awk '/^DIEAREA/{print ($$7 - $$3) / 1000; exit}' $(RESULTS_DIR)/final.def)
$(RESULTS_DIR)/metal_filled.gds: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/gds_merge.hash
	klayout -b -r flow/gds.py -rd def_file=$(RESULTS_DIR)/final.def -rd out_file=$(RESULTS_DIR)/merged.gds \
	  -rd platform=$(FLOW_HOME)/platforms/ihp-sg13g2 > $(RESULTS_DIR)/gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/gds.log; false)
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) \
	  -rd input=$(RESULTS_DIR)/merged.gds -rd output=$(RESULTS_DIR)/sealed.gds >> $(RESULTS_DIR)/gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/gds.log; false)
	klayout -b -r flow/metal_fill.py -rd in_file=$(RESULTS_DIR)/sealed.gds -rd out_file=$(RESULTS_DIR)/metal_filling.gds \
	  >> $(RESULTS_DIR)/gds.log 2>&1 || (tail -20 $(RESULTS_DIR)/gds.log; false)
	@mv $(RESULTS_DIR)/metal_filling.gds $@

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/metal_filled.gds $(RESULTS_DIR)/gds.hash
	klayout -b -r flow/fill.py -rd in_file=$(RESULTS_DIR)/metal_filled.gds -rd out_file=$@.new > $(RESULTS_DIR)/fill.log 2>&1 || (tail -20 $(RESULTS_DIR)/fill.log; false)
	@mv $@.new $@
	@grep -E "^(gds|fill):" $(RESULTS_DIR)/gds.log $(RESULTS_DIR)/fill.log

$(RESULTS_DIR)/routed.png: $(RESULTS_DIR)/final.odb
	DEF_FILE=$(RESULTS_DIR)/final.def IMAGE_FILE=$@ $(PICTURE) flow/picture.tcl > $(RESULTS_DIR)/routed_picture.log 2>&1 || (tail -20 $(RESULTS_DIR)/routed_picture.log; false)

# congestion report of the global route drawn over the clock-tree placement; the report
# is written even when the route stops on overflow
$(RESULTS_DIR)/congestion.png: $(RESULTS_DIR)/congestion.rpt flow/congestion_picture.py
	python3 flow/congestion_picture.py $(RESULTS_DIR)/cts.def $(RESULTS_DIR)/congestion.rpt $@

$(RESULTS_DIR)/placed.png: $(RESULTS_DIR)/place.odb
	DEF_FILE=$(RESULTS_DIR)/place.def IMAGE_FILE=$@ $(PICTURE) flow/picture.tcl > $(RESULTS_DIR)/picture.log 2>&1 || (tail -20 $(RESULTS_DIR)/picture.log; false)

# Equivalence of the placed netlist with the RTL, in functional mode (scan_en and test_mode
# held at 0). The pads are compared at their core pins: input pads pass the pin through,
# the others are boxes whose inputs must match. The checker wants a real folder with its
# inputs one level below.
# Reads past the end of a vector are x in the reference (listed as "x" in ref.findings and
# copied into equivalence.log), and the netlist is free to give any value there, so the job
# takes golden_x: dont_care. Under golden_x: free the check can only fail on those bits, and
# ran out of its budget with no verdict. A proof takes one to two minutes on four threads. A
# netlist that differs deep inside often ends with no verdict at the budget rather than with a
# trace, which fails the step as well; the points that the checker could not match are printed.
comma := ,
space := $(subst ,, )
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
EQUIV_LIBS := $(KIT_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,512x64 256x64 64x64,$(KIT_LIBS)/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
# $(call equivalence_run,NETLIST,FOLDER): the recipe, for the placed and the routed netlist
define equivalence_run
	@rm -rf $(RESULTS_DIR)/$(2) && mkdir -p $(RESULTS_DIR)/$(2)/in
	awk '/^module/{m=1; name=$$2} m&&(/^module/||/^\t*(input|output|inout)/){ if ($$0 ~ /inout pad;/) { if (name ~ /^sg13g2_IOPad(In|InOut)/) sub(/inout/,"input"); else if (name ~ /Out/) sub(/inout/,"output") } print } /^endmodule/{ if (m) { if (name == "sg13g2_IOPadIn") print "\tassign p2c = pad;"; print }; m=0 }' \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v > $(RESULTS_DIR)/$(2)/pads.v
	awk '/^module sg13g2_IOPadIn /{p=1} p{print} p&&/^endmodule/{exit}' $(RESULTS_DIR)/$(2)/pads.v > $(RESULTS_DIR)/$(2)/in/input_pad.v
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --empty-blackboxes --threads $(FLOW_THREADS) \
	  -o $(RESULTS_DIR)/$(2)/in/ref.v --findings $(RESULTS_DIR)/$(2)/in/ref.findings \
	  $(RTL_FILES) $(RESULTS_DIR)/$(2)/pads.v > $(RESULTS_DIR)/$(2)/ref.log 2>&1 || (tail -20 $(RESULTS_DIR)/$(2)/ref.log; false)
	cp $(1) $(RESULTS_DIR)/$(2)/in/net.v
	cp -r $(RESULTS_DIR)/synth/stages $(RESULTS_DIR)/$(2)/in/stages
	printf '%s\n' "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/input_pad.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" "golden_x: dont_care" "coarse_cells: true" "clock_gates: as_enables" \
	  "clock: ['core_clk', 'usb_clk', 'pcie_rx_clk']" "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" "reset: {rst_n: 0}" "reset_cycles: 8" "hints: ['in/stages']" \
	  "budget_wall_s: 420" "threads: $(FLOW_THREADS)" > $(RESULTS_DIR)/$(2)/job.yaml
	cd $$(realpath $(RESULTS_DIR)/$(2)) && $(EQUIV) --config job.yaml > run.log 2>&1 || \
	  (grep -i "verdict" run.log; grep -o '"candidate": *"[^"]*"' eqcheck_report.json | head -8; false)
	@{ grep -i "verdict" $(RESULTS_DIR)/$(2)/run.log; \
	  grep -E "^(x|undriven|full_case|parallel_case) " $(RESULTS_DIR)/$(2)/in/ref.findings | sed "s/^/golden_x dont_care: /"; } | tee $@

endef
$(RESULTS_DIR)/equivalence.log: $(RESULTS_DIR)/place.odb $(RESULTS_DIR)/synth.v
	$(call equivalence_run,$(RESULTS_DIR)/place.v,equivalence)

# the routed netlist, bond pads and fill left out
$(RESULTS_DIR)/equivalence_final.log: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/synth.v
	$(call equivalence_run,$(RESULTS_DIR)/final.v,equivalence_final)
# Hand-off views of the finished chip, in $(RESULTS_DIR)/views

VIEWS_DIR := $(RESULTS_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
# the SDC files of every mode, as the sign-off configuration lists them
VIEW_SDC := $(shell sed -n 's/^sdc *= *\[\(.*\)\]/\1/p' signoff/$(DESIGN).toml | tr -d '",')
MODEL_SDC := $(RESULTS_DIR)/views_func.sdc

VIEW_LAYOUT := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_pg.v
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_func_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEW_LAYOUT) $(VIEW_TIMING) $(addprefix $(VIEWS_DIR)/,$(notdir $(VIEW_SDC)))

VIEWS_INPUTS := flow/handoff.tcl flow/handoff_corner.tcl flow/checks.tcl
$(call stamp,views,$(VIEWS_INPUTS))

.PHONY: views
views: $(VIEW_FILES)
	@test -n "$(VIEW_SDC)" || { echo "no SDC listed in signoff/$(DESIGN).toml"; false; }
	@for view in $(VIEW_FILES); do test -s $$view || { echo "view missing or empty: $$view"; exit 1; }; done
	@ls -l $(VIEW_FILES)

# the signed-off GDS, seal ring and fill included
$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@.new
	@mv $@.new $@

# abstract, netlist and netlist with supply pins
$(VIEW_LAYOUT) &: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/views.hash
	@mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/handoff.tcl > $(RESULTS_DIR)/handoff.log 2>&1 || (tail -20 $(RESULTS_DIR)/handoff.log; rm -f $(VIEW_LAYOUT); false)

# The timing models take the functional constraints without set_driving_cell, since a
# driving cell on a clock port would be counted into every arc.
$(MODEL_SDC): $(FUNC_SDC)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Parasitics and timing model of one corner, each corner in a session of its own. A failed
# run leaves no view behind, so that the next call runs it again.
$(VIEWS_DIR)/$(DESIGN)_func_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(RESULTS_DIR)/final.odb $(RESULTS_DIR)/views.hash $(MODEL_SDC)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* VIEWS_DIR=$(VIEWS_DIR) MODEL_SDC=$(MODEL_SDC) $(PNR) flow/handoff_corner.tcl > $(RESULTS_DIR)/handoff_$*.log 2>&1 || \
	  (tail -20 $(RESULTS_DIR)/handoff_$*.log; rm -f $(VIEWS_DIR)/$(DESIGN)_func_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.spef; false)

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
